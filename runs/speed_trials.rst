Trial placements of a faster grade
==================================

These runs place the RTL of release 1.2's layout (rtl/ as committed, the
1.1 netlist's function; the ECO's one-flop change does not touch timing) at
core periods below 1.176 ns, to find how fast the block goes as it stands.
``fab_clk``, the shift clocks, the uncertainties (35 ps setup), the 5% OCV
derates and every port budget keep their absolute values. Only
``core_clk``'s period changes. Each run is judged at SS on the placement,
with scan flops stitched, the clock gates in place and ideal clocks, as
``make place`` reports the 850 MHz block. No run was routed.

Set-up
------

``grades/fast.mk`` holds the grade's settings. ``make GRADE=fast
TRIAL=pNNNN place`` synthesizes and places at NNNN ps in
``build/fast/pNNNN``, and every stage's content stamp includes the grade's
settings. The func SDC takes the period from ``CORE_PERIOD_PS`` (1176 when
unset), and synthesis and layout take their Vts from ``CELL_VTS`` (LVT and
RVT when unset). The trials keep the 850 MHz block's synthesis settings,
including its 30 ps margin on ``core_clk``.

``make vt-plan`` is the Vt plan. It reads the SLVT views into the placed
database and swaps every cell on the worst path to each failing endpoint to
its SLVT twin, times again and repeats, for at most eight rounds and up to
the specification's 32% of cells. Cells keep their size and place, so the
SLVT share is what the paths need. ``make groups`` and ``make groups-vt``
report each path group of ``flow/path_groups.tcl`` before and after the
swaps, and ``make vt-picture`` draws the placement with cells coloured by
Vt.

The 850 MHz build is unchanged by this set-up. A rebuild of the 850 MHz
flow and the ECO in the working folder at commit 2953c09 gave a synthesized
netlist, ``3_place.def``, ``final.def`` and ``final.v`` byte-identical to
those of the release 1.2 sign-off run (MD5 31b55e46, 9d4a0f25, ce264af5 and
35b67b56), and the ECO's ``final.def`` and ``final.v`` likewise (00e3b4c4
and f64b27a1). The GDS files differ only in their time stamps, and
KLayout's layout compare found both pairs equal. The ECO script checked
every pin of the 1.1 cone on the rebuilt database and found the same
slacks (reset_seen/D 981.7 ps before, 960.0 ps after). The sign-off run
from an empty build folder at commit f5c49de (speed_bench_hold.rst) rebuilt
the same four files byte for byte again.

Every trial below was run once more from an empty ``build/fast`` at commit
f5c49de, and each ``3_vt.def`` came out byte-identical to the first run's.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Synthesis note
     - Estimated miss (ps)
     - Latest path by the estimate
     - Cells
   * - 1.0
     - clock missed, aimed at
     - 107
     - GHASH digit into the operand
     - 66,685
   * - 0.95
     - clock missed, aimed at
     - 21
     - ``ae_enable`` output
     - 66,801
   * - 0.925
     - clock out of reach, relaxed
     - 232
     - lane 1 round
     - 66,517
   * - 0.9
     - clock out of reach, relaxed
     - 273
     - ingress skid into the FIFO's free count
     - 66,148
   * - 0.9, SLVT in synthesis
     - clock out of reach, relaxed
     - 259
     - GHASH operand
     - 66,375
   * - 0.85
     - clock out of reach, relaxed
     - 310
     - GHASH digit into the operand
     - 66,115

The miss includes the 30 ps margin. At 1.0 and 0.95 ns synthesis aims every
path at the clock, so no group relaxes the others. At 0.9 ns and below the
clock is out of reach and synthesis relaxes it as a whole, lanes included,
as it did at 850 MHz with a 60 ps margin (synth_margin.rst). Without the
margin, 1.0 ns was missed by 68 ps (lanes), and with 60 ps by 115 ps, so
the margin moves the estimate less than its own size. Relief on the port
groups and the ingress FIFO's free count (``SYNTH_RELIEF``, 100 to 200 ps)
did not keep 0.9 ns from relaxing, and neither did SLVT in synthesis
(trial p900s): the lanes and the GHASH operand themselves miss 0.9 ns by
more than synthesis takes as in reach. At 0.925 ns the lanes do. SLVT in
synthesis at 1.0 ns (5,046 SLVT cells) gave a worse estimate, a miss of
141 ps, and was not placed.

Placements
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Period (ns)
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - SLVT cells
     - Placed cells
     - Worst group
   * - p1000 plain retarget
     - 1.0
     - -99.6
     - -4,078.6
     - 197
     - 0
     - 75,285
     - lane 0
   * - p1000 Vt plan
     - 1.0
     - +0.5
     - 0
     - 0
     - 1,878 (2.5%)
     - 75,285
     - lane 3
   * - p950 plain retarget
     - 0.95
     - -158.5
     - -13,639.1
     - 452
     - 0
     - 74,768
     - lane 2
   * - p950 Vt plan
     - 0.95
     - +0.7
     - 0
     - 0
     - 2,802 (3.7%)
     - 74,768
     - lane 3
   * - p925 plain retarget
     - 0.925
     - -268.7
     - -72,595.6
     -
     - 0
     - 75,530
     - lanes
   * - p925 Vt plan
     - 0.925
     - -54.6
     - -354.0
     - 11
     - 9,281 (12.3%)
     - 75,530
     - lane 3
   * - p900 plain retarget
     - 0.9
     - -377.1
     - -144,253.0
     - 1,536
     - 0
     - 75,130
     - lane 1
   * - p900 Vt plan
     - 0.9
     - -94.4
     - -3,059.4
     - 205
     - 12,489 (16.6%)
     - 75,130
     - lane 1
   * - p900s Vt plan, SLVT in synthesis
     - 0.9
     - -99.2
     - -6,669.3
     - 352
     - 17,228 (22.6%)
     - 76,086
     - counters
   * - p850 Vt plan
     - 0.85
     - -80.4
     - -14,823.1
     - 355
     - 16,427 (21.6%)
     - 75,886
     - lanes

Placed cells exclude taps and count the spare groups. The SLVT share is the
project's own check (``scripts/check_vt.tcl`` on ``3_vt.odb``: 2.5%, 3.7%,
12.3%, 16.6% and 22.6%, each passing the 32% limit). The Vt plan stops after
eight rounds; at 0.925 ns it was still finding cells to swap (24 in the
last round). An independent timing of both 1.0 ns
placements in OpenROAD from their DEFs gave -94.8 ps (retarget) and met
(Vt plan), against -99.6 ps and +0.5 ps in the flow. The worst hold at SS
on the placement was +23.5 ps at 1.0 ns; hold is repaired after the clock
tree and was not judged here. Design area after placement is 17,046 um²
at 1.0 ns against 17,076 um² at 850 MHz.

Path groups
-----------

Worst slack and TNS in ps at SS, func mode, from ``make groups`` and
``make groups-vt``. The shift mode does not change with ``core_clk``'s
functional period.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 retarget
     - 1.0 Vt plan
     - 0.95 retarget
     - 0.95 Vt plan
     - 0.9 retarget
     - 0.9 Vt plan
   * - lane0
     - -99.6 / -1,682
     - +3.3
     - -131.0 / -1,006
     - +7.4
     - -241.7 / -24,631
     - +1.8
   * - lane1
     - -83.3 / -207
     - +7.8
     - -68.9 / -336
     - +1.4
     - -377.1 / -25,992
     - -94.4 / -218
   * - lane2
     - -93.4 / -426
     - +3.7
     - -158.5 / -608
     - +0.9
     - -241.2 / -25,280
     - -22.2 / -185
   * - lane3
     - -94.0 / -332
     - +0.5
     - -106.4 / -488
     - +0.7
     - -213.3 / -22,502
     - -14.6 / -75
   * - key_expansion
     - -41.9 / -341
     - +3.6
     - -93.9 / -144
     - +10.4
     - -151.3 / -9,295
     - +2.2
   * - ghash_operand
     - -41.7 / -42
     - +6.2
     - -18.3 / -18
     - +11.4
     - -60.3 / -371
     - +1.4
   * - ghash
     - -5.3 / -5
     - +19.0
     - +34.7
     - +79.5
     - -6.4 / -6
     - +4.4
   * - scheduler
     - -26.4 / -298
     - +5.1
     - -5.0 / -39
     - +17.4
     - -89.5 / -5,115
     - +17.1
   * - ingress
     - -26.7 / -61
     - +30.3
     - -34.4 / -114
     - +15.9
     - -174.3 / -746
     - -4.0 / -4
   * - holding
     - -7.4 / -11
     - +34.9
     - +13.7
     - +13.7
     - -49.8 / -465
     - +2.3
   * - counters
     - +28.1
     - +28.1
     - +53.6
     - +53.6
     - -32.6 / -172
     - +84.2
   * - ctr_ram_to_status
     - -57.3 / -289
     - +96.9
     - +20.0
     - +20.0
     - -118.6 / -1,044
     - +27.3
   * - ctr_ram_to_ghash
     - +5.0
     - +5.0
     - -18.0 / -426
     - +66.8
     - -30.9 / -806
     - +44.7
   * - ctr_ram_to_holding
     - +12.5
     - +60.7
     - -12.3 / -85
     - +62.2
     - -92.5 / -754
     - +16.7
   * - ctr_ram_to_ingress
     - +108.1
     - +108.1
     - +53.4
     - +86.1
     - +26.3
     - +50.5
   * - ctr_ram_to_scheduler
     - +96.7
     - +117.6
     - +5.2
     - +68.4
     - -23.4 / -57
     - +84.5
   * - err_ready
     - -18.2 / -287
     - +16.6
     - -83.6 / -9,564
     - +3.0
     - -118.7 / -22,247
     - -27.3 / -2,578
   * - pt_ready
     - +30.1
     - +30.1
     - -28.2 / -595
     - +30.9
     - -52.8 / -3,871
     - +15.3
   * - scan_ports
     - -50.9 / -97
     - +24.3
     - -73.9 / -216
     - +56.0
     - -112.1 / -573
     - +3.7
   * - rx_inputs
     - +55.7
     - +55.7
     - +48.3
     - +48.4
     - -18.7 / -444
     - +44.5
   * - gate_report
     - +71.1
     - +86.2
     - +90.1
     - +136.0
     - +29.3
     - +97.3
   * - ae_err_outputs
     - +114.1
     - +114.1
     - +120.6
     - +120.6
     - +40.8
     - +40.8

Every other group (core registers, both crossings, reset bounds, recovery,
the key and holding SRAM reads, ``rx_`` and ``pt_`` outputs, the AHB ports
and the fab side) keeps more than 100 ps at every period tried. The groups
of ``flow/path_groups.tcl`` hold every timed endpoint exactly once; the
report stops otherwise.

The three periods place the same floorplan, and the cells spread alike
(pictures below). The placement varies from run to run, so groups off the
critical lanes move by tens of ps between periods (``ctr_ram_to_status``
-57.3 ps at 1.0 ns, +20.0 ps at 0.95 ns). The group reports were run with
``flow/path_groups.tcl`` as committed with this record.

.. figure:: trial_vt_p1000.png

   1.0 ns after the Vt plan: SLVT red, LVT blue, RVT grey, SRAMs yellow.
   The SLVT cells lie mostly along the south edge, where the lane
   registers are placed (their mean is 36 um from it). Synthesis names its
   logic cells without their unit, so the share of each unit is not
   counted.

.. figure:: trial_vt_p950.png

   0.95 ns after the Vt plan.

.. figure:: trial_vt_p900.png

   0.9 ns after the Vt plan, with a relaxed netlist: SLVT spreads over the
   lanes and still misses by 94 ps.

Fastest period
--------------

1.0 ns places met with the Vt plan, on 2.5% SLVT, and so does 0.95 ns, on
3.7%. Neither needs a floorplan change: the budget finds no group limited
by wire or distance. Congestion was not judged, since no trial was
globally routed. 0.9 ns does not place within
5% of its period: synthesis relaxes the clock there, and the Vt plan stops
at -94.4 ps (10.5%) on 16.6% SLVT, with lane 1 and ``err_ready`` failing.
With SLVT in synthesis too it stops at -99.2 ps on 22.6%. At 0.925 ns
synthesis relaxes as well, and the Vt plan ends at -54.6 ps (5.9%) on 12.3%
SLVT, with only the lanes failing. The fastest period that the RTL places
within about 5% is therefore 0.95 ns, and the faster grade's 1.0 ns needs
no RTL change at placement.

The placed margins at 1.0 ns are thin (+0.5 ps on lane 3, +3.6 ps on the key
expansion, +5.1 ps on the scheduler, +6.2 ps on the GHASH operand). At
850 MHz the same flow went from +2.3 ps placed to +65.4 ps at sign-off,
after timing repair on the clock tree. Hold at FF gets thinner with SLVT
(faster launch cells); at 850 MHz it was the smallest margin (+9.9 ps).

What 1 GHz would need
---------------------

No RTL change is needed for 1.0 ns to place. Each change below is a
candidate if routing or hold at 1.0 ns takes more than the placed margins,
or to give back the SLVT. The path figures come from the release 1.2
sign-off run as ``speed_budget.rst`` reports them. The gains are estimates
from those paths, and none of the changes was built.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Change
     - Group served
     - Expected gain
     - Cost
   * - GHASH operand from the registered accumulator
     - ``ghash_operand``
     - The operand's worst path (15 stages, 955 ps of cells) runs through
       the digit step into the operand. From ``accum`` it is a register and
       an XOR. GHASH is then bound by the accumulator's own path
       (``ghash``, 13 stages, -17.9 ps projected at 1.0 ns against -43.6 ps),
       so GHASH gains about 26 ps
     - The next block's operand waits a cycle for the register, so GHASH
       takes 5 cycles a block unless the first digit step is made to
       overlap it. The rate goal of 4 cycles a block then needs that second
       change. GHASH unit test and rate figures change
   * - A register after the key-expansion S-boxes
     - ``key_expansion``
     - The worst path (25 stages, 1,040 ps of cells) is split after the
       four S-boxes, which are about half its depth, so some 400 ps
     - Each of the 13 round keys that pass an S-box takes a cycle more,
       so the install grows from 37 to about 50 cycles, and 128 flops more
       with their scan. The held testbench's preset sweep takes the 37
       cycles from the RTL (``tb/pending``), so it must change with it
   * - Skid registers on ``err_ready`` and ``pt_ready``
     - ``err_ready``, ``pt_ready``
     - The port's share (410 ps for ``err_ready``, 530 ps for
       ``pt_ready`` at 1.0 ns) then ends at one flop, so the groups lose
       their port bound: ``err_ready`` is projected at -88.4 ps with 308
       failing ends at 1.0 ns, the one group that no Vt swap closes there
     - A ready takes effect a cycle later. The skids hold one 96-bit
       record and one plaintext beat (128 data bits and 12 of sideband),
       about 240 flops with their muxes. The backpressure and records runs'
       expected timing changes
   * - Two-stage lane round, two blocks interleaved per lane
     - ``lane0`` to ``lane3``
     - The round's worst path (23 to 25 stages, 1,017 to 1,042 ps of cells)
       is cut in two, so about 450 ps on every lane
     - A second 128-bit state register and the round control in each lane,
       about 600 flops and 2,000 cells for four lanes. Interleaving two
       blocks keeps one block every 16 cycles a lane, but a lone block takes
       twice as many cycles, so E(J0) and the verdict latency grow. Lane
       and scheduler unit tests, the latency figures and the gating check
       change
