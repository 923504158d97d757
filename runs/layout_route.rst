Clock tree, routing and finishing
=================================

The clock tree, routing, finishing and one ECO round were run with ``make
cts route finish eco`` on two placed designs: the first placement (68,101
cells, die side 203.04 um) and the closed placement (66,873 cells, side
198.72 um). Setup was read at SS and hold at SS and FF, in functional mode.
Both closed at every stage, detailed routing ended with no violation, and
sign-off's slack, electrical and clocks checks passed on both final
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Closed placement
   * - Setup after the tree, before repair, SS (ps)
     - -79.4 (TNS -2167)
     - -10.6 (TNS -10.6)
   * - Hold after the tree, before repair, SS / FF (ps)
     - -26.4 / -21.3
     - -33.4 / -33.6
   * - Setup after the tree, repaired, SS (ps)
     - +41.4
     - +26.1
   * - Hold after the tree, repaired, SS / FF (ps)
     - 20.5 / 8.3
     - 23.6 / 7.6
   * - Setup on global routes, before repair, SS (ps)
     - +30.6
     - -1.4 (TNS -3.4)
   * - Hold on global routes, before repair, SS / FF (ps)
     - 10.4 / -1.0
     - 12.6 / 3.1
   * - Setup on global routes, repaired, SS (ps)
     - +30.6
     - +27.8
   * - Hold on global routes, repaired, SS / FF (ps)
     - 19.5 / 9.1
     - 26.1 / 11.8
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations, by pass
     - 7037, 1309, 263, 64, 19, 0
     - 6581, 1236, 341, 76, 31, 0
   * - Antenna violations
     - 0
     - 0
   * - Setup, extracted, SS (ps)
     - +41.6 (TNS 0)
     - +33.6 (TNS 0)
   * - Hold, extracted, SS / FF (ps)
     - 20.8 / 8.8
     - 20.6 / 7.7
   * - Cells without fill, final
     - 76,912
     - 74,659
   * - Design area, final (um²)
     - 17,235
     - 17,062
   * - Signal wire (um) and vias
     - 606,552 and 806,549
     - 588,871 and 784,279

The routed wire lies on M2 to M7, none on M1, M8 or M9. Both runs used 8
threads. On the closed placement the stages took 25 s for the tree (1.4 GB
peak), 36 s for routing (2.2 GB), 96 s for finishing with the stream-out
(1.2 GB) and 28 s for the ECO round (1.9 GB). On the first placement they
took 71, 34, 98 and 23 s.

Sign-off
--------

Sign-off extracted each final layout itself and timed both modes at SS, TT
and FF. Its setup slack is 10 to 11 ps better than the layout tool's
extracted figure, and its hold slacks agree within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First placement
     - Closed placement
   * - Worst setup slack, func, SS / TT / FF (ps)
     - +51.6 / +222.3 / +298.6
     - +44.6 / +241.4 / +311.0
   * - Worst hold slack, func and shift, SS / TT / FF (ps)
     - 20.9 / 16.5 / 8.6
     - 20.6 / 13.6 / 7.7
   * - Mean clock arrival, ``core_clk``, SS / TT / FF (ps)
     - 227.9 / 164.8 / 130.2
     - 207.5 / 151.0 / 120.3
   * - Clock skew (ps)
     - 15.9
     - 24.4
   * - Port-register skew (ps)
     - 5.0
     - 10.3
   * - Clock-pin slew at TT (ps, limit 60)
     - 41.0
     - 42.0

The shift mode needs no repair of its own, because its hold checks are the
scan-input paths, which functional mode already times. In the layout tool,
shift mode on the first placement's extraction read setup +245.8 ps at SS
and hold 20.8 ps (SS) and 8.8 ps (FF).

The ECO stage was also run on the closed placement with sign-off's SPEF
files (``ECO_SPEF_DIR``). It read setup +43.2 ps and hold 20.6 ps (SS) and
7.7 ps (FF) before its round, within 1.4 ps of sign-off.

Clock tree
----------

The trees were built from both clock pins with M5 wire values, a skew bound
of 30 ps and a slew aim of 60 ps at the clock pins. On the closed
placement the ``core_clk`` root buffer stands 8 um from the pin at the inner
corner.

.. list-table::
   :header-rows: 1

   * - Clock, placement
     - Sinks
     - Buffers
     - Latency, SS (ps)
     - Skew (ps)
     - Worst clock-pin slew, SS (ps)
   * - ``core_clk``, first
     - 11,050
     - 521
     - 227.7 to 237.5
     - 9.8
     - 60.9
   * - ``fab_clk``, first
     - 99
     - 10
     - 103.8 to 105.8
     - 2.0
     - 22.9
   * - ``core_clk``, closed
     - 11,081
     - 352
     - 200.4 to 219.5
     - 19.1
     - 60.6
   * - ``fab_clk``, closed
     - 99
     - 7
     - 90.7 to 93.2
     - 2.5
     - 31.3

The SRAM clock pins were taken off ``core_clk`` before the tree and hung on
it afterwards. Hung directly on the nearest leaf net, an SRAM was clocked
about 45 ps after the latest register (296 ps late reading at SS), because
its 25 fF clock pin loads a leaf buffer as much as the leaf's two dozen
registers do. Each SRAM now gets its own copy of the nearest leaf buffer,
driven from the same parent net. On the first placement, after routing,
the SRAM clock pins arrive 211 to 231 ps after the clock pin at SS (early
derate included), against a mean of 228 ps at the registers, and hold at
the SRAM data pins is 16 to 25 ps at FF.

Global routing margin
---------------------

With 15% of each layer's capacity held back for detailed routing, global
routing of the first placement ended with eight gcell edges one track over
that reduced capacity, though every one of them still had free tracks.
Seven lay in a row on M6 over ``u_ctr_ram`` (x 117.4 to 121.4 um, y 84.4
um), where the core grid's M6 straps cross the macro and the ``rx_``
traffic from the notch edge passes over it. The stage stopped there, as it
should::

   violation type: Horizontal congestion
           comment: capacity:7 usage:8 congestion:1
           bbox = (117.4200, 84.3600) - (117.9900, 84.9300) on Layer -

A hundred congestion rounds at 15% moved the last two edges to the south
edge (y 18.2 um) without clearing them. At 10% global routing ended with no
overflow, with 22% of the total track capacity in use, and detailed routing
then converged in six passes, so 10% is kept.

Fill before detailed routing
----------------------------

Decap cells have M1 shapes that break spacing to wires routed before them,
so the rows are filled before detailed routing, with decap and filler cells
together. A decap pass on its own stops at gaps of one site, which no decap
cell fits. The finishing stage then finds no gap left.

Hold buffers
------------

The tree's repair added 766 hold buffers on the first placement and 415 on
the closed one, and the repair on global routes added 1,129 and 816. Most
pad endpoints that already met hold by a few picoseconds. The ECO round,
run with nothing failing, padded such endpoints again (159 and 95 buffers),
which raised FF hold to 9.8 and 13.5 ps.

Not checked
-----------

Sign-off's DRC and LVS decks, power and drop, and its routing, placement,
grid and antenna checks were not run on either layout. Equivalence of the
routed netlist was not checked, though the repairs rebuilt some cones of
logic. The SRAMs are empty boxes in the GDS, since the kit has no layout for
them.
