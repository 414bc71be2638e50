Fourth whole sign-off of the slice
==================================

``signoff run signoff/zvc_slice.toml --record`` on the slice's layout of ``38068d8``, which
the flow of ``e531cc7`` rebuilds byte for byte, with the RTL of ``957242c`` (the datapath
assertions wait for a first reset; synthesis drops them, and the netlists are unchanged).

Verdict: ``SIGNOFF PASS zvc_slice: 27 passed``. Not applicable: frozen, antenna (the kit
has no antenna rules), rebuilt, levels, goals, faults and record (the figures were written
to ``runs/signoff.csv`` and equal those of signoff-3).

::

   figures: bench_lanes=16 bench_lines_per_kcycle=250 bench_load_latency_cycles=11
   synth_cells=58394 die_area_um2=36026 core_area_um2=35207 cell_area_um2=10915
   wire_length_um=6.0609e+05 power_mw=58.65 period_ns=0.833 setup_slack_ns=0.033931
   hold_slack_ns=0.010457 timed_endpoints=1.0295e+05 exceptions=3 excepted_endpoints=0

Every check that signoff-3 passed passes again: setup +33.9 ps and hold +10.5 ps over every
mode and corner, IR, gate simulation with BIST (24 of 24), DRC, LVS, mutants, coverage and
the timing audits. What changed from signoff-3 is the verdict: the pending row for the
record is gone, and no pending row names the slice.
