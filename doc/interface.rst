Interface
=========

emory_ide takes IDE TLPs from the link controller on ``rx_``, decrypts them with
AES-256-GCM, checks their 96-bit MAC and releases passing TLPs as plaintext on
``pt_``. A failing TLP is dropped, the access enables of the functions bound to
its stream are cleared on ``ae_enable``, and an error record leaves on ``err_``.
Firmware installs keys and configures streams over an AHB-Lite slave on
``fab_clk``. This page gives what is seen at the ports and registers. The
structure behind them is in :doc:`plan`.

Ports
-----

All ``rx_``, ``pt_``, ``ae_`` and ``err_`` ports are synchronous to
``core_clk``, and all ``ahb_`` ports to ``fab_clk``. Every output comes
straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``fab_clk``
     - in
     - 1
     - Firmware bus clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - Firmware bus reset, active low, asserted asynchronously
   * - ``rx_valid``
     - in
     - 1
     - A TLP beat is offered
   * - ``rx_ready``
     - out
     - 1
     - The beat is taken when ``rx_valid`` and ``rx_ready`` are both high at a
       rising edge
   * - ``rx_sop``, ``rx_eop``
     - in
     - 1 each
     - First and last beat of a TLP
   * - ``rx_data``
     - in
     - 128
     - Four DWs; ``rx_data[127:96]`` is the first DW of the beat
   * - ``rx_dw_en``
     - in
     - 4
     - Valid DWs; bit 3 is the first DW. ``4'b1111`` on every beat but the
       last, which carries ``4'b1000``, ``4'b1100``, ``4'b1110`` or
       ``4'b1111``
   * - ``pt_valid``, ``pt_ready``
     - out, in
     - 1 each
     - Plaintext handshake, as on ``rx_``
   * - ``pt_sop``, ``pt_eop``
     - out
     - 1 each
     - First and last beat of a released TLP
   * - ``pt_data``
     - out
     - 128
     - Header or plaintext block; DWs that ``pt_dw_en`` marks invalid are zero
   * - ``pt_dw_en``
     - out
     - 4
     - Valid DWs of the beat, bit 3 first
   * - ``pt_stream``
     - out
     - 3
     - Stream index (0 to 4) of the TLP, on every beat
   * - ``pt_substream``
     - out
     - 2
     - Sub-stream: 0 posted, 1 non-posted, 2 completion
   * - ``pt_keyset``
     - out
     - 1
     - Key set that decrypted the TLP
   * - ``ae_enable``
     - out
     - 16
     - Access enable of each function; 0 after reset
   * - ``err_valid``, ``err_ready``
     - out, in
     - 1 each
     - Error-record handshake
   * - ``err_record``
     - out
     - 96
     - Error record, see `Error records`_
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA,
       HREADY); HBURST, HPROT and HMASTLOCK are not used
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``ahb_hresetn``
     - out
     - 1
     - ``fab_rst_n`` after the block's reset synchronizer. The AHB master
       that drives this slave must be reset by this signal, not by
       ``fab_rst_n``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``fab_clk``

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. While ``core_rst_n`` is low,
``rx_ready``, ``pt_valid`` and ``err_valid`` are low from the moment the reset
is asserted, not from the next clock edge. ``rx_ready`` rises again on the
third ``core_clk`` rising edge after ``core_rst_n`` rises, or on the fourth
where the rise falls in the first synchronizer stage's setup window.
``pt_valid`` and ``err_valid`` rise no earlier.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Seen by the other domain
   * - ``core_rst_n`` alone
     - Stream table, binding table, locks, ``ae_enable`` (all 0), key-valid
       bits, every TLP in flight or buffered, the error-record queue and its
       overflow count, the key staging, ``CTR_ADDR`` and the staged counter
       half. SRAM contents (round keys, counters, status words) are kept,
       but every key slot is invalid until firmware installs its key again.
       A counter or status word that was being written when the reset
       arrived holds the whole write or its old value, and no other word
       changes.
     - The fab side sees the reset within 3 ``fab_clk`` cycles of
       ``core_rst_n`` falling. An access whose address phase is taken on the
       fourth ``fab_clk`` rising edge after ``core_rst_n`` falls, or later,
       ends at once with an ERROR response and no effect, and
       ``STATUS.CORE_IN_RESET`` reads 1 from then on. An access still
       waiting for its acknowledge then ends with ERROR, and may or may not
       have taken effect. One that completes sooner ends with OKAY and has
       taken effect. A counter word is written whole either way.
       ``STATUS.CORE_RESET_SEEN`` is set, and ``ahb_hresetn`` stays high.
   * - ``fab_rst_n`` alone
     - The AHB slave's state and the fab side of the register crossing.
       ``ahb_hresetn`` falls with it.
     - Nothing in the core is cleared. A core-register write that was in
       progress when ``fab_rst_n`` fell takes effect whole, once, or not at
       all: a ``KEYn`` word, ``LOCK`` or a counter word is never partly
       written, and no other register changes.
       A ``CTR_LO`` read in progress may still replace the half kept for
       ``CTR_HI``; other reads have no effect. ``ahb_hresetn`` rises on
       the second ``fab_clk`` rising edge after ``fab_rst_n`` rises, and
       the first access after that completes normally.
       ``STATUS.CORE_RESET_SEEN`` is set, because the fab side cannot tell
       whether the core was reset while it was in reset itself.
   * - Both
     - Everything above.
     - ``STATUS.CORE_RESET_SEEN`` is set, in either order of release.

The minimum length of each reset, alone or together, is 10 ns: at least 8
``core_clk`` rising edges and 4 ``fab_clk`` cycles. That covers both synchronizers,
the clock gates' latches, the core pipelines (which take a synchronous reset
from the synchronized reset) and the register crossing, which has to see the
request and the acknowledge fall.

``STATUS.CORE_RESET_SEEN`` set means that the keys may have been cleared.
After a core reset they were. After a fab reset alone they were not, and
firmware reads ``KEY_VALID`` to see which slots still hold a key. Either way
firmware clears the bit by writing 1 to it once the keys are in place.

After a core reset, the classifier drops beats until the next beat with
``rx_sop``. A TLP that was leaving on ``pt_`` when the core reset arrived
ends without ``pt_eop``, and the receiver must discard it. The first beat
can be offered in the first cycle after ``rx_ready`` rises.

TLP format
----------

A TLP enters as a run of beats from ``rx_sop`` to ``rx_eop``. Its DWs are the
IDE prefix, the header (3 or 4 DWs), the payload (``Length`` DWs, or none)
and the 96-bit MAC (3 DWs), packed four to a beat, first DW in
``rx_data[127:96]``.

.. list-table:: Beat layout
   :header-rows: 1
   :widths: 22 26 26 26

   * - TLP
     - Beat 0
     - Beat 1
     - Later beats
   * - 3DW header, payload
     - prefix, H0, H1, H2
     - P0, P1, P2, P3
     - payload, then MAC0, MAC1, MAC2
   * - 4DW header, payload
     - prefix, H0, H1, H2
     - H3, P0, P1, P2
     - payload, then MAC0, MAC1, MAC2
   * - 3DW header, no payload
     - prefix, H0, H1, H2
     - MAC0, MAC1, MAC2 (``rx_dw_en`` = ``4'b1110``)
     -
   * - 4DW header, no payload
     - prefix, H0, H1, H2
     - H3, MAC0, MAC1, MAC2
     -

The IDE prefix is the first DW of beat 0.

.. list-table:: IDE prefix
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - [31:24]
     - Type
     - ``8'h92`` marks an IDE prefix
   * - [23]
     - M
     - MAC present; must be 1 (aggregation is not supported)
   * - [22]
     - K
     - Key set, 0 or 1
   * - [21], [20]
     - T, P
     - Not used; part of the AAD
   * - [19:16]
     - Sub-stream
     - 0 posted, 1 non-posted, 2 completion; other values fail
   * - [15:8]
     - Stream ID
     - Looked up in the stream table
   * - [7:0]
     -
     - Not used; part of the AAD

Of the header, only H0 is decoded: bit 29 set means a 4DW header, bit 30 set
means the TLP has a payload, and then bits [9:0] give its length in DWs (0
means 1024). The link partner must send a MAC with every TLP.

Cryptography
------------

Each TLP is one AES-256-GCM message with a 96-bit IV, as in NIST SP 800-38D,
with the tag truncated to its first 96 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Key
     - The 256-bit key installed for the TLP's sub-stream and key set
   * - IV
     - ``{32'h8000_0000, counter[63:0]}``, where ``counter`` is the invocation
       counter of the TLP's counter slot
   * - J0
     - ``{IV, 32'd1}``; E(K, J0) masks the tag
   * - Payload counter blocks
     - ``{IV, 32'd2}``, ``{IV, 32'd3}`` and on
   * - AAD
     - The prefix and the header, 16 bytes (3DW header) or 20 bytes (4DW)
   * - Ciphertext
     - The payload, ``4 * Length`` bytes
   * - Length block
     - ``{bits of AAD [63:0], bits of ciphertext [63:0]}``
   * - MAC
     - The first 96 bits of GHASH(H, AAD, C) xor E(K, J0), with
       H = E(K, 0); MAC0 holds bits [95:64]

A 128-bit block maps straight onto a 128-bit vector: byte 0 of the block is
bits [127:120].

Streams, sub-streams and counters
---------------------------------

The stream table maps up to five stream IDs to stream indices 0 to 4. Where
two valid entries hold the same ID, the lower index matches. With the
sub-stream it gives the sub-stream index ``ssidx = 3 * stream + sub-stream``
(0 to 14), and with the key set the counter slot ``slot = 2 * ssidx +
keyset`` (0 to 29). Each slot has a key and a 64-bit invocation
counter. A TLP that passes the beat-0 checks below takes the slot's counter
value as its IV, and the slot then holds that value plus one. TLPs that fail
at beat 0 leave the counter alone.

Beat-0 checks
-------------

These are made on beat 0, in this order. The first that fails ends the TLP:
its remaining beats are taken and dropped, and nothing of it is hashed,
decrypted or released.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Check
     - Reason
     - Outcome
   * - Prefix type is not ``8'h92``
     - 1
     - Error record, stream unknown
   * - Sub-stream field above 2
     - 2
     - Error record; the stream is known if its ID is in the table
   * - Stream ID not in the table
     - 3
     - Error record, stream unknown
   * - Stream locked
     - none
     - Dropped and counted in the stream's status word; no record
   * - M bit is 0
     - 4
     - Error record
   * - Key slot not valid
     - 5
     - Error record
   * - Counter is ``64'hFFFF_FFFF_FFFF_FFFF``
     - 6
     - Error record; the counter stays at that value

Late checks are made once the TLP has been hashed. A length mismatch
(``rx_eop`` on another beat than the header's length gives, or the last
beat's ``rx_dw_en`` not matching) fails with reason 9. Such a TLP is hashed
and decrypted as if cut or zero-filled to its header's length, then fails.
A MAC mismatch fails with reason 8. A length mismatch wins over a MAC
mismatch.

Verdicts, locks and access enables
----------------------------------

Every TLP gets one verdict: pass, fail or drop. ``rx_`` takes up to two beats
into an input register ahead of the classifier, so beat 0 can wait there
after its handshake. A TLP takes its stream, key slot, key state, lock and
counter when the classifier takes its beat 0. On an idle block that is the
cycle after the handshake. The classifier takes a beat 0 only when the
ciphertext FIFO and the descriptor queue have room, so under load that cycle
can come more than ten cycles after the beat is offered. A beat-0 failure
gets its verdict in the cycle after the classifier takes beat 0 (early
verdicts), so its ``err_valid`` rises two cycles after that take. All other TLPs get
their verdicts in arrival order once they have been hashed, so an early
verdict can overtake older TLPs. The block makes at most one verdict a
cycle. When an early and a late verdict are due in the same cycle, the late
verdict is made first and the early one in the next cycle.

A failure whose stream is known clears ``ae_enable[f]`` for every function
``f`` bound to that stream in the binding table, and locks the stream, in
the cycle of the verdict. While a stream is locked, its new TLPs are
dropped at beat 0. A late failure (reason 8 or 9) also drops every TLP of
that stream that is still waiting for its verdict, that is every TLP of the
stream that arrived after the failing one and before the lock. An early
failure leaves older TLPs of its stream to their own verdicts. Dropped TLPs
are counted in the stream's status word and get no record. Writing 1 to
the stream's bit of ``LOCK`` unlocks it once no TLP of the stream is waiting
for its verdict; until then ``LOCK`` still reads 1, and new TLPs of the
stream are still dropped at beat 0. So a TLP that was queued behind a late
failure is dropped however early firmware unlocks the stream. A failure of
the stream cancels an unlock that is still waiting. An early failure locks
its stream before the classifier checks the next beat 0, so every later TLP
of the stream is dropped.

After a failure, re-key every slot of the stream with the link partner
before writing ``LOCK``: invalidate the slot, wait for its TLPs' verdicts,
preset its counter and install the new key. TLPs dropped at beat 0 on a
locked stream leave the slots' counters behind the link partner's, so
without this every later TLP of those slots fails its MAC.

Passing TLPs leave on ``pt_`` in verdict order, which for passing TLPs is
their arrival order, so each sub-stream's TLPs leave in order.

Plaintext output
----------------

A released TLP leaves as its AAD blocks and then its plaintext blocks, each
block one beat, without the MAC.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Contents
   * - 0
     - prefix, H0, H1, H2 (``pt_dw_en`` ``4'b1111``)
   * - 1, 4DW header only
     - H3, 0, 0, 0 (``pt_dw_en`` ``4'b1000``)
   * - then
     - plaintext payload, 16-byte aligned: payload DW 4i to 4i+3 in beat i
       of the payload
   * - last
     - the last payload block, ``pt_dw_en`` marking its valid DWs and the
       others zero; ``pt_eop`` set

``pt_stream``, ``pt_substream`` and ``pt_keyset`` tag every beat. A released
TLP has at most 258 beats.

Error records
-------------

Each failure with a record puts one 96-bit record into a four-entry queue
toward ``err_``, in verdict order. Verdicts never wait for ``err_ready``: a
record that finds the queue full is dropped and counted in ``ERR_STATUS``,
and its overflow bit is set. A record whose verdict comes in the cycle in
which the oldest record is taken on ``err_`` is not dropped, because that
entry is free in time. Records that are kept leave in verdict order with
the dropped ones left out.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - [95:93]
     - Stream
     - Stream index, or 7 when the stream is unknown
   * - [92:91]
     - Sub-stream
     - 0 to 2, or 3 when unknown (reason 1, 2)
   * - [90]
     - Key set
     - K bit of the prefix (0 for reason 1)
   * - [89:86]
     - Reason
     - See below
   * - [85:64]
     -
     - Zero
   * - [63:0]
     - Counter
     - The counter value that the TLP used or found (reasons 6, 8, 9), or 0

.. list-table:: Reason codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 1
     - No IDE prefix
   * - 2
     - Invalid sub-stream field
   * - 3
     - Unknown stream ID
   * - 4
     - MAC-present bit is 0
   * - 5
     - Key slot not valid
   * - 6
     - Counter exhausted
   * - 8
     - MAC mismatch
   * - 9
     - Length mismatch

Rate and latency
----------------

The block takes one 128-bit block into GHASH every 4 cycles, sustained. A
TLP with A AAD blocks (1 for a 3DW header, 2 for 4DW) and N payload blocks
has A + N + 1 GHASH blocks. The testbench measures the rate at the ports as
the cycles between the ``rx_sop`` beats of two TLPs over the middle of a
run, divided by the GHASH blocks of the TLPs in between. Traffic that
changes key on every TLP is limited by the lanes instead, at
``16 * ceil((N + 1) / LANES)`` cycles a TLP.

The verdict comes at most 12 cycles after GHASH takes the TLP's last AAD or
payload block, when nothing else waits. At the ports, with the block idle
and ``pt_ready`` and ``err_ready`` high, this is measured as follows. Let
``t_0`` be the cycle in which ``rx_`` took the TLP's beat 0 (the handshake;
the classifier takes the beat in the next cycle) and ``t_eop`` the cycle that
took its ``rx_eop`` beat. GHASH takes each AAD or payload block ``K_in``
cycles after the cycle that took the beat completing it (the beat that
carries its last valid DW), but not before 4 cycles after the block before
it, and the first AAD block not before ``t_0 + K_a``. It takes the last one
(in cycle ``t_take``) not before ``t_0 + K_j0``. With the beats taken back
to back this gives

``t_take = max(t_eop + K_in, t_0 + K_j0, t_0 + K_a + 4 * (A + N - 1))``

where the last block comes with the ``rx_eop`` beat. Where the ``rx_eop``
beat carries MAC DWs alone (a 3DW header and a ``Length`` that is a multiple
of 4), the last block comes a beat earlier and GHASH can take it before
``t_eop + K_in``. Where the link pauses inside the TLP, the blocks after the
pause count from the beats that complete them, so ``t_take`` can come later
than the formula. The verdict comes in cycle ``max(t_take + 10, t_eop + 8)``
with the real ``t_take``, paced or not.
Behind other TLPs, their GHASH blocks come on top, so back-to-back short
TLPs get their verdicts later than this.

The first ``pt_`` beat of a passing TLP is offered ``K_pass`` cycles after
the verdict, but not before its last block is decrypted, that is not before
cycle

``t_rel = t_0 + K_rel + 16 * ceil((N + 1) / LANES) + (N mod LANES) + b``

where ``b`` is 1 when A + N is odd, because the last block's write and the
first read then fall on the same bank of the holding buffer, and 0
otherwise. A failing TLP's ``err_valid`` rises ``K_fail`` cycles after its
verdict. ``ae_enable`` changes in the cycle after the verdict, which is the
cycle in which ``err_valid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Constant
     - Cycles
     - Path
   * - ``K_in``
     - 2
     - Beat taken to block in the ciphertext FIFO
   * - ``K_j0``
     - 16
     - Beat 0 taken to the first cycle in which GHASH may take the last
       block, which waits until E(J0) will be ready in time: 3 cycles to
       the descriptor, 1 for an H load, 11 to the scheduler's credit and 1
       to use it
   * - ``K_a``
     - 7
     - Beat 0 taken to GHASH's take of the first AAD block, an H load
       included
   * - ``K_rel``
     - 11
     - Beat 0 taken to the first ``pt_`` beat offered, less 16 cycles for
       each group of the lanes, where the last group holds one payload
       block: 5 cycles to the first group's launch (1 of them for an H
       load), 3 beyond the group's 16 to its keystream, and 3 from
       decrypting the last block to the offer
   * - ``K_pass``
     - 4
     - Verdict to the first ``pt_`` beat offered
   * - ``K_fail``
     - 1
     - Verdict to ``err_valid``

``K_j0``, ``K_a`` and ``K_rel`` count one H load. Where GHASH still holds the
TLP's H from the TLP before it, each is one cycle less. For example, with
``LANES`` = 4 and H held, a TLP with a 3DW header and N = 4 payload blocks
taken back to back gets its verdict at ``t_0 + 32`` and is offered at
``t_0 + 43``, not ``t_0 + 36``.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses at
word addresses are allowed; any other size or an unaligned address ends with
an ERROR response and has no effect. Reads of write-only registers and of
bits not listed return 0, and writes to read-only registers are ignored,
each with OKAY. Addresses not listed read 0 and ignore writes, also while the
core is in reset. ``ID`` and ``STATUS`` answer with no wait state. Every other register
is core state: each access crosses to ``core_clk`` through one
request/acknowledge handshake, ``ahb_hreadyout`` stays low until it
completes, and it ends with OKAY or, where given below, ERROR. While the
core is in reset, such an access ends at once with ERROR and has no effect.
An ERROR response takes two cycles, as AHB-Lite requires.

The handshake takes one fab cycle to launch a read's request and two to
launch a write's, because the slave takes ``HWDATA`` one edge before it
raises the request. The core side then needs up to three core cycles to
synchronize the request and raise the acknowledge, and three fab cycles
bring the acknowledge back. ``ahb_hreadyout`` is therefore low for at most
4 + floor(3 x T_core / T_fab) fab cycles for a read and 5 + floor(3 x
T_core / T_fab) for a write, 5 and 6 with ``fab_clk`` at 400 MHz and
``core_clk`` at 850 MHz or 1 GHz. A transfer that directly follows another
core-register transfer first waits one or two fab cycles more for the
previous acknowledge to fall, and a write takes its data in that wait, so
a read or a write then takes at most 6 + floor(3 x T_core / T_fab) (7).
These bounds, and those of the counter registers below, count an access
that ends with OKAY. One that ends with ERROR can hold ``ahb_hreadyout``
low one cycle longer, for the response's first cycle.

A ``CTR_LO`` read or ``CTR_HI`` write also waits up to 10 core cycles for
the counter SRAM. Around that wait the core side takes up to five core
cycles to synchronize the request, request the port, return the data and
raise the acknowledge (four for a write, which returns no data). A
``CTR_HI`` write's wait counts from its notice, which the slave raises with
the address one fab edge ahead of the request, so the write's second launch
cycle overlaps the wait. ``ahb_hreadyout`` is therefore low for at most
4 + floor((5 + 10) x T_core / T_fab) fab cycles for a ``CTR_LO`` read and
4 + floor((4 + 10) x T_core / T_fab) for a ``CTR_HI`` write, 11 and 10 fab
cycles at T_core = 1.176 ns and T_fab = 2.5 ns, and 13 and 12 fab cycles
when the transfer follows another core-register transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``32'h1DEC_0100``
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] ``CORE_IN_RESET``, the core is in reset (RO). [1]
       ``CORE_RESET_SEEN``, set by every core reset and every fab reset
       (W1C). It reads 1 while the core is in reset, and writing 1 then
       leaves it set
   * - 0x010 to 0x02C
     - ``KEY0`` to ``KEY7``
     - WO
     - Key staging. ``KEY0`` holds key bits [255:224] (key bytes 0 to 3),
       ``KEY7`` bits [31:0]. Reads return 0. ERROR, with no effect, while
       an install is in progress. The staged key stays after an install
       until it is written again or the core is reset
   * - 0x030
     - ``KEY_INSTALL``
     - WO
     - [3:0] ``ssidx``, [8] key set. Starts installing the staged key. ERROR
       if an install is in progress
   * - 0x034
     - ``KEY_INVALIDATE``
     - WO
     - [3:0] ``ssidx``, [8] key set. Clears the slot's valid bit at once; an
       install in progress on that slot is not affected. An ``ssidx`` above
       14 does nothing
   * - 0x038
     - ``KEY_STATUS``
     - RO
     - [0] install in progress. [5:4] result of the last install: 0 done, 1
       refused (slot valid), 2 refused (TLPs of the slot in flight), 3
       refused (``ssidx`` above 14). Where several refusals apply, the
       result is the first of 3, 1, 2. A core reset clears the register
   * - 0x03C
     - ``KEY_VALID``
     - RO
     - [29:0] valid bit of each counter slot
   * - 0x040 to 0x050
     - ``STREAM0`` to ``STREAM4``
     - RW
     - [7:0] stream ID, [31] valid
   * - 0x060 to 0x09C
     - ``BIND0`` to ``BIND15``
     - RW
     - Function f: [2:0] stream index, [31] valid
   * - 0x0A0
     - ``AE_ENABLE``
     - RO
     - [15:0] ``ae_enable``
   * - 0x0A4
     - ``AE_SET``
     - WO
     - Sets the ``ae_enable`` bits written as 1
   * - 0x0A8
     - ``AE_CLEAR``
     - WO
     - Clears the ``ae_enable`` bits written as 1
   * - 0x0AC
     - ``LOCK``
     - RO, W1C
     - [4:0] lock bit of each stream; writing 1 unlocks
   * - 0x0B0
     - ``CTR_ADDR``
     - RW
     - [6:0] word address in the counter SRAM: 0 to 29 counter slots, 32 to
       36 status words of streams 0 to 4
   * - 0x0B4
     - ``CTR_LO``
     - RW
     - Read: reads the word at ``CTR_ADDR``, returns bits [31:0] and keeps
       bits [63:32] for ``CTR_HI``. A read of address 30, 31 or above 36
       returns an undefined value. Write: stages bits [31:0]
   * - 0x0B8
     - ``CTR_HI``
     - RW
     - Read: bits [63:32] kept by the last ``CTR_LO`` read. Write: writes
       ``{wdata, staged bits}`` to the word at ``CTR_ADDR``. ERROR, with no
       effect, for a counter slot whose key is valid, and for addresses 30,
       31 and above 36. The slot is checked when the write starts. A write
       that was accepted takes effect when it reaches the counter SRAM, even
       if an install has made the slot valid in the meantime
   * - 0x0C0
     - ``ERR_STATUS``
     - RO, W1C
     - [0] overflow, [31:16] records dropped, which stops at 0xFFFF.
       Writing 1 to bit 0 clears both

A stream status word holds the count of failed TLPs in bits [63:32] and of
dropped TLPs in bits [31:0]. Both wrap. Up to 63 counts of each kind of a
stream wait for the counter SRAM; further counts, and counts still waiting
at a core reset, are lost.

Key installation
----------------

Firmware writes ``KEY0`` to ``KEY7`` and then ``KEY_INSTALL``. The block
expands the key into 15 round keys, computes H = E(K, 0) with the lanes, and
sets the slot's valid bit; poll ``KEY_STATUS``. On an idle block that takes
at most 46 core cycles at 850 MHz, and 47 at 1 GHz, from the edge that takes
the ``KEY_INSTALL`` write's address. Under traffic on the
same key SRAM each of the 16 expansion writes waits for the cycle that a
group of the lanes leaves free, and can lose it once to an H load, so an
install takes up to 17 cycles a write, and at most 300 core cycles from the
``KEY_INSTALL`` write. Keys of a slot can change only through invalid:
invalidate the slot, wait until its TLPs have had their verdicts (an install
is refused while any are in flight), then install. The usual way to change
keys without a gap is to install into the other key set and let the link
partner switch the K bit. Before a key set is used, firmware sets the slot's
counter with ``CTR_ADDR``, ``CTR_LO`` and ``CTR_HI`` while the slot is
invalid. Write ``CTR_HI`` before ``KEY_INSTALL``: a ``CTR_HI`` write that
starts while the install runs is accepted, and it can reach the SRAM after
the first TLPs of the new key set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Round-key reads by the lanes, H loads and expansion writes on one
       key SRAM
     - Lane reads first, then H loads, then expansion writes. A group of
       lanes leaves one cycle in 16 free. When an expansion write loses that
       cycle to an H load, the next group starts one cycle later and the
       write takes the cycle, so an install always completes under traffic.
       None of this is visible at the ports except as rate.
   * - Two TLPs on one counter slot back to back
     - The second TLP's counter is the first's plus one, even when the
       first's write-back has not reached the SRAM yet.
   * - ``CTR_HI`` write accepted during an install, and TLPs of the slot
       once it is valid
     - A TLP whose counter was read before the write reaches the SRAM uses
       the old value, and the written value replaces its update, so the
       next TLP uses the written value. A TLP read after the write uses the
       written value.
   * - Counter SRAM: classifier, status updates, firmware
     - Classifier first, then status updates, then firmware, until a
       ``CTR_LO`` read or ``CTR_HI`` write has waited 8 core cycles. From
       then on the firmware access goes ahead of the status updates, and
       the classifier holds back the next beat 0 until the write-back in
       flight has drained and the access has had its cycle. A firmware
       access is therefore granted within 10 core cycles under any traffic,
       and costs the classifier at most 3 cycles. Firmware writes to a
       status word race with counts in progress, and either can be lost;
       clear a status word only while its stream is idle.
   * - Holding-buffer bank: decrypt write and output read
     - On different banks both go ahead. On the same bank the write goes
       first and the read waits a cycle. Order is not affected.
   * - Key install into a valid slot or a slot with TLPs in flight
     - Refused, with the result in ``KEY_STATUS``; nothing changes.
   * - Key install into the slot that the GHASH unit's held H came from
     - The held H is marked stale, so the next TLP of the slot loads the new
       H.
   * - Stream locked while TLPs of it are buffered or being hashed
     - A late failure drops them; an early failure leaves them to their own
       verdicts.
   * - Stream table or binding table written while TLPs are in flight
     - A TLP takes its stream at beat 0. A failure clears the enables of the
       functions bound at the verdict cycle.
   * - ``AE_SET`` and a failure clearing the same enable in one cycle
     - The failure wins.
   * - An unlock and a failure of the same stream in one cycle
     - The failure wins and the stream stays locked.
   * - A record dropped in the cycle that ``ERR_STATUS`` is cleared
     - It is counted after the clear.
   * - Error record with the queue full
     - Dropped, counted, overflow bit set; the verdict is not delayed.
   * - AHB access to a core register while the core is in reset
     - ERROR at once, no effect.
