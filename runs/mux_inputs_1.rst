Run mux-inputs-1: a buffer of its own at each clock mux input that does not pass the clock
=========================================================================================

After joint-inputs-1 the top's func setup at SS still read 3.37 ps more hopeful in the flow than
in sign-off on all of its worst 100 endpoints, and the second look at the correlation
(``runs/timing_correlation.rst``) had traced it to the output slew of the core clock multiplexer
``u_clock_core.u_mux`` (AO22x2). The third look there finds the cause: sign-off's timer takes the
mux's output slew as the worst over the arcs of all four inputs, the router's timer over the arc
of the clock that passes. Run mux-inputs-1 gives each of the other three inputs of both clock
muxes a buffer of its own beside the mux, so that their edges are about as fast as the passing
clock's, and compares the two timers again.

What was run
------------

A clone of ``a2c3f07`` with the change (committed afterwards, unchanged, with this note), the
build folder of closing-2's flow copied in, ``PNR_THREADS`` = 4:

- ``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds``: 8.3 minutes. The change is in the
  clock tree script that both levels share, so the slice was rebuilt too; its ECO database,
  DEF, netlist and SPEF came out equal byte for byte to those of closing-2.
- ``signoff run signoff/zvc_top.toml --only slack -j 4`` (9.9 minutes, own ``--out``), beside the
  slice's func sign-off of closing-2. No other sign-off check ran on this layout.
- ``make correlate-zvc_top`` against that run, and ``make check-flat-timing`` (5.1 minutes).

Not run: whole sign-off, the own checks other than flat timing and the correlation, and the
hand-off views. This layout is not signed off; closing-2 signs off the same layout built from
the committed change.

The change
----------

The clock tree stage (``flow/common/cts.tcl``, section "Clock mux inputs"), after the tree and its
repairs, which move the muxes: for ``u_clock_core.u_mux`` and ``u_clock_cfg.u_mux`` (list in
``flow/zvc_top/config.tcl``), pins A1 (the scan clock), A2 and B2 (the select and its inverse)
each get a BUFx4 placed at the mux, held from later repair. B1, the functional clock, comes from
a tree buffer beside the mux already. The slice has no clock mux and no such list.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - joint-inputs-1
     - mux-inputs-1
   * - Input slews at ``u_clock_core.u_mux`` at SS, router: A1, A2, B2 (B1)
     - 78.5, 38.4, 28.6 ps (13.5 ps)
     - 16.1 ps, and the two selects held constant (13.5 ps)
   * - Top, flow after the ECO stage: setup (SS), hold (FF)
     - +20.0 ps, +9.9 ps
     - +18.2 ps, +9.0 ps
   * - Top, sign-off: setup func SS, hold func FF
     - +15.9 ps, +9.4 ps
     - +19.1 ps, +8.2 ps
   * - Top, sign-off hold at the slice inputs in shift and capture (``tool:`` row)
     - -533.7 ps (SS)
     - -515.5 ps (SS), 4,308 and 4,312 inputs
   * - Cells in the top's final netlist, of them hold delay cells (HB)
     - 36,620, 3,602
     - 36,505, 3,467
   * - Flat timing: func setup SS, func hold FF, shift and capture hold FF
     - +10.75, +9.55, +11.05 and +11.05 ps
     - +9.11, +8.22, +11.05 and +11.05 ps (FLAT PASS in every mode and corner)

Correlation, flow minus sign-off over sign-off's worst 100 endpoints of each mode, corner and
side (``make correlate-zvc_top``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - joint-inputs-1
     - mux-inputs-1: mean, worst, over 2 ps
   * - func SS setup
     - +3.37 on all 100
     - +0.45, +0.57, 0
   * - func SS hold
     - up to +3.29, 38 over
     - +1.33, +1.93, 0
   * - func FF setup, hold
     - within 2
     - +0.03 and +0.79, at most +0.94, 0
   * - shift and capture, SS and FF, hold
     - within 2
     - +0.73 to +0.81, at most +0.84, 0
   * - shift and capture, SS setup
     - ``reg_ack`` -53.6
     - +0.07, ``reg_ack`` -58.09, 1
   * - shift and capture, FF setup
     - ``reg_ack``
     - +0.39, ``reg_ack`` -29.44, 1

Every endpoint of the top but ``reg_ack`` now agrees within 2 ps. ``reg_ack`` is an output whose
delay counts from a register at the mean clock arrival, the one kind of difference with no
setting and no design cause found (row ``correlate-*`` in ``signoff/pending``); the flow is the
more pessimistic there: 521 ps of slack at SS where sign-off reads 579 ps.

Decision: the change is committed, and closing-2 builds and signs off the top with it.
