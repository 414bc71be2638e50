# Kuching-ZVC

Kuching-ZVC is an activation zero-value compression codec for the HBM3E path of an NPU.
Each of its four slices takes 128-byte lines of 64 BF16 values from the NPU, stores
them as a 64-bit nonzero bitmap with the nonzero values packed behind it, in one to four
32-byte sectors, through its own 512-bit AXI4 manager, and returns them bit-exact on load.
A shared top keeps a 4-bit size code for every line in an offset table of eight SRAM
banks, and holds the register port, memory BIST for all 24 SRAMs, clocking and test
control. The design is SystemVerilog, built in ASAP7 at 1.2 GHz with staggered-clock
scan. The slice is hardened once and placed four times.

![Routed top](runs/final_top.png)

The routed top: four slices (their abstracts, with the M6 bands left open for the top's
buses), the table column with its two stacks of four banks, NPU pins north and AXI4 pins
south. The routed slice is in `runs/final_slice.png`.

## Targets and results

Figures come from the runs named in the last column, recorded under `runs/`. The current
layouts are slice-pass-5 (flow of `8dbb0f9`, which the flow of this commit rebuilds byte for
byte) and top-pass-5 (flow of `740da11`), described in `runs/closure_pass_4.rst` and
`runs/top_checks_6.rst`; some top figures are still those of top-pass-4 (flow of `5c9d196`),
and say so. The RTL is the frozen `37e0fbb` with the datapath assertions of `957242c`, which
synthesis drops. Bench figures are from the testbench at `6d899b1`.

| Target | Requirement | Measured | Status | Run |
|---|---|---|---|---|
| Compaction lanes | 16 to 32 | 16 | met | first synthesis |
| Line rate, lowest of 8 streams | at least 99.5% of LANES/64 lines a cycle | 250.0 lines per kcycle (100%) | met | bench `workload`, signoff-5 |
| Load latency, first R beat to first half-line | at most 11 cycles | 11 | met | bench `latency`, signoff-5 |
| Setup, func, SS, 833 ps, 5% OCV | no negative slack | slice +16.0 ps; top +30.1 ps (top-pass-5) | met, top not yet in a whole run | signoff-5, top-pass-5-check |
| Hold, func | no negative slack | slice +1.3 ps (FF); top +8.4 ps (FF, top-pass-5) | met, top not yet in a whole run | signoff-5, top-pass-5-check |
| Setup and hold, shift and capture | no negative slack | slice: setup +1,982 ps, hold +11.9 ps (FF); top: setup +589 ps, own hold +8.2 ps (FF, top-pass-4), slice inputs in the `tool:` row | slice met, top open on the `tool:` row | signoff-5, top-checks-6, top-pass-5-check |
| `clk_core` skew across the hierarchy | at most 100 ps | 38.7 ps at SS, 24.1 ps at FF, over 67,559 clock pins | met | `check-flat-timing`, top-pass-4 |
| Flat timing, every mode and corner | no negative slack | every mode passes at SS and FF: func setup +4.22 ps, hold +1.67 ps; shift hold +11.93 ps, capture hold +9.14 ps (FF) | met | `check-flat-timing`, top-pass-4 |
| Flow against sign-off, worst 100 endpoints | within 2 ps | slice: register-to-register paths within 0.5 ps; port paths up to 9.0 ps apart (func, SS hold) | open | `correlate-zvc_slice`, signoff-4 and signoff-5 |
| SLVT share at each level | at most 32% | slice 6.3%, top 13.9% | met | `check-cells` on the ECO databases |
| Hold buffers at each level | under 10% of cell area | slice 2.54%, top 4.49% | met | `check-cells` on the ECO databases |
| Slice outline | 1.2:1 at 46% utilization, 35,700 to 36,400 um2 | 173.3 x 207.9 um (36,026 um2) | met | floorplan, signoff-5 |
| Top outline, channels and edge strips | at most 12 um, at most 189,000 um2 | 820.8 x 229.0 um (187,930 um2); channels 10.31 to 10.82 um, strips 10.26 and 10.80 um | met | `check-top-floorplan` |
| Static IR drop, func | slice 0.5%, top 1.9% of the supply | slice 0.28% on VDD, 0.27% on VSS (58.79 mW); top 1.578% on VDD, 1.265% on VSS (272.6 mW, top-pass-4) | met | signoff-5, top-checks-6 |
| Static IR drop, shift | as above | slice 0.078% (15.67 mW); top 0.41% on VDD, 0.33% on VSS (73.5 mW, top-pass-4) | met | slice-shift-ir-5, top-shift-ir-6 |
| Cells, estimates | 24,000 a slice, 14,000 at the top | 58,407 and 21,274 after synthesis (ceilings 72,000 and 42,000) | above estimate | signoff-5, top-whole-1 |
| No control output unknown after reset | four-state simulation | none unknown; 3,063 cycles, inputs unknown in reset and quiet for 890 cycles after each release | met | `check-xprop` |
| Scan shift and capture through every chain | simulation on the final netlists, capture against the synthesized netlist | slice 8 chains, 16,002 flops; top 8 chains and the 32 slice chains' pass-through, 8 captures a level | met | `check-scan-zvc_slice`, `check-scan-zvc_top` (top-pass-4) |
| BIST on the final netlists | passes | every gate-simulation run passes at both levels (top-pass-4 at the top) | met | signoff-5, top-checks-6 |
| Mutants caught, each level | 26 of 30 and 14 of 20 in control | slice 30 and 18; top 29 and 19 (top-pass-4) | met | signoff-5, top-checks-6 |
| Coverage, each level | 90% of lines and branches | 100% of lines and branches at both levels | met | signoff-5, CI |

## What is closed and what is open

RTL freeze is declared at `37e0fbb` (`runs/rtl_freeze.rst`), with the outlines derived in
the plan. The one RTL change since, in `957242c`, makes the two datapath assertions wait for a
first reset; its reason is the top's gate simulation, which failed all 24 runs on them.

Closed:

- The specification, the review table, both Murphi models, and the full RTL at `LANES` =
  16, passing all twelve testbench runs at both levels with 100% line and branch coverage
  and the mutant bars. CI runs the bench, coverage and mutants at both levels.
- Both levels through floorplan, scan, power grid, placement, clock tree, routing,
  extraction, a threshold-swap ECO and GDS, with hand-off views of each, read back by
  `check-handoff`. The flow extracts its wires as sign-off does and times them with sign-off's
  constraints (`runs/timing_correlation.rst`).
- **The slice is signed off on its current layout**: its fifth whole sign-off (run signoff-5,
  layout of slice-pass-5, RTL of `957242c`) reads SIGNOFF PASS with 28 checks passed, and its figures are recorded in
  `runs/signoff.csv`.
- The top's three misses on top-pass-3 are answered at their causes (`runs/closure_pass_4.rst`):
  the slice's input budgets now take the top's clock tree into account, the test-mode tree is
  no longer moved by routing, and the flow's timing agrees with sign-off's. Sign-off reads func
  setup +11.7 ps and hold +4.0 ps on top-pass-4 and +30.1 ps and +8.4 ps on top-pass-5, and
  flat timing passes every mode on top-pass-4.
- Own checks on the final databases of slice-pass-5 and top-pass-4, each seen to fail on a bad
  input: flat timing across the hierarchy, scan shift and capture through every chain of both
  levels' final netlists with capture against the synthesized netlist, the four-state reset
  check, SLVT and hold-cell shares, both floorplan checks (the bank gap rule shown failing on a
  raised bank), the bump feed points and the scan chain descriptions.

Open, with the misses listed in `signoff/pending`:

- The top is **not signed off**: neither top-pass-4 nor top-pass-5 has had a whole run. On
  top-pass-4 every check but the timing audits ran in one partial run (top-checks-6), which
  failed crossings (a chain ending on a `clk_cfg` flop at `scan_out[0]`) and electrical
  (`rst_cfg_n` without a port buffer) and left slack open on the `tool:` row alone; both are
  fixed in top-pass-5, whose crossings, electrical, structure and placement pass and whose slack
  is open on the `tool:` row alone (top-pass-5-check). Its timing audits on top-pass-4 (run top-audits-6) ran one mode after another: func at SS
  ended in 126 minutes, and the run was stopped in the shift audit, so they gave no verdict
  (`runs/top_audit_time.rst`). The rest of sign-off has not run on top-pass-5
  (`runs/top_checks_6.rst`).
- Sign-off's hold at the slice inputs in shift and capture at the top (up to -524 ps at SS on
  top-pass-5) is a `tool:` row: sign-off measures these ports from the ideal edge of a scan
  clock that reaches only slices. The row covers only hold in those two modes; flat timing
  stands in for it and finds no miss there.
- The flow's timing differs from sign-off's by more than 2 ps on some port paths (up to 9.0 ps
  on the slice's inputs), because each counts from a different register at the mean clock
  arrival; register-to-register paths agree within 0.5 ps.
- `make signoff` has not yet been run from a clean checkout: its four whole runs take about
  eight hours in all, more than a working session, and are run as its parts.
- The shift-mode variants have not been run whole on the current layouts; the slice's shift
  IR was renewed (0.078%, run slice-shift-ir-5), the top's is from top-pass-3.
- CI now runs its steps side by side within the machine's cores; its time in this form (aimed
  at 20 minutes, against 37.5 before) has not been measured in a whole run yet.
- Both levels are well above their cell estimates; see the plan.
- Three mutants that the ports cannot show are listed with the reasoning.


## Building

The flow runs from a clean checkout with the tools installed on the machine. Every stage
keeps its database in `build/LEVEL/` and is redone when the content of its inputs changes.
The flow repeats exactly at a fixed thread count (`PNR_THREADS`, 4 by default).

- `make` builds both levels through placement and the slice's early views.
- `make zvc_slice-gds`, `make zvc_top-gds` take a level through the clock tree, routing,
  the final stage, extraction, the ECO stage, extraction of the final wires and GDS; the top
  also passes a stage that repairs hold in the test modes between the clock tree and routing
  (`make zvc_top-scan-hold`).
- `make handoff` writes the hand-off views of both levels to `build/LEVEL/handoff/` (GDS,
  abstract LEF, Liberty in func, shift and capture at SS, TT and FF, netlist, SPEF, the
  constraints of each mode and the scan chain descriptions), and `make check-handoff` reads
  each back. `make ir-maps` draws the IR maps of named sign-off runs.
- `make signoff` rebuilds both levels, runs sign-off whole on each configuration, the slice
  before the top, then the own checks on the final databases, and ends with one line for
  each item; it fails on any miss that `signoff/pending` or `tb/pending` does not list. Its
  parts are `signoff-zvc_slice`, `signoff-zvc_top` and `signoff-own`.
- `make ci` is the test command, which `.ci/run` calls: the bench, coverage and mutants of
  both levels, the slice's flow through placement, the floorplan check, equivalence of the
  placed slice, and the early sign-off of both levels, run side by side.
- Own checks: `check-flat-timing`, `check-scan-zvc_slice`, `check-scan-zvc_top`,
  `check-scan-description`, `check-xprop`, `check-cells-zvc_slice`, `check-cells-zvc_top`,
  `check-floorplan`, `check-top-floorplan`, `check-bump-sources`, `check-handoff` and
  `correlate-LEVEL` (against a sign-off run named by `CORR_SIGNOFF`). Each was seen to fail on
  a bad input: `test-flat-timing`, `check-scan-zvc_slice-cases`, `check-scan-zvc_top-cases`,
  `check-scan-description-cases`, `check-top-floorplan-cases`, `check-handoff-cases` and
  `check-correlate-case` run theirs again, and `XPROP_CASE=tests/cases/xprop` points the
  four-state check at its bad RTL.
- `make final-picture` draws the routed layouts; `make model` runs the two Murphi models
  (Debian package `rumur`, outside CI).

Sign-off is the machine's `signoff` command, configured in `signoff/` (`zvc_slice.toml`,
`zvc_top.toml`, and the shift-mode variants `zvc_slice_shift.toml` and `zvc_top_shift.toml`);
the project needs it installed. The synthesis, place-and-route, simulation and equivalence
tools, with their versions and the step each runs, are described in `tools/README.rst`.
