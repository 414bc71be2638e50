Closing run 1: make signoff from a clean clone
=============================================

Run closing-1 is ``make signoff`` in its parts, from a clean clone of ``ac2b7ae`` with an empty
build folder, threads pinned (``PNR_THREADS`` = 4). Each part was started by hand in the order
that ``make signoff`` gives, and each is timed below. The parts that did not run in this
session are listed at the end.

Flow and hand-off views
-----------------------

``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds`` rebuilt both levels from the RTL to
GDS with their ECO stages in 10.2 minutes. The ECO stages read +16.1 ps setup and +1.8 ps hold
for the slice and +17.2 ps and +9.1 ps for the top, the figures of slice-pass-5 and top-pass-5:
the layouts are those two. ``make handoff check-handoff`` then wrote every hand-off view of both
levels and read each back in 10.4 minutes (52 checks, ``HANDOFF PASS`` for both levels).

Slice, func (``make signoff-zvc_slice``, first configuration)
-------------------------------------------------------------

``signoff run signoff/zvc_slice.toml -j 8``, started 06:30, SIGNOFF PASS in 75 minutes: 28
checks passed, and lock, frozen, antenna, rebuilt, levels and faults had nothing to judge (the
clone has no lock folder beside it, so the lock was not compared in this run; ``signoff lock``
in the working checkout, whose locked files are those of ``ac2b7ae``, read LOCK PASS). Its figures equal
those of signoff-5 on the same layout::

    SIGNOFF PASS zvc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup func SS +15.988 ps, hold func FF +1.337 ps; shift and capture: setup +1,982 ps, hold +11.9 ps (FF)
    port registers from their mean arrival 8.8 ps; clk_core skew 17.6 ps
    IR 0.280% on VDD (1.77 mV); power 58.79 mW on the workload at SS
    mutants 100% (control 90%); coverage 100% of lines and branches

The timing audits behind clocks, sdc, constrained and exceptions ran as one session for each
mode at SS, the three side by side, from about 07:00 to 07:42; the last checks to end were
these, power and ir (76 minutes after the start).

Top, func (``make signoff-zvc_top``, first configuration)
---------------------------------------------------------

``signoff run signoff/zvc_top.toml -j 12 --record``, started 07:50 once the slice's run had
ended, SIGNOFF OPEN in 139 minutes: 27 checks passed, and slack is open on the ``tool:`` row
alone. The levels check read the slice's PASS of this run. The timing audits ran as one
session for each mode at SS, the three side by side: shift and capture from about 07:57 to
09:30 and 09:32, func from about 08:05 to 10:10. They passed (clocks, sdc, constrained and exceptions), the
first audit result on the final layout. Its figures are recorded in ``runs/signoff.csv``::

    SIGNOFF OPEN zvc_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS pass 0.030077 ns, axi2_rdata[197] to u_slice2/axi_rdata[197]
    slack hold/func/FF pass 0.008378 ns, scan_in[2] to u_table.g_bank[0].u_pipe.ram_wdata_q[7]$_SDFFE_PP0P_/SI
    slack hold/shift/SS fail -0.5238 ns, axi3_awready to u_slice3/axi_awready; 4308 of 12363 endpoints miss [open: tool: ...]
    slack hold/capture/SS fail -0.5238 ns, 4312 of 12112 endpoints miss [open: tool: ...]
    clocks port_skew/func/SS/clk_core pass 0.0039 ns (at most 0.04165), 0 of 16 port registers over
    clocks port_skew/func/SS/clk_cfg pass 0.0029 ns (at most 0.5), 0 of 74 port registers over
    clocks port_skew/shift/FF/scan_clk_top pass 0.0093 ns (at most 0.2), 0 of 91 port registers over
    ir drop/VDD pass 1.5238 % (at most 1.9), 9.6 mV; drop/VSS 1.3711 %, 8.64 mV
    power total pass 272.8 mW on the run test=workload, mode func, corner SS
    mutants 29 of 30 caught, control 19 of 20
    levels zvc_slice pass: build/signoff/zvc_slice/report.json says PASS

Outside the slice inputs, the top's own registers hold +10.1 ps in shift and +8.5 ps in
capture at FF, and test-mode setup is +589 ps (the output ``reg_ack``). The six open items are
hold in shift and capture at TT, SS and FF, each at the slice inputs, which the ``tool:`` row
covers; flat timing stands in for them and finds no miss at any slice input (below).

Own checks on the final databases
---------------------------------

Before the sign-off runs ended, the own checks of ``signoff-own`` but the two correlations ran
on the same databases (``make signoff-own`` with the list narrowed, 80 minutes, most of it the
top's scan simulation). All ten passed:

- ``check-flat-timing``: every mode and corner passes. func SS setup +5.81 ps (an NPU output
  of ``u_slice3``), func FF hold +5.47 ps, shift FF hold +10.16 ps, capture FF hold +9.43 ps;
  ``clk_core`` spread across the hierarchy 39.7 ps at SS and 24.7 ps at FF over 67,559 clock pins.
- ``check-scan-zvc_slice``: 8 chains, 16,002 flops, 8 captures against the synthesized netlist.
- ``check-scan-zvc_top``: 40 chains, 67,612 flops with the slices as netlists, 8 captures of
  each of the five levels against the synthesized netlist.
- ``check-xprop``: 3,063 core cycles, no control output unknown.
- ``check-cells``: slice SLVT 6.3%, hold cells 2.54% of the cell area; top SLVT 10.8%, hold
  cells 5.27%.
- ``check-floorplan``, ``check-top-floorplan`` (channels 10.31 to 10.82 um, strips 10.26 and
  10.80 um), ``check-bump-sources`` (116 VDD and 111 VSS feed points) and
  ``check-scan-description`` (both levels read back and traced).

CI
--

``.ci/run`` in a clean clone of ``3086535``, with an empty ``HOME`` and a bare environment, ran
its eight steps side by side and exited 0 after 1,182 s (19.7 minutes, against 37.5 before),
with the slice's shift sign-off running beside it at 8 jobs. The longest step was the top's
bench, coverage and mutants (1,182 s), then the slice's (924 s) and the slice's early sign-off
(750 s). An earlier clone of ``ac2b7ae`` gave the same steps within 2% (last step at 1,146 s),
with the flow of closing-1 beside it for its first ten minutes; its wrapping shell was stopped
by hand, so that run's exit status is not on record.

Slice, shift (``make signoff-zvc_slice``, second configuration)
---------------------------------------------------------------

``signoff run signoff/zvc_slice_shift.toml -j 8``, started 10:11 after the top's run, ended in
68 minutes with SIGNOFF FAIL on the record check alone: 27 checks passed, and ``record``
stopped with "runs/signoff.csv has no row for zvc_slice_shift: run once with --record, and
commit it", since this configuration had never run whole. Power and IR in shift match
slice-shift-ir-5 on the same layout::

    SIGNOFF FAIL zvc_slice_shift (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    power total pass 15.67 mW on the run test=shift +period_ns=4.0, mode shift, corner SS
    ir drop/VDD pass 0.077778 % (at most 0.5), 0.49 mV; drop/VSS 0.059524 %, 0.375 mV

Started again at 11:25 with ``--record`` and 12 jobs, the run read SIGNOFF PASS in 63
minutes (27 passed; record wrote the configuration's 17 figures to ``runs/signoff.csv`` and
had nothing to compare). A first whole run of the top's shift configuration needs the same
flag::

    SIGNOFF PASS zvc_slice_shift: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks and the summary (``make signoff-own``)
-------------------------------------------------

``make signoff-own`` ran from 09:01 to 10:07 (66 minutes), beside the top's run. Its ten own
checks passed as above, and both correlations failed on port paths, which the pending row
``correlate-*`` lists (slice: 70 of the worst 100 hold endpoints in func at SS over 2 ps, up to
9.0 ps; top: func setup at SS 2.07 to 2.08 ps on all 100, ``reg_ack`` 49.8 ps in shift and
capture). Its summary line read SIGNOFF SUMMARY FAIL, because only the slice's func report
existed when it ran. Run again by hand at 12:31 over the finished runs, it read::

    zvc_slice                    PASS     0 items not passed
    zvc_slice_shift              PASS     0 items not passed
    zvc_top                      OPEN     6 items not passed: slack:hold/shift/SS, slack:hold/shift/TT, slack:hold/shift/FF, slack:hold/capture/SS, slack:hold/capture/TT, slack:hold/capture/FF
    zvc_top_shift                MISSING  no report.json in build/signoff/zvc_top_shift
    check-flat-timing ... check-scan-description   PASS (ten checks)
    correlate-zvc_slice          PENDING  exit status 2
    correlate-zvc_top            PENDING  exit status 2
    SIGNOFF SUMMARY FAIL: zvc_top_shift

At 11:28, with the slice's shift run still without its record row, it had also named
``zvc_slice_shift``.

Top, shift (``make signoff-zvc_top``, second configuration)
------------------------------------------------------------

``signoff run signoff/zvc_top_shift.toml -j 12 --record``, started at 12:52 in the following
session in the same clone and build folder, after the slice's runs above, ended in 154 minutes
with SIGNOFF FAIL on slack: 27 checks passed, among them the timing audits of all three modes,
DRC, LVS and the levels check, which read the slice's shift PASS. The six failing slack items
are those of the ``tool:`` row, the same endpoints and figures as the func configuration's, but
``signoff/pending`` listed them only under the configuration name ``zvc_top``, so no row covered
them here. Record wrote the configuration's 17 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL zvc_top_shift (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack hold/shift/SS fail -0.5238 ns, axi3_awready to u_slice3/axi_awready; 4308 of 12363 endpoints miss
    slack hold/capture/SS fail -0.5238 ns; 4312 of 12112 endpoints miss (TT and FF alike, -0.36556 and -0.27627 ns)
    power total pass 73.48 mW on the run test=shift +period_ns=4.0, mode shift, corner SS
    ir drop/VDD pass 0.39841 % (at most 1.9), 2.51 mV; drop/VSS 0.35524 %, 2.24 mV
    clocks port_skew/shift/FF/scan_clk_top pass 0.0092772 ns (at most 0.2), 0 of 91 port registers over
    mutants 29 of 30 caught, control 19 of 20
    levels zvc_slice pass: build/signoff/zvc_slice_shift/report.json says PASS

The rows ``zvc_top_shift:slack:hold/shift/*`` and ``zvc_top_shift:slack:hold/capture/*`` now
list these items with the same ``tool:`` reason, and the run was started again at 15:30 on the
same layout, without ``--record``. ``runs/ir_top_shift.png`` is drawn from the first run.

Started again at 15:30 with the rows in place, without ``--record`` and with 12 jobs, the run read
SIGNOFF OPEN in 143 minutes: 28 checks passed, record among them (its 19 figures within 2% of
the first run's row), and slack is open on the ``tool:`` rows alone::

    SIGNOFF OPEN zvc_top_shift (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Summary
-------

With all four sign-off runs and the own checks of ``make signoff-own`` in the clone's build
folder, the summary of ``make signoff`` (``scripts/signoff_summary.py`` as ``signoff-own``
calls it, run by hand over the finished runs at 17:57) read::

    zvc_slice                    PASS     0 items not passed
    zvc_slice_shift              PASS     0 items not passed
    zvc_top                      OPEN     6 items not passed: slack:hold/shift/SS, ... slack:hold/capture/FF
    zvc_top_shift                OPEN     6 items not passed: slack:hold/shift/SS, ... slack:hold/capture/FF
    check-flat-timing ... check-scan-description   PASS (ten checks)
    correlate-zvc_slice          PENDING  exit status 2
    correlate-zvc_top            PENDING  exit status 2
    SIGNOFF SUMMARY PASS: every run is PASS or OPEN and every own check passes or is pending

Every part of ``make signoff`` has thus run on the layouts of closing-1, in order, from one clean
clone, over two sessions; it has not run as one command.
