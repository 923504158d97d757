First whole sign-off
====================

The first ``make place cts route finish`` from a clean build folder, on
commit ``9d5661d``, followed by ``signoff run signoff/emory_ide.toml`` with
12 cores, took about 26 minutes of sign-off. It ended with SIGNOFF FAIL,
26 checks passed and three failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 74 s
           fail constant_output: 22 constant outputs not listed ... err_record[64] ...
           fail unread_input: 1 unread inputs not listed ...: ahb_htrans[0]
   FAIL  drc          3 of 5 items passed, 1211 s
           fail rule/M7.W.2: 80 of 'Max. horizontal width of M7 : 640nm' ...
           fail rule/V6.S.1-2-3: 584 of 'Min. spacing between V6 : 45nm' ...
   PASS  slack        48 of 48 items passed, 473 s
   PASS  ir           2 of 2 items passed, 1521 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for emory_ide

Causes and fixes
----------------

``structure``: the 22 constant outputs are the reserved bits [85:64] of
the error record, which the record format fixes at zero, and the unread
input is ``ahb_htrans[0]``, which the slave does not need because it treats
SEQ and NONSEQ alike. Both are now listed under ``[[allow]]`` with these
reasons, and ``structure`` passed 7 of 7 on the next layout.

``drc``: the power grid stacked vias from the M6 straps straight to the
1.6 um M9 straps. That left M7 landing pads 1.6 um wide, against the deck's
640 nm maximum, and the default V6 via arrays broke the 45 nm cut spacing.
The grid now has its own M7 straps of 544 nm under the M9 straps, with V6
cuts at a 78 nm pitch.

``record``: no figures were recorded yet. The run to record them is made
once ``drc`` passes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +42.1 / +220.9 / +296.6 ps
   * - Hold slack, SS / TT / FF (func)
     - +29.1 / +18.9 / +10.0 ps
   * - Clock latency, skew, slew (core_clk, SS)
     - 211 ps, 17 ps, 41 ps at TT
   * - Port skew
     - 8.9 ps
   * - Power (workload, TT)
     - 49.4 mW, 25.2 mW of it in the SRAMs
   * - Static IR drop
     - 1.70% (11.9 mV)
   * - Die, core
     - 198.72 um square (39,490 um2), 37,791 um2
   * - Cells after synthesis, placed
     - 66,121, 74,834
   * - Wire length, vias
     - 581 mm, 775,065
   * - Routing violations
     - 0
   * - DRC markers beyond stock rules
     - 664
   * - Coverage, lines and branches
     - 97.3%, 96.2%
   * - Mutants caught, all and control
     - 86.7%, 80.0%

The bench figures are ``ghash_cycles_per_block`` 4.0 (workload), 3.996
(bulk) and 4.0 (short), ``lane_limited_cycles_per_block`` 4.444, and
``verdict_latency_cycles`` 10.

Not run in this record: the ECO stage (it changed nothing), and the
project's own checks, which ran on the same layout separately (scan shift
through all 8 chains, 0% SLVT, 60.9% utilization of the core L).
