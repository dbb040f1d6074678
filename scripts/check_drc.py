#!/usr/bin/env python3
"""The flow's KLayout DRC deck over a level's whole GDS, judged against the rules that stock blocks break.

Sign-off's drc group runs the deck on a draw of a fifth of the node's 10 um windows, and its draws rarely
fall on the windows along the SRAM pin edges, the north-row channels and the pin bands. This check stands
in for those windows: it runs the flow's deck (the platform's asap7.lydrc, as the flow's own drc step
runs it) on the whole GDS, and fails on any marker of a rule outside the stock set. The stock set is read
from the violations list of a sign-off run whose drc group passed on the same GDS (the same SHA-256 in its
report): sign-off does not judge those rules, since stock blocks break them too.

    check_drc.py deck GDS --report OUT.lyrdb
    check_drc.py judge OUT.lyrdb --gds GDS --signoff build/signoff/NAME

'deck' runs the deck and writes its report; 'judge' reads that report once the sign-off run is there, so
the deck can run beside that run. The deck reads only the GDS and the report's path, takes the GDS's top
cell and runs on eight threads of its own: pin it from outside.
"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "drc" / "asap7.lydrc"
VIOLATION_LINE = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
# Categories in the report are quoted names; the deck writes a blank one for a few auxiliary layers.
QUOTED = re.compile(r"^'(.*)'$")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# STOCK RULES
# From a sign-off run of the same GDS whose drc group passed: every rule in its violations list is one
# that it did not judge.
def stock_rules(signoff_dir, gds):
    report_path = Path(signoff_dir) / "report.json"
    violations_path = Path(signoff_dir) / "drc" / "violations.txt"
    for path in (report_path, violations_path):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or drc.get("status") != "pass":
        raise Unreadable(f"{report_path}: its drc group did not pass, so its markers give no stock set")
    digest = sha256(gds)
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")}
    if digest not in judged.values():
        raise Unreadable(f"{report_path}: no GDS of its inputs has the SHA-256 of {gds} ({digest[:12]})")
    rules = Counter()
    for number, line in enumerate(violations_path.read_text().splitlines(), 1):
        match = VIOLATION_LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{violations_path}:{number}: unparsed line: {line!r}")
        rules[match.group(1)] += 1
    return rules


# DECK REPORT
def markers(report_path):
    """Rules that the deck ran, and the markers of each."""
    path = Path(report_path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}") from error
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unreadable(f"{path}: no categories or items section")
    rules = [category.findtext("name", "") for category in categories.findall("category")]
    if not rules:
        raise Unreadable(f"{path}: the deck ran no rule")
    counts = Counter()
    for item in items.findall("item"):
        text = (item.findtext("category") or "").strip()
        match = QUOTED.match(text)
        name = (match.group(1) if match else text).strip()
        counts[name] += 1
    return rules, counts


def judge(report_path, gds, signoff_dir):
    stock = stock_rules(signoff_dir, gds)
    rules, counts = markers(report_path)
    print(f"drc deck: {len(rules)} rules in {report_path}; stock set of {len(stock)} rules from {signoff_dir}")
    failures = 0
    for name in sorted(counts):
        if name == "":
            # The deck's blank category holds auxiliary shapes with no rule: listed, not judged.
            print(f"info  {counts[name]} markers in the deck's blank category, which names no rule")
            continue
        if name in stock:
            print(f"info  {name}: {counts[name]} markers, a stock rule")
            continue
        print(f"FAIL  {name}: {counts[name]} markers outside the stock set")
        failures += 1
    judged = len(set(rules) - set(stock))
    print(f"drc deck: {judged} rules judged, {failures} with markers")
    return 1 if failures else 0


def run_deck(gds, report_path, log_path):
    if not DECK.is_file():
        raise Unreadable(f"the flow's deck {DECK} is missing")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise Unreadable("klayout is not on PATH")
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    if Path(report_path).exists():
        Path(report_path).unlink()
    command = [klayout, "-zz", "-rd", f"in_gds={Path(gds).resolve()}", "-rd", f"report_file={Path(report_path).resolve()}", "-r", str(DECK)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unreadable(f"the deck stopped with exit code {result.returncode}; see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("deck", help="run the deck on the whole GDS and write its report")
    command.add_argument("gds")
    command.add_argument("--report", required=True)
    command = commands.add_parser("judge", help="judge a report that the deck has written")
    command.add_argument("report")
    command.add_argument("--gds", required=True)
    command.add_argument("--signoff", required=True)
    args = parser.parse_args()
    try:
        if args.command == "deck":
            run_deck(args.gds, args.report, str(args.report) + ".log")
            rules, counts = markers(args.report)
            print(f"drc deck: {len(rules)} rules ran, {sum(counts.values())} markers in {args.report}; judge it next")
            return 0
        return judge(args.report, args.gds, args.signoff)
    except Unreadable as error:
        print(f"FAIL  drc deck: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
