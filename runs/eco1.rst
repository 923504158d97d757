ECO 1: CORE_RESET_SEEN set by every fab reset
==============================================

Release 1.2 changes one register's next-state logic on the routed release
1.1 database, in metal alone. ``u_ahb_regs.reset_seen`` (``STATUS.CORE_RESET_SEEN``)
now resets to 1 instead of 0, so every fab reset sets it. The RTL and
testbench change is ``eco/core_reset_seen.patch``; ``eco/core_reset_seen.tcl``
makes the change on ``build/flow/final.odb`` and writes
``build/eco1/flow/6_eco1.odb``, which the 1.1 finishing steps and stream-out
turn into ``build/eco1/flow/final.{def,v,gds}``.

The cone that changed
---------------------

The patched RTL was synthesized with the unchanged script
(``build/eco1/syn/emory_ide.v``). ``eco/cone.py`` traced the register's data
input back to registers and ports in that netlist and in the 1.1 layout's,
and compared them over all 32 values of the five leaves. The two cones share
the AO32 that computes the inverted next state (its inputs are the
synchronized core reset, ``status_write``, ``ahb_hwdata[1]`` and the register
itself). They differ only in the last gate:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Netlist
     - Last gate before ``reset_seen/D``
     - Function
   * - 1.1 layout
     - ``_090266_`` AND2x2 of ``net2263`` (``rst_n``) and ``_018748_``
       (the AO32's output inverted)
     - ``!rst & next``
   * - Patched synthesis
     - OR2x2 of the inverted AO32 output and ``rst``
     - ``rst | next``
   * - ECO layout
     - ``spare_lane0_1_nand2x1_2`` NAND2x1 of ``net2263`` and ``_018747_``
       (the AO32's output)
     - ``!(rst_n & !next)``, which is ``rst | next``

The 1.1 cone differs from the patched one in the 16 rows with the fab reset
asserted (``make eco-cone`` requires that), and the ECO's equals it in all
32. One NAND2 does the job because the AO32's output is the inverted next
state and ``net2263`` is ``rst_n``, both within 1 um of the register.

Spare, wiring and layers
------------------------

The nearest spare group to the register is ``spare_lane0_1``, whose NAND2s
lie 12 um west of it (the AHB register group is 32 um away). Its
``nand2x1_2`` was taken. The script checks every pin of the cone against
the comparison before it changes anything, lifts the spare's dont-touch for
the edit and sets it again, takes the spare's two inputs off the tie net
``spare_lane0_1_low0``, connects them to ``net2263`` and ``_018747_``, and
moves ``reset_seen/D``'s net ``_034879_`` from the AND2's output to the
spare's. The AND2 and the inverter before it stay in place and drive
nothing. No cell was added, removed, moved or resized.

Only the four nets whose pins changed lost their wires. They were routed
again by incremental global routing on M2 and M3 and detailed routing, in
16 s with 0 violations. ``eco/compare_layouts.py`` then found exactly these
four nets with other wiring, among 77,236, and every cell, pin and supply
wire unchanged, so the neighbours' wires did not have to be held.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Net
     - Pins after the ECO
     - Wire before
     - Wire after
   * - ``_034879_``
     - spare Y, ``reset_seen/D``
     - 0.58 um
     - 13.97 um (M2 10.60, M3 3.37)
   * - ``net2263``
     - ``_074130_/Y``, ``rebuffer2263/A``, spare A
     - 0.67 um
     - 13.46 um (M2 10.31, M3 3.15)
   * - ``_018747_``
     - ``_074587_/Y``, ``_074588_/A``, spare B
     - 0.45 um
     - 12.37 um (M2 10.55, M3 1.82)
   * - ``spare_lane0_1_low0``
     - tie and 16 spare inputs (2 fewer)
     - 4.70 um
     - 4.64 um

The changed wiring lies on M1 (via landings), V1, M2, V2 and M3. V3 and M4
to M9 with the vias between them are unchanged, and the configuration
``signoff/emory_ide_eco1.toml`` holds them under ``[frozen]``. Sign-off's
``frozen`` check printed, in a run of that check alone (``-v``)::

    PASS  frozen       19 of 19 items passed, 212 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/V3: 0 changes
            pass layer/M4: 0 changes
            ...
            pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The spare list ``build/eco1/flow/spares_state.csv`` marks the one used
spare and what it serves; 38 groups keep 22 free gates and
``spare_lane0_1`` keeps 21.

Timing of the touched paths
---------------------------

From the ECO script, before and after, on the layout's own extraction
(``build/eco1/flow/eco_{before,after}_paths.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Before
     - After
   * - Setup at SS into ``reset_seen/D`` (from ``ahb_hwdata[1]``)
     - +981.7 ps
     - +960.0 ps
   * - Hold at FF into ``reset_seen/D``
     - +49.3 ps
     - +59.0 ps
   * - Setup at SS, ``rst_n`` to the ``ahb_hresetn`` port
     - +944.5 ps
     - +901.2 ps
   * - Whole block: setup SS, hold SS and FF
     - +57.5, +25.5, +10.4 ps
     - +57.5, +25.5, +10.4 ps

The reset path to ``ahb_hresetn`` lost 43 ps to the 13 um branch and the
spare's input on ``net2263``; it keeps 901 ps against the port budget.

What failed on the way
----------------------

- The first edit stopped on ODB-0370: the spares are dont-touch, which bars
  any change of their pins. The script now lifts it for the edit alone.
- Detailed routing with the top routing layer set to M3 rerouted every net
  with wire above it (21,943 nets) and ended with 237,456 violations. The
  layer limit is now given to global routing alone, and detailed routing
  follows its guides.
- The first ``make eco1`` rebuilt the whole 1.1 flow in the ECO's folder,
  because the ECO's stamp had the same name as the timing ECO stage's and
  inherited its prerequisites in the recursive make. It was renamed.
- The first whole sign-off of the ECO configuration (before the testbench
  change was in the patch) passed every check but ``record``, which had no
  figures of ``emory_ide-eco1`` yet.

Not checked
-----------

The spare's dont-touch is set again after the edit, and sign-off does not
judge it. The dead AND2 and inverter keep their input pins on the nets that
they loaded before, so those nets' loads include them.
