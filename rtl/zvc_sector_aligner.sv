// Takes the LANES line slots from a start slot on and brings them down to lane 0.
module zvc_sector_aligner
  import zvc_pkg::*;
#(
  localparam int SHIFT_W = $clog2(LANES),
  localparam int BLOCKS = VALUES / LANES,
  localparam int BLOCK_W = $clog2(BLOCKS)
) (
  input  logic [VALUES-1:0][15:0] line,
  input  logic [5:0]              start,
  output logic [LANES-1:0][15:0]  values
);

  logic [SHIFT_W-1:0]     start_lane;
  logic [BLOCK_W-1:0]     start_block;
  logic [LANES-1:0][15:0] window;
  logic [LANES-1:0][15:0] stage_values [SHIFT_W+1];

  assign start_lane = start[SHIFT_W-1:0];
  assign start_block = start[SHIFT_W +: BLOCK_W];

  // WINDOW
  // Each residue has one slot in [start, start + LANES). Slots past the line wrap around and
  // only ever feed lanes that the expander clears.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [BLOCK_W-1:0] block;
      block = start_block + BLOCK_W'(lane < int'(start_lane));
      window[lane] = line[{block, SHIFT_W'(lane)}];
    end
  end

  // ROTATE DOWN
  always_comb begin
    stage_values[0] = window;
    for (int stage = 0; stage < SHIFT_W; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stage_values[stage+1][lane] = start_lane[stage]
                                    ? stage_values[stage][(lane + (1 << stage)) % LANES]
                                    : stage_values[stage][lane];
      end
    end
  end

  assign values = stage_values[SHIFT_W];

endmodule
