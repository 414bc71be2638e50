Kuching-ZVC integration notes
=============================

Kuching-ZVC is delivered as one hard block of 820.8 um by 228.96 um in ASAP7: four copies
of the slice in a row, with the table column between the second and the third. These notes
are for the chip team that places it. Behaviour at the ports and registers is in the
interface specification, and sizes and budgets are derived in the plan. Layout figures
below are from the layouts of run closing-1, a rebuild from a clean checkout that gave the
layouts of slice-pass-5 and top-pass-5 again, unless another run is named.

Placement
---------

The slice is hardened once (173.286 um by 207.9 um) and placed four times. Slices 0 and 1
stand in R0 west of the table column, and slices 2 and 3 are mirrored (MY) east of it, so
that every slice's east edge, which carries its table, configuration, BIST, scan, clock
and reset pins, faces the column. The column holds the eight table banks in two stacks of
four. The west stack is mirrored so that all bank pins face the logic between the stacks.
Every macro is fixed in the top's DEF.

.. list-table:: Macros of the top (lower left corner of the placed outline)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - x (um)
     - y (um)
   * - ``u_slice0``
     - ``zvc_slice``
     - R0
     - 10.8
     - 10.8
   * - ``u_slice1``
     - ``zvc_slice``
     - R0
     - 194.4
     - 10.8
   * - ``u_slice2``
     - ``zvc_slice``
     - MY
     - 453.618
     - 10.8
   * - ``u_slice3``
     - ``zvc_slice``
     - MY
     - 637.218
     - 10.8
   * - ``u_table.u_bank0.u_macro`` to ``u_bank3``
     - ``fakeram_256x64``
     - MY
     - 378.0
     - 30.24, 72.336, 114.432, 156.528
   * - ``u_table.u_bank4.u_macro`` to ``u_bank7``
     - ``fakeram_256x64``
     - R0
     - 426.08
     - 30.24, 72.336, 114.432, 156.528

The table column spans x = 378.0 to 442.8 um. The channels between neighbouring blocks
are 10.31 to 10.82 um wide and the strips along the die edges 10.26 to 10.8 um. The top's
own cells stand in the table column, the channels and the strips. Both outlines are derived
in the plan, section Sizes derived.

Pins
----

Pins on the north and south edges are on M5, and those on the west edge on M4. The east
edge has no pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (x or y, um)
   * - ``npu0_*`` to ``npu3_*``
     - north, over their slice
     - M5
     - 12.8 to 156.6, 196.4 to 340.2, 481.1 to 624.9, 664.6 to 808.4
   * - ``axi0_*`` to ``axi3_*``
     - south, under their slice
     - M5
     - 12.8 to 184.0, 196.4 to 367.3, 454.1 to 624.9, 637.3 to 808.4
   * - ``scan_in``, ``scan_out`` of chains 8+8s to 15+8s (slice s)
     - north, over the channel beside the east edge of slice s
     - M5
     - 184.1 to 185.6, 367.7 to 369.1, 452.1 to 453.5, 635.7 to 637.2
   * - ``reg_*``, ``rst_cfg_n``
     - west, ``rst_cfg_n`` next to ``reg_ack``
     - M4
     - 2.0 to 136.8
   * - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, under the table column
     - M5
     - 378.0 to 442.8
   * - ``scan_clk_top``, ``scan_clk_s0`` to ``scan_clk_s3``
     - south, beside the table column
     - M5
     - 362.8 to 380.5

The scan ports of each slice's chains stand next to that slice because from the table
column they were up to 300 um away, too far for the test port budget. In shift and capture
``rst_cfg_n`` reaches ``reg_ack`` from pin to pin, through the synchronizer bypass and the
gate that forces ``reg_ack`` low. That path from pin to pin has the 800 ps that the
test-mode port budgets, 40% of the scan period on each side, leave inside the block.

Power
-----

The block has one supply, VDD and VSS, and takes it only from bumps over its own area.

.. list-table:: Power straps
   :header-rows: 1

   * - Layer
     - Level
     - Direction
     - Width (um)
     - Pitch for each rail (um)
     - Use
   * - M6
     - slice
     - horizontal
     - 0.288
     - 5.4
     - the slice's supply pins, across its whole width: 30 VDD and 31 VSS
   * - M7
     - top
     - vertical
     - 0.544
     - 5.4
     - joins the slices' M6 pins and the M5 and M6 straps of the top's own rows
   * - M8
     - top
     - horizontal
     - 1.8
     - 6.0
     - over the whole block
   * - M9
     - top
     - vertical
     - 1.8
     - 6.0
     - over the whole block, under the bumps

Inside, both levels have M1 rails, M2 followpins and M5 straps, and the top has M6 straps
in its own rows. The slice leaves eight horizontal bands of 8.66 um open on M6 for the top's
buses, one near its south edge (y = 2.24 to 10.90 um in the slice) and seven stacked above
the macros (y = 115.64 to 189.10 um). The slice's straps and wires stay out of the bands,
and the top keeps its own M6 straps off the slices. The top routes signals on M2 to M7, so
M8 and M9 carry power only.

There are 85 bumps, 17 columns by 5 rows on one 50 um grid with 16 um pads, centred on the
die. Column c is at x = 10.4 + 50c um and row r at y = 14.48 + 50r um. VDD and VSS
alternate, so bumps of one rail are 70.7 um apart on the diagonal.

.. list-table:: Bump map
   :header-rows: 1

   * - Row
     - y (um)
     - VDD in columns
     - VSS in columns
   * - 0, 2, 4
     - 14.48, 114.48, 214.48
     - 0, 2, 4 ... 16
     - 1, 3, 5 ... 15
   * - 1, 3
     - 64.48, 164.48
     - 1, 3, 5 ... 15
     - 0, 2, 4 ... 16

That gives 43 VDD and 42 VSS bumps. Each bump lands on the M9 straps of its rail under its
pad, 116 VDD and 111 VSS feed points in all. The power grid stage writes them out, and
``scripts/bump_sources.py`` turns them into the source list of the top's sign-off settings
(``signoff/zvc_top_bumps.toml``), which ``make check-bump-sources`` compares with the
layout. The IR analysis feeds the grid at those points only, with no ring or edge
connection, so the package must deliver the supply at these bumps.

IR drop
-------

The limit is 3% of the supply on each rail at 1.25 times peak power, which is 2.4% at
peak. The slice is allowed 0.5% and the top 1.9%, as derived in the plan, section IR drop.

.. list-table:: Static IR drop, percent of the supply
   :header-rows: 1

   * - Level
     - Mode
     - Allowance
     - Measured
     - Run
   * - slice
     - func
     - 0.5
     - 0.280 (VDD), 0.267 (VSS)
     - closing-1
   * - slice
     - shift
     - 0.5
     - 0.078 (VDD), 0.060 (VSS)
     - closing-1
   * - top
     - func
     - 1.9
     - 1.52 (VDD), 1.37 (VSS)
     - closing-1
   * - top
     - shift
     - 1.9
     - 0.40 (VDD), 0.36 (VSS)
     - closing-1

Each figure is sign-off's static drop on the named run's layout, in the whole run of each
configuration. The top's figures count each slice at the power that its
configuration states, not at its own drop, which comes on top of them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Drives
   * - ``clk_core``
     - 833 ps
     - func
     - the top's core domain and, through one mux each, the four slices
   * - ``clk_cfg``
     - 10 ns, asynchronous to ``clk_core``
     - func
     - the register port pins
   * - ``scan_clk_top``
     - 4 ns, rising at 0
     - shift, capture
     - the top's core and configuration domains
   * - ``scan_clk_s0`` to ``scan_clk_s3``
     - 4 ns, rising at 0.8, 1.6, 2.4 and 3.2 ns in shift
     - shift, capture
     - slice 0 to 3

The block has no divider or PLL of its own. Each domain has a clock mux selected by
``scan_mode``. The muxes have no glitch protection, so ``scan_mode`` must change only while
the clocks on both of their inputs are stopped.

Insertion delays were measured with ``scripts/clock_insertion.tcl``, run in the router's
timer once for each level, mode and corner, on the ECO database and the final extraction
of the layouts of run closing-1. Each clock pin is taken at the arrival
of the rising edge, midway between early and late with the 5% derates, less the edge's
time in the waveform. A slice register is clocked at the arrival at its slice's ``clk``
pin plus the slice's own delay.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - slice
     - func
     - ``clk_core`` (port ``clk``)
     - 16,002 registers
     - 313.9 / 321.7 / 331.5
     - 159.8 / 166.1 / 174.3
   * - slice
     - func
     - ``clk_core`` (port ``clk``)
     - 4 SRAMs
     - 330.3 / 333.3 / 336.3
     - 168.7 / 172.1 / 175.7
   * - slice
     - shift
     - ``scan_clk`` (port ``clk``)
     - 16,002 registers
     - 313.9 / 321.7 / 331.5
     - 159.8 / 166.1 / 174.3
   * - top
     - func
     - ``clk_core``
     - 3,527 registers
     - 627.0 / 630.7 / 636.2
     - 339.9 / 344.1 / 348.8
   * - top
     - func
     - ``clk_core``
     - 8 table banks
     - 636.8 / 639.4 / 642.8
     - 345.2 / 348.2 / 350.4
   * - top
     - func
     - ``clk_core``
     - 4 slice ``clk`` pins
     - 342.8 / 349.5 / 353.6
     - 188.9 / 193.5 / 197.4
   * - top
     - func
     - ``clk_cfg``
     - 77 registers
     - 302.4 / 305.3 / 307.1
     - 156.6 / 160.2 / 163.1
   * - top
     - shift
     - ``scan_clk_top``
     - 3,604 registers
     - 363.5 / 372.3 / 378.0
     - 185.8 / 195.6 / 200.6
   * - top
     - shift
     - ``scan_clk_top``
     - 8 table banks
     - 378.6 / 381.2 / 384.6
     - 196.9 / 199.9 / 202.1
   * - top
     - shift
     - ``scan_clk_s0``
     - ``u_slice0/clk``
     - 276.3
     - 144.5
   * - top
     - shift
     - ``scan_clk_s1``
     - ``u_slice1/clk``
     - 143.6
     - 79.8
   * - top
     - shift
     - ``scan_clk_s2``
     - ``u_slice2/clk``
     - 192.9
     - 98.8
   * - top
     - shift
     - ``scan_clk_s3``
     - ``u_slice3/clk``
     - 325.0
     - 166.6

The slice has one clock port and one tree, so its shift figures are those of func. Its
SRAMs hang on the register tree and are clocked a little after its registers. At the top in
func, a slice register sees ``clk_core`` on average 349.5 + 321.7 = 671.2 ps after the port
at SS, against 630.7 ps at the top's own registers, and 359.6 against 344.1 ps at FF. In
shift each slice's delay adds to the arrival at its ``clk`` pin in the same way.

Resets
------

Both resets are low active and may be asserted at any time. Each passes a two-flop
synchronizer on its own clock, for assertion as well as release, so a domain enters and
leaves reset only on its own edges. The sequence after power-up:

#. Start ``clk_core`` and ``clk_cfg`` with ``scan_mode`` at 0. A domain whose clock is
   stopped does not take its reset.
#. Drive ``rst_core_n`` and ``rst_cfg_n`` low, in either order, for at least three rising
   edges of their own clocks, so that the synchronizer takes the reset even when the pin
   falls close to the first edge. A reset is taken at the second edge after its pin falls,
   and the domain's flops are reset at the next.
#. Release the pins in either order. A domain leaves reset at the second edge after its
   pin rises.
#. After the core domain leaves reset the table is initialized to RAW in 256 ``clk_core``
   cycles (STATUS.INIT_BUSY). A register access in that time completes after it.
#. Write the four BASE registers, then CTRL.ENABLE.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - The four slices, the table, the register file and BIST return to reset. Everything
       in flight is discarded, and the table is initialized after the release, so every
       line reads as RAW. The slices stay disabled until ENABLE is written. A register
       access pending at the reset is performed after the initialization, and one
       performed just before it may be performed a second time. ``reg_ack`` stays high
       until ``reg_req`` falls.
   * - ``rst_cfg_n``
     - ``reg_ack`` goes low at the edge at which the reset is taken and ``reg_rdata`` one
       edge later. An access in progress may or may not be performed, so the requester
       must start it again. The core domain keeps its state.

``rst_core_n`` is also the ARESETn of the four AXI4 interfaces. Because assertion is
synchronized, the block's AXI ``valid`` outputs can stay high for up to three ``clk_core``
edges after the pin falls, while the subordinates are already in reset. The subordinates
must ignore ``valid`` during their own reset, as they do when they hold ``ready`` low.
Taking ARESETn from a register of the chip's own, two edges after ``rst_core_n``, removes
the overlap.

While ``scan_mode`` is 1 both synchronizers are bypassed, and the tester drives the resets
directly. A domain's ``ready`` and ``valid`` outputs are then low after the first pulse of
its scan clock, and ``reg_ack`` follows ``rst_cfg_n`` at once.

Software sequences
------------------

- A table clear or BIST waits until every slice is idle, so the NPU must keep taking load
  data. After either, every line reads as RAW.
- After moving a BASE, clear the table or store every line again.

Memory BIST
-----------

BIST runs March C- on all 24 SRAMs, the eight table banks and the four sector macros of
each slice, and initializes the table afterwards. The sequence:

#. Write CTRL with BIST_START (bit 9) set and ENABLE as wanted. From then on the request
   acts as a disable of every slice.
#. Keep the NPU streams and the AXI4 subordinates running until the slices have drained.
   The march starts once all four slices have been idle and the table empty for 16
   cycles.
#. The march takes 2,560 ``clk_core`` cycles (six elements over 256 addresses, of which
   the slices' 64-word macros take the commands below 64), then 10 cycles until the
   slices' fail bits are final. The table initialization adds 256 cycles, about 2.4 us in
   all at 1.2 GHz.
#. Poll CTRL until BIST_START reads 0, or STATUS until BIST_DONE is 1. Register accesses
   wait while the table is initialized.
#. Read BIST_FAIL. Zero is a pass.

A request of BIST or of a table clear while either is pending or running is ignored. If
both bits are written in one access, BIST is taken.

.. list-table:: BIST registers
   :header-rows: 1

   * - Register
     - Offset
     - Bits
     - Meaning
   * - CTRL
     - ``0x00``
     - [9] BIST_START
     - write 1 to request BIST; reads 1 until BIST and the table initialization have ended
   * - STATUS
     - ``0x04``
     - [9] BIST_BUSY
     - 1 while the march runs
   * - STATUS
     - ``0x04``
     - [10] BIST_DONE
     - set when BIST and the initialization after it have ended, cleared when BIST starts
   * - BIST_FAIL
     - ``0x08``
     - [7:0]
     - bit b set when table bank b failed
   * - BIST_FAIL
     - ``0x08``
     - [8+4s+k]
     - set when sector macro k of slice s failed; every bit is cleared when BIST starts

The full register map is in the interface specification, section Register port.

AXI4
----

- Only the signals listed in the interface specification are present. The subordinate
  ties AxLOCK, AxCACHE, AxPROT and AxQOS as stated there.
- AWID, AWSIZE, AWBURST, ARSIZE and ARBURST are constants driven by the top.
- BID must be 0, and reads of one ID must return their beats in order.
- Each slice's region is 1 MiB from its BASE, which is 128-byte aligned. Regions of
  different slices must not overlap.

Test
----

- ``scan_mode`` is held at 1 for the whole test. The five scan clocks come from the
  chip's test clock controller, which makes the stagger of 0, 0.8, 1.6, 2.4 and 3.2 ns
  in shift.
- Each capture pulses one level's scan clock alone, and one scan period without pulses
  comes before and after each capture pulse. ``scan_en`` changes only in those periods.
- The flow writes each level's scan chain description (chain, length, ports, order,
  clock phase) beside its layout. Every flop of ASAP7's scan cell feeds its inverted
  output to the next, so a chain inverts at every flop.

Hand-off views
--------------

``make handoff`` writes each level's views to ``build/LEVEL/handoff/`` from the database
of its ECO stage.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``. The slice's blocks M1 to M6 and leaves the M6 bands open.
   * - Functional timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, with propagated
       clocks, so the slice's views carry its insertion delay
   * - Test-mode timing
     - ``LEVEL_MODE_CORNER.lib`` for shift and capture at slow, typical and fast. The top's
       read the slices' views of the same mode and corner.
   * - Netlist
     - ``LEVEL.v``, without fill, decap or tap cells
   * - Parasitics
     - ``LEVEL.spef`` and ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, written by the timer
       with a reference register and plain numbers in place of the mean-arrival
       references
   * - Scan chains
     - ``LEVEL_scan.def`` (SCANCHAINS, with the slices' chains as one element each at the
       top) and ``LEVEL_scan_chains.txt`` (ports, length, order, clock and phase)

Each timing view is written in a session of its own at one corner, because with several
corners loaded every view takes the slow clock-to-output. ``make check-handoff`` reads
every view back once: the abstract against each timing view (pin names and directions),
each timing view alone in the timer, the GDS outline against the abstract, each SPEF on the
netlist with every net that has a wire annotated, and each mode's SDC on the netlist.
In run closing-1, ``make handoff`` and ``make check-handoff`` from a clean checkout wrote
every view of both levels and read each back, 52 checks in all, with no failure. Nets with
no wire have nothing to annotate and are counted apart: in the slice, 2 outputs without a net
and 17 nets without a load, among them the input ports that drive nothing inside it
(``axi_bid``, ``cfg_base[6:0]`` and ``npu_st_last``); at the top, 2 nets without a load.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's SRAMs (``fakeram7_64x256`` in the slice, ``fakeram_256x64`` at the top) have
  a typical timing view only, which is read at every corner with a 10% derate in place of
  5%. Every arc through an SRAM in the slow and fast views is therefore an estimate.
- The top's timing views, functional and test-mode, leave out its path exceptions, so
  they are tighter than the top itself. In capture these are the hold cuts between the
  levels' scan clocks.
- The kit's extraction rules hold one RC set, so the SPEF of each corner is a copy of the
  one final extraction.
- The SRAMs have no layout in the kit, and they are empty cells in both GDS files. The
  chip's GDS must bring their layout in, or its checks must treat them as black boxes.
