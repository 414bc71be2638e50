Run joint-inputs-1: the flow's timer takes a gate's inputs one at a time
======================================================================

The second look at the correlation on the layouts of closing-1 (``runs/timing_correlation.rst``)
found that the flow's timer times two inputs of a gate that carry one signal as switching
together, where sign-off's timer takes them one at a time. Run joint-inputs-1 sets the flow's
timer to sign-off's reading in every session of the flow (``tools/timer.tcl``), rebuilds both
levels, and compares the flow with sign-off's timing on the new layouts.

What was run
------------

A clone of ``b9d21ae`` with the change (committed afterwards, unchanged, as ``b34edab`` and
``dfbfeb7`` on branch ``timer-joint-inputs``), with an empty build folder, ``PNR_THREADS`` = 4:

- ``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds``: 12.0 minutes, beside the top's
  shift sign-off of closing-1.
- ``signoff run signoff/zvc_slice.toml --only slack -j 3`` (18 minutes) and
  ``signoff run signoff/zvc_top.toml --only slack -j 4`` (11 minutes), each with its own
  ``--out``. No other sign-off check ran on these layouts.
- ``make correlate-zvc_slice`` and ``make correlate-zvc_top`` against those two runs, and
  ``make check-flat-timing``.

A clean clone of ``dfbfeb7`` then rebuilt both levels in 12.2 minutes with the same DEFs byte for
byte. ``.ci/run`` in a clean clone of that branch merged with ``dfd56f9``, with a bare
environment and an empty ``HOME``, ran all eight of its steps to a pass in 21.7 minutes beside a
sign-off run; the wrapper's exit status was not kept. After the merge, ``.ci/run`` in a clean
clone of ``da5355a`` exited 0 after 1,186 s.

Not run: whole sign-off of either level, the own checks other than flat timing and the
correlations, and the hand-off views' read-back. These layouts are not signed off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-1
     - joint-inputs-1
   * - Slice, flow after the ECO stage: setup (SS), hold (FF)
     - +16.1 ps, +1.8 ps
     - +11.0 ps, +1.3 ps
   * - Slice, sign-off: setup func SS, hold func FF
     - +16.0 ps, +1.3 ps
     - +11.1 ps, +1.4 ps
   * - Top, flow after the ECO stage: setup (SS), hold (FF)
     - +17.2 ps, +9.1 ps
     - +20.0 ps, +9.9 ps
   * - Top, sign-off: setup func SS, hold func FF
     - +30.1 ps, +8.4 ps
     - +15.9 ps, +9.4 ps
   * - Top, sign-off hold at the slice inputs in shift and capture (``tool:`` row)
     - -523.8 ps (SS), 4,308 and 4,312 inputs
     - -533.7 ps (SS), 4,308 and 4,312 inputs
   * - Cells in the final netlists, slice and top
     - 71,428 and 38,558
     - 71,271 and 36,620
   * - Hold delay cells (HB) in the final netlists, slice and top
     - 3,966 and 4,985
     - 4,081 and 3,602
   * - Flat timing: func setup SS, func hold FF, shift and capture hold FF
     - +5.81, +5.47, +10.16 and +9.43 ps
     - +10.75, +9.55, +11.05 and +11.05 ps

Correlation, flow minus sign-off over sign-off's worst 100 endpoints of each mode, corner and
side:

.. list-table::
   :header-rows: 1

   * - Level
     - closing-1
     - joint-inputs-1
   * - Slice
     - func hold at SS: 70 over 2 ps, worst -9.03 ps; 10 over at FF; 1 setup endpoint -4.84 ps;
       ``tbl_lk_line[7]`` -17.50 ps in shift and capture at FF
     - every func, shift and capture endpoint within 0.13 ps, but 13 outputs in shift and
       capture at FF (``tbl_lk_line``, up to -14.96 ps, 2 ns of slack)
   * - Top
     - func setup at SS +2.07 to +2.08 ps on all 100, hold +2.06 ps on 24; ``reg_ack`` -49.78
       ps (SS) and -26.04 ps (FF) in shift and capture
     - func setup at SS +3.37 ps on all 100, hold up to +3.29 ps on 38; ``reg_ack`` -53.60 ps
       (SS) and -27.04 ps (FF)

The slice's register paths now agree with sign-off within 0.13 ps in every mode and corner, and
its flow figures are within 0.15 ps of sign-off's. What is left at both levels are the two
differences that have no setting in the flow's timer: the outputs whose delay counts from a
register, in the test modes at FF, and, at the top, the core clock multiplexer's output slew,
which moves each of the worst 100 func paths at SS by the same 3.4 ps. The top's ECO stage reads
+20.0 ps where sign-off reads +15.9 ps, within the 15 ps margin that the stage keeps.

The change was kept off the release, so release 1.0's layouts are those of closing-1. The next
closing run rebuilds and signs off these layouts whole.
