Reference model
===============

The reference model in ``model/`` predicts what emory_ide does with a stream
of TLPs: which TLPs pass, the plaintext beats they leave on ``pt_``, the error
records, the access enables, the locks and the counters. It is written in
Python 3.11 with the standard library only, so you can run it anywhere the
testbench runs. The framing it follows is the one in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``model/aes.py``
     - AES-256 key expansion (15 round keys) and block encryption. The S-box
       is computed from the GF(2^8) inverse and the affine map.
   * - ``model/gcm.py``
     - GHASH, GCTR and AES-256-GCM with a 96-bit IV and a tag of any length,
       by default the first 96 bits
   * - ``model/ide.py``
     - TLP construction and the checker model
   * - ``model/test_model.py``
     - Checks against published vectors and of the checker's rules
   * - ``model/gen_cases.py``
     - Writes the case files in ``tests/cases/``

Running the checks
------------------

Run the checks from the top of the repository::

    python3 model/test_model.py

Each check prints ``ok`` or ``FAIL`` with its name, and the last line counts
them (currently ``24 passed, 0 failed``). The script exits with 1 when any
check fails. It takes about a second.

The cipher checks use FIPS 197 (the S-box figure, the AES-256 key expansion
of Appendix A.3 and the AES-256 example of Appendix C.3) and Test Cases 13
to 16 of Appendix B of "The Galois/Counter Mode of Operation (GCM)" by McGrew
and Viega, which are the 256-bit key cases. Test Case 16 has AAD and a
payload that is not a whole number of blocks. The field multiplication,
``inc32`` and J0 are checked against their definitions in NIST SP 800-38D.
The checker checks cover every beat-0 reason, MAC and length failures,
locking, the drop of TLPs still in flight after a late failure, and verdict
order.

Generating cases
----------------

Run the generator from the top of the repository::

    python3 model/gen_cases.py [--seed N] [--out DIR]

It rewrites one folder per case under ``tests/cases/`` and prints the
verdicts of each. The seed (default 1) sets keys, counters, headers and
payloads. Every file starts with ``//`` comment lines that name the script,
the seed and the case, and describe the values. The files can be read with
``$readmemh``.

.. list-table:: Cases
   :header-rows: 1
   :widths: 22 78

   * - Case
     - TLPs
   * - ``hdr3``
     - 3DW headers with payloads of 1 to 16 and 1024 DWs, one without data,
       and three on a slot whose counter crosses 2^32. All pass.
   * - ``hdr4``
     - 4DW headers with payloads of 1 to 11 and 1024 DWs, and one without
       data. All pass.
   * - ``mac_fail``
     - A flipped MAC bit and a TLP sent with the wrong counter (reason 8),
       each followed later by a TLP of the locked stream, which is dropped
   * - ``length_mismatch``
     - TLPs one DW short, one DW long and one beat short, and one two DWs
       long with a flipped MAC bit (reason 9 in every case)
   * - ``early``
     - Reasons 1 to 6, reason 2 with a known and an unknown stream, and a
       TLP dropped on a locked stream

.. list-table:: Case files
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Width
     - One line per
   * - ``streams.hex``
     - 32
     - ``STREAM0`` to ``STREAM4`` register value
   * - ``bindings.hex``
     - 32
     - ``BIND0`` to ``BIND15`` register value
   * - ``ae_enable.hex``
     - 16
     - Value to write to ``AE_SET`` before traffic (one line)
   * - ``keys.hex``
     - 256
     - Counter slot 0 to 29: the key to install, 0 for a slot left invalid
   * - ``key_valid.hex``
     - 32
     - Expected ``KEY_VALID`` once the keys are installed (one line)
   * - ``counters.hex``
     - 64
     - Counter slot 0 to 29: the value to write before traffic
   * - ``rx_data.hex``
     - 128
     - rx beat. A comment before each TLP's first beat says what the TLP is
       and what should happen to it.
   * - ``rx_ctrl.hex``
     - 24
     - rx beat: [23:8] idle cycles before the beat is offered, [5]
       ``rx_sop``, [4] ``rx_eop``, [3:0] ``rx_dw_en``
   * - ``pt_data.hex``
     - 128
     - Expected ``pt_`` beat
   * - ``pt_ctrl.hex``
     - 12
     - Expected ``pt_`` beat: [11] ``pt_sop``, [10] ``pt_eop``, [9:6]
       ``pt_dw_en``, [5] ``pt_keyset``, [4:3] ``pt_substream``, [2:0]
       ``pt_stream``
   * - ``records.hex``
     - 96
     - Expected ``err_record``, in order
   * - ``counters_end.hex``
     - 64
     - Counter slot 0 to 29: the expected value after traffic
   * - ``status_end.hex``
     - 64
     - Stream 0 to 4: the expected status word after traffic
   * - ``counts.hex``
     - 32
     - Five lines: rx beats, pt beats, records, ``ae_enable`` and ``LOCK``
       after traffic

Some files can hold no data lines (``records.hex`` of a case where all
TLPs pass). Take the number of lines from ``counts.hex`` and read a file only
when its count is nonzero. Hold ``err_ready`` high, because a record that
finds the four-entry queue full is dropped, and the model does not drop
records.

Verdict timing
--------------

The expected results of a case can depend on when the design reaches its
late verdicts. A TLP of a stream that arrives before a late failure of that
stream is seen is dropped in flight and has used its counter, while one that
arrives after it meets a locked stream and leaves the counter alone. The
model counts time in rx cycles (one per beat, plus the idle cycles in
``rx_ctrl.hex``) and takes each late verdict a given number of cycles after
the TLP's last beat. The generator runs each case with latencies from 0 to
65,536 cycles and writes the largest for which the results stay the same
into the header of ``records.hex``. ``mac_fail`` puts 4096 idle cycles
before the TLPs that follow a failure, so its results hold for any latency
up to 8192 cycles. The other cases hold for any latency. Early verdicts are
taken at the first beat. Count the idle cycles of a beat from the cycle that
took the beat before it, so that cycles lost to ``rx_ready`` do not shorten
them.

Using the model from a testbench generator
------------------------------------------

Put ``model/`` on ``sys.path`` and import ``ide``. The main calls are the
following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Call
     - Returns
   * - ``make_prefix(stream_id, substream, keyset, mac=True)``
     - The prefix DW
   * - ``make_header(length, four_dw, has_data, rest)``
     - H0 to H2 (or H3) with Length, 4DW and has-data in H0
   * - ``build_tlp(key, counter, stream_id, substream, keyset, header, payload)``
     - The TLP's rx beats (``Beat``: ``data``, ``sop``, ``eop``, ``dw_en``,
       ``gap``), encrypted with IV ``{32'h8000_0000, counter}``
   * - ``IdeChecker()``
     - An empty checker. Set it up with ``set_stream``, ``install_key``,
       ``invalidate_key``, ``bind``, ``unlock`` and ``ae_enable``
   * - ``IdeChecker.check_tlp(beats)``
     - One TLP's ``Result``: ``verdict`` (``pass``, ``fail`` or ``drop``),
       ``reason``, ``record``, ``pt_beats`` and ``counter``, with the verdict
       taken at once
   * - ``check_tlp(checker, beats)``
     - The same as a tuple (verdict, pt beats, record)
   * - ``IdeChecker.run(beats, latency)``
     - A ``Result`` per TLP for a whole beat stream, with late verdicts
       ``latency`` cycles after each TLP's last beat

The faults that ``build_tlp`` can build are a flipped MAC bit
(``flip_mac_bit``), a payload cut or extended on the wire while the header
keeps its Length (``wire_delta``, in DWs), a missing MAC (``mac=False``
clears M and sends no MAC) and any prefix DW (``prefix``). After a run the
checker holds ``pt_beats``, ``records``, ``counters``, ``ae_enable``,
``lock_mask()`` and ``status_word(stream)``.

Limits
------

The model judges a length mismatch from the beat count and the last
``rx_dw_en`` alone, and it does not compute the hash over the cut or
zero-filled TLP, since that TLP fails anyway. It does not model the error
queue's overflow, the AHB registers and their crossing, resets, key
installation refusals, rates or any cycle timing of ``pt_`` and ``err_``.
Firmware actions can only be made between calls to ``run``, so a key
invalidated or a stream unlocked while TLPs are in flight is not covered by
the generated cases. The model takes each TLP's key at its first beat, as
the design does.
