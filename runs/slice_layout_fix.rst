Macro spacing and south-band IR of the slice
============================================

Two layout items failed in the first whole sign-off of the slice. We changed the
floorplan and the power grid, rebuilt the slice through the final stage and GDS, and ran
the sign-off's layout checks (routing, ir, grid, placement, macros) on the result.

- Routing: each upper ROB macro sat directly on the lower one, and its ``rd_out[0]`` pin on
  M4 came 48 nm above the lower macro's M4 obstruction, where 72 nm is needed. The upper
  macros now stand two M4 pitches higher (62.016 to 108.816 um).
- IR: the south M6 band started at the die edge, so the cells under it were fed from one
  side through M5. It now lies between the first and third M6 strap pairs (2.236 to
  10.899 um). In a trial with the band moved alone, VDD still dropped about 0.96% at the
  north edge under the NPU input buffers, so the core M5 straps now stand 2.7 um apart
  instead of 5.4. The macro grid's halo had also cut the M5 strap beside the east stack,
  which left the rows there 5 um from a strap; its halo is now 0 in x.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - After the fix
   * - router markers (flow and sign-off)
     - 4 and 4
     - 0 and 0
   * - static IR drop, VDD
     - 1.22% (7.71 mV)
     - 0.27% (1.71 mV)
   * - static IR drop, VSS
     - 1.18%
     - 0.25% (1.58 mV)
   * - setup WNS after placement, flow
     -
     - +24.4 ps
   * - setup and hold WNS at final, flow
     - +33.7 and +8.7 ps
     - +32.9 and +11.3 ps

The M6 bands keep their rule: eight bands of 8.66 um, one third of the height, off the
macro rows, and the floorplan check passes.

Not rerun: a later rebuild (after a comment edit and a new synthesis) gave +22.4 ps of
setup and +8.4 ps of hold at final by the flow's own figures and passed the sign-off's
routing, grid, placement and macros checks, but its IR drop was only estimated (about
0.35% on VDD) and its sign-off timing was not run.
