`timescale 1ns/1ps

// The chain script writes the reference netlist into the run folder.
`include "zvc_scan_reference.v"

module zvc_scan_top_tb;

  function automatic logic [255:0] random_word();
    logic [255:0] word;

    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // CHAINS FROM THE DESCRIPTIONS
  `include "zvc_scan_top.svh"

  // PINS
  logic [LEVELS-1:0]      scan_clk = '0;       // the top, then slices 0 to 3
  logic                   scan_en = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  wire  [CHAINS-1:0]      scan_out;
  logic [INPUT_WIDTH-1:0] functional_in = '0;

  zvc_top dut (
    `include "zvc_scan_top_ports.svh"
  );

  // The synthesized netlist has no scan logic. Its flops are replaced by the held_state and held_d
  // buses, and its macros' outputs by held_rd. Before each capture held_state takes the state
  // loaded into the chains, so held_d gives the responses that capture must show. Stand-in slices
  // are the same model on both sides.
  zvc_top_reference reference (
    `include "zvc_scan_top_reference_ports.svh"
  );

  // A flop that takes its scan input in capture still passes when that bit equals its D pin, so
  // every level is captured in several rounds (+rounds=N).
  int   rounds = 8;
  int   errors = 0;
  logic history [CHAINS][$];
  logic loaded [CHAINS][MAX_LENGTH];
  logic sampled_d [CHAINS][MAX_LENGTH];   // from the reference
  logic expected [CHAINS][MAX_LENGTH];
  int   changed [LEVELS];
  int   unknown [LEVELS];

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 30) begin
      $display("mismatch at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // SCAN CLOCKS
  // Each pulse is 2 ns high, so the later slices' pulses fall in the next step.
  task automatic pulse(int level);
    scan_clk[level] = 1'b1;
    fork
      begin
        #2.0 scan_clk[level] = 1'b0;
      end
    join_none
  endtask

  // FLOP CONTENTS
  // Flop i of a chain holds the bit shifted in i + 1 edges ago, inverted i + 1 times. Only the
  // first depth flops of each chain are compared.
  task automatic check_flops(string phase, int depth);
    for (int c = 0; c < CHAINS; c++) begin
      int edges;

      edges = history[c].size();
      for (int i = 0; i < CHAIN_LENGTH[c] && i < depth; i++) begin
        logic want;

        want = history[c][edges - 1 - i] ^ logic'((i + 1) % 2);
        if (chain_qn[c][i] !== want) begin
          mismatch($sformatf("%s, edge %0d: chain %0d (%s) flop %0d holds %b, expected %b",
                             phase, edges, c, LEVEL_CLOCK[CHAIN_LEVEL[c]], i, chain_qn[c][i], want));
        end
      end
    end
  endtask

  // STROBE AND DRIVE
  // scan_out is compared with the bit that entered its chain one chain length earlier, or, in the
  // first steps after a capture, with the expected captured state of the flop at the chain end.
  task automatic strobe_and_drive(int level, int k, bit after_capture);
    for (int c = 0; c < CHAINS; c++) begin
      int   length;
      logic want;
      logic bit_in;

      if (CHAIN_LEVEL[c] != level) begin
        continue;
      end
      length = CHAIN_LENGTH[c];
      want = 1'bz;
      if (after_capture && k < length) begin
        want = expected[c][length - 1 - k] ^ logic'(k % 2);
      end else if (k >= length) begin
        want = history[c][history[c].size() - length] ^ logic'(length % 2);
      end
      if (want !== 1'bz && scan_out[c] !== want) begin
        mismatch($sformatf("chain %0d (%s) shift %0d: scan_out %b, expected %b", c, LEVEL_CLOCK[level], k, scan_out[c], want));
      end

      bit_in = logic'($urandom_range(1));
      history[c].push_back(bit_in);
      scan_in[c] = bit_in;
    end
  endtask

  // SHIFT
  // A step starts 0.4 ns before the top's edge and the slices follow 0.8 ns apart, as in the shift
  // constraints. Each level's chains are strobed and driven 0.4 ns before its own edge. Every flop
  // is also compared after each of the last 16 steps, because a single comparison misses two
  // swapped flops that happen to hold equal bits.
  task automatic shift(int steps, bit after_capture);
    for (int k = 0; k < steps; k++) begin
      for (int level = 0; level < LEVELS; level++) begin
        strobe_and_drive(level, k, after_capture);
        #0.4;
        pulse(level);
        #0.4;
      end
      if (k >= steps - 16) begin
        check_flops(after_capture ? "shift out" : "shift in", k + 1);
      end
    end
  endtask

  // DEAD PERIOD
  // A whole scan period without edges comes before and after every capture pulse. scan_en and the
  // functional inputs change only in its middle, 2.4 ns after the last slice edge.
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

  // CAPTURE
  // One level's clock pulses alone, at the top's slot. The reference takes the loaded state at the
  // start of the slot and is read 0.4 ns later. A flop of the pulsed level must take the inverse of
  // the reference's D pin, and every other flop must keep its loaded bit.
  task automatic capture(int level);
    int moved;

    load_reference();
    #0.4;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c]; i++) begin
        loaded[c][i] = chain_qn[c][i];
        sampled_d[c][i] = reference_d[c][i];
        expected[c][i] = CHAIN_LEVEL[c] == level ? ~reference_d[c][i] : chain_qn[c][i];
        if (CHAIN_LEVEL[c] == level && $isunknown(reference_d[c][i])) begin
          unknown[level]++;
        end
      end
    end
    pulse(level);

    #1.0;
    moved = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CHAIN_LENGTH[c]; i++) begin
        if (chain_qn[c][i] !== expected[c][i]) begin
          mismatch($sformatf("capture of %s: chain %0d (%s) flop %0d holds %b, expected %b (loaded %b, reference D %b)",
                             LEVEL_CLOCK[level], c, LEVEL_CLOCK[CHAIN_LEVEL[c]], i, chain_qn[c][i], expected[c][i],
                             loaded[c][i], sampled_d[c][i]));
        end
        if (CHAIN_LEVEL[c] == level && chain_qn[c][i] !== loaded[c][i]) begin
          moved++;
        end
      end
    end
    changed[level] += moved;
    if (moved == 0) begin
      mismatch($sformatf("capture of %s changed no flop of its level", LEVEL_CLOCK[level]));
    end
    #2.6;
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
      for (int level = 0; level < LEVELS; level++) begin
        dead_period(1'b0);
        capture(level);
        dead_period(1'b1);
        shift(MAX_LENGTH, 1'b1);
      end
    end

    // An unknown response is no comparison, so it fails the check.
    for (int level = 0; level < LEVELS; level++) begin
      $display("capture of %s: %0d flops changed, %0d reference D pins unknown", LEVEL_CLOCK[level], changed[level], unknown[level]);
      if (unknown[level] > 0) begin
        mismatch($sformatf("capture of %s: the reference left %0d D pins unknown", LEVEL_CLOCK[level], unknown[level]));
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, slices as %s, %0d macros filled, %0d captures of each of %0d levels against the synthesized netlist",
               CHAINS, flops, SLICE_MODEL, MACROS, rounds, LEVELS);
    end else begin
      $display("SCAN FAIL: %0d mismatches in %0d chains of %0d flops", errors, CHAINS, flops);
    end
    $finish;
  end

endmodule
