Verification
============

The block is verified against the specification in :doc:`interface` by a
self-checking top-level testbench, by unit tests of each unit, by a
reference model, by two Murphi models of the ordering and replay rules, and
by a four-state reset check. The sign-off command then repeats the
testbench on the RTL and both netlists and plants mutants in the RTL
(:doc:`signoff`).

Top-level testbench
-------------------

``tb/emory_ide_tb.sv`` was written from the specification, not from the
RTL. Its expected results come from a SystemVerilog AES-GCM model in
``tb/ide_ref_pkg.sv``, which is checked at the start of every run against
nine GCM cases and an 11-TLP traffic run written by the Python reference
model (``tests/cases/ide_vectors.hex``, from ``tests/cases/make_cases.py``).
``make bench`` builds it in Verilator and runs each test; ``tb/run.sh
--four-state`` runs the same tests in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Run
     - What it checks
     - Figure (first sign-off and release run)
   * - workload
     - 256-byte completions on one sub-stream, a 64-byte posted write on
       another stream every eighth TLP, a key-set switch in the middle, the
       link offered at the Gen4 x2 rate and paced by ``rx_ready``; gives
       the activity for power
     - ``ghash_cycles_per_block`` 4.000
   * - bulk
     - Back-to-back 4096-byte TLPs on one key (R5)
     - 3.996
   * - short
     - Back-to-back header-only and 16-byte TLPs on one key (R3), counter
       presets and reads under traffic
     - 4.000
   * - altkey
     - 256-byte completions alternating between two keys (R1), against
       ``16 * ceil((N + 1) / LANES)`` cycles a TLP
     - ``lane_limited_cycles_per_block`` 4.444 (formula 4.444)
   * - latency
     - One-block and header-only TLPs on an idle block, and a long TLP
       timed by a MAC failure (R2)
     - ``verdict_latency_cycles`` 10
   * - resets
     - Each reset alone in mid-traffic, both together, at the minimum
       length, from a random start, at every fab cycle of a register
       access, an access in the first cycle after each reset, and the tail
       of a cut TLP (R6, R7, R8, S4)
     -
   * - errors
     - Each beat-0 failure, MAC and length failures (R10), locks and
       unlocks, TLPs dropped behind a late failure (S2), ``err_ready`` low
       for 10,000 cycles with a failure inside (R9), status words
     -
   * - regs
     - Every register, AHB-Lite protocol assertions, read-back of core
       state (R12), install refusals for all 30 slots, reinstall into the
       same slot (S1), install under rotating one-block TLPs (S5), and a
       ``CTR_HI`` preset swept across a TLP's lookup cycle (V4)
     -
   * - random
     - Random TLP streams, 3DW and 4DW headers, lengths 0 to 1024 DWs,
       several streams, random back-pressure (R11)
     -
   * - backpressure
     - ``pt_ready`` held low until the holding buffer fills, twice, with a
       drop at the buffer's wrap; then the longest firmware counter access
       under seven kinds of back-to-back two-beat traffic (V6)
     - ``ctr_wait_fab_cycles`` 11 (bound 11), release run
   * - records
     - Error records in exact verdict order where verdicts overtake
       arrivals, the overflow count and bit (V1)
     -
   * - transfer_resets
     - ``fab_rst_n``, ``core_rst_n`` and both, at the minimum length, in
       every fab cycle of eight register transfers at three fab phases
       (729 cases at the sign-off periods, V2)
     -

The ``resets`` run asserts each reset in mid-traffic with no register
transfer in progress, and ``core_rst_n`` alone at fab offsets 0 to 8 of a
``STREAM1`` write and read at one phase. ``transfer_resets`` covers
``fab_rst_n``, ``core_rst_n`` and both at every fab offset of eight key,
``LOCK`` and counter transfers, at three phases each, and checks that the
outcome is whole, that the handshake returns to idle and that the next
access completes.

Release 1.2 changed the testbench by the ECO's patch
(``eco/core_reset_seen.patch``), which ``make patched`` applies to a copy
of the sources in ``build/patched/src``, and ``tb/`` keeps the 1.1 testbench.
Every layout is built from that copy.
The patched testbench checks ``STATUS.CORE_RESET_SEEN`` wherever a reset is
tested. Every test reads it first after both resets at its start. The
``resets`` run reads it after a core reset alone, after a fab reset alone
(where ``KEY_VALID`` must still show the keys) and in a fab reset whose
first access is the ``STATUS`` read, and checks that a write of 1 clears
it. ``transfer_resets`` reads, clears and reads back the bit in every case,
and requires it set in 243 of 243 cases of each reset kind. The register
unit test requires the bit in every poll after a reset, releases the two
resets in both orders and together, and clears the bit after each step of
its fab reset sweep. ``make bench`` and ``make unit-patched`` run both on
the patched RTL; CI runs the patched testbench in sign-off's bench check of
the 850 MHz configuration instead, with the patched unit test. Run on the
1.1 RTL, at commit ``6c8c0f1`` with ``make eco-bench-1.1``, the patched
testbench fails, as it must: ``resets`` fails on the fab reset alone, and
``transfer_resets`` reads the bit in 0 of 243 fab-reset cases and in 173 of
243 cases of both resets.

Every run checks early records (reasons 1 to 6) in order among
themselves and late records (8 and 9) in order among themselves, because
the bench's model does not know how the two interleave. The records run
checks the whole sequence.

All twelve runs pass. Together they take about 5 s of simulation in
Verilator (``make bench``).

Clock periods
-------------

The testbench runs at any pair of clock periods. ``+period_ns`` sets the
``core_clk`` period and ``+fab_period_ns`` the ``fab_clk`` period, 1.176 ns
and 2.5 ns when they are left out, as in sign-off's runs. ``tb/run.sh``
passes them from ``--period`` and ``--fab-period``, and takes ``--seed``,
``--build DIR`` for its own build and log folder, and ``--model DIR`` to run
a model built earlier with ``--build-only``. Both simulators round each half
period to 1 ps, so 1.053 ns runs as 1.054 ns and 1.111 ns as 1.112 ns. The
bench measures both periods from the first clock edges and works from the
measured values.

Two runs were tied to the sign-off periods. The testbench matrix below
found both.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - Tied to 1.176 ns and 2.5 ns
     - Now
   * - ``regs``
     - The preset sweep waited 6, 9 and 10 fab cycles after the install
       and started each TLP 8 to 28 core cycles after a point eight fab
       cycles ahead of the preset's request. Eight fab cycles are a whole
       number of core cycles (17.007) only at the sign-off periods. At 7 of
       the 10 period pairs of the matrix no preset met the lookup cycle.
     - The waits are derived from both periods, each TLP is placed against
       the preset's predicted decode, and each aimed case is checked
   * - ``transfer_resets``
     - A core reset that fell in the same time step as a ``core_clk``
       falling edge was judged at that edge, before it had reached the
       outputs (``rx_ready, pt_valid or err_valid high in core reset`` at
       1.054 ns and 1.112 ns)
     - The outputs at that edge are left to the check 1 ps after the
       reset falls

The ``workload`` run paces the link in core cycles, at 32 Gb/s at 1.176 ns
and 37.6 Gb/s at 1.0 ns. That keeps GHASH the bottleneck at a shorter
period, so its figure still measures GHASH against sign-off's goal of 4
cycles a block, and it was left so. ``tb/pending`` lists this and the other
known limits of the clock handling.

Preset sweep
~~~~~~~~~~~~

Each race of the sweep in the ``regs`` run installs a key set into an
invalid slot, presets the slot's counter with a ``CTR_HI`` write some fab
cycles later, and sends a TLP of the slot with a wrong MAC, whose error
record names the counter it used. The slot turns valid 37 core cycles after
the install is decoded, so a preset decoded 36 cycles after the install is
the last one accepted. If the TLP's beat 0 is read in the next cycle, the
preset reaches the counter SRAM in the TLP's lookup cycle and must win over
the TLP's counter update (mutant 5). This is the lookup case.

The bench predicts the core edge that decodes each request from the edges
of both clocks and the latencies below, which come from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Latency
   * - Address phase of a write to its request (``creq``)
     - 3 ``fab_clk`` edges
   * - Request to its decode in ``core_regs``
     - 3 ``core_clk`` edges
   * - Install's decode to the end of its transfer
     - 4 ``fab_clk`` edges
   * - End of the wait to the preset's request
     - 4 ``fab_clk`` edges
   * - Install's decode to the slot turning valid
     - 37 ``core_clk`` cycles
   * - TLP posted to its beat 0 read by the classifier
     - 2 ``core_clk`` edges

After a wait of w fab cycles the preset is therefore decoded
``3 + floor((w + 7 + p) * T_fab / T_core)`` core cycles after the install,
where p is the phase of the first ``fab_clk`` edge after the install's
decode, more than 0 and at most 1 fab period. The sweep has three cases.
The early wait is the shortest that decodes the preset at least 27 cycles
after the install at any phase, so that a TLP read up to 10 cycles after the
decode still comes after the install's end. The late wait is the shortest
that decodes it 37 or more cycles after the install at any phase, so that it
is always refused. The lookup wait is one less than the late wait. Both fab
periods of the matrix give the same waits.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``core_clk`` (ns)
     - Early
     - Lookup
     - Late
     - Slips
   * - 0.95
     - 3
     - 5
     - 6
     - 2 / 2
   * - 1.0
     - 3
     - 6
     - 7
     - 2 / 1
   * - 1.053
     - 4
     - 7
     - 8
     - 1 / 0
   * - 1.111
     - 4
     - 8
     - 9
     - 0 / 0
   * - 1.176
     - 5
     - 8
     - 9
     - 2 / 0

In each case the TLP is read from 10 cycles before the preset's decode to
10 cycles after it, once with 1 DW and once with 64 DWs of payload, which
makes 126 races. A lookup race takes one fab cycle less where that decodes
the preset in the lookup cycle. The two lookup races whose TLP is read one
cycle after the decode are aimed exactly. At some period ratios no whole
number of fab cycles reaches the lookup cycle. At 1.0 ns against 2.5 ns the
two clocks keep only two phases, and the preset is decoded 35 cycles after
the install with a wait of 5 fab cycles and 37 with a wait of 6. In those
races the bench lengthens one low phase
of ``fab_clk`` during the wait, by the fraction of a period that puts the
preset's request in the middle of the core cycle three edges before the
lookup decode. Two asynchronous clocks drift against each other in silicon,
so the slip only adds a phase that a simple ratio of simulated periods
leaves out. The last column above gives the number of aimed races that
needed a slip, at 2.5 ns and at 2.506 ns (``fab_clk slipped in`` in the
run's log).

The run fails unless every aimed case was hit:

- early case: at least one TLP before the key was valid and one on the
  preset;
- lookup case: both aimed races end with the preset accepted and the TLP on
  the old counter;
- late case: every preset refused.

Every race also compares the response of its ``CTR_HI`` write with the
prediction. A preset decoded 37 or more cycles after the install must be
refused and any other accepted, or the run reports ``preset decoded N cycles
after the install was refused`` (or accepted). The checks were seen to fail
on three bad inputs at 1.0 ns against 2.5 ns. With the install taken as 38
cycles the run gave 16 such errors, and with the exact aim left out it
reported ``the lookup cycle was met in 0 of 2 aimed races (wait 6)``, both
in Verilator with the crossing latencies above. Mutant 5 failed with
``unexpected error record ... reason 8 counter 00001020fffffff1`` in the
four-state simulator with the sweep of release 1.2, also at 1.176 ns
against 2.5 ns and at 0.95 ns against 2.506 ns, and sign-off's mutant run
catches it in ``regs`` with the sweep above (r18_850, r18_1ghz).

The committed testbench (``tb/`` at commit e3e4b40, which release 1.2
patches only in its reset checks) fails at 1.053 ns. Built from a copy of
that commit and run as ``emory_ide_tb +test=regs +seed=1 +period_ns=1.053
+fab_period_ns=2.5``, it gave:

.. code-block:: text

   [83147.4 ns] regs: 126 preset races: 62 TLPs before the key was valid, 54 on the old counter, 10 on the preset
   [83147.4 ns] regs: 84 presets refused, 0 reached the SRAM after a TLP of the slot had read the old counter
   ERROR 83147.4 ns [regs] no preset reached the SRAM after a TLP of its slot read the old counter
   BENCH FAIL regs: 1 errors

Over the 30 cells of the released RTL, that testbench passed 9 (both fab
periods at 1.176 ns and 2.506 ns at 0.95 ns). ``regs`` failed in the other
21, and ``transfer_resets`` in 9 of them.

At the sign-off periods the sweep gives the same outcomes with seeds 1, 7
and 13. With the latencies above the run ends at 91,192.3 ns in cycle
77,544 (release 1.2: 87,487.9 ns, cycle 74,394).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``regs`` at 1.176 ns and 2.5 ns, seeds 1, 7 and 13
     - Release 1.2
     - Release 1.8
   * - Races
     - 126
     - 126
   * - TLP before the key was valid
     - 75
     - 73
   * - TLP on the old counter
     - 28
     - 27
   * - TLP on the preset
     - 23
     - 26
   * - Presets refused
     - 43
     - 43
   * - Preset in the SRAM after the TLP read the old counter
     - 2
     - 2

Testbench matrix
----------------

``make bench-matrix`` runs the whole testbench at each ``core_clk`` period
of 0.95, 1.0, 1.053, 1.111 and 1.176 ns, each against ``fab_clk`` at 2.5 ns
and at 2.506 ns, with seeds 1, 7 and 13, on two variants of the sources:
the released RTL and testbench, and release 1.2 (a copy with
``eco/core_reset_seen.patch`` applied). That makes 60 cells. It is not part
of ``make ci``. ``tb/matrix.sh`` copies each variant into
``build/tbm/matrix``, builds each once, runs the cells on ``MATRIX_JOBS``
jobs (6), prints a line for each finished cell with its verdict and a
running count, and writes ``summary.csv``. It fails if any cell fails or
cannot run, and a cell still running after 900 s fails. ``MATRIX_PERIODS``,
``MATRIX_FAB_PERIODS`` and ``MATRIX_SEEDS`` change the matrix, and
``tb/matrix.sh --four-state`` runs it in the four-state simulator.

The second fab period is off every small ratio to the core periods. As
simulated in ps, the ratios of 2.506 ns to 0.95, 1.0, 1.054, 1.112 and
1.176 ns have denominators of 475, 500, 527, 556 and 84 in lowest terms, so
a ``fab_clk`` edge falls at 84 or more phases of ``core_clk``. Against
2.5 ns the denominators are 19, 2, 527, 278 and 294, and at 1.0 ns the two
clocks keep only two phases.

The run below was made on 2026-12-26 on the work tree of commit d4bef48
with the changes described here, in Verilator. Every cell passed (60 of
60, 12 of 12 tests each). ``make bench-matrix`` took 382 s, of which 297 s
were the two builds, side by side.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``core_clk`` (ns)
     - Released, 2.5 ns
     - Released, 2.506 ns
     - 1.2, 2.5 ns
     - 1.2, 2.506 ns
   * - 0.95
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - 1.0
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - 1.053
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - 1.111
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - 1.176
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3

The same matrix in the four-state simulator (``tb/matrix.sh --four-state``)
also passed 60 of 60, in 204 s. The patched testbench still fails on
the 1.1 RTL, as ``make eco-bench-1.1`` (at ``6c8c0f1``) requires: run the same way in a copy,
``resets`` fails on the fab reset alone, and ``transfer_resets`` reads
``CORE_RESET_SEEN`` in 0 of 243 fab-reset cases and in 173 of 243 cases of
both resets.

1 GHz grade
-----------

Release 1.3 is verified with the release 1.2 testbench, unchanged, at the
grade's periods. The grade's design description (``build/1ghz/design.json``,
written by ``eco/patched_design.py`` from ``design.json``) names the
patched copy with ``core_clk`` at 1.0 ns, and sign-off's bench check runs
all twelve tests from it.

At 1.0 and 2.5 ns the edges of the two clocks line up every 5 ns, so a run
sees only two relative phases. In the grade's sign-off the four runs that
cross between the clocks, ``regs``, ``resets``, ``transfer_resets`` and
``backpressure``, therefore take ``+fab_period_ns=2.506``, within sign-off's
1% of the fab period. Sign-off allows twelve runs and all are used, so the
same four are run at exactly 2.5 ns as an own check of ``make signoff``
(``grade-crossing-runs``, which runs ``tb/run.sh --period 1.0 --fab-period
2.5`` on the patched copy).

.. list-table:: Sign-off's bench check of the grade, at 1.0 ns
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - ``ghash_cycles_per_block``
     - 4
   * - ``lane_limited_cycles_per_block``
     - 4.444
   * - ``verdict_latency_cycles``
     - 10
   * - ``ctr_wait_fab_cycles``
     - 10 (25 core cycles)

The ``workload`` run offers 37.6 Gb/s at 1.0 ns, so GHASH is the bottleneck
in it and its figure measures GHASH against the goal of 4 cycles a block.

Four-state run
--------------

``tb/run.sh --four-state resets`` used to print 62 assertion messages at
2.94 ns, before the first reset, in release 1.1 as in 1.2: 60 from the
in-flight count checks in ``aes_sched`` (``rtl/aes_sched.sv`` lines 640 and
641, one pair for each of the 30 slots) and 2 from the credit count checks
in ``ghash_unit`` (lines 276 and 277). Both pairs check a counter against
its width and are gated by the synchronized core reset only. The cause was
in the testbench. The ``resets`` run waited 3.7 ns before its first reset,
with ``core_rst_n`` high from time zero. The reset synchronizer, never
reset, clocked in the high input and released the core at the second
``core_clk`` edge (1.764 ns), and at the third edge (2.94 ns) the checks
evaluated counters that had never been reset and were unknown. In
Verilator the counters start from random values, which almost always pass
the checks. The run now asserts both resets before the first clock edge,
as the reset check (``make xcheck``) does, still at the minimum length and
from the unknown start state. The four-state run of all twelve tests then
passes with no assertion message. The RTL is unchanged.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Scope
   * - ``make model-check``
     - The Python model against FIPS-197 (S-box, AES-256 key expansion and
       Appendix C.3) and "The Galois/Counter Mode of Operation (GCM)",
       Appendix B, Test Cases 13 to 16
   * - ``make unit``
     - One self-checking testbench per unit (lane, GHASH, scheduler and key
       expansion, ingress, holding buffer and gate and report, registers),
       and the reset skew tests below, each in Verilator and in the
       four-state simulator; and the build test
       ``tests/unit/run_tree_bounds.sh``
   * - ``tests/unit/run_tree_bounds.sh``
     - Each grade's make run started from a run without a grade, as
       ``make signoff`` starts it, against the same grade's run alone: the
       clock tree's bounds must carry the grade's own skew bound
       (``CTS_MAX_SKEW_PS``, 15 ps in the low-power grade) and every make
       variable must have the same value. It fails with ``tools/tools.mk``
       of ``f8dd953``, where the low-power grade's tree
       bounds came from the parent's environment (``-max_skew 30``)
   * - ``make unit-patched``
     - The register unit test and the reset skew tests on the patched copy
       of the sources, from which every layout is built
   * - ``tests/unit/run_reset_skew.sh``
     - A reset that one register sees at an edge and another misses. Two
       copies of the units run in lockstep, one with the reset just before
       the edge and one just after, and after the edge each listed register
       takes a random per-bit mix of the two. A fab reset at the edge that
       ends ``Launch`` or ``Hold``, or in ``Request``, must leave the core
       registers unchanged or changed by the cut write alone (``ahb_regs``
       with ``core_regs``), also where the master clears a random part of
       ``HWDATA`` with ``ahb_hresetn`` before the edge and the rest after
       it. A core reset at an edge where a ``CTR_HI`` write or a status
       flush starts, waits or is granted must leave every counter SRAM word
       old or whole (``core_regs``, ``ingress_ctr``, ``gate_status``). Both
       fail on the RTL of ``6dbf21c`` (``make reset-skew-before``), and the
       fab test with the write data cleared fails on that of ``72f1411``
       (``make reset-skew-wdata-before``)
   * - ``make xcheck``
     - The whole block from unknown state through a minimum-length reset:
       no control output may be unknown afterwards (R8)
   * - ``make xcheck-netlist``
     - The same check on the final netlist with the kit's cell models and
       the SRAM models, run by ``make signoff`` among the own checks (V7)
   * - ``make gate-mutants``
     - The scheduler and GHASH unit tests count gated clock edges of each
       lane and of the GHASH datapath. Each must fail on a copy whose gate
       enable is stuck at 1 (V3)
   * - ``make stress``
     - Header-only and one-block TLPs with ``pt_ready`` low, printing the
       peaks of the 6-bit counts of TLPs in flight and GHASH credits (V5)
   * - ``make formal``
     - k-induction proofs of the counter pipeline with the classifier
       driven from its ports, and three weakened variants that must fail
       (V4)
   * - ``make model``
     - The Murphi models (:doc:`models`)
   * - ``make cases-check``
     - The committed vector files are what their generators write

The hand-off views have checks of their own in ``make handoff-check``
(:doc:`integration`, Hand-off views as checked). Those that release 1.6
adds, each with the broken input that it fails:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Scope and broken input
   * - ``handoff-check-context``
     - Step 1, the hand-off netlist in sign-off's context against
       sign-off's figures, 2 ps; step 2, every view port against step 1,
       +1/-3 ps. Fails on budgets counted from the midpoint of the
       reference's arrivals, and on a view with one arc moved by 5 ps
   * - ``handoff-scan-en``
     - ``scan_en`` setup and hold at every scan flop and gate test enable,
       with the counts of both from the netlist. Fails on a netlist with one
       test enable cut from ``scan_en``
   * - ``handoff-check-chains``
     - Every chain traced in the hand-off netlist against the chain view.
       Fails on a view with two flops swapped
   * - ``handoff-shift-splice-bad``
     - The splice of ``scan_en``'s arcs refuses a donor without them

Each check was seen to fail on a bad input: the model on a flipped byte of
a vector, every unit test on deliberately broken copies of its RTL, the
reset check with the access enables left out of reset, the testbench on a
flipped expected beat, a changed reason code, a corrupted vector file and
on each mutant it catches.

Mutants
-------

The first whole sign-off run caught 86.7% of the mutants drawn over all
modules and 80.0% in control logic, above the bars of 26 in 30 and 14 in
20. The testbench was then extended for the survivors. In the release 1.8
run (r18_850, r18_1ghz and r18_lp, ``runs/release_1_8.rst``) it caught 29 of
30 over all modules and 20 of 20 in control logic in each grade, and
coverage was 98.1% of lines and 97.4% of branches. Mutants 11 and 17 (the
write notice ``cnote`` and the first stage of its synchronizer stuck at 1)
were caught as a hang of ``backpressure``, except mutant 11 in r18_1ghz,
which that run failed outright.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mutant
     - Change
     - Outcome
   * - 5
     - ``rtl/ingress_ctr.sv``: the check that a firmware preset hits the
       slot of an in-flight counter update, stuck at 0
     - Caught by the ``regs`` run's preset sweep since the release run.
       A ``CTR_HI`` write accepted while the slot is invalid reaches the
       SRAM in the lookup cycle of the first TLP after an install; the
       mutant then gives that TLP's successor the old counter plus one
   * - 14
     - ``rtl/aes_lane.sv``: lane 2's input clock-gate enable stuck at 1
     - Survives sign-off: it changes power only, and sign-off's testbench
       sees only the ports. The scheduler unit test's gating check fails
       on it (``make gate-mutants``, 20 errors, all on lane 2's input
       clock)

Known weaknesses
----------------

These were found while the checks were written and run. None is hidden by
a pending row.

- The Python model's published vectors were typed in. They were compared
  with an independent GCM implementation on 300 random vectors in a scratch
  run, which is not part of the repository.
- The testbench does not judge data outputs while their valid is low. After
  reset, ``pt_sop``, ``pt_eop`` and the other ``pt_`` data outputs, 74 bits
  of ``err_record`` and, on the netlist, seven ``scan_out`` bits are
  unknown until first written; the reset checks accept that, since none of
  them is a control output.
- The preset sweep in the ``regs`` run places its presets from the
  install's 37 cycles and the crossing latency, both taken from the RTL. If
  either changes, its per-race and aimed-case checks fail instead of passing
  quietly. The Murphi pipeline model lets an install complete only while no
  preset waits, so it does not contain that case.
- The stress run reached 7 of 63 TLPs in flight on one slot and 3 of 63
  GHASH credits. These are the peaks of that traffic, not proved maxima;
  the assertions guard the rest.
- The lane clock-gating check runs in the unit tests, because the top-level
  bench may not reach inside the design. Sign-off's mutant run therefore
  still counts a lane's gate enable stuck at 1 as a survivor.
- The firmware wait bound of 10 core cycles comes from the RTL. The bench's
  traffic produced grants after at most 8 waiting cycles, so a bound one
  cycle smaller would also pass today's runs.
- The equivalence check of a netlist needs about half a minute when the
  netlists are equal, but on a wrong netlist it ran into its time budget
  (exit 2, a failure that names no difference). It does not check the
  clock-domain crossings. The sign-off command's ``equiv``, ``rtl`` and
  ``crossings`` checks cover the final netlist.
- Gate and report keeps status increments in saturating counters until it
  can write them, and loses the counts that the interface's status word
  description gives. ``ERR_STATUS`` stops counting
  dropped records at 0xFFFF.
- The scan-shift check proves each chain's length and inversion, not the
  order of its flops.
- The four-state netlist check runs without delays, from one seed, with
  both resets released together.
- The GHASH unit test draws different traffic in the two simulators from
  the same seed, so its two runs are not the same case.
- The spare cells are idle in every simulation of the netlist: no test
  drives them, and the spare flops hold an unknown value because their
  clock is tied. No layout of this release uses one.
- The reset skew tests mix only the registers that they list, in the
  register crossing and the counter SRAM's write paths. Other units are not
  tested for a reset that splits registers. The key SRAMs' writes are not
  tested either: their address and data registers have no reset, and every
  key slot is invalid after a core reset. At a core period of 2.3 ns
  against a fab period of 1.1 ns the core side rarely takes the one-cycle
  request, so few cut writes there take effect.
- In a fab reset alone, the first access after the reset is a core
  register access in ``transfer_resets``, the unit test's fab sweep and the
  mid-traffic case of ``resets``, because those tests time the handshake on
  it. Only one case of ``resets`` reads ``STATUS`` first.
- The top-level testbench releases both resets together. The order of
  release varies only in the register unit test, with one fixed gap.
- In release 1.4 the clock gates' closure and the power goal are measured
  on the one workload run, at 37.6 Gb/s. The gates were not chosen by it,
  but no other traffic was run for power.
- The scan-shift check of release 1.4 shifts through the inserted gates
  with ``scan_en`` at 1; no test checks that a gate closes in functional
  mode on a netlist, beyond sign-off's gate-level bench and the
  equivalence proof with the gates taken as enables.
- Release 1.5's gate clones (``clockgate$_N_leafM``) share their gate's
  enable and test enable; the equivalence proof, with the gates taken as
  enables, and sign-off's gate-level bench cover them, and the scan-shift
  check shifts through them. Its tree's balance, SRAM spread and port
  trunks are measured by the project's own reports
  (``make clock-reports hold-buffers``), which are reports, not checks; the
  tree stage's SRAM spread check (10 ps) is the only one that stops the
  flow, and it was seen to stop a run at 12.8 ps. The misses are listed in
  ``tb/pending``.
- The hand-off view checks of release 1.6 time with OpenSTA alone and
  hold the views to the sign-off driver; their weaknesses are listed in
  ``tb/pending``.
- The count checks in ``aes_sched`` and ``ghash_unit`` are gated by the
  synchronized reset alone, so they report unknown counts whenever the
  block is clocked before its first reset. No test does that any more (see
  Four-state run).
