// Stand-in for the hardened slice in scan simulations of the top.
module zvc_slice
  import zvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   npu_st_valid,
  output logic                   npu_st_ready,
  input  logic [LINE_W-1:0]      npu_st_line,
  input  logic [DATA_W-1:0]      npu_st_data,
  input  logic                   npu_st_last,
  input  logic                   npu_ldreq_valid,
  output logic                   npu_ldreq_ready,
  input  logic [LINE_W-1:0]      npu_ldreq_line,
  output logic                   npu_ld_valid,
  input  logic                   npu_ld_ready,
  output logic [LINE_W-1:0]      npu_ld_line,
  output logic [DATA_W-1:0]      npu_ld_data,
  output logic                   npu_ld_last,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [AXI_LEN_W-1:0]   axi_awlen,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [DATA_W-1:0]      axi_wdata,
  output logic [STRB_W-1:0]      axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [AXI_ID_W-1:0]    axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_W-1:0]    axi_arid,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [AXI_LEN_W-1:0]   axi_arlen,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [DATA_W-1:0]      axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  output logic                   tbl_lk_valid,
  input  logic                   tbl_lk_ready,
  output logic [LINE_W-1:0]      tbl_lk_line,
  output logic [SLOT_W-1:0]      tbl_lk_tag,
  input  logic                   tbl_lk_rsp_valid,
  input  logic [SLOT_W-1:0]      tbl_lk_rsp_tag,
  input  logic [3:0]             tbl_lk_rsp_code,
  output logic                   tbl_up_valid,
  input  logic                   tbl_up_ready,
  output logic [LINE_W-1:0]      tbl_up_line,
  output logic [3:0]             tbl_up_code,
  output logic [TRACKER_W-1:0]   tbl_up_tag,
  input  logic                   tbl_up_ack,
  input  logic [TRACKER_W-1:0]   tbl_up_ack_tag,
  input  logic                   cfg_enable,
  input  logic [AXI_ADDR_W-1:0]  cfg_base,
  output logic                   cfg_idle,
  output logic                   cfg_st_done,
  output logic                   cfg_ld_done,
  output logic                   cfg_err_wr,
  output logic                   cfg_err_rd,
  input  logic                   bist_run,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [SLOT_W-1:0]      bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // SCAN CHAINS
  // Chain c holds c + 2 kit scan flops, so that every chain has its own length and a pass-through
  // that joins the wrong pair of top ports fails the shift. Capture takes bits of cfg_base, which
  // the top's register file drives.
  for (genvar c = 0; c < SCAN_CHAINS; c++) begin : g_chain
    logic [c+2:0] link;

    assign link[0] = scan_in[c];
    for (genvar i = 0; i < c + 2; i++) begin : g_flop
      SDFHx1_ASAP7_75t_R u_flop (
        .CLK (clk),
        .D   (cfg_base[(5 * c + i) % AXI_ADDR_W]),
        .SE  (scan_en),
        .SI  (link[i]),
        .QN  (link[i+1])
      );
    end
    assign scan_out[c] = link[c+2];
  end

  // FUNCTIONAL OUTPUTS
  assign npu_st_ready = 1'b0;
  assign npu_ldreq_ready = 1'b0;
  assign npu_ld_valid = 1'b0;
  assign npu_ld_line = '0;
  assign npu_ld_data = '0;
  assign npu_ld_last = 1'b0;
  assign axi_awvalid = 1'b0;
  assign axi_awaddr = '0;
  assign axi_awlen = '0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = '0;
  assign axi_wstrb = '0;
  assign axi_wlast = 1'b0;
  assign axi_bready = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = '0;
  assign axi_rready = 1'b0;
  assign tbl_lk_valid = 1'b0;
  assign tbl_lk_line = '0;
  assign tbl_lk_tag = '0;
  assign tbl_up_valid = 1'b0;
  assign tbl_up_line = '0;
  assign tbl_up_code = '0;
  assign tbl_up_tag = '0;
  assign cfg_idle = 1'b1;
  assign cfg_st_done = 1'b0;
  assign cfg_ld_done = 1'b0;
  assign cfg_err_wr = 1'b0;
  assign cfg_err_rd = 1'b0;
  assign bist_fail = '0;

endmodule
