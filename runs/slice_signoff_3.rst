Third whole sign-off of the slice
=================================

The slice was rebuilt by the flow of ``38068d8`` (RTL of ``37e0fbb``), which times the
slice's scan inputs again, and the whole sign-off ran with ``--record`` (run signoff-3,
``-j 6``, about 2 hours beside the top's runs). Every check passed. The verdict was
SIGNOFF FAIL for one reason only:

::

   FAIL  record  pending/*: nothing fails under the pending row zvc_slice:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared

The row has been removed and ``runs/signoff.csv`` committed. No whole run has shown
SIGNOFF PASS yet; the next whole run of the slice should.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup slack, func SS
     - -7.6 ps
     - +33.9 ps
   * - hold slack, worst of every mode (FF)
     - +6.4 ps
     - +10.5 ps
   * - clock skew, port skew (limit 41.65 ps)
     - 21.4 ps, 12.2 ps
     - 17.4 ps, 11.3 ps
   * - clock slew at the typical corner (limit 60 ps)
     - 27.2 ps
     - 26.1 ps
   * - power, workload at 833 ps
     - 58.2 mW
     - 58.7 mW (13.7 mW in the four macros)
   * - IR drop (limit 0.5%)
     - 0.30%
     - 0.30%
   * - gate simulation, every run on both netlists from four starts (BIST included)
     - pass
     - pass, 24 of 24
   * - mutants, coverage
     - 30 of 30, 18 of 20; 100%
     - 30 of 30, 18 of 20; 100%
   * - router markers, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0

The slice's shift-mode power and IR ran on the same layout with the shift workload at
4 ns (run slice-shift-ir): 15.6 mW and 0.08% of drop.
