1 GHz low-power grade: runs
===========================

Release 1.4 is the 1 GHz grade with clock gates from register enables
(``grades/1ghz_lp.mk``, ``signoff/emory_ide_1ghz_lp.toml``, folder
``build/1ghz_lp``). Its goal is the 850 MHz grade's power, ``power_mw`` at
most 50.0 on the workload at TT, against 58.3 mW for release 1.3. This record
gives each run that decided something, in order, failed ones too. Timing is
at SS with 35 ps of setup uncertainty and 5% derates, hold with 8 ps. "The
flow" means the layout tool's own timing in the stage's log, "sign-off" the
sign-off command's. Every layout run used 8 threads unless a row says 4 or 6.

Gating trial (run ``lp_gating``)
--------------------------------

Synthesis turned register enables into ``ICGx2_ASAP7_75t_R`` gates with 8 to
32 bits behind one gate and none behind the RTL's nine gates. The bounds come
from the tree: release 1.3's tree has 347 leaf nets for about 9,100 free
registers, 26 a leaf, so a gate of up to 32 bits takes the place of a leaf
buffer. Below 8 bits a gate costs about as much as the multiplexers it
saves. The gates were chosen from the netlist's enables alone: no activity
was given to synthesis. Excluded by name were the error queue and its
counters (``err_ready``), the AHB registers and the fab reset synchronizer
(``fab_clk``). Synthesis kept the multiplexers of the core registers by
itself, since their enables lie under the crossing's ``set_max_delay``.

::

    synth: clock gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -max_bits 32 -not_behind_gates -except {...}
    SEQ-011 module emory_ide: 266 clock gates for 7470 bits, of which 0 keep a multiplexer;
            no gate for 43 bits in small sets and 0 with a late or untimed enable

.. list-table:: Registers by gating (synthesis register record)
   :header-rows: 1

   * - Group
     - Bits
     - Gate
   * - Behind inserted gates
     - 7,470
     - 266 gates, 8 to 32 bits each
   * - Behind the RTL's lane and GHASH gates
     - 1,840
     - the 9 gates of release 1.3, nothing inserted behind them
   * - Error queue, dropped count, overflow (``err_ready``)
     - 317
     - excluded by name
   * - AHB registers and fab reset synchronizer (``fab_clk``)
     - 99
     - excluded by name
   * - Core registers (``caddr`` and ``cwrite`` decode)
     - 548
     - kept by synthesis: enables under ``set_max_delay``
   * - No enable, or fewer than 8 bits on one enable
     - 730
     - none (``u_sched.in_flight`` 180, ``u_sched.round_key`` 128, ...)

All 266 inserted gates take ``core_clk`` itself at their clock input, so
none stands behind the RTL's gates. The netlist fell from 66,857 to 56,512 cells, since each gate replaces up to
32 enable multiplexers. The scan stage tied every inserted gate's ``SE`` to
``scan_en`` (``scan: 266 clock gates take scan_en as test enable``), and the
tree script followed the clock through the gates. Placement to GDS took
4 min 16 s. The first floorplan placed 35 spare groups, since the spare
share follows the cell area; the grade now asks for 39
(``SPARE_MIN_GROUPS``), one at least in every unit's region.

.. list-table:: Stages, release 1.3 against the gated build
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - 1.3 (``grade_layout``)
     - 1.4 (``lp_gating``)
   * - Synthesis, estimate
     - missed by 19 ps, 66,857 cells
     - missed by 87 ps, 56,512 cells
   * - Placement, worst group
     - -43.0 ps (holding buffer to ``pt_``)
     - -88.6 ps (lane 2)
   * - Vt plan
     - +2.4 ps, 413 SLVT (0.6%)
     - +1.9 ps, 3,832 SLVT (6.1%)
   * - Clock tree
     - 450 buffers, +27.8 ps, hold FF +5.0 ps, 833 hold buffers
     - 684 buffers, +28.4 ps, hold FF +5.7 ps, 2,268 hold buffers
   * - Repaired global routes
     - +24.3 ps, no overflow
     - +24.9 ps, no overflow
   * - After the timing ECO (flow)
     - +30.2 ps, hold FF +8.2 ps
     - +25.4 ps, hold FF +9.4 ps, 0 markers
   * - Sign-off
     - +30.9 ps, hold +8.0 ps, 58.26 mW
     - +34.4 ps, hold +8.5 ps, 49.59 mW

``signoff run --only power`` on this layout (run ``lp_power_trial``, 8.5 min
with the workload's simulation) gave 49.593 mW, under the goal by 0.41 mW.
The whole sign-off (run ``lp_signoff_try``) passed every check but the
record, which the new configuration did not yet have, and every own check
passed. The record run (``lp_record``, at commit ``4d19207``, its record
committed in ``3e37c31``) gave SIGNOFF PASS with the same figures.

Resets
------

None of the 7,470 registers behind the inserted gates has a reset. Every
register that an ``if (rst)`` branch of the RTL assigns is either ungated
or, in one case, only shares its name with a gated register of another unit
(``u_gate.u_status.current`` is ungated, ``u_sched.u_key_expand.current``
gated); this was read from the synthesis register record against the RTL.
The synchronised resets therefore reach their registers through free
branches and the data inputs, as at 1.3. Sign-off's gate-level bench
(``gatesim``, four start states) and the four-state reset check on the final
netlist, with every register and gate latch starting unknown, passed.

Where the power went
--------------------

``scripts/power_split.py`` splits sign-off's instance table by kind
(``runs/grade_1ghz_lp_power.txt``). The SRAM row adds sign-off's estimates
(15.6 mW) to the views' own figure.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - Kind
     - 1.3
     - 1.4
     - Change
   * - Registers (11,082)
     - 13.494
     - 5.756
     - -7.74
   * - Clock gates
     - 0.092 (9)
     - 0.419 (275)
     - +0.33
   * - Clock tree
     - 4.939 (460 cells)
     - 3.333 (698 cells)
     - -1.61
   * - Other logic
     - 9.964
     - 10.305
     - +0.34
   * - SRAMs
     - 29.770
     - 29.780
     - 0.01
   * - Total
     - 58.259
     - 49.593
     - -8.67
   * - of which leakage
     - 0.717
     - 0.770
     - +0.05

On the workload the inserted gates are closed 96% of the cycles, weighted by
their bits (83.2% over all 9,310 gated bits, with the RTL's gates at 31%).
The largest inserted gates, 32 bits each on the key schedule FIFO's
entries (``u_sched.u_ks_fifo.entry``), are closed 98.0% of the time. The registers' power fell by 7.7 mW, close to the plan's
7.0 to 7.8 mW. The tree fell by 1.6 mW, less than the plan's 1.9 to 2.1 mW,
because the tree builder put 234 more buffers behind the gates. Other logic
rose by 0.34 mW: 3,832 SLVT cells after the Vt plan in place of 413, and
4,847 hold buffers in place of 1,916 (0.19 mW against 0.13 mW).

Attempts beyond the gates
-------------------------

Each was judged after the clock tree with ``make power-estimate``, the
layout tool's power report with the activity of the ``lp_power_trial`` run
(34.2 mW for the cells and the SRAM views of ``lp_gating``, 15.6 mW of SRAM
estimates on top).

1. **Power recovery after the tree** (run ``lp_recover``). ``repair_timing
   -recover_power 100`` after the tree's setup and hold repair changed no
   cell. The tree stage's own setup repair had already resized 27,199 cells
   (5,378 down and 18,526 to another Vt) while it kept 10 ps of margin. Not
   adopted: it would have left an option in the script that does nothing.
2. **Gates moved to their registers** (runs ``lp_gates_at_tree`` and
   ``lp_gates_at_registers``). Before the tree the placer left the gates
   35.1 um from the centre of their registers on average, drawn toward their
   enable logic; the tree builder then moves them, to 4.5 um in the final
   layout. Moving them at the start of the tree stage cut the estimated skew
   from 56.4 to 42.7 ps and the latest gated branch from +36.9 to +18.7 ps
   against the free mean, but the enables, which are timed against the
   gate's earlier clock, lost setup: +7.7 ps after the tree against +28.4.
   Moved at placement, ahead of the Vt plan, they left +5.5 ps, and the
   estimate rose from 34.2 to 34.5 mW. Not adopted.
3. **Write-back count kept with its multiplexers** (run ``lp_nowb``). The
   64-bit ``u_ingress.u_ctr.wb_count`` sets the estimate's latest path, and
   gated it moved the estimate's miss from 19 to 87 ps; the lanes then
   placed at -88.6 ps in place of -17.8. Excluded, the miss was 18 ps, the
   Vt plan needed 828 SLVT cells in place of 3,832, the tree had 499 cells
   and sign-off's power check on the routed trial gave 49.32 mW, 0.27 mW
   less. Global routing after placement, however, overflowed by one track
   on one M2 edge at the notch corner (98.6, 99.2 um), inside the capacity
   held back for detailed routing (``GRT-9010 ... all have free tracks``).
   The route stage stops on any overflow, so the trial was routed with a
   copy of the script that goes on. Not adopted: the gain did not justify a
   layout that the flow's own rule stops.

The goal was met with the first build, so the release is ``lp_gating``
as built.

Clock tree
----------

``make clock-report`` (``flow/clock_report.tcl``) gives the arrival of
``core_clk`` at SS from the sign-off SPEF, free and gated sinks apart
(``runs/grade_1ghz_lp_clock.txt``). It agrees with sign-off's mean arrival
within 0.04 ps on the 1.3 tree.

.. list-table:: core_clk at SS, ps
   :header-rows: 1

   * - Sinks
     - 1.3 mean
     - 1.3 skew
     - 1.4 mean
     - 1.4 skew
   * - All registers
     - 204.2
     - 16.4
     - 220.7
     - 33.7
   * - Free registers
     - 204.3 (9,065)
     - 16.4
     - 218.0 (1,595)
     - 17.9
   * - Behind the RTL's gates
     - 203.9 (1,840)
     - 11.5
     - 219.7 (1,840)
     - 18.5
   * - Behind inserted gates
     - none
     -
     - 221.6 (7,470)
     - 33.7
   * - SRAMs
     - 225.4
     - 5.2
     - 231.2
     - 47.8

The tree builder balances gated against free branches coarsely: the
inserted gates' sinks lie 3.6 ps later than the free mean on average, but
the latest gate (``clockgate$_21``, 29 bits of the holding buffer's write
side) is 18.2 ps late, and the earliest 9 ps early. In the estimate after
the tree, before and after moving the gates to their registers (attempt 2),
the skew was 56.4 and 42.7 ps. Four SRAMs take their clock from the free side
of the gate nearest them, through a copy of the nearest free leaf buffer;
their arrivals spread from 198.9 to 246.6 ps. The hold buffers after the
tree drive 1,181 scan inputs, where a chain passes between registers of two
branches, 324 SRAM inputs and 89 register data inputs.

The tree's spread also reaches the ports. The skid registers behind the
``rx_valid`` gates are clocked up to 46 ps after the register that the
input budgets refer to (``clockgate$_48``'s sinks at 244.0 ps against
198.1 ps at SS), so the hold repair put buffers on the input trunks: 187 on
``rx_data`` and 2 on ``pt_ready``, against 85 on ``rx_data`` and none on
``pt_ready`` in 1.3 (the buffers reached from a port through its input
buffer and other hold buffers, counted on each final DEF). The cause is in
the tree, which clocks these gated branches late; it was not mended in this
release and is listed in ``tb/pending``.

Two trials of a balancing step after the tree, in a copy of the tree script
(not committed), judged at the tree stage:

- Run ``lp_pull_late``: each gate whose registers are clocked later than
  the free registers' mean by more than half the delay of the buffer that
  drives it takes its clock from that buffer's input. One gate qualified
  (``clockgate$_21``, 22.3 ps late against a 44.4 ps stage). The tree
  stage's hold buffers stayed at 2,277 (2,268 without), setup +25.2 ps.
- Run ``lp_pull_rx``: the same, with the 10 ``rx_valid`` gates pulled one
  level up as well. Their new loads slowed the nets above them, so 12 more
  gates became late and were pulled in turn; the hold buffers after the
  tree rose to 2,724 and the worst SS hold before repair fell from -28.3
  to -44.7 ps.

Neither was adopted. Pulling branches earlier has to rebalance the nets
above them, which the tree builder does and a step after it does not. The worst hold is +8.5 ps at FF, on
a scan hop in the key expansion (``u_sched.u_key_expand.current[65]``),
against +8.0 ps in 1.3; the worst SS hold is +14.4 ps, from ``rx_data[87]``
into the skid buffer.

Enables from the ports
----------------------

``make gate-slack`` (``flow/gate_slack.tcl``) times each gate's enable
against the gate's own clock, at SS with the sign-off SPEF. The ``rx_`` and
``pt_`` budgets are counted in, so a positive slack means the gate meets its
setup within the port budget.

.. list-table:: Worst enable slack by source, SS, ps
   :header-rows: 1

   * - Source
     - Gates
     - Worst slack
     - Decision
   * - ``pt_ready`` (output beats)
     - 15
     - +99.9
     - gated
   * - ``rx_valid`` (ingress skid)
     - 10
     - +140.1
     - gated
   * - Registers (every unit)
     - 241 inserted, 9 RTL
     - +138.9 and more
     - gated
   * - ``err_ready``
     - none
     -
     - excluded before synthesis; the grade's worst path (+30.9 ps in 1.3)

With its queue ungated ``err_ready`` stays the worst input: +34.4 ps is the
block's worst setup, into ``u_gate.queue``.

Hand-off
--------

``make handoff handoff-check RELEASE=1.4`` (run ``lp_handoff``) failed
first on the constraints: the hand-off SDC's reference register, picked at
the slow corner without parasitics, sat 8.8 ps off sign-off's, and the SS
hold slack differed by 8.8 ps. The SDC step of this grade now loads all three
corners and the extracted SPEF and takes the register nearest the mean at
every corner. All 12 slacks then lay within 2.4 ps of sign-off's, none
above it, and the grade's tolerance is 3 ps (2 ps for 1.2 and 1.3, whose
trees spread half as much). The abstract has all 502 pins of 1.2's, the
timing views passed against the allow list of the grade's own
configuration, and ``make release-handoff-check-lib-bad RELEASE=1.4`` saw
the copy without the ``unread_input`` entry fail on ``ahb_htrans[0]`` at
all three corners.

Other bars
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - 1.4
   * - Setup, func SS
     - >= 0
     - +34.4 ps (``err_ready`` into ``u_gate.queue``)
   * - Hold SS, FF
     - >= 0
     - +14.4 ps, +8.5 ps
   * - Shift setup SS
     - >= 0
     - +227.5 ps
   * - SLVT (own check)
     - at most 32%
     - 12.9% (8,886 of 68,762 cells)
   * - IR drop
     - at most 3% a rail
     - 1.97%
   * - Cells
     - 102,000 ceiling
     - 56,507 after synthesis, 68,762 placed
   * - Utilization of the core L (own check)
     - reported
     - 59.4%
   * - Spare groups
     - at least 39, one in every unit's region
     - 39 groups, 975 cells, 108.6 um2
   * - SRAMs
     - at their 1.1 places
     - unchanged (the floorplan places them as in 1.1)
   * - Scan shift (own check)
     - 8 chains, split by clock as before
     - 7 core chains of 1,557 flops, 1 fab chain of 95, all pass
   * - Four-state reset check on the final netlist
     - every control output known after reset
     - passed, gate latches starting unknown
   * - Final netlist against the patched RTL
     - equal
     - proved, with ``clock_gates: as_enables`` from synthesis's hints

Unchanged builds
----------------

A fresh clone of ``3df2c8b`` (the synthesis, scan, tree and spare changes
in) rebuilt release 1.1, the ECO and the 1 GHz grade with SHA-256 prefixes
aa606868, 5cd9f3f5 and 03896443 (1.1 ``3_place.def``, ``final.def``,
``final.v``), 639fe7dd and e1643771 (ECO), and 388e3f39, 619e1abc and
720122e9 (grade), those of ``runs/release_1_3.rst``, with 4 threads in
14.3 min. The synthesis script alone gave the 850 MHz netlist byte for byte.

Not checked
-----------

The gates' closure was measured on the same workload that gives the power
figure; they were not chosen by it. The workload offers the link at
37.6 Gb/s at 1.0 ns, faster than the Gen4 x2 link, so the gates close less
often than on the link's own traffic would show, and the power figure leans
high. The glitch power of the enables is left out, as sign-off says (its
activity comes from a run without cell delays).
