Release 1.5 run
===============

Release 1.5 is commit ``f7490e3``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built and signed off with::

    make signoff SIGNOFF_ARGS="--release -j 10"
    make handoff handoff-check
    make handoff handoff-check RELEASE=1.5
    make release-handoff-check-lib-bad RELEASE=1.5

``make signoff`` took 80 min 24 s (2026-12-27, 07:48 to 09:08 UTC) and
ended with exit 0. It rebuilt release 1.1 and signed it off, built the
ECO of release 1.2 on its database and signed that off, built the 1 GHz
grade and signed it off, then synthesized the patched sources at 1.0 ns with
clock gates from register enables, built the low-power grade with its gate
stage and new tree from its floorplan to GDS and signed it off, each with
its own checks. A dry run of ``.ci/run`` shared the machine for its first
16 minutes. The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all four configurations and every own check

All four reports are marked release (``"release": true`` in each
``report.json``). In each, ``record`` passed 20 of 20 items against
``runs/signoff.csv``. The low-power grade's ``goals`` passed 4 of 4 items,
``power_mw`` at most 50.0 among them, and its figures equal those of its
``--record`` run (run "lp15 record"): power 49.675 mW, setup +35.61 ps,
hold +9.25 ps, 56,507 cells after synthesis. Every check's line of that
report is in ``runs/signoff_1ghz_lp_1_5.txt``.

Rebuilt layouts
---------------

.. list-table:: SHA-256 prefixes
   :header-rows: 1

   * - Layout
     - ``3_place.def``
     - ``final.def``
     - ``final.v``
     - As in
   * - 1.1
     - aa606868
     - 5cd9f3f5
     - 03896443
     - ``runs/release_1_3.rst``
   * - ECO (1.2)
     -
     - 639fe7dd
     - e1643771
     - ``runs/release_1_3.rst``
   * - 1 GHz grade (1.3)
     - 388e3f39
     - 619e1abc
     - 720122e9
     - ``runs/release_1_3.rst``
   * - Low-power grade (1.5)
     - 7850d5c3
     - 5549dacc
     - 4992143c
     - the working folder's build, from which run "lp15 record" came
       (7850d5c3, 5549dacc, 4992143c)

The three earlier layouts came out byte for byte as in release 1.3, and
the low-power grade's placement as in release 1.4 (its synthesis, gating
and placement are 1.4's).

The low-power grade
-------------------

``frozen`` passed all four items with 0 changes: ports, pins, pin order and
outline against release 1.1's final DEF. The gate stage and the tree stage
printed, as in the record run::

    gates: 266 gates, 137 clones, 5 sizes
    gates: 403 leaves, load 0.4 to 30.0 fF, estimated slew at most 47.9 ps
    cts: balance round 4, 1 gates changed, 141 delay buffers and 1 gates a level up in all, 182 of 412 gates within 5 ps of their aim, worst 16.4 ps
    cts: SRAM arrivals at SS spread over 6.5 ps

Own checks on its layout, from the run's log::

    scan_shift: PASS, 8 chains in 2 s
    check_vt: PASS, SLVT 10.2% of the placed cells, limit 32%
    check_util: PASS, 58.4% of the core L
    xcheck_netlist: PASS in 1 s
    check_floorplan: 33 passed, 0 failed
    lef_check: PASS
    equiv: PASS        (clock_gates: as_enables, EQUIVALENT, with the 137 clones)
    4 passed, 0 failed        (regs, resets, transfer_resets, backpressure at 1.0 and 2.5 ns)
    own-checks: PASS

The own checks of 1.1, the ECO and the 1 GHz grade passed as in release
1.4. The clock report and the hold buffers by place of this layout are
those of run "lp15 record" (``runs/clock_1ghz_lp.txt``,
``runs/hold_buffers_1ghz_lp.txt``), since the layout is the same byte for
byte.

Hand-off
--------

``make handoff handoff-check`` (5 min 12 s, exit 0) built the 1.2 views and
passed all four view checks.

``make handoff handoff-check RELEASE=1.5`` (4 min 11 s, exit 0) built the
low-power grade's views into ``build/1ghz_lp/handoff/`` and passed::

    lef_check: reference build/eco1/handoff/emory_ide.lef, 502 pins, 502 of 502 pins the same in name, order, direction, use, layers and shapes, 0 differences
    lef_check: PASS
    lib_check: allow signoff/emory_ide_1ghz_lp.toml, 23 ports constant or unread
    lib_check: PASS, 56 differences from sign-off over 5 ps need a reason
    sdc_check: func SS setup slack 35.6 ps, sign-off 35.6 ps, difference +0.0 ps, match
    sdc_check: func TT setup slack 146.3 ps, sign-off 147.2 ps, difference -0.8 ps, match
    sdc_check: func FF hold slack 9.2 ps, sign-off 9.2 ps, difference -0.0 ps, match
    equiv: PASS
    handoff-check: PASS

All twelve mode and corner slacks lay within 0.8 ps of sign-off's, against
the grade's tolerance of 2 ps (3 ps for 1.4). The timing-view check read the
allow list of the grade's own configuration.

``make release-handoff-check-lib-bad RELEASE=1.5`` (4 s, exit 0) dropped
the ``unread_input`` entry for ``ahb_htrans[0]`` from a copy of that
configuration and saw the timing-view check fail::

    lib_check_bad: PASS, the copy failed with 3 new faults, all on the dropped ports

CI
--

A dry run of ``.ci/run`` in a fresh clone of ``f7490e3`` in a bare
environment (``env -i``, an empty home, only ``PATH``) passed in 938 s
(15 min 38 s, exit 0) while the release run used the machine beside it.
