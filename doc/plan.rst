Design plan
===========

emory_ide checks the TLPs that reach the accelerator over its PCIe link. It
decrypts each IDE TLP with AES-256-GCM, checks its 96-bit MAC, holds the
plaintext until the verdict, and releases passing TLPs toward the compute
fabric in order. A failing TLP is dropped, the access enables of the
functions bound to its stream are cleared and an error record is issued.
The block is hardened flat in ASAP7 and closed at 850 MHz at SS, 0.63 V,
100 C. The port-level behaviour is specified in :doc:`interface`. This page
gives the structure behind it, its budgets, the floorplan and the clocking.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Job
   * - Ingress classifier
     - ``ide_ingress``
     - Parses beat 0, maps the TLP to its counter slot, keeps the 30
       invocation counters, realigns the payload into blocks and writes
       every GHASH block into the 16-entry ciphertext FIFO
   * - AES scheduler and lanes
     - ``aes_sched``, ``aes_lane``, ``aes_sbox``
     - Packs counter blocks of one key into groups and runs them on
       ``LANES`` lanes in lockstep, with the round key broadcast from the
       key SRAMs
   * - Key expansion
     - ``key_expand``
     - Expands a 256-bit key into 15 round keys with four S-boxes and
       computes H
   * - GHASH unit
     - ``ghash_unit``
     - Hashes AAD, ciphertext and length block digit by digit and compares
       the tag with the received MAC
   * - Holding buffer
     - ``hold_buffer``
     - Decrypts into a 512-block circular buffer and releases passing TLPs
       on ``pt_``
   * - Gate and report
     - ``gate_report``
     - Locks streams, clears access enables, queues error records and keeps
       the stream status words
   * - Registers
     - ``ahb_regs``, ``core_regs``
     - AHB-Lite slave on ``fab_clk`` and the core side of its crossing
   * - Wrappers
     - ``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - The only modules that instantiate library cells or macros

A TLP passes through the block as follows. The classifier takes beat 0,
reads the slot's counter and hands a descriptor (key, counter, payload
blocks) to the scheduler at once, so the AES lanes can start before the
payload arrives. The payload, realigned into 16-byte blocks, goes into the
ciphertext FIFO together with the AAD blocks, the length block and the
received MAC. The FIFO has two read ports. The GHASH unit takes every
block, and the decrypt stage of the holding buffer takes the AAD and
payload blocks and xors the payload with the keystream from the lanes. An
entry leaves the FIFO when both have taken it. The GHASH verdict goes to
gate and report, which decides release or drop, and the holding buffer
then sends or frees the TLP.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Macro
     - Contents
   * - ``u_key_ram0``, ``u_key_ram1``
     - fakeram_256x128
     - Key set 0 and key set 1. Word ``16 * ssidx + r`` holds round key r
       (0 to 14) of sub-stream index ``ssidx``, word ``16 * ssidx + 15``
       holds H. 240 of 256 words are used
   * - ``u_hold_ram0``, ``u_hold_ram1``
     - fakeram_256x128
     - Holding buffer, even and odd block addresses, 512 blocks (8 KB)
   * - ``u_ctr_ram``
     - fakeram7_128x64
     - Words 0 to 29 the invocation counters (slot ``2 * ssidx + keyset``),
       words 32 to 36 the status words of streams 0 to 4

All five are single-port with one cycle of read latency. Their timing
views are typical-only, so every figure that rests on them is an estimate,
and sign-off derates them by 10%.

Ingress classifier
------------------

The classifier takes one beat a cycle into a registered input stage. On
beat 0 it checks the prefix, looks the stream ID up in the five-entry stream
table and forms the counter slot. It reads the slot's counter in that
cycle, and in the next cycle takes the read data, or the in-flight update
of the same slot, which it forwards. Because the shortest TLP has two beats,
a read comes at most every second cycle, and the write-back waits at most
one cycle for the port, so one write-back register is enough. Firmware
accesses to the counter SRAM come after status updates, until one has
waited 8 cycles: the classifier then holds the next beat 0 back for it. A
beat-0 failure produces an early verdict and the rest of the TLP is
dropped.

Payload DWs are realigned into 16-byte blocks (a 4DW header shifts them by
one DW), the last one zero-filled. A TLP whose ``rx_eop`` disagrees with its
header is cut or zero-filled to the header's length, so that the number of
blocks that the scheduler and the buffer expect never changes after beat 0.

The counter pipeline and the order of verdicts, release and locks were
model-checked before this RTL was written (:doc:`models`).

AES lanes and scheduler
-----------------------

A group holds up to ``LANES`` counter blocks of one key and takes 16 cycles:
step 0 loads the counter block xor round key 0, steps 1 to 14 run the
rounds (14 without MixColumns), and in step 15 the keystream is handed on.
The next group's step 0 follows directly. A TLP needs N + 1 blocks: its
J0, whose result masks the tag, and one counter block for each payload
block. The scheduler launches a group as soon as the lanes are free and a
block is waiting, and fills it with the blocks classified at that moment,
continuing into the next TLP when it uses the same key. A key change closes
the group.

Each lane has 16 S-boxes and one round of logic, and its round is the
block's critical path. The S-box is a composite-field circuit over
GF((2^4)^2), of low depth, because a table S-box would make each lane two
to three times larger. All lanes take the same round key each step. It is
read from the key SRAM two cycles ahead, held in one broadcast register
next to the SRAMs and in one register at each lane. A group reads 15 words
and so leaves one cycle in 16 free on its key SRAM. That cycle serves H
loads first and key-expansion writes second. When a write loses it, the
next group starts one cycle late and the write takes the cycle.

The stored expanded-key scheme, with the key-expansion S-boxes shared
across all keys, follows "Efficient Integrated Design of AES Crypto Engine
Based on Unified Data-Path Architecture" (Jeong and Moon), section III.2
(Key-Box and a single S-box): the round keys are expanded once per key and
stored, so the lanes read them instead of expanding them on the fly.

GHASH unit
----------

GHASH is digit-serial: each cycle it multiplies the 128-bit operand by one
32-bit digit of H, reduces and accumulates, so one block takes 4 cycles,
and the next block's operand (accumulator xor next block) is formed in the
last of them, so blocks follow without a bubble. The unit holds two H
registers, the active one and the next. The scheduler sends one token per
TLP with the TLP's counter and, when the key differs from the held one, the
new H read from word 15. An install into the slot that the held H came from
marks it stale.

After the length block, the accumulator xor E(J0), truncated to 96 bits,
is compared with the received MAC. E(J0) of a short TLP can come later than
its last block, so the unit takes a TLP's last AAD or payload block only
after the scheduler's credit for that TLP, which comes when E(J0) is at
most 9 cycles away. The verdict then comes at most 12 cycles after that
block is taken.

Holding buffer, gate and report
-------------------------------

Plaintext and headers go into a circular buffer of 512 blocks in two banks
(even and odd block addresses). Space is taken block by block as blocks are
written, so a maximum TLP of 258 blocks always fits and the next one
streams in behind it. At most 16 TLPs are in the buffer. Verdicts for
hashed TLPs come in arrival order, so the oldest TLP is released (pass) or
freed (fail) as soon as its verdict is known. A write and a read on the
same bank in one cycle: the write goes first.

Gate and report keeps two lock bits for each stream. Any failure sets the
first, which the classifier checks at beat 0. A late failure (MAC or
length) also sets the second, which turns every later GHASH verdict of that
stream into a drop, so TLPs that were already queued behind the failing one
are never released. Access enables are cleared in the verdict cycle.
Records go into a four-entry queue, and a record that finds it full is
dropped and counted, so verdicts never wait for ``err_ready``.

Registers and crossing
----------------------

The AHB-Lite slave runs on ``fab_clk``. ``ID`` and ``STATUS`` live there.
Every other register is core state: the slave raises a request with the
address, direction and write data held stable, the core side sees it
through a two-stage synchronizer, makes the access, and answers with an
acknowledge and held read data, which cross back the same way. The slave
waits for the acknowledge to fall before its next request. The core reset
is also synchronized into ``fab_clk``, so that accesses to core state end
with ERROR while the core is in reset.

A read's address and direction (``caddr``, ``cwrite``) load on the
``fab_clk`` edge that ends ``Launch`` and raises ``creq``. A write takes
``HWDATA`` into ``pend_wdata`` on that edge, which raises no request, and
raises ``creq`` one edge later at the earliest, with ``cwdata`` loaded from
``pend_wdata``; its address and direction load one edge ahead, with the
notice ``cnote``. Every crossing register thus loads from registers, and
never from a port on an edge that can raise the request: a fab reset that
clears a master's write data before the edge that ends ``Launch`` has
reached the slave's state register by the next edge, so no request rises on
data that the reset has cut. None of them loads again before the slave has
seen the acknowledge fall. The notice carries no data. The core side uses
it for one thing, to announce a ``CTR_HI`` write to the counter port
(``fwx_pre``), which counts firmware's waiting cycles from there but grants
only the request (``fwx_req``), so an isolated ``CTR_HI`` write waits for the
SRAM no longer than when its request came with the notice. A write right
behind another core-register transfer waits in ``Hold`` for the previous
acknowledge to fall anyway, and raises the notice and the request together.

On the core side the first stage of ``u_req_sync`` takes ``creq`` on one
edge, ``request`` rises on the next, and ``start`` (``Idle`` and
``request``) is true in the cycle that follows. Only registers loaded in
that cycle use the three signals: the state machine's ``Idle`` branch, the
register writes, ``crdata``, ``cerror`` and ``fwx_we``. ``fwx_pre`` reads
``caddr`` and ``cwrite`` in the same way behind ``u_note_sync``. The held
values are therefore sampled on the second core edge after the first stage
took the request or the notice. Because the request and the notice leave
no earlier than the values and cannot be taken before they arrive, a value
has two core periods less the 35 ps uncertainty and the first stage's hold
time (under 70 ps for its cell at SS) to arrive. That is about 1.9 ns at a
1.0 ns period, so the constraints' 1 ns bound holds for any core period
above 0.56 ns.

In the other direction, ``crdata`` and ``cerror`` are loaded no later than
the edge that raises ``cack`` and are read on the second ``fab_clk`` edge
after ``u_ack_sync`` takes it. That gives two fab periods (5 ns) against the
1 ns bound, whatever the core period. The bounds on the reset inputs and on
the synchronized core reset do not depend on it either, because those paths
end at synchronizers.

Rate
----

The lanes give ``LANES`` blocks every 16 cycles and GHASH one block every 4
cycles, so four lanes match GHASH exactly. A TLP with N payload blocks needs
N + 1 AES blocks (J0 and one counter block for each payload block) and
A + N + 1 GHASH blocks. The AAD is the prefix and the header, 16 bytes with
a 3DW header (A = 1) and 20 bytes with a 4DW header, which fill two blocks
(A = 2). The payload of ``Length`` DWs fills N = ceil(Length / 4) blocks,
and the length block comes last. A 64-byte posted write with a 4DW header
therefore has 2 + 4 + 1 = 7 GHASH blocks, and a 256-byte completion, whose
header is 3DW, has 1 + 16 + 1 = 18.

On runs of TLPs with one key, groups are packed across TLPs, and the lanes
give 17 blocks of a 256-byte completion in 68 cycles against 72 cycles of
GHASH, so GHASH sets the rate at 4 (A + N + 1) cycles a TLP. Traffic that
changes key on every TLP wastes the unused lanes of each closing group and
is lane-limited at ``16 * ceil((N + 1) / LANES)`` cycles a TLP. For
alternating 256-byte completions with four lanes that is 80 cycles for 18
GHASH blocks, 4.44 cycles a block.

The Gen4 x2 link carries 16 GT/s on each lane with 128b/130b encoding, that
is 31.5 Gb/s or 0.254 ns a byte. On the link each TLP has 8 bytes of framing
(the 4-byte STP token, which holds the sequence number, and the 4-byte LCRC)
around the IDE prefix (4 bytes), the header, the payload and the MAC (12
bytes). No ECRC is assumed, and DLLPs and SKP ordered sets are left out, so
the link figures below are the fastest the link can deliver. A 64-byte
posted write with a 4DW header then takes 104 bytes (26.4 ns) and a 256-byte
completion 292 bytes (74.1 ns).

The table gives the block's rate at sign-off's 850 MHz and at the two faster
grades under study, 950 MHz (1.053 ns) and 1 GHz (1.0 ns). Each figure
follows from the cycle formulas above.

.. list-table::
   :header-rows: 1
   :widths: 24 9 21 18 14 14

   * - Traffic
     - Cycles a TLP
     - ns a TLP at 1.176 / 1.053 / 1.0 ns
     - Gb/s into GHASH at 1.176 / 1.053 / 1.0 ns
     - Link, ns a TLP
     - Block keeps up
   * - 4096-byte posted writes, 4DW header, one key (259 GHASH blocks)
     - 1,036
     - 1,218 / 1,091 / 1,036
     - 27.2 / 30.4 / 32.0
     - 1,050 (4,136 bytes)
     - at 1.0 ns only
   * - 256-byte completions, one key (18 blocks)
     - 72
     - 84.7 / 75.8 / 72.0
     - 27.2 / 30.4 / 32.0
     - 74.1 (292 bytes)
     - at 1.0 ns only
   * - 256-byte completions, alternating keys
     - 80
     - 94.1 / 84.2 / 80.0
     - 24.5 / 27.4 / 28.8
     - 74.1
     - never
   * - 64-byte posted writes, 4DW header, one key (7 blocks)
     - 28
     - 32.9 / 29.5 / 28.0
     - 27.2 / 30.4 / 32.0
     - 26.4 (104 bytes)
     - never
   * - 64-byte posted writes, 4DW header, alternating keys
     - 32
     - 37.6 / 33.7 / 32.0
     - 23.8 / 26.6 / 28.0
     - 26.4
     - never

Counted in GHASH blocks, the link delivers 31.6 Gb/s of 4096-byte
writes, 31.1 Gb/s of 256-byte completions and 33.9 Gb/s of 64-byte writes.
Even the 32 Gb/s that GHASH reaches at 1 GHz does not cover short TLPs, and
the two single-key rows that keep up at 1 GHz do so by 1.3% and 2.9%.

The testbench measures the cycles a block at the ports (:doc:`verification`).
In the release 1.2 sign-off run ``ghash_cycles_per_block`` was 3.996 in
``bulk`` (the first row), 4.000 in ``workload`` (mostly 256-byte completions
on one key) and 4.000 in ``short`` (header-only and 16-byte TLPs on one key),
and ``lane_limited_cycles_per_block`` was 4.444 in ``altkey`` (the third
row). These figures count cycles, and the four runs gave the same figures
with the testbench of commit e3e4b40 at ``+period_ns`` 1.053 and 1.0 (seed
1). No run of the testbench sends 64-byte 4DW writes alone, so the last two
rows rest on the formulas only.

Only long TLPs on one key come near the link's rate, and they keep up only
at 1 GHz. Short TLPs and alternating keys fall behind the link at all three
periods. The link is therefore paced by the block's receive credits
(``rx_ready``) at 850 MHz, 950 MHz and 1 GHz alike, and no grade lets the
link controller count on the block to keep up.

Latency
-------

The verdict of a TLP comes at most 12 cycles after GHASH takes its last AAD
or payload block, with no other TLP waiting. The budget is 4 cycles for
that block, 4 for the length block, and the xor, compare and verdict
register. For a short TLP, E(J0) sets the time: its group starts within 3
cycles of the descriptor, and E(J0) is ready 16 to 18 cycles later, so GHASH
waits for the credit before it takes the last block. :doc:`interface` gives
the constants with which the testbench measures this at the ports.

Size
----

The plan estimated 52,000 cells. The units were synthesized alone at SS
(estimates, before scan), and the whole block at its first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Planned cells
     - Synthesized alone
   * - AES lanes (4)
     - 32,000
     - 15,230 (about 3,800 each)
   * - Scheduler queues and control
     - (in lanes)
     - 14,029 (keystream queue 4,795, tag masks 2,403, tokens 1,371)
   * - Key expansion
     - 2,500
     - 2,133
   * - GHASH
     - 9,000
     - 10,737
   * - Ingress and FIFO
     - 4,000
     - 13,300 (FIFO 9,600)
   * - Holding-buffer control
     - 2,000
     - 4,260
   * - Gate and report
     - 1,500
     - 2,110
   * - Registers and crossing
     - 1,000
     - 2,334
   * - Whole block, ``LANES`` = 4
     - 52,000
     - 66,873
   * - Whole block, ``LANES`` = 5
     -
     - 73,904

The lanes came out at half the planned size, because the composite-field
S-box is 130 to 150 cells, and the queues and FIFOs in flops at far more,
since each entry is 128 bits or wider with several read and write ports.
``LANES`` is 4, the count nearer the plan, and three lanes cannot reach the
rate. The planned size is corrected to about 67,000 cells, within the
locked ceiling of 102,000. The runs table in ``runs/`` gives the figures of
each synthesis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.176 ns
     - Everything but the AHB slave
   * - ``fab_clk``
     - 2.5 ns
     - AHB slave and the fab side of the register crossing

The two clocks are asynchronous. The only paths between them are the
register crossing (request, notice, acknowledge, held address and data) and the
synchronized core reset, each bounded by a maximum delay in the
constraints. Setup uncertainty is 35 ps and hold uncertainty 8 ps on both.

Each reset is asserted asynchronously and released by ``reset_sync``. All
other registers take a synchronous reset from the synchronized reset, or
none (datapath registers). Because the reset arrives at no set time, each
register decides on its own whether it saw it at the edge where it arrives.
Registers whose values must change together therefore keep the reset out
of their next-state logic. The crossing's held address, direction and write
data load from registers alone, and a write's data is taken from the port
one edge before its request can rise. On the core side, the registers that give
the counter SRAM a write's address and data (``fwx_addr``, ``fwx_we``,
``ctr_low``, ``ctr_high`` and the status flush's ``current``) are cleared by a
copy of the reset registered one edge later, so a write that a control
register still makes at the next edge is one whole transfer. The counter
write-back's slot and count and the key expansion's address and data have no
reset, and every key slot is invalid after a core reset. ``rx_ready``, ``pt_valid`` and ``err_valid`` come
from flops with an asynchronous clear so that they fall as soon as the reset
is asserted. These and the synchronizers stay out of the scan chains. The
synchronized reset is ORed into every clock-gate enable, so gated units see
the reset. The minimum reset length is 10 ns (:doc:`interface`).

Clock gating: each lane gates its registers when it holds no block of the
current group, and the GHASH unit gates its datapath when it has no block.
The gates are ICGs whose test enable is ``scan_en``.

Test
----

Full scan: the flops are swapped for scan flops after the floorplan and
stitched by location after global placement into eight chains, seven on
``core_clk`` and one on ``fab_clk``. No chain mixes clocks or ends on a
synchronizer's first stage. The scan flop has only an inverted output, so
a chain with an odd number of flops gives its input inverted at its scan
output. The scan ports are declared in the RTL, where
``scan_out`` is tied low until stitching.

Spare cells
-----------

Spare gates let a functional change after tape-out be made in the metal
layers alone. The block carries 39 groups of 22 gates, each with its own
tie cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell (RVT)
     - Per group
     - Use in a change
   * - ``INVx1``
     - 4
     - Inversion, and the select of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - Gating an enable or a valid
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - Set and clear terms of a control flop
   * - ``XOR2x1``
     - 2
     - A compare or a counter bit
   * - ``AO22x1``
     - 2
     - A 2-to-1 mux with an inverter on its select, since the kit has no mux
   * - ``BUFx2``
     - 2
     - Driving a longer patch wire
   * - ``SDFHx1``
     - 2
     - A new state bit, in the block's only flop type
   * - ``TIELOx1``
     - 3
     - Hold every input low, at most 18 a tie

These are the functions that the control logic of the netlist is built of.
A group takes 2.78 um2, and the 39 groups take 108.6 um2 in 975 cells. In
the release 1.1 layout that is 1.0% of the function's 10,883 um2 of cells,
and it adds 0.4 points to the utilization of the core L.

The groups are shared among the units by area, one at least, and each
unit's share is placed over its own cells: lanes 0 to 3 two each, key
expansion one, the scheduler's queues nine, GHASH six, classifier and
counter pipeline nine, holding buffer with gate and report three, core
registers two, and the AHB registers on the ``fab_clk`` side one.
Synthesis does not keep module names on gates, so a unit's area is taken as
the cells in the 5 um bins where its registers are the majority. Within a
unit the groups go to the centres of a weighted k-means split of those
bins, so that no gate of the unit is far from one.

The spares are placed after the function is legalized, into free sites
near each centre with every other cell held, so that they move nothing.
Every input is tied low, outputs are open, and the cells and tie nets are
marked dont-touch so that no repair removes or resizes them. The spare
flops join no scan chain and their clock is tied, so they are in no clock
tree. Finishing lists every spare with its cell, location and unit in
``build/flow/spares.csv``, for the change that uses them.

A change takes the spares of the group nearest to the logic it changes,
whatever unit the group was placed for. Release 1.2 used one NAND2 of
``spare_lane0_1`` for the AHB registers' ``reset_seen``, 12 um away where
the AHB registers' own group lies 32 um away. Its ECO lifted the spare's
dont-touch for the edit, rewired the inputs from the tie net and set the
dont-touch again. Releases 1.7 and 1.8 build every grade anew, so no spare is used.

Floorplan
---------

The outline is an L: a square bounding box whose northeast quarter is a
notch that holds the link controller's receive buffer. The square's side
comes from 52% utilization of the L's area, and is fixed at RTL freeze: the
frozen netlist's 15,274 um2 of cells and SRAMs at 52% of three quarters of
the square give 197.90 um, rounded up to 198.72 um on the 4.32 um step. The
notch is then 99.36 um square, and the L covers 29,617 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Contents
     - Reason
   * - Inner corner and both inner edges
     - ``rx_`` pins, classifier, ciphertext FIFO, ``u_ctr_ram``,
       ``core_clk`` and ``core_rst_n`` pins
     - Data enters here, and the counter SRAM is on the classifier's loop
   * - Southwest quarter, next to the inner corner
     - ``u_key_ram0`` and ``u_key_ram1`` side by side, pins facing each
       other across the broadcast register, key expansion
     - Shortest broadcast to all lanes
   * - Around the key SRAMs
     - Lanes
     - Each lane as near the broadcast register as its area allows
   * - Southeast arm
     - GHASH unit
     - Fed from the FIFO, verdict toward gate and report
   * - Northwest arm, west edge
     - ``u_hold_ram0``, ``u_hold_ram1`` with pins facing east, decrypt,
       output stage, ``pt_`` pins
     - Plaintext leaves west
   * - South edge
     - Gate and report, registers, crossing, ``ae_``, ``err_``, ``ahb_``,
       ``fab_clk``, ``fab_rst_n``, scan pins
     - Security manager and firmware side

No shape of the block lies past the notch edges. The notch is blocked for
routing on every layer from its edges, and the router spaces its wires from
an obstruction as from wide metal, so block metal stays at least 72 nm from
the edges on M4 and M5 and at least a minimum spacing on the other layers.
The ``rx_``, ``core_clk`` and ``core_rst_n`` pins are the exception: they
are 0.288 um deep and end on the edges, where the top level connects to
them. Each has a cut-out of 72 nm in front of its end, on its own layer, so
that the obstruction keeps the same spacing from the pin.

Signals route on M1 to M7, and M8 and M9 carry only power. The power grid
has M1 and M2 rails, straps through M5 and M6 over the SRAMs' M4 supply pins,
and an M8 and M9 mesh fed over the block's M9 pins. The static drop limit
is 3% per rail, with the SRAMs at 3 mW (256x128) and 1 mW (128x64).

1 GHz grade
-----------

Release 1.3 is a second speed grade of the same block: release 1.2's
function with ``core_clk`` at 1.0 ns, in release 1.1's outline and with every
pin at the same place, layer and order. The 850 MHz grade stays as it is.
``grades/1ghz.mk`` holds the grade's settings and ``signoff/emory_ide_1ghz.toml``
its sign-off configuration. The grade's figures below come from its sign-off
run (``runs/grade_1ghz.rst``).

Clocking
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - ``func``
     - ``shift``
     - Note
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - The func SDC takes the period from ``CORE_PERIOD_PS``, which the
       configuration sets in the mode's own variables
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - Unchanged

Uncertainties stay at 35 ps for setup and 8 ps for hold. The crossing's
``set_max_delay`` of 1 ns and its reason, which holds for a ``core_clk``
period above 0.56 ns, are unchanged. At 1.0 and 2.5 ns the two clocks' edges
line up every 5 ns, so a simulation sees only two relative phases; the
sign-off bench runs the four crossing tests with ``fab_clk`` at 2.506 ns, and
the same tests run at exactly 2.5 ns as an own check (:doc:`verification`).

The rate table above gives the grade's throughput. GHASH takes 32 Gb/s at
1 GHz, which covers only long TLPs on one key, so the receive credits pace
the link at this grade as at 850 MHz.

Port shares
~~~~~~~~~~~

Every port budget keeps its absolute value, since the neighbours' paths are
mostly wire and do not shorten with the clock, so the block's own share of
each core port path shrinks by the 176 ps that the period loses. Budgets
count from the mean clock arrival at the port registers. After the clock
tree the registers that capture the inputs are clocked earlier than that
mean: by 33.7 ps on ``err_ready``'s worst path in the grade's layout, and by
33 to 36 ps on every input group of the release 1.2 layout. The inside share
of an input path is therefore the period less the budget, the setup
uncertainty, this offset and the register's setup time.

.. list-table:: Port shares at 1.0 ns and the worst sign-off slack of each group, SS, in ps
   :header-rows: 1

   * - Group
     - Outside
     - Inside share
     - Worst slack
     - Worst path
   * - ``rx_`` inputs
     - 420
     - 580
     - +110.4
     - ``rx_valid`` into the skid buffer's data
   * - ``pt_ready``
     - 470
     - 530
     - +142.5
     - into the output stage of the holding buffer
   * - ``err_ready``
     - 590
     - 410
     - +30.9
     - into the error queue (``u_gate.queue``); 286 ps of logic after the pin
   * - ``scan_in``, ``scan_en``
     - 590
     - 410
     - +163.2
     - into a scan input
   * - ``ahb_`` inputs
     - 1,250
     - 1,250 of 2,500
     - +683.4
     - into the AHB state machine
   * - ``rx_ready``
     - 420
     - 580
     - +339.3
     - from its flop
   * - ``pt_`` outputs
     - 470
     - 530
     - +227.6
     - from the output stage
   * - ``ae_`` outputs
     - 590
     - 410
     - +128.8
     - from the access-enable flops
   * - ``err_`` outputs
     - 590
     - 410
     - +167.2
     - from the error queue
   * - ``scan_out``
     - 590
     - 410
     - +83.6
     - from a chain's last flop
   * - ``ahb_`` outputs
     - 1,250
     - 1,250 of 2,500
     - +957.6
     - from the read data register

``err_ready`` and ``pt_ready`` fan out unregistered into the error queue,
the dropped-record counter and the output entries, and ``err_ready`` has the
least share. It is the grade's worst setup path.

Vt plan
~~~~~~~

Synthesis maps to LVT and RVT, as at 850 MHz: with SLVT as well it gave a
worse estimate at 1.0 ns (a miss of 141 ps against 107 ps in the trials).
Placement repairs with LVT and RVT. A Vt plan after placement then swaps
the cells of the worst path to each failing endpoint to their SLVT twins,
round by round, without moving or resizing a cell, and stops when no
endpoint fails or at 32% of the cells. The timing repair after the clock
tree, on the global routes and on the routed layout may use SLVT as well,
and the later stages keep the plan's cells. The specification allows at
most 32% of the cells in SLVT, by the project's own check on the final
layout; LVT is unrestricted. In the grade's layout the plan swapped 413
cells (0.6%), the repair after the clock tree took the share to 8.3%, and
the final layout has 5.5% (``runs/grade_1ghz.rst`` gives the mix by unit).

Margins
~~~~~~~

The margins are derived as for 850 MHz. Synthesis aims each path at the
period with the SDC's 35 ps of setup uncertainty and a synthesis margin of
30 ps on top, which covers the wires of placement; no group is relaxed, so
synthesis does not relax the whole clock. The layout's repairs aim at 10 ps
of setup and 5 ps of hold beyond the SDC, and sign-off asks for no negative
slack with 5% derates at SS (setup) and at SS and FF (hold). The stages gave
these worst setup slacks at SS on the grade's layout: -43.0 ps placed, +2.4
ps after the Vt plan, +27.8 ps after the clock tree and its repair, +24.3 ps
on the repaired global routes, +30.2 ps after the timing ECO on the routed
layout (the layout tool's own extraction), and +30.9 ps in sign-off. Hold
at FF came to +8.0 ps in sign-off.

1 GHz low-power grade
---------------------

Release 1.4 holds the 1 GHz grade to the 850 MHz grade's power on the
workload, 50.0 mW at TT, so that either grade fits the same power budget on
the chip. It is the 1 GHz grade with clock gates made from register
enables. The function, pins, outline, SRAM places, port budgets and limits
are the 1 GHz grade's. ``grades/1ghz_lp.mk`` holds the settings and
``signoff/emory_ide_1ghz_lp.toml`` the configuration, which adds the goal
``power_mw`` at most 50.0. The figures below come from the grade's sign-off
run with ``--record`` (``runs/power_1ghz_lp.rst``).

Release 1.8 builds the grade from the mended RTL. Its synthesis makes 267
gates for 7,478 bits, one of them gating ``fwx_addr`` and ``fwx_we`` (8
bits), which the reset's registered copy clears. The tree stage upsizes
every leaf gate whose registers see a clock edge slower than 52 ps at TT on
the estimated wires before it balances the branches, because a gate
resized after the balancing loads the net in front of it and moves its
neighbours' registers. The timing ECO upsizes a leaf gate whose registers
still see an edge slower than 55 ps at TT on the extracted wires, 5 ps under
sign-off's clock-pin limit, and balances again if it resized any. It also
takes out the hold buffers on the port trunks that the extracted wires show
to be surplus, keeping 2 ps of hold margin. Global routing holds back 5% on
M2 and M4 where the other grades hold back 10%, because nine nets cross one
gcell edge at the notch's inner corner on each. The 1.8 figures are in
``runs/release_1_8.rst`` and ``runs/clock_1ghz_lp.rst``.

Clock gates
~~~~~~~~~~~

Synthesis turns an enable that 8 to 32 register bits share into one gate of
the kit (``ICGx2_ASAP7_75t_R``, resized by the layout's repair). A gate of up
to 32 bits drives about as many registers as a leaf buffer of the tree (26
on average at 1.3), so it stands in a leaf's place. Below 8 bits a gate costs
about as much as the multiplexers it replaces. No gate is put behind the
RTL's own lane and GHASH gates. The gates were chosen from the netlist's
enables and their cost, not from the workload's activity.

.. list-table:: Registers by clock gating
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Bits
     - Gate
   * - Behind the 266 inserted gates (ingress, holding buffer, scheduler, GHASH, gate and report)
     - 7,470
     - inserted by synthesis, 8 to 32 bits each
   * - Lane input and state registers, GHASH operand
     - 1,840
     - the RTL's 9 gates, as at 1.3
   * - Error queue, dropped-record count and overflow
     - 317
     - none: their enables take ``err_ready``, the grade's worst input
   * - AHB registers, fab reset synchronizer
     - 99
     - none: ``fab_clk`` registers, 1% of the registers' power
   * - Core registers decoded from ``caddr`` and ``cwrite``
     - 548
     - none: their enables lie under the crossing's ``set_max_delay``, and
       synthesis gates no enable on a path with an exception
   * - Registers without an enable or in sets under 8 bits
     - 730
     - none

Synthesis found no late enable at 1.0 ns, so no multiplexer stayed for that
reason. The enables that come from ports are gated only where the placed
timing meets the gate's setup against its own clock, which is earlier than
the registers', within the port budget. ``pt_ready``'s 15 gates of the
output beats meet it by 99.9 ps and ``rx_valid``'s 10 gates of the ingress
skid by 140.1 ps at SS, so both are gated.

Every inserted gate takes ``scan_en`` as its test enable, as the RTL's gates
do: synthesis ties ``SE`` low, and the scan stage connects it to
``scan_en``. In shift every register is clocked, and the 8 chains keep the
same split by clock (seven of 1,553 to 1,558 flops on ``core_clk``, one of
95 on ``fab_clk``). ``scan_en`` keeps its buffer tree.

No gated register takes the synchronized reset. The registers that it
clears (valid flags, pointers, counts and state) either load every cycle or
share their enable in sets under 8 bits, so they keep their multiplexers
and see every reset edge on a free branch; so do the registers with an
asynchronous reset (the ports' ready and valid flags, the reset
synchronizers). ``fwx_addr`` and ``fwx_we``, which the reset's registered
copy clears, sit behind one gate whose enable holds that copy, so they are
cleared while the reset lasts. The gated registers are data: FIFO entries, descriptors,
counters' values and the datapath words, which the control registers
qualify after a reset. The four-state reset check on the final netlist
starts every register and every gate latch unknown and sees every control
output known after the reset.

Clock tree
~~~~~~~~~~

The tree stage follows the clock through the gates, from CLK to GCLK, to
find the leaves, to hang the SRAMs and to report insertion and skew. An
SRAM is never gated: where the nearest leaf is behind a gate, the SRAM takes
a copy of the nearest free leaf buffer on the gate's free side. The tree
builder places each gate beside its registers, 4.5 um on average from their
centre, and balances gated branches against free ones coarsely. At SS the
free registers' mean arrival is 218.0 ps and the inserted gates' sinks lie
3.6 ps later on average, with single branches up to 18.2 ps late. The skew
over all registers is 33.7 ps, against 16.4 ps at 1.3.

Power
~~~~~

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - Kind
     - Plan
     - Measured
   * - Registers
     - 13.5 less 7.0 to 7.8
     - 5.76 (13.49 at 1.3)
   * - Clock gates
     - about +1
     - 0.42
   * - Clock tree
     - 5.0 less 1.9 to 2.1
     - 3.33 (4.94 at 1.3)
   * - Other logic
     - 10.0
     - 10.31
   * - SRAMs, with sign-off's estimates
     - 29.8
     - 29.78
   * - Total
     - 49.4 to 50.4
     - 49.59

The plan took the gates to be closed 85 to 95% of the cycles. On the
workload the inserted gates are closed 96% of the cycles, weighted by their
bits. The tree saved less than planned, because the tree builder still puts
one or two buffers behind most gates, and other logic rose by 0.34 mW with
more SLVT cells after the Vt plan (12.9% in the final layout, 5.5% at 1.3)
and more hold buffers. The margin to the goal is 0.41 mW.

Clock structure of the low-power grade (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 keeps 1.4's synthesis, gating choice, placement and Vt plan,
and builds the tree anew for the gates (``runs/clock_1ghz_lp.rst``).

- Gates as leaf drivers. A gate stage after the Vt plan moves each inserted
  gate to the centre of its registers and sizes it in LVT, the tree
  buffers' Vt, to drive its registers and their wire within 48 ps at SS.
  The registers behind one gate are spread by the data placement (half of
  the gates over more than 66 um), so 136 gates are split by placement into
  137 clones that share the gate's clock, enable and ``scan_en`` test
  enable: 403 leaf gates. The tree builder ends its branches at their clock
  pins and builds nothing behind them (none of the 479 tree buffers and
  inverters stands behind an inserted gate, against 413 of 689 in 1.4); it
  resizes the leaf gates for its own slew aim, within LVT. In the release:
  314 ``ICGx5``, 70 ``ICGx4``, 21 ``ICGx3``, 4 ``ICGx2``, 3 of the DC
  sizes, all LVT, the RTL's nine among them.
- Balancing. The grade bounds the tree builder's skew at 15 ps. After the
  tree, each gate's registers are timed at SS against the free registers'
  mean, and the gate takes the cell of its class (gate cells of one clock
  pin capacitance, so that the net in front keeps its load) that brings it
  nearest; a gate still more than 6 ps early gets a delay buffer in front
  of its clock pin (141 in the release), and one still 6 ps late may take
  its clock a level up the tree (one). The RTL's gates are balanced the same
  way and keep their subtrees.
- SRAMs. Each SRAM's clock copy hangs from a free net of the tree, the
  input net of a free leaf buffer or a net that feeds only buffers, never
  from a gate. Of the five nearest nets of each kind, those within 45 um
  first, and ``BUFx4`` to ``BUFx12f``, the pair nearest the registers' mean
  is kept; the stage stops if the five arrivals spread over more than
  10 ps at the tree stage.
- Port registers. The gates of the registers that capture from ``rx_`` and
  ``pt_`` inputs are balanced to the free mean like the others; aiming them
  6 ps ahead overflowed global routing beside the ``rx_`` pins, and leads
  built by the tree builder cost skew and scan hold buffers.

Skew at sign-off (clock report on the sign-off SPEF, run "lp15 record"):

.. list-table:: core_clk arrivals at the registers, ps
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 1.5
   * - Skew, SS
     - 16.4
     - 33.7
     - 29.6
   * - Skew, FF
     - 16.4
     - 29.1
     - 22.9
   * - Gates within 5 ps of the free mean, SS
     - 9 of 9
     - 163 of 275
     - 235 of 412
   * - Gates within 5 ps of the free mean, FF
     - 9 of 9
     - 230 of 275
     - 348 of 412
   * - SRAM spread, SS / FF
     - 5.2 / 5.3
     - 47.8 / 18.1
     - 10.7 / 8.5

The targets of the plan (20 ps of skew at SS, every gate within 5 ps, the
SRAMs within 10 ps, no more trunk hold buffers than 1.3) are missed; what
limits each is in ``runs/clock_1ghz_lp.rst`` and ``tb/pending``.

