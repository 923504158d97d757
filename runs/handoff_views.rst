Hand-off views for both modes
=============================

Release 1.6 adds shift-mode timing views, a scan chain view and a timing
session of ``scan_en`` to the hand-off of releases 1.1, 1.2, 1.3 and 1.5,
and checks the timing views in sign-off's context. No layout changed. The
runs below were made in the build folder of the release 1.5 run, which
holds the four signed-off layouts:

* h16-dev: development runs of each piece, with views written into
  folders of their own, 2026-12-27.
* h16: ``make handoff`` and ``make handoff-check`` for each release (and
  ``release-handoff-check-context`` again for 1.2 and 1.5 after the last
  change to step 1), with the scripts of commit ``6c8c0f1``, 2026-12-27.
* rel16: the release run in a fresh clone, ``runs/release_1_6.rst``.

The tables of the context check by port group, mode and corner for every
release are in ``runs/handoff_context.rst``, written by
``scripts/context_tables.py`` from the check folders of run h16.

Shift views
-----------

Each release gains ``emory_ide_shift_{ss,tt,ff}.lib``, written as the
functional views are, from the shift SDC less its driving cells, with
condition-free copies of the kit's SEQ views. In shift mode every arc of
``scan_in[0..6]`` and ``scan_out[0..6]`` relates to ``core_clk`` and those of
``scan_in[7]`` and ``scan_out[7]`` to ``fab_clk``. The other pins carry the
same arcs as in the functional views (``ahb_htrans[0]`` and
``err_record[85:64]`` none). Values read from the views at zero slew, with
5 fF on the outputs (h16-dev, ps):

.. list-table::
   :header-rows: 1

   * - Release, corner
     - ``scan_in[0..6]`` setup
     - hold
     - ``scan_in[7]`` setup / hold
     - ``scan_out[0..6]``, latest
     - ``scan_out[7]`` latest / earliest
   * - 1.1 and 1.2, SS
     - -36.1 to 28.9
     - 52.3 to 113.8
     - 28.2 / 32.7
     - 461.6 to 482.9
     - 400.8 / 377.5
   * - 1.1 and 1.2, FF
     - -36.2 to -16.8
     - 62.6 to 75.1
     - 1.7 / 27.8
     - 250.5 to 268.7
     - 203.4 / 194.8
   * - 1.3, SS
     - -22.4 to -3.3
     - 77.2 to 108.5
     - 39.6 / 6.5
     - 356.8 to 458.0
     - 392.3 / 372.1
   * - 1.3, FF
     - -30.6 to -22.8
     - 65.1 to 70.8
     - 12.0 / 16.2
     - 211.7 to 259.5
     - 209.4 / 199.7
   * - 1.5, SS
     - -48.5 to -9.3
     - 88.1 to 125.2
     - 23.7 / 32.1
     - 372.6 to 442.9
     - 334.5 / 319.5
   * - 1.5, FF
     - -45.7 to -31.2
     - 74.6 to 87.7
     - 14.3 / 16.4
     - 221.9 to 263.6
     - 168.7 / 160.6

Against the 10 ns shift budgets every scan port keeps at least 6.6 ns of
setup and 22 ps of hold (FF, 1.1 and 1.2). In release 1.5 the tails of
chains 0 to 6 sit behind clock gates (``u_hold.out_beat[0][126]`` behind an
``ICGx5``), so ``scan_out[0..6]`` are gated paths. A shift view written
with the kit's own SEQ views was byte-identical to the one with mended
copies, because the router's timer keeps the gate's rising arc with
``scan_en`` at 1. OpenSTA does not: with the kit's views the setup endpoints
of the 1.5 netlist in shift mode fell from 23,638 to 4,261, the scan inputs
of gated registers from 7,470 to none, and ``scan_in[0..6]`` and
``scan_out[0..6]`` lost every path, since the budgets' reference register
is itself behind a gate. The checks therefore read mended copies, as
sign-off does.

``scan_en`` carries arcs in the shift views. A second view is written with
its case analysis removed, and only ``scan_en``'s pin group is taken into
the shift view (``scripts/splice_lib_pin.py``), which compares every line
outside the group with the plain view and fails on any difference. The view
freed whole was not handed off, because the case analysis also selects
conditional arcs of the cells: freed, the views changed ``core_clk``'s pulse
width and tree arcs, ``scan_in[0]`` and ``scan_in[3]`` in 1.1, and
``rx_data[121]`` and ``rx_data[122]`` at FF. A donor without ``scan_en``
arcs is refused (``handoff-shift-splice-bad``).

Scan chain view
---------------

``emory_ide_chains.txt`` lists each chain's scan input, every scan flop in
shift order with its clock and inversion, and the scan output. The writer
traces the routed database and stops on a dead end, a fork, a clock it
cannot name, an inverted clock, or any difference from the stitching
stage's listing. The check traces the hand-off netlist again from the
Liberty functions with ``scan_en`` at 1, confirms that every scan flop and
clock gate takes ``scan_en`` without inversion, and compares every flop.

.. list-table:: Chain trace, run h16
   :header-rows: 1

   * - Release
     - Chains
     - Inversion at ``scan_out``
     - Cells on scan hops, chains 0 to 7
     - Gates checked
   * - 1.1, 1.2
     - 7 of 1,557 flops on ``core_clk``, 1 of 95 on ``fab_clk``
     - 1 on all eight
     - 134 141 40 77 221 313 23 4 (953)
     - 9
   * - 1.3
     - as 1.1
     - 1 on all eight
     - 181 172 87 136 207 278 53 19 (1,133)
     - 9
   * - 1.5
     - as 1.1
     - 1 on all eight
     - 156 314 304 168 319 501 362 3 (2,127)
     - 412

The hop cells are buffers, and in 1.3 and 1.5 also inverters in pairs, so
each flop's inversion equals the parity of its position. The 78 spare scan
flops, whose test enable is tied low, are in no chain. The copy with
positions 10 and 11 of chain 3 swapped failed with exactly those two
faults, in every release::

    chain_check: FAULT chain 3 position 10: name in view u_sched.g_lane[3].u_lane.state[1]$_DFF_P_, in netlist u_sched.g_lane[3].u_lane.state[0]$_DFF_P_
    chain_check: FAULT chain 3 position 11: name in view u_sched.g_lane[3].u_lane.state[0]$_DFF_P_, in netlist u_sched.g_lane[3].u_lane.state[1]$_DFF_P_
    chain_check_bad: PASS, the copy failed on the two swapped flops alone

In h16-dev the writer was also seen to fail on a dead end, a fork, an
unnamed and an inverted clock, a reordered listing and missing SLVT views,
and the check on ten kinds of broken netlist or view. Its loop guard was
not reached, because a loop in a netlist with one driver a net shows first
as a fork or a dead end.

scan_en
-------

``scripts/check_scan_en.tcl`` times the hand-off netlist and SPEF with the
hand-off shift SDC, drivers and loads included, without ``scan_en``'s case
analysis and with a zero input delay on each clock. It reports setup and
hold at all 10,994 scan flops and at every clock gate's test enable (9 in
1.1 to 1.3, 412 in 1.5) and fails on a pin without a figure or on counts
that differ from the netlist's. The window is where ``scan_en`` may change
at the block's pin, in ns after the ideal clock edge ahead of the sign-off
driver (run h16):

.. list-table::
   :header-rows: 1

   * - Release
     - ``core_clk``, SS
     - TT
     - FF
     - ``fab_clk``, SS
     - TT
     - FF
   * - 1.1, 1.2
     - 0.221 to 8.530
     - 0.160 to 9.036
     - 0.130 to 9.306
     - -0.094 to 9.235
     - -0.065 to 9.496
     - -0.042 to 9.636
   * - 1.3
     - 0.210 to 8.990
     - 0.152 to 9.328
     - 0.124 to 9.506
     - -0.086 to 9.292
     - -0.056 to 9.537
     - -0.034 to 9.670
   * - 1.5
     - 0.168 to 8.309
     - 0.126 to 8.894
     - 0.104 to 9.216
     - 0.017 to 9.438
     - 0.016 to 9.626
     - 0.017 to 9.725

The earliest time is set by hold at scan flops (``u_sched.g_lane[0]
.u_lane.state[11]`` in 1.5), and the latest in 1.5 by a clock gate's test
enable (``clockgate$_164``, setup 8.309 ns at SS), in 1.1 by
``u_ghash.accum[90]``. A netlist copy with the test enable of
``u_ahb_regs.ahb_hrdata[0]`` cut from ``scan_en`` failed on that pin in every
release (``handoff-scan-en-bad``). The check has no budget to meet: it
fails only on a missing figure, a count that differs or a session that
cannot run.

The views in sign-off's context
-------------------------------

Release 1.5's check compared the views, read at zero slew with ideal edges,
with sign-off's port slacks; 56 of its 66 worst figures per group and corner
differed by more than 5 ps. The new check takes two steps for each mode and
corner.

Step 1 times the hand-off netlist and SPEF as sign-off does, with every
budget counted from sign-off's own reference register of that mode and
corner (late arrival for ``-max``, early for ``-min``), and takes each
port's figure from its worst path over all its endpoints. In h16-dev the
budgets were first counted from the register that the hand-off SDC names:
1.1, 1.2 and 1.5 then lay within 1.2 ps of sign-off, but 32 hold figures of
1.3 at TT and FF lay 2.6 and 2.8 ps off, the gap between the SDC's register
``u_sched.round_key[10]`` and sign-off's. Counted from sign-off's register,
every group of every release, mode and corner equals sign-off's figure to
0.0 ps (run h16). No group was lower than sign-off because another start
point hid the port's path at its endpoint. The reset inputs, which carry a
max delay and no budget, are timed too.

Step 2 times each view as one instance in a top netlist in the same
context (sign-off driver, 5 fF, design derates, instance derates 1.05 late
and 0.95 early on the block's cell delays, budgets as plain delays from
step 1's reference arrivals) and compares every port with step 1.

.. list-table:: Step 2 against step 1, ports outside +1/-3 ps
   :header-rows: 1

   * - Views
     - 1.1
     - 1.2
     - 1.3
     - 1.5
     - Largest difference
   * - As released (h16-dev)
     - 159
     - 159
     - 46
     - 416
     - -17.5 ps, ``rx_data[103]`` hold, 1.2 SS
   * - Timer setting off (h16-dev)
     - 0
     - 0
     - 0
     - 11 a mode and corner
     - +8.0 ps, ``rx_data[123]`` hold, 1.5 SS
   * - With the fitted input loads (h16)
     - 0
     - 0
     - 0
     - 0
     - see below

The first cause was the router's timer, which evaluates cells with
state-dependent arcs with their inputs switching together. On the 1.2
netlist at ideal edges the router and OpenSTA differed by -17.6 ps at
``rx_data[103]`` hold, the same as the view's miss. The views are now
written with that evaluation off (``tools/timer_hooks.tcl``); on a two-gate
test design the two timers then agree exactly.

The second cause was the pin wire of eleven inputs of 1.5
(``rx_data[92]``, ``[98]``, ``[116]``, ``[117]``, ``[120]`` and ``[122]`` to
``[127]``), 9.6 to 22.1 fF between the pin and the first cell. The view
states it as pin capacitance, which the top's driver charges as a lump,
while the real net shields part of it behind its resistance. The view's data
arrived up to 8 ps late, so hold was optimistic by up to 8.0 ps and setup
pessimistic by as much. ``flow/handoff_pin_load.tcl`` now fits each data
input's rise and fall capacitance, and its range for hold and setup, to
the load that the sign-off driver sees: it solves, in the view writer's
session and without the view check, for the lumped load at which the
driver's delay plus the wire delay that the view's arcs hold equals the
slack through the real RC net. ``rx_data[123]`` at SS went from 18.79 fF to
14.02 to 14.08 fF on the fall and 15.14 to 15.23 fF on the rise, and its hold
from +8.0 to +0.04 ps of step 1. Every other pin moved by 0 to -0.4 fF, and
only the capacitance lines of the 196 fitted inputs changed in each view.

After both fixes every port of every release lies within the bounds, but
for the reset inputs:

.. list-table:: Step 2 against step 1, run h16, ps
   :header-rows: 1

   * - Release
     - Most above
     - Most below
     - Reset inputs
   * - 1.1
     - +0.9 (``ahb_hwdata[29]`` setup, func TT)
     - -1.4 (``ahb_hrdata[15]`` setup, func TT)
     - 12 with their cause
   * - 1.2
     - +0.9 (``ahb_hwdata[29]`` setup, func TT)
     - -1.4 (``ahb_hrdata[15]`` setup, func TT)
     - 12 with their cause
   * - 1.3
     - +0.4 (``scan_out[7]`` hold, func SS)
     - -0.8 (``ahb_hrdata[3]`` setup, func SS)
     - 12 with their cause
   * - 1.5
     - +0.2 (``ae_enable[12]`` hold, func SS)
     - -0.9 (``scan_out[7]`` setup, func SS)
     - 12 with their cause

The SDC bounds ``core_rst_n`` and ``fab_rst_n`` by a max delay that ignores
the clock latency, while a view's recovery table counts from its clock pin
and so holds the latency. The view's figure lies 38.7 to 189.5 ps above
step 1's; the check holds it between step 1's figure without and with the
early latency to the synchronizer counted (1.5, SS: 733.5 < 923.0 < 937.3
ps). The view lies 6.7 to 26.6 ps below the figure with latency, which was
not explained further. The hold side of the reset inputs is a false path,
so neither step has a figure there.

Against release 1.5's check of the same 1.2 views, whose figures read the
views at zero slew with sign-off's mean arrival, the difference from
sign-off of each group's worst port shrank from 8 to 34 ps to at most
1.0 ps (run h16; the earlier figures are those of the release 1.2 run that
release 1.5's integration notes give):

.. list-table:: View less sign-off, worst port of each group, release 1.2, functional mode, ps
   :header-rows: 1

   * - Ports
     - Setup SS, 1.5's check
     - Setup SS, step 2
     - Hold TT, 1.5's check
     - Hold TT, step 2
     - Hold FF, 1.5's check
     - Hold FF, step 2
   * - ``rx_`` inputs
     - +19.7
     - +0.0
     - +15.6
     - -0.1
     - +11.6
     - -0.1
   * - ``rx_ready``
     - +11.1
     - -0.3
     - -26.4
     - +0.0
     - -18.9
     - +0.1
   * - ``pt_ready``
     - +13.5
     - +0.1
     - +16.3
     - -0.1
     - +12.0
     - -0.1
   * - ``pt_`` outputs
     - +11.2
     - -0.3
     - -26.4
     - +0.1
     - -18.9
     - +0.1
   * - ``ae_enable``
     - +11.1
     - -0.4
     - -26.4
     - +0.0
     - -18.9
     - +0.1
   * - ``err_ready``
     - +12.5
     - -0.1
     - +17.0
     - +0.0
     - +12.4
     - -0.1
   * - ``err_`` outputs
     - +11.1
     - -0.3
     - -26.4
     - +0.0
     - -18.9
     - +0.0
   * - ``ahb_`` inputs
     - -8.0
     - +0.4
     - +16.6
     - -0.9
     - +11.4
     - -0.9
   * - ``ahb_`` outputs
     - +33.6
     - -1.0
     - -27.0
     - +0.7
     - -18.4
     - +0.8
   * - ``scan_in``
     - +14.6
     - +0.1
     - +17.1
     - -1.0
     - +11.6
     - -0.9
   * - ``scan_out``
     - +11.0
     - -0.5
     - -26.4
     - +0.1
     - -19.1
     - -0.1

Each step was seen to fail once in h16, in every release
(``handoff-check-context-bad``). With the budgets of func SS counted from the
midpoint of the reference's late and early arrival, step 1 failed 22 groups
by 7 to 17 ps (1.5: ``scan_out`` setup 104.7 against 122.6 ps). With the
``pt_ready`` setup table of the func SS view moved by 5 ps, step 2 failed that
port alone (1.5: view 79.0, netlist 84.0 ps).

Timings
-------

.. list-table:: Run h16, two to four releases at a time
   :header-rows: 1

   * - Step
     - Time
   * - ``make handoff``, views of one release
     - 2.5 to 3.7 min
   * - ``handoff-check-sdc``
     - 161 to 221 s
   * - ``handoff-scan-en``, with its bad case
     - 214 to 251 s
   * - ``handoff-check-chains``, with its bad case
     - 14 to 17 s
   * - ``handoff-check-context``, with its bad cases
     - 387 to 434 s
   * - ``make handoff-check``, whole
     - 12 to 16 min

What was not checked
--------------------

* The fitted input loads hold for the sign-off driver, its zero input
  slew and 5 fF. A stronger driver sees more shielding, so on the eleven
  long inputs of 1.5 its hold would still read optimistic from the views.
* A timer that ignores capacitance ranges takes the setup end of the fit,
  which leaves hold optimistic by under 0.2 ps.
* Only OpenSTA was used as the top-level timer. The spliced ``scan_en``
  group carries template indexes inside its tables, which OpenSTA reads;
  other Liberty readers were not tried.
* No check reads the scan ports' arcs of the shift views on their own; the
  figures above come from one reading in h16-dev, and step 2 compares them
  with the netlist.
* Paths of ``scan_en`` that launch on one clock and capture on the other
  are not timed, and 1,713 to 2,274 drivers per release have no parasitics
  in the ``scan_en`` session (the spares' open outputs among them), which
  was not looked into.
