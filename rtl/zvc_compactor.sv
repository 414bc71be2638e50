// Log shifter that moves each nonzero value of a chunk down by the zeros below it.
module zvc_compactor
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES)
) (
  input  logic [LANES-1:0][15:0]        values,
  input  logic [LANES-1:0][SHIFT_W-1:0] shift,
  output logic [LANES-1:0][15:0]        packed_values
);

  logic [LANES-1:0][15:0]        stage_values [SHIFT_W+1];
  logic [LANES-1:0][SHIFT_W-1:0] stage_shift [SHIFT_W+1];

  // STAGES, SMALLEST STEP FIRST
  // Taking the shift bits from the lowest up keeps every pair of nonzero values apart at
  // each stage, so the two candidates of a lane can simply be ORed.
  always_comb begin
    stage_values[0] = values;
    stage_shift[0] = shift;
    for (int stage = 0; stage < SHIFT_W; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic stay;
        logic arrive;
        stay = !stage_shift[stage][lane][stage];
        arrive = (lane + (1 << stage) < LANES) && stage_shift[stage][(lane + (1 << stage)) % LANES][stage];
        stage_values[stage+1][lane] = ({16{stay}} & stage_values[stage][lane])
                                    | ({16{arrive}} & stage_values[stage][(lane + (1 << stage)) % LANES]);
        stage_shift[stage+1][lane] = ({SHIFT_W{stay}} & stage_shift[stage][lane])
                                   | ({SHIFT_W{arrive}} & stage_shift[stage][(lane + (1 << stage)) % LANES]);
      end
    end
  end

  assign packed_values = stage_values[SHIFT_W];

endmodule
