Integration notes
=================

emory_ide is a flat hard block for the accelerator's top level. It sits next
to the link controller, whose receive-buffer macro fills the notch of the
block's L-shaped outline. This page lists what you need to place, connect,
time and test it. The ports are specified in :doc:`interface`, the budgets
and the floorplan in :doc:`plan`.

Views
-----

``make handoff`` builds the hand-off views from the routed database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``emory_ide.gds``
     - Layout merged with the ASAP7 cells; the SRAMs are black boxes
   * - ``emory_ide.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, supply pins on M9
   * - ``emory_ide_<corner>.lib``
     - Timing view for SS, TT and FF, each written in a session of its own
   * - ``emory_ide.v``
     - Final netlist, with scan
   * - ``emory_ide.spef``
     - Parasitics of the routed block
   * - ``emory_ide_func.sdc``, ``emory_ide_shift.sdc``
     - The block's constraints, by mode

Placement and pins
------------------

The block's bounding box is a square, and its northeast quarter is a notch
that the block does not use on any layer, M1 to M9. Put the link
controller's receive buffer there. The ``rx_`` pins and ``core_clk`` and
``core_rst_n`` sit on the two edges that face the notch, with ``core_clk``
at the inner corner. The ``pt_`` pins are on the west edge. AHB-Lite,
``ae_``, ``err_``, ``fab_clk``, ``fab_rst_n`` and the scan pins are on the
south edge. Signal pins are on M4 (horizontal edges) and M5 (vertical
edges).

Power
-----

The block's supplies are VDD and VSS, on M9 pins over its whole L. M8 and
M9 carry only power inside the block, so route over it only on the top
level's own layers above M9, if any. The static drop limit of 3% per rail
is shared between the block and the top level, since their drops add: the
block's own figure is given in the runs table, and the top level must keep
its share below the difference.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``fab_clk`` (400 MHz) are asynchronous to each
other. Drive both from a clock tree that ends at the block's pins. The
block's own tree starts at its pins, so its insertion delay appears in its
timing view.

Both resets are asserted asynchronously and synchronized inside the block.
Hold each low for at least 10 ns. Reset the AHB master that drives this
slave with ``ahb_hresetn``, not with ``fab_rst_n``: the block leaves its own
reset two ``fab_clk`` edges after ``fab_rst_n`` rises, and a master that
starts earlier would have its first transfer ignored.

Port budgets
------------

The block's port budgets assume the neighbours below. Each is counted from
the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Budget inside the block
     - Neighbour
   * - ``rx_``
     - 420 ps
     - Link controller, whose flops sit in the notch
   * - ``pt_``
     - 470 ps
     - Compute fabric, west
   * - ``ae_``, ``err_``
     - 590 ps
     - Security manager, across the die
   * - ``ahb_``
     - 1.25 ns on ``fab_clk``
     - Firmware bus
   * - ``scan_``
     - 590 ps in functional mode, 3 ns in shift
     - Test controller

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
on ``core_clk`` and chain 7 on ``fab_clk``. Shift at 100 MHz on both clocks
with ``scan_en`` high. The scan flop has only an inverted output, so each
chain inverts: compare a chain's output with the inverted pattern when its
length is odd. The chain lengths are written with the netlist. Hold
``scan_en`` low in functional mode.

Traffic rules
-------------

The block paces the link with ``rx_ready``. Give it a MAC with every TLP
(aggregation is not supported). A TLP that is cut by a core reset arrives on
``pt_`` without ``pt_eop``, and the compute fabric must discard it. Firmware
must reinstall keys and preset counters after every core reset, which
``STATUS.CORE_RESET_SEEN`` reports.
