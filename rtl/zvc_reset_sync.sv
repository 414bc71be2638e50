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
  assign rst_n = scan_mode ? rst_pin_n : sync_q;

endmodule
