Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the budgets. Each
finding below was fixed in the plan, and each has the test or run that
covers it. Runs named ``+test=NAME`` are testbench runs (``make bench``).
A second review of the plan added the cases S1 to S5. The model-checking
findings M1 to M3 are described in :doc:`models`. The cases V1 to V7 are
rules of the specification that the first signed-off testbench left
unchecked; each now has its own test, check or proof (:doc:`verification`).
V8 was found by one of those tests and fixed in release 1.2 by a metal-only
change (:doc:`release`). G1 to G5 came from a review of the plan for a faster
speed grade (950 MHz and 1 GHz), and G6 to G9 from the build and sign-off of
the 1 GHz grade, release 1.3. I1 to I3 came from a review of the plan to hold
the 1 GHz grade to the 850 MHz grade's power with clock gates, release 1.4.
J1 to J5 came from a review of the plan to build the low-power grade's clock
tree for its gates, release 1.5; their runs are in ``runs/clock_1ghz_lp.rst``.
K1 to K5 came from a review of the plan to complete the hand-off views for
both modes, release 1.6; their runs are in ``runs/handoff_views.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 256-byte completions alternating between two keys need 17 AES blocks
       each, 5 groups of 4 lanes (80 cycles), against 18 GHASH blocks (72
       cycles), so 4.44 cycles a block
     - serious
     - Stated as lane-limited traffic with its formula. Same-key TLPs are
       packed into one group, and the workload sends bulk traffic in runs on
       one key. ``LANES`` = 5 is taken if the first synthesis puts it nearer
       the planned size
     - ``+test=altkey`` (``lane_limited_cycles_per_block``),
       ``+test=workload``
   * - R2
     - A one-block TLP on an idle block: GHASH takes the data block long
       before E(J0) is ready, so the verdict comes 13 or more cycles later
     - serious
     - Groups launch as soon as the lanes are free. GHASH takes a TLP's last
       block only once the scheduler's credit says E(J0) is at most 9 cycles
       away
     - ``+test=latency`` (``verdict_latency_cycles``)
   * - R3
     - Back-to-back short TLPs on one key: loading H for every TLP in the one
       free key-SRAM cycle of 16 limits GHASH to one block in 5 to 8 cycles
     - serious
     - H is loaded only when the key changes
     - ``+test=short`` (``ghash_cycles_per_block``)
   * - R4
     - No S-box form fits 8,000 cells a lane: table S-boxes give 66,000 to
       95,000 cells for the block, and a smallest-area S-box misses the
       clock in LVT
     - serious
     - Low-depth composite-field S-box. One lane is synthesized alone first
       to measure its cells and round delay before ``LANES`` and the outline
       are set. The round gets the SLVT budget and placement priority
     - runs/lane_synthesis.rst; placed timing of the block
   * - R5
     - Back-to-back 4096-byte TLPs: two need up to 516 of 512 buffer blocks
       if space is reserved per TLP, so GHASH idles
     - serious
     - Buffer space is taken block by block as plaintext is written
     - ``+test=bulk`` (``ghash_cycles_per_block``)
   * - R6
     - Core reset while firmware accesses core state: the AHB side waits for
       an acknowledge that never comes and the bus stalls
     - serious
     - The core reset is synchronized into ``fab_clk``; accesses to core
       state end at once with ERROR while it is asserted, and a sticky bit
       tells firmware
     - ``+test=resets`` (core reset at each fab cycle of an access)
   * - R7
     - Core reset falls while a beat is offered: a synchronous-reset
       ``rx_ready`` is still high at the next edge and the beat is lost; a
       cut ``pt_`` TLP is undefined
     - serious
     - ``rx_ready``, ``pt_valid``, ``err_valid`` fall as soon as the reset is
       asserted. :doc:`interface` says what happens to cut TLPs
     - ``+test=resets``
   * - R8
     - At power-up the GHASH clock gate is closed, so its synchronous-reset
       control registers never see an edge during reset
     - serious
     - The synchronized reset is ORed into every clock-gate enable; the
       minimum reset length covers the gate's latch
     - Four-state simulation from X after reset (``make xcheck``); first TLP
       after reset passes in ``+test=resets``
   * - R9
     - ``err_ready`` held low while an unknown stream sends TLPs: verdicts
       wait for the record queue, release stops for all streams, and another
       stream's MAC failure cannot clear its enables
     - serious
     - Enables are cleared and the stream locked in the verdict cycle;
       verdicts never wait for ``err_ready``; a record that finds the queue
       full is dropped and counted
     - ``+test=errors`` (``err_ready`` low for 10,000 cycles)
   * - R10
     - A TLP whose length disagrees with ``rx_eop`` is known only at its
       end, after it was hashed and buffered
     - moderate
     - Only beat-0 failures are early; a length mismatch is cut or
       zero-filled to the header length and fails in its own turn
     - ``+test=errors``, ``+test=random``
   * - R11
     - A 4DW header ends in DW0 of beat 1 and the payload starts at DW1, so
       a classifier built to the plan's first text drops a header DW
     - moderate
     - Beat layouts per header size are tabulated in :doc:`interface`
     - 4DW TLPs in ``+test=random`` and ``+test=workload``
   * - R12
     - With every AHB input registered before any logic, HREADYOUT cannot
       go low in the first data-phase cycle, so a read of core state
       returns stale data
     - moderate
     - The HREADYOUT register is fed from HSEL, HTRANS and HREADY
     - AHB-Lite assertions and read-back in ``+test=regs``
   * - R13
     - After stitching, ``scan_out`` is driven by a flop in func mode; with a
       budget only in shift mode it is an unconstrained endpoint
     - moderate
     - The scan ports have a func-mode budget (590 ps)
     - Timing of both modes after stitching
   * - S1
     - A key reinstalled into the same slot, with no other key in between,
       is checked with the old H, since the scheduler compares slot numbers
     - serious
     - An accepted install marks a held H of that slot stale, so the next
       TLP loads the new H
     - ``+test=regs`` (reinstall, then a TLP)
   * - S2
     - A TLP that passed the beat-0 lock check while an older TLP of its
       stream was failing would be released after the failure
     - serious
     - A late failure also drops every TLP of the stream still waiting for
       its verdict (second lock bit, checked at the verdict); an early
       failure leaves older TLPs alone
     - ``+test=errors``
   * - S3
     - A TLP with MAC-present = 0 has no defined outcome
     - moderate
     - Aggregation is not supported; M = 0 is a beat-0 failure (reason 4)
     - ``+test=errors``
   * - S4
     - The AHB master, reset by ``fab_rst_n``, can start a transfer before
       the slave's synchronized reset ends, and the write is lost with OKAY
     - serious
     - The synchronized fab reset leaves the block as ``ahb_hresetn``, and
       the AHB master must be reset by it
     - ``+test=resets`` (first AHB transfer after ``ahb_hresetn`` rises)
   * - S5
     - One-block TLPs rotating over three sub-streams of one key set use all
       16 key-SRAM cycles of a group (15 reads and an H load), so an install
       into that key set never gets a write cycle
     - serious
     - When an expansion write loses the free cycle to an H load, the next
       group starts one cycle later and the write takes the cycle
     - ``+test=regs`` (install under rotating one-block TLPs)
   * - M1
     - Counter pipeline: a firmware invalidate and preset of a slot landing
       between a TLP's beat-0 key check and its write-back; the write-back
       overwrites the preset
     - moderate
     - None in the key check: two AHB accesses are at least 10 core cycles
       apart, and the window is 3 cycles. The classifier also drops an
       in-flight update of a slot that firmware writes
     - ``murphi/ctr_pipeline.m`` (with the t+1 check); ingress unit test
       (preset racing a write-back)
   * - M2
     - Status counts sharing a word with a counter: the status
       read-modify-write restores an old counter
     - moderate
     - Status words have their own addresses (32 to 36)
     - ``murphi/ctr_pipeline.m``
   * - M3
     - Firmware unlocks a stream while TLPs queued behind its late failure
       still await verdicts, and such a TLP is released
     - serious
     - An unlock waits until the stream has no TLP awaiting its verdict
     - ``murphi/ide_messages.m``; gate-and-report unit test (unlock while
       busy)
   * - V1
     - The testbench matched error records as a set, so a record queue that
       reorders would pass
     - moderate
     - Records are checked in verdict order. The interface now states that
       a late verdict goes first when both are due in one cycle, and that a
       record arriving as the head leaves is kept
     - ``+test=records``; early and late records in order in every run
   * - V2
     - ``fab_rst_n`` or ``core_rst_n`` during a register transfer between
       the clocks: partial key or counter words, a hung handshake
     - serious
     - None needed in the RTL: no partial word, the handshake returns to
       idle in every case. The interface now states each outcome, and that
       ``CORE_RESET_SEEN`` after both resets depends on which synchronized
       reset leaves first (it read 0 in 69 of 243 cases)
     - ``+test=transfer_resets``
   * - V3
     - Nothing checked that idle lanes and an idle GHASH datapath are gated,
       so a gate enable stuck at 1 went unseen
     - minor
     - Gated clock edges are counted against the rule in :doc:`plan`
     - ``make gate-mutants``; scheduler and GHASH unit tests
   * - V4
     - A ``CTR_HI`` preset meeting an in-flight counter update of its slot
       was thought unreachable, and the second pending update register was
       never occupied
     - moderate
     - The meet is reachable: a ``CTR_HI`` write accepted while the slot is
       invalid can reach the SRAM in the lookup cycle of the first TLP after
       an install. The outcome is specified. The pending register was
       proved never occupied and removed
     - ``+test=regs`` (preset sweep); ``make formal``
   * - V5
     - The 6-bit counts of GHASH credits and of TLPs in flight per slot were
       argued not to overflow
     - minor
     - Assertions in the RTL fail on overflow and underflow in every run
     - Every bench run; ``make stress`` (peaks 7 and 3 of 63)
   * - V6
     - Beat-0 drops and failures are not paced by back-pressure, and their
       status updates went ahead of firmware, so a ``CTR_LO`` read waited
       228 core cycles in a 120-TLP burst and without bound in longer ones
     - serious
     - After 8 waiting cycles firmware goes ahead of status updates and the
       next beat 0 is held off, so firmware is granted within 10 core cycles
     - ``+test=backpressure``; ingress unit test
   * - V7
     - The four-state reset check ran on the RTL only, so a netlist with an
       unreset control flop could pass sign-off
     - moderate
     - The check also runs on the final netlist in ``make signoff``
     - ``make xcheck-netlist``, seen failing on two broken netlists
   * - V8
     - Both resets together: ``STATUS.CORE_RESET_SEEN`` read 0 in 69 of 243
       cases of ``+test=transfer_resets``, where the synchronized fab reset
       left after the core's. Firmware that trusts the 0 takes its keys for
       installed when the core reset has cleared them, and every TLP then
       fails until it reinstalls them
     - serious
     - Every fab reset sets the bit, as every core reset does (release 1.2,
       wired into one spare gate on M1 to M3; synthesized into every grade
       since release 1.7). After a fab reset alone, firmware reads
       ``KEY_VALID`` and clears the bit
     - ``+test=transfer_resets`` (243 of 243 read 1), ``+test=resets``,
       register unit test; gate-level testbench on every grade's netlist;
       patched testbench seen failing on the 1.1 RTL (``make eco-bench-1.1``
       at ``6c8c0f1``)
   * - G1
     - The 11% period cut was judged from the three worst sign-off paths.
       Every path with less than 176 ps of slack at 1.176 ns fails at
       1.0 ns, the SRAM paths start with 240 ps of derated clock-to-output
       that no Vt swap shortens, and a synthesis margin that any group
       misses relaxes the whole clock
     - serious
     - A budget for each path group at 1.053 and 1.0 ns, synthesis that no
       group can relax, and trial placements (plain retarget and a Vt plan)
       before the period is fixed
     - runs/speed_budget.rst, runs/speed_trials.rst
   * - G2
     - The port budgets stay absolute, so the block's share shrinks by more
       than the period at 1.0 ns (``rx_`` 756 to 580 ps, ``pt_`` 706 to
       530 ps, ``ae_`` and ``err_`` 586 to 410 ps). ``err_ready`` and
       ``pt_ready`` fan out unregistered
     - serious
     - Port paths have their own rows in the budget table. Skid registers
       on those inputs are named with their cost, not added
     - runs/speed_budget.rst, runs/speed_trials.rst
   * - G3
     - The ``regs`` run's preset sweep waits a fixed number of fab cycles,
       aimed through the 1.176 ns and 2.5 ns clock ratio, so at another
       core period it misses the lookup cycle
     - serious
     - Waits derived from both periods as the testbench runs, a check that
       each aimed case was hit, and the testbench run over a matrix of core
       and fab periods
     - ``make bench-matrix``, :doc:`verification`
   * - G4
     - 32 Gb/s into GHASH at 1 GHz was taken to cover the Gen4 x2 link
       without pacing. Short TLPs (64-byte 4DW writes arrive at 33.9 Gb/s
       of GHASH blocks) and alternating keys (a 256-byte completion takes
       80 ns at 1 GHz against 74.1 ns on the link) fall behind the link
     - serious
     - Rate table for 850 MHz, 950 MHz and 1 GHz. ``rx_ready`` paces the
       link at every period
     - :doc:`plan` (Rate), :doc:`integration` (Traffic rules);
       ``+test=bulk``, ``+test=short``, ``+test=altkey``, ``+test=workload``
   * - G5
     - The reason given for the 1 ns bound on the fab-to-core register
       crossing, shorter than one core period, fails at 1.0 ns
     - minor
     - Reason rewritten after a check of the RTL. The held values are
       sampled once, two core edges after the synchronizer's first stage
       takes the request, so the bound holds above a 0.56 ns period
     - The crossing comments in both SDCs and the RTL check in :doc:`plan`
       (Registers and crossing); byte-identical rebuild of release 1.1
       (runs/speed_trials.rst)
   * - G6
     - At 1.0 and 2.5 ns the two clocks' edges line up every 5 ns, so the
       runs of the register crossing see only two relative phases. Sign-off
       allows twelve bench runs and all are used, so no run at another
       ratio can be added to its bench check
     - moderate
     - The grade's design description gives the four crossing runs
       (``regs``, ``resets``, ``transfer_resets``, ``backpressure``)
       ``+fab_period_ns=2.506``, within sign-off's 1%. The same four run
       at exactly 2.5 ns on the patched copy as an own check
     - The grade's sign-off run (``build/signoff/emory_ide_1ghz``), bench
       check; own check ``grade-crossing-runs`` in ``make signoff``
   * - G7
     - SLVT shortens a flop's clock-to-output as it does a logic path's.
       Where the repair swaps the launching flop of a direct scan hop (no
       gate between QN and SI) to SLVT, hold at FF falls to 8 to 9 ps:
       +8.0 ps from ``u_ghash.operand[21]`` to ``u_ghash.operand[20]``,
       both on one leaf net
     - minor
     - None: hold is met at both corners, and the four worst hops are each
       within one leaf, so the tree's skew does not set them. Keeping the
       flops of direct hops out of the swaps, or stitching the chains with
       no direct hop, would widen the margin
     - The grade's sign-off run, hold at SS and FF; runs/grade_1ghz.rst
       (Hold)
   * - G8
     - The port budgets keep their absolute values at 1.0 ns and count
       from the mean clock arrival, while the tree clocks the capture
       registers of the inputs 33 to 36 ps earlier. At 1.0 ns the release
       1.2 layout left ``err_ready`` 313.6 ps for a 402 ps path, with two
       hold buffers (58 ps) on the trunk from the pin
     - serious
     - The inside share is derived with the offset (:doc:`plan`, Port
       shares), 317.0 ps for ``err_ready`` in the grade. The flow's repairs
       made the seven cells behind the input buffer SLVT up to the 56-load
       inverter, and the
       hold repair put no buffer on either trunk. Skid registers were not
       needed
     - The grade's sign-off run (``err_ready`` +30.9 ps, ``pt_ready``
       +142.5 ps at SS); runs/grade_1ghz.rst (The ready inputs)
   * - G9
     - A configuration copied from the ECO's would hold the grade to the
       ECO's goals (no cell added, removed, moved or resized, at most 4
       rerouted nets) and freeze a placement, tree and wiring that the
       grade builds anew. A period taken from the environment of the make
       run would leave the functional mode at 1.176 ns in a sign-off run
       started outside the grade's make
     - serious
     - ``signoff/emory_ide_1ghz.toml`` has none of the ECO's goals, freezes
       only the ports, pins, pin order and outline against release 1.1's
       final DEF, and sets ``CORE_PERIOD_PS`` to 1000 in the ``func``
       mode's own variables. Its locked limits set the period to 1.0 ns
     - ``signoff/emory_ide_1ghz.toml``; the grade's sign-off run
       (``build/signoff/emory_ide_1ghz``)
   * - I1
     - The plan's 9 mW saving gates all 8,907 enable registers, but its own
       rule keeps the port-driven enables as multiplexers, and synthesis
       keeps the core registers under the crossing's ``set_max_delay``. The
       GHASH operand is gated already and the AHB registers run on
       ``fab_clk``. Without these 1.77 mW the estimate is 50.4 mW at 85%
       closure, above the goal
     - serious
     - The estimate is taken over the gateable registers: 49.4 to 50.4 mW
       at 85 to 95% closure. ``err_ready``'s enables stay ungated,
       ``rx_valid``'s and ``pt_ready``'s are gated where the placed timing
       meets the gate's setup (+140.1 and +99.9 ps). The goal stays at
       50.0 mW
     - The grade's record run: 49.593 mW with the inserted gates closed 96%
       of the cycles (runs/power_1ghz_lp.rst, Where the power went and
       Enables from the ports; runs/grade_1ghz_lp_power.txt)
   * - I2
     - The GHASH operand registers sit behind ``u_datapath_gate``. Without
       ``-not_behind_gates`` synthesis puts a second gate behind it, in the
       branch that holds the grade's worst FF hold
     - minor
     - No gate is put behind the RTL's lane and GHASH gates
     - Synthesized netlist of ``lp_gating``: all 266 inserted gates take
       ``core_clk`` itself at their clock input, and the register record
       names the RTL's 9 gates for the same 1,840 registers as in 1.3
       (runs/power_1ghz_lp.rst, Gating trial)
   * - I3
     - The tree script's leaf search follows the clock only through buffers
       and inverters. With gates in, each SRAM would take its clock from a
       free leaf while its data registers hang behind a gate, and a skew
       report built on it would miss every gated branch
     - minor
     - The leaf search, the SRAM clock hookup and the clock report follow
       CLK to GCLK through the gates; an SRAM whose nearest leaf is gated
       takes a free leaf buffer on the gate's free side. Releases 1.1 to 1.3
       keep their behaviour
     - ``lp_gating``: 683 leaf nets found, four SRAMs hung from a gate's
       free side; ``make clock-report`` on the 1.3 and 1.4 trees
       (runs/grade_1ghz_lp_clock.txt); the fresh-clone rebuild of 1.1, the
       ECO and 1.3 byte for byte
   * - J1
     - An ``ICGx2_ASAP7_75t_R`` gives 86 ps of slew at SS into 11.5 fF and
       meets the tree's 60 ps bound only up to about 12 registers; the
       average gate has 28, so the tree builder put a buffer behind nearly
       every gate
     - serious
     - Each inserted gate is sized as a leaf driver in LVT and stands at the
       centre of its registers; a gate is split by placement only where no
       cell drives its load within 48 ps at SS. The RTL's gates keep their
       subtrees
     - Gate stage of ``lp15_a`` and the release (run "lp15 record"): 266
       gates, 137 clones, 403 leaf gates, the stage's own slew estimate at
       most 47.9 ps; no tree buffer behind an inserted gate (479 in all,
       against 413 of 689 behind gates in 1.4); sign-off's clock slew and
       electrical checks pass
   * - J2
     - RVT gates and LVT buffers scale differently from SS to FF, and the
       port budgets count from a register near the mean, so "at or before
       the mean" does not bound the port trunks' hold
     - serious
     - Gates in the buffers' Vt (the tree builder is kept from resizing leaf
       gates to SLVT or RVT); gate offsets and the port registers against
       the budgets' reference reported at SS and FF
     - ``make clock-reports`` on the release: every gate LVT; gates within
       5 ps of the free mean 235 of 412 at SS, 348 at FF; port registers
       +12.1 ps (SS) and +9.4 ps (FF) after the reference. Target missed,
       listed in ``tb/pending``; lead trials ``lp15_a9``, ``lp15_a10``,
       ``lp15_lead6``
   * - J3
     - Fewer tree and hold buffers save at most 0.16 mW, while gates at
       their registers and clones cost power; splitting to ``ICGx2``'s drive
       would land near 50.7 mW
     - serious
     - Gates sized before they are split; every step judged with the power
       estimate at the tree stage and the clones budgeted; the margin is
       watched at every step
     - ``make power-estimate`` at the tree stage of ``lp15_a``, ``lp15_b``,
       ``lp15_a4``, ``lp15_a7``; sign-off power of ``lp15_t1`` (49.118 mW),
       ``lp15_b`` (49.732), ``lp15_c`` (49.773) and the release (49.675)
   * - J4
     - Hanging an SRAM copy from a gate's free side puts it at the leaf
       level through a gate instead of a buffer, 30 to 45 ps apart
     - serious
     - Every SRAM copy hangs from a free net of the tree (the input net of a
       free leaf buffer, or a net that feeds only buffers), sized and chosen
       by its timed arrival; the five arrivals are checked at the tree stage
     - The tree stage's SRAM check (6.5 ps in the release; it stopped
       ``lp15_sram`` at 12.8 ps); sign-off: 10.7 ps at SS, 8.5 at FF
       (1.4: 47.8 and 18.1). Target missed at SS by 0.7 ps, listed in
       ``tb/pending``
   * - J5
     - The tree builder spends skew on timing up to the shared bound of
       30 ps, and 8 ps a register on top of the free registers' spread
       exceeds 20 ps
     - serious
     - The grade's own skew bound, 15 ps, kept with the tool settings
       (``CTS_MAX_SKEW_PS``) and keyed to the grade; the per-gate target is
       5 ps on the gate's registers' mean at SS and FF
     - ``lp15_a3`` (8 ps built the same tree as 15 ps); the release: 29.6 ps
       of skew at SS (1.4 33.7). Target missed, listed in ``tb/pending``;
       1.1 to 1.3 rebuilt byte for byte in the release run
   * - K1
     - Counting every port budget from the midpoint of the reference
       register's late and early arrival moves inputs about 10 ps (SS) above
       sign-off and outputs as far below, so a correct view fails a 1 ps
       bound
     - serious
     - The context session counts each budget from sign-off's own
       reference register of the mode and corner, late arrival for ``-max``
       and early for ``-min``
     - ``make handoff-check-context`` step 1: every group of 1.1, 1.2, 1.3
       and 1.5 equals sign-off to 0.0 ps (run h16);
       ``handoff-check-context-bad`` fails the midpoint copy on 22 groups
       by 7 to 17 ps
   * - K2
     - ``scan_en`` is a case-analysis constant in both modes, so nothing
       times it at about 11,000 scan flops and 412 gate test enables
     - serious
     - An own session with ``scan_en`` free and an input delay on each clock
       at the shift period, at SS, TT and FF; the window in the integration
       notes; ``scan_en``'s arcs spliced into the shift views
     - ``make handoff-scan-en`` for each release (10,994 flops, 9 or 412
       gates, windows in ``runs/handoff_views.rst``); ``handoff-scan-en-bad``
       fails a netlist with one SE pin cut; ``handoff-shift-splice-bad``
   * - K3
     - With ``scan_en`` at 1 the kit's gate view disables the gate's only
       rising arc, so a shift view has no clock behind any gate
     - serious
     - The shift views are written from condition-free copies of the SEQ
       views, as sign-off times
     - Shift views of every release (run h16); the router's timer gave the
       same view with the kit's copies, OpenSTA lost every ``scan_in[0..6]``
       and ``scan_out[0..6]`` path of 1.5 with them (h16-dev); step 2 in
       shift mode holds every scan port to the netlist
   * - K4
     - Sign-off records one worst path per endpoint, so a port whose path
       is not its endpoint's worst has a milder figure or none there
     - serious
     - Each port's figure comes from its worst path over all its endpoints
       or start points on the hand-off netlist; a port that sign-off times
       without a figure fails
     - Step 1 of ``make handoff-check-context``: no group lower than
       sign-off's for another start point, no port without a figure, the
       reset inputs included (run h16)
   * - K5
     - The views come from the hand-off SPEF, on which release 1.2 read
       setup up to 1.2 ps above sign-off, so a correct generator can miss a
       1 ps bound against sign-off
     - serious
     - Two steps: the netlist in context held to sign-off within 2 ps, the
       views held to that session at +1 / -3 ps
     - ``make handoff-check-context``: step 1 at 0.0 ps, step 2 within +0.9
       and -1.4 ps on every release, mode and corner but the reset inputs,
       which carry their cause (run h16); ``handoff-check-context-bad``
       fails a view with one ``pt_ready`` arc moved by 5 ps
