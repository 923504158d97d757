Integration notes
=================

emory_ide is a flat hard block for the accelerator's top level. It sits next
to the link controller, whose receive-buffer macro fills the notch of the
block's L-shaped outline. This page tells you how to place, connect, time and
test it. The ports are specified in :doc:`interface`, the floorplan and
clocking in :doc:`plan`.

The figures on this page come from the release 1.2 run of commit 3179e8f,
that is ``make signoff`` followed by ``make handoff handoff-check`` in a fresh
clone on 2026-12-26. Release 1.2 differs from 1.1 in one register's logic,
wired in metal alone (:doc:`release`), and its timing figures equal 1.1's.

Release 1.3 is the same block at 1 GHz. Its figures come from the grade's
sign-off run (``build/signoff/emory_ide_1ghz``, recorded in
``runs/grade_1ghz.rst``) and are given beside those of 1.2 where the two
differ. `The 1 GHz grade`_ gives what changes for the top level. Release 1.4 is
the 1 GHz grade with clock gates from register enables; `The 1 GHz
low-power grade`_ gives what changes, and its figures come from its record
run (``runs/power_1ghz_lp.rst``). Release 1.5 rebuilds that grade's clock
tree for its gates; `The low-power grade's new tree (release 1.5)`_ gives
what changes against 1.4, with figures from its record run
(``runs/clock_1ghz_lp.rst``). Release 1.6 changes no layout. It adds
shift-mode timing views, a scan chain view and a ``scan_en`` window to the
views of 1.1, 1.2, 1.3 and 1.5, corrects their functional views, and checks
every view in sign-off's context; those figures come from run h16
(``runs/handoff_views.rst``).

Views
-----

``make handoff`` writes the hand-off views of release 1.2 from the ECO's
routed database into ``build/eco1/handoff/``, and ``make handoff-check``
checks them as the top level reads them (see `Hand-off views as checked`_).
With ``RELEASE=1.1`` both work on the 1.1 views in ``build/handoff/``, and
with ``RELEASE=1.3`` on the 1 GHz grade's views in ``build/1ghz/handoff/``,
with ``RELEASE=1.5`` on the low-power grade's in ``build/1ghz_lp/handoff/``
(release 1.4's views build from its own commit). Release 1.2 stays the
default.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``emory_ide.gds``
     - Layout merged with the ASAP7 cells, with the L as the die boundary
       on 235/0 (1.1 has the square there). The SRAMs are black boxes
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

The netlist and the layout also hold 975 spare cells in 39 groups for
metal-only changes, named ``spare_*``. Release 1.2 uses one of them,
``spare_lane0_1_nand2x1_2``, which drives ``u_ahb_regs.reset_seen``. The
inputs of the others are tied low and their 857 outputs are open, without a
net, so the SPEF has nothing for them and a timer reports them as
unannotated drivers. ``build/eco1/flow/spares_state.csv`` lists each spare
with its cell and place, and whether it is used or free.

The 1 GHz grade
---------------

Release 1.3 has release 1.2's function with ``core_clk`` at 1.0 ns. It was
synthesized and laid out anew from 1.2's sources and drops into the place
that 1.2 takes on the chip, so you can exchange the two grades without
changing your floorplan or your wiring to the block:

* The outline is the same L in the same 198.72 um box.
* Every pin is at the same place, on the same layer and in the same order
  along its edge as in release 1.1, whose pins 1.2 keeps. The floorplan
  copies them from 1.1's final DEF, with the notch pins fixed as there.
* The five SRAMs are placed at their 1.1 places, with the same origin and
  orientation.

Sign-off's ``frozen`` check in the grade's configuration holds the ports,
the pins, their order and the outline to release 1.1's final DEF. The SRAM
places were compared on the two final DEFs. Cells, clock tree and wiring are
built anew, so nothing else inside the L matches 1.2. For 1.3 the abstract
check (``make handoff-check RELEASE=1.3``) also compares the pins of the
LEF with release 1.2's LEF, so build the 1.2 views first. It was seen to
fail on a copy of the abstract with ``scan_in[0]`` moved 0.864 um east along
the south edge (``make handoff-check-lef-bad-1.3``).

The views are the same files, and they differ as follows:

* The timing views and the functional SDC are at 1 GHz. ``fab_clk`` stays at
  2.5 ns, and shift at 10 ns on both clocks.
* The netlist and the GDS contain SLVT cells (names ending in ``_SL``), 4,158
  of the 76,096 cells without fill, decap and taps (5.5%). Load the kit's
  SLVT views beside LVT and RVT wherever your top level reads the block's
  netlist, for timing with the SPEF, simulation and LVS.
* The power and the IR drop are higher (`Power`_), and the timing margins
  thinner (`Port budgets`_, `Thinnest margins`_).

The grade's layout also holds 975 spare cells in 39 groups. Its function is
synthesized from the patched sources, so none of them is used. Its scan
chain order is in ``build/1ghz/flow/scan_chains.txt``.

The 1 GHz low-power grade
-------------------------

Release 1.4 is the 1 GHz grade with clock gates made from register enables,
so that it draws the 850 MHz grade's power: 49.6 mW on the workload at TT,
against 58.3 mW for 1.3 (``runs/power_1ghz_lp.rst``). Build its views with
``make handoff RELEASE=1.4`` into ``build/1ghz_lp/handoff/`` and check them
with ``make handoff-check RELEASE=1.4``, both in a checkout of its commit,
``a49433c``.

What stays as in 1.3:

* The outline, every pin and its order, and the SRAM places. Sign-off's
  ``frozen`` check holds them to release 1.1's final DEF, and the abstract
  check compared all 502 pins of the LEF with release 1.2's.
* The port budgets, the clocks (``core_clk`` at 1.0 ns, ``fab_clk`` at
  2.5 ns) and the resets.
* The function and the registers: the final netlist is proved equal to
  release 1.2's patched RTL, and the register map is 1.2's.

What changes for the chip:

* The power falls to 49.6 mW on the workload, 0.77 mW of it leakage. The
  clock tree draws 3.3 mW and the 275 gates 0.4 mW. On traffic whose
  enables toggle more often than the workload's the figure rises, since
  the gates are closed less.
* The timing views are new, with other clock-to-output and setup figures at
  each port (`Port budgets`_). The worst setup is +34.4 ps (``err_ready``),
  hold +14.4 ps at SS and +8.5 ps at FF.
* The netlist holds 266 more clock gates (``clockgate$_*``, cells
  ``ICGx*``), each with ``scan_en`` as its test enable, and 12.9% of its
  cells are SLVT. Load the kit's SLVT views with the netlist, as for 1.3.
* The hand-off SDC takes the register nearest the mean clock arrival at all
  three corners as the reference of the port budgets, where 1.3 takes the
  slow corner's (`Hand-off views as checked`_).

The 1.4 layout holds 975 spare cells in 39 groups, all free. Its scan chain
order is in ``build/1ghz_lp/flow/scan_chains.txt``.

The low-power grade's new tree (release 1.5)
--------------------------------------------

Release 1.5 is the low-power grade with its clock tree rebuilt for its
gates. Build its views with ``make handoff RELEASE=1.5`` into
``build/1ghz_lp/handoff/`` and check them with ``make handoff-check
RELEASE=1.5``; release 1.4's views build from its own commit, ``a49433c``.

What stays as in 1.4:

* The outline, every pin and its order, and the SRAM places (``frozen``;
  the abstract check compared all 502 pins of the LEF with release 1.2's).
* The port budgets, the clocks, the resets, the function and registers
  (the final netlist is proved equal to release 1.2's patched RTL), the
  gating choice, the spare cells (975 in 39 groups, all free) and the power
  goal.

What changes for the chip:

* The timing views are new. Setup at SS is +35.6 ps (func) and hold +23.9
  ps at SS and +9.3 ps at FF (1.4: +34.4, +14.4, +8.5); the views' port
  figures move by the new tree's insertion, within the same budgets.
  ``core_clk``'s mean arrival at the registers is 221.3 ps at SS and
  128.9 ps at FF (1.4: 220.7 and 126.6).
* The Liberty power and the sign-off power on the workload: 49.675 mW at
  TT (1.4: 49.593), of which 3.74 mW in the clock tree and 0.35 mW in the
  gates. The margin to the 50.0 mW goal is 0.325 mW.
* The netlist holds 403 leaf gates in place of 266: the inserted gates
  (``clockgate$_*``) and 137 clones (``clockgate$_N_leafM``), all LVT
  ``ICGx*`` cells with ``scan_en`` as test enable, and 141 delay buffers
  in front of gates (``clkdelay_*``). 10.2% of the cells are SLVT (1.4:
  12.9%); load the kit's SLVT views with the netlist, as before.
* The scan chain order is in ``build/1ghz_lp/flow/scan_chains.txt`` of the
  build, as the chains are stitched anew by the layout.
* The hand-off SDC's slacks lie within 0.8 ps of sign-off's, and its check
  is back to 2 ps, as for the other releases.

Placing the block and the receive buffer
----------------------------------------

The block's bounding box is 198.72 um square. Its northeast quarter, 99.36 um
square from (99.36, 99.36) to (198.72, 198.72) in block coordinates, is the
notch. The remaining L covers 29,617 um2.

No shape of the block lies past the notch edges, on any layer. The block's
metal keeps at least 0.031 um from the edges on M2 and M3, 0.072 um on M4
and M5 and 0.083 um on M6 and M7, and M1, M8 and M9 keep at least 1 um.
The ``rx_``, ``core_clk`` and ``core_rst_n`` pins are the exception: they end
on the edges with their full 0.288 um depth inside the L, and nothing of the
block lies within 0.072 um of a pin's end. A top-level wire may therefore
run along either edge at its layer's spacing rules and land on a pin from
the notch.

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

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Block, 1.2
     - Left to the top level, 1.2
     - Block, 1.3
     - Left to the top level, 1.3
   * - Static drop on VDD, of the shared 3%
     - 1.71% (11.9 mV)
     - 1.29% (9.1 mV)
     - 2.04%
     - 0.96%
   * - Static drop on VSS, of the shared 3%
     - 1.65% (11.5 mV)
     - 1.35% (9.5 mV)
     - 1.96%
     - 1.04%
   * - Power at TT, functional mode, workload run
     - 49.63 mW
     -
     - 58.3 mW
     -
   * - of which SRAMs
     - 25.15 mW
     -
     - 29.77 mW
     -
   * - of which clock tree
     - 4.43 mW
     -
     - 5.03 mW
     -
   * - of which leakage
     - 0.67 mW
     -
     - 0.72 mW
     -

The drop was computed with ideal supplies at the M9 stripes, so the top
level's own drop up to those stripes must stay below the share left to it.
The SRAM power rests on their estimated views, and the activity comes from a
simulation without cell delays, which leaves glitch power out.

The 1 GHz grade's power and drop come from its sign-off run, split by
``scripts/power_split.py`` (``runs/grade_1ghz_power.txt``): the SRAMs' own
views give 14.17 mW and the limits' estimates add 15.6 mW, which are
scaled with the clock, 3.6 mW for each 256x128 SRAM and 1.2 mW for the
128x64 one, and 0.053 mW of its leakage is in the SLVT cells. The workload
run paces the link in core cycles, so at 1.0 ns it offers 37.6 Gb/s, more
than the link's 32 Gb/s. GHASH then sets the pace, and the figure is that of
the block running as fast as GHASH allows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 29 29

   * - Clock
     - Functional
     - Scan shift
     - Mean register arrival, SS / TT / FF, sign-off driver
     - Earliest to latest register from an ideal edge at the pin, SS / TT / FF
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 213.2 / 154.4 / 122.4 ps
     - 174 to 210 / 129 to 158 / 104 to 131 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 106.1 / 75.0 / 58.1 ps
     - 64 to 70 / 49 to 54 / 41 to 45 ps

The clocks are asynchronous to each other. Drive each from a tree that ends
at the block's pin. The block's own tree starts at the pin. Sign-off timed it
with a ``BUFx4_ASAP7_75t_R`` driving the pin. The right-hand column is what
the timing views give for the rising edge at zero slew in their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The port registers
lie within 16.1 ps of the mean on ``core_clk`` and within 0.9 ps on
``fab_clk`` in every corner.

In release 1.3 ``core_clk`` is 1.0 ns (1 GHz) in functional mode, and
``fab_clk`` and shift are as above. Its tree is new, with 347 leaf nets on
``core_clk``. The mean arrival at the port registers is 221.5 ps at SS in
the grade's sign-off run. Take the arrivals at TT and FF and the tree arcs
from the grade's timing views.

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
time the receiver needs before its capturing edge. The block meets its side
with the slacks given under `Hand-off views as checked`_. The earliest
arrival of every input is 0 ps after the same mean arrival, so the data must
not change before the block's port registers see the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 24 30

   * - Ports
     - Outside budget
     - Clock
     - Neighbour
     - Worst setup slack at SS, 1.3
   * - ``rx_``
     - 420 ps
     - ``core_clk``
     - Link controller, whose flops sit in the notch
     - +110.4 ps on the inputs, +339.3 ps on ``rx_ready``
   * - ``pt_``
     - 470 ps
     - ``core_clk``
     - Compute fabric, west
     - +142.5 ps on ``pt_ready``, +227.6 ps on the outputs
   * - ``ae_``, ``err_``
     - 590 ps
     - ``core_clk``
     - Security manager, across the die
     - +30.9 ps on ``err_ready``, +128.8 ps on the ``ae_`` outputs,
       +167.2 ps on the ``err_`` outputs
   * - ``ahb_``
     - 1.25 ns
     - ``fab_clk``
     - Firmware bus
     - +683.4 ps on the inputs, +957.6 ps on the outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 590 ps in functional mode, 3 ns in shift
     - chain 7 on ``fab_clk``, the rest on ``core_clk``
     - Test controller
     - +163.2 ps on ``scan_in`` and ``scan_en``, +83.6 ps on ``scan_out``

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every
output with 5 fF, so the block's slacks hold for those conditions. The timing
views take your real slews and loads through their tables.

Release 1.3 keeps every budget at the same absolute time, so the block's
own share of a ``core_clk`` port path is 176 ps smaller than at 850 MHz.
The last column gives the grade's worst sign-off slack of each group
(:doc:`plan`, Port shares). ``err_ready`` has the least: it fans out
unregistered into the error queue, and its capture registers are clocked
33.7 ps ahead of the mean arrival that the budget counts from. An input
that arrives more than 30.9 ps after its 590 ps budget therefore fails at SS.

Scan
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Shift at 100 MHz on
both clocks with ``scan_en`` high, and hold ``scan_en`` low in functional
mode. The scan flop has only an inverted output and every chain has an odd
length, so each chain's output is its input inverted, one chain length later.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``core_clk``
     - 1,557 flops each
   * - 7
     - ``fab_clk``
     - 95 flops

Take the chain order for pattern generation from ``emory_ide_chains.txt``.
It lists every scan flop by its instance name in the hand-off netlist, from
the one next to ``scan_in`` to the one next to ``scan_out``, with its clock
and whether it holds the shifted bit inverted (1) or true (0). Every chain
alternates, starting with 1, and every chain ends inverted at ``scan_out``.
``make handoff-check`` traces each chain in the netlist again and compares
it flop by flop. The 78 spare scan flops are in no chain.

Time shift mode with ``emory_ide_shift_{ss,tt,ff}.lib``. They give
``scan_in`` setup and hold and ``scan_out`` clock to output at the 10 ns
shift period on the chain's clock, and every register behind a clock gate
keeps its clock in them.

``scan_en`` must settle at every scan flop and clock gate before the edge
that shifts or captures, and neither sign-off nor the SDCs time it, because
both hold it constant. Change it at the pin inside this window, counted from
the ideal clock edge at the input of the sign-off driver (ns, run h16):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Release
     - ``core_clk``, SS
     - TT
     - FF
     - ``fab_clk``, SS
     - TT
     - FF
   * - 1.1, 1.2
     - 0.221 to 8.530
     - 0.160 to 9.036
     - 0.130 to 9.306
     - -0.094 to 9.235
     - -0.065 to 9.496
     - -0.042 to 9.636
   * - 1.3
     - 0.210 to 8.990
     - 0.152 to 9.328
     - 0.124 to 9.506
     - -0.086 to 9.292
     - -0.056 to 9.537
     - -0.034 to 9.670
   * - 1.5
     - 0.168 to 8.309
     - 0.126 to 8.894
     - 0.104 to 9.216
     - 0.017 to 9.438
     - 0.016 to 9.626
     - 0.017 to 9.725

With both clocks on one edge, that is from 0.221 ns to 8.309 ns after it
for every release and corner. The shift views carry ``scan_en``'s setup and
hold against each clock for your own timer. In release 1.5 the latest time
is set by a clock gate's test enable; it needs 1.69 ns ahead of the next
edge at SS.

Thinnest margins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 9 30 9 36

   * - Check
     - Slack, 1.2
     - Path, 1.2
     - Slack, 1.3
     - Path, 1.3
   * - Hold, FF, both modes
     - 9.9 ps
     - ``u_sched.g_lane[3].u_lane.state[21]`` to
       ``u_sched.g_lane[3].u_lane.state[12]``, scan input of a flop
     - 8.0 ps
     - ``u_ghash.operand[21]`` to the scan input of ``u_ghash.operand[20]``
   * - Input hold, FF
     - 10.7 ps
     - ``scan_in[7]`` to the scan input of ``u_ahb_regs.ahb_hrdata[7]``.
       ``rx_data[47]`` into the ingress skid buffer follows at 11.5 ps
     - 18.1 ps
     - ``scan_in[7]`` to the scan input of ``u_ahb_regs.ahb_hrdata[8]``.
       ``rx_data[46]`` into the ingress skid buffer follows at 19.0 ps;
       ``err_ready`` has 30.0 ps and ``pt_ready`` 26.6 ps
   * - Output hold, FF
     - 58.0 ps
     - ``u_hold.out_beat[0][116]`` to ``pt_data[116]``
     - 54.9 ps
     - ``u_gate.queue_head_valid`` to ``err_valid``
   * - Setup, SS, functional mode
     - 65.4 ps
     - ``u_sched.g_lane[3].u_lane.state[76]`` to
       ``u_sched.g_lane[3].u_lane.state[2]``, within one round of a
       scheduler lane, no port involved
     - 30.9 ps
     - ``err_ready`` to ``u_gate.queue[2][72]``, 286.2 ps of logic after
       the pin. The worst lane path follows at 40.8 ps
   * - Output setup, SS
     - 246.2 ps
     - ``u_ghash.mask_value[40]`` to ``scan_out[4]``
     - 83.6 ps
     - A chain's last flop to ``scan_out``

At FF the eight thinnest holds lie within 0.9 ps of each other, from 9.9 to
10.7 ps. Seven are scan paths inside the block, and the eighth is the input
``scan_in[7]``. The thinnest ``rx_`` input, ``rx_data[47]``, follows at
11.5 ps. The input holds rest on what you deliver at the pins:

* Clock the neighbours so that no input changes before the block's own mean
  register arrival (at FF 122.4 ps on ``core_clk`` and 58.1 ps on
  ``fab_clk``, counted from the edge at the input of the sign-off driver).
* Do not drive ``rx_`` or ``scan_in`` from a stronger or faster source than
  the sign-off driver. It adds 4.7 ps at ``rx_data[47]`` and 4.8 ps at
  ``scan_in[7]`` at FF, and a sharper edge also speeds up the input buffer
  behind the pin.
* Keep the clock slew at the pins within what the sign-off driver gives
  (about 39 ps at SS and 18 ps at FF on ``core_clk``, 69 and 31 ps on
  ``fab_clk``), because the insertion delay grows with it and takes hold
  margin from the inputs.

In release 1.3 the thinnest holds at FF are scan hops whose launching flop
the timing repair made SLVT, with no gate between its output and the next
scan input, and with both flops on one leaf net of the tree. After the GHASH
hop come lane 0 (8.8 ps), the keystream FIFO (9.1 ps) and lane 3 (9.3 ps).
None of them involves a port. The thinnest setup path starts at a pin
instead (see `Port budgets`_).

Traffic rules
-------------

The block paces the link with ``rx_ready`` at every speed grade, so the link
controller must hold each offered beat while ``rx_ready`` is low. This holds
for release 1.3 as for 1.2, since the receive credits pace the link at both
grades. The block keeps up with the Gen4 x2 link only on runs of long TLPs
with one key at 1 GHz. Short TLPs and TLPs that alternate keys are slower than the link at
850 MHz, 950 MHz and 1 GHz alike (a 64-byte posted write with a 4DW header
takes 28 ns at 1 GHz, against 26.4 ns on the link). :doc:`plan` gives the
rate of each kind of traffic at each grade.

Give the block a MAC with every TLP (aggregation is not supported). A TLP
that a core reset cuts arrives on ``pt_`` without ``pt_eop``, and the compute
fabric must discard it.

What the block does not check
-----------------------------

* The L outline. The abstract is a square, so only a check on the merged
  top-level layout shows that nothing of yours lies in the L and that the
  buffer keeps out of the block.
* Timing of its ports against your real neighbours, loads and clock tree.
  The budgets above are the block's assumption.
* The SRAMs' timing and power, which rest on typical-only views (timing
  derated by 10%).
* Glitches on the clocks and resets, which the equivalence check of the
  netlist does not look for, and scan shift beyond the chain simulation of
  sign-off and the chain trace of the hand-off check.
* ``scan_en`` against your own source. The window above is the block's
  requirement; paths of ``scan_en`` that leave one clock's register and end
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
   * - The input capacitances are fitted for the sign-off driver. Eleven
       ``rx_data`` inputs of 1.5 have 9.6 to 22.1 fF of pin wire, and a
       stronger driver than the sign-off one sees less of it than the view
       gives, so their hold from the views reads optimistic
     - Drive those inputs no harder than the sign-off driver, or time them
       with the netlist and SPEF
   * - ``core_rst_n`` and ``fab_rst_n`` carry a max delay that ignores the
       clock latency, which a view cannot state; the views' recovery tables
       count from the clock pin and read 38.7 to 189.5 ps above the SDC's
       figure
     - Time the reset pins by the rules under `Clocks and resets`_ rather
       than by the views' recovery tables
   * - The hand-off SDC of 1.3 counts its budgets from one register at all
       three corners, 2.6 ps (TT) and 2.8 ps (FF) from the register that
       sign-off takes there
     - None needed at the top level; the context check counts from
       sign-off's register

Hand-off views as checked
-------------------------

``make handoff`` wrote the views from the signed-off database of the release
clone, and ``make handoff-check`` checked them there. The two took 649 s
together, and every check passed. The figures of this section are those of
release 1.2, and those of the checks that release 1.6 adds come from run
h16. With ``RELEASE=1.3`` the same four checks run on the grade's
views, and the abstract check also compares its pins with 1.2's abstract.
``RELEASE=1.4`` (at its own commit) and ``RELEASE=1.5`` do the same on the
low-power grade's views, with its own
configuration's allow list for the timing views. For 1.4 its constraints
check allowed 3 ps where the others allow 2: sign-off takes the register
nearest the mean clock arrival at each corner as the reference of the port
budgets, while the hand-off SDC names one register for all three, and 1.4's
gated tree spread the arrivals twice as wide as at 1.3. The 12 slacks of the
1.4 SDC lay within 2.4 ps of sign-off's and none above them (TT setup 151.4
against 153.7 ps, FF hold 7.3 against 8.5 ps). Those of the 1.5 SDC lie
within 0.8 ps (TT setup 146.3 against 147.2 ps, in the check on the record
run's layout), and its check allows 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Check (``make`` target)
     - Result
     - Time
     - What it saw
   * - Abstract (``handoff-check-lef``)
     - PASS
     - 8 s
     - ``SIZE`` equals the 198.72 um box, every pin is on its edge and
       layer, ``core_clk`` is 1.2 um from the inner corner, and VDD and VSS
       are on M9 only. The obstructions cover all of the L on M1 to M7 but
       the pin clearances, and none lies in the notch. In the GDS nothing
       but the die-boundary marker lies in the notch, and no block metal but
       the notch pins comes within half a minimum spacing of the edges. M8
       and M9 equal the block's metal exactly
   * - Timing views (``handoff-check-lib``)
     - PASS
     - 15 s
     - Every port of the checked groups has its arcs in all three corners.
       The 2,832 port values agree with the netlist timed under the same
       conditions within 0.7 ps
   * - Constraints (``handoff-check-sdc``)
     - PASS
     - 353 s
     - Both SDCs read in a fresh timing session with no sign-off files, and
       every line but the 5 fF loads on VDD and VSS matches an object.
       Setup agrees with sign-off within 1.2 ps and hold equals it in all
       six cases, inside the check's 2 ps
   * - Netlist (``handoff-equiv``)
     - PASS
     - 38 s
     - Equal to the patched RTL of commit 3179e8f with ``scan_en`` held at 0. The
       93,632 fill, decap and tap cells are dropped, and the spare cells
       stay in

Release 1.6 adds five checks to ``make handoff-check``, each with a broken
input that it must fail, for every release (run h16, with 1.2's times):

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Check (``make`` target)
     - Result
     - Time
     - What it saw
   * - Context (``handoff-check-context``)
     - PASS
     - 257 s
     - Step 1: the hand-off netlist in sign-off's context equals
       sign-off's worst figure of every port group, mode and corner to
       0.0 ps. Step 2: every port of the views lies within +0.9 and -1.4 ps
       of step 1, the reset inputs aside (`Timing views`_)
   * - Context, broken inputs (``handoff-check-context-bad``)
     - PASS
     - 147 s
     - Budgets counted from the midpoint of the reference's arrivals failed
       step 1 on 22 groups; a view with one ``pt_ready`` table moved by
       5 ps failed step 2 on that port alone
   * - ``scan_en`` (``handoff-scan-en``, ``-bad``)
     - PASS
     - 251 s
     - Setup and hold at all 10,994 scan flops and 9 gate test enables at
       SS, TT and FF, the window under `Scan`_; a netlist with one test
       enable cut from ``scan_en`` failed on that pin
   * - Shift views (``handoff-shift-splice-bad``)
     - PASS
     - 1 s
     - The splice of ``scan_en``'s arcs refused a donor view without them
   * - Chains (``handoff-check-chains``, ``-bad``)
     - PASS
     - 15 s
     - Eight chains traced in the netlist equal the chain view flop by
       flop; a view with two flops of chain 3 swapped failed on those two

Run on the release 1.0 views, the abstract check fails with 21 faults, among
them metal up to 0.059 um past the notch edges. ``make handoff-check-lef-bad``
runs it on the views first, which pass, and then on three broken copies,
each of which failed, on the 1.1 views and again on 1.2's (after the
release run, in its clone):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Copy
     - What was broken
     - What the check reported
   * - ``past_edge``
     - In the GDS, an M2 wire that ends 0.054 um inside the west notch edge
       moved 0.074 um east, so that it reaches 0.02 um into the notch
     - One M2 shape (GDS layer 20/0) in the notch, 0.020 um past the edge
   * - ``near_edge``
     - The same wire moved 0.049 um, so that it ends 0.005 um inside the
       edge
     - One M2 shape within 0.009 um of the edge, at 0.005 um
   * - ``notch_obs``
     - In the LEF, a 1 um square M3 obstruction added at three quarters of
       ``SIZE``, from (149.04, 149.04)
     - One M3 obstruction in the notch

For the timing views the broken copies were a setup table of ``err_ready``
raised by 10 ps and the arcs of ``rx_ready`` removed. They were run when the
check was written, and the release run did not repeat them.

Abstract
~~~~~~~~

The check computes the cover on the LEF's 1 nm grid, so any gap fails. It
takes the block's shapes from ``emory_ide.gds`` and fails on any of them in
the notch, and on any block metal but the notch pins within half a minimum
spacing of the edges (0.009 um on M1 to M3, 0.012 um on M4 and M5, 0.016 um
on M6 and M7 and 0.020 um on M8 and M9).

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 27 27

   * - Layer
     - Obstruction rectangles
     - In the notch
     - Nearest block metal to the west notch edge
     - Nearest block metal to the south notch edge
   * - M1
     - 2
     - 0
     - over 1 um
     - over 1 um
   * - M2
     - 2
     - 0
     - 0.036 um
     - 0.036 um
   * - M3
     - 2
     - 0
     - 0.054 um
     - 0.031 um
   * - M4
     - 246
     - 0
     - 0.072 um
     - 0.072 um
   * - M5
     - 288
     - 0
     - 0.072 um
     - 0.072 um
   * - M6
     - 2
     - 0
     - 0.083 um
     - 0.083 um
   * - M7
     - 2
     - 0
     - 0.083 um
     - 0.083 um
   * - M8
     - 18, the block's mesh
     - 0
     - over 1 um
     - over 1 um
   * - M9
     - 18, and the 18 supply pin stripes
     - 0
     - 14.355 um
     - 1.000 um

The distances on M4 and M5 leave out the notch pins, which end on the edges.
M4 and M5 hold most rectangles because the cover is cut around 212 and 288
pins.

Constraints
~~~~~~~~~~~

Worst slack of each mode and corner in the fresh session, against sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func, SS
     - 65.4 ps
     - 65.4 ps
     - 26.4 ps
     - 26.4 ps
   * - func, TT
     - 230.6 ps
     - 229.5 ps
     - 17.5 ps
     - 17.5 ps
   * - func, FF
     - 308.9 ps
     - 307.7 ps
     - 9.9 ps
     - 9.9 ps
   * - shift, SS
     - 238.2 ps
     - 238.2 ps
     - 26.4 ps
     - 26.4 ps
   * - shift, TT
     - 490.7 ps
     - 490.7 ps
     - 17.5 ps
     - 17.5 ps
   * - shift, FF
     - 630.1 ps
     - 630.1 ps
     - 9.9 ps
     - 9.9 ps

The hand-off SPEF is extracted by OpenROAD from ``final.def`` with the kit's
via resistances and the extraction rules that sign-off uses, so the session
reproduces sign-off's slacks within 1.2 ps.

Time shift mode with clock-gate views whose falling ``CLK`` to ``GCLK`` arc
has no condition. In the kit's SEQ views that arc carries ``when "(ENA) +
(!ENA * SE)"``. With ``scan_en`` held at 1 the timer finds the condition
true and disables the unconditioned arc beside it, which is the only one
with a rising edge, so the 1,840 registers behind the block's nine clock
gates get no clock and are not timed. In release 1.1 the check read shift
hold at SS 3.2 ps above sign-off (29.6 against 26.4 ps) for that reason,
because its worst path sits behind the GHASH gate. Sign-off times with
copies of the views without the condition, and the check now makes such
copies at run time; read the same way, all six hold figures of 1.1 equal
sign-off's. Functional mode is not affected, since ``scan_en`` is 0 there
and the condition stays open.

Timing views
~~~~~~~~~~~~

The views are written by the router's timer with the mode's SDC less its
driving cells, one corner a session. That timer puts the SDC's derates (late 1.05 and early 0.95,
1.10 and 0.90 on the SRAMs) into the views' setup and hold checks but leaves
them out of the clock-to-output arcs. Writing a view with and without the
derates gave equal clock-to-output tables and different check tables.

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
capacitance that the view gives the output, as a timer does. The largest gap
between view and netlist over all 2,832 values is 0.7 ps. An earlier form of
the check timed the netlist with the sign-off timer, derated the outputs and
left out the pin capacitance, and each of these three put differences above
5 ps between view and netlist.

The context check (``make handoff-check-context``) times the views as your
top level would, in sign-off's context, and holds them to the block's own
netlist there. Step 1 times the hand-off netlist and SPEF with the hand-off
SDC as sign-off reads it: the sign-off driver on every input and clock,
5 fF on every output, the derates, and each budget counted from sign-off's
own reference register of the mode and corner (late arrival for ``-max``,
early for ``-min``). Each port's figure is its worst path over all its
endpoints. Step 2 puts each view as one instance into a top netlist with the
same drivers and loads, the budgets as plain delays from step 1's reference
arrivals, and the instance derates above, and compares every port with
step 1. Run h16, every release, both modes, SS, TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Step 1 less sign-off, every group
     - Step 2 less step 1, most above
     - Step 2 less step 1, most below
   * - 1.1, 1.2
     - 0.0 ps
     - +0.9 ps (``ahb_hwdata[29]`` setup, func TT)
     - -1.4 ps (``ahb_hrdata[15]`` setup, func TT)
   * - 1.3
     - 0.0 ps
     - +0.4 ps (``scan_out[7]`` hold, func SS)
     - -0.8 ps (``ahb_hrdata[3]`` setup, func SS)
   * - 1.5
     - 0.0 ps
     - +0.2 ps (``ae_enable[12]`` hold, func SS)
     - -0.9 ps (``scan_out[7]`` setup, func SS)

So the views agree with the block's sign-off within 1.4 ps on every port,
and lie no more than 0.9 ps on the optimistic side. The reset inputs are the
exception given under `What stays open`_. The tables by port group, mode and
corner are in ``runs/handoff_context.rst``.

Two corrections made the views agree. The router's timer evaluates cells
with state-dependent arcs with their inputs switching together, which put
the views up to 17.6 ps from the sign-off timer on the same netlist (the
functional views of release 1.5 and before carry that, most at ``rx_``
inputs' hold and ``rx_dw_en`` and ``ahb_`` setup, where they were
pessimistic); the views are now written with that evaluation off. And each
data input's capacitance is now the load that the sign-off driver sees
through the pin's wire, fitted in the writer's session, rather than the
whole wire's capacitance. On the eleven long inputs of 1.5 (``rx_data[92]``,
``[98]``, ``[116]``, ``[117]``, ``[120]``, ``[122]`` to ``[127]``) the lumped
wire made the view's hold up to 8.0 ps optimistic; fitted, ``rx_data[123]``
reads 14.0 to 15.2 fF instead of 18.8 fF at SS. Each pin's
``capacitance_range`` holds the value for hold at its low end and for setup at
its high end, and a timer that reads ranges takes them so.

Your timer should therefore:

* read the view of the corner and mode that it times, one view a corner;
* derate the instance's cell delays by 1.05 late and 0.95 early and leave
  its checks underated;
* take the clock at the block's pin as the reference of every arc, with
  your own clock tree's arrival there;
* read capacitance ranges where it can.

Compared with the release 1.5 check, which read the views at zero slew and
ideal edges against sign-off's mean arrival and left 56 of 66 group figures
more than 5 ps from sign-off (input hold 11 to 30 ps more, output hold 18 to
45 ps less), the views now carry the sign-off driver's effect through their
tables and the check counts the budgets as sign-off does.

The abstract check reads the GDS view only for the block's shapes, so only
the top level's merged DRC and LVS will test that view.
