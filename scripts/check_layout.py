#!/usr/bin/env python3
"""Layout check of one routed level."""

import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import (CHAIN_LIMIT, KEEPOUT_LAYERS, LEVELS, PARTITIONS, SCAN_CHAINS, SKIPPED, SKIPPED_SECTIONS, SPARE_NAME,
                             TURN, CannotCheck, Design, Netlist, Report, base, check_channels, check_spare_area,
                             check_spare_groups, component_box, find_keepout, overlaps, package_value, read_blockage,
                             read_component, read_lef, read_members, read_pin, read_text, show, spare_area, statements)

ROOT = Path(__file__).resolve().parent.parent

# targets
HOLD_LIMIT = 7.0
SLVT_LIMIT = 25.0
# The flow prints its shares to two decimals and its area to one
FIGURE_TOLERANCE = 0.006
AREA_TOLERANCE = 0.06

HOLD_NAME = re.compile(r"hold\d+|hold_end_\d+_\d+")
DELAY_CELL = re.compile(r"HB\d.*")
FLAVOR = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)")
SCAN_MASTER = re.compile(r"SDF.*")
# Cuts between the layers of the keep-out; V7 lands on M7, so its M7 enclosure already counts
KEEPOUT_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
SHOWN = 4


class LayoutReport(Report):
    """Results under the keys layout/LEVEL/ITEM. An item that can't be measured fails whatever the open items say."""

    def __init__(self, level, rows):
        super().__init__(level, rows)
        self.unmeasured = 0

    def listed(self, name):
        for key, reason in self.rows.items():
            if re.fullmatch(".*".join(map(re.escape, key.split("*"))), f"layout/{self.level}/{name}"):
                self.used.add(key)
                return reason
        return None

    def unused(self):
        return sorted(key for key in self.rows if key.startswith(f"layout/{self.level}/") and key not in self.used)

    def cannot(self, name, text):
        self.failed += 1
        self.unmeasured += 1
        print(f"  FAIL  {name:<22} cannot measure: {text}", flush=True)


# Default widths and fixed vias of the technology, in microns
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO")
PLAIN_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT")


def read_technology(path):
    text = re.sub(r"#[^\n\"]*", "", read_text(path))
    words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    widths, vias = {}, {}
    at = 0
    while at < len(words):
        word = words[at]
        if word in NAMED_BLOCKS or word in PLAIN_BLOCKS:
            name = words[at + 1] if word in NAMED_BLOCKS else word
            end = block_end(words, at, name, path)
            body = words[at + 2:end] if word in NAMED_BLOCKS else []
            if word == "LAYER":
                read_layer(name, body, widths, path)
            elif word == "VIA":
                vias[name] = read_via(body)
            at = end + 2
        elif word == "END":
            at += 2
        else:
            at = words.index(";", at) + 1 if ";" in words[at:at + 64] else at + 1
    if not widths:
        raise CannotCheck(f"{path}: no routing layers; give the technology LEF first")
    return widths, vias


def block_end(words, at, name, path):
    for end in range(at + 1, len(words) - 1):
        if words[end] == "END" and words[end + 1] == name:
            return end
    raise CannotCheck(f"{path}: {words[at]} {name} has no END")


def read_layer(name, body, widths, path):
    kind, width = None, None
    for at, word in enumerate(body):
        if word == "TYPE" and kind is None:
            kind = body[at + 1]
        elif word == "WIDTH" and width is None and (at == 0 or body[at - 1] == ";") and body[at + 2] == ";":
            width = float(body[at + 1])
    if kind == "ROUTING":
        if width is None:
            raise CannotCheck(f"{path}: routing layer {name} has no WIDTH")
        widths[name] = width


def read_via(body):
    layer, shapes = None, {}
    for at, word in enumerate(body):
        if word == "LAYER":
            layer = body[at + 1]
        elif word == "RECT":
            corners = [float(value) for value in body[at + 1:at + 5]]
            grow(shapes, layer, (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                 max(corners[0], corners[2]), max(corners[1], corners[3])))
    return shapes


def grow(shapes, layer, box):
    """Widen a layer's outline by one more box."""
    if layer is None:
        raise CannotCheck(f"a via shape without its layer: {box}")
    old = shapes.get(layer)
    shapes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))


# Vias, rules and wiring of the DEF
class Wiring:
    """Widths, rules and vias in database units."""

    def __init__(self, units, widths, vias):
        self.units = units
        self.widths = {layer: round(width * units) for layer, width in widths.items()}
        self.vias = {name: {layer: tuple(round(value * units) for value in box) for layer, box in shapes.items()}
                     for name, shapes in vias.items()}
        self.rules = {}


def read_design_via(words, wiring, where):
    name = words[1]
    shapes = {}
    if "VIARULE" in words:
        cut_width, cut_height = (int(value) for value in option(words, "CUTSIZE", 2, where))
        bottom, _, top = option(words, "LAYERS", 3, where)
        space_x, space_y = (int(value) for value in option(words, "CUTSPACING", 2, where))
        enclosure = [int(value) for value in option(words, "ENCLOSURE", 4, where)]
        rows, columns = (int(value) for value in option(words, "ROWCOL", 2, where)) if "ROWCOL" in words else (1, 1)
        origin = [int(value) for value in option(words, "ORIGIN", 2, where)] if "ORIGIN" in words else [0, 0]
        offset = [int(value) for value in option(words, "OFFSET", 4, where)] if "OFFSET" in words else [0, 0, 0, 0]
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x, y = origin[0] + shift_x, origin[1] + shift_y
            grow(shapes, layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))
        cut = option(words, "LAYERS", 3, where)[1]
        grow(shapes, cut, (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y))
    else:
        at = 2
        while at < len(words):
            if words[at] in ("RECT", "POLYGON") and words[at - 1] == "+":
                layer = words[at + 1]
                at += 2
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                points = []
                while at < len(words) and words[at] == "(":
                    points.append((int(words[at + 1]), int(words[at + 2])))
                    at += 4
                if len(points) < 2:
                    raise CannotCheck(f"{where}: via {name} has an unreadable shape")
                xs, ys = [x for x, _ in points], [y for _, y in points]
                grow(shapes, layer, (min(xs), min(ys), max(xs), max(ys)))
            else:
                at += 1
    if not shapes:
        raise CannotCheck(f"{where}: via {name} has no shapes")
    wiring.vias[name] = shapes


def option(words, name, count, where):
    at = words.index(name)
    values = words[at + 1:at + 1 + count]
    if len(values) != count:
        raise CannotCheck(f"{where}: {name} needs {count} values")
    return values


def read_rule(words, wiring, where):
    widths = {}
    for at, word in enumerate(words):
        if word == "LAYER" and words[at - 1] == "+" and words[at + 2] == "WIDTH":
            widths[words[at + 1]] = int(words[at + 3])
    wiring.rules[words[1]] = widths


def turned(box, orient):
    ax, ay = TURN[orient](box[0], box[1])
    bx, by = TURN[orient](box[2], box[3])
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def net_shapes(words, wiring, where, special):
    """(layer, x0, y0, x1, y1) in database units of every wire, via and shape of one net."""
    widths = dict(wiring.widths)
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        if rule not in wiring.rules:
            raise CannotCheck(f"{where}: the net's rule {rule} is not in the DEF")
        widths.update(wiring.rules[rule])
    count = len(words)
    at = 0
    while at < count:
        word = words[at]
        if word == "NEW" or (word in ROUTING_STATUS and words[at - 1] == "+"):
            layer = words[at + 1]
            at += 2
            if special and at < count and words[at].isdigit():
                width = int(words[at])
                at += 1
            elif layer in widths:
                width = widths[layer]
            else:
                raise CannotCheck(f"{where}: wire on {layer}, which is no routing layer of the technology LEF")
            default = widths.get(layer, width)
            # Regular wires run on half their width past each point, supply wires end at their points
            reach = 0 if special else width // 2
            previous, previous_reach, virtual = None, reach, False
            while at < count:
                word = words[at]
                if word == "NEW":
                    break
                if word == "+":
                    if words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                        at += 3
                        continue
                    break
                if word == "(":
                    x = previous[0] if words[at + 1] == "*" else int(words[at + 1])
                    y = previous[1] if words[at + 2] == "*" else int(words[at + 2])
                    if words[at + 3] == ")":
                        point_reach = reach
                        at += 4
                    else:
                        point_reach = int(words[at + 3])
                        at += 5
                    if previous is not None and not virtual:
                        half = width // 2
                        ends = max(point_reach, previous_reach)
                        if previous[1] == y:
                            yield (layer, min(previous[0], x) - ends, y - half, max(previous[0], x) + ends, y + half)
                        elif previous[0] == x:
                            yield (layer, x - half, min(previous[1], y) - ends, x + half, max(previous[1], y) + ends)
                        else:
                            yield (layer, min(previous[0], x) - half, min(previous[1], y) - half,
                                   max(previous[0], x) + half, max(previous[1], y) + half)
                    previous, previous_reach, virtual = (x, y), point_reach, False
                    continue
                if word == "VIRTUAL":
                    virtual = True
                    at += 1
                    continue
                if word == "RECT":
                    # ( dx0 dy0 dx1 dy1 ) from the point, or the older ( dx0 dy0 ) ( dx1 dy1 )
                    numbers = []
                    at += 1
                    while at < count and len(numbers) < 4:
                        if words[at] not in ("(", ")"):
                            numbers.append(int(words[at]))
                        at += 1
                    if previous is None or len(numbers) != 4:
                        raise CannotCheck(f"{where}: unreadable RECT in a wire")
                    yield (layer, previous[0] + min(numbers[0], numbers[2]), previous[1] + min(numbers[1], numbers[3]),
                           previous[0] + max(numbers[0], numbers[2]), previous[1] + max(numbers[1], numbers[3]))
                    while at < count and words[at] == ")":
                        at += 1
                    continue
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    at += 2
                    continue
                if word == "TAPER":
                    width = default
                    at += 1
                    continue
                via = wiring.vias.get(word)
                if via is None:
                    raise CannotCheck(f"{where}: via {word} is neither in the DEF nor in the technology LEF")
                if previous is None:
                    raise CannotCheck(f"{where}: via {word} without a point")
                at += 1
                orient = "N"
                if at < count and words[at] in TURN:
                    orient = words[at]
                    at += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if at < count and words[at] == "DO":
                    columns, rows = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = int(words[at + 5]), int(words[at + 6])
                    at += 7
                for via_layer, box in via.items():
                    box = turned(box, orient)
                    yield (via_layer, previous[0] + box[0], previous[1] + box[1],
                           previous[0] + box[2] + (columns - 1) * step_x, previous[1] + box[3] + (rows - 1) * step_y)
            continue
        if special and word in ("RECT", "POLYGON") and words[at - 1] == "+":
            layer = words[at + 1]
            at += 2
            if words[at] == "+" and words[at + 1] == "MASK":
                at += 3
            points = []
            while at < count and words[at] == "(":
                x = points[-1][0] if words[at + 1] == "*" else int(words[at + 1])
                y = points[-1][1] if words[at + 2] == "*" else int(words[at + 2])
                points.append((x, y))
                at += 4
            if len(points) < 2:
                raise CannotCheck(f"{where}: unreadable {word} in a supply net")
            xs, ys = [x for x, _ in points], [y for _, y in points]
            yield (layer, min(xs), min(ys), max(xs), max(ys))
            continue
        if special and word == "VIA" and words[at - 1] == "+":
            via = wiring.vias.get(words[at + 1])
            if via is None:
                raise CannotCheck(f"{where}: via {words[at + 1]} is neither in the DEF nor in the technology LEF")
            at += 2
            orient = "N"
            if words[at] in TURN:
                orient = words[at]
                at += 1
            while at < count and words[at] == "(":
                x, y = int(words[at + 1]), int(words[at + 2])
                for via_layer, box in via.items():
                    box = turned(box, orient)
                    yield (via_layer, x + box[0], y + box[1], x + box[2], y + box[3])
                at += 4
            continue
        at += 1


class Zone:
    """Counts the shapes of some layers that reach into a rectangle, and the closest that stays out."""

    def __init__(self, rect, layers, units):
        self.rect = tuple(round(value * units) for value in rect)
        self.layers = set(layers)
        self.units = units
        self.seen = 0
        self.inside = []
        self.clearance = math.inf

    def test(self, owner, shape):
        layer, x0, y0, x1, y1 = shape
        if layer not in self.layers:
            return
        self.seen += 1
        left, bottom, right, top = self.rect
        if x0 < right and left < x1 and y0 < top and bottom < y1:
            self.inside.append(f"{owner} on {layer} at {show(tuple(value / self.units for value in shape[1:]))}")
            return
        gap_x = max(left - x1, x0 - right, 0)
        gap_y = max(bottom - y1, y0 - top, 0)
        self.clearance = min(self.clearance, math.hypot(gap_x, gap_y) / self.units)

    def summary(self):
        closest = f"the closest {self.clearance:.3f} um outside" if self.clearance < math.inf else "none near"
        return f"{len(self.inside)} of {self.seen} pieces inside, {closest}"


def read_layout(path, technology, level, keepout_layers):
    """The design with its components, pins and blockages, and, at the top, every wire and via tested against the
    keep-out. The keep-out comes from the DEF's own blockages, so BLOCKAGES must come before the wiring. Below the top
    the wiring is passed over, and technology may be None."""
    if not Path(path).is_file():
        raise CannotCheck(f"no DEF {path}")
    design = Design(path)
    design.clock_nets = set()
    wiring, zones = None, None
    wired = level == "ralu_top"
    section = None
    try:
        for number, words in statements(path):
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
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = float(words[3])
                    wiring = Wiring(design.units, *technology) if wired else None
                elif head == "DIEAREA":
                    xs = [float(word) / design.units for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    design.die = (min(xs[0::2]), min(xs[1::2]), max(xs[0::2]), max(xs[1::2]))
                elif head == "ROW":
                    continue
                elif head in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES") and not wired:
                    section = "skip " + head
                elif head == "NETS" and not wired:
                    section = head
                elif head in ("SPECIALNETS", "NETS") and zones is None:
                    raise CannotCheck(f"{where}: {head} before the keep-out's BLOCKAGES")
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
                    section = head
                elif head in SKIPPED_SECTIONS:
                    section = "skip " + head
                else:
                    raise CannotCheck(f"{where}: unknown statement {head}")
                continue
            if section.startswith("skip "):
                if head == "END" and words[1:] == [section[5:]]:
                    section = None
                continue
            if head == "END" and words[1:] == [section]:
                if section == "BLOCKAGES" and wired:
                    keepout, _ = find_keepout(design)
                    if keepout is None:
                        raise CannotCheck(f"{path}: no blockage marks the keep-out")
                    zones = {"signal": Zone(keepout, keepout_layers, design.units), "supply": Zone(keepout, keepout_layers, design.units)}
                section = None
            elif head != "-":
                raise CannotCheck(f"{where}: unreadable line in {section}: {' '.join(words[:6])}")
            elif design.units is None:
                raise CannotCheck(f"{where}: {section} before UNITS")
            elif section == "COMPONENTS":
                read_component(words, design, where)
            elif section == "PINS":
                read_pin(words, design, where)
            elif section == "BLOCKAGES":
                read_blockage(words, design, where)
            elif section == "VIAS":
                read_design_via(words, wiring, where)
            elif section == "NONDEFAULTRULES":
                read_rule(words, wiring, where)
            elif section == "SPECIALNETS":
                for shape in net_shapes(words, wiring, where, special=True):
                    zones["supply"].test(words[1], shape)
            elif section == "NETS":
                read_members(words, design)
                if "CLOCK" in words and any(word == "USE" and words[at - 1] == "+" and words[at + 1] == "CLOCK"
                                            for at, word in enumerate(words)):
                    design.clock_nets.add(words[1])
                if wired:
                    for shape in net_shapes(words, wiring, where, special=False):
                        zones["signal"].test(words[1], shape)
    except (IndexError, ValueError) as error:
        raise CannotCheck(f"{path}: unreadable DEF ({error})") from None
    if section is not None or not design.complete:
        raise CannotCheck(f"{path}: ends inside {section or 'the design'}, with no END DESIGN")
    if design.units is None or design.die is None:
        raise CannotCheck(f"{path}: no UNITS or DIEAREA")
    if design.name != level:
        raise CannotCheck(f"{path} holds {design.name}, not {level}")
    return design, zones


# Cell figures of one level
class Cells:
    """Standard cells of a level. Fill, decap, taps and end caps (the LEF's spacer and well-tap classes), macros and
    partitions are left out, as in the flow's own cell area."""

    def __init__(self, design, masters):
        self.area = 0.0
        self.count = 0
        self.hold_area = 0.0
        self.hold_count = 0
        self.hold_masters = set()
        self.flavors = {}
        self.blocks = {}
        unknown = set()
        for name, component in design.components.items():
            master = masters.get(component["master"])
            if master is None:
                unknown.add(component["master"])
                continue
            if master.block:
                self.blocks[master.name] = self.blocks.get(master.name, 0) + 1
                continue
            if master.physical:
                continue
            size = master.width * master.height
            self.area += size
            self.count += 1
            match = FLAVOR.fullmatch(master.name)
            if match is None:
                raise CannotCheck(f"{design.path}: the threshold flavor of {master.name} is unknown")
            self.flavors[match[1]] = self.flavors.get(match[1], 0) + 1
            if HOLD_NAME.fullmatch(name):
                self.hold_area += size
                self.hold_count += 1
                self.hold_masters.add(re.sub(r"x.*", "", master.name))
        if unknown:
            raise CannotCheck(f"{design.path}: no LEF gives the masters {', '.join(sorted(unknown)[:SHOWN])}")
        if not self.count:
            raise CannotCheck(f"{design.path}: no standard cells")

    @property
    def slvt(self):
        return self.flavors.get("SL", 0)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def figure(figures, name, path):
    if name not in figures:
        raise CannotCheck(f"{path} has no {name}")
    try:
        return float(figures[name][0])
    except ValueError:
        raise CannotCheck(f"{path}: {name} is not a number") from None


def check_cells(report, cells, figures_path):
    print("hold buffers and threshold flavors", flush=True)
    hold = share(cells.hold_area, cells.area)
    kinds = ", ".join(sorted(cells.hold_masters)) or "none"
    report.result("hold/area", hold < HOLD_LIMIT,
                  f"{hold:.2f}% of the cell area: {cells.hold_count} hold buffers ({kinds}) of {cells.hold_area:.1f} um2 "
                  f"in {cells.area:.1f} um2 of standard cells without fill, decap and taps (under {HOLD_LIMIT:g}%)")
    slvt = share(cells.slvt, cells.count)
    flavors = ", ".join(f"{name} {count}" for name, count in sorted(cells.flavors.items()))
    report.result("slvt/cells", slvt <= SLVT_LIMIT, f"{slvt:.2f}% of {cells.count} standard cells without fill, decap and taps are SLVT "
                  f"({flavors}; at most {SLVT_LIMIT:g}%)")

    # Compare with the flow's own figures
    try:
        figures = read_figures(figures_path)
        flow_hold = figure(figures, "hold_area_pct", figures_path)
        flow_cells = figure(figures, "hold_cells", figures_path)
        flow_area = figure(figures, "cell_area_um2", figures_path)
        flow_slvt = figure(figures, "slvt_pct", figures_path)
    except CannotCheck as error:
        report.cannot("hold/flow_figure", str(error))
        return
    good = abs(flow_hold - hold) <= FIGURE_TOLERANCE and flow_cells == cells.hold_count and abs(flow_area - cells.area) <= AREA_TOLERANCE
    report.result("hold/flow_figure", good, f"the flow's {flow_hold:.2f}% ({flow_cells:.0f} buffers in {flow_area:.1f} um2) "
                  + ("agrees" if good else f"disagrees with {hold:.2f}% ({cells.hold_count} in {cells.area:.1f} um2)"))
    good = abs(flow_slvt - slvt) <= FIGURE_TOLERANCE
    report.result("slvt/flow_figure", good, f"the flow's {flow_slvt:.2f}% " + ("agrees" if good else f"disagrees with {slvt:.2f}%"))


def check_chip(report, cells, partitions, lefs):
    """Shares over the whole chip: the top's own cells and each partition's once for every instance."""
    print("whole chip", flush=True)
    area, hold_area, count, slvt = cells.area, cells.hold_area, cells.count, cells.slvt
    parts = [f"top {cells.count}"]
    for master, instances in sorted(cells.blocks.items()):
        if master not in PARTITIONS:
            continue
        path = partitions.get(master)
        if path is None:
            report.cannot("hold/chip", f"no DEF given for the partition {master} (--partition {master}=DEF)")
            report.cannot("slvt/chip", f"no DEF given for the partition {master}")
            return
        try:
            own = Cells(read_layout(path, None, master, [])[0], lefs)
        except CannotCheck as error:
            report.cannot("hold/chip", str(error))
            report.cannot("slvt/chip", str(error))
            return
        area += instances * own.area
        hold_area += instances * own.hold_area
        count += instances * own.count
        slvt += instances * own.slvt
        parts.append(f"{instances} x {master} {own.count}")
    report.result("hold/chip", share(hold_area, area) < HOLD_LIMIT,
                  f"{share(hold_area, area):.2f}% of {area:.1f} um2 over the chip (under {HOLD_LIMIT:g}%)")
    report.result("slvt/chip", share(slvt, count) <= SLVT_LIMIT,
                  f"{share(slvt, count):.2f}% of {count} cells over the chip ({', '.join(parts)}; at most {SLVT_LIMIT:g}%)")


def check_keepout(report, design, masters, zones):
    print("keep-out", flush=True)
    keepout, _ = find_keepout(design)
    print(f"  keep-out {show(keepout)} from the routing blockages of the routed DEF", flush=True)
    inside = []
    for name, component in design.components.items():
        box = component_box(component, masters, design)
        if box is None:
            report.cannot("keepout/cells", f"{name} is not placed")
            return keepout
        if overlaps(box, keepout):
            inside.append(f"{name} ({component['master']})")
    report.result("keepout/cells", not inside, f"{len(inside)} of {len(design.components)} instances inside"
                  + (f": {', '.join(sorted(inside)[:SHOWN])}" if inside else ""))

    # Top-level pins count with the signal wiring
    signal = zones["signal"]
    for name, pin in design.pins.items():
        for layer, box in pin["boxes"]:
            signal.test(f"pin {name}", (layer, *(round(value * design.units) for value in box)))
    layers = f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} and the cuts between them"
    report.result("keepout/signal", not signal.inside, f"signal and clock wires, vias and pins on {layers}: {signal.summary()}"
                  + (f"; {', '.join(signal.inside[:SHOWN])}" if signal.inside else ""))
    supply = zones["supply"]
    report.result("keepout/supply", not supply.inside, f"supply wires and vias on {layers} (M8 and M9 may cross): {supply.summary()}"
                  + (f"; {', '.join(supply.inside[:SHOWN])}" if supply.inside else ""))
    return keepout


def check_chains(report, level, path, design, masters):
    print(f"scan chains ({path})", flush=True)
    if not Path(path).is_file():
        report.cannot("scan/listing", f"no {path}")
        return
    chains, faults, current = [], [], None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if match:
            current = {"port": int(match[1]), "clock": match[2], "length": int(match[3]), "flops": [],
                       "ports": (int(match[4]), int(match[5]))}
            chains.append(current)
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["flops"].append(line.strip())
        elif line.startswith("over limit:"):
            faults.append(line)
        else:
            report.cannot("scan/listing", f"{path}:{number}: unreadable line: {line[:60]}")
            return
    wanted = package_value(SCAN_CHAINS[level])
    ports = [chain["port"] for chain in chains]
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['port']} says {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["ports"] != (chain["port"], chain["port"]):
            faults.append(f"chain {chain['port']} names the ports {chain['ports']}")
        if not chain["flops"]:
            faults.append(f"chain {chain['port']} holds no flop")
    if ports != list(range(wanted)):
        faults.append(f"chains {', '.join(map(str, ports))}, not 0 to {wanted - 1}")
    report.result("scan/listing", not faults, f"{len(chains)} chains listed ({SCAN_CHAINS[level]} = {wanted})"
                  + (f"; {'; '.join(faults[:SHOWN])}" if faults else ""))

    lengths = [len(chain["flops"]) for chain in chains]
    long = [f"chain {chain['port']} {len(chain['flops'])}" for chain in chains if len(chain["flops"]) > CHAIN_LIMIT]
    report.result("scan/length", bool(chains) and not long, f"longest {max(lengths, default=0)} flops, at most {CHAIN_LIMIT} "
                  f"(lengths {', '.join(map(str, lengths))})" + (f"; over: {', '.join(long)}" if long else ""))

    # Hold the listing to the routed DEF
    listed, wrong, clocks = {}, [], {}
    for chain in chains:
        clocks.setdefault(chain["clock"], []).append(chain["port"])
        for flop in chain["flops"]:
            if flop in listed:
                wrong.append(f"{flop} on chains {listed[flop]} and {chain['port']}")
            listed[flop] = chain["port"]
            component = design.components.get(flop)
            if component is None:
                wrong.append(f"{flop} is not in the DEF")
            elif not SCAN_MASTER.fullmatch(component["master"]):
                wrong.append(f"{flop} is a {component['master']}")
    scan_flops = {name for name, component in design.components.items()
                  if SCAN_MASTER.fullmatch(component["master"]) and not SPARE_NAME.fullmatch(name)}
    wrong += [f"the spare {flop} is on chain {listed[flop]}" for flop in sorted(listed) if SPARE_NAME.fullmatch(flop)]
    loose = sorted(scan_flops - set(listed))
    report.result("scan/flops", not wrong and not loose, f"{len(listed)} listed flops, each a scan flop of the routed DEF on one chain; "
                  f"{len(scan_flops)} scan flops in the DEF, spares aside" + (f"; {'; '.join(wrong[:SHOWN])}" if wrong else "")
                  + (f"; {len(loose)} on no chain: {', '.join(loose[:SHOWN])}" if loose else ""))

    # Hold the listing's order to the chains as the routed DEF wires them, so that scan shift reads this layout's
    # chains and not those of an earlier stitch
    netlist = Netlist(design, masters)
    departed = []
    for chain in chains:
        wired, end = wired_chain(netlist, design, chain["port"])
        if wired != chain["flops"] or end != f"scan_out[{chain['port']}]":
            step = next((at for at, (one, other) in enumerate(zip(wired, chain["flops"])) if one != other),
                        min(len(wired), len(chain["flops"])))
            departed.append(f"chain {chain['port']} leaves the wiring at flop {step + 1} (listed "
                            f"{chain['flops'][step] if step < len(chain['flops']) else 'end'}, wired "
                            f"{wired[step] if step < len(wired) else end})")
    report.result("scan/order", bool(chains) and not departed, f"{len(chains)} listed chains in the order that the routed DEF "
                  "wires them, scan_in to scan_out" + (f"; {'; '.join(departed[:SHOWN])}" if departed else ""))
    print(f"  n/a   scan/clocks            chains by clock as listed: "
          + ", ".join(f"{clock} {len(ports)}" for clock, ports in clocks.items())
          + "; the placed design's clock tracing is the floorplan check's", flush=True)


def wired_chain(netlist, design, port):
    """The flops from scan_in[port] on, through buffers, as the DEF connects them, and where the walk ends."""
    net = design.pins.get(f"scan_in[{port}]", {}).get("net")
    if net is None:
        return [], f"scan_in[{port}] unconnected"
    flops = []
    for _ in range(CHAIN_LIMIT * 4):
        nexts = [item for item in netlist.follow(net)
                 if item[0] == "flop" or (item[0] == "port" and base(item[1]) == "scan_out")]
        if len(nexts) != 1:
            return flops, f"{len(nexts)} branches" if nexts else "nothing"
        kind, where = nexts[0]
        if kind == "port":
            return flops, where
        if where in flops:
            return flops, f"a loop at {where}"
        flops.append(where)
        outputs = netlist.output_net(where)
        if not outputs:
            return flops, f"{where} driving nothing"
        net = outputs[0]
    return flops, "no end"


# Cells that keep to the LVT and RVT flavors: hold repair, spares, and the clock network, which is also of one flavor
CLOCK_SINKS = ("scan", "flop", "latch")


def clock_cells(design, masters, netlist):
    """Standard cells on the DEF's clock nets other than the registers and latches that these clock: the clock's
    buffers, inverters and gates, those that drive the SRAMs' clock pins included."""
    cells = set()
    for net in design.clock_nets:
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                continue
            master = masters[design.components[owner]["master"]]
            if master.block or master.physical:
                continue
            if netlist.kind(owner) in CLOCK_SINKS and pin not in master.outputs():
                continue
            cells.add(owner)
    return cells


def flavor_counts(names, design):
    """{flavor: count} of some standard cells."""
    counts = {}
    for name in names:
        flavor = FLAVOR.fullmatch(design.components[name]["master"])[1]
        counts[flavor] = counts.get(flavor, 0) + 1
    return counts


def check_kept_flavors(report, design, masters):
    print("flavors of hold, spare and clock cells", flush=True)
    standard = [name for name, component in design.components.items()
                if not masters[component["master"]].block and not masters[component["master"]].physical]
    hold = [name for name in standard if HOLD_NAME.fullmatch(name) or DELAY_CELL.fullmatch(design.components[name]["master"])]
    spares = [name for name in standard if SPARE_NAME.fullmatch(name)]
    if not design.clock_nets:
        report.cannot("slvt/clock", f"{design.path} marks no net USE CLOCK")
        report.cannot("clock/flavor", f"{design.path} marks no net USE CLOCK")
        clock = None
    else:
        clock = clock_cells(design, masters, Netlist(design, masters))
    for item, names, what in (("slvt/hold", hold, "hold cells (hold buffers and HB delay cells)"),
                              ("slvt/spares", spares, "spare cells"),
                              ("slvt/clock", clock, f"clock cells on {len(design.clock_nets)} clock nets")):
        if names is None:
            continue
        counts = flavor_counts(names, design)
        slvt = [f"{name} ({design.components[name]['master']})" for name in sorted(names)
                if FLAVOR.fullmatch(design.components[name]["master"])[1] == "SL"]
        report.result(item, not slvt, f"{len(slvt)} SLVT of {len(names)} {what} ({flavor_text(counts)})"
                      + (f": {', '.join(slvt[:SHOWN])}" if slvt else ""))
    if clock is not None:
        counts = flavor_counts(clock, design)
        report.result("clock/flavor", len(counts) == 1, f"{len(clock)} clock cells by flavor: {flavor_text(counts)} "
                      "(all must be of one flavor)")


def flavor_text(counts):
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"


def read_spare_listing(path):
    """{instance: (group, kind, master)} of the spares that placement added, from its listing."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["group", "kind", "instance", "master", "x_um", "y_um", "source"]:
        raise CannotCheck(f"{path}: not a spare listing")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or SPARE_NAME.fullmatch(fields[2]) is None:
            raise CannotCheck(f"{path}:{number}: unreadable line: {line[:60]}")
        spares[fields[2]] = (int(fields[0]), fields[1], fields[3])
    if not spares:
        raise CannotCheck(f"{path}: no spares listed")
    return spares


def check_spares(report, design, masters, listing_path, figures_path):
    print(f"spare cells ({listing_path})", flush=True)
    try:
        listing = read_spare_listing(listing_path)
    except CannotCheck as error:
        report.cannot("spares/survived", str(error))
        return
    plan = {}
    for group, kind, master in listing.values():
        plan.setdefault(kind, set()).add(master)
    if any(len(found) != 1 for found in plan.values()) or "tie" not in plan:
        report.cannot("spares/survived", f"{listing_path}: a kind with several masters, or no tie cell")
        return
    plan = {kind: found.pop() for kind, found in plan.items()}

    # Every listed spare as it was added, and placed
    faults, counts = [], {}
    for name, (_, _, master) in sorted(listing.items()):
        component = design.components.get(name)
        if component is None:
            faults.append(f"{name} is gone")
        elif component["master"] != master:
            faults.append(f"{name} is a {component['master']}, not {master}")
        elif component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {component['status'] or 'unplaced'}")
        else:
            counts[master] = counts.get(master, 0) + 1
    extra = sorted(name for name in design.components if SPARE_NAME.fullmatch(name) and name not in listing)
    faults += [f"{name} is not in the listing" for name in extra[:SHOWN]]
    masters_text = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    report.result("spares/survived", not faults and not extra, f"{len(listing)} listed spares in the routed DEF, each placed and "
                  f"of its listed master ({masters_text})" + (f"; {'; '.join(faults[:SHOWN])}" if faults else ""))

    tie = masters.get(plan["tie"])
    if tie is None or len(tie.outputs()) != 1:
        report.cannot("spares/tied", f"no LEF gives the tie cell {plan['tie']} with one output")
        return
    groups = check_spare_groups(report, design, masters, plan, tie.outputs()[0])
    check_spare_area(report, design, masters, groups)

    # Compare with the flow's own figures
    try:
        figures = read_figures(figures_path)
        flow_count = figure(figures, "spare_cells", figures_path)
        flow_area = figure(figures, "spare_area_um2", figures_path)
    except CannotCheck as error:
        report.cannot("spares/flow_figure", str(error))
        return
    count = sum(len(members) for members in groups.values())
    area = spare_area(design, masters)[0]
    good = flow_count == count and abs(flow_area - area) <= AREA_TOLERANCE
    report.result("spares/flow_figure", good, f"the flow's {flow_count:.0f} spare cells of {flow_area:.1f} um2 "
                  + ("agree" if good else f"disagree with {count} of {area:.1f} um2"))


def read_pending(path):
    """{key: reason} of the open items of this script, whose keys start with layout/."""
    if not Path(path).is_file():
        return {}
    rows = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("layout/"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
            if len(rows[words[0]].split()) < 3:
                raise CannotCheck(f"{path}: {words[0]} needs its reason, in three words or more")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds a routed level to the layout targets that sign-off does not measure.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--chains", required=True, help="the scan chain listing of the level")
    parser.add_argument("--figures", required=True, help="the flow's figures of the routed level")
    parser.add_argument("--spares", required=True, help="the listing of the spare cells that placement added")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF", help="a partition's routed DEF, for the top")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"), help="open items; rows layout/LEVEL/ITEM")
    arguments = parser.parse_args()

    print(f"check_layout: {arguments.level}", flush=True)
    try:
        report = LayoutReport(arguments.level, read_pending(arguments.pending))
    except CannotCheck as error:
        print(f"  FAIL  cannot check: {error}")
        print(f"LAYOUT CHECK FAIL {arguments.level}: could not run to the end")
        return 2
    try:
        lefs = [name for value in arguments.lef for name in value.split()]
        if not lefs:
            raise CannotCheck("no LEF given")
        technology = read_technology(lefs[0])
        masters, _ = read_lef(lefs)
        partitions = {}
        for pair in arguments.partition:
            name, equals, path = pair.partition("=")
            if not equals or name not in PARTITIONS:
                raise CannotCheck(f"--partition {pair!r} is not PARTITION=DEF")
            partitions[name] = path
        print(f"reading {arguments.layout}", flush=True)
        design, zones = read_layout(arguments.layout, technology, arguments.level, KEEPOUT_LAYERS + KEEPOUT_CUTS)
        cells = Cells(design, masters)
        check_cells(report, cells, arguments.figures)
        check_kept_flavors(report, design, masters)
        if arguments.level == "ralu_top":
            check_chip(report, cells, partitions, masters)
            keepout = check_keepout(report, design, masters, zones)
            check_channels(report, arguments.level, design, masters, keepout)
        else:
            report.skip("utilization", "the starting utilization is the floorplan check's, on the floorplan DEF")
            report.skip("keepout", "the keep-out lies in the top's centre column")
            report.skip("channels", "channels lie between partitions, at the top")
        check_chains(report, arguments.level, arguments.chains, design, masters)
        check_spares(report, design, masters, arguments.spares, arguments.figures)
    except (CannotCheck, OSError, ValueError, KeyError, IndexError) as error:
        words = str(error) if isinstance(error, CannotCheck) else f"{type(error).__name__} {error}"
        print(f"  FAIL  run                    cannot measure: {words}", flush=True)
        print(f"LAYOUT CHECK FAIL {arguments.level}: could not run to the end")
        return 2
    for key in report.unused():
        report.result(f"pending/{key}", False, "nothing fails under this open item: remove the row")
    verdict = "FAIL" if report.failed else "OPEN" if report.open else "PASS"
    print(f"LAYOUT CHECK {verdict} {arguments.level}: {report.passed} passed, {report.open} open, {report.failed} failed"
          + (f", {report.unmeasured} not measured" if report.unmeasured else ""))
    return 2 if report.unmeasured else 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
