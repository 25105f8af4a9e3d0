# T10-DIF CRC-16 and lane contributions
POLY = 0x8BB7


def crc16(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ POLY) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def times_x_power(value, power):
    """value * x^power mod G, G = x^16 + POLY."""
    for _ in range(power):
        value = ((value << 1) ^ POLY) & 0xFFFF if value & 0x8000 else (value << 1) & 0xFFFF
    return value


def granule_contribution(plaintext, granule):
    """A lane's out_crc for granule j of a sector."""
    return times_x_power(crc16(plaintext), 128 * (31 - granule))


def guard_of(tuple_bytes):
    return (tuple_bytes[0] << 8) | tuple_bytes[1]
