Integration notes
=================

emory_ide is a flat hard block for the accelerator's top level. It sits next
to the link controller, whose receive-buffer macro fills the notch of the
block's L-shaped outline. This page tells you how to place, connect, time and
test it. The ports are specified in :doc:`interface`, the floorplan and
clocking in :doc:`plan`.

The figures on this page come from the release run of commit 926828a, that is
``make signoff`` followed by ``make handoff handoff-check`` in a fresh clone on
2026-12-26.

Views
-----

``make handoff`` writes the hand-off views from the routed database into
``build/handoff/``, and ``make handoff-check`` checks them as the top level
reads them (see `Hand-off views as checked`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``emory_ide.gds``
     - Layout merged with the ASAP7 cells. The SRAMs are black boxes
   * - ``emory_ide.lef``
     - Abstract: the square bounding box, pins, obstructions that cover the
       L on M1 to M7, the block's own M8 and M9 mesh, supply pins on M9
   * - ``emory_ide_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views of functional mode, one corner each, written without
       a driving cell on the inputs
   * - ``emory_ide.v``
     - Final netlist with scan, fill, decap and tap cells
   * - ``emory_ide.spef``
     - Parasitics of the routed block, one file for every corner
   * - ``emory_ide_func.sdc``, ``emory_ide_shift.sdc``
     - The block's constraints by mode, as the timer held them after the
       clock tree. They refer to register clock pins inside the block, so
       they serve only with the netlist

Placing the block and the receive buffer
----------------------------------------

The block's bounding box is 198.72 um square. Its northeast quarter, 99.36 um
square from (99.36, 99.36) to (198.72, 198.72) in block coordinates, is the
notch. The remaining L covers 29,617 um2.

The block's metal may reach at most 0.06 um past the notch edges. The
floorplan's notch blockage starts 0.096 um inside the notch, so the router
can use the first track past each edge, and in the release layout it did so
on M2 to M7. Two M4 wires run along the south notch edge 0.024 um into the
notch, for 3.9 and 56.7 um. M2 wires up to 5.3 um long along the same edge
and one M3 wire 0.94 um up the west edge reach 0.054 um into it, and wire
ends and via enclosures near the inner corner reach up to 0.059 um. The
abstract carries this metal as obstructions, and the check fails on anything
else in the notch or on metal deeper than 0.06 um.

The kit's technology LEF defines no overlap layer, so the abstract cannot
describe the L. Its ``SIZE`` is the full square, and a placer or checker that
reads only the abstract takes the notch as part of the block. You therefore
place the receive buffer and keep your cells out of the L yourself:

#. Place emory_ide and the receive buffer as fixed instances, the buffer
   inside the notch. The two bounding boxes overlap by design, so waive that
   overlap in the top level's placement check and check instead that the
   buffer lies wholly inside the notch.
#. Keep a halo of 1 um between the buffer and both notch edges. It clears the
   0.06 um overhang with the spacing rules to spare, and leaves your router
   about 20 tracks on M4 and M5 to bring the ``rx_`` wires and ``core_clk``
   to their pins.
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
obstructions.

Signal pins
-----------

Every signal pin is on one of four edges. A pin on a horizontal edge is on M5,
a pin on a vertical edge is on M4. The pins on the south and west die edges
are 0.024 um wide and 0.084 um deep, those on the notch edges 0.288 um deep.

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
   :widths: 40 30 30

   * - Figure
     - Block
     - Left to the top level
   * - Static drop on VDD, of the shared 3%
     - 1.71% (11.9 mV)
     - 1.29% (9.1 mV)
   * - Static drop on VSS, of the shared 3%
     - 1.76% (12.3 mV)
     - 1.24% (8.7 mV)
   * - Power at TT, functional mode, workload run
     - 49.49 mW
     -
   * - of which SRAMs
     - 25.15 mW
     -
   * - of which clock tree
     - 4.47 mW
     -
   * - of which leakage
     - 0.66 mW
     -

The drop was computed with ideal supplies at the M9 stripes, so the top
level's own drop up to those stripes must stay below the share left to it.
The SRAM power rests on their estimated views, and the activity comes from a
simulation without cell delays, which leaves glitch power out.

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
     - 212.5 / 153.5 / 121.5 ps
     - 173 to 207 / 127 to 154 / 101 to 125 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 92.9 / 65.5 / 50.4 ps
     - 54 to 60 / 41 to 46 / 33 to 38 ps

The clocks are asynchronous to each other. Drive each from a tree that ends
at the block's pin. The block's own tree starts at the pin. Sign-off timed it
with a ``BUFx4_ASAP7_75t_R`` driving the pin. The right-hand column is what
the timing views give for the rising edge at zero slew in their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The port registers
lie within 12.4 ps of the mean on ``core_clk`` and within 1.9 ps on
``fab_clk`` in every corner.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Value
   * - Minimum low time of ``core_rst_n`` and ``fab_rst_n``
     - 10 ns, alone or together (9 ``core_clk`` and 4 ``fab_clk`` cycles)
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
   :widths: 24 18 18 40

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

The chain order is written by the layout into ``build/flow/scan_chains.txt``
and is not among the hand-off views, so take it from there for pattern
generation. The timing views hold functional mode only (``scan_en`` has no
arcs), so you time shift mode with the netlist, the SPEF and
``emory_ide_shift.sdc``.

Thinnest margins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Slack
     - Path
   * - Hold, FF, both modes
     - 11.3 ps
     - ``u_ingress.u_skid.head_data[125]`` to
       ``u_ingress.u_skid.skid_data[112]``, scan input of a flop
   * - Input hold, FF
     - 11.8 ps
     - ``rx_data[97]`` into the ingress skid buffer. ``scan_in[7]`` follows
       at 11.9 ps
   * - Output hold, FF
     - 56.3 ps
     - ``u_hold.out_beat[0][47]`` to ``pt_data[47]``
   * - Setup, SS, functional mode
     - 63.7 ps
     - Within the key expansion, no port involved
   * - Output setup, SS
     - 234.7 ps
     - ``u_hold.records[13][8]`` to ``scan_out[2]``

At FF the six thinnest holds lie within 0.6 ps of each other. Four are scan
paths inside the block, and the other two are the inputs ``rx_data[97]`` and
``scan_in[7]``. The input holds rest on what you deliver at the pins:

* Clock the neighbours so that no input changes before the block's own mean
  register arrival (at FF 121.5 ps on ``core_clk``, counted from the edge at
  the input of the sign-off driver).
* Do not drive ``rx_`` or ``scan_in`` from a stronger or faster source than
  the sign-off driver. It adds 4.8 ps at ``rx_data[97]`` and 4.9 ps at
  ``scan_in[7]`` at FF, and a sharper edge also speeds up the input buffer
  behind the pin.
* Keep the clock slew at the pins within what the sign-off driver gives
  (about 40 ps at SS and 19 ps at FF on ``core_clk``, 60 and 27 ps on
  ``fab_clk``), because the insertion delay grows with it and takes hold
  margin from the inputs.

Traffic rules
-------------

The block paces the link with ``rx_ready``. Give it a MAC with every TLP
(aggregation is not supported). A TLP that a core reset cuts arrives on
``pt_`` without ``pt_eop``, and the compute fabric must discard it.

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
  sign-off.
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
       `Timing views`_
   * - The timing views come from the router's timer, which times some
       cells with state-dependent arcs slower than the sign-off timer, so
       the views' input setups of ``err_ready``, ``rx_dw_en`` and the
       ``ahb_`` inputs are larger than that timer gives under the same
       conditions
     - None. The views are pessimistic there
   * - The scan chain order is not among the hand-off views
     - Take it from ``scan_chains.txt`` of the layout

Hand-off views as checked
-------------------------

``make handoff`` wrote the views from the signed-off database of the release
clone, and ``make handoff-check`` checked them there. Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Check (``make`` target)
     - Result
     - Time
     - What it saw
   * - Abstract (``handoff-check-lef``)
     - PASS
     - 6 s
     - ``SIZE`` equals the 198.72 um box, every pin is on its edge and
       layer, ``core_clk`` is 1.2 um from the inner corner, and VDD and VSS
       are on M9 only. The obstructions cover all of the L on M1 to M7 but
       the pin clearances. In the notch they hold 18 shapes on M2 to M7,
       all block metal of the GDS, reaching at most 0.059 um past the edges,
       and no block metal in the notch is left out. M8 and M9 equal the
       block's metal exactly
   * - Timing views (``handoff-check-lib``)
     - PASS
     - 11 s
     - Every port of the checked groups has its arcs in all three corners
       and meets its budget. The 2,832 port values agree with the netlist
       timed under the same conditions within 0.6 ps
   * - Constraints (``handoff-check-sdc``)
     - PASS
     - 281 s
     - Both SDCs read in a fresh timing session with no sign-off files, and
       every line but the 5 fF loads on VDD and VSS matches an object.
       Setup agrees with sign-off within 0.4 ps and hold within 0.3 ps in
       all six cases
   * - Netlist (``handoff-equiv``)
     - PASS
     - 33 s
     - Equal to the RTL of commit 926828a with ``scan_en`` held at 0. The
       99,224 fill, decap and tap cells are dropped

When the checks were written, each was also run on broken copies of views
from an earlier layout, and each of them failed. For the abstract these were
a gap of 0.018 by 0.036 um in the M1 cover, a whole M3 cover rectangle left
out, a 1 um square in the notch, a 0.04 um sliver inside the allowed
overhang where the block has no metal, a wire end pushed 0.1 um further into
the notch, an overhanging wire end left out, and an M8 strap left out. For
the timing views they were a setup table of ``err_ready`` raised by 10 ps and
the arcs of ``rx_ready`` removed. The release run did not repeat them.

Abstract
~~~~~~~~

The check computes the cover on the LEF's 1 nm grid, so any gap fails. It
takes the block's metal from ``emory_ide.gds`` to tell real overhang from
anything else.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Rectangles
     - In the notch
     - Deepest reach into the notch
   * - M1
     - 2
     - 0
     -
   * - M2
     - 6
     - 4
     - 0.059 um
   * - M3
     - 10
     - 8
     - 0.059 um
   * - M4
     - 248
     - 2
     - 0.024 um
   * - M5
     - 286
     - 2
     - 0.012 um
   * - M6
     - 3
     - 1
     - 0.011 um
   * - M7
     - 3
     - 1
     - 0.011 um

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
     - 63.7 ps
     - 63.7 ps
     - 31.3 ps
     - 31.3 ps
   * - func, TT
     - 253.5 ps
     - 254.0 ps
     - 18.9 ps
     - 18.9 ps
   * - func, FF
     - 322.9 ps
     - 322.8 ps
     - 11.3 ps
     - 11.3 ps
   * - shift, SS
     - 246.0 ps
     - 246.0 ps
     - 31.3 ps
     - 31.3 ps
   * - shift, TT
     - 498.7 ps
     - 498.7 ps
     - 19.2 ps
     - 18.9 ps
   * - shift, FF
     - 635.7 ps
     - 635.7 ps
     - 11.3 ps
     - 11.3 ps

The hand-off SPEF is extracted by OpenROAD from ``final.def`` with the kit's
via resistances and the extraction rules that sign-off uses, so the session
reproduces sign-off's slacks.

Timing views
~~~~~~~~~~~~

The views are written by the router's timer with the functional SDC less its
driving cells. That timer puts the SDC's derates (late 1.05 and early 0.95,
1.10 and 0.90 on the SRAMs) into the views' setup and hold checks but leaves
them out of the clock-to-output arcs. Writing a view with and without the
derates gave equal clock-to-output tables and different check tables.

The views are kept as written, so that your top level reproduces the block's
sign-off with one setting. Derate the cell delays of the emory_ide instance
by 1.05 late and 0.95 early, and do not derate its checks. A top level
that derates every cell's delays by these factors already does this. A view
written without any derates would instead need derated checks at the top
level, and a derate on a setup or hold table does not reproduce how the
block's data and clock paths were derated apart. This use was not tried at a
top level.

The check therefore times the hand-off netlist with the router's timer,
with the SDC's derates for the input checks and without them for the
outputs, and with every port delay set to zero at the clock pin, which is how
a view states its arcs. It reads each output at 5 fF plus the pin
capacitance that the view gives the output, as a timer does. The largest gap
between view and netlist over all 2,832 values is 0.6 ps. An earlier form of
the check timed the netlist with the sign-off timer, derated the outputs and
left out the pin capacitance, and each of these three put differences above
5 ps between view and netlist.

Port slack that the views give against the budgets, worst port of each
group, against sign-off's worst path through the same ports. The views are
read at zero slew and 5 fF, with sign-off's mean clock arrival, and the
clock-to-output arcs are derated as given above.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports (ps)
     - Setup SS, view
     - Setup SS, sign-off
     - Hold TT, view
     - Hold TT, sign-off
     - Hold FF, view
     - Hold FF, sign-off
   * - ``rx_`` inputs
     - 172.3
     - 160.8
     - 36.0
     - 22.2
     - 22.3
     - 11.8
   * - ``rx_ready``
     - 537.5
     - 525.8
     - 69.0
     - 95.8
     - 48.2
     - 67.6
   * - ``pt_ready``
     - 160.6
     - 145.8
     - 58.1
     - 42.1
     - 40.2
     - 28.1
   * - ``pt_`` outputs
     - 424.0
     - 412.2
     - 55.6
     - 82.3
     - 36.9
     - 56.3
   * - ``ae_enable``
     - 257.1
     - 245.3
     - 93.8
     - 120.7
     - 65.9
     - 85.3
   * - ``err_ready``
     - 129.5
     - 117.6
     - 64.1
     - 51.5
     - 44.2
     - 34.3
   * - ``err_`` outputs
     - 357.5
     - 345.7
     - 57.8
     - 84.6
     - 39.9
     - 59.2
   * - ``ahb_`` inputs
     - 578.8
     - 590.5
     - 57.9
     - 43.1
     - 37.9
     - 27.5
   * - ``ahb_`` outputs
     - 928.7
     - 897.9
     - 103.1
     - 128.7
     - 72.8
     - 90.1
   * - ``scan_in``
     - 320.9
     - 305.3
     - 35.1
     - 19.5
     - 22.2
     - 11.9
   * - ``scan_out``
     - 246.1
     - 234.7
     - 125.7
     - 152.6
     - 93.0
     - 112.5

Every group meets its budget in every corner. Of the 66 figures, 58 differ
from sign-off by more than 5 ps. The check lists them, and their causes are
known by their pattern, not separated figure by figure:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figures
     - View against sign-off
     - Cause
   * - Input hold, every group
     - 10 to 26 ps more
     - Sign-off drives the clock pins and the inputs with a
       ``BUFx4_ASAP7_75t_R``, and the views are written with ideal edges.
       The gap follows the driver's delay: largest at SS, smallest at FF
   * - Output hold, every group
     - 17 to 42 ps less
     - Same cause. The driver's delay on the clock pin is part of sign-off's
       clock-to-output but not of the view's, while both take sign-off's
       mean arrival, which includes it
   * - Output setup, every group
     - 3 to 31 ps more
     - Same cause, largest on ``ahb_`` outputs because ``fab_clk`` has the
       larger pin load
   * - Input setup, ``ahb_`` inputs
     - 4 to 12 ps less
     - Same cause on ``fab_clk``, with the timer difference on
       state-dependent arcs given under `What stays open`_
   * - Input setup, ``rx_`` inputs, ``pt_ready`` and ``scan_in``
     - 7 to 16 ps more
     - Same cause, through the driver on the inputs
   * - Input setup, ``err_ready``
     - 1 to 12 ps more
     - Same cause, less the timer difference on state-dependent arcs

Input hold is the figure that matters most at the top level, and there the
views give more margin than sign-off, so plan with the sign-off figures. The
full table for all corners is in ``lib.log`` of the check folder.

The abstract check reads the GDS view only for the block's metal, so only the
top level's merged DRC and LVS will test that view.
