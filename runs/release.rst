Release run
===========

The release commit ``926828a`` was cloned afresh beside the locked limits,
with an empty build folder, and built and judged by two commands on
2026-12-26:

.. code-block:: text

   make signoff SIGNOFF_ARGS="--record -j 10"    1,560 s, exit 0
   make handoff handoff-check                     447 s, exit 0

The first rebuilt synthesis and every layout stage, the ECO stage
included, ran the sign-off command and then the own checks. The second
wrote the hand-off views from the routed database and checked them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 502 s
   PASS  slack        48 of 48 items passed, 505 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1337 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS emory_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS
   check_vt: PASS, SLVT 0.0% of the placed cells, limit 32%
   check_util: PASS, 60.7% of the core L
   xcheck_netlist: PASS in 1 s
   own-checks: PASS
   lef_check: PASS
   lib_check: PASS, 58 differences from sign-off over 5 ps need a reason
   sdc_check: func SS setup slack 63.7 ps, sign-off 63.7 ps, difference -0.0 ps, match
   equiv: PASS
   handoff-check: PASS

``record`` is not applicable in a run that writes the record:
``--record`` wrote ``runs/signoff.csv``, which later runs are compared
against. The goals are the verdict latency (10 cycles, at most 12), the
GHASH rate (4.0 cycles a block, at most 4) and the die area (39,489.6 um2,
at most 39,490).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First passing run (0738503)
     - Release run (926828a)
   * - Setup slack, SS / TT / FF (func)
     - +52.2 / +233.2 / +305.7 ps
     - +63.7 / +254.0 / +322.8 ps
   * - Hold slack, SS / TT / FF (func)
     - +23.4 / +14.0 / +5.5 ps
     - +31.3 / +18.9 / +11.3 ps
   * - Setup slack, SS (shift)
     - +260.2 ps
     - +246.0 ps
   * - Clock latency, skew, slew (core_clk)
     - 211 ps, 18.3 ps, 40.6 ps
     - 212 ps, 22.8 ps, 38.5 ps
   * - Static IR drop
     - 1.93% (13.5 mV)
     - 1.76% (12.3 mV)
   * - Power (workload, TT)
     - 49.4 mW
     - 49.5 mW
   * - Cells after synthesis, placed
     - 66,121, 74,735
     - 66,042, 73,956
   * - Coverage, lines and branches
     - 97.3%, 96.9%
     - 98.2%, 97.5%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The figures in ``README.rst`` and ``doc/release.rst`` are this run's. The
hand-off check compared each mode's SDC in a fresh timing session with
sign-off's worst slacks at every corner, and all twelve agreed within
0.4 ps. The one surviving mutant is a lane's input clock-gate enable stuck
at 1 (``doc/verification.rst``).

Repeat with the release bars
----------------------------

A second fresh clone, of ``fa90160`` (release notes added; the code as in
``926828a`` apart from the script that draws the README's picture), ran
``make signoff SIGNOFF_ARGS="--release -j 12"`` (1,941 s) and
``make handoff handoff-check`` (524 s). Without ``--record``, the record
check compared the run with ``runs/signoff.csv`` from the release run.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: PASS
   handoff-check: PASS

``report.json`` marks the run as a release run. Every figure equalled the
release run's except the bench's own simulation time (7.5 s against
5.6 s), so the figures in ``README.rst`` are reproduced from a clean
checkout.
