Integration notes
=================

emory_ide is a flat hard block for the accelerator's top level. It sits next
to the link controller, whose receive-buffer macro fills the notch of the
block's L-shaped outline. This page tells you how to place, connect, time and
test it. The ports are specified in :doc:`interface`, the floorplan and
clocking in :doc:`plan`.

Figures marked (pre-release) come from the sign-off run on commit 0738503 and
from views written from that run's layout. They are replaced by the figures of
the release run. The RTL has changed since that commit (the counter SRAM's
arbitration), so these views describe the RTL of commit 0738503 only.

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
     - Final netlist with scan, fill and tap cells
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

The block's metal may reach at most 0.06 um past the notch edges, on M2 to
M6 only. The floorplan's notch blockage starts 0.096 um inside the notch, so
the router can use the first track past each edge. Pre-release, it ran M2
wires up to 2.3 um long and one M3 wire 63 um long up the west notch edge on
those tracks, 0.036 to 0.054 um into the notch, and wire ends and via
enclosures near the notch pins reach up to 0.059 um. The abstract carries
this metal as obstructions, and the check fails on anything else in the
notch or on metal deeper than 0.06 um.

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
     - ``pt_data`` from y = 107.62 to 149.47 um, the other ``pt_`` ports
       from y = 173.47 to 176.64 um
   * - South (y = 0)
     - M5
     - 220
     - ``ae_``, ``err_``, ``ahb_``, ``fab_clk`` (x = 136.80 um),
       ``fab_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``

``ahb_htrans[0]`` sits apart at x = 0.77 um, and the ``scan_in`` bits spread
along the whole south edge.

Power
-----

The block's supplies are VDD and VSS. Each is nine 1.6 um stripes on M9, over
the L only, fed to the block's M8 and M9 mesh. Connect your grid to every
stripe. The abstract shows the M8 and M9 mesh exactly as drawn, so that your
grid can strap to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (pre-release)
     - Block
     - Left to the top level
   * - Static drop on VDD, of the shared 3%
     - 1.93% (13.5 mV)
     - 1.07% (7.5 mV)
   * - Static drop on VSS, of the shared 3%
     - 1.83% (12.8 mV)
     - 1.17% (8.2 mV)
   * - Power at TT, functional mode, workload run
     - 49.43 mW
     -
   * - of which SRAMs
     - 25.16 mW
     -
   * - of which clock tree
     - 4.30 mW
     -
   * - of which leakage
     - 0.67 mW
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
     - Mean register arrival, SS / TT / FF, sign-off driver (pre-release)
     - Same from an ideal edge at the pin (pre-release)
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 211 / 152 / 120 ps
     - 184 / 136 / 109 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 102 / 73 / 57 ps
     - 64 / 49 / 41 ps

The clocks are asynchronous to each other. Drive each from a tree that ends
at the block's pin. The block's own tree starts at the pin. Sign-off timed it
with a ``BUFx4_ASAP7_75t_R`` driving the pin, and the right-hand column gives
the arrival at the register nearest the mean in a session without that
driver. The port registers of each clock lie within 6.6 ps of the mean
(pre-release).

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
     - Length (pre-release)
   * - 0 to 5
     - ``core_clk``
     - 1,567 flops each
   * - 6
     - ``core_clk``
     - 1,563 flops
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

   * - Check (pre-release)
     - Slack
     - Path
   * - Hold, FF, both modes
     - 5.5 ps
     - ``scan_in[4]`` to ``u_sched.round_key[76]``, scan input of a flop
   * - Input hold, FF
     - 18.4 ps
     - ``rx_data[82]`` into the ingress skid buffer
   * - Output hold, FF
     - 59.3 ps
     - ``u_hold.out_beat[0][124]`` to ``pt_data[124]``
   * - Setup, SS, functional mode
     - 52.2 ps
     - Within an AES lane round, no port involved
   * - Output setup, SS
     - 239.8 ps
     - ``u_hold.verdicts[20]`` to ``scan_out[3]``

The thin holds are all on inputs at FF, so they rest on what you deliver at
the pins:

* Clock the neighbours so that no input changes before the block's own mean
  register arrival (at FF about 109 ps after an ideal edge at the
  ``core_clk`` pin, pre-release).
* Do not drive ``scan_in`` from a stronger or faster source than the sign-off
  driver. With ideal edges on every input the hold on ``scan_in[4]`` fell to
  0.3 ps at FF in a fresh timing session.
* Keep the clock slew at the pins within what the sign-off driver gives
  (about 27 ps at SS and 12 ps at FF into the pin), because the insertion
  delay grows with it and takes hold margin from the inputs.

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
   * - The hand-off SPEF comes from the router's extractor, whose result has
       8.8% more capacitance and 1.8% less resistance than that of the
       extractor sign-off runs. Internal setup slack reads up to 16.3 ps
       lower than sign-off's at SS
     - Expect the lower figures when you time the block from its netlist and
       SPEF, or take sign-off's SPEF
   * - The timing views carry the derates in their setup and hold checks
       but not in their clock-to-output arcs
     - Derate the cell delays of the emory_ide instance as given under
       `Timing views`_
   * - The timing views come from the router's timer, which times some
       cells with state-dependent arcs up to 7.7 ps slower than the
       sign-off timer. Input setups of ``err_ready``, ``rx_dw_en`` and the
       ``ahb_`` inputs are up to 16 ps larger than that timer gives
     - None. The views are pessimistic there
   * - The scan chain order is not among the hand-off views
     - Take it from ``scan_chains.txt`` of the layout
   * - The views describe the RTL of commit 0738503
     - Use the views of the release run once it is made

Hand-off views as checked
-------------------------

The views first found in ``build/handoff/`` had been written from an earlier
layout than the one signed off. Every check below was therefore run on views
rewritten by ``flow/handoff.tcl`` from a copy of the signed-off database in a
folder of their own, with a copy of the sign-off reports. All figures are
pre-release and are replaced by those of the release run.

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
       the pin clearances. In the notch they hold 13 shapes on M2 to M6,
       all block metal of the GDS, reaching at most 0.059 um past the edges,
       and no block metal in the notch is left out. M8 and M9 equal the
       block's metal exactly
   * - Timing views (``handoff-check-lib``)
     - PASS
     - 12 s
     - Every port of the checked groups has its arcs in all three corners
       and meets its budget. The 2,832 port values agree with the netlist
       timed under the same conditions within 0.6 ps
   * - Constraints (``handoff-check-sdc``)
     - FAIL
     - 225 s
     - Both SDCs read in a fresh timing session with no sign-off files, and
       every line but the 5 fF loads on VDD and VSS matches an object. Hold
       agrees with sign-off within 3.5 ps everywhere. Setup misses by
       6.7 to 16.3 ps in four of six cases, because of the SPEF
   * - Netlist (``handoff-equiv``)
     - PASS on the RTL of 0738503
     - 28 s
     - Equal to the RTL of commit 0738503 with ``scan_en`` held at 0. The
       92,843 fill, decap and tap cells are dropped. Against the present
       RTL the checker finds no proof (183 s), which fails, as it must for
       a netlist of the earlier RTL

Each check was also run on broken copies of its views, and each of them
failed. For the abstract these were a gap of 0.018 by 0.036 um in the M1
cover, a whole M3 cover rectangle left out, a 1 um square in the notch, a
0.04 um sliver inside the allowed overhang where the block has no metal, a
wire end pushed 0.1 um further into the notch, an overhanging wire end left
out, and an M8 strap left out. For the timing views they were a setup table
of ``err_ready`` raised by 10 ps and the arcs of ``rx_ready`` removed.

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
     - 5
     - 3
     - 0.059 um
   * - M3
     - 7
     - 5
     - 0.059 um
   * - M4
     - 249
     - 1
     - 0.024 um
   * - M5
     - 319
     - 3
     - 0.012 um
   * - M6
     - 3
     - 1
     - 0.011 um
   * - M7
     - 2
     - 0
     -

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
     - 40.1 ps
     - 52.2 ps
     - 26.9 ps
     - 23.4 ps
   * - func, TT
     - 231.7 ps
     - 233.2 ps
     - 16.6 ps
     - 14.0 ps
   * - func, FF
     - 304.7 ps
     - 305.7 ps
     - 7.4 ps
     - 5.5 ps
   * - shift, SS
     - 243.9 ps
     - 260.2 ps
     - 26.9 ps
     - 23.4 ps
   * - shift, TT
     - 493.3 ps
     - 503.8 ps
     - 16.6 ps
     - 14.0 ps
   * - shift, FF
     - 632.1 ps
     - 638.8 ps
     - 7.4 ps
     - 5.5 ps

The setup misses come from the SPEF. ``flow/handoff.tcl`` now sets the via
resistances of the kit's ``setRC.tcl`` before extraction, as sign-off does,
but the routed database already held them, and the SPEF came out byte for
byte as before. What differs is the extractor. Summed over all nets, the
hand-off SPEF has 8.8% more capacitance and 1.8% less resistance than
sign-off's, and no extraction option of the router moved its capacitance.
OpenROAD's extractor, which sign-off runs, gave sign-off's totals exactly when
run on ``final.def`` with the same via resistances, and with that SPEF the
fresh session matched sign-off's setup at SS in both modes within 0.1 ps.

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
between view and netlist over all 2,832 values is 0.6 ps.

Three differences above 5 ps that the earlier form of the check reported
have these causes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Difference
     - Size
     - Cause
   * - Clock-to-output, view against the netlist timed with derates
     - 7 to 30 ps
     - The views leave the derates out of these arcs, as described above
   * - Setup of ``err_ready``, ``rx_dw_en`` and the ``ahb_`` inputs
     - Up to 16 ps
     - The sign-off timer, which the check used, times cells with
       state-dependent arcs faster than the router's timer. On the path of
       ``err_ready`` at SS, ``OA33x2`` takes 98.8 ps against 91.1 ps and
       ``AO332x1`` 48.4 ps against 41.2 ps. The router's timer gives the
       view's figure exactly
   * - Clock-to-output of ``scan_out``
     - 5.5 ps
     - The check read the view at 5 fF without the 2.1 fF pin capacitance
       that the view gives ``scan_out[3]``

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
     - 190.8
     - 181.9
     - 49.0
     - 30.1
     - 32.3
     - 18.4
   * - ``rx_ready``
     - 530.7
     - 521.2
     - 69.3
     - 96.6
     - 46.1
     - 66.0
   * - ``pt_ready``
     - 188.5
     - 185.5
     - 63.1
     - 41.9
     - 44.0
     - 28.2
   * - ``pt_`` outputs
     - 442.9
     - 431.5
     - 55.3
     - 85.3
     - 37.3
     - 59.3
   * - ``ae_enable``
     - 274.8
     - 265.9
     - 90.9
     - 118.0
     - 62.7
     - 82.4
   * - ``err_ready``
     - 98.0
     - 100.8
     - 58.1
     - 38.2
     - 38.0
     - 23.1
   * - ``err_`` outputs
     - 333.0
     - 321.6
     - 56.7
     - 86.1
     - 38.3
     - 59.6
   * - ``ahb_`` inputs
     - 599.6
     - 625.4
     - 59.5
     - 42.4
     - 40.1
     - 28.4
   * - ``ahb_`` outputs
     - 968.7
     - 938.4
     - 72.5
     - 99.1
     - 50.8
     - 69.0
   * - ``scan_in``
     - 365.7
     - 355.0
     - 33.9
     - 14.0
     - 20.2
     - 5.5
   * - ``scan_out``
     - 247.8
     - 239.8
     - 122.4
     - 155.7
     - 89.9
     - 115.3

Every group meets its budget in every corner. Of the 66 figures, 52 differ
from sign-off by more than 5 ps. The check lists them, and their causes are
known by their pattern, not separated figure by figure:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figures
     - View against sign-off
     - Cause
   * - Input hold, every group
     - 12 to 31 ps more
     - Sign-off drives the clock pins and the inputs with a
       ``BUFx4_ASAP7_75t_R``, and the views are written with ideal edges.
       The gap follows the driver's delay: largest at SS, smallest at FF
   * - Output hold, every group
     - 18 to 50 ps less
     - Same cause. The driver's delay on the clock pin is part of sign-off's
       clock-to-output but not of the view's, while both take sign-off's
       mean arrival, which includes it
   * - Output setup, every group
     - 3 to 30 ps more
     - Same cause, largest on ``ahb_`` outputs because ``fab_clk`` has twice
       the pin load of ``core_clk``
   * - Input setup, ``ahb_`` inputs
     - 11 to 26 ps less
     - Same cause on ``fab_clk``, with the timer difference on
       state-dependent arcs described above
   * - Input setup, ``rx_`` inputs and ``scan_in``
     - 6 to 11 ps more
     - Same cause, through the driver on the inputs

Input hold is the figure that matters most at the top level, and there the
views give more margin than sign-off, so plan with the sign-off figures. The
full table for all corners is in ``lib.log`` of the check folder.

The abstract check reads the GDS view only for the block's metal, so only the
top level's merged DRC and LVS will test that view.
