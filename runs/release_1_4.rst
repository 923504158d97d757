Release 1.4 run
===============

Release 1.4 is commit ``a49433c``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built and signed off with::

    make signoff SIGNOFF_ARGS="--release -j 10"
    make handoff handoff-check
    make handoff handoff-check RELEASE=1.4
    make release-handoff-check-lib-bad RELEASE=1.4

``make signoff`` took 83 min 40 s (2026-12-27, 00:56 to 02:20 UTC) and
ended with exit 0. It rebuilt release 1.1 and signed it off, built the ECO
of release 1.2 on its database and signed that off, built the 1 GHz grade
and signed it off, then synthesized the patched sources at 1.0 ns with
clock gates from register enables, built the low-power grade from its
floorplan to GDS and signed it off, each with its own checks. The run
printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all four configurations and every own check

All four reports are marked release (``"release": true`` in each
``report.json``). In each, ``record`` passed 20 of 20 items against
``runs/signoff.csv``. The low-power grade's ``goals`` passed 4 of 4 items,
``power_mw`` at most 50.0 among them, and its figures equal those of its
``--record`` run (run "lp record"): power 49.593 mW, setup +34.43 ps,
hold +8.55 ps, 56,507 cells after synthesis.

An earlier start of the same run, the day before, was stopped by a restart
of the machine during the low-power grade's sign-off; its layouts had the
same SHA-256 prefixes as those below. This run began again from an empty
folder.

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
   * - Low-power grade (1.4)
     - 7850d5c3
     - b525a048
     - dd6b34a0
     - the working folder's build, from which run "lp record" came

The three earlier layouts came out byte for byte as in release 1.3.

The low-power grade
-------------------

``frozen`` passed all four items with 0 changes: ports, pins, pin order and
outline against release 1.1's final DEF. Own checks on its layout, from the
run's log::

    scan_shift: PASS, 8 chains in 2 s
    check_vt: PASS, SLVT 12.9% of the placed cells, limit 32%
    check_util: PASS, 59.4% of the core L
    xcheck_netlist: PASS in 1 s
    check_floorplan: 33 passed, 0 failed
    lef_check: PASS
    equiv: PASS        (clock_gates: as_enables, EQUIVALENT)
    4 passed, 0 failed        (regs, resets, transfer_resets, backpressure at 1.0 and 2.5 ns)
    own-checks: PASS

The own checks of 1.1, the ECO and the 1 GHz grade passed as in release
1.3.

Hand-off
--------

``make handoff handoff-check`` (5 min 1 s, exit 0) built the 1.2 views and
passed all four view checks, every constraint slack within 1.2 ps of
sign-off, as in release 1.3.

``make handoff handoff-check RELEASE=1.4`` (3 min 32 s, exit 0) built the
low-power grade's views into ``build/1ghz_lp/handoff/`` and passed::

    lef_check: reference build/eco1/handoff/emory_ide.lef, 502 pins, 502 of 502 pins the same in name, order, direction, use, layers and shapes, 0 differences
    lef_check: PASS
    lib_check: allow signoff/emory_ide_1ghz_lp.toml, 23 ports constant or unread
    lib_check: PASS, 51 differences from sign-off over 5 ps need a reason
    sdc_check: func SS setup slack 34.4 ps, sign-off 34.4 ps, difference +0.0 ps, match
    sdc_check: func TT setup slack 151.4 ps, sign-off 153.7 ps, difference -2.4 ps, match
    sdc_check: func FF hold slack 7.3 ps, sign-off 8.5 ps, difference -1.3 ps, match
    equiv: PASS
    handoff-check: PASS

All twelve mode and corner slacks lay within 2.4 ps of sign-off's, none
above it by more than 0.2 ps, against the grade's tolerance of 3 ps. The
timing-view check read the allow list of the grade's own configuration.

``make release-handoff-check-lib-bad RELEASE=1.4`` (3 s, exit 0) dropped
the ``unread_input`` entry for ``ahb_htrans[0]`` from a copy of that
configuration and saw the timing-view check fail::

    lib_check: FAIL, 3 faults
    lib_check_bad: PASS, the copy failed with 3 new faults, all on the dropped ports

CI
--

A dry run of ``.ci/run`` in a fresh clone of ``d8f60d7`` (the release
commit and later documents) in a bare environment (``env -i``, an empty
home, only ``PATH``) stopped after 8 min 17 s: synthesis found no
``FLOW_HOME``, which the machine's own environment sets. Commit ``aab9a1b``
gives ``.ci/run`` the kit's installed place when the environment has none.
The dry run in a fresh clone of ``aab9a1b``, in the same bare
environment, passed in 801 s (13 min 21 s, exit 0), with early sign-off of
the low-power grade's constraints on its synthesized netlist
(``early-1ghz-lp``: lock, constrained, exceptions and sdc passed).
