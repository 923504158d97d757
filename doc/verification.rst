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
       (729 cases, V2)
     -

The ``resets`` run asserts each reset in mid-traffic with no register
transfer in progress, and ``core_rst_n`` alone at fab offsets 0 to 8 of a
``STREAM1`` write and read at one phase. ``transfer_resets`` covers
``fab_rst_n``, ``core_rst_n`` and both at every fab offset of eight key,
``LOCK`` and counter transfers, at three phases each, and checks that the
outcome is whole, that the handshake returns to idle and that the next
access completes.

Release 1.2 changes the testbench by the ECO's patch
(``eco/core_reset_seen.patch``), which ``make eco-src`` applies to a copy
of the sources in ``build/eco1/src``, and ``tb/`` keeps the 1.1 testbench.
The patched testbench checks ``STATUS.CORE_RESET_SEEN`` wherever a reset is
tested. Every test reads it first after both resets at its start. The
``resets`` run reads it after a core reset alone, after a fab reset alone
(where ``KEY_VALID`` must still show the keys) and in a fab reset whose
first access is the ``STATUS`` read, and checks that a write of 1 clears
it. ``transfer_resets`` reads, clears and reads back the bit in every case,
and requires it set in 243 of 243 cases of each reset kind. The register
unit test requires the bit in every poll after a reset, releases the two
resets in both orders and together, and clears the bit after each step of
its fab reset sweep. ``make eco-bench`` runs both on the patched RTL, and
``make eco-bench-1.1`` runs the patched testbench on the 1.1 RTL, where it
must fail. It does: ``resets`` fails on the fab reset alone, and
``transfer_resets`` reads the bit in 0 of 243 fab-reset cases and in 173 of
243 cases of both resets.

Every run checks early records (reasons 1 to 6) in order among
themselves and late records (8 and 9) in order among themselves, because
the bench's model does not know how the two interleave. The records run
checks the whole sequence.

All twelve runs pass. Together they take about 5 s of simulation in
Verilator (``make bench``).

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
       each in Verilator and in the four-state simulator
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

Each check was seen to fail on a bad input: the model on a flipped byte of
a vector, every unit test on deliberately broken copies of its RTL, the
reset check with the access enables left out of reset, the testbench on a
flipped expected beat, a changed reason code, a corrupted vector file and
on each mutant it catches.

Mutants
-------

The first whole sign-off run caught 86.7% of the mutants drawn over all
modules and 80.0% in control logic, above the bars of 26 in 30 and 14 in
20. The testbench was then extended for the survivors. In the release run
(``runs/release.rst``) it caught 29 of 30 over all modules and 20 of 20 in
control logic. Coverage in that run was 98.2% of lines and 97.5% of
branches.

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
- The preset sweep in the ``regs`` run reaches the lookup cycle only
  because an install takes 37 cycles and the AHB crossing has its present
  latency. If either changes, its coverage check fails instead of passing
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
- Gate and report keeps status increments in small saturating counters
  until it can write them; counts beyond the saturation, and counts not
  yet written at a core reset, are lost. ``ERR_STATUS`` stops counting
  dropped records at 0xFFFF.
- The scan-shift check proves each chain's length and inversion, not the
  order of its flops.
- The four-state netlist check runs without delays, from one seed, with
  both resets released together.
- The GHASH unit test draws different traffic in the two simulators from
  the same seed, so its two runs are not the same case.
- The free spare cells are idle in every simulation of the netlist: no
  test drives them, and the spare flops hold an unknown value because their
  clock is tied. The one spare that release 1.2 uses
  (``spare_lane0_1_nand2x1_2``, the data input of ``CORE_RESET_SEEN``) is
  exercised by sign-off's gate-level run of the patched testbench on the
  ECO's netlist and by the four-state netlist check.
- In a fab reset alone, the first access after the reset is a core
  register access in ``transfer_resets``, the unit test's fab sweep and the
  mid-traffic case of ``resets``, because those tests time the handshake on
  it. Only one case of ``resets`` reads ``STATUS`` first.
- The top-level testbench releases both resets together. The order of
  release varies only in the register unit test, with one fixed gap.
- ``tb/run.sh --four-state resets`` fails on 62 messages of the in-flight
  count assertions in ``aes_sched`` at 2.94 ns, before the first reset is
  released, in release 1.1 as in 1.2. The bench itself ends in BENCH PASS,
  and the Verilator runs, which sign-off uses, are clean. The cause was not
  looked into.
