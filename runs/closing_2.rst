Closing run 2: make signoff from a clean clone, on the layouts of the timer setting
==================================================================================

Run closing-2 is ``make signoff`` in its parts, from a clean clone with an empty build folder,
threads pinned (``PNR_THREADS`` = 4), on the layouts that the flow builds since its timer takes a
gate's joint inputs one at a time (run joint-inputs-1). Each part was started by hand in the
order that ``make signoff`` gives, and each is timed below. The clone was made of ``a2c3f07``; the
clock mux input buffers of run mux-inputs-1 were committed while the slice's runs went on
(``0cf46ca``), and the clone was brought to that commit before the top's part. The change moves
no slice file: rebuilt with it, the slice's databases, DEF, netlist, SPEF and every hand-off view
but the stage sums came out equal byte for byte (checked in the clone and in two other clones).
The parts that did not run in this session are listed at the end.

Flow
----

``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds`` in the clone of ``a2c3f07`` rebuilt
both levels from the RTL to GDS with their ECO stages, and the slice's hand-off views, in 9.9
minutes. The ECO stages read +11.0 ps setup and +1.3 ps hold for the slice and +20.0 ps and
+9.9 ps for the top, the figures of joint-inputs-1.

Slice, func (``make signoff-zvc_slice``, first configuration)
-------------------------------------------------------------

``make signoff-zvc_slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``; its first run,
``signoff run signoff/zvc_slice.toml -j 8 --record``, started 18:54 and read SIGNOFF PASS in 87
minutes: 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (the clone has no lock folder beside it; ``signoff lock`` in the working
checkout read LOCK PASS; ``--record`` writes the figures and compares none). The record row is
committed in ``runs/signoff.csv``::

    SIGNOFF PASS zvc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.011142 ns, npu_st_data[343] to u_store_port.feed_data[343]$_DFFE_PP_/D
    slack hold/func/FF pass 0.0014 ns, axi_rdata[245] to u_rob_control.wr_data[245]$_DFFE_PP_/D
    slack setup/shift/SS pass 1.9681 ns; hold/shift/FF and hold/capture/FF pass 0.006375 ns
    clocks port_skew/func/SS/clk_core pass 0.01074 ns (at most 0.04165), 0 of 3260 port registers over
    clocks slew/func/TT pass 26.083 ps (at most 60)
    ir drop/VDD pass 0.26508 % (at most 0.5), 1.67 mV; drop/VSS 0.27698 %, 1.75 mV
    power total pass 58.71 mW on the run test=workload, mode func, corner SS
    mutants 30 of 30 caught, control 18 of 20; coverage 100% of 760 lines and 321 branches

The timing audits behind clocks, sdc, constrained and exceptions were the last checks to end
(87 minutes); the run took 12 minutes longer than in closing-1 with the same jobs, since the
flow, slack run, correlation and flat timing of mux-inputs-1 and a CI run ran beside it for part
of the time.

Slice, shift (``make signoff-zvc_slice``, second configuration)
---------------------------------------------------------------

``signoff run signoff/zvc_slice_shift.toml -j 8 --record``, started 20:21 by the same make call
once the func run had ended, read SIGNOFF PASS in 81 minutes (the make call took 169 minutes in
all). Its figures are recorded::

    SIGNOFF PASS zvc_slice_shift: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    power total pass 15.65 mW on the run test=shift +period_ns=4.0, mode shift, corner SS
    ir drop/VDD pass 0.076667 % (at most 0.5), 0.483 mV; drop/VSS 0.057937 %, 0.365 mV
    slack setup/shift/SS pass 1.9681 ns, hold/shift/FF pass 0.006375 ns

Both slice configurations read SIGNOFF PASS on the layout that this checkout builds: the slice is
signed off in closing-2.

Top, func (``make signoff-zvc_top``, first configuration)
---------------------------------------------------------

At 21:46 the clone was brought to ``0cf46ca`` and ``make signoff-zvc_top SIGNOFF_FLAGS=--record
SIGNOFF_LEVEL_RUNS_zvc_top=zvc_top`` started: the last variable leaves the top's shift
configuration out of this part, which did not fit the session. Its ``make zvc_top-gds`` redid
every slice stage, since the clock tree script that both levels share had changed, and the top
from the floorplan, in 8 minutes. The slice's ECO database, DEF and netlist came out equal byte
for byte, and its GDS and hand-off GDS were not rewritten (same checksum, same time); the top's DEF
and netlist equal those of mux-inputs-1 and of a third clean clone of ``0cf46ca``. The top's ECO
stage read +18.2 ps setup and +9.0 ps hold.

``signoff run signoff/zvc_top.toml -j 12 --record`` started at 21:54 and read SIGNOFF OPEN in
135 minutes: 27 checks passed, and slack is open on the ``tool:`` rows alone. The levels check
read the slice's PASS of this run. The three timing audits ran side by side; shift and capture
ended first, func at about 00:05. The make call took 144 minutes. Figures are recorded::

    SIGNOFF OPEN zvc_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS pass 0.019066 ns, npu1_st_data[310] to u_slice1/npu_st_data[310]
    slack hold/func/FF pass 0.008157 ns, axi3_rdata[490] to u_slice3/axi_rdata[490]
    slack hold/shift/SS fail -0.51547 ns, axi3_wready to u_slice3/axi_wready; 4308 of 12363 endpoints miss [open: tool: ...]
    slack hold/capture/SS fail -0.51547 ns; 4312 of 12112 endpoints miss (FF -0.2622 ns) [open: tool: ...]
    slack output_setup/shift/SS pass 0.57934 ns, rst_cfg_n to reg_ack
    clocks port_skew/func/SS/clk_core pass 0.0083332 ns (at most 0.04165); clk_cfg 0.001773 ns; shift/FF/scan_clk_top 0.028555 ns
    ir drop/VDD pass 1.7613 % (at most 1.9), 11.1 mV; drop/VSS 1.2613 %, 7.95 mV
    power total pass 272.9 mW on the run test=workload, mode func, corner SS
    mutants 29 of 30 caught, control 19 of 20; gatesim 24 of 24
    levels zvc_slice pass

The six open items are hold in shift and capture at TT, SS and FF at the slice inputs, which the
``tool:`` row covers, tried again here with the same result; flat timing stands in for them and
finds no miss there (below). Outside the slice inputs the top's own registers hold +18.9 ps in
shift and capture at FF (sign-off's endpoint table). IR on VDD rose from 1.52% in closing-1 to
1.76% (limit 1.9%), at an SRAM clock buffer in the table column; power is the same within 0.1 mW.

Own checks (``make signoff-own``)
---------------------------------

Beside the top's run, ``make signoff-own`` ran with its list narrowed to every check but
``correlate-zvc_top``, which needs the top's run (``SIGNOFF_OWN_CHECKS=...``, ``PNR_THREADS=2``),
from 21:55, for 72 minutes. All ten own checks passed:

- ``check-flat-timing``: every mode and corner passes. func SS setup +9.11 ps (an AXI4 output of
  ``u_slice2``), func FF hold +8.22 ps, shift and capture FF hold +11.05 ps; ``clk_core`` spread
  across the hierarchy 42.1 ps at SS and 33.7 ps at FF over 67,559 clock pins.
- ``check-scan-zvc_slice``: 8 chains, 16,002 flops, 8 captures against the synthesized netlist.
- ``check-scan-zvc_top``: 40 chains, 67,612 flops with the slices as netlists, 8 captures of
  each of the five levels against the synthesized netlist.
- ``check-xprop``: 3,063 core cycles, no control output unknown.
- ``check-cells``: slice SLVT 6.0%, hold cells 2.50% of the cell area; top SLVT 17.3%, hold
  cells 2.79%.
- ``check-floorplan``, ``check-top-floorplan`` (channels 10.31 to 10.82 um, strips 10.26 and
  10.80 um), ``check-bump-sources`` (116 VDD and 111 VSS feed points) and
  ``check-scan-description``.

``correlate-zvc_slice`` failed (exit status 2) on 13 outputs in shift and capture at FF
(``tbl_lk_line``, up to 14.96 ps, the flow the more pessimistic), as in joint-inputs-1; every
other endpoint agrees within 0.13 ps. The pending row ``correlate-*`` lists it. The target's
summary line read SIGNOFF SUMMARY FAIL, naming ``zvc_top`` (still running) and
``zvc_top_shift`` (not run).

After the top's run, ``make correlate-zvc_top CORR_SIGNOFF=build/signoff/zvc_top`` failed (exit
status 2) on ``reg_ack`` alone in shift and capture (58.09 ps at SS, 29.44 ps at FF, the flow the
more pessimistic), with every other endpoint within 1.93 ps: the figures of mux-inputs-1, whose
layout this is. The summary of ``make signoff`` (``scripts/signoff_summary.py`` as
``signoff-own`` calls it, run by hand at 00:17 over the three finished runs and all twelve own
checks, with ``correlate-zvc_top``'s status the exit status of its own make call) read::

    zvc_slice                    PASS     0 items not passed
    zvc_slice_shift              PASS     0 items not passed
    zvc_top                      OPEN     6 items not passed: slack:hold/shift/SS, ... slack:hold/capture/FF
    zvc_top_shift                MISSING  no report.json in build/signoff/zvc_top_shift
    check-flat-timing ... check-scan-description   PASS (ten checks)
    correlate-zvc_slice          PENDING  exit status 2
    correlate-zvc_top            PENDING  exit status 2
    SIGNOFF SUMMARY FAIL: zvc_top_shift

CI
--

``.ci/run`` in a clean clone of ``0cf46ca``, with an empty ``HOME`` and a bare environment, and
with its thread counts lowered so that it fitted beside the slice's func run (``CI_RTL_JOBS=2
CI_SLICE_THREADS=2 CI_TOP_THREADS=1``, 7 threads in all against 15), exited 0 after 2,035 s
(33.9 minutes).

Not run in this session
-----------------------

- The top's shift configuration (``signoff run signoff/zvc_top_shift.toml``, about 143 minutes
  at 12 jobs in closing-1). It needs ``SIGNOFF_FLAGS=--record``: its row in ``runs/signoff.csv`` holds
  closing-1's figures, and the top's cell area (2.8%) and wire length (5.7%) moved by more than
  the record check's 2%. Until it runs, the
  summary of ``make signoff`` on these layouts names it as missing.
- ``make handoff check-handoff`` on these layouts; the views that the top's flow reads (the
  slice's) were built and are those of closing-2.
