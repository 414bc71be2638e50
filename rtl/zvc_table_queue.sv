// Request queue and response slots of one table port.
module zvc_table_queue
  import zvc_pkg::*;
#(
  parameter int SLICE = 0,             // slice number, sets the bank offset
  parameter int REQUESTER = 0,         // requester number in the banks
  parameter int TAG_W = 6,
  localparam int SLOT_IDX_W = 3,
  localparam int ENTRY_W = 6 + 4 + 4 + SLOT_IDX_W   // word, nibble, code, slot
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                init_busy,

  // SLICE REQUEST
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [LINE_W-1:0]                   req_line,
  input  logic [3:0]                          req_code,
  input  logic [TAG_W-1:0]                    req_tag,

  // CANDIDATES AND GRANTS OF THE BANKS
  output logic [BANKS-1:0]                    cand_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0]       cand_data,
  input  logic [BANKS-1:0]                    grant,

  // COMPLETIONS FROM THE BANKS
  input  logic [BANKS-1:0]                    comp_valid,
  input  logic [BANKS-1:0][3:0]               comp_requester,
  input  logic [BANKS-1:0][SLOT_IDX_W-1:0]    comp_slot,
  input  logic [BANKS-1:0][3:0]               comp_code,

  // RESPONSE TO THE SLICE
  output logic                                rsp_valid,
  output logic [TAG_W-1:0]                    rsp_tag,
  output logic [3:0]                          rsp_code,

  output logic                                empty
);

  localparam int DEPTH = 4;
  localparam int SLOTS = 1 << SLOT_IDX_W;

  // QUEUE STATE
  logic [DEPTH-1:0]               entry_valid_q;
  logic [DEPTH-1:0][BANKS-1:0]    entry_bank_q;
  logic [DEPTH-1:0][ENTRY_W-1:0]  entry_data_q;
  logic [DEPTH-1:0][DEPTH-1:0]    entry_older_q;     // [i][j]: entry j is older than entry i

  // RESPONSE SLOTS
  logic [SLOTS-1:0]               slot_busy_q;
  logic [SLOTS-1:0]               slot_done_q;
  logic [SLOTS-1:0][TAG_W-1:0]    slot_tag_q;
  logic [SLOTS-1:0][3:0]          slot_code_q;
  logic [SLOTS-1:0]               pick_mask_q;

  logic                           ready_q;
  logic                           rsp_valid_q;
  logic [TAG_W-1:0]               rsp_tag_q;
  logic [3:0]                     rsp_code_q;

  logic                           push;
  logic [DEPTH-1:0]               entry_alloc;
  logic [SLOTS-1:0]               slot_alloc;
  logic [SLOT_IDX_W-1:0]          slot_alloc_index;
  logic [BANKS-1:0]               push_bank;
  logic [2:0]                     push_bank_index;
  logic [BANKS-1:0][DEPTH-1:0]    cand;
  logic [DEPTH-1:0]               issued;
  logic [DEPTH-1:0]               entry_valid_next;
  logic [SLOTS-1:0]               slot_done_set;
  logic [SLOTS-1:0][3:0]          slot_code_set;
  logic [SLOTS-1:0]               pick;
  logic [SLOTS-1:0]               pick_mask_next;
  logic [TAG_W-1:0]               pick_tag;
  logic [3:0]                     pick_code;
  logic [SLOTS-1:0]               slot_busy_next;

  assign push = req_valid && ready_q;

  // FREE ENTRY AND SLOT
  // A response slot is taken when the request is accepted and kept until its
  // response is sent, because the slice cannot refuse a response.
  always_comb begin
    entry_alloc = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid_q[i]) begin
        entry_alloc = '0;
        entry_alloc[i] = 1'b1;
      end
    end
  end

  always_comb begin
    slot_alloc = '0;
    slot_alloc_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_busy_q[k]) begin
        slot_alloc = '0;
        slot_alloc[k] = 1'b1;
        slot_alloc_index = SLOT_IDX_W'(k);
      end
    end
  end

  // BANK OF THE NEW REQUEST
  assign push_bank_index = req_line[2:0] + 3'(2 * SLICE);

  always_comb begin
    push_bank = '0;
    push_bank[push_bank_index] = 1'b1;
  end

  // OLDEST ENTRY FOR EACH BANK
  // An entry is offered to its bank only when no older entry waits for the
  // same bank, so requests to one bank leave in order while others pass them.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic older_same_bank;
        older_same_bank = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          if (entry_valid_q[j] && entry_bank_q[j][b] && entry_older_q[i][j]) begin
            older_same_bank = 1'b1;
          end
        end
        cand[b][i] = entry_valid_q[i] && entry_bank_q[i][b] && !older_same_bank;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cand_valid[b] = |cand[b];
      cand_data[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (cand[b][i]) begin
          cand_data[b] = cand_data[b] | entry_data_q[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issued[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (cand[b][i] && grant[b]) begin
          issued[i] = 1'b1;
        end
      end
    end
  end

  // QUEUE UPDATE
  always_comb begin
    entry_valid_next = entry_valid_q & ~issued;
    if (push) begin
      entry_valid_next = entry_valid_next | entry_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  // A new entry is younger than every entry that stays, and the column of
  // its slot is cleared in the other rows because they may hold an age
  // against the entry that used the slot before.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && entry_alloc[i]) begin
        entry_bank_q[i] <= push_bank;
        entry_data_q[i] <= {req_line[LINE_W-1:3], req_code, slot_alloc_index};
        entry_older_q[i] <= entry_valid_q & ~issued;
      end else if (push) begin
        entry_older_q[i] <= entry_older_q[i] & ~entry_alloc;
      end
    end
  end

  // COMPLETIONS
  always_comb begin
    slot_done_set = '0;
    slot_code_set = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (comp_valid[b] && comp_requester[b] == 4'(REQUESTER) && comp_slot[b] == SLOT_IDX_W'(k)) begin
          slot_done_set[k] = 1'b1;
          slot_code_set[k] = slot_code_set[k] | comp_code[b];
        end
      end
    end
  end

  // RESPONSE PICK
  // Round-robin from the slot after the last one sent.
  always_comb begin
    logic [SLOTS-1:0] masked;
    logic [SLOTS-1:0] source;
    masked = slot_done_q & pick_mask_q;
    source = (|masked) ? masked : slot_done_q;
    pick = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (source[k]) begin
        pick = '0;
        pick[k] = 1'b1;
      end
    end
  end

  // slots above the one picked
  always_comb begin
    logic below;
    below = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      pick_mask_next[k] = below;
      below = below | pick[k];
    end
  end

  always_comb begin
    slot_busy_next = slot_busy_q & ~pick;
    if (push) begin
      slot_busy_next = slot_busy_next | slot_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
      slot_done_q <= '0;
      pick_mask_q <= '0;
    end else begin
      slot_busy_q <= slot_busy_next;
      slot_done_q <= (slot_done_q & ~pick) | slot_done_set;
      if (|pick) begin
        pick_mask_q <= pick_mask_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (push && slot_alloc[k]) begin
        slot_tag_q[k] <= req_tag;
      end
      if (slot_done_set[k]) begin
        slot_code_q[k] <= slot_code_set[k];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      ready_q <= !(&entry_valid_next) && !(&slot_busy_next) && !init_busy;
      rsp_valid_q <= |pick;
    end
  end

  always_comb begin
    pick_tag = '0;
    pick_code = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        pick_tag = pick_tag | slot_tag_q[k];
        pick_code = pick_code | slot_code_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= pick_tag;
    rsp_code_q <= pick_code;
  end

  assign req_ready = ready_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_code = rsp_code_q;
  assign empty = !(|entry_valid_q) && !(|slot_busy_q);

endmodule
