# XTS-AES-128 per IEEE Std 1619
from . import aes

MASK128 = (1 << 128) - 1


def to_int(block):
    return int.from_bytes(block, "little")


def to_block(value):
    return value.to_bytes(16, "little")


def times_alpha(value):
    carry = value >> 127
    value = (value << 1) & MASK128
    if carry:
        value ^= 0x87
    return value


def initial_tweak(key2, lba):
    """T0 = AES-Enc(Key2, i), i the LBA as a 128-bit little-endian number."""
    return to_int(aes.encrypt_block(key2, to_block(lba)))


def granule_tweak(t0, granule):
    tweak = t0
    for _ in range(granule):
        tweak = times_alpha(tweak)
    return tweak


def decrypt_granule(last_round_key, t0, granule, ciphertext):
    tweak = to_block(granule_tweak(t0, granule))
    masked = bytes(a ^ b for a, b in zip(ciphertext, tweak))
    plain = aes.decrypt_block_from_last(last_round_key, masked)
    return bytes(a ^ b for a, b in zip(plain, tweak))


def encrypt_granule(key1, t0, granule, plaintext):
    tweak = to_block(granule_tweak(t0, granule))
    masked = bytes(a ^ b for a, b in zip(plaintext, tweak))
    cipher = aes.encrypt_block(key1, masked)
    return bytes(a ^ b for a, b in zip(cipher, tweak))


def decrypt_unit(key1, key2, lba, ciphertext):
    assert len(ciphertext) % 16 == 0
    last = aes.expand_key(key1)[10]
    t0 = initial_tweak(key2, lba)
    return b"".join(
        decrypt_granule(last, t0, j, ciphertext[16 * j:16 * j + 16])
        for j in range(len(ciphertext) // 16)
    )


def encrypt_unit(key1, key2, lba, plaintext):
    assert len(plaintext) % 16 == 0
    t0 = initial_tweak(key2, lba)
    return b"".join(
        encrypt_granule(key1, t0, j, plaintext[16 * j:16 * j + 16])
        for j in range(len(plaintext) // 16)
    )
