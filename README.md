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

Release 1.0 is commit `9863f31` (`runs/release_1_0.rst`). Figures come from run closing-1 unless
the last column names another run: `make signoff` in its parts from a clean clone of `ac2b7ae`
with an empty build folder, recorded in `runs/closing_1.rst`. It rebuilt the layouts of
slice-pass-5 and top-pass-5 with the same figures. The release's design files are those of
`ac2b7ae`. Since the release, the flow's timer takes a gate's joint inputs one at a time
(`b34edab`, `dfbfeb7`, run joint-inputs-1), so the layouts that this checkout builds are those of
joint-inputs-1, which have had only sign-off's slack check. The RTL is the frozen `37e0fbb` with the datapath assertions of `957242c`, which
synthesis drops. Bench figures are from the testbench at `6d899b1`, as sign-off ran it in
closing-1.

| Target | Requirement | Measured | Status | Run |
|---|---|---|---|---|
| Compaction lanes | 16 to 32 | 16 | met | first synthesis |
| Line rate, lowest of 8 streams | at least 99.5% of LANES/64 lines a cycle | 250.0 lines per kcycle (100%) | met | bench `workload`, closing-1 |
| Load latency, first R beat to first half-line | at most 11 cycles | 11 | met | bench `latency`, closing-1 |
| Setup, func, SS, 833 ps, 5% OCV | no negative slack | slice +16.0 ps; top +30.1 ps | met | closing-1 |
| Hold, func | no negative slack | slice +1.3 ps (FF); top +8.4 ps (FF) | met | closing-1 |
| Setup and hold, shift and capture | no negative slack | slice: setup +1,982 ps, hold +11.9 ps (FF); top: setup +589 ps, hold at its own registers +10.1 ps in shift and +8.5 ps in capture (FF), slice inputs in the `tool:` row | slice met, top open on the `tool:` row | closing-1 |
| `clk_core` skew across the hierarchy | at most 100 ps | 39.7 ps at SS, 24.7 ps at FF, over 67,559 clock pins | met | `check-flat-timing`, closing-1 |
| Flat timing, every mode and corner | no negative slack | every mode passes at SS and FF: func setup +5.81 ps, hold +5.47 ps (FF); shift hold +10.16 ps, capture hold +9.43 ps (FF) | met | `check-flat-timing`, closing-1 |
| Flow against sign-off, worst 100 endpoints | within 2 ps | slice: 70 func hold endpoints at SS up to 9.0 ps apart (a gate's joint inputs), `tbl_lk_line[7]` 17.5 ps in the test modes; top: func setup at SS 2.07 to 2.08 ps on all 100 (a clock multiplexer's slew), `reg_ack` 49.8 ps in the test modes; with the timer setting made after the release, the slice's register paths within 0.13 ps | open | `correlate-LEVEL`, closing-1; joint-inputs-1 |
| SLVT share at each level | at most 32% | slice 6.3%, top 10.8% | met | `check-cells`, closing-1 |
| Hold buffers at each level | under 10% of cell area | slice 2.54%, top 5.27% | met | `check-cells`, closing-1 |
| Slice outline | 1.2:1 at 46% utilization, 35,700 to 36,400 um2 | 173.3 x 207.9 um (36,026 um2) | met | closing-1 |
| Top outline, channels and edge strips | at most 12 um, at most 189,000 um2 | 820.8 x 229.0 um (187,930 um2); channels 10.31 to 10.82 um, strips 10.26 and 10.80 um | met | `check-top-floorplan`, closing-1 |
| Static IR drop, func | slice 0.5%, top 1.9% of the supply | slice 0.28% on VDD, 0.27% on VSS (58.79 mW); top 1.52% on VDD, 1.37% on VSS (272.8 mW) | met | closing-1 |
| Static IR drop, shift | as above | slice 0.078% on VDD, 0.060% on VSS (15.67 mW); top 0.40% on VDD, 0.36% on VSS (73.5 mW) | met | closing-1 |
| Cells, estimates | 24,000 a slice, 14,000 at the top | 58,407 and 21,417 after synthesis (ceilings 72,000 and 42,000) | above estimate | closing-1 |
| No control output unknown after reset | four-state simulation | none unknown; 3,063 cycles, inputs unknown in reset and quiet for 890 cycles after each release | met | `check-xprop`, closing-1 |
| Scan shift and capture through every chain | simulation on the final netlists, capture against the synthesized netlist | slice 8 chains, 16,002 flops; top 8 chains and the 32 slice chains' pass-through, 8 captures of each of the five levels | met | `check-scan-zvc_slice`, `check-scan-zvc_top`, closing-1 |
| BIST on the final netlists | passes | every gate-simulation run passes at both levels | met | closing-1 |
| Mutants caught, each level | 26 of 30 and 14 of 20 in control | slice 30 and 18; top 29 and 19 | met | closing-1 |
| Coverage, each level | 90% of lines and branches | 100% of lines and branches at both levels | met | closing-1 |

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
  constraints (`runs/timing_correlation.rst`). From a clean checkout the flow rebuilds both
  levels in 10 to 12 minutes and the views in 10 more, with the same figures each time (runs
  closing-1 and joint-inputs-1).
- **The slice is signed off**: in run closing-1, from a clean checkout, its func
  configuration reads SIGNOFF PASS with 28 checks passed (75 minutes), as signoff-5 did on the
  same layout, and its shift configuration SIGNOFF PASS with 27 (63 minutes, its first whole
  run, recorded with `--record` after a first try that lacked its record row).
- **The top reads SIGNOFF OPEN on the narrowed `tool:` rows alone** in both configurations of
  run closing-1: func with 27 checks passed (139 minutes), shift with 28 (143 minutes; its first
  run read FAIL because the pending rows named only the func configuration). The timing audits
  passed in both, the levels check read the slice's PASS of the same run, and only hold in shift
  and capture at the slice inputs is open. The top is therefore not signed off. Its three misses
  on top-pass-3 are answered at their causes (`runs/closure_pass_4.rst`), and func setup and
  hold read +30.1 ps and +8.4 ps.
- **Release 1.0** is `9863f31`, the commit that adds `runs/release_1_0.rst`, with the design files of
  `ac2b7ae` and the results of closing-1. A clean clone with the same files built and read back
  every hand-off view of both levels again (HANDOFF PASS, 23.8 minutes with the flow).
- Own checks on the final databases of closing-1, each seen to fail on a bad input, all pass but
  the two correlations (below):
  flat timing across the hierarchy, scan shift and capture through every chain of both
  levels' final netlists with capture against the synthesized netlist, the four-state reset
  check, SLVT and hold-cell shares, both floorplan checks (the bank gap rule shown failing on a
  raised bank), the bump feed points and the scan chain descriptions.
- Port registers sit near their mean clock arrival at the top's final layout: 3.9 ps from it
  for `clk_core` (limit 41.65 ps), 2.9 ps for `clk_cfg` and 9.3 ps for `scan_clk_top` (closing-1).
- CI runs its eight steps side by side: `.ci/run` in a clean clone of `da5355a` (after the
  timer setting) with a bare environment and an empty `HOME` exited 0 after 19.8 minutes, with
  no other run beside it; on `3086535` it took 19.7 (against 37.5 before).

Open, with the misses listed in `signoff/pending`:

- Sign-off's hold at the slice inputs in shift and capture at the top (-523.8 ps at SS,
  -276.3 ps at FF, on 4,308 and 4,312 inputs) is a `tool:` row: sign-off measures these ports
  from the ideal edge of a scan clock that reaches only slices. It was tried again in
  closing-1 with the same result. The row covers only hold in those two modes; flat timing
  stands in for it and finds no miss there.
- `make signoff` has run in all its parts from one clean clone (closing-1), in order, over two
  sessions, but never as one command: the whole takes about nine and a half hours. Over its four
  sign-off runs and own checks, its summary line reads SIGNOFF SUMMARY PASS (every run PASS or
  OPEN, every own check passing or pending); that is not a sign-off of the top.
- The flow's timing differs from sign-off's by more than 2 ps on some of the worst 100 endpoints
  (`signoff/pending`, row `correlate-*`). On the same layout and with sign-off's own written-out
  constraints the difference stays, so it lies in the two timers: the flow's takes a gate's
  inputs that carry one signal as switching together (the slice's hold behind the AXI4 ready
  inputs, up to 9.0 ps), times the register that an output delay counts from as an early path
  (`tbl_lk_line[7]` 17.5 ps, `reg_ack` 49.8 ps, both in the test modes), and reads a smaller
  slew at the top's core clock multiplexer (func setup at SS 2.1 ps more hopeful;
  `runs/timing_correlation.rst`).
- After release 1.0, the flow's timer takes such inputs one at a time in every stage (run
  joint-inputs-1, `runs/joint_inputs_1.rst`, merged from branch `timer-joint-inputs`): the slice's register
  paths then agree with sign-off within 0.13 ps, and sign-off's slack on the new layouts reads
  +11.1 ps setup and +1.4 ps hold for the slice and +15.9 ps and +9.4 ps for the top. Only
  sign-off's slack check has run on those layouts, so they are not signed off until a new
  closing run; CI passes on the merged files (`da5355a`).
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
  parts are `signoff-zvc_slice`, `signoff-zvc_top` and `signoff-own`. Sign-off runs with
  `SIGNOFF_JOBS` = 12 jobs, so that the top's three timing audits run side by side. In
  closing-1 the slice's func run took 75 minutes at 8 jobs and the top's 139 at 12; with the
  two shift configurations and the own checks the whole comes to an estimated nine hours. A
  configuration's first whole run has no row in `runs/signoff.csv` to compare with: give it
  `SIGNOFF_FLAGS=--record` and commit the file.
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
