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
  output logic                  axi_bready,
  input  logic [1:0]            axi_bresp,

  // STATUS
  output logic                  store_done,
  output logic                  write_error,
  output logic                  idle
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int PENDING_W = TRACKER_W + 1;

  logic [ENTRIES-1:0]     busy;
  logic [LINE_W-1:0]      line [ENTRIES];
  logic [ENTRIES-1:0]     ack_wait;
  logic [ENTRIES-1:0]     response_wait;
  logic [ENTRIES-1:0]     release_now;

  logic                   ack_valid;
  logic [TRACKER_W-1:0]   ack_tag;
  logic                   response_valid;
  logic [1:0]             response_code;

  logic [TRACKER_W-1:0]   order_tag [ENTRIES];    // written stores in AW order
  logic [TRACKER_W:0]     order_head;
  logic [TRACKER_W:0]     order_tail;
  logic [TRACKER_W-1:0]   response_tag;

  logic                   release_by_ack;
  logic                   release_by_response;
  logic [PENDING_W-1:0]   pending;
  logic [PENDING_W-1:0]   pending_total;

  // INPUT REGISTERS
  assign axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ack_valid <= tbl_up_ack;
      response_valid <= axi_bvalid;
    end
  end

  // The entry that a write response releases is looked up as the response is registered.
  always_ff @(posedge clk) begin
    ack_tag <= tbl_up_ack_tag;
    response_code <= axi_bresp;
    response_tag <= order_tag[order_head[TRACKER_W-1:0] + TRACKER_W'(response_valid)];
  end

  // FREE ENTRY
  always_comb begin
    alloc_tag = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        alloc_tag = TRACKER_W'(i);
      end
    end
  end

  assign has_free = ~&busy;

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
                     & ((ack_valid & (ack_tag == TRACKER_W'(i))) | ~ack_wait[i])
                     & ((response_valid & (response_tag == TRACKER_W'(i))) | ~response_wait[i])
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
        if (alloc && alloc_tag == TRACKER_W'(i)) begin
          busy[i] <= 1'b1;
          ack_wait[i] <= 1'b1;
        end else begin
          if (release_now[i]) begin
            busy[i] <= 1'b0;
          end
          if (ack_valid && ack_tag == TRACKER_W'(i)) begin
            ack_wait[i] <= 1'b0;
          end
        end
        if (result_valid && result_written && result_tag == TRACKER_W'(i)) begin
          response_wait[i] <= 1'b1;
        end else if (response_valid && response_tag == TRACKER_W'(i)) begin
          response_wait[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc && alloc_tag == TRACKER_W'(i)) begin
        line[i] <= alloc_line;
      end
    end
  end

  // DONE PULSES
  // An acknowledgement and a write response can release two entries in one cycle, so releases
  // are counted and reported one a cycle.
  assign release_by_ack = ack_valid & release_now[ack_tag];
  assign release_by_response = response_valid & release_now[response_tag]
                             & ~(ack_valid & (ack_tag == response_tag));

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
