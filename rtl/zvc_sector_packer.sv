// Line register that collects the bitmap, the packed values or the raw beats, and the size code.
module zvc_sector_packer
  import zvc_pkg::*;
#(
  localparam int LINE_CHUNKS = VALUES / LANES,
  localparam int BEAT_CHUNKS = HALF_VALUES / LANES,
  localparam int CHUNK_W = $clog2(LINE_CHUNKS)
) (
  input  logic                    clk,
  input  logic                    valid,
  input  logic [CHUNK_W-1:0]      index,          // chunk of the line
  input  logic [6:0]              slot_start,     // slots taken by the packed chunk
  input  logic [6:0]              slot_end,
  input  logic [6:0]              line_count,     // nonzero values in the line, second beat only
  input  logic [LANES-1:0][15:0]  rotated,
  input  logic [LANES-1:0][15:0]  received,
  input  logic [LANES-1:0]        nonzero,
  output logic [VALUES-1:0][15:0] line,
  output logic [3:0]              code
);

  localparam int BITMAP_SLOTS = 4;               // 64-bit bitmap ahead of the packed values
  localparam int PARK_OFFSET = HALF_VALUES;      // first beat's raw values 4 to 31 wait 32 slots up

  logic                    second_beat;
  logic                    first_of_second;
  logic                    raw_line;
  logic [HALF_VALUES-1:0]  first_bitmap;
  logic [VALUES-1:0]       slot_write;
  logic [VALUES-1:0][15:0] slot_value;

  assign second_beat = index >= CHUNK_W'(BEAT_CHUNKS);
  assign first_of_second = index == CHUNK_W'(BEAT_CHUNKS);
  assign raw_line = second_beat && line_count > 7'd60;

  // FIRST BEAT BITMAP
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < BEAT_CHUNKS; chunk++) begin
      if (valid && index == CHUNK_W'(chunk)) begin
        first_bitmap[chunk * LANES +: LANES] <= nonzero;
      end
    end
  end

  // SLOT WRITES
  // The first beat is kept both ways. Its packed values go straight to their place behind the
  // bitmap, and its raw values 0 to 3 to theirs. Raw values 4 to 31 are parked 32 slots up,
  // where no packed value of the first beat can reach. A raw line then moves them down, and
  // a packed line overwrites or clears them. Every slot has at most two sources.
  always_comb begin
    for (int slot = 0; slot < VALUES; slot++) begin
      int value;
      logic take_raw;
      logic take_packed;
      logic take_moved;
      logic take_bitmap;
      logic clear;
      value = (slot >= BITMAP_SLOTS + PARK_OFFSET) ? slot - PARK_OFFSET : slot;
      if (second_beat) begin
        take_raw = raw_line && slot >= HALF_VALUES && slot / LANES == int'(index);
        take_moved = raw_line && first_of_second && slot >= BITMAP_SLOTS && slot < HALF_VALUES;
        take_packed = !raw_line && 7'(slot) >= slot_start && 7'(slot) < slot_end;
        take_bitmap = !raw_line && slot < BITMAP_SLOTS
                      && (slot < BITMAP_SLOTS / 2 ? first_of_second
                          : (slot * 16 - HALF_VALUES) / LANES == int'(index) - BEAT_CHUNKS);
        clear = !raw_line && 7'(slot) >= slot_end;
      end else begin
        take_raw = (slot < BITMAP_SLOTS || slot >= BITMAP_SLOTS + PARK_OFFSET)
                   && value / LANES == int'(index);
        take_moved = 1'b0;
        take_packed = 7'(slot) >= slot_start && 7'(slot) < slot_end;
        take_bitmap = 1'b0;
        clear = 1'b0;
      end
      take_raw = valid && take_raw;
      take_packed = valid && take_packed && slot >= BITMAP_SLOTS;
      take_moved = valid && take_moved;
      take_bitmap = valid && take_bitmap;
      clear = valid && clear && slot >= BITMAP_SLOTS;
      slot_write[slot] = take_raw || take_packed || take_moved || take_bitmap || clear;
      slot_value[slot] = ({16{take_raw}} & received[slot % LANES])
                       | ({16{take_packed}} & rotated[slot % LANES])
                       | ({16{take_moved}} & line[(slot + PARK_OFFSET) % VALUES]);
      if (slot < BITMAP_SLOTS / 2) begin
        slot_value[slot] = slot_value[slot] | ({16{take_bitmap}} & first_bitmap[slot * 16 +: 16]);
      end else if (slot < BITMAP_SLOTS) begin
        slot_value[slot] = slot_value[slot] | ({16{take_bitmap}} & 16'(nonzero >> (slot * 16 % LANES)));
      end
    end
  end

  // The hold term is written into the same AND-OR as the sources, which maps smaller than an
  // enable in front of it.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < VALUES; slot++) begin
      line[slot] <= slot_value[slot] | ({16{!slot_write[slot]}} & line[slot]);
    end
  end

  // SIZE CODE
  always_ff @(posedge clk) begin
    if (line_count == 7'd0) begin
      code <= CODE_ZERO;
    end else if (line_count <= 7'd12) begin
      code <= 4'h1;
    end else if (line_count <= 7'd28) begin
      code <= 4'h2;
    end else if (line_count <= 7'd44) begin
      code <= 4'h3;
    end else if (line_count <= 7'd60) begin
      code <= 4'h4;
    end else begin
      code <= CODE_RAW;
    end
  end

endmodule
