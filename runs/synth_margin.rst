Synthesis margin
================

The lone-lane runs showed that synthesis against the bare 1.176 ns clock
stops a few ps past its own estimate and trades the rest for area, which
the placed wires and the 5% late derate then overrun. The block's synthesis
now adds a setup uncertainty on ``core_clk`` after reading the SDC, for
synthesis only. The sign-off SDC keeps its 35 ps.

Choosing the margin
-------------------

The lone lane took 180 ps of extra margin at no cost in cells. In the block
the same margin is out of reach for paths outside the lanes, and the
synthesis tool then relaxes the whole clock, lanes included, and aims at
what it can reach. The result was slower everywhere. The margin therefore
has to stay below what the slowest non-lane paths can meet.

.. list-table::
   :header-rows: 1

   * - Extra margin (ps)
     - Estimate of the worst slack (ps)
     - Worst path by the estimate
     - Cells
   * - 0
     - +5
     - ingress skid to FIFO free count
     - 68,236
   * - 30
     - +2
     - AES lane round
     - 67,804
   * - 60
     - -187, clock relaxed
     - GHASH operand through the digit step into the operand
     - 68,435
   * - 110
     - -184, clock relaxed
     - AES lane round
     - 68,382
   * - 180
     - -249, clock relaxed
     - key expansion, round counter into the next round key
     - 67,714

The estimate is the synthesis tool's own, with wires, clock tree and port
buffers, against the tightened clock. The RTL was still changing between
these runs (11,158 to 11,168 registers). The 60 ps row was run on a frozen
copy of the sources, the others on the working tree of the moment.

The margin is set to 30 ps. The rows ``synth_margin_180``,
``synth_margin_60`` and ``place_margin_30`` of ``runs.csv`` are these runs. After placement the same netlist meets the
clock, where the first placement missed by 63 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bare clock (first placement)
     - 30 ps margin
   * - Worst setup slack after placement (ps)
     - -63.4
     - +10.3
   * - TNS (ps)
     - -1060.8
     - 0
   * - Design area after placement (um²)
     - 17,070
     - 17,076

The first placement also held the GHASH path that has since been fixed, so
the 73 ps are not all due to the margin.

Paths that cap the margin
-------------------------

Three paths outside the lanes fail a larger margin. They are the first
candidates if the block needs more room.

* GHASH: ``digit`` feeds 128 AND terms, a 32-term XOR tree and the fold
  into ``step_result``, which is chained into ``operand`` in the same cycle
  when a block is popped. Chaining from the registered ``accum`` one cycle
  later would take the digit step out of that path.
* Key expansion: ``round[0]`` selects the rotation of the last word, which
  then passes four S-boxes, the Rcon XOR and the four-word XOR chain into
  ``current``. Key expansion runs only while a key is installed, so a
  register after the S-boxes (one more cycle per round key) costs nothing
  on the data path.
* Scheduler: ``head_next`` into the key-set credit count ``ks_credit``.
