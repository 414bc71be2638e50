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

Figures come from the runs named in the last column, recorded under `runs/`. The slice's
layout was built by the flow of `38068d8`, and the current flow rebuilds it unchanged. The
top's final layout was built by the flow of `c5ab4d2` (run top-pass-3) and rebuilt byte for
byte at `e531cc7`. The RTL is the frozen `37e0fbb` with the datapath assertions of
`957242c`, which synthesis drops. Bench figures are from the testbench at `6d899b1`.

| Target | Requirement | Measured | Status | Run |
|---|---|---|---|---|
| Compaction lanes | 16 to 32 | 16 | met | first synthesis |
| Line rate, lowest of 8 streams | at least 99.5% of LANES/64 lines a cycle | 250.0 lines per kcycle (100%) | met | bench `workload`, signoff-3, top-whole-1 |
| Load latency, first R beat to first half-line | at most 11 cycles | 11 | met | bench `latency`, signoff-3, top-whole-1 |
| Setup, func, SS, 833 ps, 5% OCV | no negative slack | slice +33.9 ps; top -0.05 ps on one port path into `u_slice0` (its input carries two hold buffers) | slice met, top open | signoff-4, top-timing-3 |
| Setup, shift and capture | no negative slack | slice met; top met (`rst_cfg_n` to `reg_ack`, -190 ps in the first pass, now meets) | met | signoff-3, top-timing-3 |
| Hold, shift and capture | no negative slack | slice +10.5 ps; top: one own path -0.5 ps at FF; slice inputs -512 ps (SS) and -266 ps (FF) measured from the ideal edge (`tool:` row) | slice met, top open | signoff-3, top-timing-3 |
| `clk_core` skew across the hierarchy | at most 100 ps | 36.1 ps at SS, 21.3 ps at FF, over 67,559 clock pins | met | `check-flat-timing`, top-pass-3 |
| Flat timing, every mode and corner | no negative slack | every mode passes at SS and FF: func setup +6.12 ps, hold +0.22 ps; shift and capture hold +0.17 ps (FF) | met | `check-flat-timing`, top-pass-3 |
| Port registers near their mean clock arrival | within 5% of the period | slice 11.3 ps (limit 41.65 ps); top passed in the first-pass layout | slice met, top see text | signoff-3, top-whole-1 |
| SLVT share at each level | at most 32% | slice 4.4%, top 19.7% | met | `check-cells` on the ECO databases |
| Hold buffers at each level | under 10% of cell area | slice 1.9%, top 5.08% (1,566 of its cells are test-mode delay cells) | met | `check-cells` on the ECO databases |
| Slice outline | 1.2:1 at 46% utilization | 173.3 x 207.9 um (36,026 um2) | met | floorplan, plan |
| Top outline, channels and edge strips | at most 12 um | 820.8 x 229.0 um; channels 10.31 to 10.82 um, strips 10.26 and 10.80 um | met | `check-top-floorplan` |
| Static IR drop, func | slice 0.5%, top 1.9% of the supply | slice 0.30%; top 1.458% on VDD and 1.266% on VSS (272.5 mW, fed at its bumps only) | met | signoff-3, top-ir-3 |
| Static IR drop, shift | as above | slice 0.08% (15.6 mW); top 0.36% on VDD (73.6 mW) | met | slice-shift-ir, top-shift-ir-2 |
| Cells, estimates | 24,000 a slice, 14,000 at the top | 58,394 and 21,274 (ceilings 72,000 and 42,000) | above estimate | signoff-2, top-whole-1 |
| No control output unknown after reset | four-state simulation | none unknown; 3,063 cycles, inputs unknown in reset and quiet for 890 cycles after each release | met | `check-xprop` |
| Scan shift and capture through every chain | simulation on the final netlists | slice 8 chains, 16,002 flops; top 8 chains and the 32 slice chains' pass-through, 8 captures a level | met | `check-scan-zvc_slice`, `check-scan-zvc_top` (top-pass-3) |
| BIST on the final netlists | passes | every gate-simulation run passes at both levels, from three random starts and all ones | met | signoff-3, top-gatesim-3, top-gatesim-4 |
| Mutants caught, each level | 26 of 30 and 14 of 20 in control | top 29 and 19, slice 30 and 18 | met | mutant runs, top-whole-1 |
| Coverage, each level | 90% of lines and branches | 100% of lines and branches at both levels | met | coverage runs, CI |

## What is closed and what is open

RTL freeze is declared at `37e0fbb` (`runs/rtl_freeze.rst`), with the outlines derived in
the plan. The one RTL change since, in `957242c`, makes the two datapath assertions wait for a
first reset; its reason is the top's gate simulation, which failed all 24 runs on them.

Closed:

- The specification, the review table, both Murphi models, and the full RTL at `LANES` =
  16, passing all twelve testbench runs at both levels with 100% line and branch coverage
  and the mutant bars. CI runs the bench, coverage and mutants at both levels.
- Both levels through floorplan, scan, power grid, placement, clock tree, routing, a
  threshold-swap ECO and GDS, with hand-off views of each (`make handoff`: GDS, abstract
  LEF, Liberty at three corners, netlist, SPEF, the constraints of each mode and the scan
  chain description). The top has a stage that repairs hold in the test modes.
- **The slice is signed off**: its fourth whole sign-off (run signoff-4, layout of `38068d8`,
  which the current flow rebuilds unchanged, RTL of `957242c`) reads SIGNOFF PASS, 27 checks
  passed, and its figures are recorded in `runs/signoff.csv`.
- The top's first whole sign-off (run top-whole-1, first-pass layout, recorded in
  `runs/signoff.csv`): 24 checks passed, DRC, LVS, clocks, sdc and exceptions among them.
  Its misses are answered in the second pass (`runs/top_second_pass.rst`).
- Own checks, each seen to fail on a bad input: flat timing across the hierarchy,
  scan shift and capture through every chain of both levels' final netlists, the
  four-state reset check, SLVT and hold-cell shares, the top's floorplan rules, the
  bump feed points of the top's IR run, and the scan chain descriptions.

Open, with the misses listed in `signoff/pending`:

- The top is **not signed off**, and its final layout (top-pass-3) has had no whole run:
  its checks ran in groups: DRC, LVS, routing, grid, macros, equivalence, IR in func
  (1.458%) and shift (0.359%), gate simulation and flat timing pass, and sign-off's timing
  leaves the misses below. Its timing audits (clocks, sdc, constrained, exceptions) ended in
  an error in run top-timing-5: the audit in func at SS had not finished after 120 minutes
  beside other runs (it took about two hours in top-whole-1), so they are not shown on this
  layout; the settings now allow it more time. On the first-pass layout top-whole-1 passed
  them but for the two crossings bounded since, and the early sign-off of the synthesized
  top passes constrained, exceptions and sdc with the new bounds.
- Top timing on the final layout: func setup at SS misses by 0.05 ps on one port path into
  `u_slice0`, whose input also carries two hold buffers; in shift and capture at FF one link
  from `clk_core` to `clk_cfg` flops misses hold by 0.5 ps. The routing stage's repair puts a
  buffer ahead of the configuration clock mux's scan input after the test-mode hold stage has
  run, which shifts that tree by about 28 ps in the test modes. Flat timing passes both.
- Sign-off's hold at the slice inputs in shift and capture at the top (up to -512 ps at SS)
  is a `tool:` row, tried again with `signoff` 1.6d in runs top-whole-1 and top-timing-3 with
  the same result: sign-off measures these ports from the ideal edge of a scan clock that
  reaches only slices. Flat timing stands in for it and finds no miss there.
- Both levels are well above their cell estimates; see the first synthesis record.
- Three mutants that the ports cannot show are listed with the reasoning.
- Weaknesses seen and not closed: the top's floorplan check allows a two-track gap between
  banks, and that rule was not shown failing on a bad layout; the capture check of the scan
  simulation compares the netlist with itself and finds no logic error; the flow's setup
  figure reads several ps better than sign-off's (+8.4 ps against -0.05 ps at the top).


## Building

The flow runs from a clean checkout with the tools installed on the machine. Every stage
keeps its database in `build/LEVEL/` and is redone when the content of its inputs changes.

- `make` builds both levels through placement and the slice's early views.
- `make zvc_slice-gds`, `make zvc_top-gds` take a level through the clock tree, routing,
  the final stage, the ECO stage and GDS; the top also passes a stage that repairs hold in
  the test modes between the clock tree and routing (`make zvc_top-scan-hold`). `make handoff` writes the hand-off views of both
  levels to `build/LEVEL/handoff/`.
- `make ci` is the test command, which `.ci/run` calls: the slice's flow through
  placement, the floorplan check, equivalence of the placed slice, `signoff run` with
  `lock,design,bench,coverage,mutants` at both levels, and the early sign-off of both
  levels.
- Own checks: `check-flat-timing`, `check-scan-zvc_slice`, `check-scan-zvc_top`,
  `check-scan-description`, `check-xprop`, `check-cells-zvc_slice`, `check-cells-zvc_top`,
  `check-floorplan`, `check-top-floorplan`, `check-bump-sources`. Each was seen to fail on
  a bad input. `test-flat-timing`, `check-scan-zvc_top-cases` and
  `check-scan-description-cases` run theirs again, and `XPROP_CASE=tests/cases/xprop` points
  the four-state check at its bad RTL.
- `make final-picture` draws the routed layouts; `make model` runs the two Murphi models
  (Debian package `rumur`, outside CI).

Sign-off is the machine's `signoff` command, configured in `signoff/` (`zvc_slice.toml`,
`zvc_top.toml`, and the shift-mode power and IR runs `zvc_slice_shift.toml` and
`zvc_top_shift.toml`); the project needs it installed. Whole runs are started by hand, for
example `signoff run signoff/zvc_slice.toml -j 6 --out build/signoff/zvc_slice`. The
synthesis, place-and-route, simulation and equivalence tools, with their versions and the
step each runs, are described in `tools/README.rst`.
