`timescale 1ns/1ps

// The chain script writes the reference netlist into the run folder.
`include "zvc_scan_reference.v"

module zvc_scan_tb;

  function automatic logic [255:0] random_word();
    logic [255:0] word;

    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // CHAINS FROM THE DESCRIPTION
  `include "zvc_scan_chains.svh"

  // PINS
  logic                   clk = 1'b0;
  logic                   scan_en = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  wire  [CHAINS-1:0]      scan_out;
  logic [INPUT_WIDTH-1:0] functional_in = '0;

  zvc_slice dut (
    `include "zvc_scan_ports.svh"
  );

  // The synthesized netlist has no scan logic. Its flops are replaced by the held_state and held_d
  // buses, and its macros' outputs by held_rd. Before each capture held_state takes the state
  // loaded into the chains, so held_d gives the responses that capture must show.
  zvc_slice_reference reference (
    `include "zvc_scan_reference_ports.svh"
  );

  // A flop that takes its scan input in capture still passes when that bit equals its D pin, so
  // the slice is captured in several rounds (+rounds=N).
  int   rounds = 8;
  int   errors = 0;
  int   shifted = 0;
  int   changed = 0;
  int   unknown = 0;
  logic history [CHAINS][$];
  logic loaded [CHAINS][MAX_LENGTH];
  logic expected [CHAINS][MAX_LENGTH];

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

  // scan_en and the functional inputs change only in the middle of a period without edges.
  task automatic dead_period(logic enable);
    #2.0;
    scan_en = enable;
    if (!enable) begin
      for (int part = 0; part < INPUT_WIDTH; part += 32) begin
        functional_in[part +: 32] = $urandom;
      end
    end
    #2.0;
  endtask

  // FLOP CONTENTS
  // Flop i of a chain holds the bit shifted in i + 1 edges ago, inverted i + 1 times. Only the
  // first depth flops of each chain are compared.
  task automatic check_flops(string phase, int depth);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c] && i < depth; i++) begin
        logic want;

        want = history[c][shifted - 1 - i] ^ logic'((i + 1) % 2);
        if (chain_qn[c][i] !== want) begin
          mismatch($sformatf("%s, edge %0d: chain %0d flop %0d holds %b, expected %b", phase, shifted, c, i, chain_qn[c][i], want));
        end
      end
    end
  endtask

  // SHIFT
  // Before each edge, scan_out is compared with the bit that entered its chain one chain length
  // earlier, or, after a capture, with the expected captured state of the flop at the chain end.
  // Every flop is also compared after each of the last 16 edges, because a single comparison
  // misses two swapped flops that happen to hold equal bits.
  task automatic shift(int cycles, bit after_capture);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int   length;
        logic want;

        length = CHAIN_LENGTH[c];
        want = 1'bz;
        if (after_capture && k < length) begin
          want = expected[c][length - 1 - k] ^ logic'(k % 2);
        end else if (k >= length) begin
          want = history[c][shifted - length] ^ logic'(length % 2);
        end
        if (want !== 1'bz && scan_out[c] !== want) begin
          mismatch($sformatf("chain %0d shift %0d: scan_out %b, expected %b", c, k, scan_out[c], want));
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
        check_flops(after_capture ? "shift out" : "shift in", k + 1);
      end
    end
  endtask

  // CAPTURE
  // The reference takes the loaded state at the start of the period and is read 0.4 ns later. A
  // flop must then hold the inverse of the reference's D pin.
  task automatic capture();
    int moved;

    load_reference();
    #0.4;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c]; i++) begin
        loaded[c][i] = chain_qn[c][i];
        expected[c][i] = ~reference_d[c][i];
        if ($isunknown(reference_d[c][i])) begin
          unknown++;
        end
      end
    end
    #0.4 clk = 1'b1;

    #1.0;
    moved = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c]; i++) begin
        if (chain_qn[c][i] !== expected[c][i]) begin
          mismatch($sformatf("capture: chain %0d flop %0d holds %b, the reference gives %b (loaded %b)",
                             c, i, chain_qn[c][i], expected[c][i], loaded[c][i]));
        end
        if (chain_qn[c][i] !== loaded[c][i]) begin
          moved++;
        end
      end
    end
    changed += moved;
    if (moved == 0) begin
      mismatch("capture changed no flop");
    end
    #1.0 clk = 1'b0;
    #1.2;
  endtask

  // TEST
  initial begin
    int flops;

    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += CHAIN_LENGTH[c];
    end
    void'($value$plusargs("rounds=%d", rounds));
    fill_macros();

    dead_period(1'b1);
    shift(2 * MAX_LENGTH, 1'b0);

    for (int round = 0; round < rounds; round++) begin
      dead_period(1'b0);
      capture();
      dead_period(1'b1);
      shift(MAX_LENGTH, 1'b1);
    end

    // An unknown response is no comparison, so it fails the check.
    if (unknown > 0) begin
      mismatch($sformatf("the reference left %0d D pins unknown", unknown));
    end
    $display("capture: %0d flops changed in %0d rounds, %0d reference D pins unknown", changed, rounds, unknown);
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d macros filled, %0d captures against the synthesized netlist",
               CHAINS, flops, MACROS, rounds);
    end else begin
      $display("SCAN FAIL: %0d mismatches in %0d chains of %0d flops", errors, CHAINS, flops);
    end
    $finish;
  end

endmodule
