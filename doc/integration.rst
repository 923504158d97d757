Integration notes
=================

emory_ide is a flat hard block for the accelerator's top level. It sits next
to the link controller, whose receive-buffer macro fills the notch of the
block's L-shaped outline. This page tells you how to place, connect, time and
test it. The ports are specified in :doc:`interface`, the floorplan and
clocking in :doc:`plan`.

Release 1.8 (commit ``76f3588``) ships the block in three grades, each
signed off as its own configuration: the 850 MHz grade (``emory_ide``), the
1 GHz grade (``emory_ide_1ghz``) and the 1 GHz low-power grade with clock
gates (``emory_ide_1ghz-lp``). All three were synthesized and laid out anew
from the patched sources of this release, and they share outline, pins and
function (`The grades`_).

The figures on this page come from the release run of 2026-12-28, in a fresh
clone of ``76f3588``, and each figure names its run:

* r18_850, r18_1ghz and r18_lp are the release's sign-off runs of the three
  configurations, with the layouts' own checks. Their records are in
  ``build/signoff/emory_ide/``, ``build/signoff/emory_ide_1ghz/`` and
  ``build/signoff/emory_ide_1ghz_lp/``.
* h18 is ``make handoff handoff-check`` for each grade on those layouts, in
  the same clone (`Hand-off views as checked`_).
* The clock report of the low-power grade was made on the SPEF of r18_lp,
  and its count of hold buffers on r18_lp's final DEF.

Releases 1.2 to 1.7 are described in :doc:`release`. They build from earlier
commits: releases 1.1 to 1.6 from ``6c8c0f1`` (1.4 from ``a49433c``) and
release 1.7 from ``72f1411``. This tree builds release 1.8 only, and a
``make`` with ``RELEASE`` set stops with a message that names those commits.

Views
-----

``make handoff`` writes the hand-off views of the 850 MHz grade from its
final database into ``build/handoff/``, and ``make handoff-check`` checks
them as the top level reads them (see `Hand-off views as checked`_). With
``GRADE=1ghz`` both targets work on the 1 GHz grade's views in
``build/1ghz/handoff/``, and with ``GRADE=1ghz_lp`` on the low-power grade's
in ``build/1ghz_lp/handoff/``. Build the 850 MHz views first, because the
abstract check of a grade compares its pins with the 850 MHz abstract.

Each grade has the same files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``emory_ide.gds``
     - Layout merged with the ASAP7 cells, with the L as the die boundary
       on 235/0. The SRAMs are black boxes
   * - ``emory_ide.lef``
     - Abstract: the square bounding box, pins, obstructions that cover the
       L on M1 to M7, the block's own M8 and M9 mesh, supply pins on M9
   * - ``emory_ide_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views of functional mode, one corner each, written without
       a driving cell on the inputs. Each data input's capacitance is the
       load that the sign-off driver sees through the pin's wire
   * - ``emory_ide_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views of shift mode, written the same way with ``scan_en`` at
       1, with ``scan_en``'s own setup and hold
   * - ``emory_ide_chains.txt``
     - Scan chains: each chain's scan input, its scan flops in shift order
       with their clock and inversion, and its scan output
   * - ``emory_ide.v``
     - Final netlist with scan, spare, fill, decap and tap cells
   * - ``emory_ide.spef``
     - Parasitics of the routed block, one file for every corner
   * - ``emory_ide_func.sdc``, ``emory_ide_shift.sdc``
     - The block's constraints by mode, as the timer held them after the
       clock tree. They refer to register clock pins inside the block, so
       they serve only with the netlist

The netlist and the layout of each grade hold 975 spare cells in 39 groups
for metal-only changes, named ``spare_*``, and none of them is used. The
inputs of the 858 spare gates are tied low by the groups' 117 tie cells, and
their outputs are open, without a net, so the SPEF has nothing for them and
a timer reports them as unannotated drivers (final netlists of r18_850,
r18_1ghz and r18_lp). ``spares.csv`` in ``build/flow/``,
``build/1ghz/flow/`` and ``build/1ghz_lp/flow/`` lists each spare with its
cell, place and unit.

The grades
----------

The three grades take the same place on the chip, so you can exchange them
without changing your floorplan, your wiring to the block or your firmware:

* The outline is the same L in the same 198.72 um box.
* Every pin is at the same place, on the same layer and in the same order
  along its edge. Each grade's floorplan copies the pins from
  ``flow/pins.def``, which was written from release 1.1's final DEF.
  Sign-off's ``frozen`` check holds the ports, pins, pin order and outline
  of the 850 MHz configuration to its own floorplan, and those of the two
  1 GHz configurations to the 850 MHz final DEF, and it found no change in
  r18_850, r18_1ghz and r18_lp. In h18 the abstract check found all 502 pins
  of each 1 GHz grade's LEF equal to those of the 850 MHz LEF.
* The five SRAMs are placed at release 1.1's places, with the same origin
  and orientation, in all three final DEFs.
* The port budgets, the resets and the scan ports are the same
  (`Port budgets`_, `Clocks and resets`_, `Scan`_).
* The function and the registers are the same. Each final netlist was proved
  equal to the patched RTL with ``scan_en`` at 0 by the layouts' own checks
  in r18_850, r18_1ghz and r18_lp, and the register map is that of
  :doc:`interface`.

Cells, clock trees, scan order and wiring are built anew for each grade, so
nothing else inside the L matches between them. The grades differ in the
clock period of ``core_clk`` (`Clocks and resets`_), in power (`Power`_) and
in their timing margins (`Port budgets`_, `Thinnest margins`_), and also as
follows:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 850 MHz
     - 1 GHz
     - 1 GHz low-power
   * - SLVT cells of the placed cells (fill, decap and taps aside)
     - none of 76,420
     - 11,500 of 76,843 (15.0%)
     - 6,785 of 66,899 (10.1%)
   * - Clock gates
     - the RTL's 9
     - the RTL's 9
     - the RTL's 9 and 359 inserted leaf gates
   * - Slowest clock edge at a register pin, TT
     - 41.2 ps
     - 40.8 ps
     - 49.5 ps

The SLVT shares come from the layouts' own checks in the r18 runs, which
allow at most 32%, and the clock edges from the sign-off records of the same
runs, which allow 60 ps. Where your top level reads a 1 GHz grade's netlist,
for timing with the SPEF, for simulation and for LVS, load the kit's SLVT
views (cell names ending in ``_SL``) beside LVT and RVT.

The low-power grade draws about the 850 MHz grade's power at 1 GHz, within
its goal of 50.0 mW on the workload at TT (0.34 mW to spare in r18_lp). Its
synthesis turned register enables into 267 clock gates, and the layout gave
92 of them a clone that shares the gate's enable and test enable, so the
netlist holds 359 inserted leaf gates (``clockgate$_N`` and
``clockgate$_N_leafM``), all LVT ``ICGx*`` cells with ``scan_en`` as test
enable, and 70 delay buffers in front of gates (``clkdelay_*``). These
counts are those of r18_lp's final DEF. On traffic whose enables toggle more
often than the workload's the power rises, since the gates are closed less.

The grade's tree stage sizes each leaf gate for the clock edge at its
registers, 52 ps at TT on the estimated wires, before it balances the gates
against the free registers. Its timing ECO upsizes a leaf gate whose
registers see an edge slower than 55 ps at TT on the extracted wires, and it
takes surplus hold buffers off the port trunks there. In r18_lp's layout the
ECO found no gate to upsize, and sign-off's slowest edge is the 49.5 ps in
the table. By ``make hold-buffers`` on r18_lp's final DEF, 220 of the
layout's 2,715 hold buffers sit on the ``rx_data`` trunks and 7 on other
functional port trunks (``rx_dw_en`` 4, ``rx_eop`` 2, ``rx_sop`` 1), where
the plan allows 85 on the ``rx_data`` trunks and none on the others. The
grade's global routing holds back 5% of M2 and M4, where the other grades
hold back 10%, to leave room for the nets that cross the notch's inner
corner on those layers.

The gated tree is wider than the others, and it misses the clock targets of
:doc:`plan`. On r18_lp's SPEF the clock report puts ``core_clk``'s registers
between 209.2 and 245.4 ps at SS and between 120.3 and 142.0 ps at FF from
the port, midway between early and late arrival, a skew of 36.2 ps at SS,
where the plan aims at 20 ps, and 21.7 ps at FF. At SS 250 of the 368 gates,
and at FF 306, have their registers within 5 ps of the free registers' mean,
where the plan aims at all of them. The five SRAMs' clocks lie within
16.2 ps of each other at SS and 4.7 ps at FF, against the plan's 10 ps.

Each grade's scan chain order is in ``scan_chains.txt`` of its layout folder
and in its chain view (`Scan`_).

What release 1.8 changes for the chip
-------------------------------------

* A fab reset no longer asks anything of the master's write data. The
  register crossing takes a write's ``HWDATA`` at the ``fab_clk`` edge that
  ends its ``Launch`` state and raises its request one fab edge later, so a
  fab reset that cuts the data has reached the slave's state register first.
  A core-register write that ``fab_rst_n`` cuts takes effect whole, once, or
  not at all, whatever the master does with ``HWDATA`` in reset.
  Release 1.7's rule that the master keep ``HWDATA`` through the first
  ``fab_clk`` edge after ``ahb_hresetn`` falls no longer applies.
* An isolated core-register write holds ``ahb_hreadyout`` low 5 or 6 fab
  cycles at the rated clocks (1.7: 4 or 5). Its bound is 5 + floor(3 x
  T_core / T_fab), one cycle more than release 1.7's 4 + floor(5 x T_core /
  T_fab) where T_core / T_fab is below 1/5 or from 1/3 to below 2/5, for
  example with ``core_clk`` at 1 GHz and ``fab_clk`` from 333 to below
  400 MHz. Reads, transfers right after another transfer and the counter
  accesses keep their bounds. An isolated ``KEY_INSTALL`` sets its slot's
  valid bit 2 core cycles later, after 43 or 44 core cycles at 850 MHz.
  :doc:`interface`, Registers, gives every bound.
* All views of the three grades are new, built from the mended sources:
  netlist, SPEF, GDS, abstract, timing views, SDCs and chain view. Replace
  all of them in each grade you use. The outline, the pins and the SRAM
  places are release 1.1's, as in release 1.7.
* The scan chains hold 11,032 scan flops (1.7: 10,996). Chains 0 to 5 keep
  their length, and chains 6 and 7 now hold 1,555 and 129 flops (`Scan`_).
* The low-power grade's tree stage sizes the leaf gates for their clock edge
  before it balances them, and its timing ECO trims surplus hold buffers off
  the port trunks on the extracted wires. Its clock targets are still missed
  (`The grades`_).

Placing the block and the receive buffer
----------------------------------------

The block's bounding box is 198.72 um square. Its northeast quarter, 99.36 um
square from (99.36, 99.36) to (198.72, 198.72) in block coordinates, is the
notch. The remaining L covers 29,617 um2.

No shape of the block lies past the notch edges, on any layer, in any grade.
The block's metal keeps at least 0.031 um from the edges on M2 and M3,
0.072 um on M4 and M5 and 0.083 um on M6 and M7, and M1, M8 and M9 keep at
least 1 um (h18 abstract checks, `Abstract`_). The ``rx_``, ``core_clk`` and
``core_rst_n`` pins are the exception: they end on the edges with their full
0.288 um depth inside the L, and nothing of the block lies within 0.072 um
of a pin's end. A top-level wire may therefore run along either edge at its
layer's spacing rules and land on a pin from the notch.

The kit's technology LEF defines no overlap layer, so the abstract cannot
describe the L. Its ``SIZE`` is the full square, and a placer or checker that
reads only the abstract takes the notch as part of the block. You therefore
place the receive buffer and keep your cells out of the L yourself:

#. Place emory_ide and the receive buffer as fixed instances, the buffer
   inside the notch. The two bounding boxes overlap by design, so waive that
   overlap in the top level's placement check and check instead that the
   buffer lies wholly inside the notch.
#. Keep between the buffer and the notch edges the room that your own
   routing to the ``rx_``, ``core_clk`` and ``core_rst_n`` pins needs. The
   block needs none, since its metal stays inside the L.
#. Add placement blockages over the L, as two rectangles, (0, 0) to
   (198.72, 99.36) and (0, 99.36) to (99.36, 198.72), so that no top-level
   cell is placed over the block where the tool does not already treat the
   instance as occupied.
#. Route nothing over the L on M8 and M9, and add routing blockages there
   for your signals. Those layers hold only the block's power mesh, and the
   abstract shows just its stripes, so a router would use the gaps between
   them. A wire there would couple to the block's M7 wiring, which was signed
   off with nothing above it but its own mesh. Your grid connects to the M9
   stripes.

The abstract's obstructions cover the whole L on M1 to M7 except 0.1 um
around each signal pin on the pin's own layer, so your router reaches every
pin from outside the L only and needs no blockages of yours on those layers.
Inside each clearance the block's real wires at the pin stay in the
obstructions. The abstract has no obstruction in the notch.

Signal pins
-----------

Every signal pin is on one of four edges. A pin on a horizontal edge is on M5,
a pin on a vertical edge is on M4. The pins on the south and west die edges
are 0.024 um wide and 0.084 um deep, those on the notch edges 0.288 um deep.
A position below is that of the pin's lower or left edge, so the pin's
centre lies 0.012 um above it or to its right.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Edge
     - Layer
     - Pins
     - Ports and position
   * - Notch, west side (x = 99.36 um)
     - M4
     - 70
     - ``core_clk`` at y = 100.56 um, 1.2 um above the inner corner, then
       ``rx_data`` bits on a 1.344 um step up to y = 193.15 um
   * - Notch, south side (y = 99.36 um)
     - M5
     - 68
     - The other ``rx_data`` bits from x = 101.76 um, then ``rx_dw_en``,
       ``rx_eop``, ``rx_ready``, ``rx_sop``, ``rx_valid`` and ``core_rst_n``
       up to x = 191.81 um
   * - West (x = 0)
     - M4
     - 142
     - ``pt_data`` from y = 107.71 to 148.70 um, the other ``pt_`` ports
       from y = 155.33 to 160.51 um
   * - South (y = 0)
     - M5
     - 220
     - ``ae_``, ``err_``, ``ahb_``, ``fab_clk`` (x = 145.15 um),
       ``fab_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``

``ahb_htrans[0]`` sits apart at x = 0.77 um, next to ``scan_in[4:0]`` (up to
x = 1.25 um). ``scan_in[7:5]`` sit at the other end of the south edge, from
x = 197.57 to 197.76 um.

Power
-----

The block's supplies are VDD and VSS. Each is nine 1.6 um stripes on M9, over
the L only, fed to the block's M8 and M9 mesh. Connect your grid to every
stripe. The abstract shows the M8 and M9 mesh exactly as drawn, so that your
grid can strap to it.

The figures below come from the sign-off records of r18_850, r18_1ghz and
r18_lp.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 850 MHz
     - 1 GHz
     - 1 GHz low-power
   * - Static drop on VDD, of the shared 3%
     - 1.71% (12.0 mV)
     - 2.01% (14.1 mV)
     - 1.98% (13.9 mV)
   * - Left to the top level on VDD
     - 1.29%
     - 0.99%
     - 1.02%
   * - Static drop on VSS, of the shared 3%
     - 1.68% (11.7 mV)
     - 1.99% (13.9 mV)
     - 1.86% (13.0 mV)
   * - Left to the top level on VSS
     - 1.32%
     - 1.01%
     - 1.14%
   * - Power at TT, functional mode, workload run
     - 49.58 mW
     - 58.90 mW
     - 49.66 mW
   * - of which SRAMs (estimates)
     - 25.16 mW
     - 29.77 mW
     - 29.77 mW
   * - of which clock tree
     - 4.51 mW
     - 5.07 mW
     - 4.15 mW
   * - of which leakage
     - 0.67 mW
     - 0.79 mW
     - 0.74 mW

The drop was computed with ideal supplies at the M9 stripes, so the top
level's own drop up to those stripes must stay below the share left to it.
The SRAM figures are estimates. Sign-off takes the SRAMs' power from their
views and from the configurations' own estimates, so the totals and the drop
that rest on them are estimates as well. The activity comes from a
simulation without cell delays, which leaves glitch power out. In the
low-power grade the clock tree's 4.15 mW include the 368 clock gates
(0.33 mW) and the 70 delay buffers in front of them (0.34 mW), by the
instance list of r18_lp's power report.

The workload run paces the link in core cycles, so at 1.0 ns it offers
37.6 Gb/s, more than the link's 32 Gb/s (:doc:`verification`). GHASH then
sets the pace, and the 1 GHz figures are those of the block running as fast
as GHASH allows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 1.176 ns in the 850 MHz grade, 1.0 ns in the two 1 GHz grades
     - 10 ns
   * - ``fab_clk``
     - 2.5 ns (400 MHz) in all grades
     - 10 ns

The clocks are asynchronous to each other. Drive each from a tree that ends
at the block's pin. The block's own tree starts at the pin. Sign-off timed it
with a ``BUFx4_ASAP7_75t_R`` driving the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 12 32 40

   * - Grade
     - Clock
     - Mean register arrival, SS / TT / FF, sign-off driver
     - Earliest to latest register from an ideal edge at the pin, SS / TT / FF
   * - 850 MHz
     - ``core_clk``
     - 239.3 / 173.2 / 136.7 ps
     - 186.6 to 225.8 / 138.5 to 172.0 / 111.6 to 142.3 ps
   * - 850 MHz
     - ``fab_clk``
     - 101.4 / 71.6 / 55.7 ps
     - 58.9 to 65.8 / 46.2 to 50.6 / 38.7 to 42.3 ps
   * - 1 GHz
     - ``core_clk``
     - 201.9 / 146.4 / 116.7 ps
     - 155.7 to 197.8 / 115.6 to 147.1 / 94.3 to 119.4 ps
   * - 1 GHz
     - ``fab_clk``
     - 93.0 / 66.0 / 51.3 ps
     - 52.8 to 59.2 / 41.2 to 46.0 / 34.5 to 38.5 ps
   * - 1 GHz low-power
     - ``core_clk``
     - 227.8 / 165.3 / 131.5 ps
     - 171.0 to 222.7 / 127.3 to 164.5 / 103.9 to 133.4 ps
   * - 1 GHz low-power
     - ``fab_clk``
     - 96.4 / 68.2 / 53.0 ps
     - 54.4 to 60.1 / 42.6 to 46.9 / 35.7 to 39.4 ps

The mean arrivals are the sign-off records' figures of r18_850, r18_1ghz and
r18_lp, counted from the ideal edge at the input of the sign-off driver. The
right-hand column is what the h18 timing views give for the rising edge at
zero slew in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The port registers lie within 13.7 ps (850 MHz), 9.7 ps (1 GHz) and 11.1 ps
(low-power) of the mean on ``core_clk`` and within 1.5 ps on ``fab_clk`` in
every corner, by the sign-off clock checks of the same runs.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Value
   * - Minimum low time of ``core_rst_n`` and ``fab_rst_n``
     - 10 ns, alone or together: at least 8 ``core_clk`` rising edges and 4
       ``fab_clk`` cycles
   * - Path from the reset pins to the synchronizers
     - At most 1 ns inside the block, with no timing relation to either
       clock
   * - Reset of the AHB master that drives this slave
     - ``ahb_hresetn``, never ``fab_rst_n``. The block leaves its own reset
       two ``fab_clk`` edges after ``fab_rst_n`` rises, and a master that
       starts earlier has its first transfer ignored
   * - After a core reset
     - Firmware must reinstall the keys and preset the counters, which
       ``STATUS.CORE_RESET_SEEN`` reports

Port budgets
------------

Each budget is the time that the outside may take, counted from the mean
clock arrival at the block's port registers. For an input it is the latest
arrival of the data at the pin after the clock edge, and for an output the
time the receiver needs before its capturing edge. The earliest arrival of
every input is 0 ps after the same mean arrival, so the data must not change
before the block's port registers see the clock edge. The budgets are the
same in all grades.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Ports
     - Outside budget
     - Clock
     - Neighbour
   * - ``rx_``
     - 420 ps
     - ``core_clk``
     - Link controller, whose flops sit in the notch
   * - ``pt_``
     - 470 ps
     - ``core_clk``
     - Compute fabric, west
   * - ``ae_``, ``err_``
     - 590 ps
     - ``core_clk``
     - Security manager, across the die
   * - ``ahb_``
     - 1.25 ns
     - ``fab_clk``
     - Firmware bus
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 590 ps in functional mode, 3 ns in shift
     - chain 7 on ``fab_clk``, the rest on ``core_clk``
     - Test controller

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every
output with 5 fF, so the block's slacks hold for those conditions. The timing
views take your real slews and loads through their tables.

The block meets its side with these worst setup slacks at SS in functional
mode. They are sign-off's figures of r18_850, r18_1ghz and r18_lp, as step 1
of the h18 context check reproduced them to 0.0 ps (`Timing views`_).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - 850 MHz
     - 1 GHz
     - 1 GHz low-power
   * - ``rx_`` inputs
     - +160.4 ps
     - +143.5 ps
     - +201.8 ps
   * - ``rx_ready``
     - +525.3 ps
     - +317.2 ps
     - +320.3 ps
   * - ``pt_ready``
     - +148.6 ps
     - +93.7 ps
     - +112.5 ps
   * - ``pt_`` outputs
     - +429.5 ps
     - +243.2 ps
     - +249.9 ps
   * - ``err_ready``
     - +104.8 ps
     - +55.0 ps
     - +38.4 ps
   * - ``ae_`` outputs
     - +235.5 ps
     - +154.7 ps
     - +170.1 ps
   * - ``err_`` outputs
     - +324.2 ps
     - +179.1 ps
     - +189.7 ps
   * - ``ahb_`` inputs
     - +629.5 ps
     - +619.2 ps
     - +644.0 ps
   * - ``ahb_`` outputs
     - +885.3 ps
     - +868.9 ps
     - +855.0 ps
   * - ``scan_in``
     - +342.3 ps
     - +159.0 ps
     - +155.6 ps
   * - ``scan_out``
     - +229.9 ps
     - +151.8 ps
     - +149.1 ps

``scan_en`` is held constant in both modes of sign-off, so it has no figure
here (see `Scan`_). Since the budgets keep their absolute times, the block's
own share of a ``core_clk`` port path is 176 ps smaller at 1 GHz than at
850 MHz (:doc:`plan`, Port shares). ``err_ready`` has the least slack
in each grade, since it fans out unregistered into the error queue. An
input that arrives later than its budget by more than its group's slack
in the table fails at SS.

Scan
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Shift at 100 MHz
on both clocks with ``scan_en`` high, and hold ``scan_en`` low in functional
mode. The scan flop has only an inverted output, so the bit shifted in is
held inverted and true in turn along a chain, and ``scan_out`` gives it one
chain length later, true after an even number of flops and inverted after an
odd one. The chains have the same lengths in all grades (r18 layouts' own
scan checks and h18 chain views):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Length
     - At ``scan_out``
   * - 0 to 5
     - ``core_clk``
     - 1,558 flops each
     - true
   * - 6
     - ``core_clk``
     - 1,555 flops
     - inverted
   * - 7
     - ``fab_clk``
     - 129 flops
     - inverted

The order of the flops differs between the grades. Take it for pattern
generation from the grade's ``emory_ide_chains.txt``. It lists every scan
flop by its instance name in the hand-off netlist, from the one next to
``scan_in`` to the one next to ``scan_out``, with its clock and whether it
holds the shifted bit inverted (1) or true (0). Every chain alternates,
starting with 1, and the view gives the inversion at each ``scan_out``.
``make handoff-check`` traces each chain in the netlist again and compares
it flop by flop. The 78 spare scan flops are in no chain.

Time shift mode with ``emory_ide_shift_{ss,tt,ff}.lib``. They give
``scan_in`` setup and hold and ``scan_out`` clock to output at the 10 ns
shift period on the chain's clock, and every register behind a clock gate
keeps its clock in them.

``scan_en`` must settle at every scan flop and clock gate before the edge
that shifts or captures, and neither sign-off nor the SDCs time it, because
both hold it constant. Change it at the pin inside this window, counted from
the ideal clock edge at the input of the sign-off driver (ns, run h18):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Grade
     - ``core_clk``, SS
     - TT
     - FF
     - ``fab_clk``, SS
     - TT
     - FF
   * - 850 MHz
     - 0.266 to 8.424
     - 0.194 to 8.975
     - 0.158 to 9.274
     - -0.034 to 8.819
     - -0.024 to 9.223
     - -0.015 to 9.443
   * - 1 GHz
     - 0.214 to 8.868
     - 0.156 to 9.252
     - 0.129 to 9.455
     - -0.066 to 9.237
     - -0.042 to 9.501
     - -0.024 to 9.645
   * - 1 GHz low-power
     - 0.233 to 8.470
     - 0.172 to 8.996
     - 0.142 to 9.280
     - -0.156 to 9.175
     - -0.106 to 9.456
     - -0.074 to 9.609

With both clocks on one edge, that is from 0.266 ns to 8.424 ns after it for
every grade and corner. The shift views carry ``scan_en``'s setup and hold
against each clock for your own timer. The window was taken at all 11,032
scan flops and at the clock gates' test enables, 9 in the 850 MHz and 1 GHz
grades and 368 in the low-power grade. At SS the latest time is set by a
scan flop in every grade, which needs 1.576 ns (850 MHz), 1.132 ns (1 GHz)
and 1.530 ns (low-power) ahead of the next edge.

Thinnest margins
----------------

The slacks and paths are those of the sign-off records and timing reports of
r18_850, r18_1ghz and r18_lp. The hold checks are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Check
     - Grade
     - Slack
     - Path
   * - Hold, FF, inside the block
     - 850 MHz
     - 11.3 ps
     - ``u_sched.u_key_expand.current[3]`` to the scan input of
       ``u_core_regs.kx_key[163]``
   * - Hold, FF, inside the block
     - 1 GHz
     - 7.3 ps
     - ``u_ghash.digit[20]`` to the scan input of ``u_ghash.digit[1]``
   * - Hold, FF, inside the block
     - 1 GHz low-power
     - 8.5 ps
     - ``u_sched.g_lane[2].u_lane.state[40]`` to the scan input of
       ``u_sched.g_lane[2].u_lane.state[56]``
   * - Input hold, FF
     - 850 MHz
     - 5.3 ps
     - ``scan_in[4]`` to the scan input of
       ``u_sched.g_lane[0].u_lane.block_q[19]``. The thinnest ``rx_`` input,
       ``rx_data[56]``, has 14.3 ps
   * - Input hold, FF
     - 1 GHz
     - 10.4 ps
     - ``rx_data[31]`` to ``u_ingress.u_skid.skid_data[31]``. The thinnest
       ``scan_in`` input, ``scan_in[0]``, has 13.7 ps
   * - Input hold, FF
     - 1 GHz low-power
     - 5.3 ps
     - ``rx_sop`` to ``u_ingress.u_skid.skid_sop``. The thinnest ``scan_in``
       input, ``scan_in[0]``, has 11.7 ps
   * - Output hold, FF
     - 850 MHz
     - 57.5 ps
     - ``u_hold.out_beat[0][61]`` to ``pt_data[61]``
   * - Output hold, FF
     - 1 GHz
     - 53.2 ps
     - ``u_gate.queue_head_valid`` to ``err_valid``
   * - Output hold, FF
     - 1 GHz low-power
     - 52.5 ps
     - ``u_gate.queue[0][10]`` to ``err_record[10]``
   * - Setup, SS, functional mode
     - 850 MHz
     - 40.3 ps
     - ``u_sched.u_key_expand.current[10]`` to
       ``u_sched.u_key_expand.current[23]``, inside
       ``u_sched.u_key_expand``, no port involved
   * - Setup, SS, functional mode
     - 1 GHz
     - 55.0 ps
     - ``err_ready`` to ``u_gate.queue[2][25]``
   * - Setup, SS, functional mode
     - 1 GHz low-power
     - 36.2 ps
     - ``u_sched.g_lane[0].u_lane.state[60]`` to
       ``u_sched.g_lane[0].u_lane.state[58]``, inside
       ``u_sched.g_lane[0].u_lane``, no port involved
   * - Output setup, SS
     - 850 MHz
     - 229.9 ps
     - ``u_hold.records[13][10]`` to ``scan_out[2]``
   * - Output setup, SS
     - 1 GHz
     - 151.8 ps
     - ``u_hold.verdict_rd[5]`` to ``scan_out[6]``
   * - Output setup, SS
     - 1 GHz low-power
     - 149.1 ps
     - ``u_hold.verdict_rd[3]`` to ``scan_out[6]``

In the 850 MHz grade the input ``scan_in[4]`` has the thinnest hold at FF,
and the thinnest inside the block follows at 11.3 ps. In the 1 GHz grade the
45 thinnest holds are scan hops inside the block, up to 10.4 ps, and
``rx_data[31]`` follows. In the low-power grade the 13 thinnest are ``rx_``
inputs, from 5.3 to 8.4 ps, and the thinnest scan hop follows at 8.5 ps. The
input holds rest on what you deliver at the pins:

* Clock the neighbours so that no input changes before the block's own mean
  register arrival at FF (see `Clocks and resets`_), counted from the edge
  at the input of the sign-off driver.
* Do not drive ``rx_`` or ``scan_in`` from a stronger or faster source than
  the sign-off driver. A sharper edge also speeds up the input buffer behind
  the pin. How much hold such a source takes was not measured for
  release 1.8.
* Keep the clock slew at the pins within what the sign-off driver gives,
  because the insertion delay grows with it and takes hold margin from the
  inputs. In the timing reports of r18_850, r18_1ghz and r18_lp that is
  about 64, 45 and 51 ps at SS and 30, 21 and 24 ps at FF on ``core_clk``,
  and 69, 63 and 68 ps at SS and 31, 29 and 31 ps at FF on ``fab_clk``.

Traffic rules
-------------

The block paces the link with ``rx_ready`` in all grades, so the link
controller must hold each offered beat while ``rx_ready`` is low. The receive
credits pace the link at both clocks. The block keeps up with the Gen4 x2
link only on runs of long TLPs with one key at 1 GHz. Short TLPs and TLPs
that alternate keys are slower than the link at 850 MHz and at 1 GHz (a
64-byte posted write with a 4DW header takes 28 ns at 1 GHz, against
26.4 ns on the link). :doc:`plan` gives the rate of
each kind of traffic at each clock.

Give the block a MAC with every TLP (aggregation is not supported). A TLP
that a core reset cuts arrives on ``pt_`` without ``pt_eop``, and the compute
fabric must discard it.

What the block does not check
-----------------------------

* The L outline. The abstract is a square, so only a check on the merged
  top-level layout shows that nothing of yours
  lies in the L and that the buffer keeps out of the block.
* Timing of its ports against your real neighbours, loads and clock tree.
  The budgets above are the block's assumption.
* The SRAMs' timing and power, which rest on typical-only views (timing
  derated by 10%).
* Glitches on the clocks and resets, which the equivalence check of the
  netlist does not look for, and scan shift beyond the chain simulation of
  the layouts' own checks and the chain trace of the hand-off check.
* ``scan_en`` against your own source. The window above is the block's
  requirement. Paths of ``scan_en`` that leave one clock's register and end
  at the other clock's are not timed.
* Your drivers. The views' input capacitances are fitted for the sign-off
  driver (``BUFx4_ASAP7_75t_R`` with a sharp input edge).
* ``err_record[85:64]`` are constant 0 and ``ahb_htrans[0]`` is not read, so
  the timing views carry no arcs for them.

What stays open
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - What you do until it is closed
   * - The timing views carry the derates in their setup and hold checks
       but not in their clock-to-output arcs
     - Derate the cell delays of the emory_ide instance as given under
       `Timing views`_ (the context check ran that way)
   * - ``core_rst_n`` and ``fab_rst_n`` carry a max delay that ignores the
       clock latency, which a view cannot state. The views' recovery tables
       count from the clock pin and read 36.4 to 196.6 ps above the SDC's
       figure in h18, over the three grades
     - Time the reset pins by the rules under `Clocks and resets`_ rather
       than by the views' recovery tables

In h18 the fit of the input capacitances moved none of the 196 fitted data
inputs of any grade, at any corner, by more than 0.1 fF from the lumped
capacitance of its pin and wire, and the largest fitted input is
``err_ready`` with 3.0 fF (1 GHz low-power, FF). The views still assume the
sign-off driver.

Hand-off views as checked
-------------------------

In run h18, ``make handoff`` wrote each grade's views in the release clone
from the layout that its r18 run signed off, and ``make handoff-check``
checked them there after that sign-off, the 850 MHz views first. All checks
passed in all three grades. The checks took 1,250 s on the 850 MHz views,
1,475 s on the 1 GHz views and 1,127 s on the low-power views. The
timing-view check of each grade reads its own configuration's allow list.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Check (``make`` target)
     - Result
     - Time, 850 MHz / 1 GHz / low-power
     - What it saw
   * - Abstract (``handoff-check-lef``)
     - PASS
     - 8 / 7 / 7 s
     - ``SIZE`` equals the 198.72 um box, every pin is on its edge and
       layer, ``core_clk`` is 1.2 um from the inner corner, and VDD and VSS
       are on M9 only. The obstructions cover all of the L on M1 to M7 but
       the pin clearances, and none lies in the notch. In the GDS nothing
       lies in the notch, and no block metal but the notch pins comes within
       half a minimum spacing of the edges. M8
       and M9 equal the block's metal exactly. In the 1 GHz grades all 502
       pins equal those of the 850 MHz abstract in name, order, direction,
       use, layers and shapes
   * - Timing views (``handoff-check-lib``)
     - PASS
     - 15 / 10 / 12 s
     - Every port of the checked groups has its arcs in all three corners.
       The 2,832 port values agree with the netlist timed under the same
       conditions within 0.6 ps in every grade, inside the check's 5 ps
   * - Constraints (``handoff-check-sdc``)
     - PASS
     - 317 / 281 / 226 s
     - Both SDCs read in a fresh timing session with no sign-off files, and
       every line but the 5 fF loads on VDD and VSS matches an object.
       Setup agrees with sign-off within 0.2, 0.4 and 1.7 ps and hold
       within 0.2, 0.0 and 1.9 ps, inside the check's 2 ps
   * - Netlist (``handoff-equiv``)
     - PASS
     - 31 / 40 / 30 s
     - Equal to the patched RTL with ``scan_en`` held at 0, the low-power
       grade's clock gates taken as the enables of their flops. The 100,410,
       92,960 and 96,265 fill, decap and tap cells are dropped, and the
       spare cells stay in
   * - ``scan_en`` (``handoff-scan-en``, ``-bad``)
     - PASS
     - 260 / 411 / 240 s
     - Setup and hold at all 11,032 scan flops and every clock gate's test
       enable at SS, TT and FF, the windows under `Scan`_. A netlist with the
       scan enable of one flop (``u_ahb_regs.ahb_hrdata[0]``) cut from
       ``scan_en`` failed on that pin
   * - Shift views (``handoff-shift-splice-bad``)
     - PASS
     - 1 / 1 / 1 s
     - The splice of ``scan_en``'s arcs refused a donor view without them
   * - Chains (``handoff-check-chains``, ``-bad``)
     - PASS
     - 19 / 34 / 33 s
     - Eight chains traced in the netlist equal the chain view flop by
       flop, and ``scan_en`` reaches every scan flop and clock gate. A view
       with two flops of chain 3 swapped failed on those two alone
   * - Context (``handoff-check-context``)
     - PASS
     - 393 / 482 / 404 s
     - Step 1: the hand-off netlist in sign-off's context equals
       sign-off's worst figure of every port group, mode and corner to
       0.0 ps. Step 2: every port of the views lies within +0.8 and -1.4 ps
       of step 1, the reset inputs aside (`Timing views`_)
   * - Context, broken inputs (``handoff-check-context-bad``)
     - PASS
     - 206 / 209 / 174 s
     - Budgets counted from the mean clock arrival failed step 1 on 22
       groups, and a view with one ``pt_ready`` table moved by 5 ps failed
       step 2 on that port alone

``make handoff-check-lef-bad`` runs the abstract check on the views and then
on broken copies, each of which must fail: in the GDS a wire moved to reach
0.02 um into the notch and one moved to end 0.005 um inside the edge, in the
LEF a 1 um square M3 obstruction added in the notch, and for a 1 GHz grade
``scan_in[0]`` moved 0.864 um east along the south edge.
``make handoff-check-lib-bad`` runs the timing-view check with a copy of the
sign-off configuration that lacks one allow entry, and the check must then
fail on that entry's ports alone. In h18, ``make handoff-check-lef-bad
GRADE=1ghz`` failed every broken copy, the moved pin included, and ``make
handoff-check-lib-bad GRADE=1ghz_lp`` failed on the dropped entry's port
alone (``ahb_htrans[0]``, 3 faults).

Abstract
~~~~~~~~

The check computes the cover on the LEF's 1 nm grid, so any gap fails. It
takes the block's shapes from ``emory_ide.gds`` and fails on any of them in
the notch, and on any block metal but the notch pins within half a minimum
spacing of the edges (0.009 um on M1 to M3, 0.012 um on M4 and M5, 0.016 um
on M6 and M7 and 0.020 um on M8 and M9). In h18 no obstruction lay in the
notch in any grade, and the abstracts showed the following, given as 850 MHz
/ 1 GHz / low-power where the grades differ:

.. list-table::
   :header-rows: 1
   :widths: 12 32 28 28

   * - Layer
     - Obstruction rectangles
     - Nearest block metal to the west notch edge
     - Nearest block metal to the south notch edge
   * - M1
     - 2
     - over 1 um
     - over 1 um
   * - M2
     - 2
     - 0.036 um
     - 0.036 um
   * - M3
     - 2
     - 0.054 / 0.112 / 0.054 um
     - 0.031 um
   * - M4
     - 240 / 250 / 258
     - 0.072 um
     - 0.072 um
   * - M5
     - 298 / 351 / 286
     - 0.120 / 0.089 / 0.089 um
     - 0.088 um
   * - M6
     - 2
     - 0.083 / 0.088 / 0.088 um
     - 0.083 / 0.088 / 0.088 um
   * - M7
     - 2
     - 0.083 / 0.128 / 0.128 um
     - 0.083 / 0.117 / 0.128 um
   * - M8
     - 18, the block's mesh
     - over 1 um
     - over 1 um
   * - M9
     - 18, and the 18 supply pin stripes
     - 14.355 um
     - 1.000 um

The distances on M4 and M5 leave out the notch pins, which end on the edges.
M4 and M5 hold most rectangles because the cover is cut around 212 and 288
pins.

Constraints
~~~~~~~~~~~

Worst slack of each mode and corner in the fresh session of h18, against
sign-off's in r18_850, r18_1ghz and r18_lp. Setup is given as views /
sign-off. Hold is given the same way.

.. list-table::
   :header-rows: 1
   :widths: 13 17 12 17 12 17 12

   * - Mode, corner
     - 850 MHz setup
     - hold
     - 1 GHz setup
     - hold
     - Low-power setup
     - hold
   * - func, SS
     - 40.3 / 40.3 ps
     - 22.8 / 22.6 ps
     - 55.4 / 55.0 ps
     - 20.7 / 20.7 ps
     - 36.2 / 36.2 ps
     - 22.6 / 22.3 ps
   * - func, TT
     - 241.1 / 241.1 ps
     - 12.0 / 12.0 ps
     - 144.4 / 144.4 ps
     - 12.6 / 12.6 ps
     - 132.2 / 130.5 ps
     - 12.8 / 10.9 ps
   * - func, FF
     - 316.7 / 316.5 ps
     - 5.4 / 5.3 ps
     - 191.3 / 191.2 ps
     - 7.3 / 7.3 ps
     - 183.0 / 183.2 ps
     - 5.1 / 5.3 ps
   * - shift, SS
     - 193.3 / 193.3 ps
     - 22.8 / 22.6 ps
     - 200.9 / 200.9 ps
     - 20.7 / 20.7 ps
     - 189.3 / 189.3 ps
     - 22.6 / 22.3 ps
   * - shift, TT
     - 465.8 / 465.8 ps
     - 12.0 / 12.0 ps
     - 462.3 / 462.3 ps
     - 12.6 / 12.6 ps
     - 460.9 / 460.9 ps
     - 12.8 / 10.9 ps
   * - shift, FF
     - 614.0 / 614.0 ps
     - 5.4 / 5.3 ps
     - 608.2 / 608.2 ps
     - 7.3 / 7.3 ps
     - 608.8 / 608.8 ps
     - 5.1 / 5.3 ps

The hand-off SPEF is extracted by OpenROAD from ``final.def`` with the kit's
via resistances and the extraction rules that sign-off uses, so the session
reproduces sign-off's slacks as the table shows. Sign-off takes as the
reference of the port budgets the register nearest the mean clock arrival at
each corner, while the hand-off SDC names one register for all three. Port
by port, budgets counted from the SDC's register lie within 0.3 ps
(850 MHz), 0.5 ps (1 GHz) and 1.9 ps (low-power) of those counted from
sign-off's, by step 1 of the h18 context check. None of this reaches your
top level, since the context check counts from sign-off's register.

Time shift mode with clock-gate views whose falling ``CLK`` to ``GCLK`` arc
has no condition. In the kit's SEQ views that arc carries
``when "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 the timer finds
the condition true and disables the unconditioned arc beside it, which is
the only one with a rising edge, so the registers behind the clock gates get
no clock and are not timed. Those are the 1,840 registers behind the RTL's
nine gates in every grade, and in the low-power grade also the 7,478 behind
its inserted gates (final netlists of r18_850, r18_1ghz and r18_lp).
Sign-off times with copies of the views without the condition, and the check
makes such copies at run time. Functional mode is not affected, since
``scan_en`` is 0 there and the condition stays open.

Timing views
~~~~~~~~~~~~

The views are written by the router's timer with the mode's SDC less its
driving cells, one corner a session. That timer puts the SDC's derates (late
1.05 and early 0.95, 1.10 and 0.90 on the SRAMs) into the views' setup and
hold checks but leaves them out of the clock-to-output arcs.

The views are kept as written, so that your top level reproduces the block's
sign-off with one setting. Derate the cell delays of the emory_ide instance
by 1.05 late and 0.95 early, and do not derate its checks. A top level
that derates every cell's delays by these factors already does this. A view
written without any derates would instead need derated checks at the top
level, and a derate on a setup or hold table does not reproduce how the
block's data and clock paths were derated apart. The context check below
times the views this way.

``handoff-check-lib`` compares every arc with the netlist. It times the
hand-off netlist with the router's timer and the views' timer settings,
with the SDC's derates for the input checks and without them for the
outputs, and with every port delay set to zero at the clock pin, which is how
a view states its arcs. It reads each output at 5 fF plus the pin
capacitance that the view gives the output, as a timer does. The largest
gaps between view and netlist are given under `Hand-off views as checked`_.

The context check (``make handoff-check-context``) times the views as your
top level would, in sign-off's context, and holds them to the block's own
netlist there. Step 1 times the hand-off netlist and SPEF with the hand-off
SDC as sign-off reads it: the sign-off driver on every input and clock, 5 fF
on every output, the derates, and each budget counted from sign-off's own
reference register of the mode and corner (late arrival for ``-max``, early
for ``-min``). Each port's figure is its worst path over all its endpoints.
Step 2 puts each view as one instance into a top netlist with the same
drivers and loads, the budgets as plain delays from step 1's reference
arrivals, and the instance derates above, and compares every port with
step 1. Run h18, both modes, SS, TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Grade
     - Step 1 less sign-off, every group
     - Step 2 less step 1, most above
     - Step 2 less step 1, most below
   * - 850 MHz
     - 0.0 ps
     - +0.8 ps (``ahb_hwdata[8]`` setup, func TT)
     - -1.4 ps (``scan_out[7]`` setup, func TT)
   * - 1 GHz
     - 0.0 ps
     - +0.4 ps (``ahb_hsel`` setup, func SS)
     - -1.0 ps (``ahb_hrdata[29]`` setup, func SS)
   * - 1 GHz low-power
     - 0.0 ps
     - +0.6 ps (``ahb_hrdata[10]`` hold, func TT)
     - -1.1 ps (``pt_data[79]`` setup, func SS)

So the views agree with the block's sign-off within 1.4 ps on every port,
and lie no more than 0.8 ps on the optimistic side. The reset inputs are the
exception given under `What stays open`_. The tables by port group, mode and
corner are in ``check/context/`` of each grade's hand-off folder.

The router's timer can evaluate cells with state-dependent arcs with their
inputs switching together, which puts it away from the sign-off timer on the
same netlist, so the views are written with that evaluation off. Each data
input's capacitance is the load that the sign-off driver sees through the
pin's wire, fitted in the writer's session, rather than the whole wire's
capacitance. Each pin's ``capacitance_range`` holds the value for hold
at its low end and for setup at its high end, and a timer that reads ranges
takes them so. :doc:`release` tells how these two corrections came about in
release 1.6.

Your timer should therefore:

* read the view of the corner and mode that it times, one view a corner;
* derate the instance's cell delays by 1.05 late and 0.95 early and leave
  its checks underated;
* take the clock at the block's pin as the reference of every arc, with
  your own clock tree's arrival there;
* read capacitance ranges where it can.

The abstract check reads the GDS view only for the block's shapes, so only
the top level's merged DRC and LVS will test that view.
