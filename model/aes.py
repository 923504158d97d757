# AES-256 block cipher

NUM_ROUNDS = 14
KEY_WORDS = 8
BLOCK_BYTES = 16


def gf_mul(a, b):
    # multiply in GF(2^8) modulo x^8 + x^4 + x^3 + x + 1
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def gf_inverse(a):
    # raise to the power 254, which is the inverse for every nonzero byte
    result = 1
    for _ in range(254):
        result = gf_mul(result, a)
    return result if a else 0


def _rotl8(value, shift):
    return ((value << shift) | (value >> (8 - shift))) & 0xFF


def _build_sbox():
    # apply the affine map to each inverse
    sbox = []
    for a in range(256):
        b = gf_inverse(a)
        sbox.append(b ^ _rotl8(b, 1) ^ _rotl8(b, 2) ^ _rotl8(b, 3) ^ _rotl8(b, 4) ^ 0x63)
    return sbox


SBOX = _build_sbox()


def _sub_word(word):
    return bytes(SBOX[b] for b in word)


def _rot_word(word):
    return word[1:] + word[:1]


def expand_key(key):
    """Return the 15 round keys of a 32-byte key, each as 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")

    # expand to 60 words
    words = [bytes(key[4 * i:4 * i + 4]) for i in range(KEY_WORDS)]
    rcon = 1
    for i in range(KEY_WORDS, 4 * (NUM_ROUNDS + 1)):
        temp = words[i - 1]
        if i % KEY_WORDS == 0:
            temp = _sub_word(_rot_word(temp))
            temp = bytes([temp[0] ^ rcon]) + temp[1:]
            rcon = gf_mul(rcon, 2)
        elif i % KEY_WORDS == 4:
            temp = _sub_word(temp)
        words.append(bytes(x ^ y for x, y in zip(words[i - KEY_WORDS], temp)))

    # group four words per round
    return [b"".join(words[4 * r:4 * r + 4]) for r in range(NUM_ROUNDS + 1)]


def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _sub_bytes(state):
    return [SBOX[s] for s in state]


def _shift_rows(state):
    # state byte 4*c + r holds row r of column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        s0, s1, s2, s3 = state[4 * c:4 * c + 4]
        mixed += [
            gf_mul(s0, 2) ^ gf_mul(s1, 3) ^ s2 ^ s3,
            s0 ^ gf_mul(s1, 2) ^ gf_mul(s2, 3) ^ s3,
            s0 ^ s1 ^ gf_mul(s2, 2) ^ gf_mul(s3, 3),
            gf_mul(s0, 3) ^ s1 ^ s2 ^ gf_mul(s3, 2),
        ]
    return mixed


def encrypt_block(round_keys, block):
    """Encrypt one 16-byte block with round keys from expand_key."""
    if len(block) != BLOCK_BYTES:
        raise ValueError("AES works on 16-byte blocks")

    state = _add_round_key(list(block), round_keys[0])

    # run the full rounds
    for r in range(1, NUM_ROUNDS):
        state = _mix_columns(_shift_rows(_sub_bytes(state)))
        state = _add_round_key(state, round_keys[r])

    # run the last round without MixColumns
    state = _shift_rows(_sub_bytes(state))
    return bytes(_add_round_key(state, round_keys[NUM_ROUNDS]))


class Aes256:
    def __init__(self, key):
        self.round_keys = expand_key(key)

    def encrypt(self, block):
        return encrypt_block(self.round_keys, block)
