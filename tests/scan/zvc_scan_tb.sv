`timescale 1ns/1ps

module zvc_scan_tb;

  // CHAINS FROM THE DESCRIPTION
  `include "zvc_scan_chains.svh"

  // SCAN PINS
  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  zvc_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .npu_st_valid     (1'b0),
    .npu_st_line      ('0),
    .npu_st_data      ('0),
    .npu_st_last      (1'b0),
    .npu_ldreq_valid  (1'b0),
    .npu_ldreq_line   ('0),
    .npu_ld_ready     (1'b0),
    .axi_awready      (1'b0),
    .axi_wready       (1'b0),
    .axi_bvalid       (1'b0),
    .axi_bid          ('0),
    .axi_bresp        ('0),
    .axi_arready      (1'b0),
    .axi_rvalid       (1'b0),
    .axi_rid          ('0),
    .axi_rdata        ('0),
    .axi_rresp        ('0),
    .axi_rlast        (1'b0),
    .tbl_lk_ready     (1'b0),
    .tbl_lk_rsp_valid (1'b0),
    .tbl_lk_rsp_tag   ('0),
    .tbl_lk_rsp_code  ('0),
    .tbl_up_ready     (1'b0),
    .tbl_up_ack       (1'b0),
    .tbl_up_ack_tag   ('0),
    .cfg_enable       (1'b0),
    .cfg_base         ('0),
    .bist_run         (1'b0),
    .bist_we          (1'b0),
    .bist_re          (1'b0),
    .bist_addr        ('0),
    .bist_data        (1'b0),
    .bist_clear       (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int   errors = 0;
  int   shifted = 0;
  logic history [CHAINS][$];
  logic captured [CHAINS][MAX_LENGTH];

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // SCAN PERIODS
  // The slice takes the s0 scan clock, so the edge is placed 0.8 ns into the 4 ns period.
  task automatic pulse_period();
    #0.8 clk = 1'b1;
    #2.0 clk = 1'b0;
    #1.2;
  endtask

  task automatic dead_period(logic enable);
    scan_en = enable;
    #4.0;
  endtask

  // FLOP CONTENTS
  // Flop i of a chain holds the bit shifted in i + 1 edges ago, inverted i + 1 times. Only the
  // first depth flops of each chain are compared.
  task automatic check_flops(string phase, int depth);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c] && i < depth; i++) begin
        logic expected;

        expected = history[c][shifted - 1 - i] ^ logic'((i + 1) % 2);
        if (chain_qn[c][i] !== expected) begin
          mismatch($sformatf("%s, edge %0d: chain %0d flop %0d holds %b, expected %b", phase, shifted, c, i, chain_qn[c][i], expected));
        end
      end
    end
  endtask

  // SHIFT
  // Before each edge, scan_out is compared with the bit that entered its chain one chain length
  // earlier, or, when from_capture is set, with the captured state of the flop at the chain end.
  // Every flop is also compared after each of the last 16 edges, because a single comparison
  // misses two swapped flops that happen to hold equal bits.
  task automatic shift(int cycles, bit from_capture);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int   length;
        logic expected;

        length = CHAIN_LENGTH[c];
        expected = 1'bz;
        if (from_capture && k < length) begin
          expected = captured[c][length - 1 - k] ^ logic'(k % 2);
        end else if (!from_capture && k >= length) begin
          expected = history[c][shifted - length] ^ logic'(length % 2);
        end
        if (expected !== 1'bz && scan_out[c] !== expected) begin
          mismatch($sformatf("chain %0d shift %0d: scan_out %b, expected %b", c, k, scan_out[c], expected));
        end
      end

      for (int c = 0; c < CHAINS; c++) begin
        logic bit_in;

        bit_in = logic'($urandom_range(1));
        history[c].push_back(bit_in);
        scan_in[c] = bit_in;
      end
      pulse_period();
      shifted++;

      if (k >= cycles - 16) begin
        check_flops(from_capture ? "shift out" : "shift in", k + 1);
      end
    end
  endtask

  // TEST
  initial begin
    int flops;
    int unknown;
    int changed;

    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += CHAIN_LENGTH[c];
    end

    dead_period(1'b1);
    shift(2 * MAX_LENGTH, 1'b0);

    dead_period(1'b0);
    pulse_period();
    dead_period(1'b1);

    // Fail a chain in which every flop took its neighbour's bit, because a shift in the capture
    // pulse would pass the shift-out below.
    unknown = 0;
    changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int captures;

      captures = 0;
      for (int i = 0; i < MAX_LENGTH; i++) begin
        captured[c][i] = chain_qn[c][i];
        if (i < CHAIN_LENGTH[c]) begin
          if ($isunknown(chain_qn[c][i])) begin
            unknown++;
          end
          if (i > 0 && chain_qn[c][i] !== ~history[c][shifted - i] ^ logic'(i % 2)) begin
            captures++;
          end
        end
      end
      changed += captures;
      if (captures == 0) begin
        mismatch($sformatf("chain %0d shifted in the capture pulse", c));
      end
    end

    shift(MAX_LENGTH, 1'b1);

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d flops captured other than a shift, %0d unknown",
               CHAINS, flops, changed, unknown);
    end else begin
      $display("SCAN FAIL: %0d mismatches in %0d chains of %0d flops", errors, CHAINS, flops);
    end
    $finish;
  end

endmodule
