Placed timing closed
====================

With the GHASH tag-mask register in the RTL and 30 ps of synthesis margin
on ``core_clk``, the flow through placement meets the clock at the SS
corner in functional mode. Timing includes the scan flops, the clock gates,
the 5% late and early derates, 35 ps of setup and 8 ps of hold uncertainty,
with ideal clocks and wires estimated from the placement. No timing repair
runs at placement. Only the port buffers and the slew, load and fan-out
repair do.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - Worst setup slack, SS (ps)
     - -63.4
     - +2.3
   * - TNS, SS (ps)
     - -1060.8
     - 0
   * - Worst hold slack, SS (ps)
     - 29.4
     - 23.9
   * - Worst hold slack, FF (ps)
     - not run
     - -0.15
   * - Final overflow of global placement
     - 0.0996
     - 0.0995
   * - Design area, SRAMs included (um²)
     - 17,070
     - 16,953
   * - Cells after synthesis
     - 68,101
     - 66,873
   * - Die side (um)
     - 203.04
     - 198.72

Worst path of each module pair
------------------------------

The placement stage prints these lines (``paths:``) after every run.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_sched.u_key_expand``
     - ``u_sched.u_key_expand``
     - 2.3
   * - ``u_sched.g_lane[1].u_lane``
     - same lane
     - 39.0
   * - ``u_sched.g_lane[2].u_lane``
     - same lane
     - 41.9
   * - ``u_sched.g_lane[0].u_lane``
     - same lane
     - 46.7
   * - ``u_sched.g_lane[3].u_lane``
     - same lane
     - 51.6
   * - ``u_ghash``
     - ``u_ghash``
     - 61.8
   * - ``u_ctr_ram``
     - ``u_sched``
     - 63.0
   * - ``u_sched``
     - ``u_sched``
     - 73.7
   * - input ports
     - ``u_gate``
     - 74.1
   * - ``u_ctr_ram``
     - ``u_hold``
     - 82.2

The key expansion is now the worst group, from ``round[0]`` through the
rotation mux, the S-boxes and the round-key XOR chain into ``current``.
``synth_margin.rst`` proposes an RTL change for it. The lanes keep 39 ps or
more.

Hold at the FF corner was read once from the placed layout with the FF
libraries and ideal clocks. One SRAM write-data pin misses by 0.15 ps::

   u_key_ram1.u_macro/wd_in[12] (fakeram_256x128)   58.00   57.85   -0.15 (VIOLATED)
   u_key_ram0.u_macro/wd_in[12] (fakeram_256x128)   58.00   60.45    2.45 (MET)

The SRAM views ask for 58 ps of hold, and hold repair follows the clock
tree, so this is left to that stage.

Equivalence
-----------

``make equiv`` proved the placed netlist, with its scan chains stitched,
equal to the RTL. ``scan_en`` was held at 0 and the scan outputs were taken
off both sides. The target took 47 s of wall time on 4 threads, writing the
reference included::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0 ... control_rule: off ...
   cells ignored: TAPCELL_ASAP7_75t_L; boxes, compared at their pins alone: 5

With two clocks the glitch and crossing rules are off, so the proof says
nothing about the clock-domain crossings. Registers are matched freely
rather than one to one.

Not checked
-----------

The run was not routed, so there is no DRC count and no extracted timing.
The shift mode was checked for unconstrained endpoints but its slack was
not reported.
