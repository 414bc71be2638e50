// Reorder buffer storage: holding buffers and the write and head-read schedule of the sector macros.
module zvc_rob
  import zvc_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // RETURNED BEATS
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [SLOT_W-1:0]     wr_slot,
  input  logic                  wr_beat,
  input  logic [DATA_W-1:0]     wr_data,
  output logic                  wr_done,
  output logic [SLOT_W-1:0]     wr_done_slot,
  output logic                  wr_done_beat,

  // HEAD READ
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [SLOT_W-1:0]     rd_slot,
  input  logic [1:0]            rd_pairs,
  input  logic [SIDE_W-1:0]     rd_side,
  output logic                  rd_out_valid,
  output logic [LINE_BITS-1:0]  rd_out_data,
  output logic [SIDE_W-1:0]     rd_out_side,

  output logic                  idle,

  // MEMORY BIST
  input  logic                  bist_run,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [SLOT_W-1:0]     bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // Two beats a pair keep R at full rate while the beats of a line arrive in turn.
  localparam int DEPTH = 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                    read_cycle;                // write and read cycles alternate
  logic                    write_cycle;
  logic                    read_take;

  logic [DATA_W-1:0]       hold_data [2][DEPTH];      // pair 0 is A (sectors 0, 1), pair 1 is B
  logic [SLOT_W-1:0]       hold_slot [2][DEPTH];
  logic [DEPTH-1:0]        head [2];                  // one-hot
  logic [DEPTH-1:0]        tail [2];                  // one-hot
  logic [COUNT_W-1:0]      count [2];
  logic [COUNT_W-1:0]      count_next [2];
  logic [1:0]              buffered;                  // holding buffer not empty
  logic [SLOT_W-1:0]       head_slot [2];
  logic [DATA_W-1:0]       head_data [2];

  logic [1:0]              beat_in;
  logic [1:0]              push;
  logic [1:0]              pop;
  logic [1:0]              write_valid;
  logic [SLOT_W-1:0]       write_slot [2];
  logic [DATA_W-1:0]       write_data [2];

  logic                    done_deferred;             // pair A beat waiting behind pair B
  logic [SLOT_W-1:0]       done_deferred_slot;

  logic [1:0]              out_valid;
  logic [SIDE_W-1:0]       out_side [2];

  logic [3:0]              sector_ce;
  logic [SLOT_W-1:0]       sector_addr [4];

  logic                    test_run;
  logic                    test_we;
  logic                    test_re;
  logic [SLOT_W-1:0]       test_addr;
  logic                    test_data;
  logic                    test_clear;

  // CYCLE PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= ~read_cycle;
    end
  end

  assign write_cycle = ~read_cycle;
  assign rd_ready = read_cycle;
  assign read_take = rd_valid & read_cycle;

  // HOLDING BUFFERS
  // A beat that finds its buffer empty in a write cycle goes straight to the macros.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_slot[p] = '0;
      head_data[p] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_slot[p] |= hold_slot[p][i] & {SLOT_W{head[p][i]}};
        head_data[p] |= hold_data[p][i] & {DATA_W{head[p][i]}};
      end

      beat_in[p] = wr_valid & wr_ready & (wr_beat == p[0]);
      pop[p] = write_cycle & buffered[p];
      push[p] = beat_in[p] & ~(write_cycle & ~buffered[p]);
      count_next[p] = count[p] + COUNT_W'(push[p]) - COUNT_W'(pop[p]);

      write_valid[p] = write_cycle & (pop[p] | beat_in[p]);
      write_slot[p] = buffered[p] ? head_slot[p] : wr_slot;
      write_data[p] = buffered[p] ? head_data[p] : wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        head[p] <= DEPTH'(1);
        tail[p] <= DEPTH'(1);
        count[p] <= '0;
      end
      buffered <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (push[p]) begin
          tail[p] <= {tail[p][DEPTH-2:0], tail[p][DEPTH-1]};
        end
        if (pop[p]) begin
          head[p] <= {head[p][DEPTH-2:0], head[p][DEPTH-1]};
        end
        count[p] <= count_next[p];
        buffered[p] <= count_next[p] != '0;
      end
    end
  end

  // The tail entries of both pairs take every beat, which keeps the beat number, the phase and
  // the counts off the data enables. A copy that is not pushed is never read. The tail entry is
  // free whenever a beat is taken, except in a write cycle with a full buffer, where it is the
  // head that leaves at the same edge.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wr_valid && wr_ready && tail[p][i]) begin
          hold_data[p][i] <= wr_data;
          hold_slot[p][i] <= wr_slot;
        end
      end
    end
  end

  assign idle = ~|buffered;

  // FLOW CONTROL
  // A beat in a write cycle never grows a buffer, so only read cycles need a free entry in both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= read_cycle
                | ((count_next[0] != COUNT_W'(DEPTH)) & (count_next[1] != COUNT_W'(DEPTH)));
    end
  end

  // WRITE COMPLETION
  // Both pairs can finish a beat at one write edge. Pair B is reported first because its beat
  // usually completes a line, and pair A follows one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
      done_deferred <= 1'b0;
    end else if (write_cycle) begin
      wr_done <= |write_valid;
      done_deferred <= &write_valid;
    end else begin
      wr_done <= done_deferred;
      done_deferred <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      wr_done_slot <= write_valid[1] ? write_slot[1] : write_slot[0];
      wr_done_beat <= write_valid[1];
      done_deferred_slot <= write_slot[0];
    end else begin
      wr_done_slot <= done_deferred_slot;
      wr_done_beat <= 1'b0;
    end
  end

  // HEAD READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= {out_valid[0], read_take};
    end
  end

  always_ff @(posedge clk) begin
    out_side[0] <= rd_side;
    out_side[1] <= out_side[0];
  end

  assign rd_out_valid = out_valid[1];
  assign rd_out_side = out_side[1];

  // BIST COMMAND REGISTERS
  // The BIST select fans out to every macro input mux, so it starts at a flop here. The commands
  // move one cycle later together, and a mismatch is still flagged within four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_run <= 1'b0;
      test_we <= 1'b0;
      test_re <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_run <= bist_run;
      test_we <= bist_we;
      test_re <= bist_re;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_data <= bist_data;
  end

  // SECTOR MACROS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sector_ce[k] = write_cycle ? write_valid[k / 2] : read_take & rd_pairs[k / 2];
      sector_addr[k] = write_cycle ? write_slot[k / 2] : rd_slot;
    end
  end

  zvc_rob_ram u_sector0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (sector_ce[0]),
    .we         (write_cycle),
    .addr       (sector_addr[0]),
    .wdata      (write_data[0][SECTOR_W-1:0]),
    .rdata      (rd_out_data[SECTOR_W-1:0]),
    .bist_run   (test_run),
    .bist_we    (test_we),
    .bist_re    (test_re),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_clear (test_clear),
    .bist_fail  (bist_fail[0])
  );

  zvc_rob_ram u_sector1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (sector_ce[1]),
    .we         (write_cycle),
    .addr       (sector_addr[1]),
    .wdata      (write_data[0][2*SECTOR_W-1:SECTOR_W]),
    .rdata      (rd_out_data[2*SECTOR_W-1:SECTOR_W]),
    .bist_run   (test_run),
    .bist_we    (test_we),
    .bist_re    (test_re),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_clear (test_clear),
    .bist_fail  (bist_fail[1])
  );

  zvc_rob_ram u_sector2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (sector_ce[2]),
    .we         (write_cycle),
    .addr       (sector_addr[2]),
    .wdata      (write_data[1][SECTOR_W-1:0]),
    .rdata      (rd_out_data[3*SECTOR_W-1:2*SECTOR_W]),
    .bist_run   (test_run),
    .bist_we    (test_we),
    .bist_re    (test_re),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_clear (test_clear),
    .bist_fail  (bist_fail[2])
  );

  zvc_rob_ram u_sector3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (sector_ce[3]),
    .we         (write_cycle),
    .addr       (sector_addr[3]),
    .wdata      (write_data[1][2*SECTOR_W-1:SECTOR_W]),
    .rdata      (rd_out_data[4*SECTOR_W-1:3*SECTOR_W]),
    .bist_run   (test_run),
    .bist_we    (test_we),
    .bist_re    (test_re),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_clear (test_clear),
    .bist_fail  (bist_fail[3])
  );

endmodule
