#!/usr/bin/env python3
"""The flow's KLayout DRC deck over the node's target windows, judged against the rules that stock blocks break.

Sign-off's drc group runs the deck on a draw of a fifth of the node's 10 um windows, and its draws rarely
fall on the windows along the SRAM pin edges, the north-row channels and the pin bands (the targets of
scripts/drc_windows.py). This check stands in for those windows. It joins up to three neighbouring target
windows of a row into a strip, cuts the routing at each strip's box with a border of 1 um, takes every
cell that overlaps the box whole (rows of rail vias and other instances over 10 um are cut), flattens the
result, and runs the flow's deck (the platform's asap7.lydrc, as the flow's own drc step runs it) on each
strip. A marker that touches a target window counts; one that lies wholly in a border is an artefact of
the clip and is only counted. The rules of the base layers below M1 are listed and not judged, and neither
is the stock set, which is read from the violations list of a sign-off run whose drc group passed on the
same GDS (the same SHA-256 in its report): sign-off does not judge those rules, since stock blocks break
them too.

    check_drc.py deck GDS DEF --out DIR [--jobs N]
    check_drc.py judge DIR --gds GDS --signoff build/signoff/NAME

'deck' writes each strip's GDS, report and log into DIR, and DIR/strips.json last; 'judge' reads them once
the sign-off run is there, so the deck can run beside that run. A single clip of all the windows ran for
over 40 minutes in the base layers' rules without ending, since some of them size shapes by up to 1 mm.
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
from concurrent.futures import ThreadPoolExecutor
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
CELL_LIMIT_UM = 10.0
STRIP_WINDOWS = 3

# BASE LAYERS
# The rules of the layers below M1 concern the kit's own cell layouts and how the placer abuts them.
# Sign-off's own window reports of a passing run carry such markers (GATE.S.1 in every window drawn), so
# this check lists them and judges only the routing layers' rules (M1 to M9, V1 to V9) and any rule not
# named here.
BASE_LAYERS = ("WELL", "FIN", "GATE", "GCUT", "ACTIVE", "SDT", "NSELECT", "PSELECT", "LIG", "LISD", "V0",
               "SRAM", "VT")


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


# STRIPS
def strips_of(windows):
    rows = {}
    for window in windows:
        rows.setdefault((window[1], window[3]), []).append(window)
    strips = []
    for (bottom, top), row in sorted(rows.items()):
        row.sort()
        current = None
        for window in row:
            if current and abs(window[0] - current["box"][2]) < 1e-6 and len(current["windows"]) < STRIP_WINDOWS:
                current["box"][2] = window[2]
                current["windows"].append(window)
            else:
                current = {"box": [window[0], bottom, window[2], top], "windows": [window]}
                strips.append(current)
    return strips


def clip(gds, strips, folder):
    """One flat GDS for each strip. The top cell's own shapes (the routing) are cut at the strip's box, and
    every cell that overlaps the box is taken whole, since a cell cut by the clip shows its base layers as
    markers."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    paths = []
    for number, strip in enumerate(strips):
        x0, y0, x1, y1 = strip["box"]
        box = db.DBox(x0 - BORDER_UM, y0 - BORDER_UM, x1 + BORDER_UM, y1 + BORDER_UM).to_itype(layout.dbu)
        cell = layout.create_cell(f"{top.name}_strip{number:03d}")
        for layer in layout.layer_indexes():
            own = db.RecursiveShapeIterator(layout, top, layer, box)
            own.max_depth = 0
            cut = db.Region(own) & db.Region(box)
            cell.shapes(layer).insert(cut)
        # Rows of rail vias span the core: those and any other instance over CELL_LIMIT_UM are cut too.
        large = layout.create_cell(f"{top.name}_large{number:03d}")
        for instance in top.each_overlapping_inst(box):
            bounds = instance.dbbox()
            if bounds.width() > CELL_LIMIT_UM or bounds.height() > CELL_LIMIT_UM:
                large.insert(instance.cell_inst)
            else:
                cell.insert(instance.cell_inst)
        large_cut = layout.clip(large.cell_index(), box)
        cell.insert(db.CellInstArray(large_cut, db.Trans()))
        cell.flatten(False)
        options = db.SaveLayoutOptions()
        options.select_cell(cell.cell_index())
        path = Path(folder) / f"strip{number:03d}.gds"
        layout.write(str(path), options)
        for index in (cell.cell_index(), large_cut, large.cell_index()):
            layout.prune_cell(index, -1)
        paths.append(path)
    return paths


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


def rule_name(text, blank=""):
    """A category's rule. One rule of the deck is named twice over with its description glued on
    ('LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner ...'), which sign-off's list gives as LIG.LISD.S.7,
    and one has a blank name (M1.S.2, by its description), which is given in blank."""
    text = text.strip()
    match = QUOTED.match(text)
    name = (match.group(1) if match else text).strip()
    if not name:
        return blank
    if " : " in name:
        head = name.split(" : ", 1)[0].strip()
        half = len(head) // 2
        name = head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head
    return name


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
    rules = []
    blank = ""
    for category in categories.findall("category"):
        name = category.findtext("name", "")
        if name.strip():
            rules.append(rule_name(name))
        else:
            blank = (category.findtext("description") or "").split(" : ", 1)[0].strip()
            if not blank:
                raise Unreadable(f"{path}: a rule with neither name nor description")
            rules.append(blank)
    if not rules:
        raise Unreadable(f"{path}: the deck ran no rule")
    found = {}
    for item in items.findall("item"):
        name = rule_name(item.findtext("category") or "", blank)
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            raise Unreadable(f"{path}: a marker of {name!r} has no shape")
        for value in values:
            found.setdefault(name, []).append(marker_box(value))
    return rules, found


def touches(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


def judge(folder, gds, signoff_dir):
    stock = stock_rules(signoff_dir, gds)
    strips_path = Path(folder) / "strips.json"
    if not strips_path.is_file():
        raise Unreadable(f"{strips_path} is missing")
    strips = json.loads(strips_path.read_text()).get("strips")
    if not strips:
        raise Unreadable(f"{strips_path} lists no strip")
    inside = Counter()
    border = Counter()
    ran = set()
    for strip in strips:
        rules, found = markers(Path(folder) / strip["report"])
        ran.update(rules)
        for name, boxes in found.items():
            for box in boxes:
                if any(touches(box, window) for window in strip["windows"]):
                    inside[name] += 1
                else:
                    border[name] += 1
    windows = sum(len(strip["windows"]) for strip in strips)
    print(f"drc deck: {len(ran)} rules on {windows} target windows in {len(strips)} strips; stock set of "
          f"{len(stock)} rules from {signoff_dir}")
    failures = 0
    for name in sorted(set(inside) | set(border)):
        if name in stock:
            print(f"info  {name}: {inside[name]} markers in the windows, {border[name]} in the borders, a stock rule")
        elif name.split(".", 1)[0] in BASE_LAYERS:
            print(f"info  {name}: {inside[name]} markers in the windows, {border[name]} in the borders, a base layer's rule")
        elif inside[name]:
            print(f"FAIL  {name}: {inside[name]} markers in the windows outside the stock set ({border[name]} in the borders)")
            failures += 1
        else:
            print(f"info  {name}: {border[name]} markers, all in the clip's borders")
    judged = {name for name in ran - set(stock) if name.split(".", 1)[0] not in BASE_LAYERS}
    print(f"drc deck: {len(judged)} rules judged, {failures} with markers in the windows")
    return 1 if failures else 0


def run_deck(gds, def_path, folder, jobs):
    if not DECK.is_file():
        raise Unreadable(f"the flow's deck {DECK} is missing")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise Unreadable("klayout is not on PATH")
    folder = Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    strips = strips_of(target_windows(def_path))
    paths = clip(gds, strips, folder)

    def deck(path):
        report = path.with_suffix(".lyrdb")
        command = [klayout, "-zz", "-rd", f"in_gds={path.resolve()}", "-rd", f"report_file={report.resolve()}",
                   "-r", str(DECK)]
        with open(path.with_suffix(".log"), "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    # Longest strips first, so the wide south row does not start last.
    order = sorted(range(len(paths)), key=lambda number: strips[number]["box"][0] - strips[number]["box"][2])
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        codes = dict(zip(order, pool.map(deck, [paths[number] for number in order])))
    stopped = [paths[number].name for number, code in sorted(codes.items()) if code != 0]
    if stopped:
        raise Unreadable(f"the deck stopped on {', '.join(stopped)}; see their logs in {folder}")
    for number, strip in enumerate(strips):
        strip["report"] = paths[number].with_suffix(".lyrdb").name
    (folder / "strips.json").write_text(json.dumps({"border_um": BORDER_UM, "strips": strips}, indent=1))
    return strips


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("deck", help="clip the GDS to the target windows and run the deck on them")
    command.add_argument("gds")
    command.add_argument("def_file")
    command.add_argument("--out", required=True)
    command.add_argument("--jobs", type=int, default=4)
    command = commands.add_parser("judge", help="judge the reports that the deck has written")
    command.add_argument("folder")
    command.add_argument("--gds", required=True)
    command.add_argument("--signoff", required=True)
    args = parser.parse_args()
    try:
        if args.command == "deck":
            strips = run_deck(args.gds, args.def_file, args.out, args.jobs)
            total = 0
            for strip in strips:
                _rules, found = markers(Path(args.out) / strip["report"])
                total += sum(len(boxes) for boxes in found.values())
            windows = sum(len(strip["windows"]) for strip in strips)
            print(f"drc deck: {len(strips)} strips of {windows} windows, {total} markers in {args.out}")
            return 0
        return judge(args.folder, args.gds, args.signoff)
    except Unreadable as error:
        print(f"FAIL  drc deck: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
