// Register file, slice counters and the clear and BIST sequence.
module zvc_regfile
  import zvc_pkg::*;
#(
  localparam int BIST_MACROS = BANKS + 4 * SLICES
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // REGISTER ACCESS
  input  logic                               acc_valid,
  input  logic                               acc_write,
  input  logic [REG_ADDR_W-1:2]              acc_addr,
  input  logic [REG_DATA_W-1:0]              acc_wdata,
  output logic [REG_DATA_W-1:0]              acc_rdata,

  // SLICE CONFIGURATION AND STATUS
  output logic [SLICES-1:0]                  cfg_enable,
  output logic [SLICES-1:0][AXI_ADDR_W-1:0]  cfg_base,
  input  logic [SLICES-1:0]                  cfg_idle,
  input  logic [SLICES-1:0]                  cfg_st_done,
  input  logic [SLICES-1:0]                  cfg_ld_done,
  input  logic [SLICES-1:0]                  cfg_err_wr,
  input  logic [SLICES-1:0]                  cfg_err_rd,

  // TABLE
  output logic                               rd_start,
  output logic [1:0]                         rd_slice,
  output logic [LINE_W-1:0]                  rd_line,
  input  logic                               rd_done,
  input  logic [3:0]                         rd_code,
  output logic                               init_start,
  input  logic                               init_busy,
  input  logic                               table_empty,

  // BIST
  output logic                               bist_start,
  input  logic                               bist_done,
  input  logic [BIST_MACROS-1:0]             bist_result
);

  // REGISTER WORDS (BYTE OFFSET / 4)
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_BIST_FAIL = 6'h02;
  localparam logic [5:0] WORD_AXI_ERR = 6'h03;
  localparam logic [5:0] WORD_BASE = 6'h04;            // BASE_LO[s] at 4+2s, BASE_HI[s] at 5+2s
  localparam logic [5:0] WORD_STORE_LINES = 6'h0C;
  localparam logic [5:0] WORD_LOAD_LINES = 6'h10;
  localparam logic [5:0] WORD_TABLE_INDEX = 6'h14;
  localparam logic [5:0] WORD_TABLE_DATA = 6'h15;

  // Quiet cycles required before a clear or BIST starts. They cover the
  // registers between cfg_enable and the slice's idle flag.
  localparam int SETTLE_W = 4;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_PENDING,
    OP_BIST,
    OP_INIT
  } op_state_t;

  // CONTROL AND STATUS
  logic [SLICES-1:0]                  enable_q;
  op_state_t                          op_q;
  logic                               op_bist_q;             // operation is BIST, else clear
  logic [SETTLE_W-1:0]                settle_q;
  logic                               bist_done_q;
  logic [BIST_MACROS-1:0]             bist_fail_q;
  logic [SLICES-1:0]                  err_wr_q;
  logic [SLICES-1:0]                  err_rd_q;
  logic [SLICES-1:0][31:7]            base_lo_q;
  logic [SLICES-1:0][7:0]             base_hi_q;
  logic [SLICES-1:0][31:0]            store_lines_q;
  logic [SLICES-1:0][31:0]            load_lines_q;
  logic [SLICES-1:0]                  cfg_enable_q;

  // INPUT REGISTERS AT THE SLICE BOUNDARY
  logic [SLICES-1:0]                  idle_q;
  logic [SLICES-1:0]                  st_done_q;
  logic [SLICES-1:0]                  ld_done_q;
  logic [SLICES-1:0]                  err_wr_pulse_q;
  logic [SLICES-1:0]                  err_rd_pulse_q;

  // TABLE READ
  logic [1:0]                         index_slice_q;
  logic [LINE_W-1:0]                  index_line_q;
  logic                               index_pending_q;
  logic                               index_busy_q;
  logic                               data_valid_q;
  logic [3:0]                         data_code_q;

  logic [REG_DATA_W-1:0]              rdata_q;

  logic                               write;
  logic                               write_ctrl;
  logic                               write_index;
  logic                               quiet;
  logic                               go;
  logic                               op_idle;
  logic [REG_DATA_W-1:0]              read_value;

  assign write = acc_valid && acc_write;
  assign write_ctrl = write && acc_addr == WORD_CTRL;
  assign write_index = write && acc_addr == WORD_TABLE_INDEX;

  // SLICE BOUNDARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      st_done_q <= '0;
      ld_done_q <= '0;
      err_wr_pulse_q <= '0;
      err_rd_pulse_q <= '0;
    end else begin
      idle_q <= cfg_idle;
      st_done_q <= cfg_st_done;
      ld_done_q <= cfg_ld_done;
      err_wr_pulse_q <= cfg_err_wr;
      err_rd_pulse_q <= cfg_err_rd;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else if (write_ctrl) begin
      enable_q <= acc_wdata[SLICES-1:0];
    end
  end

  // CLEAR AND BIST SEQUENCE
  // A request waits until every slice is idle and the table is empty for a
  // full settle period. BIST wins when both bits are written together.
  assign quiet = (&idle_q) && table_empty && !index_pending_q && !index_busy_q;
  assign go = op_q == OP_PENDING && quiet && (&settle_q);
  assign bist_start = go && op_bist_q;
  assign init_start = (go && !op_bist_q) || (op_q == OP_BIST && bist_done);

  // The last cycle of an initialization counts as idle. An access that
  // waited for the initialization is performed in that cycle, and a CTRL
  // write there must start its operation.
  assign op_idle = op_q == OP_IDLE || (op_q == OP_INIT && !init_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= OP_IDLE;
      op_bist_q <= 1'b0;
      settle_q <= '0;
    end else if (op_idle) begin
      op_q <= OP_IDLE;
      settle_q <= '0;
      if (write_ctrl && (acc_wdata[8] || acc_wdata[9])) begin
        op_q <= OP_PENDING;
        op_bist_q <= acc_wdata[9];
      end
    end else begin
      case (op_q)
        OP_PENDING: begin
          settle_q <= quiet ? settle_q + 1'b1 : '0;
          if (go) begin
            op_q <= op_bist_q ? OP_BIST : OP_INIT;
          end
        end
        OP_BIST: begin
          if (bist_done) begin
            op_q <= OP_INIT;
          end
        end
        default: ;
      endcase
    end
  end

  // BIST RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else if (bist_start) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      if (op_q == OP_BIST && bist_done) begin
        bist_fail_q <= bist_result;
      end
      if (op_q == OP_INIT && op_bist_q && !init_busy) begin
        bist_done_q <= 1'b1;
      end
    end
  end

  // EFFECTIVE ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable_q <= '0;
    end else begin
      cfg_enable_q <= (op_q == OP_IDLE && !init_busy) ? enable_q : '0;
    end
  end

  // AXI ERRORS
  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_wr_q <= '0;
      err_rd_q <= '0;
    end else begin
      if (write && acc_addr == WORD_AXI_ERR) begin
        err_wr_q <= (err_wr_q & ~acc_wdata[SLICES-1:0]) | err_wr_pulse_q;
        err_rd_q <= (err_rd_q & ~acc_wdata[8 +: SLICES]) | err_rd_pulse_q;
      end else begin
        err_wr_q <= err_wr_q | err_wr_pulse_q;
        err_rd_q <= err_rd_q | err_rd_pulse_q;
      end
    end
  end

  // BASE ADDRESSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_lo_q <= '0;
      base_hi_q <= '0;
    end else if (write) begin
      for (int s = 0; s < SLICES; s++) begin
        if (acc_addr == WORD_BASE + 6'(2 * s)) begin
          base_lo_q[s] <= acc_wdata[31:7];
        end
        if (acc_addr == WORD_BASE + 6'(2 * s + 1)) begin
          base_hi_q[s] <= acc_wdata[7:0];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      cfg_base[s] = {base_hi_q[s], base_lo_q[s], 7'b0};
    end
  end

  // LINE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_lines_q <= '0;
      load_lines_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (st_done_q[s]) begin
          store_lines_q[s] <= store_lines_q[s] + 1'b1;
        end
        if (ld_done_q[s]) begin
          load_lines_q[s] <= load_lines_q[s] + 1'b1;
        end
      end
    end
  end

  // TABLE INDEX AND DATA
  // A read is sent only outside BIST and initialization. A response that
  // arrives after a newer write of TABLE_INDEX is dropped, and the newer
  // read is sent after it.
  assign rd_start = index_pending_q && !index_busy_q && !init_busy && (op_q == OP_IDLE || op_q == OP_PENDING);
  assign rd_slice = index_slice_q;
  assign rd_line = index_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_slice_q <= '0;
      index_line_q <= '0;
    end else if (write_index) begin
      index_slice_q <= acc_wdata[17:16];
      index_line_q <= acc_wdata[LINE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_pending_q <= 1'b0;
      index_busy_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_code_q <= '0;
    end else begin
      if (write_index) begin
        index_pending_q <= 1'b1;
      end else if (rd_start) begin
        index_pending_q <= 1'b0;
      end

      if (rd_start) begin
        index_busy_q <= 1'b1;
      end else if (rd_done) begin
        index_busy_q <= 1'b0;
      end

      if (write_index) begin
        data_valid_q <= 1'b0;
      end else if (rd_done && !index_pending_q) begin
        data_valid_q <= 1'b1;
        data_code_q <= rd_code;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (acc_addr)
      WORD_CTRL: begin
        read_value[SLICES-1:0] = enable_q;
        read_value[8] = !op_idle && !op_bist_q;
        read_value[9] = !op_idle && op_bist_q;
      end
      WORD_STATUS: begin
        read_value[SLICES-1:0] = idle_q;
        read_value[8] = init_busy;
        read_value[9] = op_q == OP_BIST;
        read_value[10] = bist_done_q;
      end
      WORD_BIST_FAIL: begin
        read_value[BIST_MACROS-1:0] = bist_fail_q;
      end
      WORD_AXI_ERR: begin
        read_value[SLICES-1:0] = err_wr_q;
        read_value[8 +: SLICES] = err_rd_q;
      end
      WORD_TABLE_INDEX: begin
        read_value[LINE_W-1:0] = index_line_q;
        read_value[17:16] = index_slice_q;
      end
      WORD_TABLE_DATA: begin
        read_value[3:0] = data_code_q;
        read_value[31] = data_valid_q;
      end
      default: begin
        for (int s = 0; s < SLICES; s++) begin
          if (acc_addr == WORD_BASE + 6'(2 * s)) begin
            read_value[31:7] = base_lo_q[s];
          end
          if (acc_addr == WORD_BASE + 6'(2 * s + 1)) begin
            read_value[7:0] = base_hi_q[s];
          end
          if (acc_addr == WORD_STORE_LINES + 6'(s)) begin
            read_value = store_lines_q[s];
          end
          if (acc_addr == WORD_LOAD_LINES + 6'(s)) begin
            read_value = load_lines_q[s];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      rdata_q <= read_value;
    end
  end

  assign acc_rdata = rdata_q;
  assign cfg_enable = cfg_enable_q;

endmodule
