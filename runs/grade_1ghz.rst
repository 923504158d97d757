1 GHz grade: runs
=================

Release 1.3 is release 1.2's function with ``core_clk`` at 1.0 ns, built
anew from the ECO's patched copy of the sources into release 1.1's outline
and pins (``grades/1ghz.mk``, ``signoff/emory_ide_1ghz.toml``, folder
``build/1ghz``). This record gives each run that decided something, in
order. Times are at SS with 35 ps of setup uncertainty and 5% derates, hold
with 8 ps; "the flow" means the layout tool's own timing in the stage's log,
"sign-off" the sign-off command's. Every layout run used 8 threads, except
the first pinned-pin run, which used 4 and gave a byte-identical
``final.def`` and ``final.v`` to the run with 8.

Start from the trial
--------------------

The trial record (``runs/speed_trials.rst``) placed the RTL at 1.0 ns with
the pins that the 850 MHz floorplan script places for its own netlist. The
grade's first layout did the same with the patched sources (run
``grade_pins_anew``), and went to GDS with no change to the flow's stages
other than the Vt plan before the clock tree and SLVT in the later repairs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Pins placed anew
     - Pins copied from 1.1
   * - Synthesis, estimate
     - -208.6 ps, 66,857 cells
     - the same netlist
   * - Placement
     - -107.5 ps (counter SRAM to the status register)
     - -43.0 ps (holding buffer to ``pt_`` ports)
   * - Vt plan
     - +1.2 ps, two rounds, 867 SLVT (1.2%)
     - +2.4 ps, one round, 413 SLVT (0.6%)
   * - After the clock tree and its repair
     - +33.0 ps, hold FF +5.6 ps
     - +27.8 ps, hold FF +5.0 ps
   * - Repaired global routes
     - +64.9 ps, no overflow
     - +24.3 ps, no overflow
   * - Detailed routing
     - 0 markers
     - 0 markers (5 on M5 in the first try, below)
   * - After the timing ECO (flow)
     - +86.4 ps, hold FF +7.4 ps
     - +30.2 ps, hold FF +8.2 ps
   * - Sign-off
     - setup +82.9 ps, hold +7.4 ps, 59.5 mW; ``frozen`` FAIL
     - setup +30.9 ps, hold +8.0 ps, 58.3 mW; every check passes
   * - SLVT in the final layout
     - 18.0%
     - 5.5%

The run with pins placed anew failed ``frozen``: 348 pins moved and 316
changed their order along the edge, since the pin placer follows the new
netlist's connections. The floorplan now copies every pin from release
1.1's ``final.def`` (``PINS_FROM``). The first such run copied the shapes
but set every pin PLACED, where 1.1 has the 138 notch pins FIXED; the power
grid then ran five VSS straps on M5 up to 24 nm nearer the notch edge (to
99.024 um against 99.000 um in 1.1), and detailed routing left five M5
spacing markers between those straps and the wires to ``rx_data[93]``,
``[101]``, ``[109]``, ``[117]`` and ``[125]``. With the notch pins FIXED,
as in 1.1, the straps end where they did and routing is clean. The five
SRAMs stay at their 1.1 places (same origin and orientation, checked on the
final DEFs), and the 39 spare groups are placed as in 1.1, one at least in
every unit's region. No run called for a floorplan change.

The layout with 1.1's pins places better on the lanes (the worst lane path
-17.8 ps against -43.8 ps) but worse on the ``pt_`` outputs, and its repair
after routing ends with less setup margin, +30.9 ps against +82.9 ps, where
the first layout's repairs used far more SLVT (18.0% against 5.5%).

Vt mix
------

Cells without fill, decap and taps, counted on each stage's DEF of the
grade's layout (``make GRADE=1ghz grade-vt-units`` gives the final table).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Placement
     - 74,843
     - 21,091
     - 53,752
     - 0
   * - Vt plan
     - 74,843
     - 20,776
     - 53,654
     - 413 (0.6%)
   * - Clock tree and its repair
     - 75,054
     - 10,485
     - 58,354
     - 6,215 (8.3%)
   * - Routed, repaired on the global routes
     - 75,982
     - 12,201
     - 59,623
     - 4,158 (5.5%)
   * - Timing ECO and final
     - 76,096
     - 12,200
     - 59,738
     - 4,158 (5.5%)

The repair after the clock tree swapped 38,971 cells between Vts: it took
LVT cells off paths with slack (LVT fell by 10,291) and put SLVT on the
paths that missed. The repair on the global routes resized SLVT cells back
where the routed estimate left slack. The share is 5.5% against the
specification's 32% (``make check-vt`` on the final layout).

SLVT cells by unit, final layout (``scripts/vt_units.py``). Flat synthesis
names most gates anew, so a gate without a unit in its name counts for the
unit of the nearest named cell that it drives; 63,888 of the 76,096 cells
were counted so.

.. include:: grade_1ghz_vt_units.txt
   :literal:

The lanes hold the most SLVT for their size (8 to 12% of their cells, 41%
of all SLVT cells together); by count the scheduler, the ingress and GHASH
follow. The ports row counts the input and output buffers.
The layout picture ``runs/layout_1ghz.png`` shows SLVT cells in red, LVT in
blue, RVT in grey and the SRAMs in yellow.

The ready inputs
----------------

``err_ready`` and ``pt_ready`` fan out unregistered into the error queue,
the dropped-record counter and the output entries. The release 1.2 layout
left ``err_ready`` 313.6 ps at 1.0 ns, counting the 33 to 36 ps by which its
capture registers are clocked ahead of the budget's mean clock reference,
for a 402 ps path, and its hold repair had put two buffers (58 ps) on the
trunk from the pin.

In the grade's sign-off ``err_ready`` is the worst setup path of the block,
at +30.9 ps, into ``u_gate.queue[2][72]``. The budget's reference is the
mean arrival, 221.5 ps at SS; the capture register's clock arrives at
187.8 ps, 33.7 ps earlier, so the path has 1,000 - 590 - 35 - 33.7 - 24.3
(setup) = 317.0 ps inside the block and uses 286.2 ps of it: the input
buffer (41 ps, RVT), six gates that the repair had all made SLVT, an SLVT
inverter with a fan-out of 56, and three LVT and RVT gates into the flop. ``pt_ready``
closes at +142.5 ps. Hold at FF on ``err_ready`` is +30.0 ps and on
``pt_ready`` +26.6 ps, and no hold buffer sits on either trunk: the hold
repair of this layout found no miss there.

Of the four measures in order of likelihood, none beyond the flow's own
repairs was needed, and none was tried: the tree was not scheduled to clock
the capture registers later (the 33.7 ps offset stands), the hold repair
stayed off the trunk by itself, the queue and output entries were placed by
the placer as before, and SLVT on the path came from the repair after the
clock tree. The skid registers named in the trial record are not needed
for this grade.

Hold
----

The worst hold at FF in sign-off is +8.0 ps, on the scan hop from
``u_ghash.operand[21]`` to the scan input of ``u_ghash.operand[20]``
(shift and functional mode alike, since the hop is the scan input). Both
flops hang on the same leaf net behind GHASH's datapath clock gate, so no
skew between leaves is involved: the capture clock is 19.5 ps later than the
launch clock only by the early and late derates on the shared tree, and the
reconvergence credit gives back 18.8 ps of it. The margin is set by the
launching flop, which the repair made SLVT (``SDFHx1_ASAP7_75t_SL``,
25.0 ps from clock to QN at FF), on a hop with no gate between QN and SI,
against 8.4 ps of hold time and 8 ps of uncertainty. The next hops are in
lane 0 (+8.8 ps, also an SLVT launch on one leaf), the keystream FIFO
(+9.1 ps) and lane 3 (+9.3 ps).

Release 1.1's thinnest hold, +9.9 ps on scan hops inside lane 3, came from
skew between leaves of the lane's gated clock. In the grade's tree that cause
does not set the margin: its worst hop in lane 3 is +9.3 ps, and the four
worst hops are each within one leaf. So there was nothing to fix in the tree,
and no hold buffer was added for them. What SLVT costs is visible: an SLVT
launching flop on a direct scan hop leaves 8 to 9 ps, since SLVT shortens its
clock-to-output as it does a logic path's. Keeping the flops of direct hops out of the swaps, or
stitching the chains so that no hop is direct, would widen it; neither was
done, since hold is met at both corners.

The clock tree has 347 leaf nets on ``core_clk``, with 196.8 to 213.0 ps of
insertion at SS as the tree builder estimates it (16.2 ps of skew, 60.2 ps
of slew at the worst register), and 5 buffers on ``fab_clk``.

Sign-off of the grade
---------------------

``signoff run signoff/emory_ide_1ghz.toml`` on the layout above, from the
working folder at commit 9a50493 (run ``grade_signoff_try``: every check
passed but ``record``, which needs the grade's rows), then once with
``--record`` at commit 0d22e5c (run ``grade_record``, into
``build/signoff/emory_ide_1ghz``): SIGNOFF PASS, 29 checks passed, and the
18 figures written to ``runs/signoff.csv``, each equal to the first run's.
Coverage was 98.2% of lines and 97.5% of branches, and 29 of 30 mutants and
20 of 20 in control were caught (survivor 14, as at 850 MHz). The own checks
passed on the same layout (``make GRADE=1ghz own-checks`` with the abstract
check run apart, 7 min): scan shift through all eight chains, Vt share,
utilization (61.3% of the core L), the four-state reset check, the
floorplan and scan check on the placement (33 passed), equivalence of the
final netlist with the patched RTL, the four crossing runs at exactly 2.5 ns
(4 passed) and the abstract check. Excerpt of the run:
``runs/grade_1ghz_signoff.txt``. The figures below are those of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1 GHz grade
     - 850 MHz grade (release 1.2 run)
   * - Setup, SS, func (worst path)
     - +30.9 ps (``err_ready`` into the error queue)
     - +65.4 ps (lane 3 round)
   * - Setup, SS, shift
     - +248.9 ps (crossing, 1 ns bound)
     - +238.2 ps
   * - Hold, FF
     - +8.0 ps (GHASH scan hop)
     - +9.9 ps (lane 3 scan hop)
   * - Worst lane path, SS
     - +40.8 ps (lane 3)
     - +65.4 ps
   * - Static IR drop, VDD and VSS
     - 2.04% and 1.96%
     - 1.71%
   * - Power, workload, TT
     - 58.3 mW
     - 49.6 mW
   * - Cell area
     - 10,987 um2
     - 10,992 um2
   * - Wire length
     - 591,720 um
     - 605,309 um
   * - SLVT share
     - 5.5%
     - 0%

Power
-----

Sign-off's power figure counts the cells with the workload's activity at TT
and adds the SRAM estimates of the limits (3.6 mW for each 256x128 and
1.2 mW for the 128x64 at 1 GHz; 3 mW and 1 mW at 850 MHz). The split below
is ``scripts/power_split.py`` on the per-instance table of each run's power
check; the clock tree's share is 5.03 mW at 1 GHz and 4.43 mW at 850 MHz.

.. include:: grade_1ghz_power.txt
   :literal:

Leakage at TT is small at either grade: 0.073 mW of the cells at 1 GHz,
0.053 mW of it in the 4,158 SLVT cells (the 850 MHz layout's LVT and RVT
cells leak 0.022 mW). The cells' internal and switching power rose from
24.5 to 28.4 mW, a factor of 1.16, a little under the clock ratio of 1.176,
and the SRAMs' estimates from 13 to 15.6 mW. The workload run paces the link in core cycles, so at 1.0 ns it
offers 37.6 Gb/s where the Gen4 x2 link gives 32 (``tb/pending``): GHASH is
the bottleneck in that run, and its activity is that of a block running as
fast as GHASH allows.
