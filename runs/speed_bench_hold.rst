Sign-off with the held testbench
================================

The testbench was changed to hold at any clock ratio (commit f5c49de,
``doc/verification.rst``) and is held unchanged from there for the faster
grade. This run checks that both 850 MHz configurations still sign off
with it, and that the 850 MHz build did not move.

Run
---

A fresh clone of commit f5c49de, beside the locked limits, with an empty
build folder: ``make signoff SIGNOFF_ARGS="-j 10"``, 66 minutes. It rebuilt
release 1.1 from the RTL, ran the sign-off command on it and the project's
own checks on its layout, then built the ECO of release 1.2 on that database
and ran its configuration, the own checks and the equivalence of its netlist
with the patched RTL.

::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, both configurations and every own check

The record check passed in both (20 of 20 figures within 2% of
``runs/signoff.csv``), so the record was not renewed. The new testbench moved
no recorded figure: ``bench_ghash_cycles_per_block`` 4,
``bench_lane_limited_cycles_per_block`` 4.444, ``bench_verdict_latency_cycles``
10, ``bench_ctr_wait_fab_cycles`` 11 and ``bench_ctr_wait_core_cycles`` 24, as
in release 1.2. Coverage stayed at 98.2% of lines and 97.5% of branches, and
mutants at 29 of 30 (survivor 14, a lane's clock-gate enable, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 run
     - This run
   * - Setup slack, SS func
     - +65.4 ps
     - +65.4 ps
   * - Hold slack, FF
     - +9.9 ps
     - +9.9 ps
   * - Power, workload at TT
     - 49.6 mW
     - 49.6 mW
   * - Wire length, 1.1 and ECO
     - 605,271 um, 605,309 um
     - 605,271 um, 605,309 um
   * - Synthesis cells (1.1, patched)
     - 66,042, 65,753
     - 66,042, 65,753

Every figure of both reports (``report.json``) equals the release 1.2
run's, power to the last digit, since the workload run did not change.

Own checks passed on both layouts: the scan shift through all 8 chains,
SLVT 0.0%, 61.3% of the core L, and the four-state reset check on the final
netlist.

Byte-identical build
--------------------

The run's synthesized netlist, ``3_place.def``, ``final.def`` and
``final.v`` of release 1.1 have the MD5 sums 31b55e46, 9d4a0f25, ce264af5 and
35b67b56, and the ECO's synthesized netlist, ``final.def`` and ``final.v``
faa973da, 00e3b4c4 and f64b27a1, each equal to the release 1.2 sign-off
run's file. The period variable in the func SDC, the rewritten crossing
comments, the Vt lists of synthesis and layout and the grade's stamps left
the 850 MHz build as it was.

Testbench checks around the run
-------------------------------

- ``make eco-bench-1.1``: the patched testbench still fails on the 1.1 RTL,
  as it must (``transfer_resets``: ``CORE_RESET_SEEN`` read 1 in 173 of 243
  both-reset cases).
- ``make bench-matrix``: 60 of 60 cells passed (``doc/verification.rst``).
- Not run here: the hand-off views, which the testbench does not touch.
