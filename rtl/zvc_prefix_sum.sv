// Count of zero values below each lane of a chunk, and the chunk's nonzero count.
module zvc_prefix_sum
  import zvc_pkg::*;
#(
  parameter int WIDTH = LANES,
  localparam int SHIFT_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]              nonzero,
  output logic [WIDTH-1:0][SHIFT_W-1:0] shift,
  output logic [SHIFT_W:0]              count
);

  logic [SHIFT_W:0] zeros [SHIFT_W+1][WIDTH];  // zeros up to and including the lane

  // SKLANSKY TREE
  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      zeros[0][lane] = {{SHIFT_W{1'b0}}, !nonzero[lane]};
    end
    for (int level = 0; level < SHIFT_W; level++) begin
      for (int lane = 0; lane < WIDTH; lane++) begin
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
    for (int lane = 1; lane < WIDTH; lane++) begin
      shift[lane] = nonzero[lane] ? zeros[SHIFT_W][lane-1][SHIFT_W-1:0] : '0;
    end
    count = (SHIFT_W+1)'(WIDTH) - zeros[SHIFT_W][WIDTH-1];
  end

endmodule
