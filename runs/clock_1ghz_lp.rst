1 GHz low-power grade: the clock tree built for its gates (release 1.5)
=======================================================================

Release 1.5 rebuilds the 1 GHz low-power grade (``grades/1ghz_lp.mk``,
``signoff/emory_ide_1ghz_lp.toml``, folder ``build/1ghz_lp``) with a clock
tree designed for its 266 inserted gates. Synthesis, the gating choice, the
placement and the Vt plan are release 1.4's; the new steps are the gate
stage (``flow/gates.tcl``), the tree stage's leaf gates, balancing and SRAM
hookup (``flow/cts.tcl``, ``flow/balance.tcl``), all keyed to the grade.
This record gives each run that decided something, failed ones too.

Figures named "sign-off" come from the project's own clock report
(``make GRADE=1ghz_lp clock-reports``, ``flow/clock_report.tcl``) on the
final DEF with the sign-off SPEF of that run, at SS and at FF; arrivals are
midway between early and late. "Tree stage" figures are the same report on
the tree stage's DEF with wires estimated from the placement, which read
larger skews than sign-off does. Hold buffers by place come from
``make hold-buffers`` (``scripts/hold_buffers.py``) on each final DEF,
power by kind from ``scripts/power_split.py --run``. Releases 1.3 and 1.4
were measured with the same scripts on the layouts and SPEF files of the
release 1.4 run (a fresh clone of ``a49433c``, ``runs/release_1_4.rst``).
The reports themselves are ``runs/clock_1ghz_lp.txt`` and
``runs/hold_buffers_1ghz_lp.txt``.
Every layout run used 8 threads unless it says 3 to 6.

Targets
-------

.. list-table:: Targets, by the clock report on each release's sign-off SPEF
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Figure
     - Target
     - 1.3
     - 1.4
     - 1.5
     - Met
   * - Skew over all registers, SS
     - at most 20 ps
     - 16.4
     - 33.7
     - 29.6
     - no
   * - Skew over all registers, FF
     - (reported)
     - 16.4
     - 29.1
     - 22.9
     -
   * - Gates whose registers' mean lies within 5 ps of the free mean, SS
     - all
     - 9 of 9
     - 163 of 275
     - 235 of 412
     - no
   * - The same, FF
     - all
     - 9 of 9
     - 230 of 275
     - 348 of 412
     - no
   * - Gate offsets from the free mean, SS
     - within 5 ps
     - -2.5 to +2.7
     - -10.8 to +18.2
     - -12.3 to +13.5
     - no
   * - Gate offsets from the free mean, FF
     - within 5 ps
     - -2.9 to +5.0
     - -5.5 to +18.7
     - -9.6 to +9.6
     - no
   * - The five SRAMs' arrivals, spread, SS
     - at most 10 ps
     - 5.2
     - 47.8
     - 10.7
     - no (by 0.7 ps)
   * - The same, FF
     - at most 10 ps
     - 5.3
     - 18.1
     - 8.5
     - yes
   * - Hold buffers on the ``rx_data`` trunks
     - at most 85
     - 85
     - 187
     - 266
     - no
   * - Hold buffers on other functional port trunks
     - none
     - none
     - 2 (``pt_ready``)
     - 4: ``pt_ready`` 2, ``err_ready`` 1, ``rx_dw_en`` 1
     - no
   * - Hold buffers in all
     - (reported)
     - 1,916
     - 4,847
     - 3,121
     -
   * - Tree buffers and inverters, of which behind inserted gates
     - (reported)
     - 455, 0
     - 689, 413
     - 479, 0 (141 delay buffers in front of gates)
     -
   * - Power on the workload at TT
     - at most 50.0 mW
     - 58.259
     - 49.593
     - 49.675
     - yes

1.3 has 13 hold buffers on the ``scan_in`` trunks, 1.4 has 12 and 1.5
16; the target counts the functional ports. The port registers
(the 554 registers that capture from an ``rx_`` or ``pt_`` input within the
cycle, 694 in 1.3) against the register from which the port budgets count
(the one that the constraints pick nearest the mean at each corner):

.. list-table:: Port registers against the budgets' reference, sign-off SPEF
   :header-rows: 1

   * - Release
     - SS, latest
     - SS, later than it
     - FF, latest
     - FF, later than it
   * - 1.3
     - +6.4 ps
     - 501 of 694
     - +5.7 ps
     - 497 of 694
   * - 1.4
     - +12.1 ps
     - 346 of 554
     - +11.6 ps
     - 340 of 554
   * - 1.5
     - +12.1 ps
     - 244 of 554
     - +9.4 ps
     - 278 of 554

In 1.3 too the latest port register is clocked after the reference; 1.3's
85 trunk buffers come as much from the derates as from the arrivals. A hold
check at FF counts the reference's early arrival (0.95 of it) against the
port register's late one (1.05): in trial ``lp15_t1`` the reference
``u_sched.g_lane[2].u_lane.block_q[7]`` is at 118.7 ps early and
``u_ingress.u_skid.skid_data[0]`` at 141.0 ps late, with 8 ps of
uncertainty and 8.9 ps of hold time against an input buffer of 21 ps; in
1.3 the reference at FF was itself a skid register
(``u_ingress.u_skid.head_data[83]``), whose common clock path with the other
port registers the reconvergence credit takes back.

Runs
----

Tree stage trials (not routed unless said so), on release 1.4's Vt plan:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - What
     - Result
   * - ``lp15_a``
     - Gate stage: gates moved to their registers' centre, sized in LVT for
       48 ps at SS, split by placement where no cell drives the load (266
       gates, 137 clones); leaf gates in the tree; SRAM copies from the
       nearest free leaf buffers
     - SRAMs 13.6 to 115.3 ps after the register mean: the free leaves lie
       up to 120 um from the hold SRAMs. Power estimate 34.377 mW against
       34.240 for 1.4's tree stage (gate clones given their gate's activity)
   * - ``lp15_b``
     - 1.4's gates, placed as 1.4 placed them, with a skew bound of 15 ps
     - skew 33.5 ps (56.4 in 1.4's tree stage); power estimate 34.804 mW
       (+0.56 against 1.4)
   * - ``lp15_a2``, ``lp15_b2``
     - the tree builder's own evening-out after the tree
       (``-no_timing``, judged by skew, 10 ps)
     - "changed 54 clock cells", skew unchanged (79.9 ps by its own
       measure); tree-stage skew 43.4 and 47.3 ps: not kept
   * - ``lp15_a3``
     - skew bound 8 ps
     - the same tree as at 15 ps: the tree builder keeps 41 ps back for
       legalizing and routing and builds its tightest either way
   * - ``lp15_a4``, ``lp15_b4``
     - a second tree, each gate's registers given the first tree's offset
       as clock latency, built as skew by the tree builder
     - branches up to 23.7 and 21.6 ps off after the second tree (15.9 and
       15.4 after the first); power estimate +2.4 and +1.7 mW: not kept
   * - ``lp15_a5``, ``lp15_a6``
     - own gate sizing after the tree
     - the tree builder had resized 194 leaf gates to SLVT
       (``ICGx5_ASAP7_75t_SL``) and the rest outside the list: no step
       possible. Leaf gates are held to LVT from here on
   * - ``lp15_a7``
     - leaf gates held to LVT, no balancing
     - tree-stage skew 33.0 ps SS, 29.6 FF; power estimate 34.114 mW
       (-0.13 against 1.4). Routed and signed off as ``lp15_t1``
   * - ``lp15_a8``
     - own gate sizing, every gate stepped at once
     - 367 of 367 steps taken back: a step into another clock pin
       capacitance moved the nets in front of the gate, and all moved
       together. Classes of one pin capacitance from here on
   * - ``lp15_a9``, ``lp15_a10``
     - port registers given -8 and -15 ps of clock latency, built as skew
     - port registers later than the reference: 4 and 14 of 554 at SS, 36
       and 51 at FF; skew 35.0 and 51.7 ps. ``lp15_a9`` routed: 4,740 hold
       buffers, 211 on the ``rx_data`` trunks, 3,261 on scan inputs. Not
       kept
   * - ``lp15_a11``, ``lp15_a12``
     - one and two more trees with each leaf gate's offset as latency on its
       clock pin
     - 149 of 403 leaf gates within 5 ps after one more tree (116 after
       the first), 51 after two: not kept
   * - ``lp15_a13``, ``lp15_a14``
     - own balancing, gate cells within a class, delay buffers each round
     - after four rounds 361 delay buffers and the worst gate 24.4 ps off:
       delay buffers and sizes chased each other. Delay buffers only in the
       second round from here on (``flow/balance.tcl``); with it 182 of 412
       gates within 5 ps at the tree stage, worst 16.4 ps
   * - ``lp15_lead6``
     - the same with the gates of port registers aimed 6 ps ahead
       (``CTS_PORT_LEAD_PS`` = 6)
     - global routing overflowed at one place (9 tracks of 8, beside the
       ``rx_`` pins); the flow stops there. The lead stays 0
   * - ``lp15_sram``
     - SRAM copies from free tree nets within 40 um, 3 candidates a kind
     - the stage's own SRAM check failed: 12.8 ps of spread against 10
       (the check seen to fail); 5 candidates within 45 um gave 6.5 ps

Signed off (sign-off runs without ``--record``, each SIGNOFF FAIL only on
``record``, whose figures were 1.4's; all own checks passed on ``lp15_t1``):

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 8 10 10 10 10

   * - Run
     - What
     - Skew SS
     - Skew FF
     - SRAMs SS / FF
     - ``rx_data`` trunk
     - Hold buffers
     - Power mW
   * - ``lp15_t1``
     - ``lp15_a7`` routed: leaf gates, LVT, skew bound 15 ps
     - 34.8
     - 24.2
     - 31.6 / 4.1
     - 296
     - 3,166
     - 49.118
   * - ``lp15_b``
     - ``lp15_t1`` with balancing at the tree stage (141 delay buffers),
       SRAM copies of BUFx4 and up
     - 29.6
     - 22.2
     - 22.6 / 7.9
     - 256
     - 3,191
     - 49.732
   * - ``lp15_c``
     - ``lp15_b`` with SRAM nets within 45 um and the same balancing again
       in the timing ECO on the routed wires (29 more delay buffers)
     - 29.7
     - 22.9
     - 10.7 / 8.7
     - 266
     - 3,184
     - 49.773
   * - ``lp15_record``
     - ``lp15_c`` without the ECO's balancing: the release
     - 29.6
     - 22.9
     - 10.7 / 8.5
     - 266
     - 3,121
     - 49.675

The ECO's balancing (``lp15_c``) moved the gates within 5 ps at SS from 242
to 225 and at FF from 354 to 354, for 0.04 mW; it is not in the release.

Gates and clones
----------------

The gate stage prices each leaf as its registers' clock pins (0.45 fF each)
and the spanning tree from the gate over them on M5 (0.17 fF/um), and takes
the weakest of ``ICGx3``, ``ICGx4``, ``ICGx5``, ``ICGx6p67DC`` and
``ICGx8DC`` (LVT) that meets 48 ps at SS with a 40 ps input. The inserted
gates' registers are spread by the data placement (half of them over more
than 66 um, a tenth over 148 um), so wire is most of the load: 130 of the
266 gates fit one cell, and 137 clones split the other 136, 403 leaves in all
(43 ``ICGx3``, 57 ``ICGx4``, 64 ``ICGx5``, 162 ``ICGx6p67DC``, 77
``ICGx8DC`` at the gate stage). The tree builder sizes leaf gates again for
its own slew aim; after it and the balancing the release has 314 ``ICGx5``, 70 ``ICGx4``, 21 ``ICGx3``, 4 ``ICGx2`` and one each of ``ICGx2p67DC``, ``ICGx4DC`` and ``ICGx5p33DC``, all LVT, the RTL's nine gates among them.
Each clone costs about 3 uW; the clones, the smaller tree and the LVT gates
together drew less than 1.4's gates and tree (``lp15_t1``, table below).

SRAM hookup
-----------

Each SRAM's clock copy hangs from a free net of the tree: the input net of
a free leaf buffer, or a tree net that feeds only buffers, never a gate's
input or output. The five nearest of each kind are tried, those within 45 um
of the SRAM's clock pin first, with the copy at the net's pin nearest the
SRAM and each of ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` (LVT); the
pair whose arrival at SS lies nearest the registers' mean is kept, and the
stage stops if the five spread over more than 10 ps. The hold SRAMs lie more
than 35 um from any free net; the estimate of so long a wire reads later
than it routes, which is why ``lp15_b`` (52.9 um) came out 16 ps early at
sign-off.

.. list-table:: SRAM clock arrivals, sign-off SPEF, ps (midway between early and late)
   :header-rows: 1

   * - SRAM
     - 1.3 SS
     - 1.4 SS
     - 1.5 SS
     - 1.3 FF
     - 1.4 FF
     - 1.5 FF
   * - ``u_ctr_ram``
     - 226.1
     - 244.3
     - 224.9
     - 128.2
     - 135.6
     - 131.3
   * - ``u_hold_ram0``
     - 229.0
     - 198.9
     - 217.7
     - 131.2
     - 122.3
     - 135.2
   * - ``u_hold_ram1``
     - 224.2
     - 234.0
     - 226.2
     - 126.3
     - 140.4
     - 136.3
   * - ``u_key_ram0``
     - 223.9
     - 232.3
     - 221.2
     - 125.9
     - 127.5
     - 127.7
   * - ``u_key_ram1``
     - 223.8
     - 246.6
     - 228.4
     - 125.9
     - 136.7
     - 130.9
   * - Spread
     - 5.2
     - 47.8
     - 10.7
     - 5.3
     - 18.1
     - 8.5

In 1.5 ``u_ctr_ram`` takes a ``BUFx8`` on ``clknet_5_9__f_core_clk`` 7.8 um
away, ``u_hold_ram0`` a ``BUFx12f`` on ``clknet_leaf_40_core_clk`` 40.3 um
away, ``u_hold_ram1`` a ``BUFx8`` on the same net 9.6 um away, ``u_key_ram0``
a ``BUFx8`` on ``clknet_5_7_0_core_clk`` 22.0 um away and ``u_key_ram1`` a
``BUFx4`` on ``clknet_5_8__f_core_clk`` 11.9 um away; all five are tree nets
that feed only buffers, and the tree stage read them 6.5 ps apart.

Hold buffers by place
---------------------

.. list-table:: Hold buffers by place, final DEF (``scripts/hold_buffers.py``)
   :header-rows: 1

   * - Place
     - 1.3
     - 1.4
     - 1.5
   * - ``rx_data`` trunks
     - 85
     - 187
     - 266
   * - ``pt_ready``, ``err_ready``, ``rx_dw_en`` trunks
     - 0, 0, 0
     - 2, 0, 0
     - 2, 1, 1
   * - ``scan_in`` trunks
     - 13
     - 12
     - 16
   * - Scan inputs (``SI``)
     - 810
     - 3,019
     - 1,911
   * - SRAM inputs
     - 531
     - 1,012
     - 456
   * - Register data (``D``)
     - 183
     - 276
     - 197
   * - Other (into buffers, gates' enables, resets)
     - 294
     - 339
     - 271
   * - All
     - 1,916
     - 4,847
     - 3,121

The scan hops between branches fell from 3,019 to 1,911 with the tighter
tree, and the SRAM inputs from 1,012 to 456 with the SRAMs back within
11 ps of one another.

Power by kind
-------------

.. list-table:: Power by kind on the workload at TT, mW (``scripts/power_split.py --run``)
   :header-rows: 1

   * - Kind
     - 1.4
     - ``lp15_t1``
     - 1.5
   * - Registers
     - 5.756
     - 5.813
     - 5.760
   * - Clock gates
     - 0.419 (275)
     - 0.352 (412)
     - 0.345 (412)
   * - Clock tree
     - 3.333 (698 cells)
     - 3.231 (354)
     - 3.740 (495, 141 delay buffers among them)
   * - Other logic
     - 10.305
     - 9.943
     - 10.052
   * - SRAMs, with sign-off's estimates
     - 29.780
     - 29.779
     - 29.779
   * - Total (sign-off's ``power_mw``)
     - 49.593
     - 49.118
     - 49.675

Leaf gates in LVT, clones and all, drew less than 1.4's gates, and the tree
without buffers behind the gates less than 1.4's (``lp15_t1``: -0.47 mW in
all). The balancing's 141 delay buffers cost 0.51 mW of tree power, so the
release keeps 0.325 mW of the margin to 50.0.

What limits the targets
-----------------------

- Skew and gate offsets. The tree builder balances a leaf gate as one sink
  with a delay behind it that it estimates coarsely: at the tree stage 116
  of 403 leaf gates lay within 5 ps of the free mean. Sizing a gate within
  its class moves it by a few ps, a delay buffer in front of it by 10 to
  20 ps, so the balancing reaches about half of the gates; the spread
  registers behind a gate (up to 19 ps within one leaf) and the estimate's
  error against routed wires (up to 16 ps on a long net) keep the rest
  off. The latest and earliest gates set the skew.
- FF against SS. Gates, buffers and delay buffers are all LVT, but a leaf
  gate drives tens of microns of wire, whose delay does not scale from SS
  to FF as the cells' does; a branch balanced at SS is off at FF by the
  wire's share.
- Port trunks. The skid and beat registers sit behind ``rx_valid`` and
  ``pt_ready`` gates, and the hold checks from the ports count the
  reference's early arrival against their late one; leading them by 8 ps
  or more costs skew, scan hold buffers or, at 6 ps, global routing
  capacity beside the ``rx_`` pins (runs above).

Release 1.8: leaf gates sized before the balancing, port hold trimmed
---------------------------------------------------------------------

The mended register crossing changed the netlist, so the grade was laid out
again (run ``lp18_n1``, then ``l18_lp``). Release 1.7's figures had fallen
behind 1.5's. Its own extraction of the 1.7 layout before and after the
timing ECO showed why: the ECO moved 19 leaf gates from ``ICGx5`` to
``ICGx6p67DC`` for their clock edge at TT, after the tree had been
balanced. A DC cell's clock pin takes 6.2 fF against 2.3, so each resize
made its own registers 5 to 13 ps earlier and its neighbours on the net in
front 12 to 16 ps later, and the skew went from 28.8 to 38.7 ps (220 and
196 of 396 gates within 5 ps). The tree stage's estimate had already read
those gates at 77 to 95 ps at SS (57 to 78 at TT); the tree builder sizes
leaf gates on its own wire model.

The tree stage now upsizes each leaf gate whose registers see an edge
slower than 52 ps at TT on the estimate, before the balancing (66 resizes on
the new netlist; nine gates at ``ICGx8DC`` stayed over it, at most 65.6
ps). The routed layout then needed no ECO resize (slowest 51.9 ps at TT),
so the balancing stands as the tree stage left it. Where the ECO still
resizes, it now balances every gate again on the extracted wires within
their classes.

Hold buffers on the port trunks came from the tree and route stages, which
repair hold on estimated wires: on ``lp18_n1``'s extracted wires every
``rx_data`` input kept 15.8 to 38.0 ps of hold slack at FF (median 28.2)
with 2.7 buffers a bit, against the 5 ps margin. The ECO now walks each
``rx_``, ``pt_`` and ``err_`` input's buffers from the port and takes out
each hold buffer whose paths keep the margin and 2 ps more without it,
from its delay and slack on the extracted wires. With a 5 ps guard
(``lp18_t8``) the worst ``rx_data`` hold slack came out at 9.1 ps against
a prediction of 10.

.. list-table:: Trials on the new netlist, own extraction of the ECO's result (``runs.csv``)
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Run
     - What
     - Skew SS
     - ``rx_data`` trunks
     - Other trunks
   * - ``lp18_n1``
     - gates upsized before the balancing
     - 36.2
     - 346
     - 15
   * - ``lp18_t5``
     - and port gates aimed 8 ps early
     - 42.5
     - 350
     - 12
   * - ``lp18_t9``
     - ``lp18_n1`` and a second balancing after legalizing
     - 36.0
     - (not counted)
     -
   * - ``lp18_t10``
     - ``lp18_t5`` and the ECO's trim, 2 ps guard
     - 42.5
     - 197
     - 4
   * - ``lp18_t11``
     - ``lp18_n1`` and the ECO's trim, 2 ps guard: the grade's flow
     - 36.2
     - 220
     - 7
   * - ``lp18_t13``
     - lead 8 ps, balancing slew bound 64 ps at SS, second balancing, trim
     - 39.2
     - 229
     - 6
   * - ``lp18_t14``
     - ``lp18_t13`` and the gates of all-late leaf buffers moved up
     - 45.0
     - 187
     - 4

Moving gates a level up in every round (``lp18_t1``, ``lp18_t2``) pulled
new gates off by up to 38 ps, and with the port lead global routing
overflowed on M2 at the notch's inner corner once (``lp18_t12``).

.. list-table:: The grade's clock figures on sign-off's SPEF (``l18_lp``, equal in the release run ``r18_lp``), against 1.5 and 1.7
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.7
     - 1.8
   * - Skew, SS / FF
     - 29.6 / 22.9
     - 40.3 / 24.7
     - 36.2 / 21.7
   * - Gates within 5 ps of the free mean, SS
     - 235 of 412
     - 218 of 396
     - 250 of 368
   * - The same, FF
     - 348 of 412
     - 344 of 396
     - 306 of 368
   * - SRAM spread, SS / FF
     - 10.7 / 8.5
     - 6.3 / 2.6
     - 16.2 / 4.7
   * - Hold buffers on ``rx_data`` trunks
     - 266
     - 347
     - 220
   * - Hold buffers on other port trunks
     - 4
     - 9
     - 7

The skew at SS, the share of gates within 5 ps at FF, the SRAM spread and
the other trunks stay behind 1.5's figures, the last three behind 1.7's as
well (``tb/pending``).
