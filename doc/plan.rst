Kuching-ZVC plan
================

Kuching-ZVC compresses BF16 activation lines between the NPU and one HBM3E stack. A line
of 64 values is stored as a 64-bit nonzero bitmap and its nonzero values, padded to
32-byte sectors, so that sparse activations cost fewer memory beats. The block holds
four codec slices, one for each HBM3E channel, and a top with the offset table that
records the size of every line, the register port, memory BIST, clocking and test
control. It is built in ASAP7 at 1.2 GHz. The slice is hardened once and placed four
times.

What is seen at the ports and registers, including the line format, the size codes, the
ordering rules and the behaviour under reset, BIST and errors, is specified in the
interface specification. The units and the signals between them are in the
microarchitecture note. This plan adds the levels, clocking, floorplan and budgets, and
derives the sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - slice
     - ``zvc_slice``
     - ``u_slice0`` to ``u_slice3``
     - compactor, sector packer, AXI4 manager, store tracker, reorder buffer on four
       ``fakeram7_64x256``, aligner and expander
   * - top
     - ``zvc_top``
     - the delivered block
     - offset table on eight ``fakeram_256x64``, crossbar, register port and file, BIST,
       clock muxes, reset synchronizers

The width of the compactor and expander is ``LANES`` in ``zvc_pkg``, 32 or 16 BF16
values a cycle. The first synthesis of the slice (run synth-1) gave 74,073 cells at 32
lanes and 64,145 at 16, and ``LANES`` is 16, the smaller slice. The sizes of the full
design at 16 lanes are derived below.

Throughput
~~~~~~~~~~

A slice moves ``LANES`` values a cycle in each direction, so a line takes 64 / ``LANES``
cycles: two at 32 lanes (500 lines per kcycle) and four at 16 (250). One line every two
cycles is 64 bytes a cycle, the rate of one HBM3E channel (64 bits at 9.6 Gb/s against
1.2 GHz), so at 16 lanes a slice serves half a channel's peak rate. The goal is 99.5% of
``LANES`` / 64 lines a cycle on the lowest of the eight streams over a steady-state
window.

Pipelines
~~~~~~~~~

Store path, one half-line beat a cycle:

#. port register and admission (tracker search)
#. zero detect and prefix sum of the nonzero flags
#. compactor, a log shifter that moves each nonzero value down by the zeros below it
#. line assembly, the second half's values shifted up by the first half's count
#. sector packer: bitmap, padding, size code, one or two W beats with strobes
#. AW and W, table update, release on acknowledgement and write response

Load path:

#. port register and admission (tracker and reorder buffer search), slot allocation in
   request order
#. table lookup, then AR for one or two beats (none for a ZERO line)
#. R beats into the holding buffer of their macro pair, written in write cycles
#. at the head, once complete: head read of the macros that hold the line, in a read
   cycle
#. sector aligner and expander, output register, two beats to the NPU

The load latency budget of the microarchitecture note gives 11 cycles from the first R
beat to the first beat out.

Top:

- crossbar: a queue for each of the eight slice ports, round-robin at each bank, issue
  past a head that waits for a busy bank
- bank pipeline: arbitrate, read, merge with forwarding of the pending write-back word,
  write back
- register port registered on ``clk_cfg`` at its pins, request and acknowledge crossing
  by two-flop synchronizers, address and data as held, qualified data
- March C- BIST for all 24 macros, table initialization after reset, clear and BIST

Sizes derived
-------------

Latency covered
~~~~~~~~~~~~~~~

At full rate and 32 lanes a new load is admitted every two cycles, so a reorder buffer
slot comes round again after 64 x 2 = 128 cycles. A slot is held from admission to
delivery: about 8 cycles of admission, lookup and AR, the AXI read latency, and about 18
cycles from the first R beat until the second beat has left. The read latency that keeps
full rate is therefore about 128 - 26 = 102 cycles, and we state 100. At 16 lanes a slot
comes round after 256 cycles, which leaves about 230, and we state 200.

A store holds its tracker entry from admission to release. With 32 entries and one store
every two cycles an entry comes round after 64 cycles. The store spends about 12 cycles
in the datapath and the W path and 2 cycles on release, so the write latency from the
last W beat to B that keeps full rate is about 50 cycles, and we state 40. At 16 lanes an
entry comes round after 128 cycles, and we state 100.

The testbench's memory model runs inside these latencies in the workload and outside
them in the back-pressure run.

Table load
~~~~~~~~~~

Each slice sends one update (two bank cycles) and one lookup (one bank cycle) every two
cycles, 1.5 bank cycles a cycle. Four slices ask 6 of the 8 bank cycles, so the banks are
75% busy at full rate. The offset of 2s in the bank index spreads slices that run in
step.

Cells and registers
~~~~~~~~~~~~~~~~~~~

The first estimate, made before the RTL, was 24,000 cells a slice and 14,000 at the top,
and it is kept here only as history.

The plan's sizes are those that the full design measures at 16 lanes. The synthesis rows
count the netlist that the layout starts from. Those of slice-pass-5 and top-pass-4 leave
out the macros (the slice's four SRAMs, the top's eight banks and four slices), and the
first synthesis is given as recorded. The placed rows are sign-off's count and cell area
after the scan swap, the clock tree, taps and every repair.

.. list-table:: Cells and registers at 16 lanes
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Registers
     - Cell area (um2)
     - Run
   * - Slice
     - first synthesis
     - 64,145
     - 17,878
     -
     - synth-1
   * - Slice
     - synthesis
     - 58,407
     - 16,002
     - 8,809
     - slice-pass-5
   * - Slice
     - placed and repaired
     - 71,428
     -
     - 10,989
     - closing-1
   * - Top
     - first synthesis
     - 22,058
     - 3,596
     -
     - synth-1
   * - Top
     - synthesis
     - 21,417
     - 3,604
     - 2,780
     - top-pass-4
   * - Top
     - placed and repaired
     - 38,558
     -
     - 4,369
     - closing-1

Registers take the largest share of the cell area at both levels, 4,666 of 8,809 um2 in the
slice and 1,051 of 2,780 um2 at the top. The slice's registers are spread over its units as
below (synthesis of slice-pass-5). At the top, the table holds 2,912 of the 3,604 (the
eight port queues and the bank pipelines), the register file 510, the register port 118,
BIST 60 and the reset synchronizers 4 (synthesis of top-pass-4).

.. list-table:: Slice registers by unit (slice-pass-5)
   :header-rows: 1

   * - Unit
     - Instance
     - Registers
   * - write queue
     - ``u_write_queue``
     - 3,807
   * - reorder buffer, holding buffers
     - ``u_rob``
     - 3,209
   * - store datapath
     - ``u_store_datapath``
     - 2,305
   * - load datapath
     - ``u_load_datapath``
     - 2,202
   * - reorder buffer control
     - ``u_rob_control``
     - 2,044
   * - store port
     - ``u_store_port``
     - 1,043
   * - store tracker
     - ``u_tracker``
     - 789
   * - output register
     - ``u_output``
     - 536
   * - admission
     - ``u_admit``
     - 65
   * - slice top
     - ``zvc_slice``
     - 2

Most of the other cells follow from the registers. The kit's flop has an inverted output
only, so 12,536 of the slice's 42,405 other cells are inverters behind a register, and
8,849 are AO32 gates that take their register's own output back, the select between the
held and the new value of an enabled bit. The first synthesis found the same select, about
17,000 cells at 32 lanes (synth-1). The remaining 21,020 are the logic of the datapaths and
their control. At the top, 3,292 of its 17,813 other cells are inverters behind a register
and 1,455 are enable selects (top-pass-4). In the first synthesis the eight port queues of
the table took about 11,800 of the top's cells (synth-1).

Slice outline
~~~~~~~~~~~~~

The floorplan stage sizes the slice from its synthesized netlist, with every flop counted
at the size of its scan twin. In slice-pass-5 that is 9,975.5 um2 of cells, and the four
ROB macros add 4 x 33.25 x 46.8 = 6,224.4 um2. At 46% the core needs
(9,975.5 + 6,224.4) / 0.46 = 35,217 um2. With a margin of 1.08 um on each side and a die
1.2 times as tall as it is wide, rounded to the sites and rows, the die is 173.286 um by
207.9 um (36,026 um2) and its core 171.126 um by 205.74 um (35,207 um2). After placement
and repair sign-off counts 10,989 um2 of cells and 49.16% utilization (closing-1).

Top outline
~~~~~~~~~~~

The top is one slice high plus two edge strips, and it is four slices, the table column,
the four channels between them and two side strips wide. Strips and channels are set to
10.8 um, and rounding each edge to the 2.16 um grid of the rows and of the M4 and M5 tracks
leaves them between 10.26 and 10.82 um. The table column holds two stacks of four
``fakeram_256x64`` (16.72 um wide, each with a 1 um halo) and, between the stacks, the
top's own cells at 50% over the slice's height. In top-pass-4 these are 3,042.5 um2, which
take 29.3 um, so the column is 64.8 um wide. The die is 820.8 um by 228.96 um
(187,930 um2). After placement and repair sign-off counts 4,369 um2 of the top's own cells
(closing-1).

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

Both outlines were frozen with the RTL at ``37e0fbb``. The floorplan stage derives them
from the synthesized netlists as above, and the floorplans of slice-pass-5 and top-pass-4
give the same dies.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (scan flops counted)
     - Macros
     - Die
     - Die area
     - Utilization at the floorplan
   * - Slice
     - 9,975.5 um2 (slice-pass-5)
     - 6,224 um2 (four ``fakeram7_64x256``)
     - 173.286 x 207.9 um (1.2:1)
     - 36,026 um2
     - 46% of the core
   * - Top
     - 3,042.5 um2 (top-pass-4)
     - 8 ``fakeram_256x64`` and 4 slices
     - 820.8 x 228.96 um
     - 187,930 um2
     - 50% of the table column's free area

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Modes
   * - ``clk_core``
     - ``clk_core`` (slice: ``clk``)
     - 833 ps
     - func
   * - ``clk_cfg``
     - ``clk_cfg``
     - 10 ns, asynchronous
     - func
   * - ``scan_clk_top``
     - ``scan_clk_top``
     - 4 ns, rising at 0
     - shift, capture
   * - ``scan_clk_s0`` to ``scan_clk_s3``
     - same names
     - 4 ns, rising at 0.8, 1.6, 2.4, 3.2 ns in shift, at 0 in capture
     - shift, capture
   * - ``scan_clk`` (slice level)
     - ``clk``
     - 4 ns
     - shift, capture

Each clock domain of the top has a clock mux behind a wrapper that selects ``clk_core``
or ``clk_cfg`` in func and its level's scan clock while ``scan_mode`` is 1. The stagger
of the scan clocks is made outside the block by the chip's test clock controller, and no
mux or divider inside shifts a phase. In shift the top switches at 0 ns and each slice
0.8 ns after the one before, so no two levels switch together on the package. In
capture only one level is pulsed at a time.

Both resets are synchronized on assertion and release by two flops on their own clock.
``scan_mode`` selects the raw pin instead, so the tester controls reset in test. Every
flop but the synchronizers' is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset.

Budgets
-------

Timing
~~~~~~

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% OCV on cells and
nets and 10% on the typical-only SRAM views, and with 25 ps of setup and 8 ps of hold
uncertainty in every mode. Outside the block, the NPU streams take 375 ps, the AXI4
ports 420 ps, the register port 40% of ``clk_cfg`` and the test ports 40% of the scan
period, each counted from the mean clock arrival at the port registers. The slice's port
budgets are the top's less the top's port buffer and channel wire, and are derived with
the constraints. ``clk_core`` skew is at most 100 ps across the hierarchy, and registers
on port paths sit within 5% of the period of their mean arrival.

The slice's budgets are the top's, plus the top's port buffer and channel wire (a
BUFx2 measured at 36 ps at SS with 3 fF, taken as 40 ps) and 20 ps for the difference in
clock arrival between the levels. At FF the same buffer is about 17 ps, which leaves a
hold budget of -5 ps after the offset.

A top input that reaches a slice register is timed against both clock trees, the top's up to
the slice's clock pin (464 ps at SS and 261 ps at FF in top-pass-4) and the slice's, and its
delay counts from a register at the top, so the 5%
derates act on both trees with no credit for their common part. At the top that took about
40 ps more at SS than the slice's own analysis, and some 20 ps more hold at FF. The NPU and
AXI4 inputs of the slice therefore take 30 ps more and 20 ps less than the sum above, which
leaves the top 10 ps of its wire for setup. With the plain sum, the top had to put hold delay
ahead of ``npu0_st_valid``, which then missed setup on the slice's long path behind it (run
top-pass-3). The register and table ports come from top registers, whose clock shares the
tree's root with the slice's, and keep the plain sum.

.. list-table:: Slice port budgets (ps, outside the slice)
   :header-rows: 1

   * - Ports
     - Top budget
     - Buffer and wire
     - Level offset
     - Slice setup budget
     - Slice hold budget
   * - ``npu_*``
     - 375
     - 40
     - 20
     - 465 (435 and 30 for the top's tree)
     - -25
   * - ``axi_*``
     - 420
     - 40
     - 20
     - 510 (480 and 30 for the top's tree)
     - -25
   * - ``tbl_*``, ``cfg_*``, ``bist_*``
     - one cycle shared
     -
     -
     - 433 (the slice keeps 375, the top 400)
     - -5
   * - ``rst_n``
     - from the top's synchronizer
     -
     -
     - 250
     - -5
   * - ``scan_*`` in func
     - 334 (40% of 833)
     - 40
     - 20
     - 394
     - -5
   * - every port in shift and capture
     - 1600 (40% of 4 ns)
     - 40
     - 20
     - 1660
     - -5

Functional paths between levels would also be timed in shift against staggered edges
800 ps apart, since the scan flop's D setup arc has no condition. They end on functional
inputs that the scan flops ignore while ``scan_en`` is high, so the shift constraints bound
them by one scan period without clock latencies, and hold between levels stays timed. The
split above also keeps 800 ps for them: the slice uses 375 ps and the top 400 ps of each
shared path.

IR drop
~~~~~~~

The limit is 3% a rail at 1.25 times peak power, which is 2.4% at peak. The top's drop
from bumps on a thin M9 is the larger part, so the slice gets 0.5% and the top 1.9%.
VDD and VSS bumps alternate on one 50 um grid, so bumps of one rail are 70.7 um apart and
each feeds 5,000 um2. The top's M7 to M9 straps are sized for that spacing, and each
bump is a set of source points on the straps under its pad.

The requirement counts 4 mW for each ``fakeram7_64x256`` and 2.5 mW for each
``fakeram_256x64`` at full rate, and 0.2 mW each in shift. Each macro's Liberty power in
each mode is compared with these figures and only a shortfall is added as macro power,
so that no macro is counted twice. Both macros have the same Liberty power: 1.345 pJ at
each clock edge and 128.9 uW of leakage. Neither clock is gated, so each macro takes about
3.4 mW at 1.2 GHz and 0.8 mW at the 250 MHz scan clock.

.. list-table::
   :header-rows: 1

   * - Macro
     - Mode
     - Requirement
     - Liberty
     - Added
   * - ``fakeram7_64x256``
     - func
     - 4 mW
     - 3.4 mW
     - 0.6 mW
   * - ``fakeram7_64x256``
     - shift
     - 0.2 mW
     - 0.8 mW
     - none
   * - ``fakeram_256x64``
     - func
     - 2.5 mW
     - 3.4 mW
     - none
   * - ``fakeram_256x64``
     - shift
     - 0.2 mW
     - 0.8 mW
     - none

The slice's runs carry the ROB macros' shortfall, and the top counts each slice at the
power of the slice's own run in the same mode.

Cells
~~~~~

SLVT cells are at most 32% at each level and hold buffers under 10% of the cell area.
The 1,056 SRAM inputs of a slice each ask about 50 ps of hold, so the SRAM clock pins hang
on the register tree rather than a macro tree, and hold repair may use the kit's delay
cells.

The functional constraints cut the paths between ``clk_core`` and ``clk_cfg``, which are
asynchronous, so the functional hold repair does not see the scan links between the two
domains, which one scan clock drives in the test modes, nor the pins that the tester
drives. At the top a stage between the clock tree and routing times shift and capture at
FF and puts a delay cell ahead of each of the top's own endpoints within 25 ps of a hold
miss.

Floorplan
---------

Slice
~~~~~

- NPU streams on the north edge (M5), AXI4 on the south edge (M5), table,
  configuration, BIST, scan, ``clk`` and ``rst_n`` on the east edge (M4) above the
  macros.
- The ROB macros stand in two stacked pairs on the west and east edges, low in the
  slice with about 15 um below them. The west pair is mirrored so that every macro's
  pins face the central channel, where returned data comes in from the south.
- The north region keeps about 55 um for the compactor, aligner and expander, whose
  512-bit buses cross the slice's midline. The store path runs down the centre and the
  load path up it.
- One third of the slice's height of M6 is left to the top in narrow horizontal bands
  of about 9 um that stay off the macro rows. The slice's own wires and straps stay out
  of them.
- Power: M1 rails, M2 followpins, M5 and M6 straps, the M6 straps being the slice's
  power pins.

Top
~~~

- The four slices stand in one row: ``u_slice0`` and ``u_slice1`` in R0, the table
  column, ``u_slice2`` and ``u_slice3`` mirrored, so that every slice's east edge faces
  the centre.
- The table column holds the eight banks in two stacks of four, pins facing inward,
  with the crossbar, bank pipelines, register file, BIST, clock muxes and reset
  synchronizers between them.
- Register port pins on the west edge, with repeaters in the channels. Channels and
  edge strips are at most 12 um.
- ``rst_cfg_n`` stands on the west edge beside ``reg_ack``. In shift and capture
  ``scan_mode`` bypasses the configuration reset's synchronizer, and the reset, which
  forces ``reg_ack`` low, then runs from pin to pin within the fifth of the scan period
  that the two 40% port budgets leave. From the south edge of the table column it took
  990 ps at SS against 800. The bypass and the gate stand beside the two pins; the
  synchronizer's two flops stand together at the root of the configuration clock tree.
  ``rst_core_n`` and the other test and clock ports stay on the south edge of the table
  column.
- Each slice's scan pins sit on the north edge over the channel beside that slice, so
  that they meet the 40% budget of the scan period; from the table column they were up to
  300 um away.
- The top routes to M7. M8 and M9 carry power over the whole block from the bumps, in
  straps of 1.8 um at a 6 um pitch for each rail (the kit allows at most 2 um). At 1.6 um
  and a 10 um pitch the drop was 2.08% against 1.9%.

Verification
------------

- The reference model (``model/zvc_model.py``) gives the line format and the table
  mapping, and writes the line vectors of the formats run.
- Two Murphi models check the ordering messages and the bank pipeline (``make model``).
- One self-checking testbench of ``zvc_top`` serves both levels; the slice is tested
  where it stands as ``dut.u_slice0``. Its runs are listed in the design description.
- Sign-off is the ``signoff`` command at each level. Our own scripts check what it does
  not measure: outline, utilization, channels, M6 bands, pin sides, macro orientation,
  SLVT share, hold-buffer area, flat timing and skew across the hierarchy, chain balance
  and a shift simulation through every chain, and a four-state simulation in which no
  control output is unknown after reset.
