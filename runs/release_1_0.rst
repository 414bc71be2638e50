Release 1.0
===========

Release 1.0 is the commit that adds this file. Its design files (RTL, testbench, constraints,
flow and sign-off settings) are those of ``ac2b7ae``, from which run closing-1 rebuilt and signed
off both levels; the commits since change records, notes, the pending rows, the runs that the IR maps
are drawn from and the default number of sign-off jobs only. Every figure below is from closing-1 (``runs/closing_1.rst``) unless another run is named.

What was run
------------

``make signoff`` in its parts, from a clean clone of ``ac2b7ae`` with an empty build folder and
the threads pinned (``PNR_THREADS`` = 4), in the order that ``make signoff`` gives: the flow of
both levels to GDS and the hand-off views, sign-off of each configuration of the slice and then
of the top, and the own checks. The parts ran over two working sessions in the same clone and
build folder; ``make signoff`` has not run as one command from start to end.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - Flow, both levels to GDS with their ECO stages
     - slice +16.1 ps setup, +1.8 ps hold; top +17.2 ps, +9.1 ps (the flow's figures)
     - 10.2 minutes
   * - ``make handoff check-handoff``
     - every view of both levels written and read back, 52 checks, HANDOFF PASS
     - 10.4 minutes
   * - Sign-off, slice, func (``zvc_slice``)
     - SIGNOFF PASS, 28 checks passed
     - 75 minutes at 8 jobs
   * - Sign-off, slice, shift (``zvc_slice_shift``)
     - SIGNOFF PASS, 27 checks passed (first whole run, with ``--record``)
     - 63 minutes at 12 jobs
   * - Sign-off, top, func (``zvc_top``)
     - SIGNOFF OPEN on the ``tool:`` row alone, 27 checks passed
     - 139 minutes at 12 jobs
   * - Sign-off, top, shift (``zvc_top_shift``)
     - SIGNOFF OPEN on the ``tool:`` rows alone, 28 checks passed; a first run, 27 passed,
       read FAIL because the rows named only the func configuration
     - 143 minutes at 12 jobs (first run 154)
   * - Own checks (``make signoff-own``)
     - ten pass; both correlations fail, as the pending row ``correlate-*`` lists
     - 66 minutes

Verdicts
--------

- ``zvc_slice`` is signed off: both of its configurations read SIGNOFF PASS.
- ``zvc_top`` is not signed off: both of its configurations read SIGNOFF OPEN, with only hold in
  shift and capture at the slice inputs open, under the ``tool:`` rows.
- The summary line of ``make signoff`` over these runs reads SIGNOFF SUMMARY PASS: every run is PASS or
  OPEN, and every own check passes or is pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Setup, func, SS (833 ps)
     - +16.0 ps
     - +30.1 ps
   * - Hold, func, FF
     - +1.3 ps
     - +8.4 ps
   * - Setup and hold, shift and capture
     - setup +1,982 ps, hold +11.9 ps (FF)
     - setup +589 ps; hold at the top's own registers +10.1 ps in shift, +8.5 ps in capture
       (FF); slice inputs under the ``tool:`` row
   * - Port registers from their mean clock arrival
     - 8.8 ps
     - 3.9 ps (``clk_core``), 2.9 ps (``clk_cfg``), 9.3 ps (``scan_clk_top``)
   * - Power on the workload at SS, func
     - 58.79 mW
     - 272.8 mW
   * - Static IR drop, func, VDD and VSS
     - 0.28%, 0.27%
     - 1.52%, 1.37%
   * - Power and static IR drop, shift
     - 15.67 mW; 0.078%, 0.060%
     - 73.48 mW; 0.40%, 0.36%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage
     - 100%
     - 100%
   * - Flat timing across the hierarchy (own check)
     -
     - func setup +5.81 ps (SS), hold +5.47 ps (FF); shift hold +10.16 ps, capture hold
       +9.43 ps (FF); ``clk_core`` spread 39.7 ps (SS), 24.7 ps (FF)
   * - SLVT share, hold cells (own check)
     - 6.3%, 2.54% of the cell area
     - 10.8%, 5.27%

Own checks
----------

Passed on the final databases of closing-1: ``check-flat-timing``, ``check-scan-zvc_slice``
(8 chains, 16,002 flops), ``check-scan-zvc_top`` (40 chains, 67,612 flops, capture against the
synthesized netlist at each of the five levels), ``check-xprop``, ``check-cells-zvc_slice``,
``check-cells-zvc_top``, ``check-floorplan``, ``check-top-floorplan``, ``check-bump-sources``
and ``check-scan-description``. Failed, and listed: ``correlate-zvc_slice`` and
``correlate-zvc_top``.

Rows that stay in the pending files
-----------------------------------

``signoff/pending`` holds these rows; ``tb/pending`` does not exist, since no bench miss is open.

- ``zvc_top:slack:hold/shift/*`` and ``zvc_top:slack:hold/capture/*``, and the same two for
  ``zvc_top_shift`` (``tool:``): sign-off
  measures each slice input in shift and capture from the ideal edge of a scan clock that
  reaches only slices, and reads hold misses of up to 523.8 ps at SS and 276.3 ps at FF on
  4,308 and 4,312 inputs, the slice's own insertion delay and clock path. Flat timing stands in
  for these items and finds no hold miss at any slice input. The rows cover only these items.
- ``correlate-*``: the flow's timing differs from sign-off's by more than 2 ps on some of the
  worst 100 endpoints: the slice's hold behind the AXI4 ready inputs (up to 9.0 ps), two
  outputs in the test modes (``tbl_lk_line[7]`` of the slice, 17.5 ps; ``reg_ack`` of the top,
  49.8 ps) and the top's func setup at SS (2.07 to 2.08 ps). The causes are differences between
  the two timers on the same constraints (``runs/timing_correlation.rst``).
- ``cells_estimate``: 58,394 cells a slice and 21,274 at the top after synthesis, against the
  first estimates of 24,000 and 14,000.
- ``mutant_lookup_code_bits``, ``mutant_rob_bist_enable``, ``mutant_slice_idle_flag``: three
  mutants that change no output at the ports, each with its reasoning.

What was not run or not signed off
----------------------------------

- The top is not signed off: the ``tool:`` rows above stay open.
- ``make signoff`` has not run as one command: its parts were run in order by hand over two
  sessions.
- Equivalence of the routed netlists against the RTL is sign-off's (the ``equiv`` check of each
  run); the own equivalence check in CI proves the placed slice only.
- The SRAMs have typical-corner views only; their timing at SS and FF is an estimate from those
  views with a 10% derate.
- No silicon and no tester pattern set: the scan checks are simulations of the final netlists.

Hand-off views
--------------

``make handoff`` writes, for each level, to ``build/LEVEL/handoff/``:

- ``LEVEL.gds``, merged with the kit's cells and the SRAMs' layouts;
- ``LEVEL.lef``, the abstract (pins, obstructions, and for the slice the M6 bands it leaves
  open);
- ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib`` in func, and
  ``LEVEL_shift_CORNER.lib``, ``LEVEL_capture_CORNER.lib`` in the test modes, each written in
  a session of its own;
- ``LEVEL.v``, the final netlist;
- ``LEVEL.spef`` and ``LEVEL_CORNER.spef`` (the kit's extraction rules hold one model, so the
  corners' files are the same extraction);
- ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``;
- ``LEVEL_scan.def`` and ``LEVEL_scan_chains.txt``, the scan chain descriptions.

``make check-handoff`` reads each view back. ``make ir-maps`` draws the IR maps of sign-off's
runs, committed as ``runs/ir_slice_func.png``, ``runs/ir_slice_shift.png``,
``runs/ir_top_func.png`` and ``runs/ir_top_shift.png``. The integration notes give placement,
pins, power hookup, clocks with their insertion delays, reset, BIST and the IR allowance of each
level.

From a clean clone of ``dfd56f9``, whose files differ from this commit's in records and notes
only, ``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds PNR_THREADS=4`` followed by
``make handoff check-handoff`` built every view above for both levels and read each back in 23.8
minutes, beside a sign-off run: 52 checks, HANDOFF PASS for both levels. The DEFs were those of
closing-1 byte for byte, as were 32 of the 42 views; the GDS files had the same geometry
(compared in KLayout) and the SPEF files differed only in their date line.

Commands, from a clean checkout with the machine's tools and ``signoff`` installed::

    make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds PNR_THREADS=4
    make handoff check-handoff
    make signoff-zvc_slice
    make signoff-zvc_top
    make signoff-own
