// Move masks that steer the expander, found by compacting the shift amounts alone.
module zvc_expand_masks
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES)
) (
  input  logic [LANES-1:0][SHIFT_W-1:0] shift,
  output logic [SHIFT_W-1:0][LANES-1:0] moves   // moves[k][p]: in compaction the value at p steps down by 2^k
);

  logic [LANES-1:0][SHIFT_W-1:0] stage_shift [SHIFT_W+1];

  always_comb begin
    stage_shift[0] = shift;
    for (int stage = 0; stage < SHIFT_W; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic stay;
        logic arrive;
        moves[stage][lane] = stage_shift[stage][lane][stage];
        stay = !stage_shift[stage][lane][stage];
        arrive = (lane + (1 << stage) < LANES) && stage_shift[stage][(lane + (1 << stage)) % LANES][stage];
        stage_shift[stage+1][lane] = ({SHIFT_W{stay}} & stage_shift[stage][lane])
                                   | ({SHIFT_W{arrive}} & stage_shift[stage][(lane + (1 << stage)) % LANES]);
      end
    end
  end

endmodule
