Top sign-off on top-pass-4 and top-pass-5
=========================================

Only one whole sign-off runs at a time, and the slice's (signoff-5) took the first two hours,
so the top's checks on top-pass-4 ran as two partial runs on the same layout, whose constraints
and settings did not change between their starts (``879bba0`` and ``c78fd1d``): the timing audits
alone (run top-audits-6, ``--only clocks,sdc,constrained,exceptions``,
started beside the slice's run) and every other check (run top-checks-6, started when signoff-5
had ended). The shift variant ran its power and IR checks (run top-shift-ir-6). Neither part is
a whole run, and none of them was recorded.

top-pass-4
----------

top-checks-6 passed every check it ran but two, and left slack open on the ``tool:`` row only:

::

    FAIL  crossings    7 of 8 items passed
          fail qualified/u_reg_port.write_pin_q: scan_out[0] takes u_reg_port.wdata_pin_q with no
          select, enable or clock gate that follows from a listed synchroniser out of clk_cfg
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_cfg_n
    OPEN  slack        48 of 54 items passed (hold in shift and capture at the slice inputs)

.. list-table:: Sign-off's timing of the top, func
   :header-rows: 1

   * - Figure
     - top-pass-3 (top-timing-5)
     - top-pass-4 (top-checks-6)
     - top-pass-5 (top-pass-5-check)
   * - Setup, SS
     - -0.05 ps, ``npu0_st_valid``
     - +11.7 ps
     - +30.1 ps, ``axi2_rdata[197]`` into ``u_slice2``
   * - Hold, FF
     - +0.5 ps
     - +4.0 ps
     - +8.4 ps
   * - ``npu0_st_valid`` setup at SS, hold at FF
     - -0.05 ps, +7.9 ps
     - +22.5 ps, +17.2 ps
     -
   * - Own hold in shift and capture, FF
     - -0.5 ps (``done_q`` to ``u_ack_sync.meta_q``)
     - +8.2 ps (capture), +14.4 ps (shift)
     -

The slices' inputs in top-pass-4, by slice: the lowest setup slack at SS 11.7, 19.7, 16.5 and
23.6 ps (medians 35 to 42 ps, against 21.5 ps at slice0 in top-pass-3), and the lowest hold at
FF 4.0, 12.0, 13.4 and 7.7 ps. The pattern of slice0 is gone.

Both failures came from the closure pass itself. The stitching, which now starts every chain on a
``clk_core`` flop, left chain 0 ending on a ``clk_cfg`` flop, so ``scan_out[0]``, whose delay
counts from ``clk_core``, took ``clk_cfg`` data unqualified. And setup repair split
``rst_cfg_n``'s net and left the reset bypass on the pin. The stitching now also ends every
chain on a ``clk_core`` flop, and the net between an input port and its own buffer is held
from placement on. A first attempt that held every input port's net left ``scan_mode``, which
has no buffer under case analysis, driving 17 select pins at up to 1.5 ns of slew, and failed
the routing stage's limit check; only nets that end on the port's buffer are held now.

IR in shift on top-pass-4 (top-shift-ir-6): 0.41% on VDD and 0.33% on VSS, 73.5 mW.

top-pass-5
----------

The flow of ``740da11`` builds top-pass-5. We built it in a scratch folder, since the partial runs
were still reading top-pass-4 from ``build/zvc_top``, and ran the checks that the two fixes touch
on it (run top-pass-5-check, ``--only crossings,electrical,slack,structure,placement``, from a
copy of the top's settings with the three layout paths pointed at that folder):

::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        48 of 54 items passed (hold in shift and capture at the slice inputs)

Its ECO stage read setup +17.2 ps and hold +9.1 ps and swapped no cell. The rest of sign-off
has not run on top-pass-5; the whole run is the next part of ``make signoff``.
