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
values a cycle. It was chosen from the first synthesis as the value whose slice comes
nearest 24,000 cells: 64,145 cells at 16 lanes against 74,073 at 32, so ``LANES`` is 16.
Both counts are far above the estimate. Most of the difference is in registers (about
18,000 bits: write queue, holding buffers, and the 512- and 1,024-bit stage registers of
both datapaths) and in the multiplexer in front of each enabled register bit.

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

Slice outline
~~~~~~~~~~~~~

The first estimate is 24,000 cells at about 0.15 um2, about 4,500 um2 with scan and
repair. The four ROB macros add 4 x 33.25 x 46.8 = 6,224 um2. At 46% utilization the
core is about 23,300 um2, 139 um wide by 167 um tall at 1.2:1. The outline is redone
from the synthesized netlist and frozen with the RTL. At 16 lanes the slice synthesizes
to 58,540 cells, 10,572 um2 of cells after placement, so the floorplan stage sizes the die
to 173.3 um by 207.9 um for 46% at the floorplan.

Top outline
~~~~~~~~~~~

Four slices of 139 um, three channels and one table column of about 90 um (two stacks of
four banks of 16.72 um with logic between), with channels and edge strips of at most
12 um, give a first estimate of about 700 um by 181 um. With the slice at its present
size the top is 820.8 um by 229.0 um.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage derives both outlines from the synthesized netlists, with every flop
counted at the size of its scan twin. The slice's core holds its cells and the four ROB
macros at 46% and is 1.2 times as tall as it is wide. The top's height is the slice's
plus the two edge strips, and its width is the four slices, three channels, two side
strips and the table column, which holds the eight banks and the top's own cells at 50%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (scan flops counted)
     - Macros
     - Die
     - Die area
     - Utilization at the floorplan
   * - Slice
     - 9,970 um2
     - 6,224 um2 (four ``fakeram7_64x256``)
     - 173.3 x 207.9 um (1.2:1)
     - 36,026 um2
     - 46% of the core
   * - Top
     - 3,037 um2
     - 8 ``fakeram_256x64`` and 4 slices
     - 820.8 x 229.0 um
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

A top input that reaches a slice register is timed against both clock trees, the top's of
some 400 ps and the slice's, and its delay counts from a register at the top, so the 5%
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
so that no macro is counted twice.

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
