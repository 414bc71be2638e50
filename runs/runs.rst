Runs
====

Each row is one run of the flow or of sign-off. Slack is at the slow corner in func mode,
with ideal clocks before the clock tree, and overflow is that of global routing. Stages
not reached are left empty. Rows marked "flow" give the flow's own timing on extracted
wires; the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - slice
     - 32 and 16 lanes
     - synthesis
     - -190 (32), -149 (16)
     - -51.4, -94.1
     -
     -
     -
     - 16,984 (32), 15,820 (16)
     - First synthesis of the slice
   * - place-1
     - slice
     - 32 lanes
     - placement
     - -157.7
     - -170.0
     -
     - 0
     -
     - 19,265 cells and macros
     - First placement of both levels
   * - place-1
     - top
     - 32 lanes
     - placement
     - -459.8
     - -437.6
     -
     - 0
     -
     - 173,533 cells and slices
     - First placement of both levels
   * - place-2
     - slice
     - 16 lanes, ``3f3a13d``
     - placement
     - +43.7
     - 0
     -
     - 0
     -
     - 16,892 cells and macros
     - Placement closed at both levels
   * - place-2
     - top
     - 16 lanes, ``3f3a13d``
     - placement
     - +18.5
     - 0
     -
     - 0
     -
     - 153,998 cells, slices and banks
     - Placement closed at both levels
   * - signoff-1
     - slice
     - 16 lanes, ``b35e45a``
     - sign-off
     - +24.2
     - 0
     - +8.1 ps
     - 0
     - 4
     - 36,026 die
     - First whole sign-off of the slice
   * - layout-fix
     - slice
     - 16 lanes, flow of ``638c8be``
     - final, GDS
     - +32.9 (flow)
     - 0
     - +11.3 ps (flow)
     - 0
     - 0
     - 36,026 die
     - Macro spacing and south-band IR of the slice
   * - signoff-2
     - slice
     - 16 lanes, flow of ``fd2947b``
     - sign-off
     - -7.6
     - -0.017
     - +6.4 ps
     - 0
     - 0
     - 36,026 die
     - Second whole sign-off of the slice
   * - signoff-3
     - slice
     - 16 lanes, flow of ``38068d8``
     - sign-off
     - +33.9
     - 0
     - +10.5 ps
     - 0
     - 0
     - 36,026 die
     - Third whole sign-off of the slice (recorded in ``signoff.csv``)
   * - top-pass-1
     - top
     - 16 lanes, flow of ``38068d8``
     - ECO, GDS
     - +5.0 (flow)
     - 0
     - +8.2 ps (flow)
     - 0
     - 0
     - 187,930 die
     - First full pass of the top
   * - top-timing-2, top-layout-1, top-decks-1, top-ir, top-shift-ir
     - top
     - layout of top-pass-1
     - sign-off, checks in groups
     - func met; shift -190
     - shift -0.19
     - func met; shift -516 ps
     - 0
     - not finished
     - 187,930 die
     - First full pass of the top
   * - top-gatesim-3
     - top
     - layout of top-pass-1, RTL ``957242c``
     - sign-off, gatesim only
     -
     -
     -
     -
     -
     -
     - Gate simulation passes 24 of 24 once the assertions wait for a first reset
   * - top-whole-1
     - top
     - layout of top-pass-1, RTL ``957242c``
     - whole sign-off (recorded)
     - +0.1 (capture: -190)
     - 0 (capture: -0.19)
     - func +1.9 ps; test modes -516 ps (slice inputs, SS)
     - 0
     - 0
     - 187,930 die
     - First whole sign-off of the top: 24 checks pass; constrained and levels fail
   * - top-pass-2
     - top
     - flow ``c6eff12``
     - ECO, GDS
     - +5.0 (flow)
     - 0
     - +7.0 ps (flow)
     - 0
     - 0
     - 187,930 die
     - Second pass of the top
   * - top-ir-2
     - top
     - layout of top-pass-2
     - sign-off, power and IR
     -
     -
     -
     -
     -
     -
     - Second pass of the top: IR 1.458% (VDD)
   * - top-pass-3
     - top
     - flow ``c5ab4d2``
     - ECO, GDS
     - +8.4 (flow)
     - 0
     - +7.1 ps (flow)
     - 0
     - 0
     - 187,930 die
     - Second pass of the top: flat timing passes every mode
   * - top-timing-3
     - top
     - layout of top-pass-3
     - sign-off, slack and electrical
     - -0.05
     - -0.00005
     - test modes: -0.5 ps (one own path, FF), -512 ps (slice inputs, SS)
     -
     -
     -
     - Second pass of the top
   * - top-gatesim-4
     - top
     - layout of top-pass-3
     - sign-off, gatesim only
     -
     -
     -
     -
     -
     -
     - Second pass of the top: 24 of 24
   * - top-ir-3
     - top
     - layout of top-pass-3
     - sign-off, power and IR
     -
     -
     -
     -
     -
     -
     - Second pass of the top: IR 1.458% (VDD), 1.266% (VSS), 272.5 mW
   * - top-shift-ir-2
     - top
     - layout of top-pass-3
     - sign-off, shift power and IR
     -
     -
     -
     -
     -
     -
     - Second pass of the top: shift IR 0.359% (VDD), 0.325% (VSS), 73.6 mW
   * - signoff-4
     - slice
     - layout of ``38068d8``, RTL ``957242c``
     - whole sign-off (recorded)
     - +33.9
     - 0
     - +10.5 ps
     - 0
     - 0
     - 36,026 die
     - Fourth whole sign-off of the slice: SIGNOFF PASS
   * - top-layout-3, top-layout-5
     - top
     - layout of top-pass-3
     - sign-off, layout checks
     -
     -
     -
     - 0
     - 0
     - 187,930 die
     - Second pass of the top: DRC, LVS, routing, grid, macros pass
   * - top-timing-5
     - top
     - layout of top-pass-3, constraints of ``e531cc7``
     - sign-off, timing and audits
     - -0.05
     - -0.00005
     - test modes: -0.5 ps (one own path, FF), -512 ps (slice inputs, SS)
     -
     -
     -
     - Second pass of the top: audits ended in a time-out
   * - slice-pass-5
     - slice
     - ``957242c``, flow of ``8dbb0f9``
     - ECO (flow, sign-off's extraction)
     - +16.1
     - 0
     - +1.8 ps
     - 0
     -
     - 36,026 die
     - Closure pass: input budgets for the top's tree (``closure_pass_4.rst``)
   * - top-pass-4
     - top
     - ``957242c``, flow of ``5c9d196``
     - ECO (flow, sign-off's extraction)
     - +15.0
     - 0
     - +4.9 ps
     - 0
     -
     - 187,930 die
     - Closure pass: correlation, held scan clocks, chains start on clk_core
   * - signoff-5
     - slice
     - ``957242c``, layout of slice-pass-5
     - whole sign-off (recorded)
     - +16.0
     - 0
     - +1.3 ps
     - 0
     - 0
     - 36,026 die
     - Fifth whole sign-off of the slice: SIGNOFF PASS (``slice_signoff_5.rst``)
   * - slice-shift-ir-5
     - slice
     - layout of slice-pass-5
     - sign-off, power and IR in shift
     -
     -
     -
     -
     -
     -
     - 15.67 mW, 0.078% on VDD
   * - top-checks-6
     - top
     - layout of top-pass-4
     - sign-off, every check but the audits
     - +11.7
     - 0
     - +4.0 ps (func); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - crossings and electrical fail, fixed in top-pass-5 (``top_checks_6.rst``)
   * - top-shift-ir-6
     - top
     - layout of top-pass-4
     - sign-off, power and IR in shift
     -
     -
     -
     -
     -
     -
     - 73.5 mW, 0.41% on VDD
   * - top-pass-5
     - top
     - ``957242c``, flow of ``740da11``
     - ECO (flow, sign-off's extraction)
     - +17.2
     - 0
     - +9.1 ps
     - 0
     -
     - 187,930 die
     - Chains end on clk_core flops, input port nets held
   * - top-pass-5-check
     - top
     - layout of top-pass-5
     - sign-off, crossings, electrical, slack, structure, placement
     - +30.1
     - 0
     - +8.4 ps (func); slice inputs in the ``tool:`` row
     -
     -
     -
     - crossings and electrical pass
   * - correlate (slice)
     - slice
     - layout of signoff-4
     - flow against sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing correlation before and after (``timing_correlation.rst``)
   * - closing-1 (flow)
     - both
     - ``957242c``, clean clone of ``ac2b7ae``
     - GDS and hand-off views of both levels, 10.2 and 10.4 minutes
     - slice +16.1, top +17.2
     - 0
     - slice +1.8 ps, top +9.1 ps
     - slice 2, top 1 track; no router violation
     -
     - 36,026 and 187,930 die
     - The layouts of slice-pass-5 and top-pass-5 again (``closing_1.rst``)
   * - closing-1 (slice)
     - slice
     - layout of closing-1
     - whole sign-off, func, 75 minutes at ``-j 8``
     - +16.0
     - 0
     - +1.3 ps (func, FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS (``closing_1.rst``)
   * - closing-1 (top)
     - top
     - layout of closing-1 (top-pass-5)
     - whole sign-off, func, 139 minutes at ``-j 12``
     - +30.1
     - 0
     - +8.4 ps (func); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - SIGNOFF OPEN on the ``tool:`` row alone; audits pass (``closing_1.rst``)
   * - closing-1 (slice shift)
     - slice
     - layout of closing-1
     - whole sign-off, shift configuration, 68 minutes at ``-j 8``
     - +16.0
     - 0
     - +1.3 ps (func, FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF FAIL on record alone (no row yet); 15.67 mW, 0.078% IR (``closing_1.rst``)
   * - closing-1 (slice shift, recorded)
     - slice
     - layout of closing-1
     - whole sign-off, shift configuration, ``--record``, 63 minutes at ``-j 12``
     - +16.0
     - 0
     - +1.3 ps (func, FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS; 15.67 mW, 0.078% IR (``closing_1.rst``)
   * - top-shift-ir-7
     - top
     - layout of closing-1 (top-pass-5)
     - sign-off, power and IR in shift, 21 minutes
     -
     -
     -
     -
     -
     -
     - 73.5 mW, 0.40% on VDD, 0.36% on VSS
   * - closing-1 (top shift)
     - top
     - layout of closing-1 (top-pass-5)
     - whole sign-off, shift configuration, ``--record``, 154 minutes at ``-j 12``
     - +30.1
     - 0
     - +8.4 ps (func); slice inputs fail
     - 0
     - 0
     - 187,930 die
     - SIGNOFF FAIL on slack alone: the ``tool:`` items had no row under this configuration's name (``closing_1.rst``)
   * - closing-1 (top shift, again)
     - top
     - layout of closing-1 (top-pass-5)
     - whole sign-off, shift configuration, 143 minutes at ``-j 12``
     - +30.1
     - 
     - +8.4 ps (func); slice inputs in the ``tool:`` row
     - 
     - 
     - 187,930 die
     - SIGNOFF OPEN on the ``tool:`` rows alone, 28 checks passed, 143 minutes (``closing_1.rst``)
   * - joint-inputs-1 (flow)
     - both
     - ``957242c``, clone of ``b9d21ae`` with the timer setting of ``b34edab`` and ``dfbfeb7``
     - GDS and views, 12.0 minutes
     - slice +11.0, top +20.0
     - 0
     - slice +1.3 ps, top +9.9 ps
     - 
     - 
     - 36,026 and 187,930 die
     - Timer takes joint inputs one at a time; a clean clone of ``dfbfeb7`` rebuilt the same DEFs in 12.2 minutes (``joint_inputs_1.rst``)
   * - joint-inputs-1 (slack)
     - both
     - layouts of joint-inputs-1
     - sign-off, slack only, 18 and 11 minutes
     - slice +11.1, top +15.9
     - 0
     - slice +1.4 ps, top +9.4 ps (func, FF); top slice inputs in the ``tool:`` row
     - 
     - 
     - 
     - Slice register paths within 0.13 ps of the flow (``joint_inputs_1.rst``)
   * - mux-inputs-1 (flow)
     - both
     - ``957242c``, clone of ``a2c3f07`` with the clock mux input buffers
     - GDS and views, 8.3 minutes
     - slice +11.0, top +18.2
     - 0
     - slice +1.3 ps, top +9.0 ps
     - 
     - 
     - 36,026 and 187,930 die
     - A buffer at each clock mux input that does not pass the clock; the slice's databases and views equal closing-2's byte for byte (``mux_inputs_1.rst``)
   * - mux-inputs-1 (slack)
     - top
     - layout of mux-inputs-1
     - sign-off, slack only, 9.9 minutes
     - +19.1
     - 0
     - +8.2 ps (func, FF); slice inputs in the ``tool:`` row
     - 
     - 
     - 
     - Every top endpoint within 2 ps of the flow but ``reg_ack`` in the test modes (``mux_inputs_1.rst``)
   * - closing-2 (flow)
     - both
     - clean clone of ``a2c3f07``; the top rebuilt at ``0cf46ca``
     - GDS and views, 9.9 minutes
     - slice +11.0, top +20.0 (+18.2 at ``0cf46ca``)
     - 0
     - slice +1.3 ps, top +9.9 ps (+9.0 ps)
     - 
     - 
     - 36,026 and 187,930 die
     - Layouts of joint-inputs-1; at ``0cf46ca`` the slice's files are unchanged and the top's equal mux-inputs-1's (``closing_2.rst``)
   * - closing-2 (slice func)
     - slice
     - layout of closing-2
     - whole sign-off, ``--record``, 87 minutes at ``-j 8``
     - +11.1
     - 0
     - +1.4 ps (FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS, 27 checks passed (``closing_2.rst``)
   * - closing-2 (slice shift)
     - slice
     - layout of closing-2
     - whole sign-off, shift configuration, ``--record``, 81 minutes at ``-j 8``
     - +11.1
     - 0
     - +1.4 ps (func, FF); shift and capture +6.4 ps (FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS, 27 checks passed; 15.65 mW, IR 0.077% (``closing_2.rst``)
   * - closing-2 (top func)
     - top
     - layout of closing-2 at ``0cf46ca`` (that of mux-inputs-1)
     - whole sign-off, ``--record``, 135 minutes at ``-j 12``
     - +19.1
     - 0
     - +8.2 ps (FF); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - SIGNOFF OPEN on the ``tool:`` rows alone, 27 checks passed; IR 1.76%, 272.9 mW (``closing_2.rst``)
   * - closing-3 (flow)
     - both
     - ``6782922`` (register port and file repairs)
     - GDS and views, 11 minutes
     - slice +11.0, top +13.1
     - 0
     - slice +1.3 ps, top +8.5 ps
     - 
     - 
     - 36,026 and 187,930 die
     - The slice's layout is closing-2's; the top's is new with the repaired RTL (``closing_3.rst``)
   * - closing-3 (slice func)
     - slice
     - layout of closing-3
     - whole sign-off, ``--record``, 74 minutes at ``-j 10``
     - +11.1
     - 0
     - +1.4 ps (FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS, 28 checks passed; 61.11 mW with the ROB macros' shortfall, IR 0.28% (``closing_3.rst``)
   * - closing-3 (top func)
     - top
     - layout of closing-3
     - whole sign-off, ``--record``, 146 minutes at ``-j 11``
     - +12.6
     - 0
     - +8.3 ps (FF); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - SIGNOFF OPEN on the ``tool:`` rows alone, 28 checks passed; IR 1.75%, 285.1 mW (``closing_3.rst``)
   * - closing-3 (slice shift)
     - slice
     - layout of closing-3
     - whole sign-off, ``--record``, 59 minutes at ``-j 12``
     - +11.1
     - 0
     - +1.4 ps (FF)
     - 0
     - 0
     - 36,026 die
     - SIGNOFF PASS, 28 checks passed; 14.85 mW in shift, IR 0.077% (``closing_3.rst``)
   * - closing-3 (top shift)
     - top
     - layout of closing-3
     - whole sign-off, ``--record``, 120 minutes at ``-j 12``
     - +12.6
     - 0
     - +8.3 ps (FF); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - SIGNOFF OPEN on the ``tool:`` rows alone, 28 checks passed; 69.13 mW in shift, IR 0.42% (``closing_3.rst``)
   * - mux-inputs-2 (flow)
     - top
     - clone of ``58577cc`` with the slice clock multiplexers' inputs buffered
     - GDS, 6 minutes
     - +13.4
     - 0
     - +8.2 ps
     - 
     - 
     - 187,930 die
     - Twelve more BUFx4 at the four slice clock multiplexers; not the layout that this checkout builds (``mux_inputs_2.rst``)
   * - mux-inputs-2 (slack)
     - top
     - layout of mux-inputs-2
     - sign-off, slack only, 651 s at ``-j 3``
     - +13.9
     - 0
     - +8.4 ps (func, FF); slice inputs in the ``tool:`` row (-551.7 ps at SS)
     - 
     - 
     - 
     - Every top endpoint within 0.43 ps of the flow but ``reg_ack``; flat timing passes (``mux_inputs_2.rst``)
   * - mux-inputs-2 (top func)
     - top
     - layout of mux-inputs-2
     - whole sign-off, not recorded, stopped after 146 minutes at ``-j 12`` before the timing audits
     - +13.9
     - 0
     - +8.4 ps (FF); slice inputs in the ``tool:`` row
     - 0
     - 0
     - 187,930 die
     - electrical fails: slew 342 to 352 ps at slice 2's select inverter and its new buffer (limit 320); the other finished checks pass (``mux_inputs_2.rst``)

IR maps
-------

``ir_slice_func.png``, ``ir_slice_shift.png``, ``ir_top_func.png`` and ``ir_top_shift.png`` show
the static drop on VDD and VSS in mV that sign-off's IR step wrote, with the top's bump feeds or
the slice's M6 pins and the worst point marked. ``make ir-maps`` draws them (``scripts/ir_map.py``)
from the sign-off run folders that the variables ``IR_RUN_zvc_slice_func``, ``IR_RUN_zvc_slice_shift``,
``IR_RUN_zvc_top_func`` and ``IR_RUN_zvc_top_shift`` name. All four maps
come from closing-3. Each
title gives its run.
