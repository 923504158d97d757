Release 1.3 run
===============

Release 1.3 is commit ``58616c2``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built and signed off with::

    make signoff SIGNOFF_ARGS="--release -j 10"
    make handoff handoff-check
    make handoff handoff-check RELEASE=1.3
    make handoff-check-lef-bad-1.3

``make signoff`` took 101 min 17 s and ended with exit 0. It rebuilt
release 1.1 and signed it off, built the ECO of release 1.2 on its database
and signed that off, then synthesized the patched sources at 1.0 ns, built
the 1 GHz grade from its floorplan to GDS and signed it off, each with its
own checks. The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all three configurations and every own check

All three reports are marked release. In each, ``record`` passed 20 of 20
items: the figures of 1.1 and of the ECO lay within 2% of those recorded
before release 1.2, and the grade's within 2% of those of its ``--record``
run (``runs/grade_1ghz.rst``); every figure of the grade's report equals
that run's.

Rebuilt layouts
---------------

The 850 MHz layouts came out byte-identical to those of the release 1.2
run: 1.1's ``3_place.def``, ``final.def`` and ``final.v``, and the ECO's
``final.def`` and ``final.v`` (SHA-256 prefixes aa606868, 5cd9f3f5,
03896443, 639fe7dd and e1643771 in both runs). The grade's ``3_place.def``,
``final.def`` and ``final.v`` equal those built in the working folder
(388e3f39, 619e1abc and 720122e9), from which its record run came.

The grade
---------

``frozen`` passed all four items with 0 changes: ports, pins, pin order and
outline against release 1.1's final DEF. The grade's figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``emory_ide_1ghz``
   * - Setup at SS, func
     - +30.9 ps (``err_ready`` into the error queue)
   * - Hold at FF
     - +8.0 ps (a GHASH scan hop)
   * - Static IR drop, VDD and VSS
     - 2.04% (14.3 mV), 1.96% (13.7 mV)
   * - Power, workload at TT
     - 58.3 mW
   * - Cell area, wire length
     - 10,987 um2, 591,720 um
   * - Cells after synthesis
     - 66,852
   * - Bench at 1.0 ns
     - 4 cycles a GHASH block, 4.444 lane-limited, verdict in 10 cycles,
       counter access within 10 fab cycles

Own checks on the grade's layout, from the run's log::

    scan_shift: PASS, 8 chains in 4 s
    check_vt: PASS, SLVT 5.5% of the placed cells, limit 32%
    check_util: PASS, 61.3% of the core L
    xcheck_netlist: PASS in 2 s
    check_floorplan: 33 passed, 0 failed
    lef_check: PASS
    equiv: PASS
    4 passed, 0 failed        (regs, resets, transfer_resets, backpressure at 1.0 and 2.5 ns)
    own-checks: PASS

The own checks of 1.1 and the ECO passed as in release 1.2 (scan shift,
Vt share 0.0% SLVT, 61.3% utilization, the four-state reset check), and
the ECO's final netlist was proved equal to the patched RTL.

Hand-off
--------

The three hand-off commands took 15 min 34 s together and ended with exit
0. ``make handoff handoff-check`` built the 1.2 views and passed all four
view checks, every constraint slack within 1.2 ps of sign-off (func SS
setup +65.4 ps, FF hold +9.9 ps). ``make handoff handoff-check
RELEASE=1.3`` built the grade's views (with SLVT views read) and passed::

    lef_check: reference build/eco1/handoff/emory_ide.lef, 502 pins, 502 of 502 pins the same in name, order, direction, use, layers and shapes, 0 differences
    lef_check: PASS
    lib_check: PASS, 56 differences from sign-off over 5 ps need a reason
    sdc_check: func SS setup slack 31.8 ps, sign-off 30.9 ps, difference +0.9 ps, match
    sdc_check: func FF hold slack 8.0 ps, sign-off 8.0 ps, difference +0.0 ps, match
    sdc_check: shift SS setup slack 248.9 ps, sign-off 248.9 ps, difference +0.0 ps, match
    handoff-check: PASS

with all twelve mode and corner slacks within 0.9 ps of sign-off and the
hand-off netlist proved equal to the patched RTL. The 56 differences of
the timing-view check are the same kinds as 1.2's, which also has 56.
``make handoff-check-lef-bad-1.3`` saw the abstract check fail on each of
its four broken copies, among them the grade's abstract with ``scan_in[0]``
moved 0.864 um along the south edge (``lef_check_bad: moved_pin caught``).
