// Reorder buffer slots: lookups, reads, returned beats and head reads of the load path.
module zvc_slice_rob_control
  import zvc_pkg::*;
#(
  parameter int ROB_SIDE_W = 4 + LINE_W + SLOT_W
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ALLOCATION AT ADMISSION
  input  logic                   alloc,
  input  logic [LINE_W-1:0]      alloc_line,
  output logic                   room,
  input  logic [AXI_ADDR_W-8:0]  base,

  // LINE SEARCH
  input  logic [LINE_W-1:0]      query_line,
  output logic                   hit,

  // TABLE LOOKUP
  output logic                   tbl_lk_valid,
  input  logic                   tbl_lk_ready,
  output logic [LINE_W-1:0]      tbl_lk_line,
  output logic [SLOT_W-1:0]      tbl_lk_tag,
  input  logic                   tbl_lk_rsp_valid,
  input  logic [SLOT_W-1:0]      tbl_lk_rsp_tag,
  input  logic [3:0]             tbl_lk_rsp_code,

  // AXI4 READ ADDRESS
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_W-1:0]    axi_arid,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [AXI_LEN_W-1:0]   axi_arlen,

  // AXI4 READ DATA
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [DATA_W-1:0]      axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // REORDER BUFFER WRITE
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [SLOT_W-1:0]      wr_slot,
  output logic                   wr_beat,
  output logic [DATA_W-1:0]      wr_data,
  input  logic                   wr_done,
  input  logic [SLOT_W-1:0]      wr_done_slot,

  // REORDER BUFFER HEAD READ
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [SLOT_W-1:0]      rd_slot,
  output logic [1:0]             rd_pairs,
  output logic [ROB_SIDE_W-1:0]  rd_side,
  input  logic                   read_return,   // the second half-line of a head read left the datapath

  // OUTPUT STAGE
  input  logic                   rewind,
  input  logic [SLOT_W:0]        rewind_ptr,
  input  logic                   deliver,

  // STATUS
  output logic                   read_error,
  output logic                   idle
);

  localparam int SLOTS = ROB_SLOTS;
  localparam int PTR_W = SLOT_W + 1;
  // Lookups and reads run in slot order through a queue of the last eight admitted lines.
  localparam int QUEUE = 8;
  localparam int QUEUE_W = $clog2(QUEUE);
  // Head reads run up to six lines ahead of delivery and are repeated after a stall.
  localparam int AHEAD = 6;
  localparam int RETURN_W = 4;
  localparam logic [2:0] SIZE_ZERO = 3'd7;   // CODE_ZERO in the three-bit slot form

  // SLOT STATE
  logic [LINE_W-1:0]      slot_line [SLOTS];
  logic [2:0]             slot_size [SLOTS];  // RAW 0, sectors 1 to 4, ZERO 7
  logic [SLOTS-1:0]       inflight;
  logic [SLOTS-1:0]       half_done;          // one beat of a two-beat line written

  logic [PTR_W-1:0]       tail;
  logic [PTR_W-1:0]       head;
  logic [PTR_W-1:0]       lookup_ptr;
  logic [PTR_W-1:0]       address_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W-1:0]       used;
  logic [PTR_W-1:0]       queued;
  logic [PTR_W-1:0]       ahead;

  // LOOKUP QUEUE
  logic [LINE_W-1:0]      queue_line [QUEUE];
  logic [2:0]             queue_size [QUEUE];
  logic [QUEUE-1:0]       queue_known;

  logic                   response_valid;
  logic [SLOT_W-1:0]      response_tag;
  logic [2:0]             response_size;

  logic [QUEUE_W-1:0]     address_index;
  logic                   address_known;
  logic                   address_zero;
  logic                   address_load;
  logic                   address_pop;
  logic                   address_valid;

  logic                   return_valid;
  logic [AXI_ID_W-1:0]    return_id;
  logic [1:0]             return_code;
  logic                   return_last;
  logic [SLOTS-1:0]       return_select;      // one-hot slot of the registered beat

  logic [SLOT_W-1:0]      read_slot;
  logic [SLOTS-1:0]       read_select;        // one-hot read_slot
  logic [SLOTS-1:0]       slot_two;           // two-beat line
  logic [SLOTS-1:0]       slot_complete;
  logic [SLOTS-1:0]       done_select;
  logic [2:0]             read_size;
  logic                   read_complete;
  logic                   read_spaced;
  logic                   read_take;
  logic [RETURN_W-1:0]    reads_out;

  function automatic logic two_beats(logic [2:0] size);
    return size == 3'd0 || size == 3'd3 || size == 3'd4;
  endfunction

  // ALLOCATION
  assign used = tail - head;
  assign queued = tail - address_ptr;
  assign room = (used != PTR_W'(SLOTS)) & (queued != PTR_W'(QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + 1'b1;
      end
      if (deliver) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_line[tail[SLOT_W-1:0]] <= alloc_line;
      queue_line[tail[QUEUE_W-1:0]] <= alloc_line;
    end
  end

  // LINE SEARCH
  always_comb begin
    hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      hit |= inflight[i] & (slot_line[i] == query_line);
    end
  end

  // TABLE LOOKUP
  assign tbl_lk_valid = lookup_ptr != tail;
  assign tbl_lk_line = queue_line[lookup_ptr[QUEUE_W-1:0]];
  assign tbl_lk_tag = lookup_ptr[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ptr <= '0;
    end else if (tbl_lk_valid && tbl_lk_ready) begin
      lookup_ptr <= lookup_ptr + 1'b1;
    end
  end

  // Unused codes 5 to 14 read as RAW.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= tbl_lk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= tbl_lk_rsp_tag;
    if (tbl_lk_rsp_code == CODE_ZERO) begin
      response_size <= SIZE_ZERO;
    end else if (tbl_lk_rsp_code >= 4'h1 && tbl_lk_rsp_code <= 4'h4) begin
      response_size <= tbl_lk_rsp_code[2:0];
    end else begin
      response_size <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      slot_size[response_tag] <= response_size;
      queue_size[response_tag[QUEUE_W-1:0]] <= response_size;
    end
  end

  // READ ADDRESS
  // A ZERO line leaves the queue without a read and is complete at once.
  assign address_index = address_ptr[QUEUE_W-1:0];
  assign address_known = queue_known[address_index];
  assign address_zero = queue_size[address_index] == SIZE_ZERO;
  assign address_load = address_known & ~address_zero & (~address_valid | axi_arready);
  assign address_pop = address_load | (address_known & address_zero);
  assign axi_arvalid = address_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_known <= '0;
      address_ptr <= '0;
      address_valid <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (address_pop && address_index == QUEUE_W'(i)) begin
          queue_known[i] <= 1'b0;
        end else if (response_valid && response_tag[QUEUE_W-1:0] == QUEUE_W'(i)) begin
          queue_known[i] <= 1'b1;
        end
      end
      if (address_pop) begin
        address_ptr <= address_ptr + 1'b1;
      end
      if (address_load) begin
        address_valid <= 1'b1;
      end else if (axi_arready) begin
        address_valid <= 1'b0;
      end
    end
  end

  // The address register loads whenever it is free. Only address_valid says that it holds a read.
  always_ff @(posedge clk) begin
    if (!address_valid || axi_arready) begin
      axi_arid <= address_ptr[SLOT_W-1:0];
      axi_araddr <= {base + (AXI_ADDR_W-7)'(queue_line[address_index]), 7'b0};
      axi_arlen <= AXI_LEN_W'(two_beats(queue_size[address_index]));
    end
  end

  // READ DATA REGISTER
  assign axi_rready = ~return_valid | wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= (axi_rvalid & axi_rready) | (return_valid & ~wr_ready);
    end
  end

  // The register loads whenever it is ready, to keep rvalid off the data enables.
  always_ff @(posedge clk) begin
    if (axi_rready) begin
      return_id <= axi_rid;
      return_code <= axi_rresp;
      return_last <= axi_rlast;
      for (int i = 0; i < SLOTS; i++) begin
        return_select[i] <= axi_rid == AXI_ID_W'(i);
      end
      wr_data <= axi_rdata;
    end
  end

  assign wr_valid = return_valid;
  assign wr_slot = return_id;
  assign wr_beat = return_last & |(return_select & slot_two);
  assign read_error = return_valid & wr_ready & (return_code != AXI_RESP_OKAY);

  // SLOT COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      half_done <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc && tail[SLOT_W-1:0] == SLOT_W'(i)) begin
          inflight[i] <= 1'b1;
          half_done[i] <= 1'b0;
        end else if (address_pop && address_zero && address_ptr[SLOT_W-1:0] == SLOT_W'(i)) begin
          inflight[i] <= 1'b0;
        end else if (done_select[i]) begin
          if (slot_two[i] && !half_done[i]) begin
            half_done[i] <= 1'b1;
          end else begin
            inflight[i] <= 1'b0;
          end
        end
      end
    end
  end

  // HEAD READ
  // The head slot is also kept one-hot, so that its state is picked without a decoder.
  assign read_slot = read_ptr[SLOT_W-1:0];
  assign ahead = read_ptr - head;

  always_comb begin
    read_size = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_two[i] = two_beats(slot_size[i]);
      read_size |= slot_size[i] & {3{read_select[i]}};
    end
  end

  // The beat that completes the line is seen in the cycle of its wr_done, which keeps the
  // head line within its latency budget in either phase of the write and read cycles.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      done_select[i] = wr_done && wr_done_slot == SLOT_W'(i);
    end
  end

  assign slot_complete = ~inflight | (done_select & (half_done | ~slot_two));
  assign read_complete = |(read_select & slot_complete);

  assign rd_valid = (read_ptr != tail)
                  & read_complete
                  & (ahead < PTR_W'(AHEAD))
                  & read_spaced;
  assign rd_slot = read_slot;
  assign read_take = rd_valid & rd_ready;

  always_comb begin
    if (read_size == SIZE_ZERO) begin
      rd_pairs = 2'b00;
    end else if (two_beats(read_size)) begin
      rd_pairs = 2'b11;
    end else begin
      rd_pairs = 2'b01;
    end
  end

  assign rd_side = {(read_size == SIZE_ZERO) ? CODE_ZERO : {1'b0, read_size},
                    slot_line[read_slot],
                    read_slot};

  generate
    if (LANES == 16) begin : g_half_rate
      logic [1:0] read_gap;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_gap <= '0;
        end else if (read_take) begin
          read_gap <= 2'd3;
        end else if (read_gap != '0) begin
          read_gap <= read_gap - 1'b1;
        end
      end

      assign read_spaced = read_gap == '0;
    end else begin : g_full_rate
      assign read_spaced = 1'b1;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_select <= SLOTS'(1);
      reads_out <= '0;
    end else begin
      if (rewind) begin
        read_ptr <= rewind_ptr;
        for (int i = 0; i < SLOTS; i++) begin
          read_select[i] <= rewind_ptr[SLOT_W-1:0] == SLOT_W'(i);
        end
      end else if (read_take) begin
        read_ptr <= read_ptr + 1'b1;
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      reads_out <= reads_out + RETURN_W'(read_take) - RETURN_W'(read_return);
    end
  end

  assign idle = (used == '0) & (reads_out == '0) & ~return_valid;

endmodule
