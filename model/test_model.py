#!/usr/bin/env python3
# Reference model checks

import random
import sys
import traceback

import aes
import gcm
import ide
from ide import Reason, Verdict

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def unhex(text):
    return bytes.fromhex("".join(text.split()))


# AES-256, FIPS 197 "Advanced Encryption Standard (AES)"

@check
def sbox_figure_7():
    # entries of the S-box figure (Figure 7), by row and column
    expected = {0x00: 0x63, 0x01: 0x7C, 0x02: 0x77, 0x03: 0x7B, 0x10: 0xCA,
                0x53: 0xED, 0x9A: 0xB8, 0xC9: 0xDD, 0xF0: 0x8C, 0xFF: 0x16}
    for x, y in expected.items():
        assert aes.SBOX[x] == y, f"S({x:02x}) = {aes.SBOX[x]:02x}, expected {y:02x}"


@check
def sbox_is_permutation():
    assert sorted(aes.SBOX) == list(range(256))


@check
def key_expansion_appendix_a3():
    # Appendix A.3, expansion of a 256-bit cipher key
    key = unhex("603deb1015ca71be2b73aef0857d7781 1f352c073b6108d72d9810a30914dff4")
    round_keys = aes.expand_key(key)
    assert len(round_keys) == 15
    assert round_keys[2][:4] == unhex("9ba35411"), "w8"
    assert round_keys[14][12:] == unhex("706c631e"), "w59"


@check
def cipher_appendix_c3():
    # Appendix C.3, AES-256 (Nk=8, Nr=14)
    key = unhex("000102030405060708090a0b0c0d0e0f 101112131415161718191a1b1c1d1e1f")
    plaintext = unhex("00112233445566778899aabbccddeeff")
    cipher = aes.Aes256(key)
    assert cipher.round_keys[1] == unhex("101112131415161718191a1b1c1d1e1f")
    assert cipher.round_keys[2] == unhex("a573c29fa176c498a97fce93a572c09c")
    assert cipher.round_keys[14] == unhex("24fc79ccbf0979e9371ac23c6d68de36")
    assert cipher.encrypt(plaintext) == unhex("8ea2b7ca516745bfeafc49904b496089")


# GCM, NIST SP 800-38D definitions

@check
def field_multiply_identity():
    # the block 10...0 is the field's one
    rng = random.Random(5)
    one = 1 << 127
    for _ in range(8):
        x = rng.getrandbits(128)
        assert gcm.gf128_mul(x, one) == x
        assert gcm.gf128_mul(one, x) == x


@check
def field_multiply_commutes_and_reduces():
    rng = random.Random(6)
    for _ in range(8):
        x, y, z = (rng.getrandbits(128) for _ in range(3))
        assert gcm.gf128_mul(x, y) == gcm.gf128_mul(y, x)
        assert gcm.gf128_mul(x, y ^ z) == gcm.gf128_mul(x, y) ^ gcm.gf128_mul(x, z)
    # x^127 times x is the reduction constant
    assert gcm.gf128_mul(1, 1 << 126) == gcm.R


@check
def inc32_wraps_low_word():
    block = unhex("0102030405060708090a0b0c ffffffff")
    assert gcm.inc32(block) == unhex("0102030405060708090a0b0c 00000000")
    assert gcm.inc32(unhex("00" * 15 + "01")) == unhex("00" * 15 + "02")


@check
def j0_for_96_bit_iv():
    iv = unhex("cafebabefacedbaddecaf888")
    assert gcm.j0_from_iv(iv) == iv + unhex("00000001")


# GCM, McGrew and Viega "The Galois/Counter Mode of Operation (GCM)",
# Appendix B, Test Cases 13 to 16

KEY_ZERO = bytes(32)
KEY_15 = unhex("feffe9928665731c6d6a8f9467308308 feffe9928665731c6d6a8f9467308308")
IV_15 = unhex("cafebabefacedbaddecaf888")
PLAIN_15 = unhex("""
    d9313225f88406e5a55909c5aff5269a 86a7a9531534f7da2e4c303d8a318a72
    1c3c0c95956809532fcf0e2449a6b525 b16aedf5aa0de657ba637b391aafd255""")
CIPHER_15 = unhex("""
    522dc1f099567d07f47f37a32a84427d 643a8cdcbfe5c0c97598a2bd2555d1aa
    8cb08e48590dbb3da7b08b1056828838 c5f61e6393ba7a0abcc9f662898015ad""")
AAD_16 = unhex("feedfacedeadbeeffeedfacedeadbeef abaddad2")

CASES = {
    13: (KEY_ZERO, bytes(12), b"", b"", b"",
         unhex("530f8afbc74536b9a963b4f1c4cb738b")),
    14: (KEY_ZERO, bytes(12), bytes(16), b"",
         unhex("cea7403d4d606b6e074ec5d3baf39d18"),
         unhex("d0d1c8a799996bf0265b98b5d48ab919")),
    15: (KEY_15, IV_15, PLAIN_15, b"", CIPHER_15,
         unhex("b094dac5d93471bdec1a502270e3cc6c")),
    16: (KEY_15, IV_15, PLAIN_15[:60], AAD_16, CIPHER_15[:60],
         unhex("76fc6ece0f4e1768cddf8853bb2d551b")),
}


def make_case_check(number):
    key, iv, plaintext, aad, ciphertext, tag = CASES[number]

    def run():
        out, full = gcm.encrypt(key, iv, plaintext, aad, tag_bytes=16)
        assert out == ciphertext, f"C = {out.hex()}"
        assert full == tag, f"T = {full.hex()}"

        # check the 96-bit tag is the leading 12 bytes
        _, short = gcm.encrypt(key, iv, plaintext, aad)
        assert short == tag[:12]
        assert gcm.decrypt(key, iv, ciphertext, aad, short) == plaintext

    run.__name__ = f"gcm_test_case_{number}"
    return run


for _number in CASES:
    check(make_case_check(_number))


@check
def hash_subkeys_and_ghash():
    # H of Test Cases 13 and 15, and GHASH of Test Case 14
    assert gcm.hash_subkey(aes.Aes256(KEY_ZERO)) == unhex("dc95c078a2408989ad48a21492842087")
    assert gcm.hash_subkey(aes.Aes256(KEY_15)) == unhex("acbef20579b4b8ebce889bac8732dad7")
    h = unhex("dc95c078a2408989ad48a21492842087")
    data = unhex("cea7403d4d606b6e074ec5d3baf39d18") + gcm.length_block(b"", bytes(16))
    assert gcm.ghash(h, data) == unhex("83de425c5edc5d498f382c441041ca92")


@check
def decrypt_rejects_any_flipped_byte():
    key, iv, plaintext, aad, ciphertext, tag = CASES[16]
    tag = tag[:12]
    for field in range(3):
        parts = [bytearray(ciphertext), bytearray(aad), bytearray(tag)]
        parts[field][len(parts[field]) // 2] ^= 0x01
        result = gcm.decrypt(key, iv, bytes(parts[0]), bytes(parts[1]), bytes(parts[2]))
        assert result is None, f"flip in field {field} was accepted"


# IDE framing

STREAM_IDS = [0x11, 0x22, 0x33, 0x44, 0x55]


def make_checker(rng, counter=0):
    checker = ide.IdeChecker()
    keys = {}
    for stream, stream_id in enumerate(STREAM_IDS):
        checker.set_stream(stream, stream_id)
        for substream in range(3):
            for keyset in range(2):
                key = rng.randbytes(32)
                keys[stream, substream, keyset] = key
                checker.install_key(stream, substream, keyset, key, counter)
    for function in range(16):
        checker.bind(function, function % 5)
    checker.ae_enable = 0xFFFF
    return checker, keys


def make_tlp(rng, keys, stream, substream=0, keyset=0, length=4, four_dw=False,
             counter=0, has_data=True, **options):
    header = ide.make_header(length, four_dw, has_data, [rng.getrandbits(32) for _ in range(3)])
    payload = rng.randbytes(4 * ide.payload_dws(header[0]))
    beats = ide.build_tlp(keys[stream, substream, keyset], counter, STREAM_IDS[stream],
                          substream, keyset, header, payload, **options)
    return beats, header, payload


def pt_payload(result, header):
    aad_blocks = 2 if ide.header_dws(header[0]) == 4 else 1
    dws = []
    for beat in result.pt_beats[aad_blocks:]:
        dws += [dw for i, dw in enumerate(ide.unpack_dws(beat.data)) if (beat.dw_en >> (3 - i)) & 1]
    return ide.dws_to_bytes(dws)


@check
def passing_tlps_release_plaintext():
    rng = random.Random(10)
    checker, keys = make_checker(rng)
    for four_dw in (False, True):
        for length in (1, 2, 3, 4, 5, 8, 13, 1024):
            beats, header, payload = make_tlp(rng, keys, 1, 2, 1, length, four_dw,
                                              counter=checker.counters[ide.slot_index(1, 2, 1)])
            result = checker.check_tlp(beats)
            assert result.verdict == Verdict.PASS, (four_dw, length, result)
            assert pt_payload(result, header) == payload, (four_dw, length)
    assert checker.records == [] and checker.dropped == [0] * 5


@check
def beat_layout_of_4dw_tlp():
    rng = random.Random(11)
    checker, keys = make_checker(rng)
    beats, header, payload = make_tlp(rng, keys, 0, length=6, four_dw=True)

    # prefix and H0..H2 in beat 0, H3 then payload in beat 1
    assert len(beats) == 4 and beats[0].sop and beats[3].eop
    assert ide.unpack_dws(beats[1].data)[0] == header[3]
    assert [b.dw_en for b in beats] == [0b1111, 0b1111, 0b1111, 0b1100]
    assert beats[3].data & ((1 << 64) - 1) == 0
    result = checker.check_tlp(beats)

    # AAD as stored, then 16-byte aligned plaintext
    pt = result.pt_beats
    assert [b.dw_en for b in pt] == [0b1111, 0b1000, 0b1111, 0b1100]
    assert pt[1].data == header[3] << 96
    assert pt[3].data & ((1 << 64) - 1) == 0
    assert [b.sop for b in pt] == [True, False, False, False]
    assert [b.eop for b in pt] == [False, False, False, True]


@check
def tlp_without_data():
    rng = random.Random(12)
    checker, keys = make_checker(rng)
    for four_dw, last_dw_en in ((False, 0b1110), (True, 0b1111)):
        beats, header, _ = make_tlp(rng, keys, 3, has_data=False, four_dw=four_dw,
                                    counter=checker.counters[ide.slot_index(3, 0, 0)])
        assert len(beats) == 2 and beats[1].dw_en == last_dw_en
        result = checker.check_tlp(beats)
        assert result.verdict == Verdict.PASS
        assert len(result.pt_beats) == (2 if four_dw else 1)
        assert result.pt_beats[-1].eop


@check
def counter_is_consumed_and_sets_the_iv():
    rng = random.Random(13)
    checker, keys = make_checker(rng, counter=41)
    slot = ide.slot_index(2, 1, 0)
    beats, _, _ = make_tlp(rng, keys, 2, 1, 0, counter=41)
    assert checker.check_tlp(beats).verdict == Verdict.PASS
    assert checker.counters[slot] == 42

    # reuse the old counter, which the checker no longer expects
    beats, _, _ = make_tlp(rng, keys, 2, 1, 0, counter=41)
    result = checker.check_tlp(beats)
    assert result.reason == Reason.MAC_MISMATCH
    assert ide.split_record(result.record)["counter"] == 42
    assert checker.counters[slot] == 43


@check
def beat_zero_failures():
    rng = random.Random(14)
    checker, keys = make_checker(rng)
    checker.invalidate_key(1, 0, 1)
    checker.counters[ide.slot_index(2, 2, 0)] = ide.COUNTER_MAX
    good_prefix = ide.make_prefix(STREAM_IDS[0], 0, 0)
    cases = [
        # (options, stream, substream, keyset, expected record fields)
        (dict(prefix=good_prefix & 0x00FFFFFF | 0x91000000), 0, 0, 0, (7, 3, 0, 1, 0)),
        (dict(prefix=ide.make_prefix(0x99, 3, 1)), 0, 0, 1, (7, 3, 1, 2, 0)),
        (dict(prefix=ide.make_prefix(STREAM_IDS[3], 5, 0)), 3, 0, 0, (3, 3, 0, 2, 0)),
        (dict(prefix=ide.make_prefix(0x99, 1, 0)), 0, 0, 0, (7, 1, 0, 3, 0)),
        (dict(mac=False), 0, 2, 0, (0, 2, 0, 4, 0)),
        (dict(), 1, 0, 1, (1, 0, 1, 5, 0)),
        (dict(counter=ide.COUNTER_MAX), 2, 2, 0, (2, 2, 0, 6, ide.COUNTER_MAX)),
    ]
    for options, stream, substream, keyset, fields in cases:
        beats, _, _ = make_tlp(rng, keys, stream, substream, keyset, **options)
        result = checker.check_tlp(beats)
        got = ide.split_record(result.record)
        assert result.verdict == Verdict.FAIL
        assert (got["stream"], got["substream"], got["keyset"], got["reason"],
                got["counter"]) == fields, (fields, got)
    assert checker.counters[ide.slot_index(2, 2, 0)] == ide.COUNTER_MAX
    assert checker.lock_mask() == 0b01111
    assert checker.ae_enable == sum(1 << f for f in range(16) if f % 5 == 4)
    assert [checker.status_word(s) >> 32 for s in range(5)] == [1, 1, 1, 1, 0]
    assert checker.pt_beats == []


@check
def locked_stream_drops_without_record():
    rng = random.Random(15)
    checker, keys = make_checker(rng)
    beats, _, _ = make_tlp(rng, keys, 4, flip_mac_bit=95)
    assert checker.check_tlp(beats).reason == Reason.MAC_MISMATCH
    assert checker.ae_enable == 0xFFFF & ~((1 << 4) | (1 << 9) | (1 << 14))

    # a later TLP of the stream is dropped at beat 0
    beats, _, _ = make_tlp(rng, keys, 4, counter=1)
    result = checker.check_tlp(beats)
    assert result.verdict == Verdict.DROP and result.record is None
    assert checker.status_word(4) == (1 << 32) | 1 and len(checker.records) == 1
    assert checker.counters[ide.slot_index(4, 0, 0)] == 1

    # an unlocked stream passes again
    checker.unlock(4)
    verdict, pt_beats, record = ide.check_tlp(checker, beats)
    assert verdict == Verdict.PASS and pt_beats and record is None


@check
def length_mismatch():
    rng = random.Random(16)
    checker, keys = make_checker(rng)
    variants = [dict(wire_delta=-1), dict(wire_delta=1), dict(wire_delta=-4),
                dict(wire_delta=8, flip_mac_bit=3)]
    for stream, options in enumerate(variants):
        beats, _, _ = make_tlp(rng, keys, stream, length=5, **options)
        result = checker.check_tlp(beats)
        assert result.reason == Reason.LENGTH_MISMATCH, (options, result)
        assert ide.split_record(result.record)["counter"] == 0

    # same beat count, wrong dw_en on the last beat
    beats, _, _ = make_tlp(rng, keys, 4, length=4)
    assert beats[-1].dw_en == 0b1110
    beats[-1] = ide.Beat(beats[-1].data, beats[-1].sop, True, 0b1111)
    assert checker.check_tlp(beats).reason == Reason.LENGTH_MISMATCH
    assert checker.pt_beats == []


@check
def late_failure_drops_stream_in_flight():
    _, keys = make_checker(random.Random(1))
    rng = random.Random(17)
    bad, _, _ = make_tlp(rng, keys, 0, flip_mac_bit=0)
    next_one, _, _ = make_tlp(rng, keys, 0, counter=1)
    other, _, _ = make_tlp(rng, keys, 1)

    # verdict before the next TLP: the next one meets a locked stream
    checker, _ = make_checker(random.Random(1))
    results = checker.run(bad + next_one + other, latency=0)
    assert [r.verdict for r in results] == [Verdict.FAIL, Verdict.DROP, Verdict.PASS]
    assert checker.counters[0] == 1

    # slow verdict: the next one had consumed its counter and is dropped in flight
    checker, _ = make_checker(random.Random(1))
    results = checker.run(bad + next_one + other, latency=40)
    assert [r.verdict for r in results] == [Verdict.FAIL, Verdict.DROP, Verdict.PASS]
    assert checker.counters[0] == 2 and checker.dropped[0] == 1


@check
def early_failure_leaves_older_tlps():
    checker, keys = make_checker(random.Random(1))
    rng = random.Random(18)
    checker.invalidate_key(0, 1, 0)
    older, _, _ = make_tlp(rng, keys, 0)
    early, _, _ = make_tlp(rng, keys, 0, 1, 0)
    results = checker.run(older + early, latency=40)
    assert [r.verdict for r in results] == [Verdict.PASS, Verdict.FAIL]
    assert results[1].reason == Reason.KEY_INVALID
    assert checker.locked[0]


@check
def records_follow_verdict_order():
    checker, keys = make_checker(random.Random(1))
    rng = random.Random(19)
    checker.invalidate_key(3, 0, 0)
    slow, _, _ = make_tlp(rng, keys, 2, length=16, flip_mac_bit=5)
    early, _, _ = make_tlp(rng, keys, 3)
    checker.run(slow + early, latency=40)
    reasons = [ide.split_record(r)["reason"] for r in checker.records]
    assert reasons == [Reason.KEY_INVALID, Reason.MAC_MISMATCH]


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
