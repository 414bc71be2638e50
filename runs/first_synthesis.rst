First synthesis of the slice
============================

We synthesized the full slice at both widths of the compactor and expander, with the
functional constraints at 833 ps and the SS libraries, to choose ``LANES``. Slack is the
synthesis estimate with ideal clocks and wires by fan-out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - WNS (ps)
   * - 32
     - 74,073
     - 18,782
     - 16,984
     - -190
   * - 16
     - 64,145
     - 17,878
     - 15,820
     - -149

Both are far above the planned 24,000 cells. About 17,000 cells at 32 lanes are the
multiplexers in front of enable flops, one for each bit of the wide data registers
(write queue, holding buffers, line and output registers), and about 5,300 registers are
in the datapaths, whose line registers do not shrink with ``LANES``. Sixteen lanes is the
value nearest 24,000 cells, so ``LANES`` was set to 16, and the throughput goal becomes
one line every four cycles in each direction.

The top synthesized to 22,058 cells (3,596 registers) with the slice as a black box,
against 14,000 planned. The eight port queues of the table take about 11,800 of them.

Open after this run: the register count of the slice, clock gating of the wide
registers, and the paths over 833 ps (store input through zero detect, reorder buffer
data into the expander masks, reset gating of the handshake outputs).
