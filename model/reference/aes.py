# AES-128 per FIPS-197

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a = _xtime(a)
        b >>= 1
    return result


def _build_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    sbox = []
    for value in range(256):
        b = inverse[value]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    inv_sbox = [0] * 256
    for value, s in enumerate(sbox):
        inv_sbox[s] = value
    return sbox, inv_sbox


SBOX, INV_SBOX = _build_sbox()
RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    """Round keys 0..10 of a 16-byte key, each a list of 16 bytes."""
    assert len(key) == 16
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def previous_round_key(round_key, round_number):
    """Round key round_number-1 from round key round_number (the inverse key step)."""
    w = [list(round_key[4 * i:4 * i + 4]) for i in range(4)]
    w3 = [a ^ b for a, b in zip(w[3], w[2])]
    w2 = [a ^ b for a, b in zip(w[2], w[1])]
    w1 = [a ^ b for a, b in zip(w[1], w[0])]
    temp = w3[1:] + w3[:1]
    temp = [SBOX[b] for b in temp]
    temp[0] ^= RCON[round_number - 1]
    w0 = [a ^ b for a, b in zip(w[0], temp)]
    return w0 + w1 + w2 + w3


def _shift_rows(state):
    return [state[(i + 4 * (i % 4)) % 16] for i in range(16)]


def _inv_shift_rows(state):
    return [state[(i - 4 * (i % 4)) % 16] for i in range(16)]


def _mix_column(column, matrix):
    return [
        _multiply(matrix[r][0], column[0]) ^ _multiply(matrix[r][1], column[1])
        ^ _multiply(matrix[r][2], column[2]) ^ _multiply(matrix[r][3], column[3])
        for r in range(4)
    ]


_MIX = [[2, 3, 1, 1], [1, 2, 3, 1], [1, 1, 2, 3], [3, 1, 1, 2]]
_INV_MIX = [[14, 11, 13, 9], [9, 14, 11, 13], [13, 9, 14, 11], [11, 13, 9, 14]]


def _mix_columns(state, matrix):
    result = []
    for c in range(4):
        result += _mix_column(state[4 * c:4 * c + 4], matrix)
    return result


def _add(state, key):
    return [a ^ b for a, b in zip(state, key)]


def encrypt_block(key, block):
    round_keys = expand_key(key)
    state = _add(list(block), round_keys[0])
    for r in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if r != 10:
            state = _mix_columns(state, _MIX)
        state = _add(state, round_keys[r])
    return bytes(state)


def decrypt_block_from_last(last_round_key, block):
    """Decrypt with keys derived on the fly from round key 10, as a lane does."""
    round_key = list(last_round_key)
    state = _add(list(block), round_key)
    for r in range(10, 0, -1):
        state = _inv_shift_rows(state)
        state = [INV_SBOX[b] for b in state]
        round_key = previous_round_key(round_key, r)
        state = _add(state, round_key)
        if r != 1:
            state = _mix_columns(state, _INV_MIX)
    return bytes(state)


def decrypt_block(key, block):
    return decrypt_block_from_last(expand_key(key)[10], block)
