Sign-off
========

emory_ide is signed off by the sign-off command, run on
``signoff/emory_ide.toml`` for the 850 MHz grade, together with checks of the
project for what that command does not judge: the scan chains, the share of
SLVT cells, the utilization of the L-shaped core, unknown control outputs
after reset on the final netlist and the final netlist's equivalence with
the patched RTL. ``make signoff`` builds the layout and runs both. The 1 GHz
grade and its low-power build have configurations of their own, and ``make
signoff`` signs off all three (`The 1 GHz grade's configuration`_, `The
low-power grade's configuration`_). Every grade is built from the patched
copy of the sources in ``build/patched/``. The hand-off views are built
separately, from the same routed database.

Running
-------

Run every target from the project root. The layout flow's targets are
described in ``flow/flow.mk``, and the tool commands behind them are listed in
``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make signoff``
     - Runs ``signoff-one`` for the 850 MHz grade, then ``signoff-grade``
       with ``GRADE=1ghz`` and with ``GRADE=1ghz_lp``, and prints the three
       verdict lines. It fails if any part fails.
   * - ``make signoff-one``
     - Builds the 850 MHz layout through ``finish`` (and ``eco`` first, when
       ``FINISH_FROM`` names its database), runs the sign-off command into
       ``build/signoff/emory_ide`` with its log beside it, prints the verdict
       line and then runs ``own-checks``. It fails if either part fails.
   * - ``make GRADE=1ghz signoff-grade``
     - Builds the 1 GHz grade's layout in ``build/1ghz/``, signs it off with
       ``signoff/emory_ide_1ghz.toml`` into ``build/signoff/emory_ide_1ghz``
       and runs the grade's own checks. Within ``make signoff``,
       ``GRADE_SIGNOFF_ARGS`` (by default ``SIGNOFF_ARGS``) goes to its
       sign-off run. ``GRADE=1ghz_lp`` does the same for the low-power grade
       in ``build/1ghz_lp/`` with ``signoff/emory_ide_1ghz_lp.toml``, and
       ``LP_SIGNOFF_ARGS`` (by default ``GRADE_SIGNOFF_ARGS``) goes to its run.
   * - ``make own-checks``
     - Runs the five own checks on the final layout, or with
       ``GRADE=1ghz`` the grade's eight. Every check runs even when another
       fails, and the target fails if any of them does.
   * - ``make scan-shift``, ``make check-vt``, ``make check-util``,
       ``make xcheck-netlist``, ``make final-equiv``
     - Run one own check. Logs go to ``build/own/``.
   * - ``make handoff``
     - Writes the hand-off views of the 850 MHz grade into
       ``build/handoff/`` and prints their sizes. With ``GRADE=1ghz`` or
       ``GRADE=1ghz_lp`` it writes those of that grade into its folder.
       Releases 1.1 to 1.6 build theirs from commit ``6c8c0f1`` (1.4 from
       ``a49433c``); ``RELEASE`` set here stops with that message.
   * - ``make handoff-check``
     - Checks the hand-off views of the grade as the top level reads them
       (:doc:`integration`). Logs go to the views' ``check/`` folder. The
       timing-view check reads the allow list of the grade's own
       configuration (``HANDOFF_CONFIG``, by default the grade's sign-off
       configuration); ``make handoff-check-lib-bad`` runs it on a copy
       without one entry, which must fail on the dropped ports.
   * - ``make clock-report``, ``make clock-reports``, ``make
       hold-buffers``, ``make gate-slack``, ``make power-estimate``
     - Reports, not checks: ``core_clk``'s insertion and skew at SS (or FF,
       ``CLOCK_CORNER=ff``; both with ``clock-reports``) with free and gated
       sinks apart, the tree's buffers, the gates within 5 ps of the free
       mean and the port registers against the budgets' reference; the hold
       buffers by place (port trunks, scan, SRAM and register inputs); the
       setup of each clock gate's enable by source; and the power of a
       layout stage with a sign-off run's activity. A missing or unreadable
       input stops each of them. The low-power grade's tree stage has a
       check of its own: it stops if the five SRAMs' arrivals spread over
       more than 10 ps (seen to stop run ``lp15_sram`` at 12.8 ps).

The sign-off command exits with 0 on ``SIGNOFF OPEN`` as well as on
``SIGNOFF PASS``, because every open failure is then on the pending list.
Only ``SIGNOFF PASS`` is signed off, so read the verdict line that
``make signoff`` prints, not only its exit status. A whole sign-off run
takes a large share of the machine, so start only one at a time. While you
work on one area, ``signoff run signoff/emory_ide.toml --only GROUP`` runs
part of it (its verdict is then ``SIGNOFF PARTIAL``).

Sign-off command
----------------

The command reads the final DEF, the merged GDS and the synthesized netlist
named in the configuration, and runs its checks in groups. Run
``signoff help checks`` for the full list.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Group
     - Checks
   * - function
     - ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the
       testbench passes on the RTL and on both netlists, covers the RTL and
       catches planted faults. The verdict-latency and GHASH-rate goals are
       taken from the testbench's ``FIGURE`` lines.
   * - logic
     - ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings`` and
       ``frozen``: the final netlist equals the synthesized one and the RTL,
       and each clock-domain crossing has its listed scheme.
   * - layout
     - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
       ``power`` and ``ir``.
   * - decks
     - ``drc`` and ``lvs`` on the merged GDS.
   * - timing
     - ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
       ``sdc``, ``constrained`` and ``exceptions``, in both modes (``func``
       and ``shift``) on freshly extracted parasitics.
   * - project
     - ``lock``, ``goals``, ``faults``, ``rebuilt``, ``levels`` and
       ``record``.

Own checks
----------

Each own check exits non-zero when it fails and also when it cannot run: a
missing or unreadable file, a line it cannot parse, a crash of the tool
underneath or a run past its time limit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Script
     - Passes when
   * - Scan shift
     - ``scripts/scan_shift``
     - With ``scan_en`` high and both clocks at 100 MHz, a random pattern
       driven into each ``scan_in[i]`` comes out of ``scan_out[i]`` after
       exactly the chain's length, inverted when the chain has an odd number
       of SDFH stages. The testbench is ``tests/scan/scan_shift_tb.sv``.
   * - Vt share
     - ``scripts/check_vt.tcl``
     - At most 32% of the placed cells are SLVT. LVT is not restricted.
   * - Utilization
     - ``scripts/check_util.tcl``
     - The L measured from the notch blockage agrees with the area that the
       rows span, no row or instance lies in the notch, and the
       utilization is a possible figure.
   * - Reset on the netlist
     - ``tests/xcheck/run_netlist.py``
     - From unknown state, with scan held off, no control output of the
       final netlist is unknown or floating after both resets at their
       minimum length, and none is high before the first clock edge. The
       same testbench serves ``make xcheck`` on the RTL.
   * - Equivalence
     - ``equiv_recipe`` in ``tools/tools.mk``
     - The final netlist, with ``scan_en`` at 0 and the scan outputs left
       out, is proved equal to the patched RTL.

The scan-shift script reads the chain order that the flow writes
(``build/flow/scan_chains.txt``), looks up every listed flop in the final
netlist and counts its inverting stages. It then simulates the final netlist
in four states with the kit's cell models, renamed for the LVT cells, and
the project's SRAM models. Every flop starts unknown, so a broken or
misordered chain shows as a wrong or unknown bit at ``scan_out``. Each chain
is checked for at least 64 cycles after its first bit arrives.

The Vt check counts cells by the flavor in their names. Fill, decap and tap
cells are left out, as the sign-off command leaves them out of its cell
count. A cell whose Vt cannot be told fails the check.

The utilization check divides cells, taps and macros by the core's L, where
the sign-off command divides by the core's bounding box. Fill and decap
cells are not counted. The 52% target applies to the outline L at the
floorplan, where it sets the block's side, and utilization rises from there
through clock-tree, repair and hold buffers. A bound on the final figure
would therefore judge the flow's repairs rather than the floorplan, so the
check prints the figure against the target but fails only when the L cannot
be measured or is measured wrongly.

Each check was seen to fail on a bad input. These inputs were made by hand
from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 18 45 37

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - Final netlist with one flop of chain 3 bypassed (the next flop's SI
       moved to the bypassed flop's SI net)
     - ``SCAN FAIL``, chain 3 gave 30 of 64 bits wrong, exit 1
   * - Scan shift
     - Missing chain list, a chain list with a stray line, and a time
       limit of 2 s
     - Exit 1 with the reason
   * - Scan shift
     - Chain list with the last flop of chain 7 left out and the count
       lowered, so that one scan flop that is not a spare is in no chain
     - ``FAIL, 1 scan flops are in no chain``, exit 1
   * - Spare ties (finishing)
     - The first layout with spares, whose flops' clock pins were open
     - ``78 spare inputs are not tied``, the stage stops
   * - Vt share
     - Final database with two cells in five swapped to SLVT
     - SLVT 40.0%, exit 1
   * - Vt share
     - Missing database
     - Exit 1
   * - Utilization
     - Final database with the notch blockage moved to start at 120 um
     - The rows span 27,913 um2 against an L of 31,930 um2, and the notch is
       22.8 um off the die's centre, exit 1
   * - Reset on the netlist
     - Final netlist with the core reset synchronizer's reset tied off, and
       with the asynchronous clear taken off the ``rx_ready`` flop
       (``make xcheck-netlist-bad``)
     - ``BENCH FAIL`` on both, with the control outputs unknown

Spare cells in the checks
-------------------------

The 975 spare cells (:doc:`plan`) are in the final netlist, DEF and GDS as
they are, and no check is told about them. They are named ``spare_`` and
listed in ``build/flow/spares.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - How the spares are treated
   * - Sign-off ``structure``
     - Every spare input, the flops' clock pins included, is driven by a
       tie cell, and open outputs are not faults, so nothing is listed for
       them. A layout with the spare flops' clock pins left open failed it
       (78 undriven pins)
   * - Sign-off ``constrained``
     - A register whose clock pin is tied low is constant, not unclocked.
       The same layout with open clock pins failed it (78 register clock
       pins without a clock in each mode); tied, both checks passed
   * - Sign-off ``equiv``, ``rtl``, ``gatesim``
     - The spares reach no output, so they drop out of the proofs and do
       not change a simulated port
   * - Sign-off ``placement``, ``routing``, ``drc``, ``lvs``, ``power``,
       ``ir``
     - Counted as cells like any other. ``size`` judges the synthesized
       netlist, which has no spares
   * - Equivalence (``make equiv``, ``make handoff-equiv``)
     - Dropped with the fill, decap and tap cells as instances without a
       path to an output
   * - Scan shift
     - Shifts the chains of the chain list, and fails if any scan flop
       outside them is not a spare (78 spare flops are)
   * - Floorplan check (``make place-check``)
     - Leaves the spare flops out of the chain and ``scan_en`` checks and
       reports their number
   * - Reset on the netlist
     - The spare flops stay unknown, and none drives a port
   * - Utilization
     - Reports the function's cells and the spares apart, and counts both
       in the utilization
   * - Finishing (``flow/finish.tcl``)
     - Stops if a spare input has no net. It stopped on the layout with the
       open clock pins (78 pins)

The 850 MHz configuration
-------------------------

``signoff/emory_ide.toml`` (``emory_ide``) includes the locked limits
unchanged and names the patched design (``build/patched/design.json``,
written by ``eco/patched_design.py``), its synthesized netlist and the final
layout in ``build/flow``. Its ``[frozen]`` table starts from the layout's own
floorplan, whose pins are copied from ``flow/pins.def``, and keeps the
ports, the pins, the pin order and the outline, so that no later stage moves
a pin. The check needs a start with cells, so the pin reference itself
cannot be the start.

Release 1.2's metal-only ECO had a configuration of its own
(``signoff/emory_ide_eco1.toml``, ``emory_ide-eco1``) with goals that
allowed no cell change and four rerouted nets, and scripts that compared the
register's cone, listed the spares and compared the layouts. They stay in
the tree, outside the build, and run at commit ``6c8c0f1``.

The 1 GHz grade's configuration
-------------------------------

The 1 GHz grade is the same function at 1 GHz, synthesized and laid out
from the patched sources into ``build/1ghz``. Its configuration,
``signoff/emory_ide_1ghz.toml`` (``emory_ide_1ghz``), includes its own
locked limits, ``signoff/emory_ide_1ghz.limits.toml``, which set the period
to 1.0 ns, the longest crossing bound to 1.0 ns and the SRAM power estimates
to 3.6 mW and 1.2 mW, and keep the outline, corners, uncertainties and
absolute port budgets of the 850 MHz grade. The configuration names the
grade's design description (``build/1ghz/design.json``), its synthesized
netlist and its final layout. Two of its entries differ from the 850 MHz
configuration's:

- Its ``[frozen]`` table starts from the 850 MHz grade's final DEF and keeps
  the ports, the pins, the pin order and the outline.
- The ``func`` mode sets ``CORE_PERIOD_PS`` to 1000 in its own variables,
  so the functional SDC takes the grade's period whatever the environment
  of the run. The SDC falls back to 1.176 ns without it.

The grade's design description is written by ``eco/patched_design.py`` from
``design.json``, with ``core_clk`` at 1.0 ns. The four runs that cross
between the clocks (``regs``, ``resets``, ``transfer_resets``,
``backpressure``) take ``+fab_period_ns=2.506`` there, within sign-off's 1%,
because at 1.0 and 2.5 ns the clocks' edges line up every 5 ns, and
sign-off allows twelve runs, all of them used (:doc:`verification`).

``make signoff`` runs these own checks on the grade's layout, logs in
``build/1ghz/own`` (``OWN_CHECKS`` in ``grades/1ghz.mk``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check (``make`` target)
     - What it checks
   * - ``scan-shift``
     - Shift through all 8 chains of the grade's chain list
   * - ``check-vt``
     - At most 32% SLVT cells
   * - ``check-util``
     - Utilization of the core L
   * - ``xcheck-netlist``
     - The four-state reset check on the final netlist
   * - ``place-check``
     - The floorplan and scan check on the placement
   * - ``grade-abstract``
     - Writes the grade's abstract and GDS into ``build/1ghz/handoff/`` and
       runs the abstract check on them, with the pins held to the 850 MHz
       abstract ``build/handoff/emory_ide.lef``, which ``make signoff``
       writes after the 850 MHz grade's sign-off. Without that file the
       check fails and names the command that writes it
   * - ``grade-equiv``
     - The final netlist proved equal to the patched RTL
   * - ``grade-crossing-runs``
     - ``regs``, ``resets``, ``transfer_resets`` and ``backpressure`` with
       ``core_clk`` at 1.0 ns and ``fab_clk`` at exactly 2.5 ns, on the
       patched copy

On the grade's layout in the release run (r18_1ghz) the Vt check counted
15.0% SLVT cells, the utilization is 61.6% of the core L, the floorplan and
scan check passed 33 checks, the abstract's 502 pins equal the 850 MHz
abstract's, and the equivalence check passed. The hand-off abstract check of
a 1 GHz grade also compares the pins with the 850 MHz abstract (``make
handoff-check GRADE=1ghz``), and ``make handoff-check-lef-bad GRADE=1ghz``
adds a copy with one pin moved to the broken copies that it must fail. The
hand-off sessions of the grade load the SLVT views as well, since they take
the Vt set from ``CELL_VTS``.

Results
-------

The figures below come from the own checks of the 850 MHz grade in the
release run (r18_850), on its final layout of a 198.72 um block with 76,420
placed cells, 975 of them spares (11,032 flops in the scan chains, 78 spare
flops outside them).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift
     - Pass. Chains 0 to 5 have 1,558 flops each, chain 6 has 1,555 and
       chain 7 (``fab_clk``) has 129. Chains 6 and 7 are odd and invert. The
       only scan flops outside the chains are the 78 spare flops.
   * - Vt share
     - Pass. LVT 11,948 cells (15.6%), RVT 64,472 (84.4%), SLVT none.
   * - Utilization
     - 17,171 um2 of cells, spares, taps and macros: 61.5% of the core L
       (27,919 um2), 61.1% without the spares' 108.6 um2, 58.0% of the
       outline L (29,617 um2) and 45.4% of the core's bounding box.
   * - Reset on the netlist
     - Pass. No control output unknown after both resets.
   * - Equivalence
     - Pass. The final netlist equals the patched RTL.

Hand-off views
--------------

``make handoff`` writes the views listed in :doc:`integration` from the
routed database (``build/flow/final.odb``, or the grade's with ``GRADE``). Each view comes from its own
session of the layout tool running ``flow/handoff.tcl``. The GDS is a copy
of the flow's merged GDS.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - How it is written
   * - Abstract LEF
     - ``write_abstract_lef`` without bloating, after the floorplan's
       routing obstructions over the notch are removed in that session.
       ``flow/handoff_lef.py`` then covers the L on M1 to M7 less 0.1 um
       around each pin and keeps the block's real shapes at the pins. No
       block metal lies in the notch, so the abstract has nothing there.
       Its size is still the square bounding box.
   * - Liberty
     - ``write_timing_model``, one session for each corner (SS, TT, FF) with
       only that corner's libraries loaded, so that each view gets its own
       clock-to-output. The functional SDC is read without its
       ``set_driving_cell`` lines, because a driver on the clock port would be
       added to every arc. The SRAMs have typical views only, which are used
       at all three corners.
   * - Netlist
     - ``write_verilog``.
   * - SPEF
     - ``extract_parasitics`` in OpenROAD on the final DEF with the
       platform's extraction rules and the via resistances of its
       ``setRC.tcl``, as the sign-off command extracts. ASAP7 has one rule
       set, so one SPEF serves every corner.
   * - SDC
     - ``write_sdc`` after reading each mode's constraints on the routed
       database with all three corners and the extracted wires loaded. The
       port budgets are then given against the register clock pin that
       stays nearest the mean arrival at every corner, and the written file
       needs no helper script.

Checks that do not apply
------------------------

Flat timing across a hierarchy is not run. The block is hardened flat,
without hardened sub-blocks, so the sign-off command already times every
path in one piece.

No clock-path slew script is needed. The constraints in ``constraints/``
set no transition limit on the clock paths (they contain no
``set_max_transition``), so there is no SDC limit for such a script to
check. The clock-pin slew bound of the kit (60 ps at the typical corner on
ASAP7) is judged by the sign-off command's ``clocks`` check, and Liberty's
slew limits by its ``electrical`` check.

The low-power grade's configuration
-----------------------------------

The low-power grade is the 1 GHz grade with clock gates from register
enables, built into ``build/1ghz_lp``. Its configuration,
``signoff/emory_ide_1ghz_lp.toml`` (``emory_ide_1ghz-lp``), includes the
1 GHz grade's locked limits unchanged and keeps that grade's ``[frozen]``
table and modes. It adds one goal, ``power_mw`` at most 50.0, the 850 MHz
grade's power on the workload, so that either grade fits the same power
budget on the chip. Its design description is written as the 1 GHz
grade's. Its own checks are the 1 GHz grade's, in ``build/1ghz_lp/own``;
the equivalence proof takes the gates' enables from synthesis's hints
(``clock_gates: as_enables``). Its layout holds back 5% on M2 in global
routing, and its timing ECO upsizes the leaf gates whose registers see a
clock edge slower than 55 ps at TT (``grades/1ghz_lp.mk``, :doc:`plan`).

