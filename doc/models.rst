Protocol models
===============

Two Murphi models check the ordering and replay rules of the checker before
and alongside the RTL. ``murphi/ide_messages.m`` follows the messages
between the units (classifier, GHASH verdicts, holding buffer, error
records, firmware and core reset) one atomic step at a time.
``murphi/ctr_pipeline.m`` follows the classifier's counter pipeline on the
single-port counter SRAM cycle by cycle. Both are checked exhaustively with
Rumur at the smallest size at which the interesting requests collide.

Running the models
------------------

You run both with ``make model`` from the top of the checkout. The target
comes from ``murphi/model.mk``. It copies each model into ``build/murphi/``,
translates it with ``rumur``, compiles the verifier with ``cc -O2 -mcx16``
and runs it with 4 threads and a limit of 300 s. A run passes only when the
verifier prints ``No error found``, so a crash, a timeout or a missing
``rumur`` fails the target. On a failure the rules of the counterexample
trace are printed, and the whole trace is kept in ``build/murphi/NAME.log.run``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``MODEL_THREADS``
     - Verifier threads, 4 by default
   * - ``MODEL_TIMEOUT``
     - Limit for one run in seconds, 300 by default
   * - ``MODEL_SRC``
     - Folder holding the ``.m`` files, ``murphi`` by default
   * - ``MODEL_BUILD``
     - Output folder, ``build/murphi`` by default

The message model runs twice. The second run (``ide_messages_noreset``) is
made from the same file with ``CoreResetEnabled`` set to false, because a
core reset empties every buffer and would satisfy the drain check from any
state.

Results
-------

Measured on the shared 15-core machine with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - States
     - Rules fired
     - Time
   * - ``ide_messages``
     - 1,074,270
     - 19,218,922
     - 55 s
   * - ``ide_messages_noreset``
     - 1,074,270
     - 18,144,652
     - 62 s
   * - ``ctr_pipeline``
     - 128,248
     - 445,544
     - 1 s

Message model
-------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Note
   * - Streams
     - 2
     - Both in the stream table
   * - Sub-streams per stream
     - 1
     - See below
   * - Key sets
     - 2
     - K bit chosen by the link for every TLP
   * - Counter values
     - 0 to 2
     - 2 is exhausted, so a key can be used twice
   * - TLPs inside the core
     - 2
     -
   * - Holding buffer, awaiting verdict
     - 2
     -
   * - Passed TLPs waiting for ``pt_``
     - 2
     -
   * - Error record queue
     - 1
     - A record that finds it full is dropped

Streams, sub-streams, key sets and TLP tags are scalarsets, so symmetric
states are explored once. Sub-streams and key sets play the same part in the
model, and 2 sub-streams with 1 key set give the same state count. With two
of each the run had passed 5.6 million states after 150 s without an error
and was stopped, so the model keeps two key sets, which exercise the key
switch in the prefix.

Behaviour
~~~~~~~~~

The link presents a TLP at any time while the holding buffer has room. The
beat-0 checks run in the order of the interface (no prefix, bad sub-stream,
unknown stream, stream locked, MAC-present bit, key slot invalid, counter
exhausted). A TLP that fails them gets its early verdict in the same step,
which therefore overtakes every held TLP. A TLP that passes consumes its
slot's counter and is held. The verdict rule takes the oldest held TLP and
chooses the counter that the transmitter used and whether the length
matched. A mismatch of either is a late failure. A passing TLP moves to the
output queue, which releases to ``pt_`` in verdict order.

A failure with a known stream records, clears the stream's enables and
locks it. A late failure also sets the purge bit, and every TLP of that
stream that reaches its verdict while the bit is set is dropped without a
record. Firmware can unlock a stream, invalidate a slot at once, install a
key into an invalid slot with no held TLPs, and preset the counter of an
invalid slot. A core reset frees every TLP, empties the record queue and
clears locks, enables and valid bits. Counters survive it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - How
   * - Ownership
     - Every TLP tag is free, held or passed, and appears exactly once in
       the matching queue and in no other
   * - Data
     - A release of a TLP without a passing verdict, or a verdict for a TLP
       that is not held, is an explicit error. A verdict asserts that no key
       was installed into the TLP's slot since it was classified
   * - Order
     - A released TLP marks every older TLP of its sub-stream still in the
       core, and the release of a marked TLP fails. Held TLPs must stay in
       arrival order
   * - After a late failure
     - Every younger TLP of the stream in the core is marked, and its
       release fails
   * - Replay
     - Each valid slot keeps the lowest counter its key may still use,
       taken at install. Consuming a lower value fails
   * - Enables
     - A locked stream has its enables cleared
   * - Deadlock
     - Rumur's stuttering check, and from every state a state with empty
       queues can be reached (without core reset)

Not modelled
~~~~~~~~~~~~

* Records carry only whether the stream is known. Their order holds by
  construction, because each record is written in the step of its verdict.
* Dropped-TLP counts, overflow counts and status words.
* The data itself. The MAC passes exactly when the transmitter's counter
  equals the consumed one and the length matches, so the data check covers
  the pairing of verdicts with TLPs, not the cryptography.
* Cycle timing, including an unlock and a failure in the same cycle, the
  time an install takes and the AHB crossing.
* Stream table and binding table writes. Each install brings a fresh key.

Counter pipeline model
----------------------

Sizes and behaviour
~~~~~~~~~~~~~~~~~~~

Two counter slots with 2-bit counters (3 is exhausted) share one SRAM port.
One rule is one ``core_clk`` cycle. Between cycles the link may place beat 0
of a TLP into the input register (the next beat 0 comes at least two cycles
later), firmware may invalidate or install a key or request a preset or a
read, and the gate-and-report unit may request a status update. The
classifier may stall for any number of cycles with beat 0 in the input
register, issuing no read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Classifier
   * - t
     - Beat 0 in the input register. The read of its slot takes the port.
   * - t + 1
     - The counter is the newest in-flight update of the slot (write-back
       register, then pending register), else the read data. If the TLP
       passes, the count plus one enters the write-back register at the end
       of the cycle.

The port goes to the classifier read, then the pending register, the
write-back register, the status read-modify-write and firmware. Read data
is valid only in the cycle after the read, as in the SRAM model. Status
words are separate SRAM words. A preset is accepted only while the slot's
key is invalid, and firmware has one access outstanding.

Checks
~~~~~~

* Every counter decided at t + 1 equals the one a sequential model gives.
  The sequential model counts decisions and takes a preset when it is
  written.
* For every slot, the newest in-flight update (or the SRAM word when there
  is none) equals the sequential count, so no write-back is lost or applied
  twice.
* No update overwrites a full pending register.
* From every state the pipeline can drain, and no state is stuck.

Not modelled
~~~~~~~~~~~~

* Stalls between the read and the decision. The description fixes the
  decision at t + 1, and a stall that held the read data would need more
  forwarding.
* Starvation. The drain check only asks that an idle path exists. Back-to-back
  passing TLPs of two beats use the port in every cycle (a read, then a
  write-back), so status updates and firmware accesses wait for a gap in the
  traffic. A testbench can show this with a run of two-beat TLPs and an AHB
  counter read.
* Key valid bits change between edges. The crossing from ``fab_clk`` is not
  modelled.

Findings
--------

Each finding can be replayed by setting the named constant in a copy of the
model.

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - Id
     - Trace
     - What went wrong
     - Design rule
   * - M1
     - ``ctr_pipeline``, ``KeyCheckAtDecision`` false. Slot 1 valid. Cycle
       t: beat 0 of a passing TLP on slot 1, key valid is sampled. Between
       t and t + 1 firmware invalidates slot 1 and asks for a preset to 0.
       Cycle t + 1: the counter is decided and 1 enters the write-back
       register, and the preset takes the free port. Cycle t + 2: the
       write-back writes 1.
     - The preset is lost and the next key on the slot starts at 1. At the
       ports the AHB handshake makes this too slow to hit, so it needs a
       classifier unit testbench.
     - The key valid bit is taken in the decision cycle (t + 1). A TLP
       decided after the invalidate fails with reason 5 and writes nothing,
       and an earlier write-back wins the port over the preset.
   * - M2
     - ``ctr_pipeline``, ``StatusInCounterWord`` true. Slot 1 valid. Cycle
       t: beat 0 on slot 1. Cycle t + 1: decision, the status read of the
       same word takes the free port. Cycle t + 2: the write-back writes 1.
       Cycle t + 3: the status write puts back the count 0 that it read.
     - A write-back is lost when status bits share the counter word.
     - Status words are separate SRAM words (addresses 32 to 36), so the
       status update never writes a counter. A test still sends a passing
       TLP while its stream's drop count is updated and checks the next
       counter.
   * - M3
     - ``ide_messages``, ``UnlockWaitsForVerdicts`` false. Stream 0, key set
       1 valid. TLP A and then TLP B of stream 0 pass beat 0. A's verdict
       is a length mismatch, which locks the stream and sets its purge bit.
       Firmware unlocks stream 0. B's verdict passes and B is released.
     - A TLP that arrived after a late failure of its stream leaves on
       ``pt_``, although the rule is that every TLP of the stream still
       awaiting its verdict is dropped.
     - In the model an unlock completes only when the stream has no TLP
       awaiting its verdict (the AHB access waits). The interface says
       instead that TLPs whose verdicts come after the unlock are judged
       on their own, which allows this trace, so one of the two must change.

One further result is not a counterexample. The pending register is never
occupied in the pipeline model (an invariant that it stays empty holds over
all 128,248 states). A decision cycle never carries a classifier read, so a
write-back leaves within two cycles, before the next update arrives, and
forwarding from the write-back register alone is enough under these rules. The RTL's pending register was then proved empty by k-induction
(``formal/run.sh``, with the classifier driven from its ports) and removed.
The model lets an install complete only while no preset waits, so it leaves
out the one way a preset can meet its slot's lookup: a ``CTR_HI`` write
accepted while the slot was invalid that reaches the SRAM just after an
install has made the slot valid. The testbench's ``regs`` run and the
formal proof cover that case.
