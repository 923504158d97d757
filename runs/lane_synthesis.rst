Lone-lane synthesis
===================

One ``aes_lane`` was synthesized alone to measure its size and round delay
before ``LANES`` and the outline are set (design review finding R4). A lane
with the composite-field S-box takes about 3,700 cells and 520 um². Its
round fits the 1.176 ns clock with 189 ps of slack before placement when
synthesis is given 180 ps of extra setup margin. Against the bare clock,
synthesis trades the slack back for area and ends slightly negative, so you
should keep such a margin in the block's synthesis too.

Setup
-----

Synthesis ran on the lane alone from a scratch script with four threads,
reading the SS Liberty (0.63 V, 100 C) of the LVT and RVT libraries. Weak
cells (``*xp*``, ``*x1p*``) and scan flops were not used. The block's
synthesis script was not used for these runs.

The lane's constraints match the block's ``core_clk``. Timing was then read
with OpenSTA on the netlist without wires, with the same constraints and a
late derate of 5%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Clock period
     - 1176 ps
   * - Setup uncertainty
     - 35 ps (215 ps in synthesis for the chosen run)
   * - Input and output delay
     - 100 ps, output load 5 fF
   * - Derate in timing
     - 1.05 late, 0.95 early
   * - Wires
     - none (slack before placement)

Results
-------

Every row uses the RTL as committed unless it names a variant. The slack
is the worst setup slack at 1176 ps and 35 ps uncertainty, whatever target
synthesis was given.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 10 10 12

   * - Run
     - Synthesis target
     - Cells
     - Area (um²)
     - Slack (ps)
     - Vt
   * - First lane, mux after MixColumns
     - 1176 ps
     - 3,863
     - 536.8
     - -3.2
     - LVT, RVT
   * - Committed lane
     - 1176 ps
     - 3,695
     - 521.4
     - -7.4
     - LVT, RVT
   * - Committed lane
     - 1000 ps
     - 3,702
     - 522.5
     - 172.8
     - LVT, RVT
   * - Committed lane (chosen)
     - 1176 ps, 215 ps uncertainty
     - 3,676
     - 521.8
     - 188.9
     - LVT, RVT
   * - Committed lane
     - 900 ps
     - 3,748
     - 533.0
     - 276.8
     - LVT, RVT
   * - First lane, mux after MixColumns
     - 900 ps
     - 4,036
     - 558.9
     - 281.1
     - LVT, RVT
   * - Committed lane
     - 800 ps
     - 3,928
     - 571.9
     - 364.5
     - LVT, RVT
   * - Committed lane
     - 900 ps
     - 3,913
     - 569.3
     - 79.0
     - RVT
   * - Committed lane
     - 900 ps
     - 3,752
     - 517.6
     - 285.7
     - LVT, RVT, SLVT
   * - Table S-box
     - 1176 ps
     - 6,390
     - 683.8
     - 148.2
     - LVT, RVT
   * - Table S-box
     - 900 ps
     - 6,669
     - 705.8
     - 327.4
     - LVT, RVT

Every lane holds 389 registers (state, round key and block, 128 bits each,
plus ``active_q`` and ``step_q``) and two clock gates. One S-box synthesized
alone takes 129 cells (16.3 um²) at a relaxed target and 150 cells
(19.8 um²) at the tightest. Synthesis estimates its input-to-output delay at
about 580 ps with wires at best, which is half the cycle.

Worst path of the chosen run, from a state bit through the S-box, the
column sum and the key addition into the next state bit (times in ps):

.. code-block:: text

   Fanout  Cap  Slew  Delay   Time   Description
        3  1.9  35.7   60.9   60.9 v state[58]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
        2  5.4  81.9   54.0  114.9 ^ _3609_/Y (INVx1_ASAP7_75t_R)
        4  1.9  31.6   45.9  160.9 ^ _4687_/Y (AO22x1_ASAP7_75t_L)
   ...
        5  3.3  24.8   29.3  608.5 ^ _4816_/Y (OR2x2_ASAP7_75t_L)
        1  0.9  19.6   30.4  638.8 ^ _4817_/Y (AO32x1_ASAP7_75t_L)
        1  0.9  16.1   56.3  695.1 v _4819_/Y (XNOR2x2_ASAP7_75t_R)
        3  2.2  20.7   43.6  738.8 ^ _4820_/Y (XOR2x2_ASAP7_75t_L)
        5  3.2  22.9   49.4  788.2 v _5004_/Y (XNOR2x2_ASAP7_75t_L)
        5  2.3  21.4   40.6  828.8 ^ _5388_/Y (XNOR2x2_ASAP7_75t_L)
        4  1.7  19.4   15.8  844.6 v _5389_/Y (INVx1_ASAP7_75t_L)
        1  0.9  24.7   51.6  896.2 v _5493_/Y (AO221x1_ASAP7_75t_R)
        1  0.5  11.6   40.0  936.3 ^ _5495_/Y (XOR2x2_ASAP7_75t_L)
                    0.0  936.3 ^ state[55]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                        1141.0   clock edge less uncertainty
                         -15.8   library setup time
                         188.9   slack (MET)

The path has 23 cells. An XOR2 costs 30 to 57 ps at this corner, so each
gate level removed from the round is worth about 45 ps.

What changed
------------

In the first lane, the step 0 mux and the key addition followed the full
MixColumns sum, so five to six levels came after the S-box outputs. The
column sum is now written as byte r plus a term that only the MixColumns
enable masks. Byte r, the round key and the step 0 mux settle while the
term is summed, and only an AND and an XOR follow it. Step 15 no longer
needs a hold mux because it is folded into the state's clock-gate enable.
At a 900 ps target both forms reach about the same slack, but the new one
needs 288 fewer cells.

The second finding is about the constraint, not the logic. At a 1176 ps
target synthesis stops once its own estimate of the layout meets the clock
(4 to 5 ps to spare) and recovers area, which leaves -3 to -7 ps once the
5% derate is applied. A tighter target costs little: 215 ps of setup
uncertainty in synthesis gives 189 ps of slack with 19 fewer cells than the
bare run, and a 900 ps target gives 277 ps for 53 more cells.

A table S-box is faster (327 ps of slack at the same 900 ps target) but
adds 2,700 to 2,900 cells a lane, about 175 cells an S-box. Across the
block's 68 S-boxes that is about 12,000 cells, so the composite field
stays.

SLVT cells added 9 ps of slack at a 900 ps target, which is within the
noise of synthesis, so the round needs no SLVT budget at this size. RVT
alone leaves only 79 ps, so LVT is needed on the round.

Open points
-----------

The S-box, as written, is 20 two-input levels deep: 3 for the input forms,
1 AND, 4 for the norm, 5 for the GF(2^4) inverse, 2 for its forms, 1 AND
and 4 for the output map. Synthesis flattens it into about 14 of the 23 cells
on the path, but a shallower circuit (for example, one with the inverse's forms
written directly from the norm) has not been tried.

Wires, clock skew and the placement of the broadcast register are not in
these figures. The block's synthesis uses the bare 1176 ps clock, where
this lane ends at -7 ps before placement, so a synthesis margin must be
decided for the block. The gate-level netlists of the chosen run and of the
900 ps, 1000 ps and bare 1176 ps runs passed the lane testbench in the simulator with the kit's
cell models, without timing. No equivalence check was run.
