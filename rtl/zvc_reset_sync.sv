// Reset synchronizer for one clock domain, bypassed in scan mode.
module zvc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // SYNCHRONIZER
  // Assertion goes through both flops as well as release, so the domain
  // enters and leaves reset only on its own edges. No flop here has a reset.
  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
  end

  // SCAN BYPASS
  // The select is built from kit cells with fixed names, as in the clock mux, so that
  // holding scan_mode at 0 cuts the raw pin from the domain's flops in timing and in the
  // crossing check.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_pin_n),
    .A2 (scan_mode),
    .B1 (sync_q),
    .B2 (scan_mode_n),
    .Y  (rst_n)
  );

endmodule
