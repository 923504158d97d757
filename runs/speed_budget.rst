Speed budget of the path groups
===============================

emory_ide is signed off at 850 MHz, with ``core_clk`` at 1.176 ns and the
asynchronous ``fab_clk`` at 2.5 ns, at SS with 35 ps of setup uncertainty and
5% derates. A faster speed grade is under study at 950 MHz (1.053 ns) and
1 GHz (1.0 ns). It keeps the outline, the pins and the function, and
``fab_clk``, the shift clocks, the uncertainties and every port budget keep
their absolute values. Only ``core_clk``'s period changes, which the func
SDC takes from ``CORE_PERIOD_PS``. This record tells you where each path group
of the release 1.2 layout stands at the two periods and what bounds its worst
path. It does not choose the period, which trial placements decide.

Path groups
-----------

``flow/path_groups.tcl`` splits the paths of both modes into the groups
below. A group that ends inside a unit starts from the flops of its clock,
and the paths that start at a port, an SRAM or the other clock have groups
of their own. The timer puts a path that matches two groups into both, so
the groups are built not to overlap. An endpoint that a port or an SRAM
reaches as well as a flop is therefore counted in two groups, once for each
kind of start.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Group
     - Paths
   * - ``lane0`` to ``lane3``
     - Into the registers and clock-gate enables of one AES lane, its round
       included
   * - ``key_expansion``
     - Into key expansion
   * - ``scheduler``
     - Into the scheduler, its three FIFOs, the key-set credit
       ``ks_credit`` and the key SRAMs' inputs
   * - ``ghash_operand``, ``ghash``
     - Into the GHASH operand, through the digit step, and into the rest of
       GHASH
   * - ``ingress``, ``counters``
     - Into the classifier, skid buffer and ciphertext FIFO, and into the
       counter pipeline with the counter SRAM's inputs. ``counters`` also
       holds the counter SRAM's read into the write-back register
   * - ``holding``, ``gate_report``, ``core_regs``
     - Into the holding buffer with the hold SRAMs' inputs, into gate and
       report, and into the core registers and the core reset synchronizer
   * - ``key_ram_read``, ``hold_ram_read``
     - From the key SRAMs (broadcast register, token FIFO) and from the hold
       SRAMs (output stage)
   * - ``ctr_ram_to_ingress``, ``ctr_ram_to_scheduler``, ``ctr_ram_to_ghash``,
       ``ctr_ram_to_holding``, ``ctr_ram_to_status``
     - From the counter SRAM into the classifier, the scheduler, GHASH, the
       holding buffer, and gate and report with the core registers
   * - ``rx_inputs``, ``pt_ready``, ``err_ready``
     - From the input ports
   * - ``rx_outputs``, ``pt_outputs``, ``ae_err_outputs``
     - To the output ports
   * - ``ahb_ports``, ``fab_logic``
     - From and to the AHB ports, and between the registers on ``fab_clk``
   * - ``scan_ports``
     - From ``scan_en`` and ``scan_in``, and to ``scan_out``
   * - ``crossing_fab_to_core``, ``crossing_core_to_fab``
     - The register crossing, bounded to 1 ns by ``set_max_delay``
   * - ``reset_bounds``
     - From ``core_rst_n`` and ``fab_rst_n``, and the synchronized core reset
       into the fab side, bounded to 1 ns
   * - ``recovery``
     - Recovery of the three flops with an asynchronous clear (``rx_ready``,
       ``pt_valid``, ``err_valid``) from the core reset synchronizer

To use the groups in a layout script, source the file once the design, the
mode's SDC and the parasitics (the placement estimate or a SPEF) are read,
and call ``report_path_groups``. It prints one line a group,
``groups: NAME worst_slack_ps tns_ps endpoints failing``, and stops with an
error when a path is left in one of the timer's own groups or a start and
end pair is found in two groups. The groups belong to the constraints of the
current mode, so a script that times both modes sources the file once with
each mode current.

How the figures were made
-------------------------

The sign-off figures come from the release 1.2 sign-off run of commit
``3179e8f`` (``runs/release_1_2.rst``), from its folder
``/var/cache/emory-ide/release12_build/signoff/emory_ide-eco1``, in
``timing/func/SS/sta.tsv`` and ``timing/shift/SS/sta.tsv``. Each ``slack``
line of these files gives the worst path of one endpoint in one of sign-off's
own path groups. The setup, output setup and recovery lines are used,
23,238 in each mode. ``scripts/speed_budget.py`` reads the ``group_path`` commands of
``flow/path_groups.tcl`` and places every line in its group. It stops on a
line that it cannot read and on a line that falls in no group or in two.

A path from ``core_clk`` to ``core_clk``, a port on ``core_clk`` included,
loses the whole cut of the period, 123 ps at 1.053 ns and 176 ps at 1.0 ns.
The paths under ``set_max_delay``, the paths on ``fab_clk`` and every path of
the shift mode keep their slack. No path of the block is a half-cycle path,
since no register takes a falling edge, there is no latch and no port delay
is given on a falling edge. The clock gates check their enables against the
rising edge. The script stops if a timer run or ``sta.tsv`` shows otherwise.
``sta.tsv`` gives no clock for the SRAMs and clock gates, which are no sinks
of the tree, so the script takes them on ``core_clk``. The timer runs show
each of them on ``core_clk`` alone.

Because ``sta.tsv`` keeps one path for each endpoint in each of sign-off's
groups, a group whose worst path ends where another group's path is worse
cannot be seen in it. This is so for
``key_ram_read``, ``hold_ram_read`` and ``fab_logic``. For these the table
takes the timer's figure, once the worse path at the same endpoint is found
in ``sta.tsv``, and the generated part lists each case.

The timer runs read the release 1.2 layout
(``/var/cache/emory-ide/release12_build/eco1/flow/final.def``) into OpenROAD
with the SS Liberty views of both Vts, the clock gates' views mended as in
``scripts/check_handoff_sdc.tcl``, sign-off's SS SPEF, and the SDC of the
mode with ``::clock_tree_built`` set. As in sign-off, the SPEF is read before
the SDC, for the port budgets' mean clock arrival, and again after it. The
runs were made with ``CORE_PERIOD_PS`` unset and at 1000, in both modes, on
4 threads, in ``build/budget/``. The shift SDC does not read
``CORE_PERIOD_PS``, so both shift runs give the same figures.

What limits each group comes from the report of its worst path in the run at
1.176 ns. Stages are the cells of the data path, the launching flop or SRAM
included. The wire delay is the sum of the net delays from each driver to
its load. The load of each wire is in the delay of the cell that drives it,
so the wire delay alone is small, and the distance between the path's ends
and along its cells is given as well. An SRAM's clock to output is 218 ps
typical and 240 ps with the 10% derate of its typical-only view, and no Vt
swap shortens it. A path whose buffers take more than 40% of its cell delay
is taken as limited by wire and fan-out.

For each group that fails at 1.0 ns, the script estimates what a Vt swap of
every cell on its worst path would save. The delay of each Vt against RVT is
the mean over twelve cells of the kit (``INVx1``, ``BUFx2``, ``AND2x2``,
``OR2x2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AO21x1``, ``AOI21x1``,
``AO32x1``, ``OA21x2`` and ``OAI21x1``) at 40 ps of input slew and 2.88 fF,
from the SS views. LVT takes 0.751 and SLVT 0.601 of the RVT delay. The
estimate leaves slews, loads and the other paths of the group as they are.

To make the table again, run the timer four times and then the generator,
from the project root::

    scripts/speed_budget.py time --mode func
    scripts/speed_budget.py time --mode func --period 1000
    scripts/speed_budget.py time --mode shift
    scripts/speed_budget.py time --mode shift --period 1000
    scripts/speed_budget.py table

Each timer run takes 5.5 to 7 min. ``table`` takes a few seconds, rewrites the
generated part below and fails when a group differs from the timer by more
than 2 ps.

Results
-------

``scripts/speed_budget.py table`` generates the rest of this section from the
release 1.2 sign-off files and the four timer runs above.

.. Generated by scripts/speed_budget.py from here to the closing comment. Do not edit.

.. list-table:: Worst setup slack of each group at SS, in ps
   :header-rows: 1
   :widths: 13 6 9 8 8 8 7 41

   * - Group
     - Mode
     - 1.176 ns, sign-off
     - 1.053 ns
     - 1.0 ns
     - TNS at 1.0 ns
     - Failing at 1.0 ns
     - What limits the worst path
   * - ``lane0``
     - func
     - +72.8
     - -50.2
     - -103.2
     - -8,473.0
     - 128
     - Logic depth. 24 stages, 16 LVT, cells 1023 ps, wires 7 ps, ends 24 um apart, 51 um along the path
   * - ``lane1``
     - func
     - +79.1
     - -43.9
     - -96.9
     - -5,357.2
     - 126
     - Logic depth. 25 stages, 19 LVT, cells 1017 ps, wires 8 ps, ends 44 um apart, 73 um along the path
   * - ``lane2``
     - func
     - +70.9
     - -52.1
     - -105.1
     - -8,016.4
     - 128
     - Logic depth. 24 stages, 15 LVT, cells 1029 ps, wires 5 ps, ends 8 um apart, 37 um along the path
   * - ``lane3``
     - func
     - +65.4
     - -57.6
     - -110.6
     - -7,972.1
     - 128
     - Logic depth. 23 stages, 13 LVT, cells 1042 ps, wires 7 ps, ends 44 um apart, 60 um along the path
   * - ``key_expansion``
     - func
     - +74.6
     - -48.4
     - -101.4
     - -6,216.4
     - 125
     - Logic depth. 25 stages, 16 LVT, cells 1040 ps, wires 4 ps, 2 buffers 71 ps, ends 7 um apart, 27 um along the path
   * - ``scheduler``
     - func
     - +122.2
     - -0.8
     - -53.8
     - -2,420.0
     - 228
     - Logic depth. 27 stages, 23 LVT, cells 972 ps, wires 4 ps, ends 15 um apart, 25 um along the path
   * - ``ghash_operand``
     - func
     - +132.4
     - +9.4
     - -43.6
     - -596.4
     - 31
     - Logic depth. 15 stages, 5 LVT, cells 955 ps, wires 13 ps, 1 buffer 66 ps, ends 25 um apart, 50 um along the path
   * - ``ghash``
     - func
     - +158.1
     - +35.1
     - -17.9
     - -19.1
     - 2
     - Logic depth. 13 stages, 1 LVT, cells 926 ps, wires 15 ps, 2 buffers 124 ps, ends 27 um apart, 48 um along the path
   * - ``ingress``
     - func
     - +93.3
     - -29.7
     - -82.7
     - -494.3
     - 23
     - Logic depth. 28 stages, 27 LVT, cells 981 ps, wires 18 ps, ends 120 um apart, 146 um along the path
   * - ``counters``
     - func
     - +141.6
     - +18.6
     - -34.4
     - -48.4
     - 3
     - SRAM clock to output, 240 ps. 18 stages, 17 LVT, cells 927 ps, wires 12 ps, SRAM 240 ps, ends 72 um apart, 92 um along the path
   * - ``holding``
     - func
     - +160.4
     - +37.4
     - -15.6
     - -26.2
     - 2
     - Logic depth. 22 stages, 16 LVT, cells 922 ps, wires 12 ps, ends 68 um apart, 83 um along the path
   * - ``gate_report``
     - func
     - +193.0
     - +70.0
     - +17.0
     - 0.0
     - 0
     - Logic depth. 19 stages, 0 LVT, cells 898 ps, wires 10 ps, 2 buffers 126 ps, ends 36 um apart, 53 um along the path
   * - ``core_regs``
     - func
     - +230.6
     - +107.6
     - +54.6
     - 0.0
     - 0
     - Logic depth. 12 stages, 1 LVT, cells 867 ps, wires 10 ps, 2 buffers 197 ps, ends 21 um apart, 23 um along the path
   * - ``key_ram_read``
     - func
     - +659.8 (timer)
     - +536.8
     - +483.8
     - 0.0
     - 0
     - SRAM clock to output, 240 ps. 3 stages, 0 LVT, cells 402 ps, wires 7 ps, SRAM 240 ps, ends 58 um apart, 60 um along the path
   * - ``hold_ram_read``
     - func
     - +616.5 (timer)
     - +493.5
     - +440.5
     - 0.0
     - 0
     - SRAM clock to output, 240 ps. 4 stages, 0 LVT, cells 454 ps, wires 7 ps, SRAM 240 ps, ends 51 um apart, 91 um along the path
   * - ``ctr_ram_to_ingress``
     - func
     - +218.9
     - +95.9
     - +42.9
     - 0.0
     - 0
     - SRAM clock to output, 240 ps. 13 stages, 5 LVT, cells 815 ps, wires 30 ps, SRAM 240 ps, 3 buffers 146 ps, ends 138 um apart, 158 um along the path
   * - ``ctr_ram_to_scheduler``
     - func
     - +179.7
     - +56.7
     - +3.7
     - 0.0
     - 0
     - SRAM clock to output, 240 ps. 20 stages, 14 LVT, cells 871 ps, wires 17 ps, SRAM 240 ps, 1 buffer 25 ps, ends 74 um apart, 108 um along the path
   * - ``ctr_ram_to_ghash``
     - func
     - +168.7
     - +45.7
     - -7.3
     - -27.5
     - 14
     - SRAM clock to output, 240 ps. 21 stages, 18 LVT, cells 889 ps, wires 22 ps, SRAM 240 ps, 2 buffers 83 ps, ends 116 um apart, 146 um along the path
   * - ``ctr_ram_to_holding``
     - func
     - +175.4
     - +52.4
     - -0.6
     - -0.6
     - 1
     - SRAM clock to output, 240 ps. 23 stages, 22 LVT, cells 876 ps, wires 19 ps, SRAM 240 ps, 1 buffer 25 ps, ends 183 um apart, 189 um along the path
   * - ``ctr_ram_to_status``
     - func
     - +111.8
     - -11.2
     - -64.2
     - -444.7
     - 12
     - SRAM clock to output, 240 ps. 21 stages, 19 LVT, cells 941 ps, wires 27 ps, SRAM 240 ps, 1 buffer 47 ps, ends 57 um apart, 196 um along the path
   * - ``rx_inputs``
     - func
     - +165.4
     - +42.4
     - -10.6
     - -27.4
     - 3
     - Port budget, 420 ps outside. 11 stages, 3 LVT, cells 452 ps, wires 28 ps, 4 buffers 179 ps, ends 165 um apart, 170 um along the path
   * - ``rx_outputs``
     - func
     - +471.2
     - +348.2
     - +295.2
     - 0.0
     - 0
     - Port budget, 420 ps outside. 3 stages, 0 LVT, cells 250 ps, wires 2 ps, 1 buffer 74 ps, ends 23 um apart, 23 um along the path
   * - ``pt_ready``
     - func
     - +178.7
     - +55.7
     - +2.7
     - 0.0
     - 0
     - Port budget, 470 ps outside. 11 stages, 10 LVT, cells 406 ps, wires 24 ps, 4 buffers 150 ps, ends 62 um apart, 105 um along the path
   * - ``pt_outputs``
     - func
     - +419.5
     - +296.5
     - +243.5
     - 0.0
     - 0
     - Port budget, 470 ps outside. 4 stages, 0 LVT, cells 253 ps, wires 4 ps, 2 buffers 104 ps, ends 30 um apart, 45 um along the path
   * - ``err_ready``
     - func
     - +87.6
     - -35.4
     - -88.4
     - -15,838.6
     - 308
     - Port budget, 590 ps outside. 13 stages, 11 LVT, cells 381 ps, wires 10 ps, 5 buffers 189 ps, ends 55 um apart, 59 um along the path
   * - ``ae_err_outputs``
     - func
     - +258.0
     - +135.0
     - +82.0
     - 0.0
     - 0
     - Port budget, 590 ps outside. 4 stages, 0 LVT, cells 286 ps, wires 12 ps, 2 buffers 145 ps, ends 83 um apart, 83 um along the path
   * - ``ahb_ports``
     - func
     - +592.5
     - +592.5
     - +592.5
     - 0.0
     - 0
     - Port budget, 1250 ps outside. 14 stages, 2 LVT, cells 574 ps, wires 4 ps, 1 buffer 35 ps, ends 41 um apart, 44 um along the path
   * - ``fab_logic``
     - func
     - +1762.6 (timer)
     - +1762.6
     - +1762.6
     - 0.0
     - 0
     - Logic depth. 10 stages, 0 LVT, cells 640 ps, wires 23 ps, 3 buffers 220 ps, ends 79 um apart, 90 um along the path
   * - ``scan_ports``
     - func
     - +246.2
     - +123.2
     - +70.2
     - 0.0
     - 0
     - Port budget, 590 ps outside. 4 stages, 1 LVT, cells 282 ps, wires 21 ps, 3 buffers 182 ps, ends 166 um apart, 166 um along the path
   * - ``crossing_fab_to_core``
     - func
     - +238.2
     - +238.2
     - +238.2
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 11 stages, 0 LVT, cells 730 ps, wires 7 ps, ends 13 um apart, 36 um along the path
   * - ``crossing_core_to_fab``
     - func
     - +624.7
     - +624.7
     - +624.7
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 7 stages, 0 LVT, cells 339 ps, wires 4 ps, 1 buffer 57 ps, ends 42 um apart, 44 um along the path
   * - ``reset_bounds``
     - func
     - +648.5
     - +648.5
     - +648.5
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 8 stages, 2 LVT, cells 317 ps, wires 13 ps, 6 buffers 220 ps, ends 54 um apart, 77 um along the path
   * - ``recovery``
     - func
     - +410.6
     - +287.6
     - +234.6
     - 0.0
     - 0
     - Wire and fan-out, buffers 621 ps. 19 stages, 5 LVT, cells 717 ps, wires 20 ps, 17 buffers 621 ps, ends 185 um apart, 258 um along the path
   * - ``lane0``
     - shift
     - +8896.8
     - +8896.8
     - +8896.8
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 24 stages, 16 LVT, cells 1023 ps, wires 7 ps, ends 24 um apart, 51 um along the path
   * - ``lane1``
     - shift
     - +8903.1
     - +8903.1
     - +8903.1
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 25 stages, 19 LVT, cells 1017 ps, wires 8 ps, ends 44 um apart, 73 um along the path
   * - ``lane2``
     - shift
     - +8894.9
     - +8894.9
     - +8894.9
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 24 stages, 15 LVT, cells 1029 ps, wires 5 ps, ends 8 um apart, 37 um along the path
   * - ``lane3``
     - shift
     - +8889.4
     - +8889.4
     - +8889.4
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 23 stages, 13 LVT, cells 1042 ps, wires 7 ps, ends 44 um apart, 60 um along the path
   * - ``key_expansion``
     - shift
     - +8898.6
     - +8898.6
     - +8898.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 25 stages, 16 LVT, cells 1040 ps, wires 4 ps, 2 buffers 71 ps, ends 7 um apart, 27 um along the path
   * - ``scheduler``
     - shift
     - +8946.2
     - +8946.2
     - +8946.2
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 27 stages, 23 LVT, cells 972 ps, wires 4 ps, ends 15 um apart, 25 um along the path
   * - ``ghash_operand``
     - shift
     - +8956.4
     - +8956.4
     - +8956.4
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 15 stages, 5 LVT, cells 955 ps, wires 13 ps, 1 buffer 66 ps, ends 25 um apart, 50 um along the path
   * - ``ghash``
     - shift
     - +8982.1
     - +8982.1
     - +8982.1
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 13 stages, 1 LVT, cells 926 ps, wires 15 ps, 2 buffers 124 ps, ends 27 um apart, 48 um along the path
   * - ``ingress``
     - shift
     - +8917.3
     - +8917.3
     - +8917.3
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 28 stages, 27 LVT, cells 981 ps, wires 18 ps, ends 120 um apart, 146 um along the path
   * - ``counters``
     - shift
     - +8965.6
     - +8965.6
     - +8965.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 18 stages, 17 LVT, cells 927 ps, wires 12 ps, SRAM 240 ps, ends 72 um apart, 92 um along the path
   * - ``holding``
     - shift
     - +8984.4
     - +8984.4
     - +8984.4
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 22 stages, 16 LVT, cells 922 ps, wires 12 ps, ends 68 um apart, 83 um along the path
   * - ``gate_report``
     - shift
     - +9017.0
     - +9017.0
     - +9017.0
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 19 stages, 0 LVT, cells 898 ps, wires 10 ps, 2 buffers 126 ps, ends 36 um apart, 53 um along the path
   * - ``core_regs``
     - shift
     - +9054.6
     - +9054.6
     - +9054.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 12 stages, 1 LVT, cells 867 ps, wires 10 ps, 2 buffers 197 ps, ends 21 um apart, 23 um along the path
   * - ``key_ram_read``
     - shift
     - +9483.8 (timer)
     - +9483.8
     - +9483.8
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 3 stages, 0 LVT, cells 402 ps, wires 7 ps, SRAM 240 ps, ends 58 um apart, 60 um along the path
   * - ``hold_ram_read``
     - shift
     - +9440.5 (timer)
     - +9440.5
     - +9440.5
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 4 stages, 0 LVT, cells 454 ps, wires 7 ps, SRAM 240 ps, ends 51 um apart, 91 um along the path
   * - ``ctr_ram_to_ingress``
     - shift
     - +9042.9
     - +9042.9
     - +9042.9
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 13 stages, 5 LVT, cells 815 ps, wires 30 ps, SRAM 240 ps, 3 buffers 146 ps, ends 138 um apart, 158 um along the path
   * - ``ctr_ram_to_scheduler``
     - shift
     - +9003.7
     - +9003.7
     - +9003.7
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 20 stages, 14 LVT, cells 871 ps, wires 17 ps, SRAM 240 ps, 1 buffer 25 ps, ends 74 um apart, 108 um along the path
   * - ``ctr_ram_to_ghash``
     - shift
     - +8992.7
     - +8992.7
     - +8992.7
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 21 stages, 18 LVT, cells 889 ps, wires 22 ps, SRAM 240 ps, 2 buffers 83 ps, ends 116 um apart, 146 um along the path
   * - ``ctr_ram_to_holding``
     - shift
     - +8999.4
     - +8999.4
     - +8999.4
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 23 stages, 22 LVT, cells 876 ps, wires 19 ps, SRAM 240 ps, 1 buffer 25 ps, ends 183 um apart, 189 um along the path
   * - ``ctr_ram_to_status``
     - shift
     - +8935.8
     - +8935.8
     - +8935.8
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 21 stages, 19 LVT, cells 941 ps, wires 27 ps, SRAM 240 ps, 1 buffer 47 ps, ends 57 um apart, 196 um along the path
   * - ``rx_inputs``
     - shift
     - +6409.4
     - +6409.4
     - +6409.4
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 11 stages, 3 LVT, cells 452 ps, wires 28 ps, 4 buffers 179 ps, ends 165 um apart, 170 um along the path
   * - ``rx_outputs``
     - shift
     - +6715.2
     - +6715.2
     - +6715.2
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 3 stages, 0 LVT, cells 250 ps, wires 2 ps, 1 buffer 74 ps, ends 23 um apart, 23 um along the path
   * - ``pt_ready``
     - shift
     - +6472.7
     - +6472.7
     - +6472.7
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 11 stages, 10 LVT, cells 406 ps, wires 24 ps, 4 buffers 150 ps, ends 62 um apart, 105 um along the path
   * - ``pt_outputs``
     - shift
     - +6713.5
     - +6713.5
     - +6713.5
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 4 stages, 0 LVT, cells 253 ps, wires 4 ps, 2 buffers 104 ps, ends 30 um apart, 45 um along the path
   * - ``err_ready``
     - shift
     - +6501.6
     - +6501.6
     - +6501.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 13 stages, 11 LVT, cells 381 ps, wires 10 ps, 5 buffers 189 ps, ends 55 um apart, 59 um along the path
   * - ``ae_err_outputs``
     - shift
     - +6672.0
     - +6672.0
     - +6672.0
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 4 stages, 0 LVT, cells 286 ps, wires 12 ps, 2 buffers 145 ps, ends 83 um apart, 83 um along the path
   * - ``ahb_ports``
     - shift
     - +6342.5
     - +6342.5
     - +6342.5
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 14 stages, 2 LVT, cells 574 ps, wires 4 ps, 1 buffer 35 ps, ends 41 um apart, 44 um along the path
   * - ``fab_logic``
     - shift
     - +9262.6 (timer)
     - +9262.6
     - +9262.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 10 stages, 0 LVT, cells 640 ps, wires 23 ps, 3 buffers 220 ps, ends 79 um apart, 90 um along the path
   * - ``scan_ports``
     - shift
     - +6616.1
     - +6616.1
     - +6616.1
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 4 stages, 0 LVT, cells 324 ps, wires 25 ps, 3 buffers 205 ps, ends 196 um apart, 198 um along the path
   * - ``crossing_fab_to_core``
     - shift
     - +238.2
     - +238.2
     - +238.2
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 11 stages, 0 LVT, cells 730 ps, wires 7 ps, ends 13 um apart, 36 um along the path
   * - ``crossing_core_to_fab``
     - shift
     - +624.7
     - +624.7
     - +624.7
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 7 stages, 0 LVT, cells 339 ps, wires 4 ps, 1 buffer 57 ps, ends 42 um apart, 44 um along the path
   * - ``reset_bounds``
     - shift
     - +648.5
     - +648.5
     - +648.5
     - 0.0
     - 0
     - Max-delay bound of 1000 ps. 8 stages, 2 LVT, cells 317 ps, wires 13 ps, 6 buffers 220 ps, ends 54 um apart, 77 um along the path
   * - ``recovery``
     - shift
     - +9234.6
     - +9234.6
     - +9234.6
     - 0.0
     - 0
     - No limit at the 10 ns shift clocks. 19 stages, 5 LVT, cells 717 ps, wires 20 ps, 17 buffers 621 ps, ends 185 um apart, 258 um along the path

Groups taken from the timer, whose worst path sta.tsv hides behind a worse one at the same endpoint:

* func ``key_ram_read``: u_key_ram0.u_macro/clk to u_sched.u_tok_fifo.entry[307]$_DFFE_PP_/D, +659.8 ps, behind ``scheduler`` (u_sched.h_pending_keyset$_DFFE_PP_/QN, +269.7 ps)
* func ``hold_ram_read``: u_hold_ram1.u_macro/clk to u_hold.out_beat[0][60]$_DFFE_PP_/D, +616.5 ps, behind ``pt_ready`` (pt_ready, +219.2 ps)
* func ``fab_logic``: u_fab_rst_sync.rst_n_out$_DFF_PN0_/CLK to u_ahb_regs.cwdata[22]$_DFFE_PP_/D, +1762.6 ps, behind ``ahb_ports`` (ahb_hwdata[22], +1020.9 ps)
* shift ``key_ram_read``: u_key_ram0.u_macro/clk to u_sched.u_tok_fifo.entry[307]$_DFFE_PP_/D, +9483.8 ps, behind ``scheduler`` (u_sched.h_pending_keyset$_DFFE_PP_/QN, +9093.7 ps)
* shift ``hold_ram_read``: u_hold_ram1.u_macro/clk to u_hold.out_beat[0][60]$_DFFE_PP_/D, +9440.5 ps, behind ``pt_ready`` (pt_ready, +6513.2 ps)
* shift ``fab_logic``: u_fab_rst_sync.rst_n_out$_DFF_PN0_/CLK to u_ahb_regs.cwdata[22]$_DFFE_PP_/D, +9262.6 ps, behind ``ahb_ports`` (ahb_hwdata[22], +6770.9 ps)

.. list-table:: Groups that fail at 1.0 ns: the worst path's cell delay by Vt and what a swap of every cell on it would save, in ps
   :header-rows: 1

   * - Group
     - 1.053 ns
     - 1.0 ns
     - RVT / LVT / SLVT
     - All LVT saves
     - All SLVT saves
     - Fixed bound
     - Needs at least
   * - ``lane0``
     - -50.2
     - -103.2
     - 409 / 614 / 0
     - 102
     - 286
     - none
     - Vt change, SLVT
   * - ``lane1``
     - -43.9
     - -96.9
     - 289 / 728 / 0
     - 72
     - 261
     - none
     - Vt change, SLVT
   * - ``lane2``
     - -52.1
     - -105.1
     - 439 / 590 / 0
     - 109
     - 293
     - none
     - Vt change, LVT
   * - ``lane3``
     - -57.6
     - -110.6
     - 486 / 556 / 0
     - 121
     - 305
     - none
     - Vt change, LVT
   * - ``key_expansion``
     - -48.4
     - -101.4
     - 451 / 590 / 0
     - 112
     - 298
     - none
     - Vt change, LVT
   * - ``scheduler``
     - -0.8
     - -53.8
     - 225 / 747 / 0
     - 56
     - 239
     - none
     - Vt change, LVT
   * - ``ghash_operand``
     - +9.4
     - -43.6
     - 737 / 218 / 0
     - 183
     - 337
     - none
     - Vt change, LVT
   * - ``ghash``
     - +35.1
     - -17.9
     - 867 / 59 / 0
     - 216
     - 358
     - none
     - Vt change, LVT
   * - ``ingress``
     - -29.7
     - -82.7
     - 112 / 869 / 0
     - 28
     - 218
     - none
     - Vt change, SLVT
   * - ``counters``
     - +18.6
     - -34.4
     - 0 / 687 / 0
     - 0
     - 137
     - SRAM clock to output, 240 ps
     - Vt change, SLVT
   * - ``holding``
     - +37.4
     - -15.6
     - 343 / 579 / 0
     - 85
     - 252
     - none
     - Vt change, LVT
   * - ``ctr_ram_to_ghash``
     - +45.7
     - -7.3
     - 113 / 536 / 0
     - 28
     - 152
     - SRAM clock to output, 240 ps
     - Vt change, LVT
   * - ``ctr_ram_to_holding``
     - +52.4
     - -0.6
     - 0 / 636 / 0
     - 0
     - 127
     - SRAM clock to output, 240 ps
     - Vt change, SLVT
   * - ``ctr_ram_to_status``
     - -11.2
     - -64.2
     - 46 / 655 / 0
     - 11
     - 149
     - SRAM clock to output, 240 ps
     - Vt change, SLVT
   * - ``rx_inputs``
     - +42.4
     - -10.6
     - 370 / 82 / 0
     - 92
     - 164
     - Port budget, 420 ps outside
     - Vt change, LVT
   * - ``err_ready``
     - -35.4
     - -88.4
     - 58 / 322 / 0
     - 15
     - 88
     - Port budget, 590 ps outside
     - RTL change

.. list-table:: Port shares from the worst path of each port group, in ps
   :header-rows: 1

   * - Group
     - Outside
     - Share at 1.176
     - Share at 1.0
     - Uncertainty
     - Setup
     - Clock offset
     - Left at 1.176
     - Left at 1.0
     - Data path
     - Slack at 1.176
     - Slack at 1.0, timer
   * - ``rx_inputs``
     - 420
     - 756
     - 580
     - 35
     - 23.9
     - +32.9
     - 664.2
     - 488.2
     - 498.8
     - +165.4
     - -10.6
   * - ``rx_outputs``
     - 420
     - 756
     - 580
     - 35
     - 0.0
     - -2.2
     - 723.2
     - 547.2
     - 252.0
     - +471.2
     - +295.2
   * - ``pt_ready``
     - 470
     - 706
     - 530
     - 35
     - 15.5
     - +34.1
     - 621.3
     - 445.3
     - 442.6
     - +178.7
     - +2.7
   * - ``pt_outputs``
     - 470
     - 706
     - 530
     - 35
     - 0.0
     - -4.7
     - 675.7
     - 499.7
     - 256.2
     - +419.5
     - +243.5
   * - ``err_ready``
     - 590
     - 586
     - 410
     - 35
     - 25.2
     - +36.2
     - 489.6
     - 313.6
     - 402.0
     - +87.6
     - -88.4
   * - ``ae_err_outputs``
     - 590
     - 586
     - 410
     - 35
     - 0.0
     - -5.1
     - 556.1
     - 380.1
     - 298.1
     - +258.0
     - +82.0

.. list-table:: Table against the timer, in ps
   :header-rows: 1

   * - Group
     - Mode
     - Table at 1.176
     - Timer at 1.176
     - Difference
     - Projected to 1.0
     - Timer at 1.0
     - Difference
   * - ``lane0``
     - func
     - +72.8
     - +72.8
     - +0.0
     - -103.2
     - -103.2
     - +0.0
   * - ``lane1``
     - func
     - +79.1
     - +79.1
     - +0.0
     - -96.9
     - -96.9
     - +0.0
   * - ``lane2``
     - func
     - +70.9
     - +70.9
     - -0.0
     - -105.1
     - -105.1
     - -0.0
   * - ``lane3``
     - func
     - +65.4
     - +65.4
     - -0.0
     - -110.6
     - -110.6
     - -0.0
   * - ``key_expansion``
     - func
     - +74.6
     - +74.6
     - -0.0
     - -101.4
     - -101.4
     - -0.0
   * - ``scheduler``
     - func
     - +122.2
     - +122.2
     - -0.0
     - -53.8
     - -53.8
     - -0.0
   * - ``ghash_operand``
     - func
     - +132.4
     - +132.4
     - -0.0
     - -43.6
     - -43.6
     - -0.0
   * - ``ghash``
     - func
     - +158.1
     - +158.1
     - +0.0
     - -17.9
     - -17.9
     - +0.0
   * - ``ingress``
     - func
     - +93.3
     - +93.3
     - +0.0
     - -82.7
     - -82.7
     - +0.0
   * - ``counters``
     - func
     - +141.6
     - +141.6
     - -0.0
     - -34.4
     - -34.4
     - -0.0
   * - ``holding``
     - func
     - +160.4
     - +160.4
     - +0.0
     - -15.6
     - -15.6
     - +0.0
   * - ``gate_report``
     - func
     - +193.0
     - +193.0
     - -0.0
     - +17.0
     - +17.0
     - -0.0
   * - ``core_regs``
     - func
     - +230.6
     - +230.6
     - -0.0
     - +54.6
     - +54.6
     - -0.0
   * - ``key_ram_read``
     - func
     - hidden
     - +659.8
     - 
     - +483.8
     - +483.8
     - +0.0
   * - ``hold_ram_read``
     - func
     - hidden
     - +616.5
     - 
     - +440.5
     - +440.5
     - +0.0
   * - ``ctr_ram_to_ingress``
     - func
     - +218.9
     - +218.9
     - +0.0
     - +42.9
     - +42.9
     - +0.0
   * - ``ctr_ram_to_scheduler``
     - func
     - +179.7
     - +179.7
     - -0.0
     - +3.7
     - +3.7
     - -0.0
   * - ``ctr_ram_to_ghash``
     - func
     - +168.7
     - +168.7
     - -0.0
     - -7.3
     - -7.3
     - -0.0
   * - ``ctr_ram_to_holding``
     - func
     - +175.4
     - +175.4
     - +0.0
     - -0.6
     - -0.6
     - +0.0
   * - ``ctr_ram_to_status``
     - func
     - +111.8
     - +111.8
     - -0.0
     - -64.2
     - -64.2
     - -0.0
   * - ``rx_inputs``
     - func
     - +165.4
     - +165.4
     - -0.0
     - -10.6
     - -10.6
     - -0.0
   * - ``rx_outputs``
     - func
     - +471.2
     - +471.2
     - +0.0
     - +295.2
     - +295.2
     - +0.0
   * - ``pt_ready``
     - func
     - +178.7
     - +178.7
     - +0.0
     - +2.7
     - +2.7
     - +0.0
   * - ``pt_outputs``
     - func
     - +419.5
     - +419.5
     - -0.0
     - +243.5
     - +243.5
     - -0.0
   * - ``err_ready``
     - func
     - +87.6
     - +87.6
     - -0.0
     - -88.4
     - -88.4
     - -0.0
   * - ``ae_err_outputs``
     - func
     - +258.0
     - +258.0
     - +0.0
     - +82.0
     - +82.0
     - +0.0
   * - ``ahb_ports``
     - func
     - +592.5
     - +592.5
     - +0.0
     - +592.5
     - +592.5
     - +0.0
   * - ``fab_logic``
     - func
     - hidden
     - +1762.6
     - 
     - +1762.6
     - +1762.6
     - +0.0
   * - ``scan_ports``
     - func
     - +246.2
     - +246.2
     - +0.0
     - +70.2
     - +70.2
     - +0.0
   * - ``crossing_fab_to_core``
     - func
     - +238.2
     - +238.2
     - +0.0
     - +238.2
     - +238.2
     - +0.0
   * - ``crossing_core_to_fab``
     - func
     - +624.7
     - +624.7
     - +0.0
     - +624.7
     - +624.7
     - +0.0
   * - ``reset_bounds``
     - func
     - +648.5
     - +648.5
     - +0.0
     - +648.5
     - +648.5
     - +0.0
   * - ``recovery``
     - func
     - +410.6
     - +410.6
     - +0.0
     - +234.6
     - +234.6
     - +0.0
   * - ``lane0``
     - shift
     - +8896.8
     - +8896.8
     - +0.0
     - +8896.8
     - +8896.8
     - +0.0
   * - ``lane1``
     - shift
     - +8903.1
     - +8903.1
     - +0.0
     - +8903.1
     - +8903.1
     - +0.0
   * - ``lane2``
     - shift
     - +8894.9
     - +8894.9
     - -0.0
     - +8894.9
     - +8894.9
     - -0.0
   * - ``lane3``
     - shift
     - +8889.4
     - +8889.4
     - -0.0
     - +8889.4
     - +8889.4
     - -0.0
   * - ``key_expansion``
     - shift
     - +8898.6
     - +8898.6
     - -0.0
     - +8898.6
     - +8898.6
     - -0.0
   * - ``scheduler``
     - shift
     - +8946.2
     - +8946.2
     - -0.0
     - +8946.2
     - +8946.2
     - -0.0
   * - ``ghash_operand``
     - shift
     - +8956.4
     - +8956.4
     - -0.0
     - +8956.4
     - +8956.4
     - -0.0
   * - ``ghash``
     - shift
     - +8982.1
     - +8982.1
     - +0.0
     - +8982.1
     - +8982.1
     - +0.0
   * - ``ingress``
     - shift
     - +8917.3
     - +8917.3
     - +0.0
     - +8917.3
     - +8917.3
     - +0.0
   * - ``counters``
     - shift
     - +8965.6
     - +8965.6
     - -0.0
     - +8965.6
     - +8965.6
     - -0.0
   * - ``holding``
     - shift
     - +8984.4
     - +8984.4
     - +0.0
     - +8984.4
     - +8984.4
     - +0.0
   * - ``gate_report``
     - shift
     - +9017.0
     - +9017.0
     - -0.0
     - +9017.0
     - +9017.0
     - -0.0
   * - ``core_regs``
     - shift
     - +9054.6
     - +9054.6
     - -0.0
     - +9054.6
     - +9054.6
     - -0.0
   * - ``key_ram_read``
     - shift
     - hidden
     - +9483.8
     - 
     - +9483.8
     - +9483.8
     - +0.0
   * - ``hold_ram_read``
     - shift
     - hidden
     - +9440.5
     - 
     - +9440.5
     - +9440.5
     - +0.0
   * - ``ctr_ram_to_ingress``
     - shift
     - +9042.9
     - +9042.9
     - +0.0
     - +9042.9
     - +9042.9
     - +0.0
   * - ``ctr_ram_to_scheduler``
     - shift
     - +9003.7
     - +9003.7
     - -0.0
     - +9003.7
     - +9003.7
     - -0.0
   * - ``ctr_ram_to_ghash``
     - shift
     - +8992.7
     - +8992.7
     - -0.0
     - +8992.7
     - +8992.7
     - -0.0
   * - ``ctr_ram_to_holding``
     - shift
     - +8999.4
     - +8999.4
     - +0.0
     - +8999.4
     - +8999.4
     - +0.0
   * - ``ctr_ram_to_status``
     - shift
     - +8935.8
     - +8935.8
     - -0.0
     - +8935.8
     - +8935.8
     - -0.0
   * - ``rx_inputs``
     - shift
     - +6409.4
     - +6409.4
     - -0.0
     - +6409.4
     - +6409.4
     - -0.0
   * - ``rx_outputs``
     - shift
     - +6715.2
     - +6715.2
     - +0.0
     - +6715.2
     - +6715.2
     - +0.0
   * - ``pt_ready``
     - shift
     - +6472.7
     - +6472.7
     - +0.0
     - +6472.7
     - +6472.7
     - +0.0
   * - ``pt_outputs``
     - shift
     - +6713.5
     - +6713.5
     - -0.0
     - +6713.5
     - +6713.5
     - -0.0
   * - ``err_ready``
     - shift
     - +6501.6
     - +6501.6
     - -0.0
     - +6501.6
     - +6501.6
     - -0.0
   * - ``ae_err_outputs``
     - shift
     - +6672.0
     - +6672.0
     - +0.0
     - +6672.0
     - +6672.0
     - +0.0
   * - ``ahb_ports``
     - shift
     - +6342.5
     - +6342.5
     - +0.0
     - +6342.5
     - +6342.5
     - +0.0
   * - ``fab_logic``
     - shift
     - hidden
     - +9262.6
     - 
     - +9262.6
     - +9262.6
     - +0.0
   * - ``scan_ports``
     - shift
     - +6616.1
     - +6616.1
     - +0.0
     - +6616.1
     - +6616.1
     - +0.0
   * - ``crossing_fab_to_core``
     - shift
     - +238.2
     - +238.2
     - +0.0
     - +238.2
     - +238.2
     - +0.0
   * - ``crossing_core_to_fab``
     - shift
     - +624.7
     - +624.7
     - +0.0
     - +624.7
     - +624.7
     - +0.0
   * - ``reset_bounds``
     - shift
     - +648.5
     - +648.5
     - +0.0
     - +648.5
     - +648.5
     - +0.0
   * - ``recovery``
     - shift
     - +9234.6
     - +9234.6
     - +0.0
     - +9234.6
     - +9234.6
     - +0.0

.. End of the generated part.

Where the faster periods fail
-----------------------------

At 1.053 ns nine groups fail. They are the four lanes (-43.9 to -57.6 ps),
key expansion (-48.4 ps), ``err_ready`` (-35.4 ps), ``ingress`` (-29.7 ps),
``ctr_ram_to_status`` (-11.2 ps) and the scheduler (-0.8 ps). At 1.0 ns
seven more fail: ``ghash_operand`` (-43.6 ps), ``counters`` (-34.4 ps),
``ghash`` (-17.9 ps), ``holding`` (-15.6 ps), ``rx_inputs`` (-10.6 ps),
``ctr_ram_to_ghash`` (-7.3 ps) and ``ctr_ram_to_holding`` (-0.6 ps).
``pt_ready`` (+2.7 ps) and ``ctr_ram_to_scheduler`` (+3.7 ps) are left with
less than 4 ps. The fab side, the crossings, the reset bounds and the whole
shift mode do not move, and the least of them is the fab-to-core crossing
with 238.2 ps.

The groups that earlier records name have moved since placement. Key
expansion, the worst group of the placed layout at +2.3 ps
(``place_close.rst``), signs off at +74.6 ps. The counter SRAM's paths into
the scheduler and the holding buffer, +63.0 and +82.2 ps there, sign off at
+179.7 and +175.4 ps. The lanes, the GHASH digit step into the operand and
the scheduler's key-set credit are the paths that ``synth_margin.rst`` and
``release_1_1.rst`` named, and they are still among the worst.

Ten of the failing groups are bounded by logic depth alone. Their worst
paths are 13 to 28 stages with 922 to 1,042 ps of cell delay and at most
18 ps of wire delay. By the estimate, an LVT swap of the worst path is enough
for lanes 2 and 3, key expansion, the scheduler (``queue_blocks`` into the
key-set credit ``ks_credit``), ``ghash_operand``, ``ghash`` and ``holding``.
Lanes 0 and 1 need SLVT, and so does ``ingress``, whose worst path (the
stream table into the FIFO's free count) is already 27 of 28 LVT. These
groups can be closed by a Vt change alone. Note that a swap must cover every
failing path of a group and not its worst one only. The lanes and key
expansion fail at 125 to 128 endpoints each with 5.4 to 8.5 ns of TNS, and
the block's SLVT share is limited to 32% of its cells. Where that is too
much, the RTL changes named in ``synth_margin.rst`` (the GHASH operand
chained from ``accum``, a register after the key expansion S-boxes) and in
``release_1_1.rst`` (a pipeline stage inside the lane round) remain.

Four groups start at the counter SRAM, whose 240 ps no Vt swap shortens:
``ctr_ram_to_status`` (-64.2 ps at 1.0 ns), ``counters`` (-34.4 ps),
``ctr_ram_to_ghash`` (-7.3 ps) and ``ctr_ram_to_holding`` (-0.6 ps). The
logic after the SRAM is mostly LVT already, 17 to 22 of 18 to 23 stages, so
three of them need SLVT on it (127 to 149 ps by the estimate) and
``ctr_ram_to_ghash`` needs LVT on its last RVT cells. The worst of them runs
from the read data to the status write data ``stx_wdata`` and covers 196 um
for ends 57 um apart.

Two groups are bounded by their port budget. ``rx_inputs`` keeps 488.2 ps
for a data path of 498.8 ps at 1.0 ns, 165 um from the ``rx_`` pins to the
skid register, and an LVT swap would cover it by the estimate. ``err_ready``
is the one failing group that a Vt change does not close. Of the 410 ps that
the 590 ps outside leave at 1.0 ns, uncertainty, setup and the clock offset
leave 313.6 ps for a 402.0 ps path, of which the input buffer and two hold
buffers take 86 ps. SLVT on the whole path is worth 88 ps against 88.4 ps
missing. It needs an RTL change, a register between the port and the error
queue. That skid register holds one more record, so it costs 97 flops
(``err_record`` and ``err_valid``) and a mux in front of the outputs. The
same change on ``pt_ready`` would cost 141 flops, should its 2.7 ps at
1.0 ns be lost.

Both ready inputs fan out unregistered. ``err_ready`` reaches the queue
entries (+87.6 ps at 1.176 ns), the dropped-record counter ``err_dropped``
(+97.8 ps), the tail valid bits and the overflow flag. Its worst path in the
timer run at 1.176 ns (``build/budget/timer_func_default.rpt``), without
the clock tree and the cells' input pins, is::

     590.00  819.42 v input external delay
      11.80  831.22 v err_ready (in)
      27.24  858.46 v input7731/Y (BUFx3_ASAP7_75t_L)
      28.73  887.66 v hold12722/Y (BUFx2_ASAP7_75t_R)
      29.61  917.32 v hold13407/Y (BUFx2_ASAP7_75t_R)
      25.91  943.32 v _075298_/Y (AND2x4_ASAP7_75t_L)
      16.62  960.64 ^ _075299_/Y (INVx2_ASAP7_75t_L)
      18.72  979.55 v _075327_/Y (OAI22x1_ASAP7_75t_L)
      32.86 1012.51 v _098094_/Y (AND2x2_ASAP7_75t_L)
       9.94 1022.53 ^ _098095_/Y (INVx1_ASAP7_75t_L)
      25.26 1047.82 ^ _098096_/Y (OR2x2_ASAP7_75t_L)
      33.70 1081.59 ^ _103264_/Y (AND2x2_ASAP7_75t_L)
      50.85 1133.15 ^ rebuffer3931/Y (BUFx3_ASAP7_75t_L)
      52.59 1189.05 ^ fanout9286/Y (BUFx3_ASAP7_75t_L)
      28.64 1221.37 ^ _103483_/Y (AO21x1_ASAP7_75t_L)
       0.05 1221.42 ^ u_gate.queue[2][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     -25.17 1309.06   library setup time
              87.64   slack (MET)

``pt_ready`` reaches the output stage of the holding buffer, ``out_beat``
(+178.7 ps), and its valid bits (+255.1 ps and more). Its worst path passes
the input buffer, a rebuffered ``AND2x4``, an ``AND2x2``, an ``OR3x2``, an
``AND2x2``, two inverters, two fan-out buffers of 101 ps together and an
``AO32x1`` into ``u_hold.out_beat[1][6]``. It arrives at 1,142.06 ps against
1,320.76 ps required.

Checks
------

The generator's table agreed with the timer in every group of both modes,
in the runs that made the table above. At 1.176 ns the 30 groups whose worst
path ``sta.tsv`` shows lay within 0.05 ps of the timer's worst slack in each
mode, which the timer prints to 0.1 ps. The three hidden ones were found
behind a worse path at the same endpoint. At 1.0 ns the projection of every
group lay within 0.05 ps of the timer run with ``CORE_PERIOD_PS=1000``. The
shift runs gave the same groups with the variable unset and set.

Each check was seen to fail on a broken input:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Result
   * - ``sta.tsv`` with an endpoint that no group takes
     - ``budget: FAIL u_sched.ks_credit[0]$_DFF_P_/QN to
       u_spare_unit.extra$_DFF_P_/D (setup) falls in no group``, exit 1
   * - ``sta.tsv`` with a slack of ``0.238l56``
     - ``budget: FAIL build/budget/bad_sta/unreadable/timing/func/SS/sta.tsv:4395:
       slack '0.238l56' is no number``, exit 1
   * - ``path_groups.tcl`` without ``lane2`` and with a second group on
       lane 3's state, in the timer
     - ``groups: 726 endpoints left in core_clk`` and ``254 start and end
       pairs in two groups``, the run stopped with an error
   * - The same copy, in the generator
     - ``budget: FAIL u_sched.g_lane[3].u_lane.state[76]$_DFF_P_/QN to
       u_sched.g_lane[3].u_lane.state[2]$_DFF_P_/D (setup) falls in groups
       lane3, lane3_again``, exit 1
   * - A timer log with lane 0 at +69.8 ps at 1.176 ns
     - ``budget: MISS func lane0: sign-off +72.8 ps, timer +69.8 ps``,
       exit 1, record left as it was
   * - A timer log with lane 3 at -105.6 ps at 1.0 ns
     - ``budget: MISS func lane3: projected -110.6 ps at 1.0 ns, timer
       -105.6 ps``, exit 1, record left as it was

Not checked
-----------

The Vt estimates were not timed, and no cell was swapped. The 1.053 ns column
is a projection, checked at 1.0 ns only, where the same rule holds. Hold,
the TT and FF corners and the sign-off checks other than setup and recovery
were not looked at. ``path_groups.tcl`` was used in single-mode runs only,
not in a layout script that holds both modes.
