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

Release 1.0 is commit `9863f31` (`runs/release_1_0.rst`), with the design files of `ac2b7ae` and
the results of run closing-1 (`runs/closing_1.rst`). Figures below come from run closing-3 unless
the last column names another run: every part of `make signoff`, over two sessions, on the
layouts that this checkout builds (`runs/closing_3.rst`). Its layouts were built from the design
files of `11d6efb` with an empty build folder: the RTL of `6782922`, which repairs the register
port across a core reset and an operation written at the end of an initialization, and the
bench of `ba6a7db`. Of the commits after it, `4a1c1a4` gives the top's shift configuration each
slice at the slice's closing-3 shift power, and the others change documents, run records, the CI
and a target that runs the bench at 32 lanes; none changes the design or the flow.

| Target | Requirement | Measured | Status | Run |
|---|---|---|---|---|
| Compaction lanes | 16 to 32 | 16; all twelve bench runs also pass at 32 | met | first synthesis; `bench-lanes` |
| Line rate, lowest of 8 streams | at least 99.5% of LANES/64 lines a cycle | 250.0 lines per kcycle (100%) | met | bench `workload`, closing-3 |
| Load latency, from the `clk_core` edge at which the first R beat is transferred to the edge at which the first `ld_data` beat is transferred | at most 11 cycles | 11 | met | bench `latency`, closing-3 |
| Setup, func, SS, 833 ps, 5% OCV | no negative slack | slice +11.1 ps; top +12.6 ps | met | closing-3 |
| Hold, func | no negative slack | slice +1.4 ps (FF); top +8.3 ps (FF) | met | closing-3 |
| Setup and hold, shift and capture | no negative slack | slice: setup +1,968 ps, hold +6.4 ps (FF); top: setup +587 ps (the output `reg_ack`), hold at the slice inputs in the `tool:` row, where flat timing reads +11.05 ps in shift and +4.28 ps in capture (FF) | slice met, top open on the `tool:` row | closing-3 |
| `clk_core` skew across the hierarchy | at most 100 ps | 48.1 ps at SS, 26.5 ps at FF, over 67,559 clock pins | met | `check-flat-timing`, closing-3 |
| Flat timing, every mode and corner | no negative slack | every mode passes at SS and FF: func setup +8.79 ps, hold +3.96 ps (FF); hold in shift +11.05 ps and in capture +4.28 ps (FF) | met | `check-flat-timing`, closing-3 |
| Flow against sign-off, worst 100 endpoints | within 2 ps | every endpoint within 2 ps but outputs whose delay counts from a register in the test modes, where the flow is the more pessimistic: slice within 0.13 ps but 13 `tbl_lk_line` outputs at FF (up to 15.0 ps); top within 2 ps on setup in func, but at hold at the slice inputs up to 4.98 ps (87 endpoints at SS, 7 at FF), and in shift and capture 2.1 to 3.5 ps on average over the worst 100, the flow the more optimistic there, with `reg_ack` 55.4 ps the other way; with the slice clock multiplexers' other inputs buffered, all but `reg_ack` within 0.43 ps (mux-inputs-2, not this checkout's layout) | open on those outputs | `correlate-LEVEL`, closing-3 |
| SLVT share at each level | at most 32% | slice 6.0%, top 17.6% | met | `check-cells`, closing-3 |
| Hold buffers at each level | under 10% of cell area | slice 2.76%, top 6.49%, counting the cells of both hold repairs | met | `check-cells`, closing-3 |
| Slice outline | 1.2:1 at 46% utilization, 35,700 to 36,400 um2 | 173.3 x 207.9 um (36,026 um2) | met | closing-3 |
| Top outline, channels and edge strips | at most 12 um, at most 189,000 um2 | 820.8 x 229.0 um (187,930 um2); channels 10.31 to 10.82 um, strips 10.26 and 10.80 um | met | `check-top-floorplan`, closing-3 |
| Static IR drop, func | slice 0.5%, top 1.9% of the supply | slice 0.27% on VDD, 0.28% on VSS (61.11 mW, the ROB macros' shortfall included); top 1.75% on VDD, 1.43% on VSS (285.1 mW, each slice at its func run's 61.11 mW) | met | closing-3 |
| Static IR drop, shift | as above | slice 0.077% on VDD, 0.058% on VSS (14.85 mW); top 0.42% on VDD, 0.33% on VSS (69.13 mW, each slice at its shift run's 14.85 mW) | met | closing-3 |
| Cells, estimates | 24,000 a slice, 14,000 at the top | 58,407 and 21,301 after synthesis (ceilings 72,000 and 42,000) | above estimate | closing-3 |
| No control output unknown after reset | four-state simulation | none unknown; 3,063 cycles, inputs unknown in reset and quiet for 890 cycles after each release | met | `check-xprop`, closing-3 |
| Scan shift and capture through every chain | simulation on the final netlists, capture against the synthesized netlist | slice 8 chains, 16,002 flops; top 8 chains and the 32 slice chains' pass-through (67,612 flops), 8 captures of each of the five levels | met | `check-scan-zvc_slice`, `check-scan-zvc_top`, closing-3 |
| BIST on the final netlists | passes | every gate-simulation run passes at both levels (24 of 24 at the top) | met | closing-3 |
| Mutants caught, each level | 26 of 30 and 14 of 20 in control | slice 30 and 18; top 29 and 19 | met | closing-3 |
| Coverage, each level | 90% of lines and branches | 100% of lines and branches at both levels | met | closing-3 |

## What is closed and what is open

RTL freeze is declared at `37e0fbb` (`runs/rtl_freeze.rst`), with the outlines derived in
the plan. Two RTL changes came after it: `957242c` makes the two datapath assertions wait for a
first reset, and `6782922` repairs the register port across a core reset and a CTRL operation
written at the end of a table initialization (`runs/closing_3.rst`). Both levels were laid out
again with it (closing-3).

Closed:

- The specification, the review table, both Murphi models, and the full RTL at `LANES` =
  16, passing all twelve testbench runs at both levels with 100% line and branch coverage
  and the mutant bars. The runs `reset_core` and `bist` include the tests of the two repairs,
  which fail on the RTL before `6782922`. CI runs the bench, coverage and mutants at both levels,
  and `make bench-lanes` all twelve bench runs at `LANES` = 32 from a copy of the package: all
  pass on the RTL of this checkout (38 s at 2 threads).
- Both levels through floorplan, scan, power grid, placement, clock tree, routing,
  extraction, a threshold-swap ECO and GDS, with hand-off views of each, read back by
  `check-handoff` (HANDOFF PASS at both levels, closing-3). The flow extracts its wires as
  sign-off does, times them with sign-off's constraints, and takes a gate's inputs that carry one
  signal one at a time, as sign-off does; at the two top clock muxes each input that does not
  pass the clock has a buffer of its own beside the mux, so that both timers read the same slew
  behind it (`runs/timing_correlation.rst`; the four slice clock muxes lack them, see Open). From an empty build folder the flow rebuilds both levels in 10
  to 12 minutes, with the same figures on the same files (runs closing-1, joint-inputs-1,
  closing-2; the slice again in closing-3).
- **The slice is signed off in both configurations** on the layout and RTL that this checkout
  builds: func and shift each read SIGNOFF PASS with 28 checks passed in closing-3 (74 and 59
  minutes, recorded), with the ROB macros' power shortfall counted in func (61.11 mW) and
  nothing added in shift (14.85 mW).
- **The top reads SIGNOFF OPEN on the narrowed `tool:` rows alone** in both configurations of
  closing-3 (28 checks passed in each; func 146 minutes at 11 jobs, shift 120 minutes at 12,
  with their timing audits). The levels check read the slice's PASS of the same configuration,
  each slice counted at that run's power, and only hold in shift and capture at the slice inputs
  is open. The top is therefore not signed off. Func setup and hold read +12.6 ps and +8.3 ps.
- **Release 1.0** is `9863f31`, the commit that adds `runs/release_1_0.rst`, with the design files of
  `ac2b7ae` and the results of closing-1. A clean clone with the same files built and read back
  every hand-off view of both levels again (HANDOFF PASS, 23.8 minutes with the flow). Release
  1.0 has both bugs that `6782922` repairs.
- Own checks on the final databases of closing-3, each seen to fail on a bad input, all pass but
  the two correlations (below): flat timing across the hierarchy, scan shift and capture through
  every chain of both levels' final netlists with capture against the synthesized netlist, the
  four-state reset check, SLVT and hold-cell shares (the hold-cell rule shown failing at 11%),
  both floorplan checks (the bank gap rule shown failing on a raised bank), the bump feed points
  and the scan chain descriptions.
- Port registers sit near their mean clock arrival at the top's final layout: 7.1 ps from it for `clk_core` (limit 41.65 ps), 0.7 ps for `clk_cfg` and 13.3 ps for `scan_clk_top` (closing-3).
- CI runs its nine steps side by side, the bench at 32 lanes among them: `.ci/run` in a clean
  clone of `47902d1` with a bare environment and an empty `HOME` exited 0 after 70.2 minutes,
  its thread counts lowered to 4 in all (`CI_RTL_JOBS=1 CI_SLICE_THREADS=1 CI_TOP_THREADS=1`),
  beside the top's shift sign-off. That commit differs from this checkout only in documents and
  run records. With its eight steps of before and no other run beside it, CI took 19.8 minutes
  (`da5355a`).

Open, with the misses listed in `signoff/pending`:

- Sign-off's hold at the slice inputs in shift and capture at the top (-508.9 ps at SS,
  -258.6 ps at FF, on 4,308 and 4,312
  inputs, closing-3) is a `tool:` row: sign-off measures these ports from the ideal edge of a
  scan clock that reaches only slices. It was tried again in closing-1, closing-2 and closing-3
  with the same result. The row covers only hold in those two modes; flat timing stands in for
  it and finds no miss there.
- `make signoff` has not run as one command: the whole takes about eight and a half hours. On
  the layouts of this checkout (closing-3) every part ran, over two sessions, and the summary,
  run by hand over the four runs and twelve own checks, read SIGNOFF SUMMARY PASS, since every
  open item is listed in `signoff/pending`; that is not a sign-off of the top.
- The flow's timing differs from sign-off's by more than 2 ps on a few of the worst 100
  endpoints, all of them outputs whose delay counts from a register at the mean clock arrival,
  in the test modes: the flow's timer times that register's clock as an early path, sign-off's
  as at launch, so the flow is the more pessimistic (slice: 13 `tbl_lk_line` outputs at FF, up
  to 15.0 ps; top: `reg_ack`, 55.4 ps at SS). On the slice every other endpoint agrees within
  2 ps. On the top's closing-3 layout the flow also reads up to 4.98 ps more hold slack at the
  slice inputs in func, and 2.1 to 3.5 ps more slack on average over the worst 100 endpoints in
  shift and capture; on closing-2's layout every other top endpoint agreed within 1.93 ps. Run
  mux-inputs-2 (`runs/mux_inputs_2.rst`) found the cause: the four slice clock multiplexers
  lack the buffers that the clock tree stage gives the other inputs of the two top multiplexers,
  so sign-off reads their output slew from slow select and scan clock edges. On a copy of the
  layout with them buffered, every top endpoint but `reg_ack` agreed within 0.43 ps, but a whole
  sign-off of that layout (stopped before its timing audits) failed electrical on the slew at
  slice 2's select inverter, 150 um from its mux (342 ps, limit 320). The change is not in this
  checkout's flow; the next layout of the top takes it with a slew repair of the select nets (`signoff/pending`, row `correlate-*`; `runs/timing_correlation.rst`).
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
  closing-1 the slice's func run took 75 minutes at 8 jobs and the top's 139 at 12 (closing-2:
  87 and 81 minutes for the slice's two at 8 jobs beside other runs, 135 for the top's func;
  closing-3: 74 and 59 minutes for the slice's two at 10 and 12 jobs, 146 and 120 for the top's
  at 11 and 12); with the flow and the own checks (97 minutes) the whole comes to about eight
  and a half hours. A configuration's first whole run has no row in `runs/signoff.csv` to
  compare with: give it `SIGNOFF_FLAGS=--record` and commit the file.
- `make ci` is the test command, which `.ci/run` calls: the bench, coverage and mutants of
  both levels, the bench at 32 lanes (`bench-lanes`, and `bench-lanes-cases`, which sees it fail
  on a bad package and a failing run), the slice's flow through placement, the floorplan check, equivalence of the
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
