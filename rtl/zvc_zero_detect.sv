// Nonzero flags of the 32 BF16 values of one beat.
module zvc_zero_detect
  import zvc_pkg::*;
(
  input  logic [HALF_VALUES-1:0][15:0] values,
  output logic [HALF_VALUES-1:0]       nonzero
);

  // A value is zero only when all 16 bits are zero, so -0.0 counts as nonzero.
  always_comb begin
    for (int lane = 0; lane < HALF_VALUES; lane++) begin
      nonzero[lane] = |values[lane];
    end
  end

endmodule
