// Store pipeline that turns the two beats of a line into its stored image and size code.
module zvc_store_datapath
  import zvc_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [SIDE_W-1:0]    in_side,

  output logic                 out_valid,
  output logic [3:0]           out_code,
  output logic [LINE_BITS-1:0] out_data,
  output logic [SIDE_W-1:0]    out_side
);

  localparam int SHIFT_W = $clog2(LANES);
  localparam int LINE_CHUNKS = VALUES / LANES;
  localparam int BEAT_CHUNKS = HALF_VALUES / LANES;
  localparam int CHUNK_W = $clog2(LINE_CHUNKS);
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2 + BEAT_CHUNKS;
  /* verilator lint_on UNUSEDPARAM */

  // ZERO DETECT
  logic [HALF_VALUES-1:0] beat_nonzero;

  zvc_zero_detect u_zero_detect (
    .values  (in_data),
    .nonzero (beat_nonzero)
  );

  // CHUNK SELECT
  // At 16 lanes the upper chunk of a beat follows one cycle later. The control leaves a gap
  // of at least one cycle between beats, so the two never meet.
  logic                   chunk_valid;
  logic [CHUNK_W-1:0]     chunk_index;
  logic [LANES-1:0][15:0] chunk_values;
  logic [LANES-1:0]       chunk_nonzero;
  logic [5:0]             beat_total;   // nonzero values of the beat in the compaction stage

  if (BEAT_CHUNKS == 1) begin : g_whole_beat
    assign chunk_valid = in_valid;
    assign chunk_index = in_last;
    assign chunk_values = in_data;
    assign chunk_nonzero = beat_nonzero;
  end else begin : g_split_beat
    logic                   upper_valid;
    logic                   upper_last;
    logic [LANES-1:0][15:0] upper_values;
    logic [LANES-1:0]       upper_nonzero;
    logic [5:0]             beat_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      upper_last <= in_last;
      upper_values <= in_data[DATA_W-1 -: LANES*16];
      upper_nonzero <= beat_nonzero[HALF_VALUES-1 -: LANES];
    end

    // The upper chunk takes the compaction stage in the cycle after its beat. The check starts
    // at the first reset, as in the load datapath; the flag feeds only the assertion.
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) check_armed <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_armed !== 1'b1)
                     in_valid |=> !in_valid);

    // The selects use upper_valid, a local flop, to keep the feed handshake off the prefix sum.
    assign chunk_valid = in_valid || upper_valid;
    assign chunk_index = upper_valid ? {upper_last, 1'b1} : {in_last, 1'b0};
    assign chunk_values = upper_valid ? upper_values : in_data[LANES*16-1:0];
    assign chunk_nonzero = upper_valid ? upper_nonzero : beat_nonzero[LANES-1:0];

    always_comb begin
      beat_count = '0;
      for (int lane = 0; lane < HALF_VALUES; lane++) begin
        beat_count = beat_count + 6'(beat_nonzero[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        beat_total <= beat_count;
      end
    end
  end

  // PREFIX SUM
  // Each group of lanes is counted here with the zero lanes below the group, and a lane's shift
  // is completed in the compaction stage. This splits the count between the two stages.
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int GROUP_W = $clog2(GROUP_LANES);

  logic [LANES-1:0][GROUP_W-1:0] chunk_group_shift;
  logic [GROUPS-1:0][GROUP_W:0]  chunk_group_count;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    zvc_prefix_sum #(
      .WIDTH (GROUP_LANES)
    ) u_prefix_sum (
      .nonzero (chunk_nonzero[g*GROUP_LANES +: GROUP_LANES]),
      .shift   (chunk_group_shift[g*GROUP_LANES +: GROUP_LANES]),
      .count   (chunk_group_count[g])
    );
  end

  logic [GROUPS-1:0][SHIFT_W:0]  chunk_group_below;  // zero lanes of the lower groups
  logic [SHIFT_W:0]              chunk_count;

  always_comb begin
    logic [SHIFT_W:0] zeros;
    zeros = '0;
    chunk_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chunk_group_below[g] = zeros;
      zeros = zeros + (SHIFT_W+1)'(GROUP_LANES) - (SHIFT_W+1)'(chunk_group_count[g]);
      chunk_count = chunk_count + (SHIFT_W+1)'(chunk_group_count[g]);
    end
  end

  // COMPACTION STAGE REGISTERS
  logic                          compact_valid;
  logic [CHUNK_W-1:0]            compact_index;
  logic [LANES-1:0][15:0]        compact_values;
  logic [LANES-1:0][GROUP_W-1:0] compact_group_shift;
  logic [GROUPS-1:0][SHIFT_W:0]  compact_group_below;
  logic [SHIFT_W:0]              compact_count;
  logic [LANES-1:0]              compact_nonzero;
  logic [SIDE_W-1:0]             compact_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else begin
      compact_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    compact_index <= chunk_index;
    compact_values <= chunk_values;
    compact_group_shift <= chunk_group_shift;
    compact_nonzero <= chunk_nonzero;
    compact_group_below <= chunk_group_below;
    compact_count <= chunk_count;
    compact_side <= in_side;
  end

  // LANE SHIFTS
  logic [LANES-1:0][SHIFT_W-1:0] compact_shift;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      compact_shift[lane] = compact_nonzero[lane]
                          ? SHIFT_W'(compact_group_shift[lane]) + SHIFT_W'(compact_group_below[lane / GROUP_LANES])
                          : '0;
    end
  end

  if (BEAT_CHUNKS == 1) begin : g_beat_total
    assign beat_total = 6'(compact_count);
  end

  // COMPACTOR
  logic [LANES-1:0][15:0] packed_values;

  zvc_compactor u_compactor (
    .values        (compact_values),
    .shift         (compact_shift),
    .packed_values (packed_values)
  );

  // LINE POSITIONS
  // Packed values go behind the 4-slot bitmap, those of the second beat after the first's.
  logic                 second_beat;
  logic                 first_of_beat;
  logic [5:0]           first_total;    // nonzero values of the first beat
  logic [5:0]           beat_before;    // nonzero values of earlier chunks of this beat
  logic [5:0]           chunk_before;
  logic [6:0]           slot_start;
  logic [6:0]           slot_end;
  logic [6:0]           line_count;

  assign second_beat = compact_index >= CHUNK_W'(BEAT_CHUNKS);
  assign first_of_beat = (int'(compact_index) % BEAT_CHUNKS) == 0;
  assign chunk_before = first_of_beat ? 6'd0 : beat_before;
  assign slot_start = 7'd4 + (second_beat ? 7'(first_total) : 7'd0) + 7'(chunk_before);
  assign slot_end = slot_start + 7'(compact_count);
  assign line_count = 7'(first_total) + 7'(beat_total);

  always_ff @(posedge clk) begin
    if (compact_valid) begin
      beat_before <= chunk_before + 6'(compact_count);
      if (compact_index == '0) begin
        first_total <= beat_total;
      end
    end
  end

  // PLACEMENT STAGE REGISTERS
  logic                   place_valid;
  logic [CHUNK_W-1:0]     place_index;
  logic [LANES-1:0][15:0] place_values;
  logic [LANES-1:0][15:0] place_received;
  logic [LANES-1:0]       place_nonzero;
  logic [6:0]             place_start;
  logic [6:0]             place_end;
  logic [6:0]             place_count;
  logic [SIDE_W-1:0]      place_side;
  logic [SIDE_W-1:0]      line_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= compact_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_index <= compact_index;
    place_values <= packed_values;
    place_received <= compact_values;
    place_nonzero <= compact_nonzero;
    place_start <= slot_start;
    place_end <= slot_end;
    place_count <= line_count;
    place_side <= compact_side;
    if (place_valid && place_index == '0) begin
      line_side <= place_side;
    end
  end

  // LINE ASSEMBLY
  logic [LANES-1:0][15:0] rotated;

  zvc_line_assembly u_line_assembly (
    .packed_values (place_values),
    .offset        (place_start[SHIFT_W-1:0]),
    .rotated       (rotated)
  );

  // SECTOR PACKER
  zvc_sector_packer u_sector_packer (
    .clk         (clk),
    .valid       (place_valid),
    .index       (place_index),
    .slot_start  (place_start),
    .slot_end    (place_end),
    .line_count  (place_count),
    .rotated     (rotated),
    .received    (place_received),
    .nonzero     (place_nonzero),
    .line        (out_data),
    .code        (out_code)
  );

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= place_valid && place_index == CHUNK_W'(LINE_CHUNKS - 1);
    end
  end

  always_ff @(posedge clk) begin
    out_side <= line_side;
  end

endmodule
