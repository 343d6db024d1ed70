#!/usr/bin/env python3
"""Floorplan and scan check of one level."""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl/common/ralu_pkg.sv"

# levels
PARTITIONS = ("ralu_slicer", "ralu_lane")
LEVELS = PARTITIONS + ("ralu_top",)
LANES = 4

# targets
STARTING_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
KEEPOUT_SIZE = 45.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_LIMIT = 2500
# Spare cells, as a share of the other standard cells, and the kinds of the small groups in the SRAM pin channels
SPARE_SHARE = (1.0, 2.0)
CHANNEL_KINDS = {"tie", "inv", "buf", "nand2", "nor2"}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)")
# tolerances, in um and as a share of an edge
EDGE_TOLERANCE = 0.5
CLOCK_PIN_TOLERANCE = 0.10

TOP_LAYER = {"ralu_slicer": "M6", "ralu_lane": "M6", "ralu_top": "M7"}
TOP_SUPPLY_LAYER = {"ralu_slicer": "M6", "ralu_lane": "M6", "ralu_top": "M9"}
SCAN_CHAINS = {"ralu_slicer": "SCAN_CHAINS_SLICER", "ralu_lane": "SCAN_CHAINS_LANE", "ralu_top": "SCAN_CHAINS_TOP"}
UPRIGHT = {"N", "S", "FN", "FS"}

# Orientation of a point relative to an origin, as DEF defines it
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
# Where a master's edge ends up
EDGE_TURN = {
    "N": {}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
    "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"},
}
EDGE_NAMES = {"W": "west", "E": "east", "N": "north", "S": "south"}


class CannotCheck(Exception):
    pass


class Report:
    """Counts the results. A miss that the open items list is open, not failed."""

    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.used = set()
        self.failed = 0
        self.passed = 0
        self.open = 0

    def listed(self, name):
        for key, reason in self.rows.items():
            if re.fullmatch(".*".join(map(re.escape, key.split("*"))), f"floorplan/{self.level}/{name}"):
                self.used.add(key)
                return reason
        return None

    def result(self, name, good, text):
        reason = None if good else self.listed(name)
        if good:
            self.passed += 1
            state = "PASS"
        elif reason:
            self.open += 1
            state = "OPEN"
        else:
            self.failed += 1
            state = "FAIL"
        print(f"  {state:<4}  {name:<22} {text}" + (f" [open: {reason}]" if reason else ""), flush=True)

    def unused(self):
        """Rows of this level under which nothing failed."""
        return sorted(key for key in self.rows if key.startswith(f"floorplan/{self.level}/") and key not in self.used)

    def skip(self, name, text):
        print(f"  n/a   {name:<22} {text}", flush=True)


# Rectangles are (x0, y0, x1, y1) in um
def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def show(rect):
    return "(" + ", ".join(f"{value:.2f}" for value in rect) + ")"


# LEF: masters, their pins and the routing layers
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def physical(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP") or self.kind.startswith("ENDCAP") or \
            re.match(r"(DECAP|FILLER|TAPCELL)", self.name) is not None

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "INPUT"]


def read_lef(paths):
    masters, layers = {}, []
    for path in paths:
        text = read_text(path)
        master, pin, layer, section = None, None, None, None
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if not words:
                continue
            head = words[0]
            if master is None:
                if head == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                elif head == "LAYER" and len(words) == 2 and section is None:
                    section = words[1]
                elif section is not None and head == "TYPE" and words[1:] == ["ROUTING"]:
                    layers.append(section)
                elif section is not None and head == "END" and words[1:] == [section]:
                    section = None
                continue
            if pin is not None:
                if head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if len(numbers) != 4:
                        raise CannotCheck(f"{path}:{number}: unreadable pin shape: {raw.strip()}")
                    pin["rects"].append((layer, tuple(numbers)))
                elif head == "END" and words[1:] == [pin["name"]]:
                    pin = None
                continue
            if head == "CLASS":
                master.kind = " ".join(words[1:])
            elif head == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CannotCheck(f"{path}:{number}: unreadable size: {raw.strip()}")
                master.width, master.height = float(words[1]), float(words[3])
            elif head == "PIN":
                pin = master.pins[words[1]] = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
            elif head == "END" and words[1:] == [master.name]:
                master = None
    return masters, layers


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error.strerror}") from None


# DEF: outline, rows, components, pins, blockages and wiring
class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.wires = []
        self.nets = {}
        self.connections = {}
        self.complete = False


TOKEN = re.compile(r'"[^"]*"|\S+')
SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
                    "PINPROPERTIES", "SLOTS", "EXTENSION"}


def statements(path):
    """(line, words) of each statement, split at the semicolons."""
    words, start = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line.split("#", 1)[0] if "#" in line and '"' not in line else line):
                if start is None:
                    start = number
                if token == ";":
                    yield start, words
                    words, start = [], None
                elif token.endswith(";") and not token.startswith('"'):
                    words.append(token[:-1])
                    yield start, words
                    words, start = [], None
                else:
                    words.append(token)
                    # END of a section or of the design has no semicolon
                    if len(words) == 2 and words[0] == "END":
                        yield start, words
                        words, start = [], None
    if words:
        raise CannotCheck(f"{path}:{start}: statement without its semicolon")


def read_def(path):
    design = Design(path)
    section = None
    try:
        stream = statements(path)
        for number, words in stream:
            if not words:
                continue
            where = f"{path}:{number}"
            head = words[0]
            if section is None:
                if head in SKIPPED:
                    continue
                if head == "END" and words[1:] == ["DESIGN"]:
                    design.complete = True
                    break
                if head in SKIPPED_SECTIONS:
                    section = "skip " + head
                elif head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    points = coordinates(words[1:], design, where)
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append(read_row(words, design, where))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = head
                else:
                    raise CannotCheck(f"{where}: unknown statement {head}")
                continue
            if section.startswith("skip "):
                if head == "END" and words[1:] == [section[5:]]:
                    section = None
                continue
            if head == "END" and words[1:] == [section]:
                section = None
            elif head != "-":
                raise CannotCheck(f"{where}: unreadable line in {section}: {' '.join(words[:6])}")
            elif section == "COMPONENTS":
                read_component(words, design, where)
            elif section == "PINS":
                read_pin(words, design, where)
            elif section == "BLOCKAGES":
                read_blockage(words, design, where)
            elif section == "SPECIALNETS":
                design.special += read_wiring(words, design, where, special=True)
            elif section == "NETS":
                read_net(words, design, where)
    except (IndexError, ValueError) as error:
        raise CannotCheck(f"{path}: unreadable DEF ({error})") from None
    if section is not None or not design.complete:
        raise CannotCheck(f"{path}: ends inside {section or 'the design'}, with no END DESIGN")
    if design.units is None or design.die is None:
        raise CannotCheck(f"{path}: no UNITS or DIEAREA")
    return design


def scaled(word, design):
    return float(word) / design.units


def coordinates(words, design, where):
    """The points of ( x y ) groups; * repeats the previous value."""
    points, at, previous = [], 0, (0.0, 0.0)
    while at < len(words):
        if words[at] != "(":
            at += 1
            continue
        x = previous[0] if words[at + 1] == "*" else scaled(words[at + 1], design)
        y = previous[1] if words[at + 2] == "*" else scaled(words[at + 2], design)
        if words[at + 3] not in (")",) and words[at + 4] != ")":
            raise CannotCheck(f"{where}: unreadable point")
        previous = (x, y)
        points.append(previous)
        at += 4 if words[at + 3] == ")" else 5
    return points


def read_row(words, design, where):
    x, y = scaled(words[3], design), scaled(words[4], design)
    count_x = int(words[words.index("DO") + 1])
    count_y = int(words[words.index("BY") + 1])
    step = words.index("STEP") if "STEP" in words else None
    step_x = scaled(words[step + 1], design) if step else 0.0
    step_y = scaled(words[step + 2], design) if step else 0.0
    return {"site": words[2], "x": x, "y": y, "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y}


def read_component(words, design, where):
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, None
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
            status = word
            x, y = scaled(words[at + 2], design), scaled(words[at + 3], design)
            orient = words[at + 5]
        elif word == "UNPLACED" and words[at - 1] == "+":
            status = word
    design.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_pin(words, design, where):
    name = words[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "placed": None, "orient": "N", "layer": None}
    ports = []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "NET":
            pin["net"] = words[at + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "PORT":
            ports.append({"shapes": [], "placed": None, "orient": "N"})
        elif word == "LAYER":
            layer = words[at + 1]
            opening = words.index("(", at)
            closing = words.index(")", words.index(")", opening) + 1)
            corners = coordinates(words[opening:closing + 1], design, where)
            if len(corners) != 2:
                raise CannotCheck(f"{where}: pin {name} has an unreadable shape")
            target = ports[-1] if ports else pin
            target["shapes"].append((layer, (corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
            at = closing
        elif word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
            target = ports[-1] if ports else pin
            target["placed"] = (scaled(words[at + 2], design), scaled(words[at + 3], design))
            target["orient"] = words[at + 5]
            at += 5
        at += 1
    shapes = []
    for port in ports or [pin]:
        if port["placed"] is None:
            continue
        px, py = port["placed"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            ax, ay = TURN[port["orient"]](x0, y0)
            bx, by = TURN[port["orient"]](x1, y1)
            shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    pin["boxes"] = shapes
    design.pins[name] = pin


def read_blockage(words, design, where):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    soft = "SOFT" in words or "PARTIAL" in words
    points = coordinates(words, design, where)
    if "RECT" in words:
        for first, second in zip(points[0::2], points[1::2]):
            rect = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
            design.blockages.append({"kind": kind, "layer": layer, "soft": soft, "rect": rect})
    elif "POLYGON" in words:
        xs, ys = [x for x, _ in points], [y for _, y in points]
        design.blockages.append({"kind": kind, "layer": layer, "soft": soft, "rect": (min(xs), min(ys), max(xs), max(ys))})
    else:
        raise CannotCheck(f"{where}: unreadable blockage")


def read_wiring(words, design, where, special=False):
    """(layer, rect) of every wire segment, via and shape of a net."""
    found = []
    at = 0
    layer, width = None, 0.0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and (word == "NEW" or words[at - 1] == "+"):
            layer = words[at + 1]
            at += 2
            if special and at < len(words) and re.fullmatch(r"-?\d+", words[at]):
                width = scaled(words[at], design)
                at += 1
            else:
                width = 0.0
            previous = None
            while at < len(words) and words[at] not in ("NEW", "-"):
                if words[at] == "+":
                    if words[at + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    at += 3
                elif words[at] == "(":
                    end = words.index(")", at)
                    values = words[at + 1:end]
                    x = previous[0] if values[0] == "*" else scaled(values[0], design)
                    y = previous[1] if values[1] == "*" else scaled(values[1], design)
                    if previous is not None:
                        # Supply segments end at their points and widen across their direction alone
                        across_x = width / 2 if previous[0] == x else 0.0
                        across_y = width / 2 if previous[1] == y else 0.0
                        found.append((layer, (min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                                              max(previous[0], x) + across_x, max(previous[1], y) + across_y)))
                    else:
                        found.append((layer, (x, y, x, y)))
                    previous = (x, y)
                    at = end + 1
                elif words[at] == "MASK":
                    at += 2
                elif words[at] == "RECT":
                    corners = coordinates(words[at + 1:at + 11], design, where)
                    if previous is None or len(corners) < 2:
                        raise CannotCheck(f"{where}: unreadable RECT in a wire")
                    found.append((layer, (previous[0] + corners[0][0], previous[1] + corners[0][1],
                                          previous[0] + corners[1][0], previous[1] + corners[1][1])))
                    at = words.index(")", words.index(")", at) + 1) + 1
                else:
                    # A via at the last point: it touches its own layers, which the name gives where it can
                    if previous is not None:
                        for via_layer in re.findall(r"M\d+", words[at]):
                            found.append((via_layer, (previous[0], previous[1], previous[0], previous[1])))
                    at += 1
            continue
        if special and word in ("RECT", "POLYGON") and words[at - 1] == "+":
            shape_layer = words[at + 1]
            corners = []
            at += 2
            while at < len(words) and words[at] == "(":
                end = words.index(")", at)
                corners.append((scaled(words[at + 1], design), scaled(words[at + 2], design)))
                at = end + 1
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            found.append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        at += 1
    return found


def read_members(words, design):
    """The (instance, pin) pairs of a net statement, noted in the design; returns where its wiring starts."""
    name = words[1]
    members = []
    at = 2
    while at < len(words) and words[at] == "(":
        end = words.index(")", at)
        owner, pin = words[at + 1], words[at + 2]
        members.append((owner, pin))
        at = end + 1
    design.nets[name] = members
    for owner, pin in members:
        design.connections[owner, pin] = name
    return at


def read_net(words, design, where):
    at = read_members(words, design)
    design.wires += [(layer, rect, words[1]) for layer, rect in read_wiring(words[at:], design, where)]


# Geometry of the level
def component_box(component, masters, design):
    master = masters.get(component["master"])
    if master is None:
        raise CannotCheck(f"{design.path}: no LEF gives the master {component['master']}")
    if component["status"] in (None, "UNPLACED"):
        return None
    width, height = (master.width, master.height) if component["orient"] in UPRIGHT else (master.height, master.width)
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_rect(design, masters):
    """The core: the rows' outline, with the row height from the site of the cells."""
    height = None
    for master in masters.values():
        if master.kind == "CORE" and master.height:
            height = master.height if height is None else min(height, master.height)
    if height is None:
        raise CannotCheck("no core cell in the LEFs gives the row height")
    boxes = []
    for row in design.rows:
        width = row["step_x"] * row["count_x"] if row["step_x"] else 0.0
        top = row["y"] + (row["step_y"] * (row["count_y"] - 1) if row["step_y"] else 0.0) + height
        boxes.append((row["x"], row["y"], row["x"] + width, top))
    if not boxes:
        raise CannotCheck(f"{design.path}: no rows, so the core is unknown")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_edge(pin, die):
    """The die edge that a pin sits on, or None."""
    if not pin["boxes"]:
        return None
    x0 = min(box[0] for _, box in pin["boxes"])
    y0 = min(box[1] for _, box in pin["boxes"])
    x1 = max(box[2] for _, box in pin["boxes"])
    y1 = max(box[3] for _, box in pin["boxes"])
    gaps = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE else None


def pin_center(pin):
    xs = [value for _, box in pin["boxes"] for value in (box[0], box[2])]
    ys = [value for _, box in pin["boxes"] for value in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def master_pin_edge(master):
    """The edge of a macro that holds all its signal pins, or None."""
    boxes = [rect for pin in master.pins.values() if pin["use"] not in ("POWER", "GROUND") for _, rect in pin["rects"]]
    if not boxes:
        return None
    for edge, test in (("W", lambda box: box[0] <= EDGE_TOLERANCE), ("E", lambda box: box[2] >= master.width - EDGE_TOLERANCE),
                       ("S", lambda box: box[1] <= EDGE_TOLERANCE), ("N", lambda box: box[3] >= master.height - EDGE_TOLERANCE)):
        if all(test(box) for box in boxes):
            return edge
    return None


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else None


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


# Pin sides, from the floorplan plan. A rule gives the edge, or the edge and the middle.
def side_rules(level):
    """{pattern or function: edge} in the level's own (R0) frame."""
    if level == "ralu_top":
        return [
            ("ig_*", "W", "ingress on the west edge"),
            ("eg_*", "E", "egress on the east edge"),
            ("apb_*", "N", "APB on the north edge"),
            ("clk", "N middle", "clock root at the middle of the north edge"),
        ]
    if level == "ralu_lane":
        return [
            ("dec_*", "W north", "inputs on the west edge, at the north end"),
            ("iss_*", "W north", "inputs on the west edge, at the north end"),
            ("res_*", "E north", "outputs on the east edge, at the north end"),
            ("clk", "S middle", "clock port at the middle of the edge that faces the middle channel"),
        ]

    def lane_of(name, width):
        index = bit(name)
        return None if index is None else index // width

    def by_lane(name):
        widths = {"dec_valid": 1, "dec_slot": 7, "dec_data": 256, "iss_valid": 1, "iss_slot": 7, "iss_row": 8, "iss_op": 2,
                  "iss_int": 1, "iss_first": 1, "iss_last": 1}
        lane = lane_of(name, widths.get(base(name), 0) or 1) if base(name) in widths else None
        return {0: "E", 1: "N", 2: "E", 3: "S"}.get(lane)

    return [
        ("ig_*", "W", "ingress on the west edge"),
        (by_lane, None, "LANE0 and LANE2 slices east, LANE1 north, LANE3 south"),
        ("iss_eg_*", "E", "egress sideband east, towards the top's result path"),
        ("sts_*", "E", "status east, towards the top's registers"),
        ("crd_*", "E", "credits from the top on the east edge"),
        ("csr_*", "E", "commands from the top on the east edge"),
        ("clk", "E middle", "clock port at the middle of the edge that faces the middle channel"),
    ]


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))) + r"(\[\d+\])?", name) is not None


# Checks
def check_settings(report, level, settings):
    print("settings", flush=True)
    wanted = TOP_LAYER[level]
    given = settings.get("MAX_ROUTING_LAYER")
    report.result("setting/top_layer", given == wanted, f"MAX_ROUTING_LAYER = {given or 'unset'} (the level routes up to {wanted})")
    if level in PARTITIONS:
        given = settings.get("CORE_UTILIZATION")
        good = given is not None and re.fullmatch(r"[\d.]+", given) and float(given) == STARTING_UTILIZATION
        report.result("setting/utilization", bool(good), f"CORE_UTILIZATION = {given or 'unset'} (starting utilization {STARTING_UTILIZATION:g}%)")
    else:
        report.skip("setting/utilization", "the top has no starting utilization")


def check_utilization(report, level, design, masters):
    print(f"utilization ({design.path})", flush=True)
    core = core_rect(design, masters)
    logic = [masters[one["master"]] for one in design.components.values() if not masters[one["master"]].physical]
    cells = sum(master.width * master.height for master in logic if not master.block)
    macros = sum(master.width * master.height for master in logic if master.block)
    percent = 100.0 * (cells + macros) / area(core)
    text = (f"{percent:.2f}% of the core {show(core)}: cells {cells:.0f} um2 and macros {macros:.0f} um2 in {area(core):.0f} um2, "
            "before the spares")
    if level in PARTITIONS:
        good = abs(percent - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE
        report.result("utilization", good, f"{text} (target {STARTING_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g})")
    else:
        report.skip("utilization", f"{text}; the top has no target")


def check_pins(report, level, design):
    print("pin sides", flush=True)
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    ports = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in ports.items() if not pin["boxes"])
    report.result("pins/placed", not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} signal pins placed"
                  + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    claimed = set()
    for pattern, rule, why in side_rules(level):
        if callable(pattern):
            named = {name: pattern(name) for name in ports if name not in claimed and pattern(name)}
        else:
            named = {name: rule for name in ports if name not in claimed and matches(pattern, name)}
        label = pattern if isinstance(pattern, str) else "lane slices"
        if not named:
            report.result(f"pins/{label}", False, f"no pin matches ({why})")
            continue
        claimed |= named.keys()
        wrong = []
        for name, wanted in named.items():
            pin = ports[name]
            if not pin["boxes"]:
                wrong.append(f"{name} unplaced")
                continue
            edge, *place = wanted.split()
            found = pin_edge(pin, die)
            x, y = pin_center(pin)
            if found != edge:
                wrong.append(f"{name} on {EDGE_NAMES.get(found, 'no edge')}")
            elif place == ["middle"]:
                along, middle, length = (x, (die[0] + die[2]) / 2, width) if edge in "NS" else (y, (die[1] + die[3]) / 2, height)
                if abs(along - middle) > CLOCK_PIN_TOLERANCE * length:
                    wrong.append(f"{name} {abs(along - middle):.1f} um from the middle")
            elif place == ["north"] and y < (die[1] + die[3]) / 2:
                wrong.append(f"{name} in the south half")
        report.result(f"pins/{label}", not wrong, f"{len(named)} pins, {why}" + (f"; {len(wrong)} wrong: {', '.join(wrong[:4])}" if wrong else ""))
    free = sorted({base(name) for name in ports if name not in claimed})
    report.skip("pins/free", f"no side rule for {', '.join(free)}" if free else "every pin has a rule")


def check_macros(report, level, design, masters, settings):
    print("macros", flush=True)
    core = core_rect(design, masters)
    macros = {name: one for name, one in design.components.items() if masters[one["master"]].block}
    if not macros:
        report.skip("macros", "the level has no macros")
        return
    boxes = {}
    for name, one in macros.items():
        box = component_box(one, masters, design)
        if box is None:
            report.result(f"macros/{name}", False, "not placed")
            continue
        boxes[name] = box
    sideways = sorted(f"{name} {one['orient']}" for name, one in macros.items() if one["orient"] not in UPRIGHT)
    report.result("macros/orientation", not sideways, f"{len(macros)} macros in N, S, FN or FS, so their layers keep their directions"
                  + (f"; turned: {', '.join(sideways[:4])}" if sideways else ""))
    outside = sorted(name for name, box in boxes.items() if not contains(core, box))
    report.result("macros/inside", not outside, f"{len(boxes)} macros inside the core" + (f"; outside: {', '.join(outside[:4])}" if outside else ""))
    clashes = sorted(f"{one} and {other}" for one in boxes for other in boxes if one < other and overlaps(boxes[one], boxes[other]))
    report.result("macros/overlap", not clashes, "no two macros overlap" + (f"; {', '.join(clashes[:4])}" if clashes else ""))

    if level == "ralu_top":
        check_partition_orientation(report, design, masters, boxes, macros)
        return
    channel = settings.get("MACRO_CHANNEL")
    if channel is None or not re.fullmatch(r"[\d.]+", channel):
        report.result("macros/pin_channels", False, f"MACRO_CHANNEL = {channel or 'unset'}, so the pin channels can't be checked")
    else:
        blocked = []
        depth = float(channel)
        for name, box in boxes.items():
            master = masters[macros[name]["master"]]
            edge = master_pin_edge(master)
            if edge is None or macros[name]["orient"] not in UPRIGHT:
                blocked.append(f"{name} has no single pin edge")
                continue
            edge = EDGE_TURN[macros[name]["orient"]].get(edge, edge)
            strip = {"W": (box[0] - depth, box[1], box[0], box[3]), "E": (box[2], box[1], box[2] + depth, box[3]),
                     "S": (box[0], box[1] - depth, box[2], box[1]), "N": (box[0], box[3], box[2], box[3] + depth)}[edge]
            strip = (strip[0] + 1e-3, strip[1] + 1e-3, strip[2] - 1e-3, strip[3] - 1e-3)
            if not contains(core, strip):
                blocked.append(f"{name} faces the core edge")
            others = [other for other, other_box in boxes.items() if other != name and overlaps(strip, other_box)]
            if others:
                blocked.append(f"{name} faces {others[0]}")
        report.result("macros/pin_channels", not blocked, f"each macro's pin edge faces {depth:g} um free of macros"
                      + (f"; {', '.join(blocked[:4])}" if blocked else ""))
    if level == "ralu_lane":
        # A macro stands along the south edge when it sits on that edge, or on a macro that does
        along = {name for name, box in boxes.items() if box[1] - core[1] <= EDGE_TOLERANCE}
        grown = True
        while grown:
            stacked = {name for name, box in boxes.items() if name not in along and any(
                abs(box[1] - boxes[other][3]) <= EDGE_TOLERANCE and min(box[2], boxes[other][2]) > max(box[0], boxes[other][0])
                for other in along)}
            along |= stacked
            grown = bool(stacked)
        away = sorted(set(boxes) - along)
        report.result("macros/south_edge", not away and len(boxes) == 12,
                      f"{len(boxes)} register files (12 planned) stacked on the south edge, which faces the middle channel"
                      + (f"; away from it: {', '.join(away[:4])}" if away else ""))


def check_partition_orientation(report, design, masters, boxes, macros):
    middle = (design.die[1] + design.die[3]) / 2
    wrong = []
    for name, box in boxes.items():
        master = macros[name]["master"]
        if master == "ralu_lane":
            wanted = "N" if (box[1] + box[3]) / 2 > middle else "FS"
        elif master == "ralu_slicer":
            wanted = "N"
        else:
            continue
        if macros[name]["orient"] != wanted:
            wrong.append(f"{name} {macros[name]['orient']} (planned {wanted})")
    lanes = sum(one["master"] == "ralu_lane" for one in macros.values())
    slicers = sum(one["master"] == "ralu_slicer" for one in macros.values())
    report.result("partitions/orientation", not wrong and lanes == LANES and slicers == 1,
                  f"{slicers} SLICER R0, {lanes} LANEs with the northern pair R0 and the southern MX" + (f"; {', '.join(wrong)}" if wrong else ""))


def find_keepout(design):
    """The keep-out: the largest area of at least its size that routing blockages cover on every layer up to M7, or
    else the largest such hard placement blockage. Also whether a hard placement blockage covers it."""
    def big(rect):
        return rect[2] - rect[0] >= KEEPOUT_SIZE - 1e-3 and rect[3] - rect[1] >= KEEPOUT_SIZE - 1e-3

    def blocked(rect, layer):
        return any(one["kind"] == "LAYER" and one["layer"] == layer and contains(one["rect"], rect) for one in design.blockages)

    placement = [one["rect"] for one in design.blockages if one["kind"] == "PLACEMENT" and not one["soft"]]
    routed = [one["rect"] for one in design.blockages if one["kind"] == "LAYER" and one["layer"] == KEEPOUT_LAYERS[0] and big(one["rect"])
              and all(blocked(one["rect"], layer) for layer in KEEPOUT_LAYERS)]
    if routed:
        keepout = max(routed, key=area)
    else:
        keepout = max((rect for rect in placement if big(rect)), key=area, default=None)
    covered = keepout is not None and any(contains(rect, keepout) for rect in placement)
    return keepout, covered


def check_keepout(report, level, design, masters):
    print("keep-out", flush=True)
    if level != "ralu_top":
        report.skip("keepout", "the keep-out lies in the top's centre column")
        return None
    keepout, covered = find_keepout(design)
    report.result("keepout/blockage", covered, f"hard placement blockage over a keep-out of at least {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um"
                  + (f" at {show(keepout)}" if keepout else " not found"))
    if keepout is None:
        return None
    die = design.die
    south = (keepout[1] + keepout[3]) / 2 < (die[1] + die[3]) / 2
    report.result("keepout/position", south and contains(die, keepout), f"south of the middle of the die {show(die)}")

    missing = [layer for layer in KEEPOUT_LAYERS if not any(one["kind"] == "LAYER" and one["layer"] == layer and contains(one["rect"], keepout)
                                                            for one in design.blockages)]
    report.result("keepout/routing", not missing, f"routing blockages over it on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}"
                  + (f"; missing on {', '.join(missing)}" if missing else ""))

    inside = []
    for name, one in design.components.items():
        box = component_box(one, masters, design)
        if box is not None and overlaps(box, keepout):
            inside.append(name)
    report.result("keepout/cells", not inside, "no placed instance inside" + (f"; {len(inside)} inside: {', '.join(sorted(inside)[:4])}" if inside else ""))

    wires = [f"{name} on {layer}" for layer, rect, name in design.wires if layer in KEEPOUT_LAYERS and overlaps(rect, keepout)]
    supply = [layer for layer, rect in design.special if layer in KEEPOUT_LAYERS and overlaps(rect, keepout)]
    report.result("keepout/wires", not wires and not supply, f"no signal or supply wire on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} inside"
                  + (f"; {len(wires)} signal: {', '.join(wires[:3])}" if wires else "")
                  + (f"; {len(supply)} supply shapes on {', '.join(sorted(set(supply)))}" if supply else ""))
    return keepout


def check_channels(report, level, design, masters, keepout):
    print("channels", flush=True)
    if level != "ralu_top":
        report.skip("channels", "channels lie between partitions, at the top")
        return
    blocks = {}
    for name, one in design.components.items():
        if one["master"] in PARTITIONS:
            box = component_box(one, masters, design)
            if box is None:
                report.result(f"channels/{name}", False, "partition not placed")
                return
            blocks[name] = box
    if len(blocks) != LANES + 1:
        report.result("channels/partitions", False, f"{len(blocks)} partitions placed ({LANES + 1} planned)")
        return
    wide, measured = [], []
    for one in sorted(blocks):
        for other in sorted(blocks):
            first, second = blocks[one], blocks[other]
            if first[2] <= second[0] and min(first[3], second[3]) > max(first[1], second[1]):
                gap, between = second[0] - first[2], (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
                column = keepout is not None and between[0] <= keepout[0] and keepout[2] <= between[2]
            elif first[3] <= second[1] and min(first[2], second[2]) > max(first[0], second[0]):
                gap, between = second[1] - first[3], (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1])
                column = keepout is not None and between[1] <= keepout[1] and keepout[3] <= between[3]
            else:
                continue
            if any(overlaps(between, blocks[third]) for third in blocks if third not in (one, other)) or column:
                continue
            measured.append(f"{one} to {other} {gap:.2f}")
            if gap > CHANNEL_LIMIT + 1e-3:
                wide.append(f"{one} to {other} {gap:.2f} um")
    report.result("channels/width", bool(measured) and not wide,
                  f"plain channels between partitions at most {CHANNEL_LIMIT:g} um, the centre column with the keep-out aside: "
                  + (", ".join(measured) or "none found") + (f"; wider: {', '.join(wide)}" if wide else ""))


def layer_index(layers, name):
    if name not in layers:
        raise CannotCheck(f"layer {name} is no routing layer of the technology LEF")
    return layers.index(name)


def check_layers(report, level, design, layers):
    print("routing layers", flush=True)
    top = layer_index(layers, TOP_LAYER[level])
    supply_top = layer_index(layers, TOP_SUPPLY_LAYER[level])
    pins = sorted({f"{name} on {layer}" for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                   for layer, _ in pin["boxes"] if layer_index(layers, layer) > top})
    report.result("layers/pins", not pins, f"signal pins on {TOP_LAYER[level]} or below" + (f"; {', '.join(pins[:4])}" if pins else ""))
    above = sorted({layer for layer, _, _ in design.wires if layer in layers and layer_index(layers, layer) > top})
    unknown = sorted({layer for layer, _, _ in design.wires if layer not in layers and not re.fullmatch(r"V\d+", layer)})
    if unknown:
        raise CannotCheck(f"{design.path}: wires on unknown layers {', '.join(unknown)}")
    report.result("layers/signal", not above, f"{len(design.wires)} signal wire pieces on {TOP_LAYER[level]} or below"
                  + (f"; wires on {', '.join(above)}" if above else ""))
    supply = sorted({layer for layer, _ in design.special if layer in layers and layer_index(layers, layer) > supply_top})
    report.result("layers/supply", not supply, f"{len(design.special)} supply shapes on {TOP_SUPPLY_LAYER[level]} or below"
                  + (f"; shapes on {', '.join(supply)}" if supply else ""))


# Spare cells
def spare_plan(settings):
    """{kind: master} of a spare group, its tie cell included, and the tie cell's output pin, from the settings."""
    words = settings.get("SPARE_CELLS", "").split()
    tie = settings.get("TIELO_CELL_AND_PORT", "").split()
    if not words or len(words) % 2 or len(tie) != 2:
        raise CannotCheck("the spare check needs SPARE_CELLS and TIELO_CELL_AND_PORT (--set NAME=VALUE)")
    plan = dict(zip(words[0::2], words[1::2]))
    plan["tie"] = tie[0]
    return plan, tie[1]


def spare_groups(design):
    """{group: {kind: instance}} of the instances named spare_GROUP_KIND."""
    groups = {}
    for name in design.components:
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups.setdefault(int(match[1]), {})[match[2]] = name
    return groups


def check_spare_groups(report, design, masters, plan, tie_pin):
    """Each group whole or a small one of the channel kinds, of the planned masters, every input on the net of its own
    tie cell and every other output open."""
    groups = spare_groups(design)
    wrong = []
    for number, members in sorted(groups.items()):
        if set(members) != set(plan) and set(members) != CHANNEL_KINDS:
            wrong.append(f"group {number} holds {', '.join(sorted(members))}")
        for kind, name in sorted(members.items()):
            if kind in plan and design.components[name]["master"] != plan[kind]:
                wrong.append(f"{name} is a {design.components[name]['master']}, not {plan[kind]}")
    kinds = ", ".join(f"{kind} {master}" for kind, master in sorted(plan.items()))
    whole = sum(set(members) == set(plan) for members in groups.values())
    small = sum(set(members) == CHANNEL_KINDS for members in groups.values())
    report.result("spares/groups", bool(groups) and not wrong, f"{whole} whole groups, each of {kinds}, and "
                  f"{small} small ones of {', '.join(sorted(CHANNEL_KINDS))}"
                  + (f"; {'; '.join(wrong[:4])}" if wrong else ""))

    faults = []
    for number, members in sorted(groups.items()):
        tie = members.get("tie")
        net = design.connections.get((tie, tie_pin)) if tie else None
        if net is None:
            faults.append(f"group {number} has no tie net")
            continue
        for kind, name in sorted(members.items()):
            master = masters[design.components[name]["master"]]
            for pin in master.inputs():
                if design.connections.get((name, pin)) != net:
                    faults.append(f"{name}/{pin} is on {design.connections.get((name, pin))}, not {net}")
            for pin in master.outputs():
                if kind != "tie" and design.connections.get((name, pin)) is not None:
                    faults.append(f"{name}/{pin} drives {design.connections[name, pin]}")
        strangers = [f"{owner}/{pin}" for owner, pin in design.nets.get(net, []) if owner not in members.values()]
        if strangers:
            faults.append(f"{net} also reaches {', '.join(strangers[:2])}")
    report.result("spares/tied", bool(groups) and not faults, "every input on the net of its group's tie cell, every output "
                  "open, so no spare flop is clocked or on a chain" + (f"; {'; '.join(faults[:4])}" if faults else ""))
    return groups


def spare_area(design, masters):
    """Area of the spares and of the other standard cells, fill, taps and macros left out."""
    spares, logic = 0.0, 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.physical or master.block:
            continue
        if SPARE_NAME.fullmatch(name):
            spares += master.width * master.height
        else:
            logic += master.width * master.height
    return spares, logic


def check_spare_area(report, design, masters, groups):
    spares, logic = spare_area(design, masters)
    share = 100.0 * spares / logic if logic else 0.0
    count = sum(len(members) for members in groups.values())
    report.result("spares/area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                  f"{count} spare cells of {spares:.1f} um2, {share:.2f}% of the other {logic:.1f} um2 of standard cells "
                  f"(spares not counted; {SPARE_SHARE[0]:g} to {SPARE_SHARE[1]:g}%)")


def pin_channels(design, masters, depth):
    """The strip of a given depth in front of each upright macro's pin edge, partitions of the top aside."""
    strips = []
    for component in design.components.values():
        master = masters[component["master"]]
        if not master.block or master.name in PARTITIONS or component["orient"] not in UPRIGHT:
            continue
        box = component_box(component, masters, design)
        edge = master_pin_edge(master)
        if box is None or edge is None:
            continue
        edge = EDGE_TURN[component["orient"]].get(edge, edge)
        strips.append({"W": (box[0] - depth, box[1], box[0], box[3]), "E": (box[2], box[1], box[2] + depth, box[3]),
                       "S": (box[0], box[1] - depth, box[2], box[1]), "N": (box[0], box[3], box[2], box[3] + depth)}[edge])
    return strips


def covered_share(box, rects):
    """The share of a box that a list of rectangles covers, an overlap between two of them counted twice."""
    covered = sum(max(0.0, min(box[2], rect[2]) - max(box[0], rect[0])) * max(0.0, min(box[3], rect[3]) - max(box[1], rect[1]))
                  for rect in rects)
    return covered / area(box) if area(box) else 0.0


def check_spare_reach(report, design, masters, groups, pitch, depth):
    """Manhattan distance from each logic cell to the middle of its nearest group, which must be within the pitch, apart
    for the cells outside the SRAM pin channels and those inside them. A cell with half its area or more on the
    placement blockages is left out, since a row can straddle the seam between two of them."""
    centres = []
    for members in groups.values():
        boxes = [component_box(design.components[name], masters, design) for name in members.values()]
        if None in boxes:
            report.result("spares/reach", False, f"a spare of {', '.join(sorted(members.values()))} is not placed")
            return
        centres.append((sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                        sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))))
    blocked = [one["rect"] for one in design.blockages if one["kind"] == "PLACEMENT"]
    channels = pin_channels(design, masters, depth)
    farthest = {False: (0.0, "", 0, 0), True: (0.0, "", 0, 0)}
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.physical or master.block or SPARE_NAME.fullmatch(name):
            continue
        box = component_box(component, masters, design)
        if box is None:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if covered_share(box, blocked) >= 0.5:
            continue
        inside = covered_share(box, channels) >= 0.5
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=math.inf)
        worst, where, count, beyond = farthest[inside]
        farthest[inside] = (max(worst, distance), where if worst >= distance else name, count + 1, beyond + (distance > pitch))
    worst, where, count, beyond = farthest[False]
    report.result("spares/reach", bool(centres) and count > 0 and beyond == 0,
                  f"farthest of {count} logic cells off the blockages and pin channels: {where} at {worst:.2f} um from a "
                  f"group (at most the pitch, {pitch:g} um)" + (f"; {beyond} farther" if beyond else ""))
    worst, where, count, beyond = farthest[True]
    if count:
        report.result("spares/channel_reach", bool(centres) and beyond == 0,
                      f"farthest of {count} cells in the SRAM pin channels: {where} at {worst:.2f} um from a group (at most "
                      f"the pitch, {pitch:g} um)" + (f"; {beyond} farther" if beyond else ""))
    else:
        report.skip("spares/channel_reach", "no cell in an SRAM pin channel")


def check_spares(report, design, masters, settings):
    print("spare cells", flush=True)
    plan, tie_pin = spare_plan(settings)
    pitch = settings.get("SPARE_PITCH", "")
    if not re.fullmatch(r"[\d.]+", pitch):
        raise CannotCheck("the spare check needs SPARE_PITCH (--set SPARE_PITCH=UM)")
    depth = settings.get("MACRO_CHANNEL", "0")
    if not re.fullmatch(r"[\d.]+", depth):
        raise CannotCheck(f"MACRO_CHANNEL = {depth} is not a width in um")
    groups = check_spare_groups(report, design, masters, plan, tie_pin)
    check_spare_area(report, design, masters, groups)
    check_spare_reach(report, design, masters, groups, float(pitch), float(depth))


def package_value(name):
    text = read_text(PACKAGE)
    values = {key: value for key, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([\w\s+*]+);", text)}
    if name not in values:
        raise CannotCheck(f"{PACKAGE} has no {name}")

    def evaluate(expression, depth=0):
        if depth > 8:
            raise ValueError(expression)
        return sum(math.prod(evaluate(values[word], depth + 1) if word in values else int(word)
                             for word in (factor.strip() for factor in term.split("*")))
                   for term in expression.split("+"))
    try:
        return evaluate(values[name])
    except (KeyError, ValueError):
        raise CannotCheck(f"cannot evaluate {name} = {values[name]} in {PACKAGE}") from None


class Netlist:
    """Drivers and loads of the level's nets, by the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.driver, self.loads = {}, {}
        for net, members in design.nets.items():
            for owner, pin in members:
                if owner == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise CannotCheck(f"net {net} names the missing pin {pin}")
                    role = "driver" if port["direction"] == "INPUT" else "load"
                else:
                    component = design.components.get(owner)
                    if component is None:
                        raise CannotCheck(f"net {net} names the missing instance {owner}")
                    master = masters.get(component["master"])
                    if master is None:
                        raise CannotCheck(f"no LEF gives the master {component['master']}")
                    lef_pin = master.pins.get(pin)
                    if lef_pin is None:
                        raise CannotCheck(f"net {net} names the missing pin {pin} of {owner} ({master.name})")
                    role = "driver" if lef_pin["direction"] == "OUTPUT" else "load"
                if role == "driver":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, owner):
        return self.masters[self.design.components[owner]["master"]]

    def kind(self, owner):
        name = self.design.components[owner]["master"]
        if name.startswith("SDF"):
            return "scan"
        if name.startswith("DFF") or name.startswith("ASYNC_DFF"):
            return "flop"
        if name.startswith(("DLL", "DHL")):
            return "latch"
        if name.startswith(("BUF", "INV", "HB")):
            return "buffer"
        if name.startswith("ICG"):
            return "gate"
        if name in PARTITIONS:
            return "partition"
        return "logic"

    def output_net(self, owner):
        outputs = self.master(owner).outputs()
        nets = [self.design.connections.get((owner, pin)) for pin in outputs]
        return [net for net in nets if net]

    def clock_of(self, owner, pin="CLK"):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.design.connections.get((owner, pin))
        for _ in range(128):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            kind = self.kind(source[0])
            if kind == "gate":
                net = self.design.connections.get((source[0], "CLK"))
            elif kind == "buffer":
                inputs = self.master(source[0]).inputs()
                net = self.design.connections.get((source[0], inputs[0])) if len(inputs) == 1 else None
            else:
                return None
        return None

    def source(self, net):
        """The driver of a net, back through buffers and inverters."""
        for _ in range(128):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or self.kind(source[0]) != "buffer":
                return source
            inputs = self.master(source[0]).inputs()
            if len(inputs) != 1:
                return source
            net = self.design.connections.get((source[0], inputs[0]))
        return None

    def follow(self, net):
        """The scan inputs, partition pins and output ports that a net reaches through buffers, inverters and latches."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PIN":
                    found.append(("port", pin))
                    continue
                kind = self.kind(owner)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", owner))
                elif kind == "partition" and base(pin) == "scan_in":
                    found.append(("partition", f"{owner}/{pin}"))
                elif kind in ("buffer", "latch") and pin in self.master(owner).inputs() and pin not in ("CLK",):
                    waiting += self.output_net(owner)
        return found


def check_scan(report, level, design, masters, settings):
    print("scan chains", flush=True)
    netlist = Netlist(design, masters)
    own = package_value(SCAN_CHAINS[level])
    total = own if level in PARTITIONS else package_value("SCAN_CHAINS")
    scan_in = sorted((name for name in design.pins if base(name) == "scan_in"), key=bit)
    scan_out = sorted((name for name in design.pins if base(name) == "scan_out"), key=bit)
    report.result("scan/ports", len(scan_in) == len(scan_out) == total, f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits ({total} chains)")

    scan_flops = {name for name in design.components if netlist.kind(name) == "scan" and not SPARE_NAME.fullmatch(name)}
    plain_flops = sorted(name for name in design.components if netlist.kind(name) == "flop")
    outside_sync = [name for name in plain_flops if "sync" not in name.lower()]
    report.result("scan/flops", not outside_sync, f"{len(scan_flops)} scan flops; {len(plain_flops)} plain flops, all in synchronizers"
                  + (f"; plain elsewhere: {', '.join(outside_sync[:4])}" if outside_sync else ""))

    chained, lengths, faults = set(), [], []
    for chain in range(total):
        port = f"scan_in[{chain}]"
        net = design.pins.get(port, {}).get("net")
        if net is None:
            faults.append(f"{port} is unconnected")
            continue
        flops, clocks, end = [], set(), None
        for _ in range(CHAIN_LIMIT * 4):
            reached = netlist.follow(net)
            nexts = [item for item in reached if item[0] in ("flop", "partition") or (item[0] == "port" and base(item[1]) == "scan_out")]
            if len(nexts) != 1:
                end = f"branches to {len(nexts)} places" if nexts else "ends nowhere"
                break
            kind, where = nexts[0]
            if kind == "port":
                end = where
                break
            if kind == "partition":
                end = where
                break
            if where in chained or where in flops:
                end = f"loops at {where}"
                break
            flops.append(where)
            clocks.add(netlist.clock_of(where))
            outputs = netlist.output_net(where)
            if not outputs:
                end = f"{where} drives nothing"
                break
            net = outputs[0]
        chained |= set(flops)
        if level == "ralu_top" and chain >= package_value("SCAN_CHAINS_TOP"):
            wanted = partition_chain(chain)
            out_net = design.pins.get(f"scan_out[{chain}]", {}).get("net")
            source = netlist.source(out_net) if out_net else None
            back = source and f"{source[0]}/{source[1]}"
            if flops or end != wanted or back != wanted.replace("scan_in", "scan_out"):
                faults.append(f"chain {chain} should pass from {port} to {wanted} and back from its scan_out, and reaches {end} with {len(flops)} top flops")
            continue
        lengths.append(len(flops))
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} {end} after {len(flops)} flops")
        elif not flops:
            faults.append(f"chain {chain} holds no flop")
        wanted = chain_clock(level, chain)
        if clocks != {wanted}:
            faults.append(f"chain {chain} is clocked by {', '.join(sorted(str(one) for one in clocks)) or 'nothing'}, not {wanted} alone")
        if len(flops) > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {len(flops)} flops")
    loose = sorted(scan_flops - chained)
    report.result("scan/chains", not faults, f"{len(lengths)} chains of this level, from scan_in to scan_out on one clock"
                  + (f"; {'; '.join(faults[:4])}" if faults else ""))
    report.result("scan/length", bool(lengths) and max(lengths) <= CHAIN_LIMIT,
                  f"longest {max(lengths, default=0)} flops, at most {CHAIN_LIMIT} (lengths {', '.join(map(str, lengths))})")
    report.result("scan/coverage", not loose, f"every scan flop on a chain, spares aside" + (f"; {len(loose)} left out: {', '.join(loose[:4])}" if loose else ""))


def chain_clock(level, chain):
    """The clock of one of the level's own chains: the top's APB chain follows its core chains."""
    if level == "ralu_top" and chain >= package_value("SCAN_CHAINS_TOP_CORE"):
        return "apb_clk"
    return "clk"


def partition_chain(chain):
    """The partition pin that a top scan bit passes to, by the package's index map."""
    first = package_value("SCAN_CHAINS_TOP")
    slicer = package_value("SCAN_CHAINS_SLICER")
    lane = package_value("SCAN_CHAINS_LANE")
    if chain < first + slicer:
        return f"u_slicer/scan_in[{chain - first}]"
    index = chain - first - slicer
    return f"u_lane{index // lane}/scan_in[{index % lane}]"


def read_pending(path):
    """{key: reason} of the open items of this script, whose keys start with floorplan/."""
    if not Path(path).is_file():
        return {}
    rows = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("floorplan/"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
            if len(rows[words[0]].split()) < 3:
                raise CannotCheck(f"{path}: {words[0]} needs its reason, in three words or more")
    return rows


def parse_settings(pairs):
    settings = {}
    for pair in pairs:
        name, equals, value = pair.partition("=")
        if not equals or not re.fullmatch(r"[A-Z_][A-Z0-9_]*", name):
            raise CannotCheck(f"setting {pair!r} is not NAME=VALUE")
        settings[name] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds a level's floorplan and placement to the floorplan and scan targets.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan (starting utilization)")
    parser.add_argument("--placed", required=True, help="DEF written after placement and scan stitching")
    parser.add_argument("--lef", action="append", default=[], required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a setting of the flow for this level")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"), help="open items; rows floorplan/LEVEL/CHECK")
    arguments = parser.parse_args()

    print(f"check_floorplan: {arguments.level}", flush=True)
    try:
        report = Report(arguments.level, read_pending(arguments.pending))
    except CannotCheck as error:
        print(f"  FAIL  cannot check: {error}")
        print(f"FLOORPLAN CHECK FAIL {arguments.level}: could not run to the end")
        return 2
    try:
        settings = parse_settings(arguments.set)
        lefs = [name for value in arguments.lef for name in value.split()]
        masters, layers = read_lef(lefs)
        if not layers:
            raise CannotCheck("the first LEF has no routing layers; give the technology LEF first")
        for path in (arguments.floorplan, arguments.placed):
            if not Path(path).is_file():
                raise CannotCheck(f"no DEF {path}")
        check_settings(report, arguments.level, settings)
        floorplan = read_def(arguments.floorplan)
        for one in floorplan.components.values():
            if one["master"] not in masters:
                raise CannotCheck(f"{arguments.floorplan}: no LEF gives the master {one['master']}")
        check_utilization(report, arguments.level, floorplan, masters)
        placed = read_def(arguments.placed)
        if placed.name != arguments.level or floorplan.name != arguments.level:
            raise CannotCheck(f"the DEFs hold {floorplan.name} and {placed.name}, not {arguments.level}")
        unplaced = [name for name, one in placed.components.items() if one["status"] in (None, "UNPLACED")]
        report.result("placement", not unplaced, f"{len(placed.components) - len(unplaced)} of {len(placed.components)} instances placed")
        check_pins(report, arguments.level, placed)
        check_macros(report, arguments.level, placed, masters, settings)
        keepout = check_keepout(report, arguments.level, placed, masters)
        check_channels(report, arguments.level, placed, masters, keepout)
        check_layers(report, arguments.level, placed, layers)
        check_scan(report, arguments.level, placed, masters, settings)
        check_spares(report, placed, masters, settings)
    except (CannotCheck, OSError, ValueError, KeyError, IndexError) as error:
        words = str(error) if isinstance(error, CannotCheck) else f"{type(error).__name__} {error}"
        reason = report.listed("run")
        state = "OPEN" if reason else "FAIL"
        print(f"  {state}  run                    cannot check: {words}" + (f" [open: {reason}]" if reason else ""), flush=True)
        print(f"FLOORPLAN CHECK {state} {arguments.level}: could not run to the end")
        return 0 if reason else 2
    for key in report.unused():
        report.result(f"pending/{key}", False, "nothing fails under this open item: remove the row")
    verdict = "FAIL" if report.failed else "OPEN" if report.open else "PASS"
    print(f"FLOORPLAN CHECK {verdict} {arguments.level}: {report.passed} passed, {report.open} open, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
