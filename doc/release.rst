Release 1.8
===========

emory_ide 1.8 is commit ``76f3588``. It mends the register crossing against
an AHB master that clears its write data with ``ahb_hresetn``, lays out every
grade anew from the mended RTL, and is the release to integrate.

Sign-off run
------------

In a fresh clone of ``76f3588`` beside the locked limits, with an empty
build folder, ``make signoff SIGNOFF_ARGS="--release -j 12"`` built the three
grades from their sources, byte for byte as in their record runs, and gave
SIGNOFF PASS for ``emory_ide`` (30 passed), ``emory_ide_1ghz`` (30) and
``emory_ide_1ghz-lp`` (30, power 49.661 mW against 50.0), each
report marked release with ``lock`` and ``record`` passed. Every own check
passed on all three layouts. ``make handoff handoff-check`` passed for each
grade in the same clone (``runs/release_1_8.rst``). A dry run of CI in
another fresh clone of ``76f3588``, in a bare environment with an empty
home, passed in 1,441 s.

What changes for the chip
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.7
     - Release 1.8
   * - A fab reset just before the edge that ends ``Launch``, with a master
       that clears ``HWDATA`` with ``ahb_hresetn``
     - can write a core register with part of its data cleared (``KEY3`` =
       ``55550000`` for ``55555555``)
     - the cut write takes effect whole, once, or not at all
   * - Rule on ``HWDATA`` at a fab reset
     - the master keeps ``HWDATA`` through the first ``fab_clk`` edge after
       ``ahb_hresetn`` falls
     - none
   * - Core-register write alone, fab cycles with ``ahb_hreadyout`` low
     - at most 4 + floor(5 x T_core / T_fab), 4 or 5 at the rated clocks
     - at most 5 + floor(3 x T_core / T_fab), 5 or 6 at the rated clocks.
       The bound is one cycle more than 1.7's where T_core / T_fab is below
       1/5 or from 1/3 to below 2/5 (a 1 GHz ``core_clk`` with ``fab_clk``
       below 200 MHz, or from 333 to below 400 MHz), and elsewhere the
       same or less
   * - Bounds of reads, of transfers right after another transfer and of
       counter accesses
     - as in :doc:`interface`
     - nowhere larger than 1.7's
   * - ``KEY_INSTALL`` alone to the slot's valid bit
     - 41 or 42 core cycles at 850 MHz
     - 43 or 44. Back-to-back installs take at most 46 core cycles at
       850 MHz and 47 at 1 GHz, as before
   * - Layouts and every view of every grade
     - as released
     - new, in release 1.1's outline, pins and SRAM places. Replace them all

A write takes ``HWDATA`` at the edge that ends ``Launch`` and raises its
request one edge later, so a fab reset that cuts the master's write data
before that edge has reached the slave's state register by the next one.
That costs a write on an idle bus one fab cycle, while a write right behind
another transfer waits for the previous acknowledge anyway. A notice
(``cnote``) one edge ahead of the request lets the counter port count an
isolated ``CTR_HI`` write's wait from where it did before. No port changes,
and the register map, the port budgets and the clocks are as in 1.7. The
testbench's preset race models the write's request one fab edge later.

The low-power grade's tree stage now sizes the leaf gates for their clock
edge before it balances them, and its timing ECO takes the port trunks'
surplus hold buffers out on extracted wires (``runs/clock_1ghz_lp.rst``).

Building each release
---------------------

- 1.0 to 1.6: check out ``6c8c0f1`` and build as the 1.6 notes below say;
  1.4 at ``a49433c``. The ECO of release 1.2 (``eco/eco.mk`` and the scripts
  beside it, ``signoff/emory_ide_eco1.toml``) is kept in this tree but runs
  only there.
- 1.7: check out ``72f1411`` and build as its notes below say.
- 1.8: this commit. ``make signoff`` builds and signs off the three grades
  in turn, each layout byte for byte as release 1.8's (run c50,
  ``runs/clean_checkout_1_8.rst``). At ``76f3588`` itself, as in its release
  run, build the 850 MHz layout and its abstract first (``make finish
  build/handoff/emory_ide.lef``), then ``make GRADE=1ghz grade-layout`` and
  ``make GRADE=1ghz_lp grade-layout``, each from the shell, and then
  ``make signoff``: there a plain ``make signoff`` builds the low-power
  grade's tree with the 1 GHz grade's skew bound, a layout that is not
  the release's and fails sign-off, and fails both abstract checks for
  want of the 850 MHz abstract (run c49). ``make handoff handoff-check`` builds and checks the 850 MHz
  views, and ``make handoff handoff-check GRADE=1ghz`` and ``GRADE=1ghz_lp``
  those of the grades, after the 850 MHz views, whose abstract their checks
  compare with. ``make handoff-digest`` (with the same ``GRADE``) prints the
  digests that a rebuild must repeat.

Known weaknesses
----------------

- The reset skew tests mix only the registers that they list. The key
  SRAMs' writes and the other units are argued, not tested.
- Hold at FF is each grade's thinnest margin: +5.3 ps at 850 MHz, +7.3 ps
  at 1 GHz and +5.3 ps in the low-power grade (1.7: +9.6, +7.7, +8.1).
  Setup at SS is +40.3, +55.0 and +36.2 ps (1.7: +51.5, +84.1, +32.9).
- The low-power grade misses these clock targets of its plan, measured on
  the sign-off SPEF of run r18_lp: skew 36.2 ps at SS against 20
  (1.7: 40.3, 1.5: 29.6) and 21.7 ps at FF; 250 of 368 gates within 5 ps of
  the free mean at SS and 306 at FF; the SRAMs 16.2 ps apart at SS against 10
  (1.7: 6.3); 220 hold buffers on the ``rx_data`` trunks (1.7: 347) and 7 on
  the other port trunks (1.7: 9) against 85 and none. The power margin is
  0.34 mW.
- The 1 GHz grade's synthesis and repair gave 15.0% SLVT cells (1.7:
  22.7%), within the 32% limit.
- The weaknesses of the hand-off views listed for 1.6 stay, but for the 1.3
  constraints' reference register, which every grade takes at all three
  corners.

Release 1.7
===========

emory_ide 1.7 is commit ``72f1411``. It mends the register crossing and the
counter SRAM's write paths against a reset that reaches registers at
different times, and lays out every grade anew from the mended RTL. The
metal-only ECO of release 1.2 is no longer built.

Sign-off run
------------

In a fresh clone of ``72f1411`` beside the locked limits, with an empty
build folder, ``make signoff SIGNOFF_ARGS="--release -j 12"`` built the three
grades from their sources, byte for byte as in their record runs, and gave
SIGNOFF PASS for ``emory_ide`` (30 passed), ``emory_ide_1ghz`` (30) and
``emory_ide_1ghz-lp`` (30, power 49.361 mW against 50.0), each report marked
release with ``lock`` and ``record`` passed; every own check passed on all
three layouts. ``make handoff handoff-check`` passed for each grade in the
same clone (``runs/release_1_7.rst``). A dry run of CI in another fresh clone
of ``72f1411``, in a bare environment with an empty home, passed in 1,174 s.

What changes for the chip
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.2, 1.3 and 1.5
     - Release 1.7
   * - A fab reset at the edge that ends the AHB slave's ``Launch`` state
     - can make the core write a register with a mix of the cut transfer's
       and the previous transfer's address and data bits
     - the cut write takes effect whole or not at all, and no other
       register changes
   * - A core reset during a ``CTR_HI`` write or a status flush
     - can write a mixed address or data into a kept counter or status word
     - the word holds the whole write or its old value, and no other word
       changes
   * - Layouts
     - 1.2: release 1.1's layout with one spare gate wired in; 1.3 and 1.5
       laid out from 1.2's sources
     - all three grades laid out from the patched, mended sources, into
       release 1.1's outline, pins and SRAM places
   * - Netlists, SPEF, GDS, timing views
     - as released
     - new for every grade; replace them all

The register map, the port budgets, the clocks and the testbench are
unchanged. One reset rule is new, and the integrator must check it: the
interface's row for ``fab_rst_n`` alone and the integration notes' reset
table ask the AHB master to keep ``HWDATA`` through the first ``fab_clk``
edge after ``ahb_hresetn`` falls, as a master does whose write-data register
has no reset. The 850 MHz grade's netlist no longer uses a spare
cell. The low-power grade's synthesis makes 267 clock gates (1.5: 266).
The interface notes now give the release time of a passing TLP, GHASH's
take of a TLP's own blocks, the reset edges at the ports, the wait states
of every core register and the install time, and state thirteen rules that
were left to the reader (``runs/interface_timing.rst``).

Building each release
---------------------

- 1.0 to 1.6: check out ``6c8c0f1`` and build as the 1.6 notes below say;
  1.4 at ``a49433c``. The ECO of release 1.2 (``eco/eco.mk`` and the scripts
  beside it, ``signoff/emory_ide_eco1.toml``) is kept in this tree but runs
  only there.
- 1.7: commit ``72f1411``. ``make signoff`` builds and signs off the three
  grades in turn, and ``make handoff handoff-check`` (with ``GRADE=1ghz`` or
  ``GRADE=1ghz_lp`` for the grades) builds and checks their views.

Known weaknesses
----------------

- The reset skew tests mix only the registers that they list. The key
  SRAMs' writes and the other units are argued, not tested, and the fab test
  assumes that ``HWDATA`` holds through the reset's first ``fab_clk`` edge.
- Hold at FF is each grade's thinnest margin: +9.6 ps at 850 MHz, +7.7 ps
  at 1 GHz and +8.1 ps in the low-power grade.
- The low-power grade's clock targets stay missed, and its skew is worse
  than in 1.5: 40.3 ps at SS against 20 (1.5: 29.6), 218 of 396 gates within
  5 ps of the free mean, 347 hold buffers on the ``rx_data`` trunks. Its
  timing ECO left three leaf gates, already at the largest cell, between 55
  and 57.5 ps of clock edge at TT, inside sign-off's 60 ps. The SRAMs now lie
  within 6.3 ps, and the power margin is 0.64 mW.
- The 1 GHz grade's synthesis and repair gave 22.7% SLVT cells (1.3: 5.5%),
  within the 32% limit; its power on the workload is 59.9 mW (1.3: 58.3).
- In the 1 GHz grade's sign-off run the ``rtl`` check left one of 33,938
  compare points (``u_ghash.accum[20]``) to 20,000 random cycles; the
  layout's own equivalence check proved the whole netlist.
- The weaknesses of the hand-off views listed for 1.6 stay, but for the 1.3
  constraints' reference register, which every grade now takes at all three
  corners.

Release 1.6
===========

emory_ide 1.6 is commit ``6c8c0f1``. It completes the hand-off views of
releases 1.1, 1.2, 1.3 and 1.5 for both modes and checks them in sign-off's
context. No layout changes: the layouts, netlists, SPEF, abstracts and GDS
of all four rebuild byte for byte, as do the constraints they are built
with, and the testbench and RTL are as in 1.5.

Sign-off run
------------

In a fresh clone of ``6c8c0f1`` with an empty build folder, ``make signoff
SIGNOFF_ARGS="--release -j 10"`` took 83 min and gave SIGNOFF PASS for all
four configurations, each report marked release: ``emory_ide`` (29 passed),
``emory_ide-eco1`` (30), ``emory_ide_1ghz`` (30) and ``emory_ide_1ghz-lp``
(30, power 49.675 mW against 50.0). Every layout came out byte for byte as
in the release 1.5 run, and every own check passed. ``make handoff
handoff-check`` passed for 1.1, 1.2, 1.3 and 1.5, with the new views, the
chain trace, the ``scan_en`` session and both steps of the context check,
and every hand-off LEF, GDS, netlist and SPEF as written before the new
scripts (``runs/release_1_6.rst``). A dry run of CI passed in 940 s.

What changes for the chip
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Release 1.5
     - Release 1.6
   * - Shift-mode timing views
     - none; shift timed with the netlist, SPEF and shift SDC
     - ``emory_ide_shift_{ss,tt,ff}.lib``: ``scan_in`` setup and hold,
       ``scan_out`` clock to output and ``scan_en`` setup and hold, at 10 ns
   * - Scan chain view
     - none; ``scan_chains.txt`` in the layout's build folder
     - ``emory_ide_chains.txt``, traced against the netlist
   * - ``scan_en``
     - untimed
     - a window at the pin for each clock and corner
       (:doc:`integration`, Scan)
   * - Functional timing views, same names
     - up to 18.3 ps pessimistic against the sign-off timer on
       state-dependent cells; hold up to 8.0 ps optimistic on eleven long
       ``rx_data`` inputs of 1.5
     - within +0.9 / -1.4 ps of the netlist in sign-off's context on every
       port but the reset inputs
   * - View check
     - 56 of 66 group figures more than 5 ps from sign-off, explained by
       pattern
     - netlist in context equal to sign-off; views within +1 / -3 ps of it,
       port by port

The functional views differ from 1.5's in the arcs of cells with
state-dependent timing, where the old views were pessimistic: the ``rx_``
inputs gain up to 17.5 ps of hold and ``rx_dw_en`` and the ``ahb_`` inputs up
to 18.3 ps of setup. They also differ in the capacitance of every data input
(0 to 0.4 fF less, and up to 4.8 fF less on the eleven long inputs of 1.5,
whose hold from the views loses the up to 8.0 ps that the lumped wire gave
it). Replace the views of every release you use. The
netlist, SPEF, LEF, GDS, SDCs and the reset rules stay as they were.

Building each release
---------------------

- 1.0 to 1.3 build as the 1.3 notes below say, from their own commits; their
  views, checks included, build from ``6c8c0f1`` with ``RELEASE=1.1`` and
  ``RELEASE=1.3`` (1.2 is the default).
- 1.4: check out ``a49433c`` and build as its notes below say.
- 1.5 and 1.6: commit ``6c8c0f1``. ``make signoff`` builds and signs off the four
  configurations in turn, as for 1.5. Then ``make handoff handoff-check``
  builds and checks the 1.2 views, and ``make handoff handoff-check
  RELEASE=1.1``, ``1.3`` and ``1.5`` those of the others; build 1.2's first,
  whose abstract the grades' checks compare with. ``make handoff-digest``
  prints the digests that a rebuild must repeat.

Known weaknesses
----------------

Those of 1.5 stand. For 1.6:

- The input capacitances are fitted for the sign-off driver. A stronger
  driver sees less of a long pin wire, so on the eleven long ``rx_data``
  inputs of 1.5 the views' hold reads optimistic for it.
- The reset inputs' max delay ignores the clock latency, which a view
  cannot state; the views' recovery tables read 38.7 to 189.5 ps above
  sign-off's figure, and the check only brackets them.
- The hand-off SDC of 1.3 names one reference register for all corners,
  2.6 ps (TT) and 2.8 ps (FF) from sign-off's.
- The ``scan_en`` window has no budget of its own to meet, and paths of
  ``scan_en`` between the two clocks are not timed.

Release 1.5
===========

emory_ide 1.5 is commit ``f7490e3``, the 1 GHz low-power grade with a
clock tree built for its gates. It has release 1.4's function, clock,
outline, pins, SRAM places, port budgets, gating choice and power goal; its
inserted gates drive their registers as leaves of the tree, in LVT, with
clones where one gate cannot drive its registers' spread, and each gate's
branch is balanced against the free registers after the tree. Releases 1.1,
1.2 and 1.3 stay as they are and rebuild byte for byte; release 1.4 builds
from its own commit.

Sign-off run
------------

The grade keeps its settings file (``grades/1ghz_lp.mk``), build folder
(``build/1ghz_lp``), configuration (``signoff/emory_ide_1ghz_lp.toml``,
``emory_ide_1ghz-lp``), locked limits, ``[frozen]`` table and goal
(``power_mw`` at most 50.0). Its record was renewed once with ``--record``
(run "lp15 record", ``runs/clock_1ghz_lp.rst``): every check passed, the
goal at 49.675 mW among them, and every own check passed on the same
layout.

In a fresh clone of ``f7490e3`` with an empty build folder, ``make signoff
SIGNOFF_ARGS="--release -j 10"`` took 80 min and gave SIGNOFF PASS for all
four configurations, each report marked release: ``emory_ide`` (29
passed), ``emory_ide-eco1`` (30), ``emory_ide_1ghz`` (30) and
``emory_ide_1ghz-lp`` (30, the power goal at 49.675 mW and the record among
them). The layouts of 1.1, the ECO and the 1 GHz grade came out byte for
byte as in the release 1.3 run, and the low-power grade's as in its record
run; every own check passed on all four. ``make handoff handoff-check
RELEASE=1.5`` built and passed the grade's views, all twelve constraint
slacks within 0.8 ps of sign-off's (``runs/release_1_5.rst``).

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4 (``a49433c``)
     - Release 1.5
   * - Power, workload at TT
     - 49.593 mW
     - 49.675 mW (goal 50.0)
   * - Clock gates
     - 275: the RTL's 9 and 266 inserted, RVT
     - 412: the RTL's 9 and 403 leaf gates (266 inserted, 137 clones), LVT
   * - Clock tree buffers and inverters, of which behind inserted gates
     - 689, 413
     - 479, none (141 of them delay buffers in front of gates)
   * - Clock skew at SS and FF, ``core_clk``
     - 33.7 ps, 29.1 ps
     - 29.6 ps, 22.9 ps
   * - SRAM arrivals, spread at SS and FF
     - 47.8 ps, 18.1 ps
     - 10.7 ps, 8.5 ps
   * - Hold buffers, of which on the ``rx_data`` trunks
     - 4,847, 187
     - 3,121, 266
   * - Setup at SS, func; hold at SS and FF
     - +34.4 ps; +14.4 ps, +8.5 ps
     - +35.6 ps; +23.9 ps, +9.3 ps
   * - Timing views (Liberty)
     - at 1 GHz
     - at 1 GHz, new figures

The plan's targets for the tree (20 ps of skew at SS, every gate within 5 ps
of the free mean at SS and FF, the SRAMs within 10 ps, no more trunk hold
buffers than 1.3) are missed; ``runs/clock_1ghz_lp.rst`` gives each attempt
and what limits it, and ``tb/pending`` lists each miss.

Building each release
---------------------

- 1.0 to 1.3 build as the 1.3 notes below say, from their own commits.
- 1.4: check out ``a49433c`` and build as its notes below say; the tree of
  1.5 builds the low-power grade as 1.5, and ``RELEASE=1.4`` stops there
  with that message.
- 1.5: commit ``f7490e3``. ``make GRADE=1ghz_lp grade-layout`` builds the
  layout alone into ``build/1ghz_lp/``, ``make GRADE=1ghz_lp gates`` stops
  after the gate stage. ``make signoff`` builds and signs off the four
  configurations in turn (1.1, the ECO, the 1 GHz grade and the low-power
  grade), runs the own checks of each and prints four verdict lines. Build
  the 1.2 views first with ``make handoff handoff-check``, then ``make
  handoff handoff-check RELEASE=1.5`` into ``build/1ghz_lp/handoff/``.
  ``make GRADE=1ghz_lp clock-reports hold-buffers`` writes the clock report
  at SS and FF and the hold buffers by place into ``build/1ghz_lp/own/``.

Known weaknesses
----------------

Those of 1.4 stand, but for its tree's SRAM spread and skew, which 1.5
narrows. For 1.5 (``tb/pending``):

- Skew 29.6 ps at SS against the plan's 20; 235 of 412 gates within 5 ps of
  the free mean at SS and 348 at FF.
- The SRAMs spread over 10.7 ps at SS, 0.7 ps over the plan's bound.
- 266 hold buffers on the ``rx_data`` trunks and 4 on other port trunks,
  against 85 and none in 1.3: the port registers behind the ``rx_valid``
  and ``pt_ready`` gates are clocked up to 12.1 ps (SS) and 9.4 ps (FF)
  after the budgets' reference.
- The margin to the power goal is 0.325 mW, on the workload's traffic.

Release 1.4
===========

emory_ide 1.4 is commit ``a49433c``, the 1 GHz grade at the 850 MHz
grade's power. It has release 1.3's function, clock, outline, pins and port
budgets, with clock gates made from register enables: 49.6 mW on the
workload at TT against 58.3 mW for 1.3 and 49.6 mW for 1.2. Releases 1.1,
1.2 and 1.3 stay as they are and rebuild byte for byte.

Sign-off run
------------

The grade has its own settings (``grades/1ghz_lp.mk``), build folder
(``build/1ghz_lp``) and configuration, ``signoff/emory_ide_1ghz_lp.toml``
(``emory_ide_1ghz-lp``). It includes the 1 GHz grade's locked limits
unchanged, keeps the grade's ``[frozen]`` table (ports, pins, pin order and
outline of release 1.1's final DEF) and adds its own goal, ``power_mw`` at
most 50.0. Its record run passed every check, the goal at 49.593 mW among
them, and wrote its rows of ``runs/signoff.csv``; every own check passed
on the same layout (``runs/power_1ghz_lp.rst``).

In a fresh clone of ``a49433c`` with an empty build folder, ``make signoff
SIGNOFF_ARGS="--release -j 10"`` took 84 min and gave SIGNOFF PASS for all
four configurations, each report marked release: ``emory_ide`` (29
passed), ``emory_ide-eco1`` (30), ``emory_ide_1ghz`` (30) and
``emory_ide_1ghz-lp`` (30). The layouts of 1.1, the ECO and the 1 GHz grade
came out byte for byte as in the release 1.3 run, and the low-power grade's
as in its record run; every own check passed on all four. ``make handoff
handoff-check RELEASE=1.4`` built and passed the grade's views, all twelve
constraint slacks within 2.4 ps of sign-off's (``runs/release_1_4.rst``).

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3 (``58616c2``)
     - Release 1.4
   * - Power, workload at TT
     - 58.3 mW
     - 49.6 mW (goal 50.0)
   * - Registers, clock tree, clock gates
     - 13.5, 4.9, 0.1 mW
     - 5.8, 3.3, 0.4 mW
   * - Clock gates
     - 9, in the RTL
     - 275: the RTL's 9 and 266 from register enables
   * - Registers behind a gate
     - 1,840 of 11,082
     - 9,310
   * - Setup at SS, func and shift
     - +30.9 ps, +248.9 ps
     - +34.4 ps, +227.5 ps
   * - Hold at SS and FF
     - +24.3 ps, +8.0 ps
     - +14.4 ps, +8.5 ps
   * - Clock skew at SS, ``core_clk``
     - 16.4 ps
     - 33.7 ps
   * - SLVT cells
     - 5.5%
     - 12.9%
   * - Cells after synthesis, placed
     - 66,852, 76,096
     - 56,507, 68,762
   * - Static IR drop
     - 2.04% on VDD
     - 1.97%
   * - Timing views (Liberty)
     - at 1 GHz
     - at 1 GHz, new figures

The outline, every pin, the SRAM places, the function and registers, the
port budgets, ``fab_clk`` and scan shift are those of 1.3, and so are the
975 spare cells in 39 groups. The bench figures at 1.0 ns are 1.3's: 4
cycles a GHASH block, a verdict 10 cycles after the last data block, a
firmware counter access within 10 fab cycles.

Building each release
---------------------

- 1.0 to 1.3 build as the 1.3 notes below say, from their own commits.
- 1.4: commit ``a49433c``. ``make GRADE=1ghz_lp grade-layout`` builds the
  layout alone into ``build/1ghz_lp/``. ``make signoff`` builds and signs
  off four configurations in turn (1.1, the ECO, the 1 GHz grade and the
  low-power grade), runs the own checks of each and prints four verdict
  lines; ``LP_SIGNOFF_ARGS`` (by default ``GRADE_SIGNOFF_ARGS``) goes to the
  last. Build the 1.2 views first with ``make handoff handoff-check``, then
  ``make handoff handoff-check RELEASE=1.4`` into ``build/1ghz_lp/handoff/``.

``make ci`` runs the early sign-off on the low-power grade's synthesized
netlist (``early-1ghz-lp``) in place of the 1 GHz grade's, since both
configurations read the same constraints and limits.

Known weaknesses
----------------

Those of 1.3 stand. For 1.4:

- The skid registers behind the ``rx_valid`` gates are clocked up to 46 ps
  after the register that the input budgets refer to, so the hold repair
  put 187 buffers on the ``rx_data`` trunks and 2 on ``pt_ready``'s, where
  1.3 has 85 and none. The cause is the tree's balance of these gated
  branches, which was not mended (``tb/pending``).
- The margin to the power goal is 0.41 mW, and the figure is that of the
  workload, which offers the link 37.6 Gb/s at 1.0 ns and chose none of the
  gates. Traffic that opens the gates more often draws more.
- The tree balances the gated branches coarsely: the latest gated branch is
  18.2 ps after the free registers' mean, and the SRAMs' arrivals spread
  over 47.8 ps.

Release 1.3
===========

emory_ide 1.3 is commit ``58616c2``, a 1 GHz speed grade of the block. It has release 1.2's
function with ``core_clk`` at 1.0 ns, synthesized and laid out anew from
1.2's sources into release 1.1's outline and pins, so it takes the same
place on the chip as the 850 MHz grade. The 850 MHz grade (the 1.1 layout
with the 1.2 ECO) stays as it is and rebuilds byte for byte.

Sign-off run
------------

The grade has its own settings (``grades/1ghz.mk``), build folder
(``build/1ghz``) and sign-off configuration, ``signoff/emory_ide_1ghz.toml``
(``emory_ide_1ghz``), which includes the locked limits
``signoff/emory_ide_1ghz.limits.toml``. The grade's sign-off run
(``build/signoff/emory_ide_1ghz``) passed every check but ``record``, which
needs the grade's rows of ``runs/signoff.csv``, and a run with ``--record``
then wrote them. Among the own checks on the same layout, the
Vt check counted 5.5% SLVT cells, the floorplan and scan check on the
placement passed 33 checks, and the final netlist was proved equal to the
patched RTL. ``runs/grade_1ghz.rst`` records the runs that built the grade.

The release run, in a fresh clone of ``58616c2`` with an empty build
folder, ran ``make signoff SIGNOFF_ARGS="--release -j 10"`` (101 min):
release 1.1 and the ECO were rebuilt byte for byte, the grade was built,
and all three configurations gave SIGNOFF PASS under the release bars
(29, 30 and 30 checks passed, ``record`` within 2% in each), with every own
check passing on all three layouts. ``make handoff handoff-check`` and
``make handoff handoff-check RELEASE=1.3`` then passed on the 1.2 and the
grade's views (``runs/release_1_3.rst``).

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2 (``3179e8f``)
     - Release 1.3
   * - ``core_clk`` in functional mode
     - 1.176 ns (850 MHz)
     - 1.0 ns (1 GHz)
   * - Timing views (Liberty)
     - at 850 MHz
     - at 1 GHz
   * - Cells in the netlist and GDS
     - LVT and RVT
     - LVT, RVT and 4,158 SLVT (5.5%, limit 32%)
   * - Setup at SS, func and shift
     - +65.4 ps, +238.2 ps
     - +30.9 ps, +248.9 ps
   * - Worst lane path at SS
     - +65.4 ps
     - +40.8 ps
   * - Hold at FF
     - +9.9 ps
     - +8.0 ps
   * - Static IR drop
     - 1.71% (11.9 mV)
     - 2.04% on VDD, 1.96% on VSS
   * - Power, workload at TT
     - 49.6 mW
     - 58.3 mW
   * - Cell area, sign-off
     - 10,992 um2
     - 10,987 um2
   * - Wire length
     - 605,309 um
     - 591,720 um

The worst setup path of 1.3 is ``err_ready`` into the error queue, against
its 590 ps budget, and its thinnest hold a scan hop in GHASH whose launching
flop is SLVT (:doc:`integration`). The top level needs the kit's SLVT views
wherever it reads the block's netlist.

The outline, every pin with its place, layer and order, the places of the
five SRAMs, the function and the registers are those of 1.2, and so are
``fab_clk`` (2.5 ns), scan shift (10 ns), the port budgets in absolute time
and the 975 spare cells in 39 groups. Utilization is 61.3% of the core L.
In sign-off's bench check at 1.0 ns GHASH takes 4 cycles a block, lane-limited
traffic 4.444, the verdict comes 10 cycles after the last data block, and a
firmware counter access waits at most 10 fab cycles (25 core cycles). The
receive credits (``rx_ready``) pace the link at both grades.

Building each release
---------------------

Check out the release commit into a folder beside the locked limits, make
``build/`` empty, and run ``make signoff`` and then ``make handoff
handoff-check``.

- 1.0: commit ``926828a``. 1.1: commit ``409ea69``. Each builds its own
  layout.
- 1.2: commit ``3179e8f``. ``make signoff`` rebuilds and signs off 1.1,
  then builds the ECO on its database into ``build/eco1/`` and signs that
  off. ``make handoff handoff-check`` builds and checks the 1.2 views in
  ``build/eco1/handoff/``, and ``RELEASE=1.1`` those of 1.1.
- 1.3: commit ``58616c2``. ``make GRADE=1ghz grade-layout`` builds the
  grade's layout alone into ``build/1ghz/``. ``make signoff`` builds and
  signs off all three configurations in turn (1.1, the ECO and the grade),
  runs the own checks of each and prints three verdict lines.
  ``GRADE_SIGNOFF_ARGS`` (by default ``SIGNOFF_ARGS``) goes to the grade's
  run. Build the 1.2 views with ``make handoff handoff-check`` first, then
  the grade's with ``make handoff handoff-check RELEASE=1.3`` into
  ``build/1ghz/handoff/``, because its abstract check compares the pins with
  1.2's abstract. The 1.1 and 1.2 views build from the same commit as
  before, and 1.2 stays the default.

``make ci`` also runs ``early-1ghz``, the sign-off command's early run of the
grade's constraints on its synthesized netlist.

Known weaknesses
----------------

Those of 1.2 stand, and the testbench is unchanged (``tb/pending`` lists
its limits at other clock periods). For the grade:

- Hold at FF is +8.0 ps on scan hops whose launching flop the repair made
  SLVT and which have no gate between the flops. Keeping those flops out of
  the Vt swaps, or stitching the chains so that no hop is direct, would
  widen it. Neither was done, since hold is met at both corners.
- ``err_ready`` keeps +30.9 ps at SS. Its inside share is 317.0 ps, after
  its capture registers are clocked 33.7 ps ahead of the budget's mean
  arrival, and the path uses 286.2 ps of it. Skid registers on the ready
  inputs were not needed and are not in the block.
- At 1.0 and 2.5 ns the two clocks' edges line up every 5 ns. Sign-off's
  bench check runs the four crossing runs (``regs``, ``resets``,
  ``transfer_resets``, ``backpressure``) with ``fab_clk`` at 2.506 ns, and
  the same four run at exactly 2.5 ns as an own check of ``make signoff``
  (:doc:`verification`).
- The workload run paces the link in core cycles and offers 37.6 Gb/s at
  1.0 ns, so the activity behind the power figure is that of a block
  running as fast as GHASH allows.
- The grade does not keep up with the link on short TLPs or alternating
  keys, as at 850 MHz (:doc:`plan`, Rate).

Release 1.2
===========

emory_ide 1.2 is release 1.1 with one functional fix, made in the metal
layers alone with a spare gate. ``STATUS.CORE_RESET_SEEN`` is now set by
every fab reset, as by every core reset, so firmware can trust a 0 in it
after any reset. Every cell of 1.1 stays in its place, and only the wiring
on M1 to M3 changes.

Release commit and sign-off run
-------------------------------

The release commit is ``3179e8f``. In a fresh clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS="--release -j 10"`` rebuilt
release 1.1 (its final DEF and netlist byte-identical to those of the
working folder) and signed it off, then built the ECO on that database and
signed it off with its own configuration. Both gave SIGNOFF PASS under the
release bars (29 and 30 checks passed, ``record`` among them), the own
checks passed on both layouts, and the ECO's final netlist was proved equal
to the patched RTL. ``make handoff handoff-check`` built the 1.2 views and
passed all four view checks. The run is recorded in
``runs/release_1_2.rst``, the ECO in ``runs/eco1.rst``. Later commits
change only documents, records and the layout picture.

Behaviour
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Reset
     - 1.1
     - 1.2
   * - ``core_rst_n`` alone
     - ``CORE_RESET_SEEN`` set
     - set
   * - ``fab_rst_n`` alone
     - cleared
     - set
   * - Both, in either order of release
     - 0 or 1, by the order in which the synchronized resets leave (0 in
       69 of 243 cases of the 1.1 ``transfer_resets``, 70 of the 1.2 one)
     - set

The write-1-to-clear and ``CORE_IN_RESET`` are unchanged. After a fab reset
alone the keys are still installed: firmware reads ``KEY_VALID`` to see that,
and clears the bit (:doc:`interface`).

The change
----------

The RTL and testbench change is the patch ``eco/core_reset_seen.patch``,
which make applies to a copy of the sources; ``rtl/`` and ``tb/`` hold 1.1,
so that ``make`` still rebuilds the 1.1 database. The patched RTL is
synthesized with the unchanged synthesis script, and
``eco/core_reset_seen.tcl`` maps the difference of the register's cone onto
one spare NAND2 of the group ``spare_lane0_1``, 12 um from the register, on
the routed 1.1 database (``runs/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.2
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off's ``frozen`` check)
   * - Nets rerouted
     - 4 (the register's data input, ``rst_n``, the inverted next state,
       one spare tie net)
   * - Masks that change
     - M1, V1, M2, V2, M3
   * - Masks unchanged
     - Every base layer, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
   * - Spares used
     - 1 (``spare_lane0_1_nand2x1_2``); 857 gates free, 22 in each group
       but ``spare_lane0_1``, which keeps 21
   * - GDS die boundary (235/0)
     - The L, where 1.1 had the square bounding box

Results
-------

The figures come from the release runs of 1.1 and 1.2, but for the 1.1
count of ``CORE_RESET_SEEN``, which ``make eco-bench-1.1`` gave in the
working folder. The ECO leaves the block's timing,
drop and power as they were, since it adds one gate on a reset path with
900 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``409ea69``)
     - Release 1.2 (``3179e8f``)
   * - Setup at SS, func and shift
     - +65.4 ps, +238.2 ps
     - +65.4 ps, +238.2 ps
   * - Hold at SS and FF
     - +26.4 ps, +9.9 ps
     - +26.4 ps, +9.9 ps
   * - Setup at SS into ``reset_seen``, ``rst_n`` to ``ahb_hresetn``
     - +981.7 ps, +944.5 ps
     - +960.0 ps, +901.2 ps
   * - Static IR drop
     - 1.71% (11.9 mV)
     - 1.71% (11.9 mV)
   * - Power, workload at TT
     - 49.6 mW
     - 49.6 mW
   * - Wire length
     - 605,271 um
     - 605,309 um
   * - ``CORE_RESET_SEEN`` read 1 in ``transfer_resets``, fab and both
     - 0 and 173 of 243 (1.2 testbench on the 1.1 RTL)
     - 243 and 243 of 243
   * - Coverage, mutants
     - 98.2% lines, 97.5% branches; 29 of 30, 20 of 20
     - 98.2% lines, 97.5% branches; 29 of 30, 20 of 20
   * - Hand-off SDC check, shift hold at SS
     - 29.6 ps against sign-off's 26.4 ps
     - 26.4 ps, equal to sign-off's

The shift-mode gap of 1.1's hand-off check was the check's own: it timed
the clock gates with the kit's views, in which ``scan_en`` at 1 disables
the gate's rising edge (:doc:`integration`). The check now mends them as
sign-off does, and its tolerance is 2 ps.

Building each release
---------------------

Check out the release commit into a folder beside the locked limits, make
``build/`` empty, and run ``make signoff`` and then ``make handoff
handoff-check``.

- 1.0: commit ``926828a``. 1.1: commit ``409ea69``. Each builds its own
  layout.
- 1.2: the release commit above. ``make signoff`` rebuilds and signs off
  1.1 (``signoff/emory_ide.toml``), then builds the ECO on its database
  into ``build/eco1/`` and signs that off (``signoff/emory_ide_eco1.toml``).
  ``make handoff handoff-check`` builds the 1.2 views into
  ``build/eco1/handoff/``; with ``RELEASE=1.1`` it builds and checks the
  1.1 views from the same commit into ``build/handoff/``.

Known weaknesses
----------------

Those of 1.1 stand, less the reset-order dependence of
``CORE_RESET_SEEN``. The ECO's spare sits 12 um from the register, so the
reset path to ``ahb_hresetn`` carries 13 um more wire (43 ps at SS). The AND2
and inverter that the spare replaced stay in place and drive nothing.

Release 1.1
===========

emory_ide 1.1 is a layout release: the RTL, the testbench and the
constraints are those of 1.0. It changes two things. No shape of the block
lies past the notch edges any more, so the top level needs no obstructions
or halo for the block's metal. And the block carries 975 spare cells in 39
groups, so that a functional change after tape-out can be made in the
metal layers alone.

Release commit and sign-off run
-------------------------------

The release commit is ``409ea69``. In a fresh clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS="--release -j 10"`` rebuilt
synthesis and every layout stage and ran the sign-off command under the
release bars, which gave SIGNOFF PASS with 29 checks passed, among them
``record``: every figure of ``runs/signoff.csv``, recorded in the 1.0 run,
lay within its 2%. The own checks passed on the same layout, and
``make handoff handoff-check`` built every hand-off view and passed all four
view checks. The run is recorded in ``runs/release_1_1.rst``. Later commits
change only documents and records.

Changes
-------

- The notch's routing obstructions start on the notch edges, with a 72 nm
  cut-out in front of each notch pin on its own layer (``d65d577``). In 1.0
  they started 0.096 um inside the notch, and the router used the first
  track past the edges: 18 shapes on M2 to M7 lay up to 0.059 um past
  them. The routing of the edges took three runs (``runs/notch_routing.rst``).
- M6 keeps its whole capacity in global routing (``d65d577``). It is the only
  horizontal layer over the SRAMs, and the new placement crossed key RAM 1
  with one net more than the reduced capacity.
- The stream-out leaves the DEF's blockages out of the GDS (``d65d577``); 1.0
  carried the notch's placement blockage as a square on layer 31.
- 39 groups of spare gates are placed after legalization, in free sites
  over each unit's cells (``7696752``, ``347f7d1``). The plan gives the mix
  and the reasons (:doc:`plan`), and :doc:`signoff` how each check treats
  them. ``build/flow/spares.csv`` lists them with their cells and places.
- The abstract check allows no shape past the notch edges on any layer and
  no metal but the notch pins within half a minimum spacing of them, and
  ``make handoff-check-lef-bad`` shows it failing on three broken copies
  (``7ea3edb``). It fails on the 1.0 views with 21 faults.
- The layout picture outlines the L and the five SRAMs (``e91a54a``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``926828a``)
     - Release 1.1 (``409ea69``)
   * - Shapes past the notch edges
     - 18 on M2 to M7, up to 0.059 um, and the blockage on layer 31
     - None
   * - Nearest block metal to the notch edges, pins aside
     - Past the edges
     - 0.031 um (M3), 0.036 um (M2), 0.072 um (M4, M5), 0.083 um (M6, M7)
   * - Setup at SS, func and shift
     - +63.7 ps, +246.0 ps
     - +65.4 ps, +238.2 ps
   * - Hold at SS and FF
     - +31.3 ps, +11.3 ps
     - +26.4 ps, +9.9 ps
   * - Static IR drop
     - 1.76% (12.3 mV)
     - 1.71% (11.9 mV)
   * - Power, workload at TT
     - 49.5 mW
     - 49.6 mW
   * - Placed cells
     - 73,956
     - 76,267, of which 975 spares
   * - Cell area, sign-off
     - 10,809 um2
     - 10,992 um2, of which 109 um2 spares
   * - Utilization of the core L
     - 60.7%
     - 61.3% (60.9% without the spares)
   * - Wire length
     - 598,316 um
     - 605,271 um
   * - DRC, LVS
     - 0 markers, passed
     - 0 markers, passed

Synthesis (66,042 cells), the die area (39,489.6 um2), the GHASH rate (4.0
cycles a block), the verdict latency (10 cycles), the firmware counter wait
(11 fab cycles), coverage (98.2% of lines, 97.5% of branches) and the
mutants (29 of 30, 20 of 20) are those of 1.0, since the RTL did not change.

The hold margin at FF fell from +11.3 to +9.9 ps. The new obstructions
changed the placement, so the paths differ; the thinnest is still a scan
path inside the block (:doc:`integration`).

Building either release
-----------------------

Check out the release commit, ``926828a`` for 1.0 or ``409ea69`` for 1.1,
into a folder beside the locked limits, make ``build/`` empty, and run
``make signoff`` and then ``make handoff handoff-check``. Each commit builds
its own layout: 1.0 with the block metal past the notch edges and its own,
more lenient abstract check, 1.1 with the spares and the clean notch. The
tools are those of ``tools/README.rst`` for both.

Known weaknesses
----------------

Those of 1.0 stand, less the metal past the notch edges, with the FF hold
margin now +9.9 ps. The spare flops hold an unknown value, since their clock
is tied; a change that uses one must also give it a clock and, if it needs
one, a reset. The spares are not checked by simulation beyond the netlist
runs of sign-off, in which they are idle.

Release 1.0
===========

emory_ide 1.0 is the receive-side PCIe IDE checker of the trusted-I/O
accelerator, hardened as one flat ASAP7 block at 850 MHz on an L-shaped
outline whose notch takes the link controller's receive buffer. It decrypts
IDE TLPs with AES-256-GCM on four lanes, checks each MAC, releases passing
TLPs in order, and reports failures with error records and cleared access
enables. The interface is specified in :doc:`interface`, the block in
:doc:`plan`, and what the top level needs in :doc:`integration`.

Release commit and sign-off run
-------------------------------

The release commit is ``926828a``. In a fresh clone of it with an empty
build folder, ``make signoff`` rebuilt synthesis and every layout stage and
ran the sign-off command, which gave SIGNOFF PASS with 28 checks passed and
the rest not applicable (frozen, antenna, rebuilt, levels, faults, and
record in a run that writes the record). The project's own checks (scan
shift, Vt share, utilization of the L, unknown outputs after reset on the
netlist) passed on the same layout. ``make handoff handoff-check`` then
built every hand-off view and passed all four view checks. The run is
recorded in ``runs/release.rst``, and sign-off's figures in
``runs/signoff.csv``. Later commits change only documents, records and the
script that draws the README's picture. A fresh clone of ``fa90160``
repeated the run with ``signoff run --release``: SIGNOFF PASS, 29 checks
passed, every recorded figure matched, and the own and hand-off checks
passed.

Results
-------

Every figure comes from the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release run
   * - Setup at SS, func and shift
     - slack >= 0 at 1.176 ns
     - +63.7 ps, +246.0 ps
   * - Hold at SS and FF
     - slack >= 0
     - +31.3 ps, +11.3 ps
   * - Port budgets
     - met in both modes
     - met
   * - GHASH rate, sustained
     - at most 4.0 cycles a block
     - 4.000
   * - Verdict after the last data block
     - at most 12 cycles
     - 10
   * - Firmware counter access under traffic
     - at most 11 fab cycles
     - 11
   * - Static IR drop
     - at most 3% of the shared budget
     - 1.76% (12.3 mV)
   * - Power, workload at TT
     - reported
     - 49.5 mW
   * - Die area
     - at most 39,490 um2
     - 39,489.6 um2 (L of 29,617 um2)
   * - Cells
     - 102,000 ceiling
     - 66,042 after synthesis, 73,956 placed
   * - SLVT share
     - at most 32%
     - 0%
   * - DRC, LVS
     - nothing beyond a stock block
     - 0 markers, LVS passed
   * - Coverage
     - 90% of lines and branches
     - 98.2%, 97.5%
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20

Hand-off views
--------------

``make handoff`` writes the views from the routed database of the release
run, and ``make handoff-check`` checks them as the top level reads them.
They are generated files and are not committed: build them from the release
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check on the release layout
   * - ``emory_ide.gds``
     - Copy of the merged GDS that sign-off's DRC and LVS passed
   * - ``emory_ide.lef``
     - ``SIZE`` is the bounding box, every pin on its edge and layer, the
       L covered on M1 to M7 less 0.1 um round each pin, nothing in the
       notch but the block's own metal, at most 0.059 um deep, supply pins
       on M9
   * - ``emory_ide_{ss,tt,ff}.lib``
     - Every port arc within 0.6 ps of the netlist timed the same way. Of
       66 port figures, 58 differ from sign-off's by more than 5 ps, by
       pattern because sign-off drives the clock and input pins through a
       buffer that the views leave out (:doc:`integration`)
   * - ``emory_ide_{func,shift}.sdc``
     - Read in a fresh timing session with the netlist, the kit's Liberty
       and the SPEF: every worst setup and hold slack within 0.4 ps of
       sign-off's
   * - ``emory_ide.v``
     - Proved equal to the RTL with scan held off
   * - ``emory_ide.spef``
     - Extracted as sign-off extracts; used by the SDC check

Changes since the first signed-off layout
-----------------------------------------

The RTL was frozen at ``e66b573`` and signed off at ``0738503``. These
changes followed, each named with its reason in its commit:

- Firmware gets the counter SRAM within 10 core cycles under any traffic
  (``437bdd0``). Beat-0 drops and failures had held a ``CTR_LO`` read for
  228 core cycles in a 120-TLP burst, and without bound in longer ones.
- The second pending counter-update register, proved never occupied, was
  removed (``04f88b2``).
- Assertions on the 6-bit counts of TLPs in flight and GHASH credits, with
  no logic (``46e58bd``).
- Global placement keeps the cells in front of the SRAM pins at 40% density
  (``10bd6f8``), and the ECO stage, now part of the build, repairs the slews
  of the ``scan_en`` tree (``926828a``).
- The abstract covers the L, and the hand-off SPEF is extracted as sign-off
  extracts (``5ab899a``).

The testbench gained the ``records`` and ``transfer_resets`` runs, a
``CTR_HI`` preset sweep and a firmware-wait bound; the unit tests gained
clock-gating checks; and there are new stress, proof and netlist reset
checks (:doc:`verification`, :doc:`design_review` V1 to V7).

Known weaknesses
----------------

The full list is in :doc:`verification`. The ones that matter to the top
level:

- Hold at FF is the thinnest margin, +11.3 ps. The top level must meet the
  clock arrival and input slew that :doc:`integration` gives.
- The block's metal reaches up to 0.059 um past the notch edges. Keep the
  1 um halo round the receive buffer that :doc:`integration` gives.
- ``STATUS.CORE_RESET_SEEN`` after both resets together depends on which
  synchronized reset leaves first. Firmware that restarts with
  ``ahb_hresetn`` must install its keys without reading it.
- One sign-off mutant survives: lane 2's input clock-gate enable stuck at
  1, which changes power only. The unit tests' gating check catches it,
  sign-off's port-level testbench cannot.
- The equivalence check of a wrong netlist ends in its time budget rather
  than naming the difference; only exit 0 passes.

Open items
----------

Nothing is on the pending list in ``signoff/``. No locked limit was found
to misstate the requirements.
