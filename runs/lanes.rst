Lane count
==========

``LANES`` is to be the lane count whose block comes nearest 51,000 cells.
The block was synthesized with four lanes (the committed value) and once
with five, from a scratch copy of the top with the parameter changed. Both
runs used the same RTL and the same synthesis script, with 30 ps of setup
margin on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area, SRAMs included (um²)
     - Estimate of the worst slack (ps)
   * - 4
     - 66,873
     - 11,180
     - 15,266
     - +9
   * - 5
     - 73,904
     - 11,909
     - 16,293
     - +27

Four lanes come nearer 51,000 cells, so ``LANES`` stays 4. Both counts are
well above 51,000. A lane adds about 7,000 cells and 729 registers to the
block, against 3,700 cells and 389 registers for a lane synthesized alone.
The logic outside the lane that grows with the lane count therefore costs
about as much as the lane. Where it lies was not traced.

Five lanes were not placed. The five-lane run is ``synth_lanes_5`` in
``runs.csv``.
