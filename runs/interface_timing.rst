Interface timing probes
=======================

The rules on release time, GHASH's take, early verdicts, reset release,
register wait states and install time in ``doc/interface.rst`` were checked
against simulations of the patched RTL of commit ``bd391b2`` on 2026-12-28.
The benches drove the block's ports with the testbench's own tasks (AHB
master, TLP building, ``tb/ide_ref_pkg.sv``) and read a few internal
signals for GHASH's takes. They were scratch benches in the build folder and
are not kept; the figures below are their output. Every case ran in
Verilator and in the four-state simulator with identical results. Clocks
were 1.176 ns and 2.5 ns unless given. Cycles count from ``t_0``, the cycle
whose rising edge took beat 0 on ``rx_``.

Release time of a passing TLP
-----------------------------

Each TLP was sent once with a good MAC and once with one MAC bit flipped,
on an idle block with ``pt_ready`` and ``err_ready`` high and beats back to
back, for ``LANES`` 4 and 5, 3DW and 4DW headers and N = 0 to 26 payload
blocks (``Length`` = 4N). The failing twin's ``err_valid`` gives the
verdict. In all 216 pairs the first ``pt_valid`` came in cycle

    max(verdict + 4, t_0 + K_rel + 16 * ceil((N + 1) / LANES) + (N mod LANES) + b)

with ``K_rel`` = 10 when GHASH held the TLP's H and 11 when it loaded it,
and ``b`` = 1 for A + N odd. Some of the 3DW cases with ``LANES`` = 4 and H
held (cycles after ``t_0``):

.. list-table::
   :header-rows: 1

   * - N
     - Verdict
     - First ``pt_valid``
     - Verdict + 4
   * - 4
     - 32
     - 43
     - 36
   * - 5
     - 36
     - 43
     - 40
   * - 6
     - 40
     - 45
     - 44
   * - 7
     - 44
     - 48
     - 48
   * - 8
     - 48
     - 59
     - 52
   * - 9
     - 52
     - 59
     - 56

GHASH's take
------------

Read from GHASH's own take signal in the same runs, the verdict came 10
cycles after the take of the last AAD or payload block in every failing
twin. ``t_take = max(t_eop + 2, t_0 + K_j0, t_0 + K_a + 4 * (A + N - 1))``
gave every take exactly with ``K_j0`` = 15 and ``K_a`` = 6 where H was held
and 16 and 7 where it was loaded (108 twins each); the first AAD block was
taken 6 cycles after ``t_0`` with H held. With ``K_j0`` = 16 and H held, the
take came a cycle earlier than the formula for A = 1 and N = 0 to 2, and for
A = 2 and N = 0 and 1. Paced with 3, 5 or 8 idle cycles before each beat,
3DW TLPs with ``Length`` = 4N got their verdict at ``t_eop + 8``, since the
last payload block came a beat ahead of the ``rx_eop`` beat that carries
the MAC alone; 4DW TLPs got it at ``t_eop + 12``. Only ``Length`` = 4N was
swept, so partial last blocks were not run.

GHASH's take with the link paused
---------------------------------

A second scratch bench on the patched RTL of ``940c93d`` (Verilator, LANES
= 4, ``core_clk`` 1.176 ns, block idle before each TLP, ``pt_ready`` and
``err_ready`` high) paced TLPs inside themselves and read GHASH's take
handshake (``u_ghash.pop_block``, with ``gh_kind`` and ``gh_last``). A TLP
with a 4DW header, ``Length`` = 24 (N = 6), H held and one MAC bit flipped,
with beats 0 and 1 taken at ``t_0`` and ``t_0 + 1`` and beats 2 to 7 at
``t_0 + 18`` to ``t_0 + 23``, had its AAD blocks taken at ``t_0 + 6`` and
``t_0 + 10`` and its payload blocks at ``t_0 + 20`` and every 4 cycles to
``t_0 + 40``; ``err_valid`` rose at ``t_0 + 51``. The back-to-back formula
gives ``t_take = t_0 + 34`` and ``err_valid`` at ``t_0 + 45``. With a good
MAC the first ``pt_`` beat came at ``t_0 + 54``, which is ``max(verdict +
K_pass, t_rel)`` with the real take. With H loaded the AAD takes came a
cycle later and the offer was the same.

160 random TLPs a seed, for seeds 1 to 3, each with pauses of 1 to 20 cycles
before about a third of its beats (3DW and 4DW headers, N = 0 to 16, pass
and fail, 27 with an H load, 19 with a ``rx_eop`` beat of MAC DWs alone),
and the directed cases above: in all 166 of each seed every block's take
came as the block-by-block rule in ``doc/interface.rst`` gives it, the
verdict at ``max(t_take + 10, t_eop + 8)`` and the first ``pt_`` beat of a
passing TLP at ``max(verdict + K_pass, t_rel)``. Both terms of each maximum
decided some TLPs. The four-state simulator and other ``LANES`` values were
not run.

Early verdicts
--------------

On an idle block a TLP with an invalid key slot had ``err_valid`` at
``t_0 + 3``; the classifier took its beat 0 at ``t_0 + 1``. Behind one or two
passing TLPs the classifier took beat 0 1 to 15 cycles after the handshake,
and ``err_valid`` rose 2 cycles after that take in 107 of 108 runs and 3 in
the one where a late verdict fell in the cycle after the take. A sweep of 30
runs placing a late verdict around the take gave 3 exactly when it fell in
that cycle.

Resets
------

``core_rst_n`` was released at 20 phases over one ``core_clk`` period and
at the edges. ``rx_ready`` rose on the third rising edge after the release
in every run; a release in the same time step as a rising edge counted that
edge as the first. ``core_rst_n`` falling at 20 phases over a ``fab_clk``
period: the first access to end at once with ERROR was the one whose
address phase was taken on the third ``fab_clk`` rising edge after the fall,
and ``STATUS.CORE_IN_RESET`` read 1 from that edge on. Neither run has the
synchronizers' setup windows, which can add an edge in silicon.

Register wait states
--------------------

Writes and reads of ``STREAM2``, ``LOCK``, ``AE_SET``, ``AE_ENABLE``,
``KEY0``, ``KEY_STATUS``, ``KEY_VALID``, ``BIND3``, ``CTR_ADDR``, ``CTR_LO``
(write), ``CTR_HI`` (read) and ``ERR_STATUS``, 13 fab phases and 12
repetitions each, counted the fab cycles with ``ahb_hreadyout`` low:

.. list-table::
   :header-rows: 1

   * - Core / fab period
     - Alone
     - After a core-register transfer
     - Bound, 4 + floor(5 x T_core / T_fab), +2 after a transfer
   * - 1.176 / 2.5 ns
     - 4 or 5
     - 6 or 7
     - 6, 8
   * - 1.0 / 2.5 ns
     - 4 or 5
     - 7
     - 6, 8
   * - 1.176 / 2.506 ns
     - 4 or 5
     - 6 or 7
     - 6, 8

Register wait states after the crossing mend
--------------------------------------------

Commit ``940c93d`` makes a write take ``HWDATA`` one fab edge before it
raises its request. A scratch bench measured the patched RTL of ``d40b4a6``
(before) and ``940c93d`` (after) in Verilator and in the four-state
simulator, with identical figures: 16 fab phases across the core period, 12
repetitions each, 192 transfers a case, at core/fab periods of 1.176/2.5 and
1.0/2.5 ns. Fab cycles with ``ahb_hreadyout`` low:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Before, 1.176/2.5
     - After, 1.176/2.5
     - Before, 1.0/2.5
     - After, 1.0/2.5
   * - Writes alone (``STREAM2``, ``LOCK``, ``AE_SET``, ``KEY0``, ``BIND3``,
       ``CTR_ADDR``, ``CTR_LO``, ``ERR_STATUS``)
     - 4 or 5
     - 5 or 6
     - 4 or 5
     - 5 or 6
   * - Writes after a core-register transfer
     - 6 or 7
     - 6 or 7
     - 7
     - 7
   * - Reads alone (nine registers)
     - 4 or 5
     - 4 or 5
     - 4 or 5
     - 4 or 5
   * - Reads after a core-register transfer
     - 6 or 7
     - 6 or 7
     - 7
     - 7
   * - ``CTR_LO`` read alone, idle / worst under traffic
     - 5 or 6 / 10
     - 5 or 6 / 10
     - 5 / 9
     - 5 / 9
   * - ``CTR_HI`` write alone, idle / worst under traffic
     - 5 / 9
     - 6 / 9
     - 5 / 8
     - 6 / 8
   * - ``CTR_LO`` read, ``CTR_HI`` write after a transfer, worst
     - 12, 11
     - 12, 11
     - 11, 10
     - 11, 10

A write alone took one fab cycle more than before in 1,152 of 1,536 phase
samples at 1.176/2.5 ns and two more in 191, and reads did not change. The
counter port's wait for an isolated ``CTR_HI`` write now counts from the
notice, 2 or 3 core cycles before the request. The traffic (the seven kinds
of ``bench_ctr_wait``) never made firmware wait more than 8 core cycles for
the port, so the 10-cycle worst case was not reached. At a fab period of
2.506 ns and a core period of 1.0 ns, writes alone took 6 fab cycles, where
4 + floor(5 x T_core / T_fab) gives 5, which is why the interface now gives
the read and write bounds apart.

Install time
------------

Firmware wrote ``KEY0`` to ``KEY7``, ``CTR_ADDR``, ``CTR_LO``, ``CTR_HI`` and
``KEY_INSTALL`` back to back into a slot without traffic, at random offsets,
at least 150 installs a case. Core cycles from the ``KEY_INSTALL`` write's
address phase to the slot's valid bit:

.. list-table::
   :header-rows: 1

   * - Traffic on ``rx_``
     - Min
     - Max
     - Mean
   * - None
     - 45
     - 46
     - 45.5
   * - One-block TLPs of the same key set, H loaded on every TLP
     - 282
     - 298
     - 289.6
   * - The same on the other key set
     - 45
     - 61
     - 53.2
   * - N = 16 or 24, one slot of the same key set
     - 266
     - 283
     - 274.6
   * - A random mix of six slots, both key sets
     - 46
     - 283
     - 97.3

In the slowest runs every expansion write lost its free cycle to an H load
once and took the next. With the staging writes and the counter preset the
slowest install took 481 core cycles (226 fab cycles) from the first
``KEY0`` write. At 1.0 / 2.5 ns the slowest install took 299 core cycles.
None was refused, and a TLP on the new slot passed after each. Only
``LANES`` = 4 ran.

The bench of the section before measured 160 installs a case on the RTL of
``d40b4a6`` and ``940c93d``, in core cycles from the edge that takes the
``KEY_INSTALL`` address on an idle block. Back to back: 43 to 46 on both at
1.176/2.5 ns, and 47 on both at 1.0/2.5 ns. ``KEY_INSTALL`` alone: 41 or 42
before the mend and 43 or 44 after it at 1.176/2.5 ns, 41 or 42 and 44 at
1.0/2.5 ns. The interface's 46 cycles held at 850 MHz alone, so it now
gives 47 for 1 GHz.
