#!/usr/bin/env python3
# Testbench case generator

import argparse
import random
import sys
from pathlib import Path

import ide
from ide import Verdict

STREAM_IDS = [0x0A, 0x3C, 0x51, 0x7E, 0xC4]
LATENCIES = [0] + [1 << n for n in range(17)]
SETTLE_GAP = 4096


class Scenario:
    """One case folder: firmware set-up, rx beats and the model's expectations."""

    def __init__(self, name, rng, note):
        self.name = name
        self.rng = rng
        self.note = note
        self.keys = {}
        self.initial_counters = [0] * ide.NUM_SLOTS
        self.ae_enable = 0xFFFF
        self.bindings = [function % ide.NUM_STREAMS for function in range(ide.NUM_FUNCTIONS)]
        self.beats = []
        self.notes = []

        # install every key with a random counter
        for stream in range(ide.NUM_STREAMS):
            for substream in range(ide.NUM_SUBSTREAMS):
                for keyset in range(2):
                    slot = ide.slot_index(stream, substream, keyset)
                    self.keys[slot] = rng.randbytes(32)
                    self.initial_counters[slot] = rng.getrandbits(40)
        self.counters = list(self.initial_counters)

    def checker(self):
        checker = ide.IdeChecker()
        for stream, stream_id in enumerate(STREAM_IDS):
            checker.set_stream(stream, stream_id)
        for slot, key in self.keys.items():
            checker.keys[slot] = key
        checker.counters = list(self.initial_counters)
        for function, stream in enumerate(self.bindings):
            checker.bind(function, stream)
        checker.ae_enable = self.ae_enable
        return checker

    def add(self, stream, substream, keyset, length, four_dw=False, has_data=True,
            note="", counter=None, gap=0, **options):
        """Append one TLP; the counter follows the slot unless given."""
        slot = ide.slot_index(stream, substream, keyset)
        if counter is None:
            counter = self.counters[slot]
            self.counters[slot] += 1
        header = ide.make_header(length, four_dw, has_data,
                                 [self.rng.getrandbits(32) for _ in range(3)],
                                 h0_bits=self.rng.getrandbits(32) & 0x9FFFFC00)
        payload = self.rng.randbytes(4 * ide.payload_dws(header[0]))
        # encrypt with any key when the slot has none installed
        key = self.keys[slot] or bytes(32)
        beats = ide.build_tlp(key, counter, STREAM_IDS[stream], substream,
                              keyset, header, payload, gap=gap,
                              t_bit=self.rng.getrandbits(1), p_bit=self.rng.getrandbits(1),
                              **options)
        form = "4DW" if four_dw else "3DW"
        size = f"{ide.payload_dws(header[0])} DW" if has_data else "no data"
        self.notes.append((len(self.beats), f"stream {stream} sub {substream} key set {keyset}, "
                                            f"{form}, {size}, {note or 'good'}"))
        self.beats += beats
        return beats


# scenarios

def hdr3(rng):
    s = Scenario("hdr3", rng, "3DW headers, every TLP passes")
    s.initial_counters[ide.slot_index(1, 1, 0)] = 0xFFFFFFFE
    s.counters = list(s.initial_counters)
    for i, length in enumerate([1, 2, 3, 4, 5, 7, 8, 12, 16, 1024]):
        s.add(i % 5, i % 3, i % 2, length)
    s.add(0, 0, 0, 0, has_data=False)
    for _ in range(3):
        s.add(1, 1, 0, 6, note="counter crosses 2^32")
    return s


def hdr4(rng):
    s = Scenario("hdr4", rng, "4DW headers, every TLP passes")
    for i, length in enumerate([1, 2, 3, 4, 5, 6, 9, 11, 1024]):
        s.add((i + 2) % 5, i % 3, (i + 1) % 2, length, four_dw=True)
    s.add(2, 2, 1, 0, four_dw=True, has_data=False)
    s.add(2, 2, 1, 3, four_dw=False)
    s.add(2, 2, 1, 3, four_dw=True)
    return s


def mac_fail(rng):
    s = Scenario("mac_fail", rng, "MAC failures lock their streams")
    s.add(0, 0, 0, 4)
    s.add(0, 0, 0, 4, four_dw=True, flip_mac_bit=17, note="MAC bit flipped, reason 8")
    s.add(1, 2, 1, 9, gap=SETTLE_GAP)
    s.add(0, 1, 0, 2, gap=SETTLE_GAP, note="stream locked, dropped")
    s.add(2, 0, 1, 5, counter=s.counters[ide.slot_index(2, 0, 1)] + 1,
          note="wrong counter, reason 8")
    s.add(3, 0, 0, 3, gap=SETTLE_GAP)
    s.add(2, 0, 1, 5, gap=SETTLE_GAP, note="stream locked, dropped")
    return s


def length_mismatch(rng):
    s = Scenario("length_mismatch", rng, "framing disagrees with the header Length")
    s.add(4, 0, 0, 6)
    s.add(0, 0, 0, 6, wire_delta=-1, note="one DW short, reason 9")
    s.add(1, 1, 1, 6, wire_delta=1, note="one DW long, reason 9")
    s.add(2, 2, 0, 6, four_dw=True, wire_delta=-4, note="one beat short, reason 9")
    s.add(3, 0, 1, 5, wire_delta=2, flip_mac_bit=90,
          note="two DWs long and MAC bit flipped, reason 9")
    s.add(4, 1, 0, 4)
    return s


def early(rng):
    s = Scenario("early", rng, "beat-0 failures")
    s.keys[ide.slot_index(1, 0, 1)] = None
    s.initial_counters[ide.slot_index(2, 1, 0)] = ide.COUNTER_MAX
    s.counters = list(s.initial_counters)
    prefix = ide.make_prefix(STREAM_IDS[3], 0, 0)

    s.add(3, 0, 0, 4, prefix=prefix & 0x00FFFFFF | 0x62000000, counter=0,
          note="no IDE prefix, reason 1")
    s.add(3, 0, 0, 4, prefix=ide.make_prefix(0x99, 7, 1), counter=0,
          note="sub-stream 7 of an unknown stream, reason 2")
    s.add(3, 0, 0, 4, prefix=ide.make_prefix(0x99, 1, 0), counter=0,
          note="unknown stream ID, reason 3")
    s.add(3, 1, 0, 2)
    s.add(0, 0, 0, 4, mac=False, counter=0, note="M bit 0, reason 4")
    s.add(1, 0, 1, 4, counter=0, note="key slot invalid, reason 5")
    s.add(2, 1, 0, 4, counter=ide.COUNTER_MAX, note="counter exhausted, reason 6")
    s.add(4, 0, 0, 3, prefix=ide.make_prefix(STREAM_IDS[4], 3, 0), counter=0,
          note="sub-stream 3 of a known stream, reason 2")
    s.add(0, 0, 0, 4, counter=0, note="stream locked, dropped")
    s.add(3, 2, 1, 8, four_dw=True)
    return s


SCENARIOS = [hdr3, hdr4, mac_fail, length_mismatch, early]


# expectations

def expect(scenario, latency):
    checker = scenario.checker()
    results = checker.run(scenario.beats, latency)
    return checker, results


def outcome(checker):
    return (checker.pt_beats, checker.records, checker.counters, checker.ae_enable,
            checker.lock_mask(), [checker.status_word(s) for s in range(ide.NUM_STREAMS)])


def latency_bound(scenario):
    """Largest verdict latency in LATENCIES that still gives the latency-0 outcome."""
    reference = outcome(expect(scenario, 0)[0])
    bound = 0
    for latency in LATENCIES:
        if outcome(expect(scenario, latency)[0]) != reference:
            return bound
        bound = latency
    return None


# file writing

def write_hex(path, header, values, digits, notes=None):
    notes = dict(notes or [])
    lines = [f"// {line}" for line in header]
    for i, value in enumerate(values):
        if i in notes:
            lines.append(f"// tlp at beat {i}: {notes[i]}")
        lines.append(f"{value:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def write_scenario(folder, scenario, seed):
    checker, results = expect(scenario, 0)
    bound = latency_bound(scenario)
    folder.mkdir(parents=True, exist_ok=True)
    origin = f"generated by model/gen_cases.py --seed {seed}, case {scenario.name}"
    if bound is None:
        timing = "expectations hold for any verdict latency"
    else:
        timing = f"expectations hold while each verdict comes within {bound} cycles of its TLP's last beat"

    def out(name, comment, values, digits, notes=None):
        write_hex(folder / name, [origin, scenario.note, comment], values, digits, notes)

    # firmware set-up
    out("streams.hex", "STREAM0..4 register values", [(1 << 31) | sid for sid in STREAM_IDS], 8)
    out("bindings.hex", "BIND0..15 register values",
        [(1 << 31) | stream for stream in scenario.bindings], 8)
    out("ae_enable.hex", "AE_SET value before traffic", [scenario.ae_enable], 4)
    out("keys.hex", "key of each counter slot 0..29, bits [255:0], 0 when not installed",
        [int.from_bytes(scenario.keys[s], "big") if scenario.keys[s] else 0
         for s in range(ide.NUM_SLOTS)], 64)
    out("key_valid.hex", "KEY_VALID after installation, bit per slot",
        [sum(1 << s for s in range(ide.NUM_SLOTS) if scenario.keys[s])], 8)
    out("counters.hex", "counter of each slot 0..29 before traffic", scenario.initial_counters, 16)

    # rx traffic
    out("rx_data.hex", "rx_data per beat", [b.data for b in scenario.beats], 32, scenario.notes)
    out("rx_ctrl.hex", "per beat: [23:8] idle cycles before the beat, [5] sop, [4] eop, [3:0] dw_en",
        [(b.gap << 8) | (b.sop << 5) | (b.eop << 4) | b.dw_en for b in scenario.beats], 6)

    # expected results
    pt = checker.pt_beats
    out("pt_data.hex", "expected pt_data per beat", [b.data for b in pt], 32)
    out("pt_ctrl.hex", "expected per beat: [11] sop, [10] eop, [9:6] dw_en, [5] keyset, "
        "[4:3] substream, [2:0] stream",
        [(b.sop << 11) | (b.eop << 10) | (b.dw_en << 6) | (b.keyset << 5) | (b.substream << 3)
         | b.stream for b in pt], 3)
    out("records.hex", f"expected err_record in order; {timing}", checker.records, 24)
    out("counters_end.hex", "expected counter of each slot 0..29 after traffic",
        checker.counters, 16)
    out("status_end.hex", "expected status word of each stream 0..4, failed [63:32], dropped [31:0]",
        [checker.status_word(s) for s in range(ide.NUM_STREAMS)], 16)
    out("counts.hex", "rx beats, pt beats, records, ae_enable after, LOCK after",
        [len(scenario.beats), len(pt), len(checker.records), checker.ae_enable,
         checker.lock_mask()], 8)
    return results, bound


def main():
    parser = argparse.ArgumentParser(description="Write testbench cases from the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()

    total = 0
    for make in SCENARIOS:
        scenario = make(random.Random(f"{args.seed}:{make.__name__}"))
        results, bound = write_scenario(args.out / scenario.name, scenario, args.seed)
        verdicts = [r.verdict for r in results]
        size = sum(f.stat().st_size for f in (args.out / scenario.name).iterdir())
        total += size
        print(f"{scenario.name:16} {len(results):2} TLPs: {verdicts.count(Verdict.PASS)} pass, "
              f"{verdicts.count(Verdict.FAIL)} fail, {verdicts.count(Verdict.DROP)} drop; "
              f"latency bound {bound if bound is not None else 'none'}; {size} bytes")
    print(f"wrote {total} bytes under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
