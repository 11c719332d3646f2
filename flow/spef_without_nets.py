#!/usr/bin/env python3
"""Copy a SPEF without the listed nets.

The routed repairs time the nets of the cells that they add, resize or move
on the placement estimate at the cells' legal places, and every other net on
its extraction. The session estimates every net, then reads this copy of the
extraction, which leaves the listed nets on their estimate.

Usage: spef_without_nets.py SPEF NET_LIST OUTPUT
NET_LIST holds one net name a line, as the database spells it.
"""
import re
import sys

MAP_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)\s*$")


def unescape(name):
    return name.replace("\\", "")


def main(spef, net_list, output):
    with open(net_list) as handle:
        dropped = {line.rstrip("\n") for line in handle if line.strip()}
    names = {}
    kept = removed = 0
    with open(spef) as source, open(output, "w") as target:
        in_map = False
        skipping = False
        for line in source:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and MAP_ENTRY.match(line):
                index, name = MAP_ENTRY.match(line).groups()
                names["*" + index] = unescape(name)
            elif re.match(r"^\*[A-Z]", line):
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"unparsed line: {line.rstrip()}")
                name = names.get(fields[1], unescape(fields[1]))
                if name in dropped:
                    skipping = True
                    removed += 1
                    continue
                kept += 1
            target.write(line)
        if skipping:
            sys.exit(f"{spef}: the last net has no *END")
    print(f"{spef}: {kept} nets kept, {removed} left to the estimate, {len(dropped) - removed} listed nets not in it")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
