// Static clock select between a functional clock and a scan clock.
module zvc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // KIT CELLS
  // The select is built from kit cells with fixed names so that the clock
  // constraints can name u_mux/Y. scan_mode is static in every mode, so no
  // glitch protection is needed.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
