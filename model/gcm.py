# GHASH and AES-256-GCM

import hmac

from aes import Aes256

BLOCK_BYTES = 16
IV_BYTES = 12
TAG_BYTES = 12

# reduction constant R = 11100001 || 0^120
R = 0xE1 << 120


def to_int(block):
    return int.from_bytes(block, "big")


def to_block(value):
    return value.to_bytes(BLOCK_BYTES, "big")


def gf128_mul(x, y):
    """Multiply two blocks (as integers, leftmost bit = x^0) in GCM's field."""
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


def pad16(data):
    return data + bytes(-len(data) % BLOCK_BYTES)


def ghash(h, data):
    """GHASH_H over data, whose length must be a multiple of 16 bytes."""
    if len(data) % BLOCK_BYTES:
        raise ValueError("GHASH input must be whole blocks")
    h_int = to_int(h)
    y = 0
    for i in range(0, len(data), BLOCK_BYTES):
        y = gf128_mul(y ^ to_int(data[i:i + BLOCK_BYTES]), h_int)
    return to_block(y)


def inc32(block):
    # increment the low 32 bits only and let them wrap
    value = to_int(block)
    low = (value + 1) & 0xFFFFFFFF
    return to_block((value & ~0xFFFFFFFF) | low)


def gctr(cipher, icb, data):
    out = bytearray()
    counter = icb
    for i in range(0, len(data), BLOCK_BYTES):
        keystream = cipher.encrypt(counter)
        chunk = data[i:i + BLOCK_BYTES]
        out += bytes(a ^ b for a, b in zip(chunk, keystream))
        counter = inc32(counter)
    return bytes(out)


def j0_from_iv(iv):
    if len(iv) != IV_BYTES:
        raise ValueError("only 96-bit IVs are supported")
    return iv + b"\x00\x00\x00\x01"


def length_block(aad, text):
    return (8 * len(aad)).to_bytes(8, "big") + (8 * len(text)).to_bytes(8, "big")


def hash_subkey(cipher):
    return cipher.encrypt(bytes(BLOCK_BYTES))


def full_tag(cipher, iv, aad, ciphertext):
    """Return the untruncated 128-bit tag."""
    h = hash_subkey(cipher)
    s = ghash(h, pad16(aad) + pad16(ciphertext) + length_block(aad, ciphertext))
    return gctr(cipher, j0_from_iv(iv), s)


def encrypt(key, iv, plaintext, aad=b"", tag_bytes=TAG_BYTES):
    """Return (ciphertext, tag), the tag cut to its leading tag_bytes."""
    cipher = Aes256(key)
    ciphertext = gctr(cipher, inc32(j0_from_iv(iv)), plaintext)
    return ciphertext, full_tag(cipher, iv, aad, ciphertext)[:tag_bytes]


def decrypt(key, iv, ciphertext, aad, tag):
    """Return the plaintext, or None when the tag does not verify."""
    cipher = Aes256(key)
    expected = full_tag(cipher, iv, aad, ciphertext)[:len(tag)]
    if not hmac.compare_digest(expected, tag):
        return None
    return gctr(cipher, inc32(j0_from_iv(iv)), ciphertext)
