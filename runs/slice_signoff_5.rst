Slice sign-off 5
================

The fifth whole sign-off of the slice ran on slice-pass-5, the layout whose NPU and AXI4 input
budgets take the top's clock tree into account (flow of ``8dbb0f9``, which the later flow
rebuilds byte for byte, RTL of ``957242c``). It read SIGNOFF PASS in 118 minutes at ``-j 6``
beside the flow's runs, and its figures are recorded in ``runs/signoff.csv``.

::

    SIGNOFF PASS zvc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.015988 ns (at least 0), axi_rdata[197] to u_rob_control.wr_data[197]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk_core pass 0.0087739 ns (at most 0.04165), 0 of 3260 port registers over
    ir drop/VDD pass 0.28016 % (at most 0.5), 1.77 mV at rebuffer6422 (37.557, 61.83)
    power total pass 58.79 mW on the run test=workload, mode func, corner SS

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (layout of ``38068d8``)
     - signoff-5 (slice-pass-5)
   * - Setup, func, SS
     - +33.9 ps
     - +16.0 ps
   * - Hold, worst corner
     - +10.5 ps
     - +1.3 ps (func, FF)
   * - Cell area
     - 10,915 um2
     - 10,989 um2
   * - Power, workload
     - 58.65 mW
     - 58.79 mW
   * - IR drop, func
     - 0.30%
     - 0.28% on VDD, 0.27% on VSS
   * - Port registers from their mean arrival
     - 11.3 ps
     - 8.8 ps (limit 41.65 ps)

The setup and hold figures fell because the inputs now take 30 ps more and 20 ps less: the
worst setup path is an AXI4 input into the ROB's write data, with the hold delay that the
tighter hold budget put on it. The flow's ECO stage, on the same extraction, read +16.1 ps and
+1.8 ps.

The shift variant ran its power and IR checks only (run slice-shift-ir-5, ``--only power,ir``):
15.67 mW and 0.078% on VDD, 0.060% on VSS. It has not run whole on this layout.
