Second whole sign-off of the slice
==================================

The slice was built from an empty build folder by the flow of ``fd2947b`` (RTL of
``37e0fbb``), through the clock tree, routing, the final stage and GDS, with the
hand-off views. We then ran the whole sign-off on it (run signoff-2, ``-j 6``, about
110 minutes beside the top's flow runs). Verdict: SIGNOFF FAIL, with 26 checks passing,
the record open and slack failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, func SS
     - +24.2 ps
     - -7.6 ps (3 of 33,043 endpoints)
   * - setup slack, func FF and TT
     -
     - +161.1 ps, +121.9 ps
   * - hold slack, worst of every mode
     - +8.1 ps
     - +6.4 ps (shift and capture, FF)
   * - clock skew, port skew (limit 41.65 ps)
     - 29.9 ps, 18.8 ps
     - 21.4 ps, 12.2 ps
   * - clock slew at the typical corner (limit 60 ps)
     - 48.9 ps
     - 27.2 ps
   * - power, workload at 833 ps
     - 58.1 mW
     - 58.2 mW (13.7 mW in the four macros)
   * - IR drop (limit 0.5%)
     - 1.22%
     - 0.30%
   * - router markers, DRC markers beyond a stock block's
     - 4, 0
     - 0, 0
   * - utilization, wire length
     -
     - 49.0%, 605,031 um

Failing line:

::

   FAIL  slack  setup/func/SS: -0.00758 ns (at least 0), scan_in[6] to
                u_write_queue.axi_wstrb[27]$_SDFFE_PP1P_/SI; 3 of 33043 endpoints miss
   OPEN  record runs/signoff.csv has no row for zvc_slice

Cause: while closing the top we had cut setup from every scan input in the flow's own
constraints, for the top's chains that start on a ``clk_cfg`` flop. The kit's scan flop
checks SI whatever SE is, so sign-off times the scan inputs of the slice's chain heads in
the functional mode against their 394 ps budget, and with the cut the flow no longer
repaired them. The cut now stands only in the top's functional constraints, and only
into ``clk_cfg`` flops (``1f8eac8``). The next flow run closed the slice at +35.7 ps on
extracted wires.

Every other failure of signoff-1 stayed fixed: routing, IR, the shift run in gate
simulation, coverage and the mutants all passed. The mutants left two survivors in
control logic (18 of 20), both listed in ``signoff/pending``.
