# IDE receive checker model

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

import gcm

PREFIX_TYPE = 0x92
NUM_STREAMS = 5
NUM_SUBSTREAMS = 3
NUM_FUNCTIONS = 16
NUM_SLOTS = 2 * NUM_SUBSTREAMS * NUM_STREAMS
COUNTER_MAX = (1 << 64) - 1
IV_FIXED = 0x80000000
MAC_DWS = 3
MAX_PAYLOAD_DWS = 1024
UNKNOWN_STREAM = 7
UNKNOWN_SUBSTREAM = 3

# dw_en for 1 to 4 valid DWs, bit 3 is DW0
DW_EN = {1: 0b1000, 2: 0b1100, 3: 0b1110, 4: 0b1111}


class Reason(IntEnum):
    NO_PREFIX = 1
    BAD_SUBSTREAM = 2
    UNKNOWN_STREAM = 3
    NO_MAC = 4
    KEY_INVALID = 5
    COUNTER_EXHAUSTED = 6
    MAC_MISMATCH = 8
    LENGTH_MISMATCH = 9


class Verdict:
    PASS = "pass"
    FAIL = "fail"
    DROP = "drop"


@dataclass(frozen=True)
class Beat:
    data: int
    sop: bool = False
    eop: bool = False
    dw_en: int = 0b1111
    gap: int = 0


@dataclass(frozen=True)
class PtBeat:
    data: int
    sop: bool
    eop: bool
    dw_en: int
    stream: int
    substream: int
    keyset: int


@dataclass
class Result:
    verdict: str
    reason: int = 0
    record: int | None = None
    pt_beats: list = field(default_factory=list)
    counter: int | None = None


# field packing

def make_prefix(stream_id, substream, keyset, mac=True, t_bit=0, p_bit=0, reserved=0):
    return ((PREFIX_TYPE << 24) | (int(mac) << 23) | (keyset << 22) | (t_bit << 21)
            | (p_bit << 20) | (substream << 16) | (stream_id << 8) | reserved)


def make_header(length, four_dw=False, has_data=True, rest=(), h0_bits=0):
    """Return H0..H2 (or H0..H3) with Length, 4DW and has-data set in H0.

    length is in DWs, 1 to 1024, and 1024 is sent as 0. rest gives H1
    onwards (missing DWs are zero). h0_bits carries the other H0 bits and
    must leave [30:29] and [9:0] clear.
    """
    h0 = h0_bits | (int(has_data) << 30) | (int(four_dw) << 29)
    if has_data:
        h0 |= length & 0x3FF
    rest = list(rest)[:header_dws(h0) - 1]
    return [h0] + rest + [0] * (header_dws(h0) - 1 - len(rest))


def header_dws(h0):
    return 4 if (h0 >> 29) & 1 else 3


def payload_dws(h0):
    if not (h0 >> 30) & 1:
        return 0
    return (h0 & 0x3FF) or MAX_PAYLOAD_DWS


def dws_to_bytes(dws):
    return b"".join(dw.to_bytes(4, "big") for dw in dws)


def bytes_to_dws(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def pack_dws(dws):
    """Pack up to four DWs into a 128-bit value, DW0 in bits [127:96]."""
    value = 0
    for i, dw in enumerate(dws):
        value |= dw << (96 - 32 * i)
    return value


def unpack_dws(data):
    return [(data >> (96 - 32 * i)) & 0xFFFFFFFF for i in range(4)]


def make_iv(counter):
    return ((IV_FIXED << 64) | counter).to_bytes(gcm.IV_BYTES, "big")


def slot_index(stream, substream, keyset):
    return (stream * NUM_SUBSTREAMS + substream) * 2 + keyset


def make_record(stream, substream, keyset, reason, counter):
    return (stream << 93) | (substream << 91) | (keyset << 90) | (reason << 86) | counter


def split_record(record):
    return {
        "stream": (record >> 93) & 7,
        "substream": (record >> 91) & 3,
        "keyset": (record >> 90) & 1,
        "reason": (record >> 86) & 0xF,
        "counter": record & COUNTER_MAX,
    }


# TLP construction

def build_tlp(key, counter, stream_id, substream, keyset, header, payload, *,
              mac=True, t_bit=0, p_bit=0, flip_mac_bit=None, wire_delta=0,
              prefix=None, filler=0, gap=0):
    """Encrypt a TLP and return its rx beats.

    header is the list of 3 or 4 header DWs and payload the plaintext bytes,
    whose length must match the header's Length. The keyword options build
    faulty TLPs: flip_mac_bit flips one MAC bit (0 is the MSB), wire_delta
    removes (negative) or appends zero (positive) DWs after the payload
    while the header and MAC are kept, prefix replaces the prefix DW, and
    filler fills the unused DWs of the last beat. gap is the number of idle
    cycles before the first beat.
    """
    if len(header) != header_dws(header[0]):
        raise ValueError("header DW count disagrees with H0 bit 29")
    if len(payload) != 4 * payload_dws(header[0]):
        raise ValueError("payload length disagrees with the header Length")
    if prefix is None:
        prefix = make_prefix(stream_id, substream, keyset, mac, t_bit, p_bit)

    # encrypt with the AAD as sent
    aad = dws_to_bytes([prefix] + list(header))
    ciphertext, tag = gcm.encrypt(key, make_iv(counter), bytes(payload), aad)
    mac_value = int.from_bytes(tag, "big")
    if flip_mac_bit is not None:
        mac_value ^= 1 << (95 - flip_mac_bit)

    # cut or extend the payload on the wire
    body = bytes_to_dws(ciphertext)
    if wire_delta < 0:
        body = body[:len(body) + wire_delta]
    else:
        body += [0] * wire_delta

    mac_dws = [(mac_value >> (64 - 32 * i)) & 0xFFFFFFFF for i in range(MAC_DWS)] if mac else []
    return dws_to_beats([prefix] + list(header) + body + mac_dws, filler, gap)


def dws_to_beats(dws, filler=0, gap=0):
    beats = []
    for start in range(0, len(dws), 4):
        chunk = dws[start:start + 4]
        last = start + 4 >= len(dws)
        data = pack_dws(chunk + [filler] * (4 - len(chunk)))
        beats.append(Beat(data, sop=start == 0, eop=last, dw_en=DW_EN[len(chunk)],
                          gap=gap if start == 0 else 0))
    return beats


def expected_beats(h0):
    """Return (beat count, last dw_en) that the header Length implies."""
    total = 1 + header_dws(h0) + payload_dws(h0) + MAC_DWS
    return -(-total // 4), DW_EN[total - 4 * ((total - 1) // 4)]


# checker state

@dataclass
class _Tlp:
    beats: list
    start: int
    end: int = 0
    stream: int = UNKNOWN_STREAM
    substream: int = UNKNOWN_SUBSTREAM
    keyset: int = 0
    key: bytes | None = None
    counter: int | None = None
    result: Result | None = None


class IdeChecker:
    """Transaction model of the receive checker.

    Time is counted in rx cycles: each beat takes one cycle plus its gap.
    Beat-0 checks run at the first beat, and a late verdict is taken
    latency cycles after the last beat. Late verdicts due at or before a
    first beat are taken before that first beat is checked.
    """

    def __init__(self):
        self.stream_ids = [None] * NUM_STREAMS
        self.keys = [None] * NUM_SLOTS
        self.counters = [0] * NUM_SLOTS
        self.locked = [False] * NUM_STREAMS
        self.bindings = [None] * NUM_FUNCTIONS
        self.ae_enable = 0
        self.failed = [0] * NUM_STREAMS
        self.dropped = [0] * NUM_STREAMS
        self.records = []
        self.pt_beats = []
        self.results = []

    # firmware view

    def set_stream(self, index, stream_id):
        self.stream_ids[index] = stream_id

    def install_key(self, stream, substream, keyset, key, counter=0):
        slot = slot_index(stream, substream, keyset)
        self.keys[slot] = bytes(key)
        self.counters[slot] = counter

    def invalidate_key(self, stream, substream, keyset):
        self.keys[slot_index(stream, substream, keyset)] = None

    def bind(self, function, stream):
        self.bindings[function] = stream

    def unlock(self, stream):
        self.locked[stream] = False

    def lock_mask(self):
        return sum(1 << stream for stream, locked in enumerate(self.locked) if locked)

    def status_word(self, stream):
        return ((self.failed[stream] & 0xFFFFFFFF) << 32) | (self.dropped[stream] & 0xFFFFFFFF)

    # traffic

    def run(self, beats, latency=0):
        """Check a beat stream and return one Result per TLP, in arrival order."""
        pending = deque()
        time = -1
        tlp = None
        tlps = []
        for beat in beats:
            time += 1 + beat.gap
            if beat.sop:
                self._settle(pending, time)
                tlp = _Tlp([], time)
                tlps.append(tlp)
            if tlp is None:
                continue
            tlp.beats.append(beat)
            if beat.sop:
                self._check_first_beat(tlp)
            if beat.eop:
                tlp.end = time + latency
                if tlp.result is None:
                    pending.append(tlp)
                tlp = None
        self._settle(pending, None)
        results = [t.result for t in tlps if t.result is not None]
        self.results += results
        return results

    def check_tlp(self, beats):
        """Check one TLP with an immediate verdict and return its Result."""
        results = self.run(beats)
        if len(results) != 1:
            raise ValueError("expected exactly one TLP")
        return results[0]

    # beat-0 checks

    def _check_first_beat(self, tlp):
        prefix, h0 = unpack_dws(tlp.beats[0].data)[:2]
        if prefix >> 24 != PREFIX_TYPE:
            return self._fail(tlp, Reason.NO_PREFIX)

        # look up the stream, which a bad sub-stream still reports
        keyset = (prefix >> 22) & 1
        substream = (prefix >> 16) & 0xF
        stream_id = (prefix >> 8) & 0xFF
        tlp.keyset = keyset
        if stream_id in self.stream_ids:
            tlp.stream = self.stream_ids.index(stream_id)
        if substream >= NUM_SUBSTREAMS:
            return self._fail(tlp, Reason.BAD_SUBSTREAM)
        tlp.substream = substream
        if tlp.stream == UNKNOWN_STREAM:
            return self._fail(tlp, Reason.UNKNOWN_STREAM)
        stream = tlp.stream
        if self.locked[stream]:
            return self._drop(tlp)

        if not (prefix >> 23) & 1:
            return self._fail(tlp, Reason.NO_MAC)
        slot = slot_index(stream, substream, keyset)
        if self.keys[slot] is None:
            return self._fail(tlp, Reason.KEY_INVALID)
        counter = self.counters[slot]
        if counter == COUNTER_MAX:
            tlp.counter = counter
            return self._fail(tlp, Reason.COUNTER_EXHAUSTED)

        # take the key and consume the counter
        tlp.key = self.keys[slot]
        tlp.counter = counter
        self.counters[slot] = counter + 1

    # late verdicts

    def _settle(self, pending, time):
        while pending and (time is None or pending[0].end <= time):
            tlp = pending.popleft()
            if tlp.result is None:
                self._late_verdict(tlp, pending)

    def _late_verdict(self, tlp, pending):
        dws = []
        for beat in tlp.beats:
            words = unpack_dws(beat.data)
            dws += [words[i] for i in range(4) if (beat.dw_en >> (3 - i)) & 1]

        # compare the framing with the header Length
        h0 = unpack_dws(tlp.beats[0].data)[1]
        count, last_dw_en = expected_beats(h0)
        if len(tlp.beats) != count or tlp.beats[-1].dw_en != last_dw_en:
            return self._fail(tlp, Reason.LENGTH_MISMATCH, pending)

        # decrypt and verify
        aad_end = 1 + header_dws(h0)
        text_end = aad_end + payload_dws(h0)
        aad = dws_to_bytes(dws[:aad_end])
        ciphertext = dws_to_bytes(dws[aad_end:text_end])
        tag = dws_to_bytes(dws[text_end:text_end + MAC_DWS])
        plaintext = gcm.decrypt(tlp.key, make_iv(tlp.counter), ciphertext, aad, tag)
        if plaintext is None:
            return self._fail(tlp, Reason.MAC_MISMATCH, pending)
        self._release(tlp, dws[:aad_end], bytes_to_dws(plaintext))

    # outcomes

    def _release(self, tlp, aad_dws, text_dws):
        blocks = [(aad_dws[:4], 0b1111)]
        if len(aad_dws) > 4:
            blocks.append((aad_dws[4:], DW_EN[1]))
        for start in range(0, len(text_dws), 4):
            chunk = text_dws[start:start + 4]
            blocks.append((chunk, DW_EN[len(chunk)]))

        beats = []
        for i, (chunk, dw_en) in enumerate(blocks):
            beats.append(PtBeat(pack_dws(chunk), i == 0, i == len(blocks) - 1, dw_en,
                                tlp.stream, tlp.substream, tlp.keyset))
        self.pt_beats += beats
        tlp.result = Result(Verdict.PASS, pt_beats=beats, counter=tlp.counter)

    def _drop(self, tlp):
        self.dropped[tlp.stream] += 1
        tlp.result = Result(Verdict.DROP, counter=tlp.counter)

    def _fail(self, tlp, reason, pending=()):
        counter = tlp.counter if tlp.counter is not None else 0
        record = make_record(tlp.stream, tlp.substream, tlp.keyset, reason, counter)
        self.records.append(record)
        tlp.result = Result(Verdict.FAIL, reason, record, counter=tlp.counter)
        if tlp.stream == UNKNOWN_STREAM:
            return

        # count, lock the stream and withdraw its functions
        self.failed[tlp.stream] += 1
        self.locked[tlp.stream] = True
        for function, stream in enumerate(self.bindings):
            if stream == tlp.stream:
                self.ae_enable &= ~(1 << function)

        # drop what the stream still has in flight after a late failure
        for other in pending:
            if other.stream == tlp.stream and other.result is None:
                self._drop(other)


def check_tlp(checker, beats):
    """Check one TLP on checker and return (verdict, pt beats, record)."""
    result = checker.check_tlp(beats)
    return result.verdict, result.pt_beats, result.record
