Closing run 3: the register port and operation repairs, laid out again and signed off
====================================================================================

Run closing-3 lays out both levels again from the RTL of ``6782922`` and signs them off. That
commit repairs two design bugs. A core reset after an acknowledged register access dropped
``reg_ack`` while ``reg_req`` was still high and performed the access word again from the pins,
which the requester may change once it has seen ``reg_ack``. A CTRL write of TABLE_CLEAR or
BIST_START that waited for the initialization ending a clear or BIST was acknowledged and
dropped. The same run takes up two sign-off figures that were counted short: the ROB macros'
power now carries their shortfall against the requirement (``b7074d0``), and the hold-cell share
counts the test-mode hold stage's delay cells (``613d2a5``). The changes were laid out as a new
layout run rather than an ECO, since the flow rebuilds both levels in under 15 minutes. No ECO
patch or metal-change script was written for them.

The run was made in the working checkout, with an empty build folder, threads pinned
(``PNR_THREADS`` = 4), in the order of ``make signoff`` but with each part started by hand.

Bench
-----

The bench gained two tests, written from the specification and run on the RTL before the repair
(``462fb3d``). Sign-off allows twelve bench runs, so they run within ``reset_core`` and ``bist``
(``ba6a7db``). On the RTL before the repair::

    reset_core  [11328000] ERROR reg_ack fell while reg_req is high ... BENCH FAIL after 20 errors
    bist        [14192000] ERROR clear, then BIST 20 cycles after its acknowledge: the write waited
                for the initialization and BIST never ran ... BENCH FAIL with 11 errors

With the repair both read BENCH PASS, as do the other ten runs and ``check-xprop``. At 32 lanes
the two tests were run only from a copy of the package with ``LANES`` = 32, outside the
repository: they failed before the repair in the same way and passed on a copy of the repaired
RTL. The repository cannot build the bench at 32 lanes, since ``LANES`` is a package parameter.

Flow
----

``make -j 2 zvc_slice-gds zvc_slice-handoff`` and then ``make -j 2 zvc_top-gds`` rebuilt both
levels from the RTL to GDS in 11 minutes (17:19 to 17:30). The slice's RTL did not change, and its ECO stage
read +11.0 ps setup and +1.3 ps hold, the figures of closing-2. The top's ECO stage read +13.1 ps
setup and +8.5 ps hold (closing-2: +18.2 ps and +9.0 ps). Synthesis was run again later by make,
since the RTL files had newer dates, and gave both netlists equal byte for byte.
``make handoff check-handoff`` read HANDOFF PASS at both levels.

Slice, func
-----------

``signoff run signoff/zvc_slice.toml -j 10 --record`` started at 18:34 and read SIGNOFF PASS in
74 minutes, with 28 checks passed (lock included). Figures are recorded::

    SIGNOFF PASS zvc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.011142 ns, npu_st_data[343] to u_store_port.feed_data[343]$_DFFE_PP_/D
    slack hold/func/FF pass 0.0014 ns, axi_rdata[245] to u_rob_control.wr_data[245]$_DFFE_PP_/D
    slack setup/shift/SS pass 1.9681 ns; hold/shift/FF and hold/capture/FF pass 0.006375 ns
    power total pass 61.11 mW on the run test=workload, mode func, corner SS (macros 16.13 mW)
    ir drop/VDD pass 0.26508 % (at most 0.5), 1.67 mV; drop/VSS 0.27698 %, 1.75 mV
    mutants 30 of 30 caught, control 18 of 20; coverage 100% of 760 lines and 321 branches

Power rose by 2.40 mW, the four macros' 0.6 mW each. The worst drop is at an SRAM clock buffer
away from the macros, and it did not move in the fifth digit.

Own checks
----------

``make signoff-own`` with its list narrowed to the ten checks that need no sign-off run
(``SIGNOFF_OWN_CHECKS=...``) ran from about 17:35 to 19:12, beside the slice's run for its last
40 minutes. All ten passed:

- ``check-flat-timing``: every mode and corner passes. func SS setup +8.79 ps, func FF hold
  +3.96 ps, capture FF hold +4.28 ps, shift FF hold +11.05 ps; ``clk_core`` spread across the
  hierarchy 48.1 ps at SS and 26.5 ps at FF over 67,559 clock pins.
- ``check-scan-zvc_slice`` (8 chains, 16,002 flops) and ``check-scan-zvc_top`` (40 chains,
  67,612 flops, 8 captures of each of the five levels against the synthesized netlist).
- ``check-xprop``: 3,063 core cycles, no control output unknown.
- ``check-cells``, counting both hold repairs' cells: slice SLVT 6.0%, hold cells 2.76% of the
  cell area (4,388 cells); top SLVT 17.6%, hold cells 6.49% (4,272 cells). Counted as before,
  the top read 2,506 timing repair cells; the test-mode stage's 1,610 delay cells and 96 port
  buffers resized to delay cells were left out. ``check-cells-cases`` fails as it must (6,430
  hold cells, 11.00%).
- ``check-floorplan``, ``check-top-floorplan`` (channels 10.31 to 10.82 um, strips 10.26 and
  10.80 um), ``check-bump-sources`` and ``check-scan-description``.

``correlate-zvc_slice`` (run after the slice's sign-off) failed with exit status 2 on the 13
``tbl_lk_line`` outputs in shift and capture at FF (up to 14.96 ps, the flow the more
pessimistic), as in closing-2, and the pending row ``correlate-*`` lists it. Its first attempt
stopped on the slice's modes, which had moved to ``zvc_slice_base.toml``; ``11d6efb`` points the
target there.

Top, func
---------

``signoff run signoff/zvc_top.toml -j 11 --record`` started at 19:54 and read SIGNOFF OPEN in
146 minutes: 28 checks passed, and slack is open on the ``tool:`` rows alone. The levels check
read the slice's PASS of this run, and each slice counted at that run's 61.11 mW. Figures are
recorded::

    SIGNOFF OPEN zvc_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS pass 0.012574 ns, npu2_st_data[343] to u_slice2/npu_st_data[343]
    slack hold/func/FF pass 0.008326 ns, scan_in[7] to u_table.g_slice[2].u_lookup.rsp_code_q[1]$_DFF_P_/SI
    slack hold/shift/SS fail -0.50894 ns, axi3_wready to u_slice3/axi_wready; 4308 of 12363 endpoints miss [open: tool: ...]
    slack hold/capture/FF fail -0.25855 ns, axi3_rdata[511] to u_slice3/axi_rdata[511]; 4312 of 12112 endpoints miss [open: tool: ...]
    slack output_setup/shift/SS pass 0.58718 ns, rst_cfg_n to reg_ack
    clocks port_skew/func/SS/clk_core pass 0.0071297 ns (at most 0.04165); clk_cfg 0.00065 ns; shift/SS/scan_clk_top 0.013326 ns
    ir drop/VDD pass 1.7494 % (at most 1.9), 11 mV; drop/VSS 1.4306 %, 9.01 mV
    power total pass 285.1 mW on the run test=workload, mode func, corner SS
    mutants 29 of 30 caught, control 19 of 20; coverage 100% of 1294 lines and 547 branches; gatesim 24 of 24
    crossings 8 of 8; bench 21 of 21; levels zvc_slice pass

The six open items are hold in shift and capture at TT, SS and FF at the same 4,308 and 4,312
slice inputs as before, tried again here; flat timing stands in for them and finds no miss
there. Power rose by 12.2 mW, four times the slice's 2.40 mW and the top's own logic. The drop on
VSS rose from 1.26% to 1.43%; both rails stay under 1.9%, at the SRAM clock buffers of the table
column.

``correlate-zvc_top`` failed with exit status 2. ``reg_ack`` differs as before (55.38 ps at SS,
27.68 ps at FF, the flow the more pessimistic), but the rest no longer agrees within 2 ps::

    mode     corner side  paths missing    mean   worst  over  worst endpoint
    func     slow   max     100       0   +0.35   +0.38     0  u_slice3/axi_rdata[253]
    func     slow   min     100       0   +3.00   +4.98    87  u_slice2/axi_rdata[471]
    func     fast   min     100       0   +1.04   +3.08     7  u_slice3/axi_rdata[215]
    shift    slow   max     100       0   +2.70  -55.38   100  reg_ack
    shift    slow   min     100       0   +3.45   +3.48   100  u_slice3/axi_rdata[451]
    shift    fast   min     100       0   +2.53   +2.55   100  u_slice3/axi_rdata[410]

The flow reads more slack than sign-off at hold in func at the slice inputs, and by a nearly
even 2 to 3.5 ps on every endpoint in shift and capture. On closing-2's layout every top
endpoint but ``reg_ack`` agreed within 1.93 ps. The clock mux input buffers stand in this layout
(the clock tree stage's log lists all six), so the offset has another cause. Sign-off's own
slack passes everywhere outside the ``tool:`` rows, and flat timing passes; the pending row
``correlate-*`` now states the offset. In the next session run mux-inputs-2
(``mux_inputs_2.rst``) found the cause at the four slice clock multiplexers, whose other inputs
have no buffer of their own; the six logged are those of the two top multiplexers.

Slice, shift
------------

In the next session, on the same layout and build folder,
``signoff run signoff/zvc_slice_shift.toml -j 12 --record`` started at 23:54 and read SIGNOFF
PASS in 59 minutes, with 28 checks passed. Figures are recorded::

    SIGNOFF PASS zvc_slice_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power total pass 14.85 mW on the run test=shift +period_ns=4.0, mode shift, corner SS (macros 3.14 mW)
    ir drop/VDD pass 0.076667 % (at most 0.5), 0.483 mV at output9674; drop/VSS 0.057937 %, 0.365 mV

Power is 0.80 mW below closing-2's 15.65 mW, the 0.2 mW that each of the four ROB macros no
longer gets. The drop is that of closing-2 to the third digit. The slice is signed off in both
configurations on this layout. The top's shift configuration takes each slice at 14.847 mW.

Top, shift
----------

Then ``signoff run signoff/zvc_top_shift.toml -j 12 --record``, with each slice at 14.847 mW,
started at 00:54 and read SIGNOFF OPEN in 120 minutes: 28 checks passed, and slack is open on
the ``tool:`` rows alone, which were tried again. The levels check read the slice's shift PASS.
Figures are recorded::

    SIGNOFF OPEN zvc_top_shift (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    slack hold/shift/SS fail -0.50894 ns, axi3_wready to u_slice3/axi_wready; 4308 of 12363 endpoints miss [open: tool: ...]
    slack hold/capture/FF fail -0.25855 ns, axi3_rdata[511] to u_slice3/axi_rdata[511]; 4312 of 12112 endpoints miss [open: tool: ...]
    power total pass 69.13 mW on the run test=shift +period_ns=4.0, mode shift, corner SS
    ir drop/VDD pass 0.41857 % (at most 1.9), 2.64 mV at clkbuf_sram12679; drop/VSS 0.32889 %, 2.07 mV
    levels: build/signoff/zvc_slice_shift/report.json says PASS

The open items are those of the func configuration, at the same inputs and slacks. Power is
4.4 mW below closing-1's 73.5 mW: closing-1 added 0.2 mW to each of the eight banks and each
slice's four ROB macros, 4.8 mW in all. The drop is at the SRAM clock buffers of the table
column, as in func.

Summary
-------

``scripts/signoff_summary.py``, as ``signoff-own`` calls it, run by hand over the four runs and
all twelve own checks of closing-3 (the two correlations from before mux-inputs-2)::

    zvc_slice                    PASS     0 items not passed
    zvc_slice_shift              PASS     0 items not passed
    zvc_top                      OPEN     6 items not passed: slack:hold/shift/SS, ... slack:hold/capture/FF
    zvc_top_shift                OPEN     6 items not passed: slack:hold/shift/SS, ... slack:hold/capture/FF
    check-flat-timing ... check-scan-description   PASS (ten checks)
    correlate-zvc_slice          PENDING  exit status 2
    correlate-zvc_top            PENDING  exit status 2
    SIGNOFF SUMMARY PASS: every run is PASS or OPEN and every own check passes or is pending

Every part of ``make signoff`` has thus run on the layouts of closing-3, over two sessions and
not as one command. The summary passes because the open items are listed in
``signoff/pending``; the top is not signed off.

CI
--

``.ci/run`` in a clean clone of ``50e0347`` with a bare environment and an empty ``HOME``, its
threads lowered to 4 (``CI_RTL_JOBS=1 CI_SLICE_THREADS=1 CI_TOP_THREADS=1``) beside the top's
sign-off, exited 0 after 71.1 minutes.
In the next session, ``.ci/run`` in a clean clone of ``47902d1`` (with the bench at 32 lanes
as a ninth step) under the same conditions, beside the top's shift sign-off, exited 0 after
70.2 minutes.

Not run
-------

- ``make signoff`` as one command; its parts ran over two sessions.
