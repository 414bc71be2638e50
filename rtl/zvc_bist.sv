// March C- controller for the table banks and the sector macros of the slices.
module zvc_bist
  import zvc_pkg::*;
#(
  localparam int BIST_MACROS = BANKS + 4 * SLICES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  output logic                               done,
  output logic [BIST_MACROS-1:0]             result,

  // TABLE BANKS
  output logic                               bank_run,
  output logic                               bank_ce,
  output logic                               bank_we,
  output logic [BANK_ADDR_W-1:0]             bank_addr,
  output logic                               bank_data,
  input  logic [BANKS-1:0][BANK_DATA_W-1:0]  bank_rdata,

  // SLICE COLLARS
  output logic                               slice_run,
  output logic                               slice_we,
  output logic                               slice_re,
  output logic [SLOT_W-1:0]                  slice_addr,
  output logic                               slice_data,
  output logic                               slice_clear,
  input  logic [SLICES-1:0][3:0]             slice_fail
);

  // The slice macros have 64 words. The march runs over 256 addresses and
  // sends the slices only the commands below 64, which keeps its order.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles after the last command until the slices' fail bits are final:
  // four in the collar, one at the slice port register and margin.
  localparam int DRAIN_CYCLES = 10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t                          state_q;
  logic [2:0]                      element_q;
  logic                            second_q;              // second operation of the element
  logic [BANK_ADDR_W-1:0]          addr_q;
  logic [3:0]                      drain_q;

  // COMMAND REGISTERS
  logic                            run_q;
  logic                            ce_q;
  logic                            we_q;
  logic [BANK_ADDR_W-1:0]          cmd_addr_q;
  logic                            data_q;
  logic                            slice_we_q;
  logic                            slice_re_q;
  logic                            slice_clear_q;

  // COMPARE
  logic                            check_q;
  logic                            expect_q;
  logic [BANKS-1:0]                bank_fail_q;
  logic [SLICES-1:0][3:0]          slice_fail_q;
  logic                            done_q;

  logic                            two_ops;
  logic                            descending;
  logic                            read;
  logic                            value;
  logic                            last_addr;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // Every read expects the complement of the element's write value.
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read = element_q != 3'd0 && !second_q;
  assign value = read ? !element_q[0] : element_q[0];
  assign last_addr = descending ? addr_q == '0 : addr_q == '1;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          state_q <= STATE_MARCH;
        end
        STATE_MARCH: begin
          if ((!two_ops || second_q) && last_addr && element_q == LAST_ELEMENT) begin
            state_q <= STATE_DRAIN;
          end
        end
        default: begin
          if (drain_q == 4'(DRAIN_CYCLES - 1)) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      STATE_CLEAR: begin
        element_q <= '0;
        second_q <= 1'b0;
        addr_q <= '0;
        drain_q <= '0;
      end
      STATE_MARCH: begin
        if (two_ops && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          if (last_addr) begin
            element_q <= element_q + 1'b1;
            addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? '1 : '0;
          end else if (descending) begin
            addr_q <= addr_q - 1'b1;
          end else begin
            addr_q <= addr_q + 1'b1;
          end
        end
      end
      STATE_DRAIN: begin
        drain_q <= drain_q + 1'b1;
      end
      default: begin
      end
    endcase
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      slice_we_q <= 1'b0;
      slice_re_q <= 1'b0;
      slice_clear_q <= 1'b0;
    end else begin
      run_q <= state_q != STATE_IDLE;
      ce_q <= state_q == STATE_MARCH;
      we_q <= state_q == STATE_MARCH && !read;
      slice_we_q <= state_q == STATE_MARCH && !read && addr_q < 8'd64;
      slice_re_q <= state_q == STATE_MARCH && read && addr_q < 8'd64;
      slice_clear_q <= state_q == STATE_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_MARCH) begin
      cmd_addr_q <= addr_q;
      data_q <= value;
    end
  end

  // BANK COMPARE
  // Read data is valid in the cycle after the macro took the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fail_q <= '0;
    end else if (state_q == STATE_CLEAR) begin
      bank_fail_q <= '0;
    end else if (check_q) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_rdata[b] != {BANK_DATA_W{expect_q}}) begin
          bank_fail_q[b] <= 1'b1;
        end
      end
    end
  end

  // SLICE FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fail_q <= '0;
    end else begin
      slice_fail_q <= slice_fail;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= state_q == STATE_DRAIN && drain_q == 4'(DRAIN_CYCLES - 1);
    end
  end

  assign done = done_q;
  assign result = {slice_fail_q, bank_fail_q};
  assign bank_run = run_q;
  assign bank_ce = ce_q;
  assign bank_we = we_q;
  assign bank_addr = cmd_addr_q;
  assign bank_data = data_q;
  assign slice_run = run_q;
  assign slice_we = slice_we_q;
  assign slice_re = slice_re_q;
  assign slice_addr = cmd_addr_q[SLOT_W-1:0];
  assign slice_data = data_q;
  assign slice_clear = slice_clear_q;

endmodule
