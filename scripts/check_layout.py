#!/usr/bin/env python3
"""Checks of the final layout and netlists that the sign-off command does not make."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in ("fakeram_256x64", "fakeregfile_128x64")]

# TARGETS
CLOCK_SLEW_PS = 35.0
TRUNK_LAYERS = {"mud_node": ("M5", "M6"), "mud_top": ("M6", "M7")}
SLVT_SHARE = 0.32
NODE_COPIES = 4
KEEPOUT_UM = 60.0
KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 8)]

# A trunk net still needs short wires on lower layers to reach the pins of its driver and loads. A wire
# off the trunk layers passes as pin access up to this length and fails beyond it.
ACCESS_UM = 1.5

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
ROTATED = {"E", "W", "FE", "FW"}


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = 0
        print(title)

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        self.failures += not ok

    def info(self, text):
        print("info  " + text)

    def close(self):
        print(f"{self.title}: {self.failures} failed")
        return 1 if self.failures else 0


class Unreadable(Exception):
    pass


# LEF
def read_lef(paths):
    """Masters (class, size, pin directions), routing layer widths and fixed via shapes."""
    lef = {"masters": {}, "widths": {}, "vias": {}}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"no LEF at {path}")
        block = None
        master = pin = layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if block is None:
                    if key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        block = ("skip", key)
                    elif key == "MACRO":
                        block = ("MACRO", words[1])
                        master = lef["masters"].setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
                    elif key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                        block = (key, words[1])
                        if key == "VIA":
                            lef["vias"][words[1]] = []
                    continue
                if key == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                    pin = None
                    continue
                if block[0] == "MACRO":
                    if key == "CLASS" and pin is None:
                        master["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        master["pins"][pin] = "INPUT"
                    elif key == "DIRECTION" and pin is not None:
                        master["pins"][pin] = words[1]
                    elif key == "END" and pin is not None and words[1:2] == [pin]:
                        pin = None
                elif block[0] == "LAYER" and key == "WIDTH" and len(words) == 3 and block[1] not in lef["widths"]:
                    lef["widths"][block[1]] = float(words[1])
                elif block[0] == "VIA":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        lef["vias"][block[1]].append((layer, [float(word) for word in words[1:5]]))
    return lef


def platform_lef(extra=()):
    return read_lef([TECH_LEF, *CELL_LEFS, *MACRO_LEFS, *extra])


# DEF
def statements(path, wanted):
    """Each statement of the wanted sections as (section, words), and the header's words."""
    section = None
    words = []
    with open(path) as text:
        for line in text:
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] in wanted and len(head) >= 2 and head[-1] == ";":
                    section = head[0]
                elif head[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    yield None, head
                continue
            if line.startswith("END ") and line.split()[1] == section:
                section = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")


def header(path):
    """UNITS and DIEAREA, which come before every section."""
    found = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] in ("UNITS", "DIEAREA"):
                found[words[0]] = words
            if len(found) == 2 or (words and words[0] in ("COMPONENTS", "VIAS", "PINS", "NETS")):
                break
    if len(found) != 2:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of the sections")
    return float(found["UNITS"][3]), point_list(found["DIEAREA"])


def orient(x, y, dx, dy, orientation):
    return {"N": (x + dx, y + dy), "S": (x - dx, y - dy), "FN": (x - dx, y + dy), "FS": (x + dx, y - dy),
            "W": (x - dy, y + dx), "E": (x + dy, y - dx), "FW": (x + dy, y + dx), "FE": (x - dy, y - dx)}[orientation]


def point_list(words):
    return [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]


class Layout:
    def __init__(self, path, lef, sections=("COMPONENTS",), wires=None):
        """wires: None, or a function (net, special, layer, rect_dbu, length_dbu, via) called for each shape."""
        if not Path(path).is_file():
            raise Unreadable(f"no layout at {path}")
        self.path = path
        self.lef = lef
        self.dbu = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.vias = {}
        self.wires = wires
        for section, words in statements(path, set(sections) | {"VIAS"}):
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = point_list(words)
            elif words[0] == "-":
                getattr(self, "read_" + section.lower())(words)
        if self.dbu is None or self.die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")

    def read_components(self, words):
        place = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        self.components[words[1].replace("\\", "")] = (words[2], place)

    def read_pins(self, words):
        name = words[1].replace("\\", "")
        net = words[words.index("NET") + 1] if "NET" in words else name
        self.ports[name] = net.replace("\\", "")
        if self.wires and "LAYER" in words and ("PLACED" in words or "FIXED" in words):
            key = "PLACED" if "PLACED" in words else "FIXED"
            at = words.index(key)
            x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            for index, word in enumerate(words):
                if word == "LAYER":
                    rect = point_list(words[index + 2:index + 12])[:4]
                    corners = [orient(x, y, rect[0], rect[1], orientation), orient(x, y, rect[2], rect[3], orientation)]
                    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                    self.wires("PIN " + name, True, words[index + 1], [min(xs), min(ys), max(xs), max(ys)], 0, None)

    def read_vias(self, words):
        shapes = []
        if "VIARULE" in words:
            get = lambda key, count: [float(w) for w in words[words.index(key) + 1:words.index(key) + 1 + count]] \
                if key in words else None
            cut = get("CUTSIZE", 2)
            spacing = get("CUTSPACING", 2)
            enclosure = get("ENCLOSURE", 4)
            rows, cols = (get("ROWCOL", 2) or [1, 1])
            origin = get("ORIGIN", 2) or [0, 0]
            offset = get("OFFSET", 4) or [0, 0, 0, 0]
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, (ex, ey), (ox, oy) in ((layers[0], enclosure[0:2], offset[0:2]),
                                              (layers[2], enclosure[2:4], offset[2:4])):
                cx, cy = origin[0] + ox, origin[1] + oy
                shapes.append((layer, [cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey]))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    shapes.append((words[index + 1], point_list(words[index + 2:index + 10])[:4]))
        self.vias[words[1]] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef["vias"]:
            return [(layer, [value * self.dbu for value in rect]) for layer, rect in self.lef["vias"][name]]
        raise Unreadable(f"{self.path}: via {name} is defined neither in the DEF nor in the LEF")

    def read_nets(self, words, special=False):
        name = words[1].replace("\\", "")
        pins = []
        at = 2
        while at + 2 < len(words) and words[at] == "(":
            pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at = words.index(")", at) + 1
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        self.nets[name] = (pins, use)
        if self.wires:
            self.read_routing(name, words, at, special)

    def read_specialnets(self, words):
        self.read_nets(words, special=True)

    def read_routing(self, net, words, at, special):
        layer = width = point = None
        count = len(words)
        while at < count:
            word = words[at]
            if word == ";":
                break
            if word == "+" and at + 1 < count:
                key = words[at + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer, point, at = words[at + 2], None, at + 3
                    if special:
                        width, at = float(words[at]), at + 1
                elif key in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                elif key == "RECT" and special:
                    rect = point_list(words[at + 3:at + 10])[:4]
                    self.wires(net, special, words[at + 2], rect, 0, None)
                    at += 10
                else:
                    at += 2
                    layer = None
            elif layer is None:
                at += 1
            elif word == "NEW":
                layer, point, at = words[at + 1], None, at + 2
                if special:
                    width, at = float(words[at]), at + 1
            elif word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = point[0] if values[0] == "*" else float(values[0])
                y = point[1] if values[1] == "*" else float(values[1])
                if point is not None and (x, y) != point:
                    half = (width if special else self.lef["widths"].get(layer, 0) * self.dbu) / 2
                    rect = [min(x, point[0]) - half, min(y, point[1]) - half, max(x, point[0]) + half, max(y, point[1]) + half]
                    self.wires(net, special, layer, rect, abs(x - point[0]) + abs(y - point[1]), None)
                point = (x, y)
                at = close + 1
            elif word == "RECT":
                deltas = point_list(words[at + 2:at + 6])
                rect = [point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3]]
                self.wires(net, special, layer, rect, 0, None)
                at += 7
            elif word == "VIRTUAL":
                point = (float(words[at + 2]), float(words[at + 3]))
                at += 5
            elif word in ("TAPER", "DO", "BY", "STEP") or re.fullmatch(r"-?\d+", word):
                at += 1
            elif word in ("TAPERRULE", "MASK", "STYLE"):
                at += 2
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and at > 0 and words[at - 1] not in (")",):
                at += 1
            else:
                shapes = self.via_shapes(word)
                for via_layer, rect in shapes:
                    self.wires(net, special, via_layer, [point[0] + rect[0], point[1] + rect[1],
                                                         point[0] + rect[2], point[1] + rect[3]], 0, word)
                others = [shape[0] for shape in shapes if shape[0].startswith("M") and shape[0] != layer]
                if others:
                    layer = others[0]
                at += 1

    def read_fills(self, words):
        if self.wires and words[1] == "LAYER":
            rect = point_list(words[words.index("RECT") + 1:])[:4]
            self.wires("FILL", True, words[2], rect, 0, None)

    def box(self, name):
        master, place = self.components[name]
        if place is None:
            raise Unreadable(f"{self.path}: {name} is not placed")
        if master not in self.lef["masters"]:
            raise Unreadable(f"{self.path}: no LEF for {master}")
        width, height = self.lef["masters"][master]["size"]
        if place[2] in ROTATED:
            width, height = height, width
        return [place[0], place[1], place[0] + width * self.dbu, place[1] + height * self.dbu]


def clock_ports(level):
    text = Path("constraints", f"{level}.sdc").read_text()
    ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([\w\s]+?)\}?\]", text)
    if not ports:
        raise Unreadable(f"constraints/{level}.sdc creates no clock on a port")
    return sorted({port for group in ports for port in group.split()})


# CLOCK SLEW
def check_clock_slew(arguments):
    report = Report("clock slew")
    for path in arguments.reports:
        pins = 0
        worst = (0.0, "")
        over = []
        header = footer = None
        unread = []
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            report.check(False, f"{path}: {error.strerror}")
            continue
        for line in lines:
            if match := re.fullmatch(r"clock slew: level (\S+) mode (\S+) corner (\S+) parasitics (\S+)", line):
                header = match.groups()
            elif match := re.fullmatch(r"pin (\S+) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)", line):
                pins += 1
                slew = max(float(match.group(3)), float(match.group(4)))
                worst = max(worst, (slew, match.group(1)))
                if slew > arguments.limit:
                    over.append((slew, match.group(1)))
            elif match := re.fullmatch(r"clock slew: (\d+) pins", line):
                footer = int(match.group(1))
            elif line.strip():
                unread.append(line)
        name = " ".join(header[1:3]) if header else path
        report.check(header is not None and footer == pins and pins > 0 and not unread,
                     f"{name}: report complete, {pins} clock pins read ({len(unread)} lines not read{': ' + unread[0] if unread else ''})")
        if header and header[3] != "spef":
            report.check(False, f"{name}: parasitics {header[3]}, not extracted from the layout")
        over.sort(reverse=True)
        report.check(pins > 0 and not over, f"{name}: worst clock slew {worst[0]:.1f} ps at {worst[1] or '-'}, "
                     f"limit {arguments.limit:g} ps, {len(over)} pins over" + "".join(f"\n      {slew:.1f} {pin}" for slew, pin in over[:10]))
    return report.close()


# TRUNK LAYERS
def check_trunks(arguments):
    report = Report(f"clock trunk layers: {arguments.level}")
    lef = platform_lef(arguments.lef)
    allowed = TRUNK_LAYERS[arguments.level]
    routing = {}

    def record(net, special, layer, rect, length, via):
        if special or via or not length:
            return
        entry = routing.setdefault(net, {})
        total, longest = entry.get(layer, (0.0, 0.0))
        entry[layer] = (total + length, max(longest, length))

    layout = Layout(arguments.def_file, lef, ("COMPONENTS", "PINS", "NETS"), wires=record)
    net_of = {}
    for net, (pins, use) in layout.nets.items():
        for pin in pins:
            net_of[pin] = net
    masters = lef["masters"]

    # CLOCK NETWORK
    sources = arguments.clock or clock_ports(arguments.level)
    missing = [port for port in sources if ("PIN", port) not in net_of]
    report.check(not missing, f"clock ports {', '.join(sources)} found in the layout (missing: {missing})")
    queue = [net_of[("PIN", port)] for port in sources if ("PIN", port) in net_of]
    kinds = {}
    while queue:
        net = queue.pop()
        if net in kinds:
            continue
        loads = sinks = 0
        for inst, pin in layout.nets[net][0]:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, (None,))[0]
            if master not in masters:
                raise Unreadable(f"{arguments.def_file}: {inst} on clock net {net} has no LEF master")
            if masters[master]["pins"].get(pin) != "INPUT":
                continue
            loads += 1
            if masters[master]["class"].startswith("BLOCK") or SEQUENTIAL.match(master):
                sinks += 1
                continue
            for output, direction in masters[master]["pins"].items():
                if direction == "OUTPUT" and (inst, output) in net_of:
                    queue.append(net_of[(inst, output)])
        from_port = any(inst == "PIN" and pin in sources for inst, pin in layout.nets[net][0])
        kinds[net] = "trunk" if from_port or (loads and not sinks) else "leaf"

    # LAYERS
    trunks = sorted(net for net, kind in kinds.items() if kind == "trunk")
    report.info(f"{len(kinds)} clock nets, {len(trunks)} above the last buffer level")
    unrouted = [net for net in trunks if net not in routing]
    report.check(not unrouted, f"every trunk net has wires ({len(unrouted)} without: {unrouted[:4]})")
    totals = {}
    wrong = []
    for net in trunks:
        for layer, (total, longest) in routing.get(net, {}).items():
            totals[layer] = totals.get(layer, 0.0) + total
            if layer not in allowed and longest > ACCESS_UM * layout.dbu:
                wrong.append((longest / layout.dbu, net, layer))
    wrong.sort(reverse=True)
    report.info("trunk wire length by layer: " + ", ".join(f"{layer} {length / layout.dbu:.1f} um" for layer, length in sorted(totals.items())))
    report.check(trunks and not wrong, f"trunk nets on {'-'.join(allowed)}, other layers only for pin access up to {ACCESS_UM:g} um "
                 f"({len(wrong)} wires longer)" + "".join(f"\n      {net} {layer} {length:.2f} um" for length, net, layer in wrong[:10]))
    return report.close()


# VT SHARE
def vt_counts(path, lef):
    counts = {"L": 0, "R": 0, "SL": 0}
    blocks = {}
    unread = []
    if str(path).endswith(".def"):
        masters = [master for master, place in Layout(path, lef).components.values()]
    else:
        if not Path(path).is_file():
            raise Unreadable(f"no netlist at {path}")
        masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", Path(path).read_text(), re.M)
        masters = [master for master in masters if master not in ("module", "input", "output", "wire", "assign")]
    for master in masters:
        if PHYSICAL.match(master):
            continue
        if lef["masters"].get(master, {}).get("class", "").startswith("BLOCK"):
            blocks[master] = blocks.get(master, 0) + 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            unread.append(master)
    return counts, blocks, unread


def check_vt(arguments):
    report = Report("SLVT share (taps, fill and decap cells and macros left out)")
    lef = platform_lef(arguments.lef)
    levels = {}
    for level, path in (("mud_node", arguments.node), ("mud_top", arguments.top)):
        counts, blocks, unread = vt_counts(path, lef)
        levels[level] = counts
        total = sum(counts.values())
        share = counts["SL"] / total if total else 1.0
        report.check(not unread, f"{level}: every cell has a threshold flavour ({len(unread)} without: {sorted(set(unread))[:4]})")
        report.check(total and share <= SLVT_SHARE, f"{level}: {counts['SL']} SLVT of {total} cells, {100 * share:.1f}% "
                     f"(LVT {counts['L']}, RVT {counts['R']}; macros {blocks})")
        if level == "mud_top":
            report.check(blocks.get("mud_node") == NODE_COPIES, f"the top holds {blocks.get('mud_node', 0)} nodes ({NODE_COPIES})")
    slvt = NODE_COPIES * levels["mud_node"]["SL"] + levels["mud_top"]["SL"]
    total = NODE_COPIES * sum(levels["mud_node"].values()) + sum(levels["mud_top"].values())
    report.check(total and slvt / total <= SLVT_SHARE, f"chip: {slvt} SLVT of {total} cells, {100 * slvt / max(total, 1):.1f}% (four nodes and the top)")
    return report.close()


# KEEP-OUT
def check_keepout(arguments):
    report = Report("top keep-out")
    lef = platform_lef(arguments.lef)
    inside = []
    shapes = [0]

    def overlaps(rect):
        return rect[0] < region[2] and rect[2] > region[0] and rect[1] < region[3] and rect[3] > region[1]

    def record(net, special, layer, rect, length, via):
        if layer in KEEPOUT_LAYERS:
            shapes[0] += 1
            if overlaps(rect):
                inside.append((net, layer, via or "wire", rect))

    dbu, die = header(arguments.def_file)
    region = [die[2] - KEEPOUT_UM * dbu, die[3] - KEEPOUT_UM * dbu, die[2], die[3]]
    layout = Layout(arguments.def_file, lef, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS"), wires=record)

    cells = [name for name in layout.components if overlaps(layout.box(name))]
    report.check(not cells, f"no cell in the {KEEPOUT_UM:g} x {KEEPOUT_UM:g} um keep-out at the north-east corner "
                 f"({len(cells)} cells: {cells[:4]})")
    report.check(shapes[0] > 0, f"{shapes[0]} wires, vias and pin shapes read on M1-M7")
    report.check(not inside, f"no M1-M7 shape in the keep-out ({len(inside)} shapes)"
                 + "".join(f"\n      {net} {layer} {kind} {[round(value / dbu, 3) for value in rect]}"
                           for net, layer, kind, rect in inside[:10]))
    return report.close()


# FLAT TIMING
def check_flat_slack(arguments):
    report = Report("flat timing of the chip")
    for path in arguments.reports:
        try:
            text = Path(path).read_text()
        except OSError as error:
            report.check(False, f"{path}: {error.strerror}")
            continue
        header = re.search(r"^flat timing: mode (\S+) corner (\S+)$", text, re.M)
        name = " ".join(header.groups()) if header else path
        finished = re.search(r"^flat timing: end$", text, re.M)
        report.check(bool(header and finished), f"{name}: report complete")
        unannotated = re.findall(r"(\d+) nets have no parasitics", text)
        report.check(not unannotated, f"{name}: every net has parasitics ({', '.join(unannotated) or 'none'} without)")
        for check, key in (("setup", "max"), ("hold", "min")):
            found = re.findall(rf"^worst slack {key} (\S+)$", text, re.M)
            number = len(found) == 1 and re.fullmatch(r"-?\d+(\.\d+)?", found[0])
            slack = float(found[0]) if number else None
            report.check(slack is not None and slack >= 0,
                         f"{name}: {check} worst slack {found[0] if found else 'not found'} ps")
    return report.close()


# SCAN CHAINS
class Netlist:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|\d+|[(){},;.=:]|\S")

    def __init__(self, paths):
        """Modules of structural Verilog as written by the layout tools."""
        self.modules = {}
        for path in paths:
            if not Path(path).is_file():
                raise Unreadable(f"no netlist at {path}")
            tokens = self.TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S))
            at = 0
            while at < len(tokens):
                if tokens[at] == "module":
                    at = self.read_module(tokens, at)
                else:
                    at += 1

    def read_module(self, tokens, at):
        name = tokens[at + 1]
        module = {"ports": {}, "instances": [], "aliases": []}
        self.modules[name] = module
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            end = tokens.index(";", at)
            words = tokens[at:end]
            at = end + 1
            if words[0] in ("input", "output", "inout"):
                width = (0, 0)
                names = words[1:]
                if names and names[0].startswith("["):
                    width = tuple(int(value) for value in names[0][1:-1].split(":"))
                    names = names[1:]
                for port in names:
                    if port != ",":
                        module["ports"][port] = (words[0], width)
            elif words[0] == "assign":
                module["aliases"].append((words[1], words[3:]))
            elif words[0] in ("wire", "supply0", "supply1"):
                continue
            else:
                instance = {"master": words[0], "name": words[1].lstrip("\\"), "pins": {}}
                index = 3
                while index < len(words):
                    if words[index] == ".":
                        pin = words[index + 1]
                        close, depth = index + 3, 1
                        while depth:
                            depth += {"(": 1, ")": -1}.get(words[close], 0)
                            close += 1
                        instance["pins"][pin] = [word.lstrip("\\") for word in words[index + 3:close - 1] if word not in "{},"]
                        index = close
                    else:
                        index += 1
                module["instances"].append(instance)
        return at + 1

    def drivers(self, name, directions):
        """Each net's driver, and the nets that assignments join."""
        module = self.modules[name]
        alias = {}
        for left, right in module["aliases"]:
            if len(right) == 1:
                alias[left.lstrip("\\")] = right[0].lstrip("\\")
        driven = {}
        for instance in module["instances"]:
            if instance["master"] in self.modules:
                ports = self.modules[instance["master"]]["ports"]
            else:
                ports = {pin: (directions.get(instance["master"], {}).get(pin, "").lower(), (0, 0)) for pin in instance["pins"]}
            for pin, nets in instance["pins"].items():
                direction, (high, low) = ports.get(pin, ("", (0, 0)))
                if direction != "output" or len(nets) != abs(high - low) + 1:
                    continue
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{max(high, low) - offset}]" if len(nets) > 1 or high != low else pin
                    driven[net] = (instance, bit)
        return driven, alias


def input_net(instance, pin, netlist):
    """The net on one pin of an instance, a bus pin written as name[bit]."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match and match.group(1) in instance["pins"]:
        high, low = netlist.modules[instance["master"]]["ports"][match.group(1)][1]
        nets = instance["pins"][match.group(1)]
        return nets[max(high, low) - int(match.group(2))] if len(nets) == abs(high - low) + 1 else None
    return (instance["pins"].get(pin) or [None])[0]


def trace_chain(netlist, module, connections, chain, lengths):
    """Scan flops from scan_in[chain] to scan_out[chain], and the inversions along the way."""
    driven, alias = connections
    net = f"scan_out[{chain}]"
    length = parity = 0
    seen = set()
    while True:
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        if net == f"scan_in[{chain}]":
            return length, parity
        if net not in driven or net in seen:
            raise Unreadable(f"{module}: chain {chain} breaks at net {net} after {length} flops from its end")
        seen.add(net)
        instance, pin = driven[net]
        master = instance["master"]
        if SCAN_FLOP.match(master) and pin == "QN":
            length, parity, net = length + 1, parity ^ 1, input_net(instance, "SI", netlist)
        elif BUFFER.match(master):
            net = input_net(instance, "A", netlist)
        elif INVERTER.match(master):
            parity, net = parity ^ 1, input_net(instance, "A", netlist)
        elif master in lengths and pin == f"scan_out[{chain}]":
            inner_length, inner_parity = lengths[master][chain]
            length, parity, net = length + inner_length, parity ^ inner_parity, input_net(instance, f"scan_in[{chain}]", netlist)
        else:
            raise Unreadable(f"{module}: chain {chain} reaches {master} {instance['name']}/{pin}")


def check_scan_chains(arguments):
    report = Report(f"scan chains: {arguments.level}")
    lef = platform_lef()
    directions = {name: master["pins"] for name, master in lef["masters"].items()}
    netlist = Netlist(arguments.netlists)
    lengths = {}
    for module, chains in (("mud_node", 16), ("mud_top", 20)):
        if module not in netlist.modules or (module == "mud_top" and arguments.level == "mud_node"):
            continue
        lengths[module] = {}
        connections = netlist.drivers(module, directions)
        for chain in range(chains):
            try:
                lengths[module][chain] = trace_chain(netlist, module, connections, chain, lengths)
            except Unreadable as error:
                report.check(False, str(error))
    chains = lengths.get(arguments.level, {})
    report.check(len(chains) == (16 if arguments.level == "mud_node" else 20), f"{len(chains)} chains traced")
    report.info(", ".join(f"{chain}: {length}{' inverted' if parity else ''}" for chain, (length, parity) in sorted(chains.items())))
    Path(arguments.out).unlink(missing_ok=True)
    if report.failures:
        return report.close()
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(f"// chain length * 2 + inversion, written by scripts/check_layout.py for {arguments.level}\n")
        for chain, (length, parity) in sorted(chains.items()):
            out.write(f"{2 * length + parity:08x}\n")
    return report.close()


# SIMULATION MODELS
def write_scan_models(arguments):
    """Cell models for the scan shift simulation, made from the kit's typical Liberty by Yosys."""
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    libraries = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    libraries = [path for path in libraries if re.search(r"_(AO|OA|INVBUF|SIMPLE|SEQ)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib", path.name)]
    if len(libraries) != 15:
        raise Unreadable(f"expected 15 typical Liberty files, found {len(libraries)}")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries) + f"write_verilog -noattr {out}.cells"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if run.returncode:
        raise Unreadable("yosys could not read the Liberty files:\n" + run.stderr[-2000:])
    text = Path(f"{out}.cells").read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # Liberty describes the clock gates by a state table, which Yosys leaves out; they get a latch model here.
    gates = []
    for path in libraries:
        opener = __import__("gzip").open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", library.read())
    for gate in sorted(set(gates)):
        text = re.sub(rf"^module {gate}\(.*?^endmodule\n", "", text, flags=re.S | re.M)
        text += (f"module {gate}(input CLK, input ENA, input SE, output GCLK);\n  reg enable;\n"
                 f"  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable <= ENA | SE;\n"
                 f"  assign GCLK = CLK & enable;\nendmodule\n")
    lef = platform_lef()
    for name, master in sorted(lef["masters"].items()):
        if name not in defined and PHYSICAL.match(name):
            text += f"module {name}();\nendmodule\n"
    out.write_text("`timescale 1ns / 1ps\n" + text)
    Path(f"{out}.cells").unlink()
    print(f"{out}: {len(re.findall(r'^module ', text, re.M))} cell models, {len(set(gates))} clock gates")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("clock-slew", help="clock tree slew reports against the limit")
    command.add_argument("reports", nargs="+")
    command.add_argument("--limit", type=float, default=CLOCK_SLEW_PS)
    command.set_defaults(run=check_clock_slew)

    command = commands.add_parser("trunks", help="layers of the clock nets above the last buffer level")
    command.add_argument("level", choices=sorted(TRUNK_LAYERS))
    command.add_argument("def_file")
    command.add_argument("--lef", action="append", default=[])
    command.add_argument("--clock", action="append", help="clock port, in place of those of the level's constraints")
    command.set_defaults(run=check_trunks)

    command = commands.add_parser("vt", help="SLVT share of each level and of the chip")
    command.add_argument("--node", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--lef", action="append", default=[])
    command.set_defaults(run=check_vt)

    command = commands.add_parser("keepout", help="cells and shapes in the top's corner keep-out")
    command.add_argument("def_file")
    command.add_argument("--lef", action="append", default=[])
    command.set_defaults(run=check_keepout)

    command = commands.add_parser("flat-slack", help="slack of the flat timing reports")
    command.add_argument("reports", nargs="+")
    command.set_defaults(run=check_flat_slack)

    command = commands.add_parser("scan-chains", help="length and inversion of each chain, for the shift simulation")
    command.add_argument("level", choices=sorted(TRUNK_LAYERS))
    command.add_argument("netlists", nargs="+")
    command.add_argument("--out", required=True)
    command.set_defaults(run=check_scan_chains)

    command = commands.add_parser("scan-models", help="cell models for the shift simulation")
    command.add_argument("out")
    command.set_defaults(run=write_scan_models)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (Unreadable, OSError, IndexError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
