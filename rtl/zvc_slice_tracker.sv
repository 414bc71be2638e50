// Store tracker: lines of stores in flight, table acknowledgements and write responses.
module zvc_slice_tracker
  import zvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ALLOCATION AT ADMISSION
  input  logic                  alloc,
  input  logic [LINE_W-1:0]     alloc_line,
  output logic [TRACKER_W-1:0]  alloc_tag,
  output logic                  has_free,

  // LINE SEARCH
  input  logic [LINE_W-1:0]     query_line,
  output logic                  hit,

  // DATAPATH RESULT
  input  logic                  result_valid,
  input  logic [TRACKER_W-1:0]  result_tag,
  input  logic                  result_written,

  // TABLE ACKNOWLEDGEMENT
  input  logic                  tbl_up_ack,
  input  logic [TRACKER_W-1:0]  tbl_up_ack_tag,

  // AXI4 WRITE RESPONSE
  input  logic                  axi_bvalid,
  input  logic [1:0]            axi_bresp,

  // STATUS
  output logic                  store_done,
  output logic                  write_error,
  output logic                  idle
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int PENDING_W = TRACKER_W + 1;

  logic [ENTRIES-1:0]     busy;
  logic [ENTRIES-1:0]     pick;             // one-hot free entry for the next allocation
  logic [ENTRIES-1:0]     pick_next;
  logic [LINE_W-1:0]      line [ENTRIES];
  logic [ENTRIES-1:0]     ack_wait;
  logic [ENTRIES-1:0]     response_wait;
  logic [ENTRIES-1:0]     release_now;

  logic [ENTRIES-1:0]     ack_hit;          // one-hot entry of the registered acknowledgement
  logic [ENTRIES-1:0]     response_hit;     // one-hot entry of the registered write response
  logic [TRACKER_W-1:0]   response_tag;
  logic                   response_valid;
  logic [1:0]             response_code;

  logic [TRACKER_W-1:0]   order_tag [ENTRIES];    // written stores in AW order
  logic [TRACKER_W:0]     order_head;
  logic [TRACKER_W:0]     order_tail;

  logic                   release_by_ack;
  logic                   release_by_response;
  logic [PENDING_W-1:0]   pending;
  logic [PENDING_W-1:0]   pending_total;

  // INPUT REGISTERS
  // bready is high outside reset, so every bvalid is a response.
  assign response_tag = order_tag[order_head[TRACKER_W-1:0] + TRACKER_W'(response_valid)];

  // Both are decoded as they are registered. The entry that a write response releases is looked
  // up at the same time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hit <= '0;
      response_hit <= '0;
      response_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        ack_hit[i] <= tbl_up_ack && tbl_up_ack_tag == TRACKER_W'(i);
        response_hit[i] <= axi_bvalid && response_tag == TRACKER_W'(i);
      end
      response_valid <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_bresp;
  end

  // FREE ENTRY
  // The lowest free entry is picked a cycle ahead, leaving out the one allocated at this edge.
  // Allocations are never in consecutive cycles, and an entry that is released late is only
  // picked a cycle later.
  always_comb begin
    logic [ENTRIES-1:0] taken;
    taken = busy | (pick & {ENTRIES{alloc}});
    pick_next = ~taken & (taken + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      pick <= pick_next;
    end
  end

  always_comb begin
    alloc_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_tag |= TRACKER_W'(i) & {TRACKER_W{pick[i]}};
    end
  end

  assign has_free = |pick;

  // LINE SEARCH
  always_comb begin
    hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit |= busy[i] & (line[i] == query_line);
    end
  end

  // RESPONSE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (result_valid && result_written) begin
        order_tail <= order_tail + 1'b1;
      end
      if (response_valid) begin
        order_head <= order_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_written) begin
      order_tag[order_tail[TRACKER_W-1:0]] <= result_tag;
    end
  end


  // ENTRIES
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_now[i] = busy[i]
                     & (ack_hit[i] | ~ack_wait[i])
                     & (response_hit[i] | ~response_wait[i])
                     & (ack_wait[i] | response_wait[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ack_wait <= '0;
      response_wait <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc && pick[i]) begin
          busy[i] <= 1'b1;
          ack_wait[i] <= 1'b1;
        end else begin
          if (release_now[i]) begin
            busy[i] <= 1'b0;
          end
          if (ack_hit[i]) begin
            ack_wait[i] <= 1'b0;
          end
        end
        if (result_valid && result_written && result_tag == TRACKER_W'(i)) begin
          response_wait[i] <= 1'b1;
        end else if (response_hit[i]) begin
          response_wait[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc && pick[i]) begin
        line[i] <= alloc_line;
      end
    end
  end

  // DONE PULSES
  // An acknowledgement and a write response can release two entries in one cycle, so releases
  // are counted and reported one a cycle.
  assign release_by_ack = |(release_now & ack_hit);
  assign release_by_response = |(release_now & response_hit & ~ack_hit);

  assign pending_total = pending + PENDING_W'(release_by_ack) + PENDING_W'(release_by_response);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      store_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      pending <= pending_total - PENDING_W'(pending_total != '0);
      store_done <= pending_total != '0;
      write_error <= response_valid & (response_code != AXI_RESP_OKAY);
    end
  end

  assign idle = ~|busy & (pending == '0);

endmodule
