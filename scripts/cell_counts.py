#!/usr/bin/env python3
"""Count the cells of a netlist by threshold flavour and fail where SLVT passes 32% of the cells."""
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    flavours = Counter()
    others = Counter()
    for master, number in masters.items():
        suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if suffix:
            flavours[FLAVOURS[suffix.group(1)]] += number
        else:
            others[master] += number
    cells = sum(flavours.values())
    if cells == 0:
        print(f"{sys.argv[1]}: no kit cells found")
        return 1
    print(f"cells {cells}")
    for flavour in FLAVOURS.values():
        print(f"{flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / cells:.1f}%)")
    for master, number in sorted(others.items()):
        print(f"{master} {number}")
    share = flavours["SLVT"] / cells
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT is {100.0 * share:.1f}% of the cells, over {100.0 * SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
