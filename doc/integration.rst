Kuching-ZVC integration notes
=============================

These notes are for the chip team that places the block. Behaviour at the ports is in
the interface specification; sizes, budgets and the floorplan are in the plan.

Clocks and resets
-----------------

- ``clk_core`` (1.2 GHz) and ``clk_cfg`` (100 MHz) are independent. The block has no
  divider or PLL of its own.
- Each reset pin is synchronized on its own clock for assertion and release, so both
  pins may be driven asynchronously. The clock of a domain must run while its reset is
  asserted, or the reset is not taken.
- ``rst_core_n`` is also the ARESETn of the four AXI4 interfaces. Because assertion is
  synchronized, the block's AXI ``valid`` outputs can stay high for up to three
  ``clk_core`` edges after the pin falls, while the subordinates are already in reset.
  The subordinates must ignore ``valid`` during their own reset, as they do when they
  hold ``ready`` low. Taking ARESETn from a register of the chip's own, two edges after
  ``rst_core_n``, removes the overlap.

AXI4
----

- Only the signals listed in the interface specification are present. The subordinate
  ties AxLOCK, AxCACHE, AxPROT and AxQOS as stated there.
- AWID, AWSIZE, AWBURST, ARSIZE and ARBURST are constants driven by the top.
- BID must be 0, and reads of one ID must return their beats in order.
- Each slice's region is 1 MiB from its BASE, which is 128-byte aligned. Regions of
  different slices must not overlap.

Software sequences
------------------

- After a core reset, write the four BASE registers, then ENABLE. The table is
  initialized before the first register access completes.
- A table clear or BIST waits until every slice is idle, so the NPU must keep taking
  load data. After either, every line reads as RAW.
- After moving a BASE, clear the table or store every line again.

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

Physical
--------

- NPU streams on the north edge, AXI4 on the south edge, the register port and
  ``rst_cfg_n`` on the west edge, ``rst_cfg_n`` beside ``reg_ack``. Each slice's scan pins
  sit on the north edge over the channel beside it; ``rst_core_n``, the clocks and the
  other test ports sit on the south edge below the table column.
- In shift and capture ``rst_cfg_n`` reaches ``reg_ack`` through the reset
  synchronizer's bypass and the gate that forces ``reg_ack`` low, a path from pin to pin
  that the test-mode port budgets (40% of the scan period on each side) leave 800 ps for.
- The top's M8 and M9 power straps are 1.8 um wide at a 6 um pitch for each rail.
- The top routes signals up to M7. M8 and M9 carry power over the whole block.
- VDD and VSS bumps alternate on one 50 um grid. Only those bumps feed the grid.

Hand-off views
--------------

``make handoff`` writes each level's views to ``build/LEVEL/handoff/`` from the database
of its ECO stage.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``; the SRAMs are empty cells, as the kit gives them no layout
   * - Abstract
     - ``LEVEL.lef``; the slice's blocks M1 to M6 and opens the M6 bands
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, one corner a session,
       with propagated clocks, so the slice's views carry its insertion delay
   * - Netlist and parasitics
     - ``LEVEL.v`` (no fill, decap or tap cells), ``LEVEL.spef``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, written by the timer
       with numbers in place of the mean-arrival references
   * - Scan chains
     - ``LEVEL_scan.def`` (SCANCHAINS, with the slices' chains as one element each at
       the top) and ``LEVEL_scan_chains.txt`` (ports, length, order, clock and phase)

The top's timing views leave out its path exceptions, so they are tighter than the top
itself. The top is not yet signed off; the open items are in the README.
