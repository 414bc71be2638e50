// One codec slice serving one HBM3E channel.
module zvc_slice
  import zvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // NPU STORE STREAM
  input  logic                   npu_st_valid,
  output logic                   npu_st_ready,
  input  logic [LINE_W-1:0]      npu_st_line,
  input  logic [DATA_W-1:0]      npu_st_data,
  input  logic                   npu_st_last,

  // NPU LOAD REQUESTS
  input  logic                   npu_ldreq_valid,
  output logic                   npu_ldreq_ready,
  input  logic [LINE_W-1:0]      npu_ldreq_line,

  // NPU LOAD DATA
  output logic                   npu_ld_valid,
  input  logic                   npu_ld_ready,
  output logic [LINE_W-1:0]      npu_ld_line,
  output logic [DATA_W-1:0]      npu_ld_data,
  output logic                   npu_ld_last,

  // AXI4 WRITE ADDRESS
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [AXI_LEN_W-1:0]   axi_awlen,

  // AXI4 WRITE DATA
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [DATA_W-1:0]      axi_wdata,
  output logic [STRB_W-1:0]      axi_wstrb,
  output logic                   axi_wlast,

  // AXI4 WRITE RESPONSE
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [AXI_ID_W-1:0]    axi_bid,
  input  logic [1:0]             axi_bresp,

  // AXI4 READ ADDRESS
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_W-1:0]    axi_arid,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [AXI_LEN_W-1:0]   axi_arlen,

  // AXI4 READ DATA
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [DATA_W-1:0]      axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // TABLE LOOKUP
  output logic                   tbl_lk_valid,
  input  logic                   tbl_lk_ready,
  output logic [LINE_W-1:0]      tbl_lk_line,
  output logic [SLOT_W-1:0]      tbl_lk_tag,
  input  logic                   tbl_lk_rsp_valid,
  input  logic [SLOT_W-1:0]      tbl_lk_rsp_tag,
  input  logic [3:0]             tbl_lk_rsp_code,

  // TABLE UPDATE
  output logic                   tbl_up_valid,
  input  logic                   tbl_up_ready,
  output logic [LINE_W-1:0]      tbl_up_line,
  output logic [3:0]             tbl_up_code,
  output logic [TRACKER_W-1:0]   tbl_up_tag,
  input  logic                   tbl_up_ack,
  input  logic [TRACKER_W-1:0]   tbl_up_ack_tag,

  // CONFIGURATION AND STATUS
  input  logic                   cfg_enable,
  input  logic [AXI_ADDR_W-1:0]  cfg_base,
  output logic                   cfg_idle,
  output logic                   cfg_st_done,
  output logic                   cfg_ld_done,
  output logic                   cfg_err_wr,
  output logic                   cfg_err_rd,

  // MEMORY BIST
  input  logic                   bist_run,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [SLOT_W-1:0]      bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int STORE_SIDE_W = TRACKER_W + LINE_W;
  localparam int ROB_SIDE_W = 4 + LINE_W + SLOT_W;
  localparam int LOAD_SIDE_W = LINE_W + SLOT_W;

  // RESET AND HANDSHAKE OUTPUTS
  logic                   slice_rst_n;
  logic                   st_ready;
  logic                   ldreq_ready;
  logic                   ld_valid;
  logic                   awvalid;
  logic                   wvalid;
  logic                   wlast;
  logic                   ld_last;
  logic                   arvalid;
  logic                   rready;

  // ADMISSION
  logic                   enable;
  logic [AXI_ADDR_W-8:0]  base;
  logic [LINE_W-1:0]      query_line;
  logic                   store_valid;
  logic [LINE_W-1:0]      store_line;
  logic [LINE_W-1:0]      store_next_line;
  logic                   store_take;
  logic                   store_go;
  logic                   load_valid;
  logic [LINE_W-1:0]      load_line;
  logic                   load_take;
  logic                   load_go;
  logic                   tracker_hit;
  logic                   tracker_free;
  logic                   rob_hit;
  logic                   rob_room;
  logic                   write_room;
  logic                   feed_free;

  // STORE PATH
  logic                   feed_valid;
  logic                   feed_last;
  logic [DATA_W-1:0]      feed_data;
  logic [TRACKER_W-1:0]   alloc_tag;
  logic                   result_valid;
  logic [3:0]             result_code;
  logic [LINE_BITS-1:0]   result_data;
  logic [STORE_SIDE_W-1:0] result_side;

  // LOAD PATH
  logic                   wr_valid;
  logic                   wr_ready;
  logic [SLOT_W-1:0]      wr_slot;
  logic                   wr_beat;
  logic [DATA_W-1:0]      wr_data;
  logic                   wr_done;
  logic [SLOT_W-1:0]      wr_done_slot;
  logic                   rd_valid;
  logic                   rd_ready;
  logic [SLOT_W-1:0]      rd_slot;
  logic [1:0]             rd_pairs;
  logic [ROB_SIDE_W-1:0]  rd_side;
  logic                   rd_out_valid;
  logic [LINE_BITS-1:0]   rd_out_data;
  logic [ROB_SIDE_W-1:0]  rd_out_side;
  logic                   beat_valid;
  logic                   beat_last;
  logic [DATA_W-1:0]      beat_data;
  logic [LOAD_SIDE_W-1:0] beat_side;
  logic                   rewind;
  logic [SLOT_W:0]        rewind_ptr;
  logic                   deliver;

  // STATUS
  logic                   store_port_idle;
  logic                   tracker_idle;
  logic                   rob_control_idle;
  logic                   output_idle;
  logic                   rob_idle;

  // RESET
  // The slice's flops take the reset one edge after rst_n, which then drives only the gates below
  // and stays off the reset tree. The handshake outputs still drop and rise at the edges at which
  // the top takes and releases the reset.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  assign npu_st_ready = slice_rst_n & st_ready;
  assign npu_ldreq_ready = slice_rst_n & ldreq_ready;
  assign npu_ld_valid = slice_rst_n & ld_valid;
  assign axi_awvalid = slice_rst_n & awvalid;
  assign axi_wvalid = slice_rst_n & wvalid;
  assign axi_bready = slice_rst_n;
  assign axi_arvalid = slice_rst_n & arvalid;
  assign axi_rready = slice_rst_n & rready;

  // The last flags load from queue and line registers that hold no reset, so they follow
  // their valid to keep every control output known after reset.
  assign npu_ld_last = npu_ld_valid & ld_last;
  assign axi_wlast = axi_wvalid & wlast;

  // PORTS AND ADMISSION
  zvc_slice_admit u_admit (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_base        (cfg_base),
    .enable          (enable),
    .base            (base),
    .npu_ldreq_valid (npu_ldreq_valid),
    .npu_ldreq_ready (ldreq_ready),
    .npu_ldreq_line  (npu_ldreq_line),
    .store_valid     (store_valid),
    .store_line      (store_line),
    .store_next_line (store_next_line),
    .store_take      (store_take),
    .store_feed_free (feed_free),
    .store_go        (store_go),
    .load_valid      (load_valid),
    .load_line       (load_line),
    .load_take       (load_take),
    .load_go         (load_go),
    .query_line      (query_line),
    .tracker_hit     (tracker_hit),
    .rob_hit         (rob_hit),
    .tracker_free    (tracker_free),
    .write_room      (write_room),
    .rob_room        (rob_room)
  );

  zvc_slice_store_port u_store_port (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .npu_st_valid (npu_st_valid),
    .npu_st_ready (st_ready),
    .npu_st_line  (npu_st_line),
    .npu_st_data  (npu_st_data),
    .enable       (enable),
    .go           (store_go),
    .first_valid  (store_valid),
    .first_line   (store_line),
    .next_line    (store_next_line),
    .first_take   (store_take),
    .feed_free    (feed_free),
    .idle         (store_port_idle),
    .feed_valid   (feed_valid),
    .feed_last    (feed_last),
    .feed_data    (feed_data)
  );

  // STORE PATH
  zvc_store_datapath #(
    .SIDE_W (STORE_SIDE_W)
  ) u_store_datapath (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .in_valid  (feed_valid),
    .in_last   (feed_last),
    .in_data   (feed_data),
    .in_side   ({alloc_tag, store_line}),
    .out_valid (result_valid),
    .out_code  (result_code),
    .out_data  (result_data),
    .out_side  (result_side)
  );

  zvc_slice_tracker u_tracker (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .alloc          (store_go),
    .alloc_line     (store_line),
    .alloc_tag      (alloc_tag),
    .has_free       (tracker_free),
    .query_line     (query_line),
    .hit            (tracker_hit),
    .result_valid   (result_valid),
    .result_tag     (result_side[STORE_SIDE_W-1:LINE_W]),
    .result_written (result_code != CODE_ZERO),
    .tbl_up_ack     (tbl_up_ack),
    .tbl_up_ack_tag (tbl_up_ack_tag),
    .axi_bvalid     (axi_bvalid),
    .axi_bresp      (axi_bresp),
    .store_done     (cfg_st_done),
    .write_error    (cfg_err_wr),
    .idle           (tracker_idle)
  );

  zvc_slice_write_queue u_write_queue (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .reserve      (store_go),
    .room         (write_room),
    .result_valid (result_valid),
    .result_code  (result_code),
    .result_data  (result_data),
    .result_tag   (result_side[STORE_SIDE_W-1:LINE_W]),
    .result_line  (result_side[LINE_W-1:0]),
    .base         (base),
    .tbl_up_valid (tbl_up_valid),
    .tbl_up_ready (tbl_up_ready),
    .tbl_up_line  (tbl_up_line),
    .tbl_up_code  (tbl_up_code),
    .tbl_up_tag   (tbl_up_tag),
    .axi_awvalid  (awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (wlast)
  );


  // LOAD PATH
  zvc_slice_rob_control #(
    .ROB_SIDE_W (ROB_SIDE_W)
  ) u_rob_control (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .alloc            (load_go),
    .alloc_line       (load_line),
    .room             (rob_room),
    .base             (base),
    .query_line       (query_line),
    .hit              (rob_hit),
    .tbl_lk_valid     (tbl_lk_valid),
    .tbl_lk_ready     (tbl_lk_ready),
    .tbl_lk_line      (tbl_lk_line),
    .tbl_lk_tag       (tbl_lk_tag),
    .tbl_lk_rsp_valid (tbl_lk_rsp_valid),
    .tbl_lk_rsp_tag   (tbl_lk_rsp_tag),
    .tbl_lk_rsp_code  (tbl_lk_rsp_code),
    .axi_arvalid      (arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_data          (wr_data),
    .wr_done          (wr_done),
    .wr_done_slot     (wr_done_slot),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_slot          (rd_slot),
    .rd_pairs         (rd_pairs),
    .rd_side          (rd_side),
    .read_return      (beat_valid & beat_last),
    .rewind           (rewind),
    .rewind_ptr       (rewind_ptr),
    .deliver          (deliver),
    .read_error       (cfg_err_rd),
    .idle             (rob_control_idle)
  );


  // The beat number within a line is known from the code, so wr_done_beat is not needed.
  zvc_rob #(
    .SIDE_W (ROB_SIDE_W)
  ) u_rob (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_slot      (wr_slot),
    .wr_beat      (wr_beat),
    .wr_data      (wr_data),
    .wr_done      (wr_done),
    .wr_done_slot (wr_done_slot),
    .wr_done_beat (),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_slot      (rd_slot),
    .rd_pairs     (rd_pairs),
    .rd_side      (rd_side),
    .rd_out_valid (rd_out_valid),
    .rd_out_data  (rd_out_data),
    .rd_out_side  (rd_out_side),
    .idle         (rob_idle),
    .bist_run     (bist_run),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  zvc_load_datapath #(
    .SIDE_W (LOAD_SIDE_W)
  ) u_load_datapath (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .in_valid  (rd_out_valid),
    .in_code   (rd_out_side[ROB_SIDE_W-1:LOAD_SIDE_W]),
    .in_data   (rd_out_data),
    .in_side   (rd_out_side[LOAD_SIDE_W-1:0]),
    .out_valid (beat_valid),
    .out_last  (beat_last),
    .out_data  (beat_data),
    .out_side  (beat_side)
  );

  zvc_slice_output u_output (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .beat_line    (beat_side[LOAD_SIDE_W-1:SLOT_W]),
    .beat_slot    (beat_side[SLOT_W-1:0]),
    .npu_ld_valid (ld_valid),
    .npu_ld_ready (npu_ld_ready),
    .npu_ld_line  (npu_ld_line),
    .npu_ld_data  (npu_ld_data),
    .npu_ld_last  (ld_last),
    .rewind       (rewind),
    .rewind_ptr   (rewind_ptr),
    .deliver      (deliver),
    .load_done    (cfg_ld_done),
    .idle         (output_idle)
  );

  // IDLE
  // A request taken at this edge already counts, so the top never sees idle with a request
  // in a port register.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= store_port_idle
                & ~store_take
                & ~load_valid
                & ~load_take
                & tracker_idle
                & rob_control_idle
                & output_idle
                & rob_idle;
    end
  end

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
