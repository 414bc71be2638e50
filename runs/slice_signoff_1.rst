First whole sign-off of the slice
=================================

The slice went from placement through the clock tree, routing and the final stage in
about 80 s, and we ran the whole sign-off on that layout (95 minutes on a shared
machine). The layout came from the netlist synthesized from the RTL of ``b35e45a``,
before the bitmap and nibble selects were rewritten in ``bc0364f``. The router left four
markers, so the final database was written by hand from the routed one. Verdict: SIGNOFF FAIL, with 22 checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +24.2 ps
   * - hold slack, worst of every mode at FF
     - +8.1 ps
   * - clock skew, port skew (limit 41.65 ps)
     - 29.9 ps, 18.8 ps
   * - clock slew at the typical corner (limit 60 ps)
     - 48.9 ps
   * - hold cells
     - 3,008, 1.8% of cell area
   * - power, workload at 833 ps
     - 58.1 mW (13.7 mW in the four macros)
   * - IR drop, VDD and VSS (limit 0.5%)
     - 1.22%, 1.18%
   * - router markers
     - 4
   * - DRC markers beyond a stock block's
     - 0

Failing lines and their causes:

::

   FAIL  routing  rules/Metal_Spacing/M4: 3, rules/Short/M4: 1, all at y = 61.92 um
   FAIL  ir       drop/VDD: 1.2237 % (at most 0.5), 7.71 mV at (74.655, 1.35)
   FAIL  gatesim  synth/test=shift, final/test=shift
   ERROR coverage run test=shift: ERROR reg_ack 0 reg_rdata 0000000f after reset pulses
   ERROR mutants  with no mutant on, test=workload does not pass on the RTL as Yosys reads it
   ERROR record   runs/signoff.csv has no row for zvc_slice

- routing: each upper ROB macro sits directly on the lower one, and its ``rd_out[0]`` pin
  on M4 is 48 nm above the lower macro's M4 obstruction, where 72 nm is needed. Raising
  the upper macros by two M4 pitches routed clean in a trial.
- ir: 2,753 of the 2,779 pins over 0.5% lie under the south M6 band (0 to 8.7 um), which
  has no M6 straps and is fed from one side through M5.
- gatesim and coverage: the shift run checks state from before the shift, which a
  scan-stitched netlist does not keep, and its reset check depends on the order of
  zero-delay clock events.
- mutants: the front-end mismatch recorded under "RTL read differently by the sign-off
  front end", fixed after this layout was built.
- record: no figures recorded yet, because the run is not clean.

Timing, clocks, electrical, crossings, equivalence with the synthesized netlist and with
the RTL, structure, DRC and LVS passed on this layout.
