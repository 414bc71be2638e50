// One reorder buffer sector macro with its BIST mux and collar.
module zvc_rob_ram
  import zvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // FUNCTIONAL PORT
  input  logic                ce,
  input  logic                we,
  input  logic [SLOT_W-1:0]   addr,
  input  logic [SECTOR_W-1:0] wdata,
  output logic [SECTOR_W-1:0] rdata,      // word read two edges earlier, zero after no read

  // BIST
  input  logic                bist_run,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [SLOT_W-1:0]   bist_addr,
  input  logic                bist_data,
  input  logic                bist_clear,
  output logic                bist_fail
);

  logic                macro_ce;
  logic                macro_we;
  logic [SLOT_W-1:0]   macro_addr;
  logic [SECTOR_W-1:0] macro_wdata;
  logic [SECTOR_W-1:0] macro_rdata;
  logic                read_pending;
  logic [SECTOR_W-1:0] read_word;
  logic [1:0]          check_pending;
  logic [1:0]          check_data;
  logic                mismatch;

  // BIST MUX
  assign macro_ce = bist_run ? (bist_we | bist_re) : ce;
  assign macro_we = bist_run ? bist_we : we;
  assign macro_addr = bist_run ? bist_addr : addr;
  assign macro_wdata = bist_run ? {SECTOR_W{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // READ REGISTER
  // The word is cleared when no read was made, so sectors left out of a read return zero.
  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~macro_we;
    read_word <= read_pending ? macro_rdata : '0;
  end

  assign rdata = read_word;

  // BIST COLLAR
  assign mismatch = check_data[1] ? ~&read_word : |read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= '0;
      bist_fail <= 1'b0;
    end else begin
      check_pending <= {check_pending[0], bist_run & bist_re};
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (check_pending[1] && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_data <= {check_data[0], bist_data};
  end

endmodule
