// Reset synchronizer without its scan bypass, a bad case for the shift run's reset checks.
module zvc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // SYNCHRONIZER
  // In scan mode as well, so a reset is taken only at the second pulse of the scan clock.
  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
