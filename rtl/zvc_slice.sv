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
  output logic [AXI_ID_W-1:0]    axi_awid,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [AXI_LEN_W-1:0]   axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,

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
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,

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

endmodule
