// One offset table bank macro with its BIST mux.
module zvc_table_ram
  import zvc_pkg::*;
(
  input  logic                   clk,

  // FUNCTIONAL PORT
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [BANK_DATA_W-1:0] wdata,
  output logic [BANK_DATA_W-1:0] rdata,      // macro output, valid after the edge that read it

  // BIST
  input  logic                   bist_run,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic [BANK_DATA_W-1:0] bist_wdata
);

  logic                   macro_ce;
  logic                   macro_we;
  logic [BANK_ADDR_W-1:0] macro_addr;
  logic [BANK_DATA_W-1:0] macro_wdata;

  // BIST MUX
  assign macro_ce = bist_run ? bist_ce : ce;
  assign macro_we = bist_run ? bist_we : we;
  assign macro_addr = bist_run ? bist_addr : addr;
  assign macro_wdata = bist_run ? bist_wdata : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
