First full pass of the top
==========================

The top went from placement through the clock tree, routing, the final stage, a
threshold-swap ECO and GDS for the first time, on the slice's hand-off views. The flow
below is that of ``38068d8`` (RTL of ``37e0fbb``). Each step took one to four minutes,
so we judged every change on the whole flow rather than at global route.

Clock tree
----------

The tree builder balances the top's registers against the slices' insertion delay, which
the slice's views carry once they are written from its routed database with propagated
clocks (about 266 ps at SS and 143 ps at FF, from ``max_clock_tree_path``). The views
written from placement gave 0 ps and could not serve. With the routed views the slices'
registers land within 5 ps of the top's mean arrival at both corners (top mean 651.6 ps,
slice clock pins at about 380 ps plus 266 ps inside, at SS).

Four faults were found and fixed on the way:

- The banks' clock pins, hung directly on the nearest leaf, got a 326 ps edge from the
  leaf's long wire. Hold repair then put up to 700 ps of delay cells in front of their data
  pins and setup failed by 2 ps. Each SRAM now takes a clock buffer of its own beside its
  pin, fed from the net that feeds that leaf.
- The tree builder copied the clock muxes. Every copy needed the scan clock too, and five
  of their scan clock inputs broke the slew limit (up to 389 ps against 320). The muxes are
  no longer copied, and ``repair_design`` runs after the tree for the scan clock wires,
  which no tree covers in the functional mode.
- The route stage read the constraints before any parasitics, so ``at_mean_arrival``
  chose a reference register 44 ps late, and 35 port paths into the slices missed setup by
  up to 8.5 ps. The constraints are read again once global routes exist, as they are after
  the tree.
- In shift, ``scan_clk_top`` drives the core and configuration trees through their own
  muxes. A first balance of the two trees counted the core clock's trunk ahead of its mux,
  which the scan clock does not pass, and left the configuration tree 400 ps late in shift
  (flat timing: hold -474 ps). The trees are now matched from their mux outputs (within
  about 10 ps, with at most one buffer added).

Routing and ECO
---------------

Global routing of the top, after repair (the slice's M3 and M4 run at 27% and 24%):

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       1440182    53291     3.70%      0 / 0 / 0
   M3       1732826   194026    11.20%      0 / 0 / 0
   M4       1321027    99214     7.51%      0 / 0 / 0
   M5       1415449   134478     9.50%      0 / 0 / 0
   M6       2320203   122179     5.27%      0 / 0 / 0
   M7       3806612    73698     1.94%      0 / 0 / 0
   Tightest area (415.0, 207.5) (417.2, 209.8) um: 100% of what detailed routing can fill


The six spacing markers of the first route lay where the banks of a stack abutted, as in
the slice. The banks now stand two M4 tracks apart. Global routing leaves no overflow and
detailed routing no marker.

On extracted wires the final stage read -0.5 ps on one port path into a slice. The new
ECO stage moves cells on paths within 5 ps of failing to a faster threshold flavor on the
routed database. The flavors share outline and pins, so no wire moves. In this run it
swapped 374 cells and left +5.0 ps setup and +8.2 ps hold in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - placement (ideal clocks)
     - +33.7 ps
     -
     - trial route overflow 0
   * - clock tree
     - +2.1 ps
     - +5.6 ps
     - 57 hold cells
   * - routing (global routes)
     - +1.0 ps
     - +3.1 ps
     - 0 overflow, 0 markers
   * - ECO (extracted)
     - +5.0 ps
     - +8.2 ps
     - 374 swaps, 35,873 cells, 2,588 hold cells (3.9% of cell area), SLVT 7.4%

Sign-off checks on this layout
------------------------------

We ran the top's timing checks (run top-timing-2) while the slice's second recorded run
was going. Functional setup and hold pass at SS, TT and FF. The failing lines:

::

   FAIL slack  output_setup/shift/SS: -0.18965 ns, rst_cfg_n to reg_ack
   FAIL slack  hold/shift/SS: -0.51555 ns, axi3_arready to u_slice3/axi_arready;
               4310 of 12363 endpoints miss
   FAIL slack  hold/shift/FF: -0.2762 ns, axi3_arready to u_slice3/axi_arready;
               4333 of 12363 endpoints miss
   (capture: the same figures)

- Slice inputs in shift and capture: a slice's scan clock reaches no register at the top,
  and sign-off leaves hardened blocks out of the mean clock arrival, so these ports' hold
  budget counts from the clock's ideal edge. Each input then needs the slice's whole
  insertion delay and its path through the top (about 280 ps at FF, 520 ps at SS) in
  delay, which the functional setup budget of the same path (about 60 ps) cannot spare.
  Flat timing, which takes the slices' own registers into the mean, finds no hold miss at
  any slice input. This stays open as a 'tool:' row in ``signoff/pending``.
- ``rst_cfg_n`` to ``reg_ack``: in the test modes the reset synchronizer's bypass joins the
  pin to the gates that force ``reg_ack`` low, and those gates were built for the 6 ns that
  the functional mode gives them. A bound on them in the functional constraints closed the
  path in a trial but left five port paths 12 ps short of hold after routing, so it was
  taken back and the path stays open.
- 25 top paths miss hold by up to 23 ps in shift and capture at FF: the scan input and
  reset pin into ``u_reset_cfg.meta_q``, and chain links from the register port
  (``clk_cfg``) into the register file (``clk_core``). The flow repairs hold in the
  functional mode only, where these two clocks are unrelated. Repairing the test modes in
  the flow stopped at the first try: the hold repair reported no violation in a test
  mode's scenes. The fix planned is a hold ECO on the routed database.

Power and IR drop
-----------------

The top's IR runs take only the bumps as sources (``signoff/zvc_top_bumps.toml``,
generated from the power grid stage's bump table): 86 VDD and 84 VSS feed points on M9.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode, workload
     - Power
     - Worst drop (limit 1.9%)
   * - top-ir, slices counted at nothing
     - func, ``workload``
     - 39.3 mW
     - 1.67%
   * - top-ir, slices at 58.2 mW each
     - func, ``workload``
     - 272.1 mW
     - 2.08% on VDD, fail
   * - top-shift-ir, slices at 15.6 mW each
     - shift, ``shift`` at 4 ns
     - 73.3 mW
     - 0.55%

The first run counted the slices at nothing, since their timing views carry no power;
the configuration now states each slice's power for its mode. With the slices counted,
the drop is 1.5 to 1.7% already at the slices' M6 pins, so most of it lies in the
M7 to M9 straps between the bumps and the slices, and the worst point, 2.08%, is among
the top's own cells in the table column, behind its 0.12 um M5 straps. Wider M8 and M9
straps are the next step; they were not tried in this pass.

The shift run failed at first on the top's final netlist: with the top stitched, slices
1 and 3 (RTL in that run) left their ready state during the shift, because they keep
clocking on outputs of the top's flops, which the shift scrambles. The bench now expects a
slice to keep its state only when the top is not stitched either (``6d899b1``).

Function and decks
------------------

Equivalence of the final netlist with the synthesized one, the check against the RTL, and
LVS passed (run top-decks-1). Its DRC was stopped after 154 of 382 windows, and the timing
audits of run top-timing-2 (clocks, sdc, constrained, exceptions) after two hours, to end
the session between runs; neither has a result. Gate
simulation failed every run on both netlists (run top-function-2):

::

   FAIL gatesim  final/test=workload: fails from seed1, ones: zvc_load_datapath.sv:93:
                 Assertion failed in zvc_tb.dut.u_u_slice0.u_load_datapath   (24 of 24 items)

At the top the slices run as RTL. Their reset comes from the top's synchronizer, whose
asserting edge is synchronized, so from a random or all-ones start the slices run for up
to three edges on their random state before the reset reaches them, and the load
datapath's assertion fires at time 0. In the slice's own gate simulation the slice is a
netlist without assertions, and it passes. The assertion has to wait for a first reset;
that is an RTL change for the next session, so BIST is not yet shown on the top's final
netlist.

Flat timing
-----------

``check-flat-timing`` read both levels' final netlists and SPEF (the slice's once for each
copy) in every mode at SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - ``clk_core`` spread (limit 100 ps)
   * - func, SS
     - +9.4 ps
     - +14.6 ps
     - 32.7 ps over 67,559 clock pins
   * - func, FF
     - +171.7 ps
     - +3.7 ps
     - 22.1 ps
   * - shift and capture, SS
     - -272.1 ps (``rst_cfg_n`` to ``reg_ack``)
     - -24.8 ps (``scan_in[1]`` into ``u_reset_cfg.meta_q``)
     -
   * - shift and capture, FF
     - met
     - -21.9 ps (same path), register port to register file links -9.6 ps
     -

The functional mode passes across the hierarchy at both corners. The test-mode misses
are the ones that sign-off reports at the top, and flat timing finds no hold miss at any
slice input.
