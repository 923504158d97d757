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
     - Abstract: the square bounding box, pins, the block's own metal as
       obstructions, supply pins on M9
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
notch. The block keeps out of it on every layer, except that its pin-access
metal on M2 to M6 reaches up to 0.06 um past the notch edges. The remaining
L covers 29,617 um2.

The kit's technology LEF defines no overlap layer, so the abstract cannot
describe the L. Its ``SIZE`` is the full square, and a placer or checker that
reads only the abstract takes the notch as part of the block. You therefore
place the receive buffer and keep the top level out of the L yourself:

#. Place emory_ide and the receive buffer as fixed instances, the buffer
   inside the notch. The two bounding boxes overlap by design, so waive that
   overlap in the top level's placement check and check instead that the
   buffer lies wholly inside the notch.
#. Keep a halo of at least 1 um between the buffer and both notch edges. It
   clears the block's pin-access metal and leaves your ``rx_`` wires room
   between the buffer and the edges.
#. Add placement blockages over the L, as two rectangles, (0, 0) to
   (198.72, 99.36) and (0, 99.36) to (99.36, 198.72), so that no top-level
   cell is placed over the block where the tool does not already treat the
   instance as occupied.
#. Add routing blockages on M1 to M7 over the same two rectangles, pulled
   back 0.5 um from the edges that carry pins. The abstract's obstructions
   are the block's own shapes and leave gaps, so without these blockages your
   router can run wires through the block.
#. Route no signals over the L on M8 and M9 either. Those layers carry the
   block's power mesh, and your grid connects to its M9 stripes.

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
stripe.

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
   * - The abstract's obstructions leave up to 53% of the L open on M1 to
       M7
     - Add the routing blockages given under `Placing the block and the
       receive buffer`_
   * - The hand-off SPEF is extracted without sign-off's via resistances and
       is up to 16 ps pessimistic on setup at SS
     - Expect the block's internal setup slack at SS to read lower than
       sign-off's when you time it from the SPEF
   * - The timing views leave the derates out of the clock-to-output arcs
     - Derate the emory_ide instance as given under `Timing views`_
   * - The scan chain order is not among the hand-off views
     - Take it from ``scan_chains.txt`` of the layout
   * - The views describe the RTL of commit 0738503
     - Use the views of the release run once it is made

Hand-off views as checked
-------------------------

The views first found in ``build/handoff/`` had been written from an earlier
layout than the one signed off, and their netlist differs from the
signed-off ``final.v``. Every check below was therefore run on views
rewritten from the signed-off database with ``flow/handoff.tcl`` into a
separate folder. All figures are pre-release.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check (``make`` target)
     - Result
     - What it saw
   * - Abstract (``handoff-check-lef``)
     - FAIL
     - ``SIZE`` equals the 198.72 um box, every pin is on its edge and
       layer, ``core_clk`` is 1.2 um from the inner corner, and VDD and VSS
       are on M9 only. The obstructions cover only 47% (M7) to 89% (M2) of
       the L on M1 to M7, and 71 obstruction shapes on M2 to M6 reach up to
       0.059 um into the notch
   * - Timing views (``handoff-check-lib``)
     - FAIL
     - Every port of the checked groups has its arcs in all three corners
       and meets its budget. Against the netlist timed at the pins under
       the same conditions, the clock-to-output arcs are 7 to 30 ps too
       narrow and some input setups up to 16 ps too large
   * - Constraints (``handoff-check-sdc``)
     - FAIL
     - Both SDCs read in a fresh timing session with no sign-off files, and
       every line but the 5 fF loads on VDD and VSS matches an object. Hold
       agrees with sign-off within 3.5 ps everywhere, setup misses by up to
       16.3 ps at SS
   * - Netlist (``handoff-equiv``)
     - PASS on the RTL of 0738503
     - Equal to the RTL of commit 0738503 with ``scan_en`` held at 0, in
       26 s. The 92,843 fill, decap and tap cells are dropped, and 290
       outputs and 630 SRAM pins are compared. Against the later RTL the
       checker found no proof within its 600 s budget, which fails, as it
       must for a netlist of the earlier RTL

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

The setup misses come from the SPEF. Sign-off extracts with its own via
resistances, and ``flow/handoff.tcl`` with those of the technology LEF. With
sign-off's SPEF in place of the hand-off one, the same session matched
sign-off within 2.5 ps on setup in all six cases, exactly at SS. The hand-off
SPEF is thus pessimistic by up to 16 ps at SS. The hold figures differ by 2
to 3.5 ps with either SPEF, which stays within the 5 ps that the check
allows.

Timing views
~~~~~~~~~~~~

The check times the hand-off netlist at each corner with the functional SDC
less its driving cells and with every port delay set to zero at the clock
pin, which is how a timing view states its arcs. The views' setup and hold
of ``pt_ready``, ``err_ready`` and ``scan_in`` agree with that timing within
0.5 ps. The clock-to-output arcs do not. Their late values are 5% below the
netlist's and their early values 5% above, the size of the SDC's timing
derates, so the views appear to leave the derates out of those arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock-to-output (ps)
     - SS late, view
     - SS late, netlist
     - SS early, view
     - SS early, netlist
     - FF early, view
     - FF early, netlist
   * - ``rx_ready``
     - 381.7
     - 401.1
     - 343.0
     - 326.3
     - 183.4
     - 174.5
   * - ``pt_`` outputs
     - 417.6
     - 438.9
     - 397.9
     - 378.5
     - 206.1
     - 196.0
   * - ``ae_enable``
     - 460.3
     - 486.7
     - 416.8
     - 396.8
     - 217.6
     - 207.1
   * - ``err_`` outputs
     - 406.2
     - 427.0
     - 379.5
     - 361.0
     - 200.4
     - 190.6
   * - ``ahb_`` outputs
     - 331.4
     - 348.6
     - 312.5
     - 297.6
     - 155.6
     - 148.1
   * - ``scan_out``
     - 484.0
     - 514.0
     - 448.9
     - 427.3
     - 243.8
     - 232.1

Until the views carry the derates, set the block's derates on the emory_ide
instance at the top level (late 1.05, early 0.95), or time the block from its
netlist and SPEF.

Port slack that the views give against the budgets, worst port of each
group, against sign-off's worst path through the same ports. The views are
read at zero slew and 5 fF, with sign-off's mean clock arrival.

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
     - 550.5
     - 521.2
     - 81.0
     - 96.6
     - 55.0
     - 66.0
   * - ``pt_ready``
     - 188.5
     - 185.5
     - 63.1
     - 41.9
     - 44.0
     - 28.2
   * - ``pt_`` outputs
     - 464.6
     - 431.5
     - 66.2
     - 85.3
     - 45.5
     - 59.3
   * - ``ae_enable``
     - 301.6
     - 265.9
     - 103.4
     - 118.0
     - 72.2
     - 82.4
   * - ``err_ready``
     - 98.0
     - 100.8
     - 58.1
     - 38.2
     - 38.0
     - 23.1
   * - ``err_`` outputs
     - 354.0
     - 321.6
     - 67.7
     - 86.1
     - 46.8
     - 59.6
   * - ``ahb_`` inputs
     - 599.6
     - 625.4
     - 59.5
     - 42.4
     - 40.1
     - 28.4
   * - ``ahb_`` outputs
     - 986.1
     - 938.4
     - 79.6
     - 99.1
     - 56.1
     - 69.0
   * - ``scan_in``
     - 365.7
     - 355.0
     - 33.9
     - 14.0
     - 20.2
     - 5.5
   * - ``scan_out``
     - 278.2
     - 239.8
     - 136.8
     - 155.7
     - 101.1
     - 115.3

Every group meets its budget in every corner, and only 6 of the 66 figures
agree with sign-off within 5 ps. Two causes add up. The views are written
without a driving cell, while sign-off puts a ``BUFx4_ASAP7_75t_R`` on every
input, clock pins included, whose delay on the clock pin is part of
sign-off's mean arrival. ``fab_clk``, with twice the pin load of
``core_clk``, shows the larger differences. The views also leave the derates
out of the clock-to-output arcs, as shown above. Input hold is the figure
that matters at the top level, and there the views give 12 to 31 ps more
margin than sign-off, so plan with the sign-off figures. The full table for all corners is
in ``lib.log`` of the check folder.

The checks do not yet cover the GDS view, which only the top level's merged
DRC and LVS will test.
