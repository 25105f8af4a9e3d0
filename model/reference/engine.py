# Stream model of the decrypt-and-verify engine
from collections import OrderedDict, deque

from . import aes, crc, xts

DATA, PI, KEY_LOAD, RESERVED = 0, 1, 2, 3
VERIFIED, GUARD_MISMATCH, KEY_NOT_LOADED, KEY_RELOADED, TIMEOUT = 0, 1, 2, 3, 4
SECTOR_BYTES = 512
GRANULES = 32
TIMEOUT_MIN = 7937
TIMEOUT_MAX = 8192
LBA_MASK = (1 << 64) - 1


class Record:
    def __init__(self, tag, cmd, lba, status, data, decided_at, note=""):
        self.tag = tag
        self.cmd = cmd
        self.lba = lba
        self.status = status
        self.data = data
        self.decided_at = decided_at
        self.note = note

    def beats(self):
        """DMA beats as 64-byte strings; an error is one all-zero beat."""
        if self.status != VERIFIED:
            return [bytes(64)]
        return [self.data[64 * k:64 * k + 64] for k in range(8)]

    def as_dict(self):
        return {
            "tag": self.tag,
            "cmd": self.cmd,
            "lba": self.lba,
            "status": self.status,
            "data": self.data.hex() if self.data is not None else None,
            "decided_at": list(self.decided_at),
            "note": self.note,
        }


class Sector:
    def __init__(self, identity, key_index, keys, opened_at):
        self.identity = identity
        self.key_index = key_index
        self.key1, self.key2 = keys
        self.cipher = bytearray(SECTOR_BYTES)
        self.arrived = [False] * GRANULES
        self.guard = None
        self.opened_at = opened_at
        self.elapsed = 0
        self.note = ""

    def complete(self):
        return all(self.arrived) and self.guard is not None


class Engine:
    """Gives the DMA records of an ingress stream.

    Time is abstract: a sector is released as soon as it is decided. The model
    is exact for a stream in which no sector times out. A sector that needs a
    timeout is released with status 4 and a note, and so is every sector still
    open at the end of the stream.
    """

    def __init__(self, num_slots=32):
        assert num_slots in range(32, 65, 8)
        self.num_slots = num_slots
        self.key_values = [(bytes(16), bytes(16))] * 64
        self.reset()

    def reset(self):
        self.key_valid = [False] * 64
        self.open = OrderedDict()
        self.history = deque(maxlen=self.num_slots)
        self.fragments = OrderedDict()
        self.records = []
        self.position = (0, 0)

    # sector bookkeeping
    def _release(self, sector, status, note=""):
        del self.open[sector.identity]
        for key in [k for k in self.fragments if k[0] == sector.identity]:
            del self.fragments[key]
        data = None
        if status == VERIFIED or status == GUARD_MISMATCH:
            plain = xts.decrypt_unit(sector.key1, sector.key2, sector.identity[2], bytes(sector.cipher))
            status = VERIFIED if crc.crc16(plain) == sector.guard else GUARD_MISMATCH
            data = plain if status == VERIFIED else None
        tag, cmd, lba = sector.identity
        self.records.append(Record(tag, cmd, lba, status, data, self.position, note or sector.note))
        self.history.append(sector.identity)

    def _try_complete(self, sector):
        if sector.identity in self.open and sector.complete():
            self._release(sector, VERIFIED)

    def _lookup(self, identity, key_index):
        """The open sector of an identity, or None when its pieces are dropped."""
        if identity in self.open:
            return self.open[identity]
        if identity in self.history:
            return None
        if len(self.open) == self.num_slots:
            oldest = next(iter(self.open.values()))
            self._release(oldest, TIMEOUT, "slots exhausted")
        sector = Sector(identity, key_index, self.key_values[key_index], self.position)
        self.open[identity] = sector
        if not self.key_valid[key_index]:
            self._release(sector, KEY_NOT_LOADED)
            return None
        return sector

    # pieces
    def _granule_piece(self, sector, granule, start, chunk):
        key = (sector.identity, granule)
        if len(chunk) == 16:
            if not sector.arrived[granule]:
                sector.arrived[granule] = True
                sector.cipher[16 * granule:16 * granule + 16] = chunk
            self.fragments.pop(key, None)
            self._try_complete(sector)
            return
        # a partial of a granule that is already whole takes no entry
        if sector.arrived[granule]:
            return
        if key not in self.fragments:
            if len(self.fragments) == self.num_slots:
                return
            self.fragments[key] = [bytearray(16), [False] * 16]
        data, mask = self.fragments[key]
        for i, byte in enumerate(chunk):
            if not mask[start + i]:
                mask[start + i] = True
                data[start + i] = byte
        if all(mask):
            del self.fragments[key]
            self._granule_piece(sector, granule, 0, bytes(data))

    def _data_packet(self, packet):
        payload = packet["payload"]
        offset = packet.get("offset", 0)
        beat = 0
        p = 0
        while p < len(payload):
            run = offset + p
            sector_number = (packet["lba"] + run // SECTOR_BYTES) & LBA_MASK
            byte = run % SECTOR_BYTES
            granule = byte // 16
            start = byte % 16
            length = min(16 - start, len(payload) - p)
            beat = (p + length - 1) // 32
            self.position = (self.position[0], beat)
            identity = (packet["tag"], packet.get("cmd", 0), sector_number)
            sector = self._lookup(identity, packet.get("key", 0))
            if sector is not None:
                self._granule_piece(sector, granule, start, payload[p:p + length])
            p += length

    def _pi_packet(self, packet):
        payload = packet["payload"]
        for k in range(len(payload) // 8):
            self.position = (self.position[0], (8 * k + 7) // 32)
            identity = (packet["tag"], packet.get("cmd", 0), (packet["lba"] + k) & LBA_MASK)
            sector = self._lookup(identity, packet.get("key", 0))
            if sector is None:
                continue
            if sector.guard is None:
                sector.guard = crc.guard_of(payload[8 * k:8 * k + 8])
            self._try_complete(sector)

    def _key_load(self, packet):
        index = packet["key"]
        payload = packet["payload"]
        for sector in [s for s in self.open.values() if s.key_index == index]:
            self._release(sector, KEY_RELOADED)
        self.key_values[index] = (bytes(payload[0:16]), bytes(payload[16:32]))
        self.key_valid[index] = True

    def _idle(self, cycles):
        for sector in list(self.open.values()):
            sector.elapsed += cycles
            if sector.elapsed >= TIMEOUT_MAX:
                self._release(sector, TIMEOUT, "idle")
            elif sector.elapsed >= TIMEOUT_MIN:
                sector.note = "may time out"

    def run(self, stream):
        for index, packet in enumerate(stream):
            self.position = (index, 0)
            kind = packet["type"]
            if kind == "idle":
                self._idle(packet["cycles"])
                continue
            if kind == "reset":
                self.reset()
                continue
            if not packet.get("sop", 1) or kind == RESERVED:
                continue
            beats = max(1, (len(packet.get("payload", b"")) + 31) // 32)
            if kind == DATA:
                self._data_packet(packet)
            elif kind == PI:
                self._pi_packet(packet)
            elif kind == KEY_LOAD:
                self._key_load(packet)
            for sector in self.open.values():
                sector.elapsed += beats
        self.position = (len(stream), 0)
        for sector in list(self.open.values()):
            self._release(sector, TIMEOUT, "open at end of stream")
        return self.records


def expected_records(stream, num_slots=32):
    return Engine(num_slots).run(stream)


# stream builders for tests
def key_load(index, key1, key2):
    return {"type": KEY_LOAD, "key": index, "payload": bytes(key1) + bytes(key2)}


def encrypted_sectors(key1, key2, lba, plaintext):
    return b"".join(
        xts.encrypt_unit(key1, key2, lba + n, plaintext[SECTOR_BYTES * n:SECTOR_BYTES * (n + 1)])
        for n in range(len(plaintext) // SECTOR_BYTES)
    )


def pi_payload(plaintext):
    tuples = b""
    for n in range(len(plaintext) // SECTOR_BYTES):
        guard = crc.crc16(plaintext[SECTOR_BYTES * n:SECTOR_BYTES * (n + 1)])
        tuples += guard.to_bytes(2, "big") + bytes(6)
    return tuples
