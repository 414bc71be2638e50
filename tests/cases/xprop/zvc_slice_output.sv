// Slice output register with the reset of out_valid left out, a bad case for the four-state reset check.
module zvc_slice_output
  import zvc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // LOAD DATAPATH OUTPUT
  input  logic               beat_valid,
  input  logic               beat_last,
  input  logic [DATA_W-1:0]  beat_data,
  input  logic [LINE_W-1:0]  beat_line,
  input  logic [SLOT_W-1:0]  beat_slot,

  // NPU LOAD DATA
  output logic               npu_ld_valid,
  input  logic               npu_ld_ready,
  output logic [LINE_W-1:0]  npu_ld_line,
  output logic [DATA_W-1:0]  npu_ld_data,
  output logic               npu_ld_last,

  // SLOT CONTROL
  output logic               rewind,
  output logic [SLOT_W:0]    rewind_ptr,
  output logic               deliver,
  output logic               load_done,
  output logic               idle
);

  logic [SLOT_W:0] expect_ptr;         // slot of the next beat to take
  logic            expect_last;
  logic            out_valid;
  logic            room;
  logic            expected;
  logic            take;

  // BEAT SELECTION
  // Head reads run ahead of the output, and a beat that is not the next one in order is
  // dropped. When the next beat finds the register full, it is dropped as well and the reads
  // restart from its slot. Slots are freed only on delivery, so a repeated read returns the
  // same data.
  assign room = ~out_valid | npu_ld_ready;
  assign expected = beat_valid & (beat_slot == expect_ptr[SLOT_W-1:0]) & (beat_last == expect_last);
  assign take = expected & room;
  assign rewind = expected & ~room;
  assign rewind_ptr = expect_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_ptr <= '0;
      expect_last <= 1'b0;
    end else if (take) begin
      expect_last <= ~expect_last;
      if (beat_last) begin
        expect_ptr <= expect_ptr + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  assign npu_ld_valid = out_valid;

  always_ff @(posedge clk) begin
    out_valid <= take | (out_valid & ~npu_ld_ready);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      npu_ld_line <= beat_line;
      npu_ld_data <= beat_data;
      npu_ld_last <= beat_last;
    end
  end

  // DELIVERY
  assign deliver = out_valid & npu_ld_ready & npu_ld_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= deliver;
    end
  end

  assign idle = ~out_valid;

endmodule
