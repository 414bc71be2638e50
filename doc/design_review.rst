Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was shown with a
failing case. The second table holds the cases of a later reading of the plan, entered
where they held. A test name is a run of the testbench (``+test=NAME``); a run name is a
record under ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Dense data returns two R beats a line, each writing two single-port ROB macros,
       while the head read took all four macros: R stalled one cycle a line, 333 lines
       per kcycle.
     - high
     - A holding buffer for each macro pair; write cycles (one beat to each pair)
       alternate with head-read cycles, and a head read enables only the macros that
       hold the line. R beats of different IDs may interleave.
     - ``workload`` (line rate), ``latency`` (at most 11 cycles), ``backpressure``
   * - R2
     - One table port a slice carries exactly one request a cycle; a head request that
       meets a write-back loses its cycle for good, about 80% of the line rate.
     - high
     - Separate lookup and update ports, a short queue for each port, issue past a head
       that waits for a busy bank.
     - ``workload`` from unrelated start lines; ``hazards`` with all slices on one bank;
       bank pipeline model
   * - R3
     - A load of line 40 accepted two cycles after a store of it found no tracker entry
       and read stale data.
     - high
     - At most one request of a line in flight in a slice, searched at admission.
     - ``hazards``; message model
   * - R4
     - Store B's table update overtook a load waiting for store A's write response, so
       the load expanded A's bitmap over B's size.
     - high
     - The same one-in-flight rule holds B's update and write until the load is done.
     - ``hazards`` (store-load-store, load-load-store); message model
   * - R5
     - A ZERO store writes no memory, so no B returns and a later load of the line
       waited forever.
     - high
     - A ZERO store is released by its table acknowledgement and never joins the B
       queue.
     - ``hazards``; message model
   * - R6
     - A core reset during a two-beat store with reads outstanding: the next W beat
       finished the old burst, and stale R and B beats completed new requests.
     - medium
     - ``rst_core_n`` is also the ARESETn of the four AXI4 interfaces. A disabled slice
       reports idle only when every beat is sent and every response has returned.
     - ``reset_core``
   * - R7
     - With resets taken synchronously, ``ready`` and AXI ``valid`` stayed high for a
       cycle after the reset arrived and a transfer completed in reset.
     - medium
     - Each reset is synchronized on assertion and release; handshake outputs are low
       from the edge at which the reset is taken until release, and every transfer
       before that edge is discarded with the rest (see S3).
     - ``reset_core``, ``reset_cfg`` (assertion on handshakes)
   * - R8
     - ``scan_en`` had 800 ps between the last shift edge of slice 3 and capture, so
       slices 2 and 3 shifted with ``scan_en`` low.
     - medium
     - One scan period without pulses before and after each capture pulse;
       ``scan_en`` changes only there.
     - scan shift check through every chain of the slice's final netlist (``check-scan-zvc_slice``); shift and capture through every chain of the top's final netlist, with one scan period without edges before and after each capture (``check-scan-zvc_top``); both pass
   * - R9
     - 1,056 SRAM inputs a slice, 50 ps of hold each, needed about 8.6% of the slice's
       cell area in buffers, 10.4% with shift hold.
     - medium
     - SRAM clock pins on the register tree; the kit's delay cells allowed for hold
       repair; hold buffers counted in the area estimate.
     - hold-cell share (``check-cells``): 1.8% of the slice's cell area after routing (run signoff-1); 3.9% at the top after its ECO stage (run top-pass-1)
   * - R10
     - At the top, bumps 50 um apart on M9 gave 2.7% drop with one source point a bump,
       against a top share of 1.6%.
     - medium
     - Slice 0.5%, top 1.9%; each bump is a set of source points on the straps under
       its pad.
     - signoff ir of the slice: 0.30% in func (run signoff-2), 0.08% in shift (run slice-shift-ir); the top's runs are listed in ``runs/``
   * - R11
     - Adding the requirement's 4 mW to each ROB macro on top of its Liberty power made
       the macros 199 mW instead of 84.
     - medium
     - Each macro's Liberty power is compared with the requirement's figure in each
       mode, and only a shortfall is added.
     - IR derivation in the plan, with the comparison in each mode; the slice's func configuration adds 0.6 mW to each ROB macro, and its four macros count 16.1 mW in the workload (run closing-3)
   * - R12
     - With the macro band at mid-height the north region was 36.7 um, too little for
       the three cross-lane shifters.
     - medium
     - Macros low in the slice, about 15 um above the south edge, leaving about 55 um in
       the north; the trial placement's congestion map sets the heights.
     - slice placement and trial global route (``runs/``)
   * - R13
     - One 56 um M6 band over the macros left them fed by M5 across 28 um, 1.7% drop.
     - medium
     - Narrow bands of about 9 um off the macro rows, one third of the height in all.
     - floorplan check; signoff ir of the slice: 1.22% with a band at the die edge (signoff-1), 0.27% with the band between strap pairs (layout-fix)
   * - R14
     - The size check allows 1.5 times the locked cells key, so 72,000 cells a slice
       would pass.
     - medium
     - No change: the key is a ceiling. ``LANES`` is set toward 24,000 cells a slice,
       and the outline from 46% utilization joins the limits at RTL freeze.
     - synthesis cell counts in ``runs/``
   * - R15
     - The scan flop's D setup arc has no condition, so shift times paths between the
       top and slices 0 and 3 against edges 800 ps apart.
     - low
     - These paths keep the 800 ps margin in func, or carry a shift-mode exception
       with its reason.
     - signoff timing of the slice in shift: hold +6.4 ps (signoff-2); at the top the shift constraints bound the paths between levels by one scan period (sign-off's crossing rule, run top-whole-1); the top's test-mode hold at its slice inputs is a ``tool:`` row in ``signoff/pending``
   * - R16
     - Register port pins sampled by ``clk_core`` registers made the 40% budget a
       max-delay exception.
     - low
     - The register port is registered on ``clk_cfg`` at its pins.
     - signoff sdc and crossings at the top
   * - R17
     - IR at the typical corner; a 99% line-rate bar; port-register spread on ASAP7;
       timing views with the clock port's driving cell.
     - low
     - IR at SS (locked); 99.5% over a steady-state window; port registers within 5%
       of the period of their mean arrival; views from an SDC without the driving cell,
       one corner a session.
     - signoff clocks of the slice: port skew 12.2 ps against 41.65 (signoff-2); ``workload``; flat timing (``check-flat-timing``): ``clk_core`` spread 32.7 ps across both levels at SS

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A store waiting behind load X1 could be passed by load X2 of the same line when
       both became eligible together, and again by X3, for ever, while the model's
       deadlock check passed.
     - high
     - The load-first tie applies only when both arrive in the same cycle. Otherwise
       the older of the two requests at the ports goes first, and a waiting store holds
       back every later load of its line.
     - ``hazards`` (bounded wait); message model (bounded-wait invariant)
   * - S2
     - In capture all five scan clocks rise at 0 over separate chip routes; 40 ps of
       route difference breaks a path between levels with 5 ps of hold slack.
     - medium
     - Each capture pulses one level's scan clock alone, so no path between levels is
       launched and captured in one capture. Stated in the test protocol and the scan
       chain description.
     - capture-mode constraints, whose hold between levels is cut with this reason; integration notes
   * - S3
     - An asynchronous reset dropped ``ready`` at any time in the cycle, into an NPU
       that samples it 375 ps before the edge.
     - medium
     - Reset assertion is synchronized as well as release, and handshake outputs change
       only after a clock edge.
     - ``reset_core``, ``reset_cfg``
   * - S4
     - A slice that was only "disabled" could still hold loads in its ROB when BIST
       started, and the NPU then received test patterns; a queued table update could be
       lost, leaving its store in flight for ever.
     - high
     - Disable stops at a line boundary and drains. A BIST or table-clear request
       disables every slice and starts only when all four slices are idle and the table
       has no request left.
     - ``bist`` (requested during traffic)
   * - S5
     - VDD and VSS each on their own 50 um bump grid double the bumps that a 50 um
       array gives; with the rails alternating, same-rail bumps are 70.7 um apart and
       each feeds twice the area.
     - medium
     - VDD and VSS alternate on one 50 um grid, only those bumps are sources, and the
       top's M7 to M9 straps and the IR split are sized for 70.7 um.
     - the top's floorplan places the alternating grid, and sign-off's IR run of the top is fed at those bumps alone (``signoff/zvc_top_bumps.toml``)
