// Kuching-ZVC: four codec slices and the shared offset table.
module zvc_top
  import zvc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,

  // NPU STREAMS OF SLICE 0
  input  logic                    npu0_st_valid,
  output logic                    npu0_st_ready,
  input  logic [LINE_W-1:0]       npu0_st_line,
  input  logic [DATA_W-1:0]       npu0_st_data,
  input  logic                    npu0_st_last,
  input  logic                    npu0_ldreq_valid,
  output logic                    npu0_ldreq_ready,
  input  logic [LINE_W-1:0]       npu0_ldreq_line,
  output logic                    npu0_ld_valid,
  input  logic                    npu0_ld_ready,
  output logic [LINE_W-1:0]       npu0_ld_line,
  output logic [DATA_W-1:0]       npu0_ld_data,
  output logic                    npu0_ld_last,

  // NPU STREAMS OF SLICE 1
  input  logic                    npu1_st_valid,
  output logic                    npu1_st_ready,
  input  logic [LINE_W-1:0]       npu1_st_line,
  input  logic [DATA_W-1:0]       npu1_st_data,
  input  logic                    npu1_st_last,
  input  logic                    npu1_ldreq_valid,
  output logic                    npu1_ldreq_ready,
  input  logic [LINE_W-1:0]       npu1_ldreq_line,
  output logic                    npu1_ld_valid,
  input  logic                    npu1_ld_ready,
  output logic [LINE_W-1:0]       npu1_ld_line,
  output logic [DATA_W-1:0]       npu1_ld_data,
  output logic                    npu1_ld_last,

  // NPU STREAMS OF SLICE 2
  input  logic                    npu2_st_valid,
  output logic                    npu2_st_ready,
  input  logic [LINE_W-1:0]       npu2_st_line,
  input  logic [DATA_W-1:0]       npu2_st_data,
  input  logic                    npu2_st_last,
  input  logic                    npu2_ldreq_valid,
  output logic                    npu2_ldreq_ready,
  input  logic [LINE_W-1:0]       npu2_ldreq_line,
  output logic                    npu2_ld_valid,
  input  logic                    npu2_ld_ready,
  output logic [LINE_W-1:0]       npu2_ld_line,
  output logic [DATA_W-1:0]       npu2_ld_data,
  output logic                    npu2_ld_last,

  // NPU STREAMS OF SLICE 3
  input  logic                    npu3_st_valid,
  output logic                    npu3_st_ready,
  input  logic [LINE_W-1:0]       npu3_st_line,
  input  logic [DATA_W-1:0]       npu3_st_data,
  input  logic                    npu3_st_last,
  input  logic                    npu3_ldreq_valid,
  output logic                    npu3_ldreq_ready,
  input  logic [LINE_W-1:0]       npu3_ldreq_line,
  output logic                    npu3_ld_valid,
  input  logic                    npu3_ld_ready,
  output logic [LINE_W-1:0]       npu3_ld_line,
  output logic [DATA_W-1:0]       npu3_ld_data,
  output logic                    npu3_ld_last,

  // AXI4 MANAGER OF SLICE 0
  output logic                    axi0_awvalid,
  input  logic                    axi0_awready,
  output logic [AXI_ID_W-1:0]     axi0_awid,
  output logic [AXI_ADDR_W-1:0]   axi0_awaddr,
  output logic [AXI_LEN_W-1:0]    axi0_awlen,
  output logic [2:0]              axi0_awsize,
  output logic [1:0]              axi0_awburst,
  output logic                    axi0_wvalid,
  input  logic                    axi0_wready,
  output logic [DATA_W-1:0]       axi0_wdata,
  output logic [STRB_W-1:0]       axi0_wstrb,
  output logic                    axi0_wlast,
  input  logic                    axi0_bvalid,
  output logic                    axi0_bready,
  input  logic [AXI_ID_W-1:0]     axi0_bid,
  input  logic [1:0]              axi0_bresp,
  output logic                    axi0_arvalid,
  input  logic                    axi0_arready,
  output logic [AXI_ID_W-1:0]     axi0_arid,
  output logic [AXI_ADDR_W-1:0]   axi0_araddr,
  output logic [AXI_LEN_W-1:0]    axi0_arlen,
  output logic [2:0]              axi0_arsize,
  output logic [1:0]              axi0_arburst,
  input  logic                    axi0_rvalid,
  output logic                    axi0_rready,
  input  logic [AXI_ID_W-1:0]     axi0_rid,
  input  logic [DATA_W-1:0]       axi0_rdata,
  input  logic [1:0]              axi0_rresp,
  input  logic                    axi0_rlast,

  // AXI4 MANAGER OF SLICE 1
  output logic                    axi1_awvalid,
  input  logic                    axi1_awready,
  output logic [AXI_ID_W-1:0]     axi1_awid,
  output logic [AXI_ADDR_W-1:0]   axi1_awaddr,
  output logic [AXI_LEN_W-1:0]    axi1_awlen,
  output logic [2:0]              axi1_awsize,
  output logic [1:0]              axi1_awburst,
  output logic                    axi1_wvalid,
  input  logic                    axi1_wready,
  output logic [DATA_W-1:0]       axi1_wdata,
  output logic [STRB_W-1:0]       axi1_wstrb,
  output logic                    axi1_wlast,
  input  logic                    axi1_bvalid,
  output logic                    axi1_bready,
  input  logic [AXI_ID_W-1:0]     axi1_bid,
  input  logic [1:0]              axi1_bresp,
  output logic                    axi1_arvalid,
  input  logic                    axi1_arready,
  output logic [AXI_ID_W-1:0]     axi1_arid,
  output logic [AXI_ADDR_W-1:0]   axi1_araddr,
  output logic [AXI_LEN_W-1:0]    axi1_arlen,
  output logic [2:0]              axi1_arsize,
  output logic [1:0]              axi1_arburst,
  input  logic                    axi1_rvalid,
  output logic                    axi1_rready,
  input  logic [AXI_ID_W-1:0]     axi1_rid,
  input  logic [DATA_W-1:0]       axi1_rdata,
  input  logic [1:0]              axi1_rresp,
  input  logic                    axi1_rlast,

  // AXI4 MANAGER OF SLICE 2
  output logic                    axi2_awvalid,
  input  logic                    axi2_awready,
  output logic [AXI_ID_W-1:0]     axi2_awid,
  output logic [AXI_ADDR_W-1:0]   axi2_awaddr,
  output logic [AXI_LEN_W-1:0]    axi2_awlen,
  output logic [2:0]              axi2_awsize,
  output logic [1:0]              axi2_awburst,
  output logic                    axi2_wvalid,
  input  logic                    axi2_wready,
  output logic [DATA_W-1:0]       axi2_wdata,
  output logic [STRB_W-1:0]       axi2_wstrb,
  output logic                    axi2_wlast,
  input  logic                    axi2_bvalid,
  output logic                    axi2_bready,
  input  logic [AXI_ID_W-1:0]     axi2_bid,
  input  logic [1:0]              axi2_bresp,
  output logic                    axi2_arvalid,
  input  logic                    axi2_arready,
  output logic [AXI_ID_W-1:0]     axi2_arid,
  output logic [AXI_ADDR_W-1:0]   axi2_araddr,
  output logic [AXI_LEN_W-1:0]    axi2_arlen,
  output logic [2:0]              axi2_arsize,
  output logic [1:0]              axi2_arburst,
  input  logic                    axi2_rvalid,
  output logic                    axi2_rready,
  input  logic [AXI_ID_W-1:0]     axi2_rid,
  input  logic [DATA_W-1:0]       axi2_rdata,
  input  logic [1:0]              axi2_rresp,
  input  logic                    axi2_rlast,

  // AXI4 MANAGER OF SLICE 3
  output logic                    axi3_awvalid,
  input  logic                    axi3_awready,
  output logic [AXI_ID_W-1:0]     axi3_awid,
  output logic [AXI_ADDR_W-1:0]   axi3_awaddr,
  output logic [AXI_LEN_W-1:0]    axi3_awlen,
  output logic [2:0]              axi3_awsize,
  output logic [1:0]              axi3_awburst,
  output logic                    axi3_wvalid,
  input  logic                    axi3_wready,
  output logic [DATA_W-1:0]       axi3_wdata,
  output logic [STRB_W-1:0]       axi3_wstrb,
  output logic                    axi3_wlast,
  input  logic                    axi3_bvalid,
  output logic                    axi3_bready,
  input  logic [AXI_ID_W-1:0]     axi3_bid,
  input  logic [1:0]              axi3_bresp,
  output logic                    axi3_arvalid,
  input  logic                    axi3_arready,
  output logic [AXI_ID_W-1:0]     axi3_arid,
  output logic [AXI_ADDR_W-1:0]   axi3_araddr,
  output logic [AXI_LEN_W-1:0]    axi3_arlen,
  output logic [2:0]              axi3_arsize,
  output logic [1:0]              axi3_arburst,
  input  logic                    axi3_rvalid,
  output logic                    axi3_rready,
  input  logic [AXI_ID_W-1:0]     axi3_rid,
  input  logic [DATA_W-1:0]       axi3_rdata,
  input  logic [1:0]              axi3_rresp,
  input  logic                    axi3_rlast,

  // REGISTER PORT
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [REG_DATA_W-1:0]   reg_wdata,
  output logic [REG_DATA_W-1:0]   reg_rdata,

  // TEST
  input  logic                    scan_clk_top,
  input  logic                    scan_clk_s0,
  input  logic                    scan_clk_s1,
  input  logic                    scan_clk_s2,
  input  logic                    scan_clk_s3,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [5*SCAN_CHAINS-1:0] scan_in,
  output logic [5*SCAN_CHAINS-1:0] scan_out
);

  localparam int BIST_MACROS = BANKS + 4 * SLICES;

  // CLOCKS AND RESETS
  logic                                 core_clk;
  logic                                 cfg_clk;
  logic [SLICES-1:0]                    slice_clk;
  logic                                 core_rst_n;
  logic                                 cfg_rst_n;

  // TABLE PORTS OF THE SLICES
  logic [SLICES-1:0]                    lk_valid;
  logic [SLICES-1:0]                    lk_ready;
  logic [SLICES-1:0][LINE_W-1:0]        lk_line;
  logic [SLICES-1:0][SLOT_W-1:0]        lk_tag;
  logic [SLICES-1:0]                    lk_rsp_valid;
  logic [SLICES-1:0][SLOT_W-1:0]        lk_rsp_tag;
  logic [SLICES-1:0][3:0]               lk_rsp_code;
  logic [SLICES-1:0]                    up_valid;
  logic [SLICES-1:0]                    up_ready;
  logic [SLICES-1:0][LINE_W-1:0]        up_line;
  logic [SLICES-1:0][3:0]               up_code;
  logic [SLICES-1:0][TRACKER_W-1:0]     up_tag;
  logic [SLICES-1:0]                    up_ack;
  logic [SLICES-1:0][TRACKER_W-1:0]     up_ack_tag;

  // CONFIGURATION AND STATUS OF THE SLICES
  logic [SLICES-1:0]                    cfg_enable;
  logic [SLICES-1:0][AXI_ADDR_W-1:0]    cfg_base;
  logic [SLICES-1:0]                    cfg_idle;
  logic [SLICES-1:0]                    cfg_st_done;
  logic [SLICES-1:0]                    cfg_ld_done;
  logic [SLICES-1:0]                    cfg_err_wr;
  logic [SLICES-1:0]                    cfg_err_rd;

  // BIST
  logic                                 bist_start;
  logic                                 bist_done;
  logic [BIST_MACROS-1:0]               bist_result;
  logic                                 bank_bist_run;
  logic                                 bank_bist_ce;
  logic                                 bank_bist_we;
  logic [BANK_ADDR_W-1:0]               bank_bist_addr;
  logic                                 bank_bist_data;
  logic [BANKS-1:0][BANK_DATA_W-1:0]    bank_bist_rdata;
  logic                                 slice_bist_run;
  logic                                 slice_bist_we;
  logic                                 slice_bist_re;
  logic [SLOT_W-1:0]                    slice_bist_addr;
  logic                                 slice_bist_data;
  logic                                 slice_bist_clear;
  logic [SLICES-1:0][3:0]               slice_bist_fail;

  // REGISTER ACCESS AND TABLE CONTROL
  logic                                 acc_valid;
  logic                                 acc_write;
  logic [REG_ADDR_W-1:2]                acc_addr;
  logic [REG_DATA_W-1:0]                acc_wdata;
  logic [REG_DATA_W-1:0]                acc_rdata;
  logic                                 table_rd_start;
  logic [1:0]                           table_rd_slice;
  logic [LINE_W-1:0]                    table_rd_line;
  logic                                 table_rd_done;
  logic [3:0]                           table_rd_code;
  logic                                 init_start;
  logic                                 init_busy;
  logic                                 table_empty;
  logic [SCAN_CHAINS-1:0]               top_scan_in_unused;

  // CLOCK MUXES
  zvc_clock_mux u_clock_core (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk_top),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  zvc_clock_mux u_clock_cfg (
    .clk_func  (clk_cfg),
    .clk_scan  (scan_clk_top),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk)
  );

  zvc_clock_mux u_clock_slice0 (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk_s0),
    .scan_mode (scan_mode),
    .clk_out   (slice_clk[0])
  );

  zvc_clock_mux u_clock_slice1 (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk_s1),
    .scan_mode (scan_mode),
    .clk_out   (slice_clk[1])
  );

  zvc_clock_mux u_clock_slice2 (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk_s2),
    .scan_mode (scan_mode),
    .clk_out   (slice_clk[2])
  );

  zvc_clock_mux u_clock_slice3 (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk_s3),
    .scan_mode (scan_mode),
    .clk_out   (slice_clk[3])
  );

  // RESET SYNCHRONIZERS
  // One synchronizer serves the whole core domain, so the table, the
  // register file and all four slices enter and leave reset on the same edge.
  // Separate synchronizers could resolve a cycle apart.
  zvc_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  zvc_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_pin_n (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_n)
  );

  // REGISTER PORT
  zvc_reg_port u_reg_port (
    .clk_cfg    (cfg_clk),
    .rst_cfg_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .init_busy  (init_busy),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  // REGISTER FILE
  zvc_regfile u_regfile (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .cfg_enable  (cfg_enable),
    .cfg_base    (cfg_base),
    .cfg_idle    (cfg_idle),
    .cfg_st_done (cfg_st_done),
    .cfg_ld_done (cfg_ld_done),
    .cfg_err_wr  (cfg_err_wr),
    .cfg_err_rd  (cfg_err_rd),
    .rd_start    (table_rd_start),
    .rd_slice    (table_rd_slice),
    .rd_line     (table_rd_line),
    .rd_done     (table_rd_done),
    .rd_code     (table_rd_code),
    .init_start  (init_start),
    .init_busy   (init_busy),
    .table_empty (table_empty),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_result (bist_result)
  );

  // OFFSET TABLE
  zvc_table u_table (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_line      (lk_line),
    .lk_tag       (lk_tag),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_code  (lk_rsp_code),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_line      (up_line),
    .up_code      (up_code),
    .up_tag       (up_tag),
    .up_ack       (up_ack),
    .up_ack_tag   (up_ack_tag),
    .rd_start     (table_rd_start),
    .rd_slice     (table_rd_slice),
    .rd_line      (table_rd_line),
    .rd_done      (table_rd_done),
    .rd_code      (table_rd_code),
    .init_start   (init_start),
    .init_busy    (init_busy),
    .empty        (table_empty),
    .bist_run     (bank_bist_run),
    .bist_ce      (bank_bist_ce),
    .bist_we      (bank_bist_we),
    .bist_addr    (bank_bist_addr),
    .bist_data    (bank_bist_data),
    .bist_rdata   (bank_bist_rdata)
  );

  // MEMORY BIST
  zvc_bist u_bist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .done        (bist_done),
    .result      (bist_result),
    .bank_run    (bank_bist_run),
    .bank_ce     (bank_bist_ce),
    .bank_we     (bank_bist_we),
    .bank_addr   (bank_bist_addr),
    .bank_data   (bank_bist_data),
    .bank_rdata  (bank_bist_rdata),
    .slice_run   (slice_bist_run),
    .slice_we    (slice_bist_we),
    .slice_re    (slice_bist_re),
    .slice_addr  (slice_bist_addr),
    .slice_data  (slice_bist_data),
    .slice_clear (slice_bist_clear),
    .slice_fail  (slice_bist_fail)
  );

  // SLICES
  zvc_slice u_slice0 (
    .clk              (slice_clk[0]),
    .rst_n            (core_rst_n),
    .npu_st_valid     (npu0_st_valid),
    .npu_st_ready     (npu0_st_ready),
    .npu_st_line      (npu0_st_line),
    .npu_st_data      (npu0_st_data),
    .npu_st_last      (npu0_st_last),
    .npu_ldreq_valid  (npu0_ldreq_valid),
    .npu_ldreq_ready  (npu0_ldreq_ready),
    .npu_ldreq_line   (npu0_ldreq_line),
    .npu_ld_valid     (npu0_ld_valid),
    .npu_ld_ready     (npu0_ld_ready),
    .npu_ld_line      (npu0_ld_line),
    .npu_ld_data      (npu0_ld_data),
    .npu_ld_last      (npu0_ld_last),
    .axi_awvalid      (axi0_awvalid),
    .axi_awready      (axi0_awready),
    .axi_awaddr       (axi0_awaddr),
    .axi_awlen        (axi0_awlen),
    .axi_wvalid       (axi0_wvalid),
    .axi_wready       (axi0_wready),
    .axi_wdata        (axi0_wdata),
    .axi_wstrb        (axi0_wstrb),
    .axi_wlast        (axi0_wlast),
    .axi_bvalid       (axi0_bvalid),
    .axi_bready       (axi0_bready),
    .axi_bid          (axi0_bid),
    .axi_bresp        (axi0_bresp),
    .axi_arvalid      (axi0_arvalid),
    .axi_arready      (axi0_arready),
    .axi_arid         (axi0_arid),
    .axi_araddr       (axi0_araddr),
    .axi_arlen        (axi0_arlen),
    .axi_rvalid       (axi0_rvalid),
    .axi_rready       (axi0_rready),
    .axi_rid          (axi0_rid),
    .axi_rdata        (axi0_rdata),
    .axi_rresp        (axi0_rresp),
    .axi_rlast        (axi0_rlast),
    .tbl_lk_valid     (lk_valid[0]),
    .tbl_lk_ready     (lk_ready[0]),
    .tbl_lk_line      (lk_line[0]),
    .tbl_lk_tag       (lk_tag[0]),
    .tbl_lk_rsp_valid (lk_rsp_valid[0]),
    .tbl_lk_rsp_tag   (lk_rsp_tag[0]),
    .tbl_lk_rsp_code  (lk_rsp_code[0]),
    .tbl_up_valid     (up_valid[0]),
    .tbl_up_ready     (up_ready[0]),
    .tbl_up_line      (up_line[0]),
    .tbl_up_code      (up_code[0]),
    .tbl_up_tag       (up_tag[0]),
    .tbl_up_ack       (up_ack[0]),
    .tbl_up_ack_tag   (up_ack_tag[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_base         (cfg_base[0]),
    .cfg_idle         (cfg_idle[0]),
    .cfg_st_done      (cfg_st_done[0]),
    .cfg_ld_done      (cfg_ld_done[0]),
    .cfg_err_wr       (cfg_err_wr[0]),
    .cfg_err_rd       (cfg_err_rd[0]),
    .bist_run         (slice_bist_run),
    .bist_we          (slice_bist_we),
    .bist_re          (slice_bist_re),
    .bist_addr        (slice_bist_addr),
    .bist_data        (slice_bist_data),
    .bist_clear       (slice_bist_clear),
    .bist_fail        (slice_bist_fail[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS*1 +: SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_CHAINS*1 +: SCAN_CHAINS])
  );

  zvc_slice u_slice1 (
    .clk              (slice_clk[1]),
    .rst_n            (core_rst_n),
    .npu_st_valid     (npu1_st_valid),
    .npu_st_ready     (npu1_st_ready),
    .npu_st_line      (npu1_st_line),
    .npu_st_data      (npu1_st_data),
    .npu_st_last      (npu1_st_last),
    .npu_ldreq_valid  (npu1_ldreq_valid),
    .npu_ldreq_ready  (npu1_ldreq_ready),
    .npu_ldreq_line   (npu1_ldreq_line),
    .npu_ld_valid     (npu1_ld_valid),
    .npu_ld_ready     (npu1_ld_ready),
    .npu_ld_line      (npu1_ld_line),
    .npu_ld_data      (npu1_ld_data),
    .npu_ld_last      (npu1_ld_last),
    .axi_awvalid      (axi1_awvalid),
    .axi_awready      (axi1_awready),
    .axi_awaddr       (axi1_awaddr),
    .axi_awlen        (axi1_awlen),
    .axi_wvalid       (axi1_wvalid),
    .axi_wready       (axi1_wready),
    .axi_wdata        (axi1_wdata),
    .axi_wstrb        (axi1_wstrb),
    .axi_wlast        (axi1_wlast),
    .axi_bvalid       (axi1_bvalid),
    .axi_bready       (axi1_bready),
    .axi_bid          (axi1_bid),
    .axi_bresp        (axi1_bresp),
    .axi_arvalid      (axi1_arvalid),
    .axi_arready      (axi1_arready),
    .axi_arid         (axi1_arid),
    .axi_araddr       (axi1_araddr),
    .axi_arlen        (axi1_arlen),
    .axi_rvalid       (axi1_rvalid),
    .axi_rready       (axi1_rready),
    .axi_rid          (axi1_rid),
    .axi_rdata        (axi1_rdata),
    .axi_rresp        (axi1_rresp),
    .axi_rlast        (axi1_rlast),
    .tbl_lk_valid     (lk_valid[1]),
    .tbl_lk_ready     (lk_ready[1]),
    .tbl_lk_line      (lk_line[1]),
    .tbl_lk_tag       (lk_tag[1]),
    .tbl_lk_rsp_valid (lk_rsp_valid[1]),
    .tbl_lk_rsp_tag   (lk_rsp_tag[1]),
    .tbl_lk_rsp_code  (lk_rsp_code[1]),
    .tbl_up_valid     (up_valid[1]),
    .tbl_up_ready     (up_ready[1]),
    .tbl_up_line      (up_line[1]),
    .tbl_up_code      (up_code[1]),
    .tbl_up_tag       (up_tag[1]),
    .tbl_up_ack       (up_ack[1]),
    .tbl_up_ack_tag   (up_ack_tag[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_base         (cfg_base[1]),
    .cfg_idle         (cfg_idle[1]),
    .cfg_st_done      (cfg_st_done[1]),
    .cfg_ld_done      (cfg_ld_done[1]),
    .cfg_err_wr       (cfg_err_wr[1]),
    .cfg_err_rd       (cfg_err_rd[1]),
    .bist_run         (slice_bist_run),
    .bist_we          (slice_bist_we),
    .bist_re          (slice_bist_re),
    .bist_addr        (slice_bist_addr),
    .bist_data        (slice_bist_data),
    .bist_clear       (slice_bist_clear),
    .bist_fail        (slice_bist_fail[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS*2 +: SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_CHAINS*2 +: SCAN_CHAINS])
  );

  zvc_slice u_slice2 (
    .clk              (slice_clk[2]),
    .rst_n            (core_rst_n),
    .npu_st_valid     (npu2_st_valid),
    .npu_st_ready     (npu2_st_ready),
    .npu_st_line      (npu2_st_line),
    .npu_st_data      (npu2_st_data),
    .npu_st_last      (npu2_st_last),
    .npu_ldreq_valid  (npu2_ldreq_valid),
    .npu_ldreq_ready  (npu2_ldreq_ready),
    .npu_ldreq_line   (npu2_ldreq_line),
    .npu_ld_valid     (npu2_ld_valid),
    .npu_ld_ready     (npu2_ld_ready),
    .npu_ld_line      (npu2_ld_line),
    .npu_ld_data      (npu2_ld_data),
    .npu_ld_last      (npu2_ld_last),
    .axi_awvalid      (axi2_awvalid),
    .axi_awready      (axi2_awready),
    .axi_awaddr       (axi2_awaddr),
    .axi_awlen        (axi2_awlen),
    .axi_wvalid       (axi2_wvalid),
    .axi_wready       (axi2_wready),
    .axi_wdata        (axi2_wdata),
    .axi_wstrb        (axi2_wstrb),
    .axi_wlast        (axi2_wlast),
    .axi_bvalid       (axi2_bvalid),
    .axi_bready       (axi2_bready),
    .axi_bid          (axi2_bid),
    .axi_bresp        (axi2_bresp),
    .axi_arvalid      (axi2_arvalid),
    .axi_arready      (axi2_arready),
    .axi_arid         (axi2_arid),
    .axi_araddr       (axi2_araddr),
    .axi_arlen        (axi2_arlen),
    .axi_rvalid       (axi2_rvalid),
    .axi_rready       (axi2_rready),
    .axi_rid          (axi2_rid),
    .axi_rdata        (axi2_rdata),
    .axi_rresp        (axi2_rresp),
    .axi_rlast        (axi2_rlast),
    .tbl_lk_valid     (lk_valid[2]),
    .tbl_lk_ready     (lk_ready[2]),
    .tbl_lk_line      (lk_line[2]),
    .tbl_lk_tag       (lk_tag[2]),
    .tbl_lk_rsp_valid (lk_rsp_valid[2]),
    .tbl_lk_rsp_tag   (lk_rsp_tag[2]),
    .tbl_lk_rsp_code  (lk_rsp_code[2]),
    .tbl_up_valid     (up_valid[2]),
    .tbl_up_ready     (up_ready[2]),
    .tbl_up_line      (up_line[2]),
    .tbl_up_code      (up_code[2]),
    .tbl_up_tag       (up_tag[2]),
    .tbl_up_ack       (up_ack[2]),
    .tbl_up_ack_tag   (up_ack_tag[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_base         (cfg_base[2]),
    .cfg_idle         (cfg_idle[2]),
    .cfg_st_done      (cfg_st_done[2]),
    .cfg_ld_done      (cfg_ld_done[2]),
    .cfg_err_wr       (cfg_err_wr[2]),
    .cfg_err_rd       (cfg_err_rd[2]),
    .bist_run         (slice_bist_run),
    .bist_we          (slice_bist_we),
    .bist_re          (slice_bist_re),
    .bist_addr        (slice_bist_addr),
    .bist_data        (slice_bist_data),
    .bist_clear       (slice_bist_clear),
    .bist_fail        (slice_bist_fail[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS*3 +: SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_CHAINS*3 +: SCAN_CHAINS])
  );

  zvc_slice u_slice3 (
    .clk              (slice_clk[3]),
    .rst_n            (core_rst_n),
    .npu_st_valid     (npu3_st_valid),
    .npu_st_ready     (npu3_st_ready),
    .npu_st_line      (npu3_st_line),
    .npu_st_data      (npu3_st_data),
    .npu_st_last      (npu3_st_last),
    .npu_ldreq_valid  (npu3_ldreq_valid),
    .npu_ldreq_ready  (npu3_ldreq_ready),
    .npu_ldreq_line   (npu3_ldreq_line),
    .npu_ld_valid     (npu3_ld_valid),
    .npu_ld_ready     (npu3_ld_ready),
    .npu_ld_line      (npu3_ld_line),
    .npu_ld_data      (npu3_ld_data),
    .npu_ld_last      (npu3_ld_last),
    .axi_awvalid      (axi3_awvalid),
    .axi_awready      (axi3_awready),
    .axi_awaddr       (axi3_awaddr),
    .axi_awlen        (axi3_awlen),
    .axi_wvalid       (axi3_wvalid),
    .axi_wready       (axi3_wready),
    .axi_wdata        (axi3_wdata),
    .axi_wstrb        (axi3_wstrb),
    .axi_wlast        (axi3_wlast),
    .axi_bvalid       (axi3_bvalid),
    .axi_bready       (axi3_bready),
    .axi_bid          (axi3_bid),
    .axi_bresp        (axi3_bresp),
    .axi_arvalid      (axi3_arvalid),
    .axi_arready      (axi3_arready),
    .axi_arid         (axi3_arid),
    .axi_araddr       (axi3_araddr),
    .axi_arlen        (axi3_arlen),
    .axi_rvalid       (axi3_rvalid),
    .axi_rready       (axi3_rready),
    .axi_rid          (axi3_rid),
    .axi_rdata        (axi3_rdata),
    .axi_rresp        (axi3_rresp),
    .axi_rlast        (axi3_rlast),
    .tbl_lk_valid     (lk_valid[3]),
    .tbl_lk_ready     (lk_ready[3]),
    .tbl_lk_line      (lk_line[3]),
    .tbl_lk_tag       (lk_tag[3]),
    .tbl_lk_rsp_valid (lk_rsp_valid[3]),
    .tbl_lk_rsp_tag   (lk_rsp_tag[3]),
    .tbl_lk_rsp_code  (lk_rsp_code[3]),
    .tbl_up_valid     (up_valid[3]),
    .tbl_up_ready     (up_ready[3]),
    .tbl_up_line      (up_line[3]),
    .tbl_up_code      (up_code[3]),
    .tbl_up_tag       (up_tag[3]),
    .tbl_up_ack       (up_ack[3]),
    .tbl_up_ack_tag   (up_ack_tag[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_base         (cfg_base[3]),
    .cfg_idle         (cfg_idle[3]),
    .cfg_st_done      (cfg_st_done[3]),
    .cfg_ld_done      (cfg_ld_done[3]),
    .cfg_err_wr       (cfg_err_wr[3]),
    .cfg_err_rd       (cfg_err_rd[3]),
    .bist_run         (slice_bist_run),
    .bist_we          (slice_bist_we),
    .bist_re          (slice_bist_re),
    .bist_addr        (slice_bist_addr),
    .bist_data        (slice_bist_data),
    .bist_clear       (slice_bist_clear),
    .bist_fail        (slice_bist_fail[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS*4 +: SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_CHAINS*4 +: SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains between scan_in[7:0] and
  // scan_out[7:0]. In RTL the outputs are tied low.
  assign top_scan_in_unused = scan_in[SCAN_CHAINS-1:0];
  assign scan_out[SCAN_CHAINS-1:0] = '0;

  // AXI4 FIELDS FIXED BY THE BLOCK
  // One write ID, full 64-byte beats and incrementing bursts on every manager. They are
  // driven here so that the slice's timing view has no constant outputs.
  assign axi0_awid = '0;
  assign axi0_awsize = AXI_SIZE_64B;
  assign axi0_awburst = AXI_BURST_INCR;
  assign axi0_arsize = AXI_SIZE_64B;
  assign axi0_arburst = AXI_BURST_INCR;
  assign axi1_awid = '0;
  assign axi1_awsize = AXI_SIZE_64B;
  assign axi1_awburst = AXI_BURST_INCR;
  assign axi1_arsize = AXI_SIZE_64B;
  assign axi1_arburst = AXI_BURST_INCR;
  assign axi2_awid = '0;
  assign axi2_awsize = AXI_SIZE_64B;
  assign axi2_awburst = AXI_BURST_INCR;
  assign axi2_arsize = AXI_SIZE_64B;
  assign axi2_arburst = AXI_BURST_INCR;
  assign axi3_awid = '0;
  assign axi3_awsize = AXI_SIZE_64B;
  assign axi3_awburst = AXI_BURST_INCR;
  assign axi3_arsize = AXI_SIZE_64B;
  assign axi3_arburst = AXI_BURST_INCR;

endmodule
