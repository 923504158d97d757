Release 1.1 run
===============

The release commit ``409ea69`` was cloned afresh beside the locked limits,
with an empty build folder, and built and judged by three commands on
2026-12-26:

.. code-block:: text

   make signoff SIGNOFF_ARGS="--release -j 10"    1,594 s, exit 0
   make handoff handoff-check                     464 s, exit 0
   make handoff-check-lef-bad                     exit 0

The first rebuilt synthesis and every layout stage, spares and ECO stage
included, ran the sign-off command under the release bars and then the own
checks. The layout was the same, byte for byte in its DEF and netlist, as
the one built in the working folder from the same commit. The second wrote
the hand-off views and checked them, and the third showed the abstract
check failing on three broken copies of the release views.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  constrained  19 of 19 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: 10994 scan flops in the chains, 78 spare scan flops outside them
   SCAN PASS
   check_vt: PASS, SLVT 0.0% of the placed cells, limit 32%
   util: function cells 75292, 10883.1 um2, spares 975, 108.6 um2 (1.00% of the function's), taps 151.2 um2, macros 5979.1 um2
   check_util: PASS, 61.3% of the core L
   xcheck_netlist: PASS in 1 s
   own-checks: PASS
   lef_check: PASS
   lib_check: PASS, 56 differences from sign-off over 5 ps need a reason
   sdc_check: func SS setup slack 65.4 ps, sign-off 65.4 ps, difference +0.0 ps, match
   sdc_check: shift SS hold slack 29.6 ps, sign-off 26.4 ps, difference +3.2 ps, match
   equiv: PASS
   handoff-check: PASS
   lef_check_bad: past_edge caught
   lef_check_bad: near_edge caught
   lef_check_bad: notch_obs caught
   lef_check_bad: PASS, every broken copy failed

``record`` compared the run with ``runs/signoff.csv``, which the release 1.0
run wrote, and every figure lay within 2%, so the record was not renewed.
The report is marked as a release run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``926828a``)
     - Release 1.1 (``409ea69``)
   * - Setup slack, SS / TT / FF (func)
     - +63.7 / +254.0 / +322.8 ps
     - +65.4 / +229.5 / +307.7 ps
   * - Hold slack, SS / TT / FF (func)
     - +31.3 / +18.9 / +11.3 ps
     - +26.4 / +17.5 / +9.9 ps
   * - Setup slack, SS (shift)
     - +246.0 ps
     - +238.2 ps
   * - Clock latency, skew, slew (``core_clk``)
     - 212 ps, 22.8 ps, 38.5 ps
     - 213 ps, 24.4 ps, 41.0 ps
   * - Static IR drop
     - 1.76% (12.3 mV)
     - 1.71% (11.9 mV)
   * - Power, workload at TT
     - 49.5 mW
     - 49.6 mW
   * - Placed cells
     - 73,956
     - 76,267 (975 spares)
   * - Wire length
     - 598,316 um
     - 605,271 um
   * - Shapes past the notch edges
     - 18, up to 0.059 um
     - none

Worst paths
-----------

Sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
the run folder) list five paths a path group, not sorted by slack, so the
paths were ranked by the endpoint slacks of ``sta.tsv`` in the same folder
and read in the reports. The reports include each wire in the delay of the
cell it drives, so the wire's share of a path cannot be given. Stages count
the cells of the data path, the launching flop included. No path passes a
macro pin.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 8 24 24 8 36

   * - Mode
     - Start point
     - End point
     - Slack
     - What limits it
   * - func
     - ``u_sched.g_lane[3].u_lane.state[76]``
     - ``u_sched.g_lane[3].u_lane.state[2]``
     - 65.4 ps
     - Logic depth: one AES round, 23 stages, 1,049 ps of 1,176. The clock
       tree costs 10.5 ps net
   * - func
     - ``u_sched.g_lane[2].u_lane.state[90]``
     - ``u_sched.g_lane[2].u_lane.state[75]``
     - 71.0 ps
     - Logic depth: 24 stages, 1,034 ps. Clock tree 12.6 ps
   * - func
     - ``u_sched.g_lane[2].u_lane.state[90]``
     - ``u_sched.g_lane[2].u_lane.state[92]``
     - 72.1 ps
     - Logic depth: 24 stages, 1,052 ps. Clock tree 1.4 ps
   * - shift
     - ``u_ahb_regs.caddr[0]``
     - ``u_core_regs.crdata[21]``
     - 238.2 ps
     - The 1 ns ``set_max_delay`` of the register read crossing from
       ``fab_clk`` to ``core_clk``: 11 stages, 737 ps, fan-outs up to 14
   * - shift
     - ``u_ahb_regs.caddr[0]``
     - ``u_core_regs.crdata[14]``
     - 239.8 ps
     - The same crossing, 745 ps
   * - shift
     - ``u_ahb_regs.caddr[0]``
     - ``u_core_regs.crdata[15]``
     - 240.1 ps
     - The same crossing, 744 ps

In shift mode the clocked paths have over 6 ns of slack at 100 MHz, so the
crossings' delay bound leads there; in functional mode they rank behind the
lane paths with the same slack.

.. list-table:: Hold at FF, the same paths in both modes
   :header-rows: 1
   :widths: 24 24 8 44

   * - Start point
     - End point
     - Slack
     - What limits it
   * - ``u_sched.g_lane[3].u_lane.state[21]``
     - ``u_sched.g_lane[3].u_lane.state[12]`` (SI)
     - 9.9 ps
     - Clock tree: the capturing flop is on another leaf of the lane's gated
       clock and sees the edge 18.1 ps later, 4.4 ps after the common-path
       credit. The scan connection is one stage, 30.8 ps
   * - ``u_sched.g_lane[3].u_lane.state[107]``
     - ``u_sched.g_lane[3].u_lane.state[116]`` (SI)
     - 10.2 ps
     - Clock tree: 19.2 ps later, 5.5 ps net. One stage, 30.7 ps
   * - ``u_hold.record_rd[3]``
     - ``u_hold.records[15][8]`` (SI)
     - 10.2 ps
     - Clock tree: 18.0 ps later on the neighbouring ``core_clk`` leaf,
       5.5 ps net. One stage, 31.9 ps

If the block had to run faster, the lane round would change first: the
worst setup paths are whole AES rounds, 22 to 23 gates deep and 1.03 to
1.05 ns of the period, while the clock tree costs them at most 13 ps, so a
second pipeline stage in the round (after the S-box) gains far more than
any work on the tree or the wiring.

A dry run of ``.ci/run`` (``make ci``) in a fresh clone of ``409ea69``, with
an empty home folder, passed in 1,260 s: the tests, the sign-off groups that
need only the sources, the flow through placement with the spares, the
floorplan and scan check, early sign-off and the equivalence of the placed
netlist.

Not run: a trial metal-only change with the spares.
