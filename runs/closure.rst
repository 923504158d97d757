Closure after the RTL changes
=============================

Three RTL changes followed the first passing sign-off: firmware gets the
counter SRAM within 10 core cycles (``437bdd0``), the second pending counter
register is removed (``04f88b2``), and two counters gained assertions
(``46e58bd``). Each was followed by the whole flow. These runs decided the
layout of the release.

Trial layout of the firmware-wait change
----------------------------------------

The flow ran on the RTL of ``437bdd0`` into a separate folder, and the
sign-off command judged its layout and timing groups only (``--only``, no
bench, mutants or gate-level runs). The new 4-bit wait counter and the hold
on beat 0 cost nothing visible: setup +39.3 ps and hold +8.4 ps at FF, DRC
clean, die area 39,489.6 um2 within the new outline goal.

Global routing over its reserve
-------------------------------

The first build of ``fd4632a``, from an empty folder, stopped in the route
stage: one gcell edge at the east edge of key RAM 0, beside its read-data
pins, was one track over the capacity that global routing keeps in reserve
for detailed routing.

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:9 usage:10 congestion:1
   	bbox = (62.1300, 16.5300) - (62.7000, 17.1000) on Layer -

Taking less reserve on M6 alone left the edge over, so the cause was the
cell density in front of the RAM pins, not the layer. The placement bands
in front of the SRAM pins went from 50% to 40% (``10bd6f8``). The route
stage then had no overflow, 0 violations after detailed routing and setup
+39.6 ps after repair on the global routes.

First whole run
---------------

``make signoff --record`` in a fresh clone of ``10bd6f8`` failed
``electrical`` and was stopped after 18 groups, all others of which had
passed (setup +63.7 ps at SS, hold +8.0 ps at FF).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 586 s
           fail slew/func/SS: 4 pins over; worst u_sched.g_lane[1].u_lane.u_input_gate.u_icg/SE 0.3236 ns (at most 0.32)

The four pins hang on one branch of the ``scan_en`` tree, a BUFx2 with 23
loads. ``scan_en`` is held at 0 by case analysis, which also hides that
tree's slews from the flow's repair, while sign-off judges them. The ECO
stage (``flow/eco.tcl``), now part of every build, releases the case
analysis for ``repair_design`` with a 5% slew margin (``926828a``). On the
release layout it resized one cell and added one buffer, padded 91 hold
endpoints, and routed the 1,363 touched nets with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 10bd6f8, no ECO
     - 926828a, with ECO
   * - ``electrical``
     - FAIL, 4 SE pins at 323.6 ps
     - PASS
   * - Setup, SS (func)
     - +63.7 ps
     - +63.7 ps
   * - Hold, FF (func)
     - +8.0 ps
     - +11.3 ps
   * - Design area (cells, taps, macros)
     - 16,932 um2
     - 16,939 um2

The release run on ``926828a`` is recorded in ``runs/release.rst``.
