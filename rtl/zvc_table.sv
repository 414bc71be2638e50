// Offset table: port queues, eight bank pipelines and initialization.
module zvc_table
  import zvc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // LOOKUP PORTS
  input  logic [SLICES-1:0]                     lk_valid,
  output logic [SLICES-1:0]                     lk_ready,
  input  logic [SLICES-1:0][LINE_W-1:0]         lk_line,
  input  logic [SLICES-1:0][SLOT_W-1:0]         lk_tag,
  output logic [SLICES-1:0]                     lk_rsp_valid,
  output logic [SLICES-1:0][SLOT_W-1:0]         lk_rsp_tag,
  output logic [SLICES-1:0][3:0]                lk_rsp_code,

  // UPDATE PORTS
  input  logic [SLICES-1:0]                     up_valid,
  output logic [SLICES-1:0]                     up_ready,
  input  logic [SLICES-1:0][LINE_W-1:0]         up_line,
  input  logic [SLICES-1:0][3:0]                up_code,
  input  logic [SLICES-1:0][TRACKER_W-1:0]      up_tag,
  output logic [SLICES-1:0]                     up_ack,
  output logic [SLICES-1:0][TRACKER_W-1:0]      up_ack_tag,

  // REGISTER READ
  input  logic                                  rd_start,
  input  logic [1:0]                            rd_slice,
  input  logic [LINE_W-1:0]                     rd_line,
  output logic                                  rd_done,
  output logic [3:0]                            rd_code,

  // INITIALIZATION AND STATUS
  input  logic                                  init_start,
  output logic                                  init_busy,
  output logic                                  empty,

  // BIST
  input  logic                                  bist_run,
  input  logic                                  bist_ce,
  input  logic                                  bist_we,
  input  logic [BANK_ADDR_W-1:0]                bist_addr,
  input  logic                                  bist_data,
  output logic [BANKS-1:0][BANK_DATA_W-1:0]     bist_rdata
);

  localparam int PORTS = 2 * SLICES;
  localparam int REQUESTERS = PORTS + 1;
  localparam int REGISTER_PORT = PORTS;
  localparam int SLOT_IDX_W = 3;
  localparam int ENTRY_W = 6 + 4 + 4 + SLOT_IDX_W;
  localparam int REQ_W = 1 + BANK_ADDR_W + 4 + 4 + SLOT_IDX_W;

  // QUEUE SIGNALS
  logic [PORTS-1:0][BANKS-1:0]                  cand_valid;        // port 2s looks up, 2s+1 updates
  logic [PORTS-1:0][BANKS-1:0][ENTRY_W-1:0]     cand_data;
  logic [PORTS-1:0]                             port_empty;

  // BANK SIGNALS
  logic [BANKS-1:0][REQUESTERS-1:0]             bank_req_valid;
  logic [BANKS-1:0][REQUESTERS-1:0][REQ_W-1:0]  bank_req_data;
  logic [BANKS-1:0][REQUESTERS-1:0]             bank_grant;
  logic [PORTS-1:0][BANKS-1:0]                  port_grant;
  logic [BANKS-1:0]                             comp_valid;
  logic [BANKS-1:0][3:0]                        comp_requester;
  logic [BANKS-1:0][SLOT_IDX_W-1:0]             comp_slot;
  logic [BANKS-1:0][3:0]                        comp_code;
  logic [BANKS-1:0]                             bank_busy;
  logic [BANKS-1:0]                             ram_ce;
  logic [BANKS-1:0]                             ram_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]            ram_addr;
  logic [BANKS-1:0][BANK_DATA_W-1:0]            ram_wdata;
  logic [BANKS-1:0][BANK_DATA_W-1:0]            ram_rdata;

  // REGISTER READ STATE
  logic                                         rd_pending_q;
  logic [BANKS-1:0]                             rd_bank_q;
  logic [BANK_ADDR_W-1:0]                       rd_word_q;
  logic [3:0]                                   rd_nibble_q;
  logic                                         rd_done_q;
  logic [3:0]                                   rd_code_q;
  logic [BANKS-1:0]                             rd_granted;
  logic                                         rd_hit;
  logic [3:0]                                   rd_hit_code;

  // INITIALIZATION STATE
  logic                                         init_busy_q;
  logic [BANK_ADDR_W-1:0]                       init_addr_q;
  logic                                         empty_q;

  // PORT QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    zvc_table_queue #(
      .SLICE     (s),
      .REQUESTER (2 * s),
      .TAG_W     (SLOT_W)
    ) u_lookup (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_busy      (init_busy_q),
      .req_valid      (lk_valid[s]),
      .req_ready      (lk_ready[s]),
      .req_line       (lk_line[s]),
      .req_code       (4'h0),
      .req_tag        (lk_tag[s]),
      .cand_valid     (cand_valid[2*s]),
      .cand_data      (cand_data[2*s]),
      .grant          (port_grant[2*s]),
      .comp_valid     (comp_valid),
      .comp_requester (comp_requester),
      .comp_slot      (comp_slot),
      .comp_code      (comp_code),
      .rsp_valid      (lk_rsp_valid[s]),
      .rsp_tag        (lk_rsp_tag[s]),
      .rsp_code       (lk_rsp_code[s]),
      .empty          (port_empty[2*s])
    );

    // An update is acknowledged without a code.
    /* verilator lint_off PINCONNECTEMPTY */
    zvc_table_queue #(
      .SLICE     (s),
      .REQUESTER (2 * s + 1),
      .TAG_W     (TRACKER_W)
    ) u_update (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_busy      (init_busy_q),
      .req_valid      (up_valid[s]),
      .req_ready      (up_ready[s]),
      .req_line       (up_line[s]),
      .req_code       (up_code[s]),
      .req_tag        (up_tag[s]),
      .cand_valid     (cand_valid[2*s+1]),
      .cand_data      (cand_data[2*s+1]),
      .grant          (port_grant[2*s+1]),
      .comp_valid     (comp_valid),
      .comp_requester (comp_requester),
      .comp_slot      (comp_slot),
      .comp_code      (comp_code),
      .rsp_valid      (up_ack[s]),
      .rsp_tag        (up_ack_tag[s]),
      .rsp_code       (),
      .empty          (port_empty[2*s+1])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // REQUESTS TO THE BANKS
  // The word address takes the slice number from the port.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_req_valid[b][p] = cand_valid[p][b];
        bank_req_data[b][p] = {1'(p % 2), 2'(p / 2), cand_data[p][b]};
        port_grant[p][b] = bank_grant[b][p];
      end
      bank_req_valid[b][REGISTER_PORT] = rd_pending_q && rd_bank_q[b];
      bank_req_data[b][REGISTER_PORT] = {1'b0, rd_word_q, rd_nibble_q, 4'h0, SLOT_IDX_W'(0)};
    end
  end

  // BANK PIPELINES AND MACROS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    zvc_bank #(
      .REQUESTERS (REQUESTERS)
    ) u_pipe (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_busy      (init_busy_q),
      .init_addr      (init_addr_q),
      .req_valid      (bank_req_valid[b]),
      .req_data       (bank_req_data[b]),
      .grant          (bank_grant[b]),
      .ram_ce         (ram_ce[b]),
      .ram_we         (ram_we[b]),
      .ram_addr       (ram_addr[b]),
      .ram_wdata      (ram_wdata[b]),
      .ram_rdata      (ram_rdata[b]),
      .comp_valid     (comp_valid[b]),
      .comp_requester (comp_requester[b]),
      .comp_slot      (comp_slot[b]),
      .comp_code      (comp_code[b]),
      .busy           (bank_busy[b])
    );
  end

  // The macros are named u_bank0 to u_bank7 for the floorplan.
  zvc_table_ram u_bank0 (
    .clk        (clk),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (ram_wdata[0]),
    .rdata      (ram_rdata[0]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank1 (
    .clk        (clk),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (ram_wdata[1]),
    .rdata      (ram_rdata[1]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank2 (
    .clk        (clk),
    .ce         (ram_ce[2]),
    .we         (ram_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (ram_wdata[2]),
    .rdata      (ram_rdata[2]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank3 (
    .clk        (clk),
    .ce         (ram_ce[3]),
    .we         (ram_we[3]),
    .addr       (ram_addr[3]),
    .wdata      (ram_wdata[3]),
    .rdata      (ram_rdata[3]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank4 (
    .clk        (clk),
    .ce         (ram_ce[4]),
    .we         (ram_we[4]),
    .addr       (ram_addr[4]),
    .wdata      (ram_wdata[4]),
    .rdata      (ram_rdata[4]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank5 (
    .clk        (clk),
    .ce         (ram_ce[5]),
    .we         (ram_we[5]),
    .addr       (ram_addr[5]),
    .wdata      (ram_wdata[5]),
    .rdata      (ram_rdata[5]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank6 (
    .clk        (clk),
    .ce         (ram_ce[6]),
    .we         (ram_we[6]),
    .addr       (ram_addr[6]),
    .wdata      (ram_wdata[6]),
    .rdata      (ram_rdata[6]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  zvc_table_ram u_bank7 (
    .clk        (clk),
    .ce         (ram_ce[7]),
    .we         (ram_we[7]),
    .addr       (ram_addr[7]),
    .wdata      (ram_wdata[7]),
    .rdata      (ram_rdata[7]),
    .bist_run   (bist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({BANK_DATA_W{bist_data}})
  );

  assign bist_rdata = ram_rdata;

  // REGISTER READ
  // A lookup-only requester of its own, answered to the register file.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending_q <= 1'b0;
    end else if (rd_start) begin
      rd_pending_q <= 1'b1;
    end else if (|(rd_bank_q & rd_granted)) begin
      rd_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_bank_q <= '0;
      rd_bank_q[3'(rd_line[2:0] + 3'(2 * rd_slice))] <= 1'b1;
      rd_word_q <= {rd_slice, rd_line[LINE_W-1:7]};
      rd_nibble_q <= rd_line[6:3];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_granted[b] = bank_grant[b][REGISTER_PORT];
    end
  end

  always_comb begin
    rd_hit = '0;
    rd_hit_code = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (comp_valid[b] && comp_requester[b] == 4'(REGISTER_PORT)) begin
        rd_hit = 1'b1;
        rd_hit_code = rd_hit_code | comp_code[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done_q <= 1'b0;
    end else begin
      rd_done_q <= rd_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_hit) begin
      rd_code_q <= rd_hit_code;
    end
  end

  assign rd_done = rd_done_q;
  assign rd_code = rd_code_q;

  // INITIALIZATION
  // Every word of all eight banks is written to zero, which is RAW in every
  // nibble. The reset state starts it, so it also follows every core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_addr_q <= '0;
    end else if (init_start) begin
      init_busy_q <= 1'b1;
      init_addr_q <= '0;
    end else if (init_busy_q) begin
      init_busy_q <= init_addr_q != BANK_ADDR_W'(BANK_WORDS - 1);
      init_addr_q <= init_addr_q + 1'b1;
    end
  end

  // EMPTY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b0;
    end else begin
      empty_q <= (&port_empty) && !(|bank_busy) && !rd_pending_q && !rd_done_q;
    end
  end

  assign init_busy = init_busy_q;
  assign empty = empty_q;

endmodule
