# Kuching-ZVC

Kuching-ZVC is an activation zero-value compression codec for the HBM3E path of an NPU.
Each of its four slices takes 128-byte lines of 64 BF16 values from the NPU, stores
them as a 64-bit nonzero bitmap with the nonzero values packed behind it, in one to four
32-byte sectors, through its own 512-bit AXI4 manager, and returns them bit-exact on load.
A shared top keeps a 4-bit size code for every line in an offset table of eight SRAM
banks, and holds the register port, memory BIST for all 24 SRAMs, clocking and test
control. The design is SystemVerilog, built in ASAP7 at 1.2 GHz with staggered-clock
scan. The slice is hardened once and placed four times.

![Placed slice](runs/place2_slice.png)

The slice as placed in run place-2: the four ROB SRAMs low on both edges with their pins
facing the centre, the M6 bands left to the top (blue), NPU pins north and AXI4 pins south.

## Targets and results

Figures come from the runs named in the last column, recorded under `runs/`. The bench
figures are from the testbench at `6b76d4c`; place-2 ran the RTL of `3f3a13d`; signoff-1
ran a slice layout synthesized from the RTL of `b35e45a`; layout-fix ran the flow of
`638c8be`.

| Target | Requirement | Measured | Status | Run |
|---|---|---|---|---|
| Compaction lanes | 16 to 32 | 16 | met | first synthesis |
| Line rate, lowest of 8 streams | at least 99.5% of LANES/64 lines a cycle | 250.0 lines per kcycle (100%) | met | bench `workload` |
| Load latency, first R beat to first half-line | at most 11 cycles | 11 | met | bench `latency` |
| Setup at SS, 833 ps, 5% OCV, 25 ps uncertainty | no negative slack | slice +24.2 ps routed; top +18.5 ps placed, ideal clocks | slice met, top open | signoff-1, place-2 |
| Hold at SS and FF in every mode, 8 ps uncertainty | no negative slack | slice +8.1 ps (shift included) | slice met, top open | signoff-1 |
| `clk_core` skew across the hierarchy | at most 100 ps | slice alone 29.9 ps; flat not measured | open | signoff-1 |
| Port registers near their mean clock arrival | within 5% of the period | slice 18.8 ps (limit 41.65 ps) | slice met | signoff-1 |
| SLVT share at each level | at most 32% | slice 3.3%, top 3.5% | met at placement | place-2 |
| Hold buffers at each level | under 10% of cell area | slice 1.8% | slice met, top open | signoff-1 |
| Slice outline | 1.2:1 at 46% utilization | 173.3 x 207.9 um, 46% at the floorplan | met | place-2 |
| Top channels and edge strips | at most 12 um | channels 10.31 to 10.82 um, strips 10.26 and 10.80 um | met | `check-top-floorplan` on place-2 |
| Static IR drop, func | slice 0.5%, top 1.9% of the supply | slice 0.27% (VDD), 0.25% (VSS); top not run | slice met, top open | layout-fix |
| Static IR drop, shift | as above | not run | open | |
| Cells, estimates | 24,000 a slice, 14,000 at the top | 58,540 and 21,424 (ceilings 72,000 and 42,000) | above estimate | place-2 |
| No control output unknown after reset | four-state simulation | none unknown (2,983 cycles, both resets alone in traffic) | met | `check-xprop` at `abe3027` |
| BIST on the final netlist | passes | passes with the slice's final netlist, as do the other eleven runs from three random starts and all ones; top not routed | slice met, top open | gate simulation at `6b76d4c` |
| Mutants caught, each level | 26 of 30 and 14 of 20 in control | top 27 and 19 (`35fc01b`), slice 30 and 18 (`6b76d4c`) | met | mutant runs, CI |
| Coverage, each level | 90% of lines and branches | 100% of lines and branches at both levels | met | coverage runs at `6b76d4c` |

## What is closed and what is open

Closed: the specification (the interface specification, the plan and the microarchitecture
note under `doc/`), the review table, both Murphi models, the full RTL at `LANES` = 16 passing all twelve
testbench runs at both levels, mutants and coverage at both levels, placement of both
levels within 5% of the period, early sign-off of both levels, equivalence of the placed
slice with its RTL, and CI.

Open, with the misses listed in `signoff/pending`:

- The design is **not signed off**. The slice's first whole sign-off (signoff-1) failed on
  four M4 markers where the macros stack, on IR drop under the south M6 band, and on the
  testbench's shift run on scan-stitched netlists. Each is fixed and was shown by the
  sign-off's own checks run alone (layout-fix, and the coverage and gate-simulation
  checks of the shift run), but no whole sign-off of the slice has run since.
- The top has not been through clock tree, routing or a whole sign-off. The flat timing
  script across the hierarchy is not written, and the scan shift check has run on the
  slice's final netlist only (8 chains, 16,002 flops, pass).
- RTL freeze has not been declared.
- Both levels are well above their cell estimates; see the first synthesis record.

## Building

The flow runs from a clean checkout with the tools installed on the machine:

- `make` builds both levels through placement and the slice's views;
  `make zvc_slice-gds` takes the slice through the clock tree, routing and GDS.
- `make ci` is the test command, which `.ci/run` calls: the slice's flow through
  placement, the floorplan check, equivalence of the placed slice, `signoff run` with
  `lock,design,bench,mutants` at both levels, and the early sign-off of both levels.
- `make model` runs the two Murphi models; it needs the Debian package `rumur` and runs
  outside CI.

Sign-off is the machine's `signoff` command, configured in `signoff/`; the project needs it
installed. The synthesis, place-and-route, simulation and equivalence tools, with their
versions and the step each runs, are described in `tools/README.rst`.
