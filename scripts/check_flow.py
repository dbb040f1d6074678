#!/usr/bin/env python3
"""CI gate on the flow's last stage: negative slack or router DRC that tb/pending does not list."""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^final: (slow|fast) setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)$")
ECO_ROUND = re.compile(r"^== eco round (\d+), (\d+) nets routed again$")
VIOLATION = re.compile(r"^violation type: ")
ROLES = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_pending(path):
    """The items of the pending list, as level:check or check."""
    items = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            items.add(line.split()[0])
    return items


def listed(pending, level, check):
    return f"{level}:{check}" in pending or f"mud_*:{check}" in pending or check in pending


def read_slack(log):
    """Setup and hold WNS of each corner role from the finish stage's report."""
    found = {}
    for line in Path(log).read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            role, setup, _, hold, _ = match.groups()
            found[role] = (float(setup), float(hold))
    missing = [role for role in ROLES if role not in found]
    if missing:
        raise Unreadable(f"{log}: no final slack for {', '.join(missing)}")
    return found


def last_drc_report(build):
    """The router's report of its last detailed route: the ECO's when a round routed again."""
    eco_log = build / "eco.log"
    rounds = [line for line in eco_log.read_text().splitlines() if ECO_ROUND.match(line.strip())]
    return build / ("eco_drc.rpt" if rounds else "route_drc.rpt")


def count_drc(report):
    if not report.is_file():
        raise Unreadable(f"{report}: missing")
    return sum(1 for line in report.read_text().splitlines() if VIOLATION.match(line))


def check_level(build_root, level, pending):
    build = Path(build_root) / level
    failures = 0
    try:
        slack = read_slack(build / "finish.log")
        drc_report = last_drc_report(build)
        drc = count_drc(drc_report)
    except (OSError, Unreadable) as error:
        print(f"FAIL  {level}: {error}")
        return 1

    for role, (setup, hold) in slack.items():
        negative = setup < 0 or hold < 0
        if negative and listed(pending, level, "slack"):
            print(f"open  {level}: {role} setup {setup:.1f} ps, hold {hold:.1f} ps (listed as pending)")
        else:
            print(f"{'FAIL' if negative else 'ok  '}  {level}: {role} setup {setup:.1f} ps, hold {hold:.1f} ps")
            failures += negative

    if drc and listed(pending, level, "routing"):
        print(f"open  {level}: {drc} router DRC violations in {drc_report.name} (listed as pending)")
    else:
        print(f"{'FAIL' if drc else 'ok  '}  {level}: {drc} router DRC violations in {drc_report.name}")
        failures += drc > 0
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL  pending list: {error}")
        return 1
    failures = sum(check_level(args.build, level, pending) for level in args.levels)
    print(f"flow gate: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
