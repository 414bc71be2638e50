Second pass of the top: test-mode timing and IR
==============================================

The first pass (``top_first_pass.rst``) left three misses at the top: setup from
``rst_cfg_n`` to ``reg_ack`` in shift and capture (-190 ps at SS), 25 of the top's own
paths short of hold at FF in the same modes (up to -23 ps), and IR in func (2.08% against
1.9%). The RTL stays that of the freeze, except the datapath assertions, which now wait for
a first reset (``957242c``; both levels' netlists are unchanged). The runs below are flow
runs of the whole top, from floorplan to GDS, on the slice's unchanged hand-off views.

Causes
------

- ``reg_ack`` is forced low while the configuration reset is asserted, and in the test
  modes ``scan_mode`` bypasses the synchronizer, so the reset reaches ``reg_ack`` from the
  pin within the fifth of the scan period that the two 40% port budgets leave (800 ps).
  ``rst_cfg_n`` stood on the south edge of the table column and ``reg_ack`` on the west
  edge; the path went 220 um north to the gate beside ``ack_pin_q`` and 344 um west through
  six buffers (990 ps at SS).
- The functional constraints cut ``clk_core`` from ``clk_cfg``, which are asynchronous. In
  the test modes one scan clock drives both trees, so the scan links between the domains
  are timed there, and the pins that the tester drives too. The functional hold repair saw
  none of them. In this tool the first ``set_mode`` replaces the default mode and drops
  its constraints (its help says so, and a trial on the routed top showed the functional
  scenes timing the shift constraints afterwards). That is the likely reason why an
  earlier try at repairing hold in test-mode scenes within the routing session found no
  misses, so the repair now runs in a session of its own.
- The drop was in the top's thin M8 and M9 straps (1.6 um at a 10 um pitch for each rail)
  between bumps 70.7 um apart. Widening the existing straps of the routed database to 3 um
  in a trial analysis gave 1.63%. The kit allows at most 2 um on M8 and M9.

Changes (``c6eff12``, ``c5ab4d2``)
----------------------------------

- ``rst_cfg_n`` stands on the west edge beside ``reg_ack``. After the first global
  placement the bypass, the gate and its output buffer are held beside the two pins. The
  synchronizer's two flops are held together at the root of the configuration clock tree:
  in a first run they followed the bypass to the west edge, drew the tree out there, and
  left it 82 ps later than the core tree, which put 125 test-mode hold misses of up to
  107 ps on the links between the domains.
- A stage between the clock tree and routing (``flow/common/scan_hold.tcl``) times shift
  and capture at FF in a session of its own and puts a delay cell ahead of each of the
  top's own endpoints within the margin of a hold miss. Slice pins are left to the slices.
- M8 and M9 straps of 1.8 um at a 6 um pitch for each rail. The bump feed points are
  generated again (116 for VDD, 111 for VSS).
- The ECO's threshold swaps leave cells that drive clock nets alone. In top-pass-2 they had
  reached the tree's buffers behind the reference register of a port path, which also feed
  the slices' clocks, and a port path into a slice fell from -3.7 ps to -18.7 ps.
- At the top, the routing stage no longer checks setup on global-route estimates (a port
  path into a slice read -3.7 ps there, set by clock arrivals); the ECO stage checks it on
  extracted wires.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Test-mode hold margin, delay cells
     - ECO margin, swaps
     - Flow setup / hold (extracted, SS / FF)
     - Flat timing (both levels' netlists and SPEF)
     - SLVT, hold cells
   * - top-pass-2 (``c6eff12``)
     - 10 ps, 92
     - 5 ps, 1,533
     - +5.0 / +7.0 ps
     - func SS setup -4.34 ps (``u_slice3`` output to ``axi3_wstrb[20]``); shift and
       capture FF hold -7.12 ps (``u_reg_port.done_q`` to ``u_ack_sync.meta_q``, and
       core to configuration links); shift and capture SS pass
     - 10.0%, 5.10%
   * - top-pass-3 (``c5ab4d2``)
     - 25 ps, 1,566
     - 15 ps, 3,854
     - +8.4 / +7.1 ps
     - every mode passes at SS and FF: func setup +6.12 ps, hold +0.22 ps; shift and
       capture setup +518.7 ps, hold +0.17 ps (FF); ``clk_core`` spread 36.1 ps (SS) and
       21.3 ps (FF)
     - 19.7%, 5.08%

In top-pass-2 the test-mode hold margin of 10 ps, judged on the clock tree's estimates, lost
up to 17 ps to routing and extraction, so it was raised to 25 ps. The slice output to a top
port read 9 ps worse in flat timing than through the slice's timing view, so the top's ECO
takes paths within 15 ps. Top-pass-3 reaches GDS with no overflow at global route (M3
11.4%, the most used layer) and no marker after detailed routing. The cell area is
154,370 um2, 83% of the rows that the slices leave.

Sign-off on the layout of top-pass-3
------------------------------------

The checks ran in groups with ``signoff run --only``; no whole run has been made of this
layout. The top was rebuilt at ``e531cc7`` after the constraint change below, byte for byte
the same layout.

- Layout (run top-layout-5, with top-layout-3 on the identical database of top-pass-3): DRC
  (382 windows) and LVS pass; structure, placement, equivalence, grid, macros and routing
  pass.
- IR (run top-ir-3): VDD 1.458% (9.19 mV at a bank clock buffer in the table column), VSS
  1.266%, against 1.9%, at 272.5 mW and fed at the bumps only. On top-pass-2 (run top-ir-2,
  fewer SLVT cells) VDD read 1.458% and VSS 1.348%.
- IR in shift (run top-shift-ir-2, the shift workload at 4 ns): VDD 0.359%, VSS 0.325%, at
  73.6 mW.
- Gate simulation (BIST and the other runs, run top-gatesim-4): 24 of 24 on the synthesized and
  final netlists.
- Timing (run top-timing-3; the same in top-timing-5 after the constraint change):
  parasitics, electrical and corners pass. ``rst_cfg_n`` to ``reg_ack`` now meets setup in
  shift and capture, and of the first pass's 25 own hold misses in the test modes one is
  left. The misses, against zero:

  ::

     setup/func/SS    -0.048 ps  npu0_st_valid to u_slice0/npu_st_valid, 1 of 12,370 endpoints
     hold/shift/FF    -0.5 ps    u_reg_port.done_q to u_reg_port.u_ack_sync.meta_q (SI)
     hold/shift/SS    -511.7 ps  axi3_rdata[486] to u_slice3, 4,308 slice inputs (tool: row)
     hold/capture/FF  -0.5 ps    as in shift

  The port path into ``u_slice0`` holds two SLVT hold buffers that the functional hold
  repair put there for the slice input's hold window, so the ECO has no cell left to swap.
  The hold miss is a link between the domains that the test-mode stage saw with more than
  25 ps in hand: the routing stage's repair then put a buffer ahead of the configuration
  clock mux's scan input (found by comparing the mux's input nets before and after
  routing), which makes that tree about 28 ps later in the test modes. Running that repair
  on global routes within the test-mode stage, tried once, moved the functional windows at
  the slice ports and left the routing stage with -9.3 ps of hold it could not repair, so it
  was taken back. Flat timing passes both paths.
- In run top-whole-1 the check ``constrained`` failed two false paths that left crossings
  without a bound: from ``scan_in`` into a ``clk_cfg`` flop in func, and between the levels'
  scan clocks in shift. The first now falls under the bound between ``clk_core`` and
  ``clk_cfg``, and the second is bounded by one scan period (``e531cc7``). The early
  sign-off of the synthesized top with these constraints (``--early``, run top-early-2)
  passes constrained (26 of 26), exceptions and sdc. On the routed layout the audits (run
  top-timing-5) ended in an error: the one in func at SS had not finished after 120 minutes
  beside other runs, so clocks, sdc, constrained and exceptions are not shown there. The
  top's settings now give the audits a patience of 3.

Sign-off's hold at the slice inputs in the test modes is the ``tool:`` row
``slice_input_hold``, tried again with ``signoff`` 1.6d in top-whole-1 and top-timing-3.
