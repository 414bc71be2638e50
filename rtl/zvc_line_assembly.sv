// Rotator that lines a packed chunk up with its place in the line.
module zvc_line_assembly
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES)
) (
  input  logic [LANES-1:0][15:0] packed_values,
  input  logic [SHIFT_W-1:0]     offset,         // line slot of the first value, modulo LANES
  output logic [LANES-1:0][15:0] rotated
);

  logic [LANES-1:0][15:0] stage_values [SHIFT_W+1];

  // Value j leaves on lane (j + offset) mod LANES. The packer then takes each line slot from
  // the lane with the same residue, so only a rotation is needed, never a full shift.
  always_comb begin
    stage_values[0] = packed_values;
    for (int stage = 0; stage < SHIFT_W; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stage_values[stage+1][lane] = offset[stage]
                                    ? stage_values[stage][(lane + LANES - (1 << stage)) % LANES]
                                    : stage_values[stage][lane];
      end
    end
  end

  assign rotated = stage_values[SHIFT_W];

endmodule
