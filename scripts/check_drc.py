#!/usr/bin/env python3
"""The flow's KLayout DRC deck over the node's target windows, judged against the rules that stock blocks break.

Sign-off's drc group runs the deck on a draw of a fifth of the node's 10 um windows, and its draws rarely
fall on the windows along the SRAM pin edges, the north-row channels and the pin bands (the targets of
scripts/drc_windows.py). This check stands in for those windows. It clips the GDS to the target windows,
each with a 1 um border of context, flattens the clip, and runs the flow's deck (the platform's
asap7.lydrc, as the flow's own drc step runs it) on it. A marker that touches a target window counts; one
that lies wholly in a border is an artefact of the clip and is only counted. The stock set is read from
the violations list of a sign-off run whose drc group passed on the same GDS (the same SHA-256 in its
report): sign-off does not judge those rules, since stock blocks break them too.

    check_drc.py deck GDS DEF --report OUT.lyrdb
    check_drc.py judge OUT.lyrdb --gds GDS --signoff build/signoff/NAME

'deck' writes the clipped GDS, the windows (OUT.lyrdb.windows.json) and the deck's report; 'judge' reads
them once the sign-off run is there, so the deck can run beside that run. The deck reads only the GDS and
the report's path and runs on eight threads of its own: pin it from outside.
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
QUOTED = re.compile(r"^'(.*)'$")
POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE]-?\d+)?),(-?\d+(?:\.\d*)?(?:[eE]-?\d+)?)")
MARKER_KINDS = ("polygon:", "edge:", "edge-pair:", "box:")

# TARGET WINDOWS
# As run 10 counted them: the SRAM pin edges, the north-row channels, the west and east 5 um below
# y = 20 um, and the south 5 um.
MASTER = "fakeram_256x64"
MACRO_SIZE = (16.72, 42.0)
BAND_UM = 5.0
SIDE_BAND_UM = (0.0, 20.0)
BORDER_UM = 1.0


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def target_windows(def_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import drc_windows

    def_text = Path(def_path).read_text()
    width, height, units = drc_windows.die_size(def_text)
    placed = drc_windows.macros(def_text, units, MASTER, *MACRO_SIZE)
    if not placed:
        raise Unreadable(f"{def_path}: no {MASTER} placed")
    wanted = drc_windows.targets(width, height, placed, *MACRO_SIZE, BAND_UM, SIDE_BAND_UM)
    _columns, _rows, step_x, step_y = drc_windows.grid(width, height)
    windows = []
    for column, row in sorted(wanted):
        windows.append([round(column * step_x, 4), round(row * step_y, 4),
                        round((column + 1) * step_x, 4), round((row + 1) * step_y, 4)])
    return windows


# CLIP
def clip(gds, windows, out_gds):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    boxes = [db.DBox(x0 - BORDER_UM, y0 - BORDER_UM, x1 + BORDER_UM, y1 + BORDER_UM).to_itype(layout.dbu)
             for x0, y0, x1, y1 in windows]
    name = top.name
    cells = layout.multi_clip(top.cell_index(), boxes)
    clip_top = layout.create_cell(f"{name}_windows")
    for index in cells:
        clip_top.insert(db.CellInstArray(index, db.Trans()))
    clip_top.flatten(True)
    layout.delete_cell_rec(top.cell_index())
    layout.rename_cell(clip_top.cell_index(), name)
    layout.write(str(out_gds))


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
def marker_box(text):
    text = text.strip()
    if not text.startswith(MARKER_KINDS):
        raise Unreadable(f"unparsed marker: {text[:80]!r}")
    points = [(float(x), float(y)) for x, y in POINT.findall(text)]
    if not points:
        raise Unreadable(f"unparsed marker: {text[:80]!r}")
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def markers(report_path):
    """Rules that the deck ran, and the box of each marker under its rule."""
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
    found = {}
    for item in items.findall("item"):
        text = (item.findtext("category") or "").strip()
        match = QUOTED.match(text)
        name = (match.group(1) if match else text).strip()
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            raise Unreadable(f"{path}: a marker of {name!r} has no shape")
        for value in values:
            found.setdefault(name, []).append(marker_box(value))
    return rules, found


def touches(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


def judge(report_path, gds, signoff_dir):
    stock = stock_rules(signoff_dir, gds)
    windows_path = Path(str(report_path) + ".windows.json")
    if not windows_path.is_file():
        raise Unreadable(f"{windows_path} is missing")
    windows = json.loads(windows_path.read_text()).get("windows")
    if not windows:
        raise Unreadable(f"{windows_path} lists no window")
    rules, found = markers(report_path)
    print(f"drc deck: {len(rules)} rules on {len(windows)} target windows; stock set of {len(stock)} rules "
          f"from {signoff_dir}")
    failures = 0
    for name in sorted(found):
        inside = sum(1 for box in found[name] if any(touches(box, window) for window in windows))
        border = len(found[name]) - inside
        if name == "":
            print(f"info  {len(found[name])} markers in the deck's blank category, which names no rule")
        elif name in stock:
            print(f"info  {name}: {inside} markers in the windows, {border} in the borders, a stock rule")
        elif inside:
            print(f"FAIL  {name}: {inside} markers in the windows outside the stock set ({border} in the borders)")
            failures += 1
        else:
            print(f"info  {name}: {border} markers, all in the clip's borders")
    print(f"drc deck: {len(set(rules) - set(stock))} rules judged, {failures} with markers in the windows")
    return 1 if failures else 0


def run_deck(gds, def_path, report_path):
    if not DECK.is_file():
        raise Unreadable(f"the flow's deck {DECK} is missing")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise Unreadable("klayout is not on PATH")
    report = Path(report_path)
    report.parent.mkdir(parents=True, exist_ok=True)
    for stale in (report, Path(f"{report}.windows.json")):
        if stale.exists():
            stale.unlink()
    windows = target_windows(def_path)
    clipped = Path(f"{report}.gds")
    clip(gds, windows, clipped)
    command = [klayout, "-zz", "-rd", f"in_gds={clipped.resolve()}", "-rd", f"report_file={report.resolve()}",
               "-r", str(DECK)]
    with open(f"{report}.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unreadable(f"the deck stopped with exit code {result.returncode}; see {report}.log")
    Path(f"{report}.windows.json").write_text(json.dumps({"border_um": BORDER_UM, "windows": windows}))
    return len(windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("deck", help="clip the GDS to the target windows and run the deck on them")
    command.add_argument("gds")
    command.add_argument("def_file")
    command.add_argument("--report", required=True)
    command = commands.add_parser("judge", help="judge a report that the deck has written")
    command.add_argument("report")
    command.add_argument("--gds", required=True)
    command.add_argument("--signoff", required=True)
    args = parser.parse_args()
    try:
        if args.command == "deck":
            count = run_deck(args.gds, args.def_file, args.report)
            rules, found = markers(args.report)
            total = sum(len(boxes) for boxes in found.values())
            print(f"drc deck: {len(rules)} rules ran on {count} windows, {total} markers in {args.report}")
            return 0
        return judge(args.report, args.gds, args.signoff)
    except Unreadable as error:
        print(f"FAIL  drc deck: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
