# Expected DMA records of a stream file
import json
import sys

from . import engine


def load_stream(path):
    with open(path) as handle:
        stream = json.load(handle)
    for packet in stream:
        if "payload" in packet:
            packet["payload"] = bytes.fromhex(packet["payload"])
    return stream


def main(argv):
    if not argv:
        print("usage: python3 -m model.reference STREAM.json [NUM_SLOTS]")
        return 2
    num_slots = int(argv[1]) if len(argv) > 1 else 32
    stream = load_stream(argv[0])
    print(f"model: {len(stream)} stream items, NUM_SLOTS {num_slots}", file=sys.stderr)
    for record in engine.expected_records(stream, num_slots):
        print(json.dumps(record.as_dict()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
