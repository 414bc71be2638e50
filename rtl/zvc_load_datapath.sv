// Load pipeline that expands a stored line image into two half-line beats.
module zvc_load_datapath
  import zvc_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [3:0]           in_code,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [SIDE_W-1:0]    in_side,

  output logic                 out_valid,
  output logic                 out_last,
  output logic [DATA_W-1:0]    out_data,
  output logic [SIDE_W-1:0]    out_side
);

  localparam int SHIFT_W = $clog2(LANES);
  localparam int LINE_CHUNKS = VALUES / LANES;
  localparam int BEAT_CHUNKS = HALF_VALUES / LANES;
  localparam int CHUNK_W = $clog2(LINE_CHUNKS);
  localparam int BITMAP_SLOTS = 4;
  // At 32 lanes the prefix sum and the mask network do not fit one cycle together, so the
  // prefix sum runs a cycle ahead. At 16 lanes both fit, which keeps the latency at 3.
  localparam bit COUNT_AHEAD = LANES > 16;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1 + BEAT_CHUNKS + int'(COUNT_AHEAD);
  /* verilator lint_on UNUSEDPARAM */

  logic                    in_packed;
  logic                    in_zero;

  assign in_packed = in_code >= 4'h1 && in_code <= 4'h4;
  assign in_zero = in_code == CODE_ZERO;

  // LINE REGISTER
  logic [VALUES-1:0][15:0] line_slots;
  logic [VALUES-1:0][15:0] line_next;
  logic [VALUES-1:0]       line_bitmap;
  logic                    line_packed;
  logic                    line_zero;
  logic [SIDE_W-1:0]       line_side;

  assign line_next = in_valid ? in_data : line_slots;
  assign line_bitmap = line_slots[VALUES/16-1:0];

  always_ff @(posedge clk) begin
    line_slots <= line_next;
    if (in_valid) begin
      line_packed <= in_packed;
      line_zero <= in_zero;
      line_side <= in_side;
    end
  end

  // CHUNK SEQUENCE
  // Chunk 0 is counted from the input, the others from the line register in the cycles after
  // it. The flags of the next chunk are registered ahead, which keeps the index off the path
  // into the prefix sum.
  logic               later_valid;
  logic [CHUNK_W-1:0] later_index;
  logic [LANES-1:0]   later_nonzero;
  logic [5:0]         later_start;    // slot of the chunk's first value
  logic [LANES-1:0]   next_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_valid <= 1'b0;
    end else begin
      later_valid <= in_valid || (later_valid && later_index != CHUNK_W'(LINE_CHUNKS - 1));
    end
  end

  always_ff @(posedge clk) begin
    later_index <= in_valid ? CHUNK_W'(1) : later_index + CHUNK_W'(1);
    later_nonzero <= next_nonzero;
  end

  always_comb begin
    logic [CHUNK_W-1:0] next_index;
    next_index = later_index + CHUNK_W'(1);
    if (in_valid) begin
      next_nonzero = in_zero ? '0 : in_packed ? in_data[LANES +: LANES] : '1;
    end else begin
      next_nonzero = line_zero ? '0 : line_packed ? line_bitmap[next_index * LANES +: LANES] : '1;
    end
  end

  // A line reads the line register for LINE_CHUNKS cycles, so the next may not come earlier.
  // The check starts at the first reset: before it the registers hold their power-up state,
  // and at the top the slices' reset arrives some edges after the clock starts. The flag feeds
  // only the assertion, so synthesis drops it.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) check_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_armed !== 1'b1)
                   !(in_valid && later_valid));

  // CHUNK COUNT
  logic                          chunk_valid;
  logic [CHUNK_W-1:0]            chunk_index;
  logic [LANES-1:0]              chunk_nonzero;
  logic [5:0]                    chunk_start;
  logic [LANES-1:0][SHIFT_W-1:0] chunk_shift;
  logic [SHIFT_W:0]              chunk_count;
  logic [SIDE_W-1:0]             chunk_side;

  // The selects use later_valid, a local register that is never high together with in_valid,
  // to keep the input handshake off the path into the prefix sum. Chunk 0 and the later chunks
  // have a prefix sum each, and the select follows them.
  logic [LANES-1:0]              first_nonzero;
  logic [LANES-1:0][SHIFT_W-1:0] first_shift;
  logic [SHIFT_W:0]              first_count;
  logic [LANES-1:0][SHIFT_W-1:0] later_shift;
  logic [SHIFT_W:0]              later_count;

  assign chunk_valid = in_valid || later_valid;
  assign chunk_side = later_valid ? line_side : in_side;
  assign chunk_index = later_valid ? later_index : '0;
  assign chunk_start = later_valid ? later_start : (in_packed ? 6'(BITMAP_SLOTS) : 6'd0);

  always_comb begin
    if (in_zero) begin
      first_nonzero = '0;
    end else if (in_packed) begin
      first_nonzero = in_data[LANES-1:0];
    end else begin
      first_nonzero = '1;
    end
  end

  zvc_prefix_sum u_first_sum (
    .nonzero (first_nonzero),
    .shift   (first_shift),
    .count   (first_count)
  );

  zvc_prefix_sum u_later_sum (
    .nonzero (later_nonzero),
    .shift   (later_shift),
    .count   (later_count)
  );

  assign chunk_nonzero = later_valid ? later_nonzero : first_nonzero;
  assign chunk_shift = later_valid ? later_shift : first_shift;
  assign chunk_count = later_valid ? later_count : first_count;

  always_ff @(posedge clk) begin
    later_start <= chunk_start + 6'(chunk_count);
  end

  // STEERING STAGE
  logic                          steer_valid;
  logic [CHUNK_W-1:0]            steer_index;
  logic [LANES-1:0]              steer_nonzero;
  logic [LANES-1:0][SHIFT_W-1:0] steer_shift;
  logic [SIDE_W-1:0]             steer_side;
  logic [LANES-1:0][15:0]        aligned_values;

  // A chunk counted ahead reads the line register, which still holds its line when the next
  // one arrives.
  if (COUNT_AHEAD) begin : g_count_ahead
    logic [5:0] steer_start;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        steer_valid <= 1'b0;
      end else begin
        steer_valid <= chunk_valid;
      end
    end

    always_ff @(posedge clk) begin
      steer_index <= chunk_index;
      steer_nonzero <= chunk_nonzero;
      steer_start <= chunk_start;
      steer_shift <= chunk_shift;
      steer_side <= chunk_side;
    end

    zvc_sector_aligner u_sector_aligner (
      .line   (line_slots),
      .start  (steer_start),
      .values (aligned_values)
    );
  end else begin : g_count_here
    logic [LANES-1:0][15:0] first_values;
    logic [LANES-1:0][15:0] later_values;

    assign steer_valid = chunk_valid;
    assign steer_index = chunk_index;
    assign steer_nonzero = chunk_nonzero;
    assign steer_shift = chunk_shift;
    assign steer_side = chunk_side;

    // Chunk 0 is aligned in the cycle it arrives, from the input. It starts at slot 0, or at
    // slot 4 behind the bitmap, so a two-way select does. Later chunks come from the register.
    assign first_values = in_packed ? in_data[16*BITMAP_SLOTS +: 16*LANES] : in_data[16*LANES-1:0];

    zvc_sector_aligner u_sector_aligner (
      .line   (line_slots),
      .start  (later_start),
      .values (later_values)
    );

    assign aligned_values = later_valid ? later_values : first_values;
  end

  // EXPANDER MASKS
  logic [SHIFT_W-1:0][LANES-1:0] steer_moves;

  zvc_expand_masks u_expand_masks (
    .shift (steer_shift),
    .moves (steer_moves)
  );

  // EXPANSION STAGE REGISTERS
  logic                          expand_valid;
  logic [CHUNK_W-1:0]            expand_index;
  logic [LANES-1:0][15:0]        expand_values;
  logic [SHIFT_W-1:0][LANES-1:0] expand_moves;
  logic [LANES-1:0]              expand_nonzero;
  logic [SIDE_W-1:0]             expand_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= steer_valid;
    end
  end

  always_ff @(posedge clk) begin
    expand_index <= steer_index;
    expand_values <= aligned_values;
    expand_moves <= steer_moves;
    expand_nonzero <= steer_nonzero;
    expand_side <= steer_side;
  end

  // EXPANDER
  logic [LANES-1:0][15:0] expanded;

  zvc_expander u_expander (
    .packed_values (expand_values),
    .moves         (expand_moves),
    .nonzero       (expand_nonzero),
    .values        (expanded)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= expand_valid && (int'(expand_index) % BEAT_CHUNKS) == BEAT_CHUNKS - 1;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= expand_index[CHUNK_W-1];
    out_side <= expand_side;
  end

  if (BEAT_CHUNKS == 1) begin : g_whole_beat
    always_ff @(posedge clk) begin
      out_data <= expanded;
    end
  end else begin : g_split_beat
    logic [LANES-1:0][15:0] lower_values;

    always_ff @(posedge clk) begin
      lower_values <= expanded;
      out_data <= {expanded, lower_values};
    end
  end

endmodule
