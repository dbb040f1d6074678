#!/usr/bin/env python3
"""Checks of the hand-off views: the node's views against the top's build, and top timing with the node's
views against flat timing of the chip."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

NODES = ("u_node0", "u_node1", "u_node2", "u_node3")
NODE_VIEWS = ("mud_node.lef", "mud_node_slow.lib", "mud_node_fast.lib")
HEADER = re.compile(r"^(flat|view) timing: mode (\S+) corner (\S+)$", re.M)
ENDPOINT = re.compile(r"^\S.*\s(-?\d+(?:\.\d+)?)\s+\((?:MET|VIOLATED)\)$", re.M)


class Report:
    def __init__(self, title, out=None):
        self.lines = []
        self.failures = 0
        self.out = out
        self.write(title)

    def write(self, text):
        print(text)
        self.lines.append(text)

    def check(self, ok, text):
        self.write(("ok    " if ok else "FAIL  ") + text)
        self.failures += not ok

    def close(self, title):
        self.write(f"{title}: {self.failures} failed")
        if self.out:
            Path(self.out).parent.mkdir(parents=True, exist_ok=True)
            Path(self.out).write_text("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# NODE VIEWS
def check_node_views(arguments):
    """The node's views in the hand-off folder are the files that the top's floorplan stamp records."""
    report = Report("node views against the top's build", arguments.out)
    views = Path(arguments.views)
    recorded = {}
    for line in Path(arguments.stamp).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            recorded[Path(words[1]).name] = words[0]
    for name in NODE_VIEWS:
        if not (views / name).is_file():
            report.check(False, f"{name}: not in {views}")
            continue
        digest = sha256(views / name)
        report.check(recorded.get(name) == digest,
                     f"{name}: {digest[:16]} in the views, {recorded.get(name, 'nothing')[:16]} at the top's floorplan")
    for name in arguments.same:
        source = Path(arguments.node) / name
        if not (views / name).is_file() or not source.is_file():
            report.check(False, f"{name}: missing in {views} or in {arguments.node}")
            continue
        report.check(sha256(views / name) == sha256(source), f"{name}: equal to {source}")
    return report.close("node views")


# TIMING REPORTS
def read_timing(path):
    """Worst setup and hold slack of a timing report, and of the paths into each node's chain input."""
    text = Path(path).read_text()
    header = HEADER.search(text)
    if not header:
        raise ValueError(f"{path}: no header line")
    kind, mode, corner = header.groups()
    found = {"kind": kind, "mode": mode, "corner": corner, "missing": []}
    if not re.search(rf"^{kind} timing: end$", text, re.M):
        found["missing"].append("end line")
    for key, check in (("max", "setup"), ("min", "hold")):
        value = re.findall(rf"^worst slack {key} (-?\d+(?:\.\d+)?)$", text, re.M)
        if len(value) == 1:
            found[f"worst {check}"] = float(value[0])
        else:
            found["missing"].append(f"worst slack {key}")
    sections = re.split(r"^== chain input of (\S+)$", text, flags=re.M)
    hops = dict(zip(sections[1::2], sections[2::2]))
    for node in NODES:
        if node not in hops:
            found["missing"].append(f"chain input of {node}")
            continue
        body = hops[node].split("\nworst slack")[0]
        for group, check in (("max_delay/setup", "setup"), ("min_delay/hold", "hold")):
            part = re.search(rf"^{group} group core_clk$(.*?)(?=^\S+_delay/|\Z)", body, re.M | re.S)
            slack = ENDPOINT.search(part.group(1)) if part else None
            if slack:
                found[f"{node} {check}"] = float(slack.group(1))
            else:
                found["missing"].append(f"chain input of {node}, {check}")
    return found


def check_comparison(arguments):
    report = Report("top timing with the node's views against flat timing (ps)", arguments.out)
    reports = {}
    for path in [*arguments.views, *arguments.flat]:
        try:
            found = read_timing(path)
        except (OSError, ValueError) as error:
            report.check(False, f"cannot read {error}")
            continue
        name = f"{found['kind']} {found['mode']} {found['corner']}"
        report.check(not found["missing"], f"{path}: {name}, "
                     + (f"missing {', '.join(found['missing'])}" if found["missing"] else "every section"))
        reports[(found["kind"], found["mode"], found["corner"])] = found
    pairs = sorted({key[1:] for key in reports})
    for mode, corner in pairs:
        view = reports.get(("view", mode, corner))
        flat = reports.get(("flat", mode, corner))
        report.check(bool(view and flat), f"mode {mode} corner {corner}: "
                     + ("views and flat report" if view and flat else "no " + ("flat" if view else "views") + " report"))
        if not (view and flat):
            continue
        report.write(f"  {'figure':24} {'views':>9} {'flat':>9} {'difference':>11}")
        for figure in ["worst setup", "worst hold", *(f"{node} {check}" for node in NODES for check in ("setup", "hold"))]:
            if figure in view and figure in flat:
                report.write(f"  {figure:24} {view[figure]:9.1f} {flat[figure]:9.1f} {view[figure] - flat[figure]:+11.1f}")
            else:
                report.write(f"  {figure:24} {'-':>9} {'-':>9} {'-':>11}")
    report.check(bool(pairs), f"{len(pairs)} modes and corners compared")
    return report.close("view comparison")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("node-views", help="the node's hand-off views against the top's floorplan stamp")
    command.add_argument("views", help="the node's hand-off folder")
    command.add_argument("--stamp", required=True, help="the top's floorplan stamp")
    command.add_argument("--node", required=True, help="the node's build folder")
    command.add_argument("--same", action="append", default=[], help="a further view that must equal the build's")
    command.add_argument("--out")
    command.set_defaults(run=check_node_views)

    command = commands.add_parser("compare", help="top timing with the node's views against flat timing")
    command.add_argument("views", nargs="+", help="reports of the top timed with the node's views")
    command.add_argument("--flat", nargs="+", required=True, help="flat timing reports")
    command.add_argument("--out")
    command.set_defaults(run=check_comparison)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
