#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
SIMULATE = REPO / "tools" / "xcheck" / "simulate.sh"

# Strap settings of each run: the top is run as a head chip and as a tail chip, so that both the
# SerDes transmit path and the demapper leave reset.
RUNS = {
    "mud_node": [("node", [])],
    "mud_top": [("head", ["+chain_head=1", "+chain_tail=0"]), ("tail", ["+chain_head=0", "+chain_tail=1"])],
}
RUNS["mud_node_l10"] = RUNS["mud_node"]
RUNS["mud_top_l10"] = RUNS["mud_top"]


def file_list(level, source_root, netlists, cells, out_dir):
    design = json.loads((REPO / "designs" / f"{level}.json").read_text())
    top = design.get("top", level)
    if netlists:
        files = [Path(name).resolve() for name in netlists + cells]
    else:
        # A level's defines come from a header ahead of its sources
        files = []
        if design.get("defines"):
            header = out_dir / "defines.svh"
            header.write_text("".join("`define " + " ".join(define.split("=", 1)) + "\n"
                                      for define in design["defines"]))
            files.append(header)
        files += [source_root / name for name in design["files"]]
        files += sorted((REPO / "tb" / "cells").glob("*.sv"))
    # Kit memories take their own models; a hardened block of the project is simulated as its RTL
    files += [REPO / "rtl" / "sim" / f"{macro}.sv" for macro in design["macros"]
              if not (REPO / "designs" / f"{macro}.json").exists()]
    files.append(REPO / "tb" / f"xcheck_{top}.sv")
    return top, files


def run(level, top, name, plusargs, files, out_dir, simulator):
    list_path = out_dir / f"{name}.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    log_path = out_dir / f"{name}.log"
    start = time.monotonic()
    result = subprocess.run(simulator + [str(list_path), f"xcheck_{top}", str(log_path)] + plusargs, cwd=REPO)
    seconds = time.monotonic() - start
    log = log_path.read_text(errors="replace") if log_path.exists() else ""

    unknown = re.findall(r"^XCHECK unknown (.*)$", log, re.M)
    passed = re.search(r"^XCHECK PASS", log, re.M) is not None
    for line in unknown:
        print(f"{level} {name}: unknown {line}")
    if passed and not unknown and result.returncode == 0:
        print(f"{level} {name}: pass ({seconds:.1f} s)")
        return True
    if not unknown:
        # No verdict from the bench: the run itself failed, so show the end of its log.
        print(f"{level} {name}: no verdict, exit {result.returncode}; end of {log_path}:")
        for line in log.splitlines()[-15:]:
            print(f"  {line}")
    print(f"{level} {name}: FAIL ({seconds:.1f} s)")
    return False


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check: no control output is unknown after a minimum-length reset.")
    parser.add_argument("level", choices=sorted(RUNS))
    parser.add_argument("--out", required=True, help="build folder of the runs")
    parser.add_argument("--source-root", default=str(REPO), help="where the design's RTL files are read")
    parser.add_argument("--netlist", action="append", default=[], help="netlist files instead of the RTL")
    parser.add_argument("--cells", action="append", default=[], help="cell models for a netlist")
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIM", str(SIMULATE)))
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    top, files = file_list(args.level, Path(args.source_root).resolve(), args.netlist, args.cells, out_dir)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"{args.level}: FAIL, missing inputs: {' '.join(missing)}")
        return 1

    simulator = args.simulator.split()
    results = [run(args.level, top, name, plusargs, files, out_dir, simulator) for name, plusargs in RUNS[args.level]]
    verdict = "pass" if all(results) else "FAIL"
    print(f"{args.level}: four-state reset check {verdict}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
