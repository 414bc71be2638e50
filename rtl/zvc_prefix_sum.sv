// Count of zero values below each lane of a chunk, and the chunk's nonzero count.
module zvc_prefix_sum
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES)
) (
  input  logic [LANES-1:0]              nonzero,
  output logic [LANES-1:0][SHIFT_W-1:0] shift,
  output logic [SHIFT_W:0]              count
);

  logic [SHIFT_W:0] zeros [SHIFT_W+1][LANES];  // zeros up to and including the lane

  // SKLANSKY TREE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      zeros[0][lane] = {{SHIFT_W{1'b0}}, !nonzero[lane]};
    end
    for (int level = 0; level < SHIFT_W; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          zeros[level+1][lane] = zeros[level][lane] + zeros[level][((lane >> level) << level) - 1];
        end else begin
          zeros[level+1][lane] = zeros[level][lane];
        end
      end
    end
  end

  // OUTPUTS
  // Zero lanes get no shift, so they stay in place and carry zero through the OR networks.
  always_comb begin
    shift[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      shift[lane] = nonzero[lane] ? zeros[SHIFT_W][lane-1][SHIFT_W-1:0] : '0;
    end
    count = (SHIFT_W+1)'(LANES) - zeros[SHIFT_W][LANES-1];
  end

endmodule
