Closure pass: slice-pass-5 and top-pass-4
=========================================

Sign-off's timing of the top's previous layout (top-pass-3) left three misses: func setup at
SS of -0.05 ps from ``npu0_st_valid`` into ``u_slice0``, one hold link of -0.5 ps in the test
modes at FF, and its timing audits had not finished. We took each to its cause.

Timing correlation
------------------

The flow read +8.4 ps where sign-off read -0.05 ps. The main difference was extraction:
The router's own gave 9% more capacitance than sign-off's OpenROAD extraction and no via
resistance, and the ECO stage read neither the clock ports' driving cells nor ``scan_en`` held
low. The final and ECO stages now extract with OpenROAD as sign-off does and time with
sign-off's constraints; the slice's SPEF equals sign-off's but for its date. The table and the
one difference left, the register at the mean clock arrival, are in the record "Timing
correlation between the flow and sign-off".

The port path into u_slice0
---------------------------

``npu0_st_valid`` reaches a long path inside the slice (a count through two full adders, 267 ps
at SS) and short ones (``expect_second``). Its window at the pin was 48 ps of setup and 157 ps
of hold at SS. The slice's budgets (435 ps and -5 ps at the pin) were the top's plus its port
buffer and wire and the clock offset between the levels. But a top input counts from a register
at the top and reaches a slice register through both trees, with the 5% derates on the top's
tree as well (464 ps to the slice's clock pin at SS, 261 ps at FF) and no credit for the common
part: about 40 ps more setup at SS, and some 20 ps
more hold at FF, than the slice's own analysis sees. Flat timing showed the same path at +10.5 ps
of setup. So the top had to put hold delay ahead of the pin (two buffers, 36 ps at SS), and the
long path behind it then had no setup left. Every slice0 input showed the same pattern: a
median setup slack of 21.5 ps against 71 to 78 ps at slices 1 and 2, because the routing stage's
estimates priced the long clock trunk to slice0 about 25% above extraction, so that slice0's
clock read 17 ps late at FF and hold repair put delay ahead of its inputs.

Fixes, each at its level:

- Slice: its NPU and AXI4 inputs take 30 ps more and 20 ps less (465/-25 and 510/-25 ps), so
  the slice puts hold delay on its own short paths, behind the branch, and meets setup on the
  long ones with the top's share taken off.
- Top: the routing stage estimates from the extraction rules, which came within 5 ps of
  sign-off's parasitics at slice0's clock pin; it put 872 hold buffers in with the old slice
  views against 2,576 before.

.. list-table:: Ports into slices: top-pass-3 from sign-off (run top-timing-5), top-pass-4 from the flow's ECO stage on sign-off's extraction
   :header-rows: 1

   * - Run
     - ``npu0_st_valid``
     - Worst setup, SS
     - Worst hold, FF
   * - top-pass-3 (sign-off)
     - setup -0.05 ps, hold +7.9 ps, two hold buffers ahead of the pin
     - -0.05 ps
     - +0.5 ps
   * - top-pass-4
     - setup +24.9 ps, hold +17.9 ps, its port buffer a small delay cell (HB1xp67)
     - +15.0 ps
     - +4.9 ps

Three things found on the way had to be fixed too. The slice's hold repair after the tree took
its input paths' setup to zero on placement estimates, and a table path to slice0's far edge
read -10 ps at the top before it was routed, so the tree stage no longer checks setup; routing,
the ECO stage and sign-off do. With the slices' new views the top's stitching started two chains
on ``clk_cfg`` flops, and those scan inputs missed the crossing bound by 238 ps in both the
flow's timer and OpenROAD's, because their delay counts from a register 680 ps into the core
tree; the stitching now starts every top chain on a ``clk_core`` flop. And ``make LEVEL-gds``
did not extract the final wires, so a rebuilt layout kept its old SPEF.

The test-mode hold link
-----------------------

In the functional mode the scan clocks are data, and the routing stage's repair put a buffer
ahead of the configuration clock mux's scan input and resized its input buffer, after the
test-mode hold stage had timed that tree. The test-mode hold stage now marks the scan clock
nets from each port to its mux as clock nets and holds them and their buffers. Arrivals in shift
at FF, with placement estimates on both databases so that only the netlist differs
(``scripts/test_clock_arrivals.tcl``):

.. list-table::
   :header-rows: 1

   * - Pin
     - top-pass-3, test-mode hold stage
     - top-pass-3, ECO stage
     - top-pass-4, test-mode hold stage
     - top-pass-4, ECO stage
   * - ``u_clock_cfg.u_mux/Y``
     - 61.9
     - 73.6
     - 89.4
     - 89.4
   * - ``u_reg_port.u_ack_sync.meta_q/CLK``
     - 185.8
     - 197.0
     - 197.8
     - 197.8
   * - ``u_reg_port.done_q/CLK``
     - 220.7
     - 213.8
     - 210.6
     - 210.6

In top-pass-3 the path from ``scan_clk_top`` gained ``load_slew15870`` and its input buffer went
from BUFx3 to BUFx2 of another flavor between the two stages; in top-pass-4 each scan clock path
has the same cells at both.

Layouts
-------

- slice-pass-5: flow of ``8dbb0f9``. ECO stage, which adds nothing: setup +16.1 ps, hold
  +1.8 ps on sign-off's parasitics. SLVT 6.3% of cells, 3,941 hold cells (2.54% of cell area).
  Rebuilt from the same commit in a fresh work tree, it came out byte for byte the same.
- top-pass-4: flow of ``5c9d196``. Routing stage: setup +4.6 ps, hold +9.4 ps on estimates; ECO
  stage, 3,757 cells moved to a faster flavor: setup +15.0 ps, hold +4.9 ps. SLVT 13.9%, 2,735
  hold cells (4.49% of cell area).
