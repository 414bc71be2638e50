// NPU store port: the waiting line, a two-beat buffer and the feed of the store datapath.
module zvc_slice_store_port
  import zvc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // NPU STORE STREAM
  input  logic               npu_st_valid,
  output logic               npu_st_ready,
  input  logic [LINE_W-1:0]  npu_st_line,
  input  logic [DATA_W-1:0]  npu_st_data,

  // ADMISSION
  input  logic               enable,
  input  logic               go,          // the first beat is admitted in this cycle
  output logic               first_valid,
  output logic [LINE_W-1:0]  first_line,
  output logic [LINE_W-1:0]  next_line,   // first_line after this edge
  output logic               first_take,  // a first beat is accepted at this edge
  output logic               feed_free,   // the datapath can take a first beat in the next cycle
  output logic               idle,

  // STORE DATAPATH INPUT
  output logic               feed_valid,
  output logic               feed_last,
  output logic [DATA_W-1:0]  feed_data
);

  logic              expect_second;
  logic              second_owed;         // first beat fed, second not yet
  logic              second_send;
  logic              feed_busy;           // 16 lanes: a beat was fed in the last cycle
  logic              take;
  logic              space;

  // BEAT BUFFER
  // The head entry drives the datapath directly, because its first stage has no input
  // register. Beats leave in arrival order, so the head holds the first beat of the waiting
  // line once the second beat of the line before it has been fed.
  logic [1:0]        count;
  logic [DATA_W-1:0] next_data;
  logic              head_load;
  logic              head_from_next;
  logic              next_load;

  // READY
  assign second_send = second_owed & (count != 2'd0) & ~feed_busy;
  assign space = (count != 2'd2) | feed_valid;

  always_comb begin
    if (expect_second) begin
      npu_st_ready = space;
    end else begin
      npu_st_ready = space & enable & (~first_valid | go);
    end
  end

  assign take = npu_st_valid & npu_st_ready;
  assign first_take = take & ~expect_second;

  // LINE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      expect_second <= 1'b0;
      second_owed <= 1'b0;
    end else begin
      first_valid <= first_take | (first_valid & ~go);
      expect_second <= first_take | (expect_second & ~take);
      second_owed <= go | (second_owed & ~second_send);
    end
  end

  assign next_line = first_take ? npu_st_line : first_line;

  always_ff @(posedge clk) begin
    first_line <= next_line;
  end

  // BUFFER ENTRIES
  assign head_from_next = count == 2'd2;
  // Entries load whenever the port is ready, valid or not, to keep npu_st_valid off the data
  // enables. The count says which entries hold beats.
  assign head_load = feed_valid ? (head_from_next | npu_st_ready) : (npu_st_ready & (count == 2'd0));
  assign next_load = npu_st_ready & ((count == 2'd2) | ((count == 2'd1) & ~feed_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(take) - 2'(feed_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      feed_data <= head_from_next ? next_data : npu_st_data;
    end
    if (next_load) begin
      next_data <= npu_st_data;
    end
  end

  // DATAPATH FEED
  assign feed_valid = go | second_send;
  assign feed_last = second_send;

  generate
    if (LANES == 16) begin : g_half_rate
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          feed_busy <= 1'b0;
        end else begin
          feed_busy <= feed_valid;
        end
      end

      assign feed_free = ~second_owed;
    end else begin : g_full_rate
      assign feed_busy = 1'b0;
      assign feed_free = ~second_owed | second_send;
    end
  endgenerate

  assign idle = ~first_valid & ~expect_second & ~second_owed & (count == 2'd0);

endmodule
