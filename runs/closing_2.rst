Closing run 2: make signoff from a clean clone, on the layouts of the timer setting
==================================================================================

Run closing-2 is ``make signoff`` in its parts, from a clean clone with an empty build folder,
threads pinned (``PNR_THREADS`` = 4), on the layouts that the flow builds since its timer takes a
gate's joint inputs one at a time (run joint-inputs-1). Each part was started by hand in the
order that ``make signoff`` gives, and each is timed below. The clone was made of ``a2c3f07``; the
clock mux input buffers of run mux-inputs-1 were committed while the slice's runs went on
(``0cf46ca``), and the clone was brought to that commit before the top's part. The change moves
no slice file: rebuilt with it, the slice's databases, DEF, netlist, SPEF and every hand-off view
but the stage sums came out equal byte for byte (checked in the clone and in two other clones).
The parts that did not run in this session are listed at the end.

Flow
----

``make -j 2 zvc_slice-gds zvc_slice-handoff zvc_top-gds`` in the clone of ``a2c3f07`` rebuilt
both levels from the RTL to GDS with their ECO stages, and the slice's hand-off views, in 9.9
minutes. The ECO stages read +11.0 ps setup and +1.3 ps hold for the slice and +20.0 ps and
+9.9 ps for the top, the figures of joint-inputs-1.

Slice, func (``make signoff-zvc_slice``, first configuration)
-------------------------------------------------------------

``make signoff-zvc_slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``; its first run,
``signoff run signoff/zvc_slice.toml -j 8 --record``, started 18:54 and read SIGNOFF PASS in 87
minutes: 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (the clone has no lock folder beside it; ``signoff lock`` in the working
checkout read LOCK PASS; ``--record`` writes the figures and compares none). The record row is
committed in ``runs/signoff.csv``::

    SIGNOFF PASS zvc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.011142 ns, npu_st_data[343] to u_store_port.feed_data[343]$_DFFE_PP_/D
    slack hold/func/FF pass 0.0014 ns, axi_rdata[245] to u_rob_control.wr_data[245]$_DFFE_PP_/D
    slack setup/shift/SS pass 1.9681 ns; hold/shift/FF and hold/capture/FF pass 0.006375 ns
    clocks port_skew/func/SS/clk_core pass 0.01074 ns (at most 0.04165), 0 of 3260 port registers over
    clocks slew/func/TT pass 26.083 ps (at most 60)
    ir drop/VDD pass 0.26508 % (at most 0.5), 1.67 mV; drop/VSS 0.27698 %, 1.75 mV
    power total pass 58.71 mW on the run test=workload, mode func, corner SS
    mutants 30 of 30 caught, control 18 of 20; coverage 100% of 760 lines and 321 branches

The timing audits behind clocks, sdc, constrained and exceptions were the last checks to end
(87 minutes); the run took 12 minutes longer than in closing-1 with the same jobs, since the
flow, slack run, correlation and flat timing of mux-inputs-1 and a CI run ran beside it for part
of the time.

Slice, shift (``make signoff-zvc_slice``, second configuration)
---------------------------------------------------------------

``signoff run signoff/zvc_slice_shift.toml -j 8 --record``, started 20:21 by the same make call
once the func run had ended, read SIGNOFF PASS in 81 minutes (the make call took 169 minutes in
all). Its figures are recorded::

    SIGNOFF PASS zvc_slice_shift: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    power total pass 15.65 mW on the run test=shift +period_ns=4.0, mode shift, corner SS
    ir drop/VDD pass 0.076667 % (at most 0.5), 0.483 mV; drop/VSS 0.057937 %, 0.365 mV
    slack setup/shift/SS pass 1.9681 ns, hold/shift/FF pass 0.006375 ns

Both slice configurations read SIGNOFF PASS on the layout that this checkout builds: the slice is
signed off in closing-2.
