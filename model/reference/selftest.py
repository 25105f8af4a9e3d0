# Reference model self-test
import random
import sys

from . import aes, crc, engine, xts

# Figures typed in from FIPS-197 Appendix C.1 and A.1, IEEE Std 1619-2018 Annex B
# (XTS-AES-128 vectors 1 and 2) and the T10-DIF CRC-16 check value.
VECTORS = {
    "fips197_c1": "69c4e0d86a7b0430d8cdb78070b4c55a",
    "fips197_a1_round10": "d014f9a8c9ee2589e13f0cc8b6630ca6",
    "xts_vector1": "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e",
    "xts_vector2": "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0",
    "crc_check": "d0db",
}


class Runner:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name} {detail}")


def expected(name):
    return bytes.fromhex(VECTORS[name])


def check_primitives(run):
    key = bytes(range(16))
    plain = bytes.fromhex("00112233445566778899aabbccddeeff")
    cipher = aes.encrypt_block(key, plain)
    run.check("FIPS-197 C.1 encrypt", cipher == expected("fips197_c1"), cipher.hex())
    run.check("FIPS-197 C.1 decrypt", aes.decrypt_block(key, expected("fips197_c1")) == plain)

    key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    last = aes.expand_key(key)[10]
    run.check("FIPS-197 A.1 round key 10", bytes(last) == expected("fips197_a1_round10"), bytes(last).hex())
    round_key = last
    for r in range(10, 0, -1):
        round_key = aes.previous_round_key(round_key, r)
    run.check("inverse key steps reach the cipher key", bytes(round_key) == key)

    cipher = xts.encrypt_unit(bytes(16), bytes(16), 0, bytes(32))
    run.check("IEEE 1619 vector 1 encrypt", cipher == expected("xts_vector1"), cipher.hex())
    plain = xts.decrypt_unit(bytes(16), bytes(16), 0, expected("xts_vector1"))
    run.check("IEEE 1619 vector 1 decrypt", plain == bytes(32))

    key1 = bytes([0x11] * 16)
    key2 = bytes([0x22] * 16)
    cipher = xts.encrypt_unit(key1, key2, 0x3333333333, bytes([0x44] * 32))
    run.check("IEEE 1619 vector 2 encrypt", cipher == expected("xts_vector2"), cipher.hex())
    plain = xts.decrypt_unit(key1, key2, 0x3333333333, expected("xts_vector2"))
    run.check("IEEE 1619 vector 2 decrypt", plain == bytes([0x44] * 32))

    value = crc.crc16(b"123456789")
    run.check("CRC-16/T10-DIF check value", value.to_bytes(2, "big") == expected("crc_check"), hex(value))

    generator = random.Random(1619)
    sector = bytes(generator.randrange(256) for _ in range(512))
    total = 0
    for j in range(32):
        total ^= crc.granule_contribution(sector[16 * j:16 * j + 16], j)
    run.check("lane CRC contributions add up to the sector CRC", total == crc.crc16(sector))

    value = 1 << 127
    run.check("multiply by alpha wraps with 0x87", xts.times_alpha(value) == 0x87)


def sector_stream(generator, key1, key2, tag, cmd, lba, count):
    plain = bytes(generator.randrange(256) for _ in range(512 * count))
    cipher = engine.encrypted_sectors(key1, key2, lba, plain)
    return plain, cipher


def data(tag, cmd, lba, offset, payload, key=0):
    return {"type": engine.DATA, "key": key, "tag": tag, "cmd": cmd, "lba": lba, "offset": offset, "payload": payload}


def pi(tag, cmd, lba, payload, key=0):
    return {"type": engine.PI, "key": key, "tag": tag, "cmd": cmd, "lba": lba, "payload": payload}


def statuses(records):
    return [r.status for r in records]


def check_streams(run):
    generator = random.Random(2018)
    key1 = bytes(generator.randrange(256) for _ in range(16))
    key2 = bytes(generator.randrange(256) for _ in range(16))
    load = engine.key_load(0, key1, key2)

    plain, cipher = sector_stream(generator, key1, key2, 7, 0, 100, 2)
    records = engine.expected_records([load, data(7, 0, 100, 0, cipher), pi(7, 0, 100, engine.pi_payload(plain))])
    run.check("two sectors with trailing PI are verified",
              statuses(records) == [0, 0] and records[0].data == plain[:512] and records[1].data == plain[512:])

    stream = [load, pi(7, 0, 100, engine.pi_payload(plain))]
    cuts = [0, 5, 17, 300, 511, 700, 1024]
    for a, b in zip(cuts, cuts[1:]):
        stream.append(data(7, 0, 100 + a // 512, a % 512, cipher[a:b]))
    stream.append(data(7, 0, 100, 3, cipher[3:600]))
    records = engine.expected_records(stream)
    run.check("unaligned packets and an overlapping copy give one record each",
              statuses(records) == [0, 0] and records[1].data == plain[512:])

    bad = bytearray(engine.pi_payload(plain))
    bad[0] ^= 1
    records = engine.expected_records([load, data(7, 0, 100, 0, cipher), pi(7, 0, 100, bytes(bad))])
    run.check("a wrong guard gives status 1", statuses(records) == [1, 0] and records[0].data is None)

    records = engine.expected_records([data(7, 0, 100, 0, cipher[:512]), pi(7, 0, 100, engine.pi_payload(plain)[:8])])
    run.check("a sector under an unloaded key gives one status 2", statuses(records) == [2])

    records = engine.expected_records([load, data(7, 0, 100, 0, cipher[:300]), load,
                                       data(7, 0, 100, 300, cipher[300:512])])
    run.check("a key reload while open gives one status 3", statuses(records) == [3])

    whole = [data(7, 0, 100, 0, cipher[:512]), pi(7, 0, 100, engine.pi_payload(plain)[:8])]
    records = engine.expected_records([load] + whole + whole)
    run.check("a copy after release within the history is dropped", statuses(records) == [0])

    stream = [load] + whole
    for n in range(32):
        other_plain, other_cipher = sector_stream(generator, key1, key2, 9, 0, 1000 + n, 1)
        stream += [data(9, 0, 1000 + n, 0, other_cipher), pi(9, 0, 1000 + n, engine.pi_payload(other_plain))]
    records = engine.expected_records(stream + whole)
    run.check("a copy after 32 later releases opens and verifies again",
              len(records) == 34 and statuses(records) == [0] * 34)
    records = engine.expected_records(stream + whole[:1])
    run.check("a partial copy after the window times out", statuses(records)[-1] == 4)

    records = engine.expected_records([load] + whole + [data(7, 1, 100, 0, cipher[:512]),
                                                       pi(7, 1, 100, engine.pi_payload(plain)[:8])])
    run.check("a new command on the same tag and LBA is released", statuses(records) == [0, 0])

    plain, cipher = sector_stream(generator, key1, key2, 0x64, 0, 100, 1)
    other_plain, other_cipher = sector_stream(generator, key1, key2, 0x65, 0, 200, 1)
    guard = pi(0x64, 0, 100, engine.pi_payload(plain))
    other_guard = pi(0x65, 0, 200, engine.pi_payload(other_plain))
    stream = [load, guard, data(0x64, 0, 100, 0, cipher[:496]), guard]
    for g in range(31):
        stream += [data(0x64, 0, 100, 16 * g + 4, cipher[16 * g + 4:16 * g + 12]), guard]
    for a, b in [(0, 100), (200, 512), (100, 200)]:
        stream += [data(0x65, 0, 200, a, other_cipher[a:b]), other_guard]
    stream += [data(0x64, 0, 100, 496, cipher[496:512]), guard]
    records = engine.expected_records(stream)
    run.check("partial copies of whole granules hold no fragment entry",
              len(records) == 2 and statuses(records) == [0, 0])

    plain, cipher = sector_stream(generator, key1, key2, 3, 0, 0, 33)
    records = engine.expected_records([load, data(3, 0, 0, 0, cipher), pi(3, 0, 0, engine.pi_payload(plain))])
    run.check("33 sectors with trailing PI end by timeout", statuses(records)[0] == 4 and len(records) == 33)


def main(argv):
    if len(argv) > 1 and argv[0] == "--corrupt":
        name = argv[1]
        value = bytearray(bytes.fromhex(VECTORS[name]))
        value[-1] ^= 1
        VECTORS[name] = value.hex()
        print(f"corrupting {name}")
    run = Runner()
    print("primitives")
    check_primitives(run)
    print("streams")
    check_streams(run)
    print(f"{run.passed} passed, {run.failed} failed")
    return 1 if run.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
