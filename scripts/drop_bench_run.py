#!/usr/bin/env python3
"""Write a copy of a design description with one bench run left out.

Generates build/measure/<level>_no_<test>.json for a measurement configuration under signoff/measure/.
The run is named by its test (the value of +test=); exactly one run of the bench must carry it, and the
copy is otherwise the same. Any other case (no such run, two of them, no bench) stops with an error.
"""
import argparse
import json
import sys


def drop_run(design, test):
    bench = design.get("bench")
    if not isinstance(bench, dict) or not isinstance(bench.get("plusargs"), list):
        raise ValueError("the design has no bench with plusargs")
    runs = bench["plusargs"]
    named = [run for run in runs if f"+test={test}" in run.split()]
    if len(named) != 1:
        raise ValueError(f"{len(named)} bench runs carry +test={test}; exactly one must")
    copy = json.loads(json.dumps(design))
    copy["bench"]["plusargs"] = [run for run in runs if run is not named[0]]
    return copy, named[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("test")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    try:
        copy, run = drop_run(design, args.test)
    except ValueError as error:
        sys.exit(f"drop_bench_run: {args.design}: {error}")
    with open(args.out, "w") as handle:
        json.dump(copy, handle, indent=2)
        handle.write("\n")
    print(f"drop_bench_run: {args.out}: left out '{run}', {len(copy['bench']['plusargs'])} runs kept")


if __name__ == "__main__":
    main()
