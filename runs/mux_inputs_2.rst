Run mux-inputs-2: the four slice clock multiplexers get the input buffers too
==============================================================================

On the top's layout of closing-3, ``make correlate-zvc_top`` found the flow up to 4.98 ps more
hopeful than sign-off at hold on the slice inputs in func, and 2.1 to 3.5 ps more hopeful over
all of the worst 100 endpoints in shift and capture (``closing_3.rst``). This run finds the
cause and tries the change that removes it on a copy of the layout.

What was run
------------

- By hand, in a scratch folder (not make targets): the top's ECO database of closing-3 timed with
  sign-off's SPEF and written-out constraints of each mode (``effective.sdc``), with the path to
  ``u_slice3/axi_wready`` in shift at SS reported in full and the slews at the pins of the six
  clock multiplexers read. ``make correlate-zvc_top`` once with ``CORR_SIGNOFF_SDC=1`` and once
  with sign-off's SPEF of each corner in place of the flow's.
- A clone of ``58577cc`` with the change below, the build folder of closing-3 copied in,
  ``PNR_THREADS`` = 4: ``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds`` (6 minutes;
  the slice was up to date, the top ran again from the floorplan, since the change is in its
  settings).
- On that layout: ``signoff run signoff/zvc_top.toml --only slack -j 3`` (651 s, own ``--out``,
  beside the slice's shift sign-off of closing-3), then ``make correlate-zvc_top`` against it and
  ``make check-flat-timing``.

Not run: whole sign-off, the other own checks and the hand-off views. This layout is not signed
off, and this checkout does not build it.

Cause
-----

With sign-off's SPEF of each corner in place of the flow's, every figure stayed the same; with
sign-off's written-out constraints the slice inputs moved by 0.13 ps at most (``reg_ack`` by
1.46 ps). So neither extraction nor constraints make the offset. The full path shows where the timers
part, at ``u_clock_slice3.u_mux`` (AO22x2), in shift at SS:

.. list-table::
   :header-rows: 1

   * - Point
     - Flow
     - Sign-off
   * - ``u_clock_slice3.u_mux/Y``: slew, delay
     - 15.9 ps, 38.4 ps
     - 24.4 ps, 38.4 ps
   * - ``clkbuf_0__04330_`` (BUFx12) behind it: delay
     - 39.4 ps
     - 42.8 ps
   * - hold slack at ``u_slice3/axi_wready``
     - -505.5 ps
     - -508.9 ps

This is the difference that mux-inputs-1 removed at the two top clock multiplexers
(``mux_inputs_1.rst``; ``timing_correlation.rst``, section "Third look"): sign-off's timer
takes the output slew as the worst over the arcs of all four inputs, the flow's timer over the
arc of the clock that passes. The clock tree stage gives a buffer of its own only to the inputs
of ``u_clock_core.u_mux`` and ``u_clock_cfg.u_mux``. The four slice multiplexers, which pass
``clk_core`` in func and ``scan_clk_sN`` in the test modes, have none. Their other inputs, as the
flow's timer reads them at SS on closing-3's layout: A1, the scan clock, 61.6 to 83.9 ps; A2,
the select, 0.1 to 203.9 ps (slice 3); B2, the inverted select, 23.8 to 51.2 ps. The later
slice clock in sign-off makes each slice's input hold the worse, by a constant for each slice
(func at SS: slice 0 1.84 ps, slice 1 2.3 ps, slices 2 and 3 4.9 ps), and in the test modes
shifts every one of the worst 100 endpoints.

The change
----------

In ``flow/zvc_top/config.tcl``, section "Clock tree", the list of clock multiplexers whose other
inputs get a buffer:

.. code-block:: tcl

   set clock_muxes {u_clock_core.u_mux u_clock_cfg.u_mux u_clock_slice0.u_mux u_clock_slice1.u_mux u_clock_slice2.u_mux u_clock_slice3.u_mux}

The slice multiplexers map to the same pins as the other two (A1 the scan clock, B1 the
functional clock, A2 and B2 the selects; final netlist of closing-3), so the same three pins
take the buffers. The clock tree stage placed twelve more BUFx4 (``mux_side13637`` to
``mux_side13648``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-3
     - mux-inputs-2
   * - Top, flow after the ECO stage: setup (SS), hold (FF)
     - +13.1 ps, +8.5 ps
     - +13.4 ps, +8.2 ps
   * - Top, sign-off: setup func SS, hold func FF
     - +12.6 ps, +8.3 ps
     - +13.9 ps, +8.4 ps
   * - Top, sign-off hold at the slice inputs in shift and capture (``tool:`` row)
     - -508.9 ps (SS), -258.6 ps (FF)
     - -551.7 ps (SS), -279.2 ps (FF), the same 4,308 and 4,312 inputs
   * - Flat timing: func setup SS, func hold FF, shift hold FF, capture hold FF
     - +8.79, +3.96, +11.05, +4.28 ps
     - +5.46, +4.57, +11.05, +4.54 ps (FLAT PASS in every mode and corner)
   * - ``clk_core`` spread across the hierarchy, SS and FF
     - 48.1 ps, 26.5 ps
     - 47.7 ps, 26.6 ps

Correlation, flow minus sign-off over sign-off's worst 100 endpoints of each mode, corner and
side:

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - closing-3: mean, worst, over 2 ps
     - mux-inputs-2: mean, worst, over 2 ps
   * - func SS setup
     - +0.35, +0.38, 0
     - -0.02, -0.06, 0
   * - func SS hold
     - +3.00, +4.98, 87
     - -0.00, +0.24, 0
   * - func FF setup
     - +0.06, +0.09, 0
     - -0.25, -0.28, 0
   * - func FF hold
     - +1.04, +3.08, 7
     - -0.15, -0.19, 0
   * - shift and capture, SS hold
     - +3.45, +3.48, 100
     - +0.40, +0.43, 0
   * - shift and capture, FF hold
     - +2.53, +2.55, 100
     - +0.14, +0.15, 0
   * - shift and capture, SS setup
     - +2.70, ``reg_ack`` -55.38, 100
     - -0.31, ``reg_ack`` -55.49, 1
   * - shift and capture, FF setup
     - +2.14, ``reg_ack`` -27.68, 99
     - -0.20, ``reg_ack`` -28.39, 1

Every top endpoint but ``reg_ack`` agrees within 0.43 ps. ``reg_ack`` is the known difference of
an output whose delay counts from a register at the mean clock arrival (row ``correlate-*``).

The buffer at A1 lies on the scan clock's path to each slice: in the test modes it adds 65 ps
there (its input edge is 70 ps) while the multiplexer and the buffer behind it lose 21 ps, so a
slice's scan clock comes 43 ps later. Sign-off's ``tool:`` row, which measures the slice inputs
from the ideal edge, reads that much worse; flat timing, which takes the slices' registers into
the mean, reads test-mode hold at the slice inputs 2.6 to 3.9 ps lower on the worst crossing
(25.09 ps against 27.74 ps at FF), and no miss. Func setup in flat timing is 3.3 ps lower, on a
slice output (``u_slice0`` ``axi_awaddr[4]``, +5.46 ps).

Whole sign-off of the layout
----------------------------

Once the two shift configurations of closing-3 had run, ``signoff run signoff/zvc_top.toml -j 12``
(own ``--out``, not recorded) ran on this layout from a clone of ``b5dfc31`` with the change, the
slice's func run of closing-3 standing for the slice. Electrical fails, which the slack-only run
did not read::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst mux_side13645/A 0.3518 ns (at most 0.32), u_clock_slice2.u_select/Y 0.342 ns (at most 0.32)

(the same in shift and capture). The select inverters of the four slice multiplexers stand
together at the north edge (``u_clock_slice2.u_select`` at x = 378.7, y = 220.6 um), about
150 um from their muxes (``u_clock_slice2.u_mux`` at 445.6, 135.0). On closing-3's layout the
INVx1 drove the mux's B2 over that wire at 51 ps (the flow's timer at SS); into the new BUFx4 it reads 342 ps at SS, and no
repair follows the insertion. The next layout needs a repair of those nets' slew after the
buffers go in, or the inverters placed at their muxes, before the change can be laid out.

The run was stopped after 146 minutes, before the session's end, with the timing audits
(clocks, sdc, constrained, exceptions) and the levels and goals checks not finished. Of the rest,
every check passed but electrical, and slack was open on the ``tool:`` rows alone: placement,
size, structure, design, grid, equiv, parasitics, corners, crossings, rtl, lvs, macros, bench,
coverage, power, gatesim, routing, ir, mutants and drc.

Decision
--------

The change removes the cause of the offset, but as laid out here it breaks the slew limit at
slice 2's select, so the next layout of the top takes it together with a slew repair of the
select nets. It is not in this checkout's flow: the top's shift configuration of closing-3 runs on the layout that this
checkout builds, and the change needs both of the top's whole sign-offs again (about 290
minutes), which do not fit the same session. Until then the row ``correlate-*`` lists the
offset with this cause.
