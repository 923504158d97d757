Routing of the notch edges
==========================

Release 1.0 had block metal past the notch edges. The floorplan started the
notch's routing obstructions 0.096 um inside the notch, so the router took
the first track past each edge. The abstract check, rewritten to allow no
shape past the edges, fails on the 1.0 views:

.. code-block:: text

   lef_check: FAULT GDS layer 20/0 has 10 shapes in the notch, up to 0.059 um past its edges, e.g. (99.391,100.278;99.419,100.296)
   lef_check: FAULT GDS layer 31/0 has 1 shapes in the notch, up to 99.360 um past its edges, e.g. (99.36,99.36;198.72,198.72)
   lef_check: FAULT M3 has 8 obstructions in the notch, e.g. (99.972, 99.36, 99.99, 99.419)
   lef_check: FAULT M6 has 9 shapes within 0.016 um of the notch edges, closest 0.000 um at (98.012,99.328;111.004,99.36)
   lef_check: FAIL, 21 faults

Shapes lay past the edges on nine GDS layers (M2 to M7, V2 and V3, and the
streamed placement blockage on 31/0), and metal came within half a minimum
spacing of the edges on M2 to M7.

Fix
---

The obstructions now start on the notch edges. It took three layout runs
to route the pins cleanly, each judged at global and then detailed routing
from the same synthesis netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Change
     - Result
   * - ``notch_edge_first``
     - Obstructions on the edges, pins touching them
     - One gcell edge over by one track on M6 over key RAM 1 after repair;
       with M6 at full capacity, 276 markers: a short and an end-of-line
       spacing marker at every notch pin's end
   * - ``notch_cut_48``
     - A 48 nm cut-out in front of each pin, on its layer
     - 414 metal-spacing markers, three at every pin: the router spaces
       a wire from an obstruction as from wide metal, 72 nm on M4 and M5
   * - ``notch_cut_72``
     - 72 nm cut-outs
     - 0 markers, no overflow

The overflow came from the placement, which the new obstructions changed:
the lanes were split across the key RAMs, and their nets cross the RAMs on
M6, the only horizontal layer there. The global router held 10% of M6 back
for detailed routing, as on every layer; M6 reaches no cell pin, so it now
keeps its whole capacity.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
   	comment: capacity:8 usage:9 congestion:1
   	bbox = (94.6200, 26.7900) - (95.1900, 27.3600) on Layer -

The first detailed route's markers, on the edge at each pin:

.. code-block:: text

   violation type: Short
   	bbox = (99.3600, 100.5200) - (99.3600, 100.6240) on Layer M4

and the second's, on both sides of the pin and in front of its end:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:core_clk obstruction:
   	bbox = (99.3600, 100.5600) - (99.4080, 100.5840) on Layer M4

Result
------

The ``notch_cut_72`` layout has no shape past either edge on any layer but
the die-boundary marker, and no metal within half a minimum spacing of the
edges but the 138 notch pins, which end on them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Nearest block metal to the notch edges
     - Release 1.0
     - ``notch_cut_72``
   * - M2, M3
     - 0.059 um past the edge
     - 0.036 um, 0.031 um inside
   * - M4, M5 (pins aside)
     - 0.024 um past the edge
     - 0.072 um inside
   * - M6, M7
     - 0.011 um past the edge
     - 0.083 um inside
   * - Shapes past the edges
     - 18 metal and via shapes, and the blockage on 31/0
     - none

The changed placement started 65 ps worse (-74.3 ps at placement against
-9.3 ps), all of it in one lane's round path. Repair after the clock tree
recovered it: the finished layout of ``notch_cut_72`` closed at +33.4 ps
setup and +10.8 ps hold at FF in the flow's own timing. Spares were placed
in all three runs and moved no cell.

Not checked here: the routing of a top level to the pins. The cut-outs
leave 72 nm in front of each pin end free of block metal, and a top-level
wire on the pin's track lands on the pin from the notch.
