// Pipeline of one table bank: arbitrate, read, merge and write back.
module zvc_bank
  import zvc_pkg::*;
#(
  parameter int REQUESTERS = 9,
  localparam int SLOT_IDX_W = 3,
  localparam int REQ_W = 1 + BANK_ADDR_W + 4 + 4 + SLOT_IDX_W   // update, word, nibble, code, slot
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // INITIALIZATION
  input  logic                                 init_busy,
  input  logic [BANK_ADDR_W-1:0]               init_addr,

  // REQUESTERS
  input  logic [REQUESTERS-1:0]                req_valid,
  input  logic [REQUESTERS-1:0][REQ_W-1:0]     req_data,
  output logic [REQUESTERS-1:0]                grant,

  // BANK MACRO
  output logic                                 ram_ce,
  output logic                                 ram_we,
  output logic [BANK_ADDR_W-1:0]               ram_addr,
  output logic [BANK_DATA_W-1:0]               ram_wdata,
  input  logic [BANK_DATA_W-1:0]               ram_rdata,

  // COMPLETION
  output logic                                 comp_valid,
  output logic [3:0]                           comp_requester,
  output logic [SLOT_IDX_W-1:0]                comp_slot,
  output logic [3:0]                           comp_code,

  output logic                                 busy
);

  // ARBITRATION STATE
  logic [REQUESTERS-1:0]       rr_mask_q;

  // READ STAGE
  logic                        read_valid_q;
  logic [3:0]                  read_requester_q;
  logic [REQ_W-1:0]            read_data_q;

  // MERGE STAGE
  logic                        merge_valid_q;
  logic [3:0]                  merge_requester_q;
  logic                        merge_update_q;
  logic [BANK_ADDR_W-1:0]      merge_word_q;
  logic [3:0]                  merge_nibble_q;
  logic [3:0]                  merge_code_q;
  logic [SLOT_IDX_W-1:0]       merge_slot_q;

  // MACRO PINS
  logic                        ram_ce_q;
  logic                        ram_we_q;
  logic [BANK_ADDR_W-1:0]      ram_addr_q;
  logic [BANK_DATA_W-1:0]      ram_wdata_q;

  // COMPLETION
  logic                        comp_valid_q;
  logic [3:0]                  comp_requester_q;
  logic [SLOT_IDX_W-1:0]       comp_slot_q;
  logic [3:0]                  comp_code_q;

  logic                        write_back;
  logic [REQUESTERS-1:0]       request;
  logic [REQUESTERS-1:0]       rr_mask_next;
  logic [REQ_W-1:0]            grant_data;
  logic [3:0]                  grant_requester;
  logic                        forward_q;
  logic                        forward;
  logic [BANK_DATA_W-1:0]      word;
  logic [3:0]                  read_code;
  logic [BANK_DATA_W-1:0]      merged;

  // ARBITRATE
  // The write-back of an update in the merge stage takes the macro in the
  // next cycle, so nothing is granted while it is there.
  assign write_back = merge_valid_q && merge_update_q;
  assign request = (write_back || init_busy) ? '0 : req_valid;

  always_comb begin
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] source;
    masked = request & rr_mask_q;
    source = (|masked) ? masked : request;
    grant = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (source[r]) begin
        grant = '0;
        grant[r] = 1'b1;
      end
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      rr_mask_next[r] = below;
      below = below | grant[r];
    end
  end

  always_comb begin
    grant_data = '0;
    grant_requester = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (grant[r]) begin
        grant_data = grant_data | req_data[r];
        grant_requester = grant_requester | 4'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask_q <= '0;
    end else if (|grant) begin
      rr_mask_q <= rr_mask_next;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    read_requester_q <= grant_requester;
    read_data_q <= grant_data;
  end

  // MERGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_requester_q <= read_requester_q;
    {merge_update_q, merge_word_q, merge_nibble_q, merge_code_q, merge_slot_q} <= read_data_q;
  end

  // A write of the word that is still on its way into the macro is taken
  // from the pin register, because the read before it returned the old word.
  // The address match is made a cycle early, while the write-back and the
  // read are in the merge and read stages, to keep it off the read data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= write_back && merge_word_q == read_data_q[REQ_W-2 -: BANK_ADDR_W];
    end
  end

  assign forward = forward_q;
  assign word = forward ? ram_wdata_q : ram_rdata;
  // NIBBLE SELECT
  // Written as a loop over constant slices, which every reader of the RTL takes alike.
  always_comb begin
    read_code = '0;
    merged = word;
    for (int nibble = 0; nibble < BANK_DATA_W / 4; nibble++) begin
      if (merge_nibble_q == 4'(nibble)) begin
        read_code = word[4 * nibble +: 4];
        merged[4 * nibble +: 4] = merge_code_q;
      end
    end
  end

  // MACRO PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= init_busy || write_back || (|grant);
      ram_we_q <= init_busy || write_back;
    end
  end

  // The write data register is loaded in every cycle, because it is used
  // only together with ram_we_q.
  always_ff @(posedge clk) begin
    if (init_busy) begin
      ram_addr_q <= init_addr;
    end else if (write_back) begin
      ram_addr_q <= merge_word_q;
    end else begin
      ram_addr_q <= grant_data[REQ_W-2 -: BANK_ADDR_W];
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      ram_wdata_q <= '0;
    end else begin
      ram_wdata_q <= merged;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_valid_q <= 1'b0;
    end else begin
      comp_valid_q <= merge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    comp_requester_q <= merge_requester_q;
    comp_slot_q <= merge_slot_q;
    comp_code_q <= read_code;
  end

  assign ram_ce = ram_ce_q;
  assign ram_we = ram_we_q;
  assign ram_addr = ram_addr_q;
  assign ram_wdata = ram_wdata_q;
  assign comp_valid = comp_valid_q;
  assign comp_requester = comp_requester_q;
  assign comp_slot = comp_slot_q;
  assign comp_code = comp_code_q;
  assign busy = read_valid_q || merge_valid_q || comp_valid_q;

endmodule
