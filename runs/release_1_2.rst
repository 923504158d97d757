Release 1.2 run
===============

Release 1.2 is commit ``3179e8f``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built and signed off with::

    make signoff SIGNOFF_ARGS="--release -j 10"
    make handoff handoff-check

``make signoff`` took 66 min 54 s. It rebuilt synthesis and every layout
stage of release 1.1, whose final DEF and netlist came out byte-identical
to those built in the working folder, signed 1.1 off and ran the own checks
on it. It then applied the ECO's patch to a copy of the sources,
synthesized it, ran the ECO script on the 1.1 database, finished and
streamed out the result, signed that off with ``signoff/emory_ide_eco1.toml``,
ran the own checks on it and proved its netlist equal to the patched RTL.
The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, both configurations and every own check

Both reports are marked release. In both, ``record`` passed 20 of 20
items: the 1.1 figures lay within 2% of those recorded in the 1.0 run, and
the ECO's within 2% of those recorded by its ``--record`` run before this
one (``runs/eco1.rst``).

ECO
---

From the ECO's log and the ECO configuration's report::

    eco: before ss slack to reset_seen/D 981.7 ps
    eco: before ff slack to reset_seen/D 49.3 ps
    eco: 4 nets changed pins: _018747_, _034879_, net2263, spare_lane0_1_low0
    eco: 0 violations after detailed routing
    eco: after ss slack to reset_seen/D 960.0 ps
    eco: after ff slack to reset_seen/D 59.0 ps
    spare_state: free gates per group: 1 groups with 21, 38 groups with 22
    compare: cells 169904 and 169904, added 0, removed 0, moved or resized 0
    compare: nets 77236 and 77236, 4 with other pins, 4 with other wiring
    cone: PASS, equal over all 32 values of 5 leaves
    PASS  frozen       19 of 19 items passed, 509 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

Every item of ``frozen`` passed with 0 changes: ports, pins, pin order,
outline, placement, base layers, clock tree, and the layers V3, M4, V4, M5,
V5, M6, V6, M7, V7, M8, V8 and M9. The make target ``eco-cone`` also
prints ``cone: FAIL, 16 of 32 leaf values differ`` for the 1.1 layout,
which it requires; the line is that comparison's, not a failure of the run.

The patched testbench passed all 12 runs on the patched RTL (``bench``),
and on the synthesized and the final netlist from four start states each
(``gatesim``, 24 items). In every ``transfer_resets`` run it printed::

    transfer_resets: fab reset: CORE_RESET_SEEN read 1 in 243 of 243 cases
    transfer_resets: core reset: CORE_RESET_SEEN read 1 in 243 of 243 cases
    transfer_resets: both resets: CORE_RESET_SEEN read 1 in 243 of 243 cases

Coverage of the patched RTL was 98.2% of lines and 97.5% of branches, and
the mutants 29 of 30 (20 of 20 in control), with the same survivor as in
1.1, a lane's input clock-gate enable stuck at 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``emory_ide`` (1.1)
     - ``emory_ide-eco1`` (1.2)
   * - Setup at SS, func and shift
     - +65.4 ps, +238.2 ps
     - +65.4 ps, +238.2 ps
   * - Hold at SS and FF
     - +26.4 ps, +9.9 ps
     - +26.4 ps, +9.9 ps
   * - Static IR drop
     - 1.71% (11.9 mV)
     - 1.71% (11.9 mV)
   * - Power, workload at TT
     - 49.6 mW
     - 49.6 mW
   * - Cells after synthesis
     - 66,042
     - 65,753 (patched RTL)
   * - Placed cells, cell area
     - 76,267, 10,991.7 um2
     - 76,267, 10,991.7 um2
   * - Wire length
     - 605,271 um
     - 605,309 um
   * - Own checks
     - scan shift, Vt share, utilization (61.3%), reset on the netlist:
       PASS
     - the same: PASS

Hand-off views
--------------

``make handoff handoff-check`` built the views of the ECO's layout into
``build/eco1/handoff/`` and checked them in 10 min 49 s: the abstract in
8 s, the timing views in 15 s (2,832 port values within 0.7 ps of the
netlist), the constraints in 353 s and the netlist's equivalence with the
patched RTL in 38 s. The constraint check now reads the clock gates' views
mended, and every one of its twelve figures lay within 1.2 ps of sign-off's
and shift hold at SS equalled it::

    sdc_check: shift SS hold slack 26.4 ps, sign-off 26.4 ps, difference -0.0 ps, match
    sdc_check: func FF setup slack 308.9 ps, sign-off 307.7 ps, difference +1.2 ps, match
    handoff-check: PASS

The GDS carries the L on 235/0, and the abstract check found no layer but
the die boundary with shapes in the notch, as for 1.1.

After the run, ``make handoff-check-lef-bad`` with the ECO's folders
(``FLOW_DIR=build/eco1/flow HANDOFF_DIR=build/eco1/handoff``) ran the
abstract check on the 1.2 views and on three broken copies of them, in
51 s. The views passed and each copy failed::

    lef_check: FAULT GDS layer 20/0 has 1 shapes in the notch, up to 0.020 um past its edges, e.g. (99.36,114.822;99.38,114.84)
    lef_check: FAULT M2 has 1 shapes within 0.009 um of the notch edges, closest 0.005 um at (96.997,114.822;99.355,114.84)
    lef_check: FAULT M3 has 1 obstructions in the notch, e.g. (149.04, 149.04, 150.04, 150.04)
    lef_check_bad: PASS, every broken copy failed

The floorplan and scan check (``scripts/check_floorplan.tcl``), which CI
runs on the placed layout, was also run by hand on both final DEFs of the
clone. It gave the same 31 passes and the same 2 failures on each: the
utilization of the L (87.4%) and the pin bands (80% covered), both targets
of the placed layout that filler and decap cells exceed on a final one.
Every chain, the ``scan_en`` tree, the pins, the macros and the notch
passed on both, so the ECO changed none of them.

CI
--

A dry run of ``.ci/run`` (``make ci``) in a fresh clone of ``a46f69c``
(the release commit and later documents) with an empty home passed in
1,569 s, with the hand-off views of the release run being built beside it
for its first ten minutes. It now runs ``make eco-bench`` (the patch
applied, the patched testbench and register unit test on the patched RTL)
in place of ``make bench``, whose testbench sign-off's bench check runs
too; the release 1.1 dry run took 1,260 s.

1.1 views
---------

``make handoff handoff-check RELEASE=1.1`` then built the 1.1 views from
the same clone into ``build/handoff/`` and checked them against the 1.1
sign-off report, in 8 min 50 s: all four checks passed, and with the mended
clock-gate views the constraint check read shift hold at SS equal to
sign-off's::

    sdc_check: shift SS hold slack 26.4 ps, sign-off 26.4 ps, difference -0.0 ps, match
    handoff-check: PASS
