// Log shifter that scatters packed values to the nonzero lanes of a chunk.
module zvc_expander
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES)
) (
  input  logic [LANES-1:0][15:0]        packed_values,
  input  logic [SHIFT_W-1:0][LANES-1:0] moves,
  input  logic [LANES-1:0]              nonzero,
  output logic [LANES-1:0][15:0]        values
);

  logic [LANES-1:0][15:0] stage_values [SHIFT_W+1];

  // STAGES, LARGEST STEP FIRST
  // The compactor's stages are undone in reverse order. Lanes that hold no value carry
  // whatever the sector held and are cleared at the end.
  always_comb begin
    stage_values[SHIFT_W] = packed_values;
    for (int stage = SHIFT_W - 1; stage >= 0; stage--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << stage) && moves[stage][lane]) begin
          stage_values[stage][lane] = stage_values[stage+1][(lane + LANES - (1 << stage)) % LANES];
        end else begin
          stage_values[stage][lane] = stage_values[stage+1][lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      values[lane] = nonzero[lane] ? stage_values[0][lane] : '0;
    end
  end

endmodule
