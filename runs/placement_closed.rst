Placement closed at both levels
===============================

The second placement ran on the RTL of ``3f3a13d`` at 16 lanes, with the slice's
handshake outputs behind its own reset flop, the BIST inputs registered, the fixed AXI4
fields driven at the top, and the reset bypass built from kit cells. Slack is at SS in
func with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, first
     - Slice, second
     - Top, first
     - Top, second
   * - synthesis cells
     - 74,073
     - 58,540
     - 22,058
     - 21,424
   * - die (um)
     - 184.8 x 221.9
     - 173.3 x 207.9
     - 870.5 x 244.1
     - 820.8 x 229.0
   * - WNS (ps)
     - -157.7
     - +43.7
     - -459.8
     - +18.5
   * - TNS (ns)
     - -170.0
     - 0
     - -437.6
     - 0
   * - trial route overflow, first pass to final
     - 650 to 0
     - 340 to 0
     -
     - 7,749 to 0
   * - SLVT share
     - 6.6%
     - 3.3%
     - 5.3%
     - 3.5%

What changed in the flow:

- The scan-enable tree (16,000 flops at the slice) was the worst path once the RTL
  paths were fixed, at -59.5 ps. Synthesis and placement now cut setup from
  ``scan_en``; sign-off holds it by case analysis in every mode, so nothing is lost.
- Placement buffers the ports and repairs setup at the slow corner with a 10 ps margin.
- The slices' scan ports at the top were up to 300 um from their pins in the table
  column and missed the 334 ps budget by up to 253 ps. They now sit on the north edge
  over the channel beside each slice.

Worst paths left: at the top, a bank's arbitration over four slices' queues into its
SRAM address register (+18.5 ps, 17 cells), which is the first to fail once the clock
tree adds skew; at the slice, the reorder buffer's half-done flag and the store
datapath's value placement (+43.7 ps). Early sign-off ends with no failed item at either
level, the placed slice proves equivalent to its RTL, and CI passed in a clean clone in
18 min 46 s.

.. image:: place2_slice.png

.. image:: place2_top.png
