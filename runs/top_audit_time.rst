Time of the top's timing audit
==============================

Sign-off's timing audit of the top in func at SS (the session behind the clocks, sdc,
constrained and exceptions checks) took 116 minutes on the first-pass layout (top-whole-1) and
had not finished after 120 minutes on the final one (top-timing-5). We read its script and log
in the run folder and timed the queries it makes in a session of our own on the final layout,
with the committed constraints and variants of them (OpenROAD, one thread, SS Liberty, sign-off's
SPEF).

Nearly all of the time goes into one query for each input port, made twice (before and after the
path exceptions): ``find_timing_paths -path_delay min_max -from PORT``. Each takes 1.1 to 1.3 s,
whatever the port's cone: a port that reaches no endpoint takes as long as one that reaches two.
With ``-from`` alone the timer visits every endpoint of the design (17,329) for each query; the
same query limited to the port's own endpoints took 4 to 6 ms. Outputs take under a millisecond.

.. list-table:: Seconds a query, and one census of 4,356 inputs and 4,925 outputs
   :header-rows: 1

   * - Constraints
     - Inputs, mean and worst
     - One census
     - What it gives up
   * - As committed
     - 1.21 to 1.25, 2.9
     - 88 to 90 min
     -
   * - Port delays from ``-clock`` alone, no reference register
     - 1.18 to 1.21, 2.9
     - 86 to 88 min
     - every port path moves by the tree's delay (up to 810 ps)
   * - No path exceptions (same session, before and after)
     - 1.09 to 1.14 against 1.26 to 1.29
     - 79 to 83 min
     - the crossings and the reset pins lose their bound
   * - ``clk_cfg`` at 9,996 ps (12 periods of ``clk_core``)
     - 1.06 to 1.19
     - 77 to 86 min, within the noise
     - 4 ps on the register port

No constraint change gains more than about 6%, and none of those that gain anything keeps every
path timed as before, so the constraints stay as they are. The audit needs 135 to 180 minutes
on this machine, depending on its load, and the top's settings now give it a patience of 6
(240 minutes). Queries from ``scan_mode`` and ``scan_clk_top`` did not end within minutes in our
session; the audit's own handling of ports that feed the clock ahead of their reference register
is not ours to test, and its first-pass run did end.

The measurements ran two sessions at a time beside other jobs, so single figures scatter by 10 to
30%; the comparisons within one session are the firmer ones.

On top-pass-4 (run top-audits-6, ``--only clocks,sdc,constrained,exceptions``, ``-j 3``, beside
other runs) the func audit at SS ran from 03:48 to 05:54, 126 minutes, within the new patience.
The shift audit at SS started only when it had ended, and went through its input ports at the
same pace, so the three modes' audits one after another need about six hours. The run was
stopped at that point, before the shift audit ended, and gave no verdict on the four checks.
Whether sign-off runs them one after another in every run, as it did here, decides whether a
whole run of the top fits in a working session; the first-pass run top-whole-1 ended all four
checks at 128 minutes.

In the whole run of closing-1 (``-j 12``, top-pass-5), sign-off started the three modes'
audits side by side: shift and capture ran from about 07:57 to 09:30 and 09:32, func from
about 08:05 to 10:10, and all four checks passed. The whole run took 139 minutes. At
``-j 3`` (top-audits-6) they had run one after another, at ``-j 12`` side by side, so a whole
run of the top fits in a working session at the higher thread count.
