#!/usr/bin/env python3
"""Worst supply point of each instance group in a sign-off drop analysis."""
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

GROUPS = {
    "mud_top": [("node 0", "u_node0"), ("node 1", "u_node1"), ("node 2", "u_node2"), ("node 3", "u_node3"),
                ("deskew column", "u_deskew.g_memory*"), ("whole die", "*")],
}


def worst(path, ground, groups):
    # VDD sags and VSS rises, so the worst point is the lowest voltage of VDD and the highest of VSS
    found = {name: None for name, _ in groups}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise SystemExit(f"{path}: not a voltage file of the analysis (header {header})")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise SystemExit(f"{path}:{line}: {len(row)} fields, 6 expected")
            instance = row[0].replace("\\", "")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise SystemExit(f"{path}:{line}: unreadable numbers {row[3:]}")
            for name, pattern in groups:
                if not fnmatch.fnmatchcase(instance, pattern):
                    continue
                best = found[name]
                if best is None or (volts > best[0] if ground else volts < best[0]):
                    found[name] = (volts, instance, x, y)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    args = parser.parse_args()

    groups = GROUPS[args.level]
    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.ir_dir) / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"{net}: FAIL, no voltage file {path}")
            failed = True
            continue
        for name, point in worst(path, ground, groups).items():
            if point is None:
                print(f"{net} {name}: FAIL, no point of the group in {path}")
                failed = True
                continue
            volts, instance, x, y = point
            drop = volts if ground else args.supply - volts
            print(f"{net} {name}: {1000 * drop:.2f} mV, {100 * drop / args.supply:.3f}% at {instance} "
                  f"({x:.3f}, {y:.3f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
