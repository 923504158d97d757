#!/usr/bin/env python3
# Composite-field S-box constants
#
# This script generated the constants of rtl/aes_sbox.sv: the linear forms
# as sets of input bits and the normal form of the GF(2^4) inverse.

import itertools
import sys

AES_POLY = 0x11B
NIBBLE_POLY = 0x13

# Karatsuba forms of a nibble, as masks of its bits: a0, a1, a0^a1 for each
# half, then the same on the sum of the halves
NIBBLE_FORMS = [0x1, 0x2, 0x3, 0x4, 0x8, 0xC, 0x5, 0xA, 0xF]


def gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= AES_POLY
        b >>= 1
    return product


def gf16_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x10:
            a ^= NIBBLE_POLY
        b >>= 1
    return product


def gf16_inverse(a):
    for b in range(16):
        if gf16_mul(a, b) == 1:
            return b
    return 0


def parity(value):
    return bin(value).count("1") & 1


def bits_of(mask, width=8):
    return [i for i in range(width) if mask >> i & 1]


# tower arithmetic, element = high * Y + low with Y^2 = Y + lam
def tower_mul(a, b, lam):
    a_high, a_low = a >> 4, a & 15
    b_high, b_low = b >> 4, b & 15
    high_high = gf16_mul(a_high, b_high)
    high = high_high ^ gf16_mul(a_high, b_low) ^ gf16_mul(a_low, b_high)
    low = gf16_mul(high_high, lam) ^ gf16_mul(a_low, b_low)
    return high << 4 | low


def tower_power(a, n, lam):
    result = 1
    for _ in range(n):
        result = tower_mul(result, a, lam)
    return result


def aes_sbox():
    table = []
    for a in range(256):
        b = 0
        if a:
            b = next(c for c in range(256) if gf256_mul(a, c) == 1)
        rot = lambda v, s: ((v << s) | (v >> (8 - s))) & 0xFF
        table.append(b ^ rot(b, 1) ^ rot(b, 2) ^ rot(b, 3) ^ rot(b, 4) ^ 0x63)
    return table


# matrices are lists of row masks: output bit i = parity(row[i] & input)
def apply(rows, value):
    return sum(parity(row & value) << i for i, row in enumerate(rows))


def invert_matrix(rows):
    size = len(rows)
    augmented = [rows[i] | (1 << (size + i)) for i in range(size)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if augmented[r] >> col & 1)
        augmented[col], augmented[pivot] = augmented[pivot], augmented[col]
        for r in range(size):
            if r != col and augmented[r] >> col & 1:
                augmented[r] ^= augmented[col]
    return [row >> size for row in augmented]


def linear_forms(lam, beta):
    # basis change: AES bit i maps to beta^i
    images = [tower_power(beta, i, lam) for i in range(8)]
    to_tower = [sum((images[j] >> i & 1) << j for j in range(8)) for i in range(8)]
    from_tower = invert_matrix(to_tower)

    high_rows = to_tower[4:8]
    low_rows = to_tower[0:4]

    def form(rows, mask):
        value = 0
        for i in bits_of(mask, 4):
            value ^= rows[i]
        return value

    # top forms for the product high * low
    top_high = [form(high_rows, m) for m in NIBBLE_FORMS]
    top_low = [form(low_rows, m) for m in NIBBLE_FORMS]
    sum_rows = [h ^ l for h, l in zip(high_rows, low_rows)]
    bottom_high = top_high
    bottom_sum = [form(sum_rows, m) for m in NIBBLE_FORMS]

    # linear part of the norm, lam * high^2 + low^2
    def norm_linear(x):
        tower = apply(to_tower, x)
        high, low = tower >> 4, tower & 15
        return gf16_mul(lam, gf16_mul(high, high)) ^ gf16_mul(low, low)
    norm_rows = [sum((norm_linear(1 << j) >> i & 1) << j for j in range(8))
                 for i in range(4)]

    # affine output map after the return to the AES basis
    def affine(b):
        rot = lambda v, s: ((v << s) | (v >> (8 - s))) & 0xFF
        return b ^ rot(b, 1) ^ rot(b, 2) ^ rot(b, 3) ^ rot(b, 4)
    out_rows = []
    for i in range(8):
        row = 0
        for j in range(8):
            column = affine(apply(from_tower, 1 << j))
            row |= (column >> i & 1) << j
        out_rows.append(row)

    return {
        "to_tower": to_tower, "top_high": top_high, "top_low": top_low,
        "bottom_high": bottom_high, "bottom_sum": bottom_sum,
        "norm": norm_rows, "out": out_rows,
    }


def karatsuba_recombine():
    # express each product bit as a set of the nine AND terms
    # solve by probing, the nine terms being products of forms of a and b
    table = {}
    for a, b in itertools.product(range(16), repeat=2):
        terms = sum((parity(a & NIBBLE_FORMS[k]) & parity(b & NIBBLE_FORMS[k])) << k
                    for k in range(9))
        table[(a, b)] = (terms, gf16_mul(a, b))
    rows = []
    for bit in range(4):
        for candidate in range(1 << 9):
            if all(parity(candidate & terms) == (product >> bit & 1)
                   for terms, product in table.values()):
                rows.append(candidate)
                break
        else:
            sys.exit("no Karatsuba recombination for bit %d" % bit)
    return rows


def anf(function, width=4):
    # Moebius transform of each output bit
    result = []
    for bit in range(4):
        coefficients = [function(a) >> bit & 1 for a in range(1 << width)]
        for i in range(width):
            for a in range(1 << width):
                if a >> i & 1:
                    coefficients[a] ^= coefficients[a ^ (1 << i)]
        result.append([a for a in range(1 << width) if coefficients[a]])
    return result


def cost(forms):
    everything = (forms["top_high"] + forms["top_low"] + forms["bottom_sum"]
                  + forms["norm"] + forms["out"])
    weights = [bin(row).count("1") for row in everything]
    return (max(weights), sum(weights))


def check(forms, recombine):
    # evaluate the circuit as the RTL does, for every input byte
    table = aes_sbox()
    inverse = [gf16_inverse(d) for d in range(16)]
    for x in range(256):
        top = [parity(forms["top_high"][k] & x) & parity(forms["top_low"][k] & x)
               for k in range(9)]
        top_terms = sum(t << k for k, t in enumerate(top))
        norm = apply(forms["norm"], x) ^ apply(recombine, top_terms)
        e = inverse[norm]
        high_terms = sum((parity(forms["bottom_high"][k] & x)
                          & parity(NIBBLE_FORMS[k] & e)) << k for k in range(9))
        sum_terms = sum((parity(forms["bottom_sum"][k] & x)
                         & parity(NIBBLE_FORMS[k] & e)) << k for k in range(9))
        tower_out = apply(recombine, high_terms) << 4 | apply(recombine, sum_terms)
        if apply(forms["out"], tower_out) ^ 0x63 != table[x]:
            return False
    return True


def main():
    print("# searching towers over GF(2)[z]/(z^4 + z + 1)", file=sys.stderr)
    recombine = karatsuba_recombine()

    # search every lam with an irreducible y^2 + y + lam and every root
    best = None
    for lam in range(1, 16):
        if any(gf16_mul(y, y) ^ y ^ lam == 0 for y in range(16)):
            continue
        for beta in range(2, 256):
            if tower_power(beta, 8, lam) ^ tower_power(beta, 4, lam) \
                    ^ tower_power(beta, 3, lam) ^ beta ^ 1:
                continue
            forms = linear_forms(lam, beta)
            if not check(forms, recombine):
                continue
            key = cost(forms)
            if best is None or key < best[0]:
                best = (key, lam, beta, forms)
    if best is None:
        sys.exit("no working basis found")
    (max_weight, total), lam, beta, forms = best

    print("# lam = 0x%X, beta = 0x%02X, widest form %d bits, %d bits in all"
          % (lam, beta, max_weight, total))

    def show(name, rows, source):
        for i, row in enumerate(rows):
            bits = " ^ ".join("%s[%d]" % (source, b) for b in bits_of(row, 9))
            print("%s%d = %s" % (name, i, bits or "0"))
        print()

    show("top_high", forms["top_high"], "x")
    show("top_low", forms["top_low"], "x")
    show("norm_linear", forms["norm"], "x")
    show("norm_product", recombine, "top")
    show("sum_form", forms["bottom_sum"], "x")
    # fold the recombination into the output map, over all 18 terms
    composed = []
    for row in forms["out"]:
        terms = 0
        for i in bits_of(row):
            terms ^= recombine[i - 4] << 9 if i >= 4 else recombine[i]
        composed.append(terms)
    for i, row in enumerate(composed):
        names = ["sum_term[%d]" % b for b in bits_of(row & 0x1FF, 9)]
        names += ["high_term[%d]" % b for b in bits_of(row >> 9, 9)]
        print("out%d = %s%s" % (i, " ^ ".join(names), " ^ 1" if 0x63 >> i & 1 else ""))
    print()

    print("# GF(2^4) inverse, algebraic normal form")
    for bit, monomials in enumerate(anf(gf16_inverse)):
        words = []
        for m in monomials:
            words.append("&".join("d%d" % i for i in bits_of(m, 4)) or "1")
        print("e%d = %s" % (bit, " ^ ".join(words)))


if __name__ == "__main__":
    main()
