Timing correlation between the flow and sign-off
================================================

The flow's ECO stage read +8.4 ps of setup on the top's final layout (top-pass-3) where
sign-off read -0.05 ps. We compared the two timers' setups item by item and measured the
difference endpoint by endpoint with ``make correlate-LEVEL``, which times a level's final
database in each mode and corner as the ECO stage does, one corner a session, and compares the
slack of sign-off's worst 100 endpoints of each mode, corner and side with sign-off's
``sta.tsv`` (``scripts/correlate.tcl``, ``scripts/correlate.py``). The comparison fails on a
flow that is 3.5 ps off on one endpoint (``make check-correlate-case``).

Differences found
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Flow before
     - Sign-off
     - Now
   * - Extraction
     - the router's own, cut layers without resistance
     - OpenROAD on the DEF, the kit's via resistances, one process corner
     - OpenROAD on the DEF as sign-off (``flow/common/extract.tcl``); the slice's SPEF equals
       sign-off's byte for byte but for its date
   * - Total capacitance, slice
     - 111.3 pF
     - 102.3 pF
     - 102.3 pF
   * - Clock port driving cell, ``scan_en`` held low
     - not read after the tree
     - read (``*_func_signoff.sdc``)
     - read by the final and ECO stages
   * - Port loads after the parasitics
     - SDC read after the SPEF
     - SPEF read again after the SDC
     - SPEF read again after the SDC
   * - Corners in one session
     - slow and fast scenes
     - one corner
     - unchanged in the ECO stage; no generated clock, so the scenes do not mix
   * - Libraries, derates, the 10% on the banks, uncertainty, pessimism removal
     - the same files and SDC
     - 
     - no difference found
   * - Register at the mean clock arrival (``at_mean_arrival``)
     - chosen by the helper's branch for the router, over all scenes loaded
     - chosen by its branch for OpenROAD, one corner
     - not the same register at every corner; see below

The estimates on global routes were a further difference inside the flow, not against sign-off:
with the wire values, the top's long clock trunks read about 25% above extraction, so that at FF
slice0's clock pin read 17 ps late against the reference register and the routing stage put hold
delay ahead of slice0's inputs. The top's routing stage now estimates from the extraction rules,
which came within 5 ps of sign-off's parasitics at that pin.

Slice, before and after
-----------------------

Layout of signoff-4, compared with sign-off's run signoff-4. Flow minus sign-off, in ps, over
sign-off's worst 100 endpoints; "over" counts those beyond 2 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - Before: mean, worst, over
     - After: mean, worst, over
   * - func SS setup
     - +5.58, +8.78, 92
     - -0.12, -7.29, 4
   * - func SS hold
     - +7.82, +11.80, 81
     - +0.03, -0.38, 0
   * - func FF setup
     - +3.81, +4.32, 100
     - -0.02, +0.14, 0
   * - func FF hold
     - +0.52, +4.47, 7
     - +0.02, +0.14, 0
   * - shift and capture SS setup
     - -6.25, -33.27, 65
     - -4.39, -31.52, 16
   * - shift and capture SS hold
     - +1.48, +3.99, 35
     - -0.06, -0.49, 0
   * - shift and capture FF setup
     - -2.68, -14.28, 18
     - -1.84, -13.45, 14
   * - shift and capture FF hold
     - +0.29, +1.27, 0
     - -0.00, -0.21, 0

Before, the flow read setup 5.6 ps and hold 7.8 ps better than sign-off at SS on average. After,
every register-to-register path agrees within 0.5 ps. What is left are port paths: the flow and
sign-off count a port's delay from different registers at the mean clock arrival, since sign-off's
SDC helper chooses among many registers within a fraction of a picosecond of the mean with a
different branch for each timer, and the pessimism removal between that register and the path's
own clock then differs. In func at SS that is 4 endpoints (at most 7.3 ps, ``axi_awready`` into
``u_write_queue``); in shift and capture it is the outputs, at 2 ns of slack. These stay open
against the 2 ps aim (``signoff/pending``, row ``timing_correlation``), and the ECO stage keeps its
margin for them.

Runs: ``build/correlate/zvc_slice_before`` (the flow's old extraction and constraints) and
``build/correlate/zvc_slice_orspef`` (the flow's extraction), both on the layout of signoff-4.

On slice-pass-5 against its sign-off run signoff-5, the same comparison reads within 0.4 ps on
average in every mode and corner. Its worst 100 hold endpoints at SS are now mostly NPU and AXI4
inputs, whose -25 ps budget puts them near the top of the list, and 70 of them differ by more
than 2 ps (at most 9.0 ps, ``u_write_queue.data_valid``), for the same reason as above: the flow
counts from ``u_write_queue`` registers, sign-off from ``u_store_datapath.place_values[107]``.
Elsewhere 1 setup endpoint at SS (4.8 ps), 10 hold endpoints at FF (3.5 ps) and 2 outputs in
shift and capture at FF (17.5 ps, with 2 ns of slack) are beyond 2 ps.

Top
---

Layout of top-pass-4 against run top-checks-6 (``build/correlate/zvc_top``). Flow minus sign-off,
in ps, over sign-off's worst 100 endpoints of each mode, corner and side:

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - Mean, worst, over 2 ps
   * - func SS setup
     - +2.40, +2.42, 100
   * - func SS hold
     - +1.37, +2.40, 3
   * - func FF setup and hold
     - +0.77 and +0.53, at most +0.80, 0
   * - shift and capture SS setup
     - -0.31, -53.39, 1 (``reg_ack``)
   * - shift and capture SS hold, FF setup and hold
     - within 0.5 on average, at most 27.05 (``reg_ack``), 1

Func setup at SS is 2.4 ps more hopeful in the flow on every one of the worst 100 endpoints,
which are slice inputs: the flow's reference register for the port delays arrives 2.4 ps later
than sign-off's. ``reg_ack``, an output timed from ``clk_cfg`` in the test modes, is 53 ps more
pessimistic in the flow for the same reason. Both stay in the pending row; the ECO stage's 15 ps
margin covers the first.

Second look, on the layouts of closing-1
----------------------------------------

The explanation above, that the flow and sign-off count port delays from different registers at
the mean clock arrival, did not survive a direct test. Each mode and corner of the closing-1
layouts was timed again in the flow's timer, one corner a session as in ``correlate-LEVEL``, but
with the constraints that sign-off wrote out for that mode and corner (``effective.sdc`` in the
run's ``timing`` folder, read in sign-off's units), so that both timers count from the same
registers. The differences stayed: the slice's func hold at SS still read 70 of 100 endpoints
over 2 ps (worst -8.83 ps, ``u_write_queue.data_valid``), and the top's func setup at SS still
read +2.15 ps on all 100. The worst paths were then reported in full by the flow's timer and by
OpenROAD's, on the same DEF, SPEF and written-out constraints. These runs were made by hand in
scratch folders and are not make targets. Three differences account for every endpoint over
2 ps:

.. list-table::
   :header-rows: 1

   * - Where
     - Flow's timer
     - Sign-off's timer
     - Effect in closing-1
   * - A gate whose inputs carry one signal (``_089578_``, AO32x1, behind ``axi_wready``)
     - inputs switching together: 12.3 ps and a 6.5 ps output slew
     - one input at a time: 19.3 ps and 9.8 ps
     - slice hold in func at SS up to 9.0 ps worse (70 of 100), one setup endpoint 4.8 ps, 10
       hold endpoints at FF up to 3.5 ps
   * - The clock of the register that an output delay counts from
     - an early path, with loads 1 to 24% smaller on its nets; in the slice a reconvergence
       credit of 5.7 ps
     - the arrival of the launch, no credit
     - ``tbl_lk_line[7]`` of the slice 17.5 ps more pessimistic in shift and capture at FF (2 ns
       of slack); ``reg_ack`` of the top 49.8 ps at SS, 26.0 ps at FF
   * - The core clock multiplexer at the top (``u_clock_core.u_mux``, AO22x2, select held by
       case analysis)
     - output slew 12.2 ps
     - 17.6 ps, the same delay
     - the launch clock 2.1 ps earlier, so func setup at SS 2.07 to 2.08 ps more hopeful on all
       of the worst 100 (slice inputs), hold 2.06 ps on 24

The first is a setting of the flow's timer: told to take such inputs one at a time, the same
comparison on the slice's closing-1 layout read every func endpoint within 0.31 ps at SS and
0.14 ps at FF, and shift and capture within 0.25 ps but for ``tbl_lk_line[7]``. The top did not
move, since its differences are of the other two kinds. Neither of those has a setting that we
found in the flow's timer; both stay in the pending row ``correlate-*``.

Third look: the clock multiplexer's output slew
-----------------------------------------------

On the layout of closing-1, the worst func path at SS was reported in full by both timers on the
same DEF, SPEF and sign-off's written-out constraints, and OpenROAD's delay calculation was read
arc by arc at ``u_clock_core.u_mux`` (``report_dcalc`` from each input to Y), with each arc then
disabled in turn (``set_disable_timing``). These were hand runs in a scratch folder, not make
targets. Both timers read the same input slew at B1, the functional clock (11.7 ps), the same
load and the same 19.5 ps delay. The output slew of the arcs from B1 is 12.4 to 12.9 ps, near the
router's 12.2 ps. Sign-off's timer takes the pin's slew as the worst over the arcs of all the
inputs: B2 (the inverted select, held at 1 by case analysis, fed with a 108 ps edge) gives
17.3 to 17.9 ps, A2 (the select, held at 0, 83 ps) 16.6 to 17.1 ps, and A1 (the scan clock, which
the select blocks in func, 80 ps) 16.2 to 16.6 ps. Its output slew read 17.6 ps with all arcs,
16.8 ps without B2's, 16.3 ps without A2's as well, and 12.6 ps once A1's was disabled too. The
router's timer leaves out the arcs that case analysis blocks, so it read the B1 arcs alone.

The router has no setting for this; the design can remove the cause. Run mux-inputs-1
(``runs/mux_inputs_1.rst``) gives A1, A2 and B2 of both clock muxes a buffer of its own beside the
mux after the clock tree, so that their edges are about as fast as the clock's. The top's func
setup at SS then agrees within 0.57 ps on all of the worst 100 endpoints (3.37 ps before), func
hold within 1.93 ps, and every endpoint of every mode and corner within 2 ps but ``reg_ack`` in
shift and capture, which is of the second kind in the table above.

Fourth look: the slice clock multiplexers (closing-3)
-----------------------------------------------------

On the top's layout of closing-3 the flow read up to 4.98 ps more hold slack than sign-off at the
slice inputs in func, and 2.1 to 3.5 ps more on all of the worst 100 endpoints in shift and
capture. Run mux-inputs-2 (``runs/mux_inputs_2.rst``) finds the difference of the third look at
the four slice clock multiplexers (``u_clock_sliceN.u_mux``), whose other inputs have no buffer
of their own: at ``u_clock_slice3.u_mux`` in shift at SS the flow reads an output slew of
15.9 ps and sign-off 24.4 ps, and the BUFx12 behind it 39.4 and 42.8 ps. With those four added
to the clock tree stage's list, on a copy of the layout, every top endpoint but ``reg_ack``
agreed within 0.43 ps, but the new buffer at slice 2's select broke the slew limit (342 ps at SS,
limit 320). The change is not in this checkout's flow; the next layout of the top takes it with
a slew repair of the select nets.
