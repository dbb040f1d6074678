#!/usr/bin/env python3
"""Tables for the integration notes, read from the hand-off views: pins by edge, supply pins and clock
insertion delays."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Stream signals are listed under their interface, every other port under its own name.
STREAM_SIGNALS = ("tdata", "tvalid", "tready", "tlast", "tuser", "data", "valid", "ready", "kind", "last", "sop", "sos")
EDGE_ORDER = ("west", "east", "south", "north")


def read_macro(path):
    """Size and pins of the first macro of a LEF: each pin's direction, use and (layer, rect) shapes."""
    size = None
    pins = {}
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": "", "use": "SIGNAL", "shapes": []})
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
        elif words[0] == "OBS":
            pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no macro with a size and pins")
    return size, pins


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    return edge, (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    words = base.split("_")
    if len(words) > 1 and words[-1] in STREAM_SIGNALS:
        return "_".join(words[:-1]) + "_*"
    if words[0] == "status":
        return "status_*"
    return base


def pitch(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:]) if b - a > 1e-6]
    return Counter(steps).most_common(1)[0][0] if steps else None


def spacing(positions):
    """The pitch of an evenly spaced group, or the least spacing of a spread one."""
    step = pitch(positions)
    if step is None:
        return "-"
    if positions[-1] - positions[0] <= 1.5 * step * (len(positions) - 1):
        return f"{step:.3f}"
    return f"spread, {min(b - a for a, b in zip(positions, positions[1:])):.3f} at least"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def pins_table(arguments):
    size, pins = read_macro(arguments.lef)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, rect = pin["shapes"][0]
        edge, position = edge_of(rect, size)
        groups[(edge, group_of(name))].append((position, name, layer, pin["direction"]))
    rows = []
    edges = defaultdict(list)
    for (edge, group), members in sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]),
                                                                           min(m[0] for m in item[1]))):
        members.sort()
        positions = [member[0] for member in members]
        edges[edge].extend(positions)
        directions = sorted({member[3].lower() for member in members})
        rows.append([edge, f"``{group}``", len(members), ", ".join(directions),
                     ", ".join(sorted({member[2] for member in members})),
                     f"{positions[0]:.3f} to {positions[-1]:.3f}" if len(members) > 1 else f"{positions[0]:.3f}",
                     spacing(positions)])
    print(f"{arguments.lef}: {size[0]:.3f} x {size[1]:.3f} um, {sum(len(m) for m in groups.values())} signal pins")
    for edge in EDGE_ORDER:
        if edges[edge]:
            positions = sorted(edges[edge])
            print(f"{edge}: {len(positions)} pins from {positions[0]:.3f} to {positions[-1]:.3f} um, "
                  f"least spacing {min((b - a for a, b in zip(positions, positions[1:])), default=0):.3f} um")
    print()
    print(table(["edge", "pins", "count", "direction", "layer", "position along the edge (um)", "pitch (um)"], rows))
    return 0


def supply_table(arguments):
    size, pins = read_macro(arguments.lef)
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["shapes"]:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            across = [r for r in rects if r[2] - r[0] > size[0] / 2 or r[3] - r[1] > size[1] / 2]
            if across:
                horizontal = across[0][2] - across[0][0] > across[0][3] - across[0][1]
                centres = sorted((r[1] + r[3]) / 2 if horizontal else (r[0] + r[2]) / 2 for r in across)
                width = across[0][3] - across[0][1] if horizontal else across[0][2] - across[0][0]
                rows.append([f"``{name}``", layer, f"{len(across)} straps, {'east-west' if horizontal else 'north-south'}",
                             f"{width:.3f}", f"{pitch(centres):.3f}" if pitch(centres) else "-",
                             f"{centres[0]:.3f} to {centres[-1]:.3f}"])
            else:
                edges = Counter(edge_of(rect, size)[0] for rect in rects)
                rows.append([f"``{name}``", layer, f"{len(rects)} stubs at the edge ("
                             + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())) + ")", "-", "-", "-"])
    print(table(["pin", "layer", "shapes", "width (um)", "pitch (um)", "centres (um)"], rows))
    return 0


def clock_table(arguments):
    """Clock tree delay of each clock pin of each view, over input slews up to the given one."""
    rows = []
    for path in arguments.libs:
        text = Path(path).read_text()
        corner = re.search(r"^library \((\S+)\)", text, re.M)
        for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
            name, body = match.groups()
            found = {}
            for kind in ("min", "max"):
                block = re.search(rf"timing_type : {kind}_clock_tree_path;(.*?)\n      \}}", body, re.S)
                if not block:
                    continue
                values = []
                for template, numbers in re.findall(r"cell_(?:rise|fall)\((\w+)\) \{\s*values\(\"([^\"]*)\"\)", block.group(1)):
                    index = re.search(rf"lu_table_template\({template}\) \{{.*?index_1\(\"([^\"]*)\"\)", text, re.S)
                    slews = [float(value) for value in index.group(1).split(",")]
                    delays = [float(value) for value in numbers.split(",")]
                    values += [delay for slew, delay in zip(slews, delays) if slew <= arguments.slew]
                found[kind] = (min(values), max(values))
            if found:
                rows.append([corner.group(1) if corner else path, f"``{name}``",
                             "{:.1f} to {:.1f}".format(*found["min"]) if "min" in found else "-",
                             "{:.1f} to {:.1f}".format(*found["max"]) if "max" in found else "-"])
    if not rows:
        print(f"FAIL  no clock tree delays in {', '.join(arguments.libs)}")
        return 1
    print(table(["view", "clock pin", "early tree delay (ps)", "late tree delay (ps)"], rows))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("pins", help="signal pins by edge, with layer and pitch")
    command.add_argument("lef")
    command.set_defaults(run=pins_table)
    command = commands.add_parser("supply", help="supply pins and their straps")
    command.add_argument("lef")
    command.set_defaults(run=supply_table)
    command = commands.add_parser("clocks", help="clock tree delays of timing views")
    command.add_argument("libs", nargs="+")
    command.add_argument("--slew", type=float, default=40.0, help="largest input slew taken, in ps")
    command.set_defaults(run=clock_table)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
