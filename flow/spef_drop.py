#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets that a list names.

usage: flow/spef_drop.py SPEF_IN NETS SPEF_OUT

The top's timing ECO repairs one corner a session and routes once, in its last session
(flow/top_eco.tcl). A session before that one reads the parasitics extracted from the routed database,
but the sessions before it have taken the wires off the nets they touched, and a net whose cells were
changed no longer matches its extracted network. This writes the SPEF without those nets, so that the
timer sees them as it sees a net that the repair creates: pin loads and no wire.

NETS holds one net name a line, as the database spells it (escaped or not). A net that the SPEF does not hold is counted,
not an error, since a net the repair created was never extracted. The script fails on a file that is not
SPEF as OpenROAD writes it: no name map, a net section without its *END, or no net section at all.
"""
import re
import sys


def unescape(name):
    """SPEF escapes the bus brackets and other special characters with a backslash."""
    return re.sub(r"\\(.)", r"\1", name)


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__.split("\n\n")[1] + "\n")
        return 2
    spef_in, nets_path, spef_out = argv[1:]
    with open(nets_path) as handle:
        # The database escapes a bus bit's brackets in its net names (alloc_lba\[1\]), as SPEF does, so
        # both sides are compared unescaped.
        wanted = {unescape(line.strip()) for line in handle if line.strip()}

    index = {}  # name map index ("*123") of each wanted name
    in_map = False
    saw_map = False
    nets = 0
    dropped = set()
    block_open = False
    skipping = False
    with open(spef_in) as src, open(spef_out, "w") as dst:
        for number, line in enumerate(src, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                saw_map = True
                dst.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, name = line.split(None, 1)
                    name = unescape(name.strip())
                    if name in wanted:
                        index[key] = name
                    dst.write(line)
                    continue
                if line.strip() == "":
                    dst.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if block_open:
                    raise SystemExit(f"spef_drop: {spef_in}:{number}: *D_NET before the previous net's *END")
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"spef_drop: {spef_in}:{number}: cannot read '{line.strip()}'")
                ref = fields[1]
                name = index.get(ref) if ref.startswith("*") else unescape(ref)
                block_open = True
                nets += 1
                skipping = name is not None and name in wanted
                if skipping:
                    dropped.add(name)
                    continue
            elif block_open and line.startswith("*END"):
                block_open = False
                if skipping:
                    skipping = False
                    continue
            if not skipping:
                dst.write(line)
    if not saw_map:
        raise SystemExit(f"spef_drop: {spef_in} has no *NAME_MAP")
    if block_open:
        raise SystemExit(f"spef_drop: {spef_in} ends inside a net section")
    if nets == 0:
        raise SystemExit(f"spef_drop: {spef_in} holds no net section")
    print(f"spef_drop: {len(dropped)} of {len(wanted)} listed nets dropped from {nets} in {spef_in}; "
          f"{len(wanted) - len(dropped)} listed nets were not in it")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
