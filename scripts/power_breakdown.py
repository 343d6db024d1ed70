#!/usr/bin/env python3
"""Workload power by group of cells."""

import argparse
import gzip
import json
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVORS = ("RVT", "LVT", "SLVT")
SUM_TOLERANCE_PCT = 0.5

# Cells without Liberty that may stand in a layout, by LEF class
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

GROUPS = (
    ("sram", "SRAM clock pins"),
    ("sram_fixed", "SRAM fixed charges"),
    ("partitions", "partitions, from their own runs"),
    ("partition_fixed", "SRAM fixed charges in the partitions"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("useful_skew", "useful-skew delay cells"),
    ("flops", "flops"),
    ("hold", "hold buffers"),
    ("ports", "port buffers"),
    ("spares", "spares"),
    ("logic", "combinational logic"),
    ("physical", "physical cells"),
)

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "switching_power_mw",
           "internal_power_mw", "leakage_power_mw", "macro_power_mw")

# Instance names that synthesis, the flow and the router give
KNOWN_NAMES = re.compile(r"""
    ^_\d+_$ | \. | \$_
    | ^(FILLER|TAP|PHY_EDGE_ROW)_
    | ^(clkbuf|clone|spare|sram_clock)_ | ^clkload\d+$ | ^hold
    | ^(rebuffer|load_slew|wire|max_length|split|remap|input|output|useful_skew|clkgate_enable)\d+$
    | _port_buffer\d+$ | ^clock_root_delay_\d+$ | ^clock_trunk_\d+$
""", re.VERBOSE)
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload\d|sram_clock_|clock_root_delay_|clock_trunk_)")
PORT_NAMES = re.compile(r"^(input|output)\d+$|_port_buffer\d+$")
PARTITION_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.gate = False
        self.memory = False
        self.macro = False


# Liberty

LIBERTY = re.compile(r"""
    ^\s*(?:(cell|pin|bus|pg_pin|ff|latch|ff_bank|latch_bank|memory|test_cell)\s*\(\s*"?([^")]*?)"?\s*\)
    | (direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;)
""", re.MULTILINE | re.VERBOSE)


def read_liberty(path, cells, macro=False):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = None
    for match in LIBERTY.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, Cell(name))
            cell.macro = macro
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = cell.pins.setdefault(name, {"direction": None, "function": None, "clock": False})
        elif group in ("pg_pin", "test_cell"):
            pin = None
        elif group in ("ff", "latch", "ff_bank", "latch_bank"):
            cell.sequential = True
        elif group == "memory":
            cell.memory = True
        elif attribute == "clock_gating_integrated_cell":
            cell.gate = True
        elif pin is not None and attribute == "direction":
            pin["direction"] = value
        elif pin is not None and attribute == "function":
            pin["function"] = value
        elif pin is not None and attribute == "clock":
            pin["clock"] = value == "true"


def liberty_files(folder):
    files = [path for path in sorted(folder.iterdir())
             if re.search(r"_(%s)_TT_nldm_\w+\.lib(\.gz)?$" % "|".join(FLAVORS), path.name)]
    if not files:
        raise Failure(f"no typical Liberty files in {folder}")
    return files


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            found = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", match.group(2), re.MULTILINE)
            if found:
                classes[match.group(1)] = " ".join(found.group(1).split())
    return classes


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Failure(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        return token

    def bits(name, select):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in netlist.buses:
            return bits(name, netlist.buses[name])
        return [name]

    def read_range():
        take("[")
        high = int(take())
        low = high
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
        return high, low

    def read_expression():
        token = tokens[position]
        if token == "{":
            take("{")
            nets = read_expression()
            while tokens[position] == ",":
                take(",")
                nets += read_expression()
            take("}")
            return nets
        if token[0].isdigit() or token[0] == "'":
            take()
            size = token.split("'")[0]
            return [None] * (int(size) if size and "'" in token else 1)
        name = identifier(take())
        select = read_range() if tokens[position] == "[" else None
        return bits(name, select)

    take("module")
    netlist.name = identifier(take())
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            select = read_range() if tokens[position] == "[" else None
            while True:
                name = identifier(take())
                if select is not None:
                    netlist.buses[name] = select
                if keyword != "wire":
                    for net in bits(name, select):
                        netlist.ports[net] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
        elif keyword == "module":
            raise Failure(f"{path}: more than one module, and only a flat netlist can be read")
        else:
            cell = identifier(keyword)
            if tokens[position] == "#":
                raise Failure(f"{path}: parameters on an instance of {cell}")
            name = identifier(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    raise Failure(f"{path}: {name} connects by position")
                pin = identifier(take())
                take("(")
                pins[pin] = read_expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
    return netlist


# Inputs of the run folder

def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields in {line.strip()!r}")
            try:
                power = tuple(float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unread power in {line.strip()!r}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], power)
    return rows


def read_clock_ports(path):
    ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([^\]}]+)\}?\]", path.read_text())
    names = [name for group in ports for name in group.split()]
    if not names:
        raise Failure(f"{path}: no create_clock on a port")
    return names


def read_configuration(path):
    configuration = tomllib.loads(path.read_text())
    included = configuration.get("include", [])
    if isinstance(included, str):
        included = [included]
    fixed = {}
    for name in included:
        limits = tomllib.loads((ROOT / name).read_text())
        fixed.update(limits.get("power", {}).get("macro_mw", {}))
    reports = {macro["name"]: macro["report"] for macro in configuration.get("macro", []) if "report" in macro}
    return fixed, reports


def read_partitions(report, reports, folder):
    notes = []
    for check in report.get("checks", {}).values():
        if isinstance(check, dict):
            notes += check.get("notes", [])
    partitions = {}
    for note in notes:
        match = PARTITION_NOTE.search(note)
        if match:
            partitions[match.group(1)] = {"power_mw": float(match.group(2)), "split": None, "source": "note"}

    # Take the split from the partition's own run where it stands beside this one
    for cell, entry in partitions.items():
        if cell not in reports:
            continue
        path = Path(reports[cell].replace("$runs", str(folder.parent)))
        if not path.is_file():
            entry["source"] = f"note only, no {path}"
            continue
        figures = json.loads(path.read_text())["figures"]
        if round(figures["power_mw"], 2) != entry["power_mw"]:
            raise Failure(f"{path}: power_mw {figures['power_mw']:.4f} mW is not the {entry['power_mw']} mW "
                          f"that this run counts for {cell}")
        entry["power_mw"] = figures["power_mw"]
        entry["split"] = tuple(figures[key] for key in ("internal_power_mw", "switching_power_mw",
                                                         "leakage_power_mw"))
        entry["source"] = str(path)
    return partitions


# Grouping

class Design:
    """Flat netlist joined to Liberty, with the loads of each net and the outputs of each instance."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.output_ports = set()
        for net, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports.add(find(net))

        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin, nets in pins.items():
                direction = cell.pins.get(pin, {}).get("direction")
                if direction is None:
                    raise Failure(f"cannot group {name} (cell {cell_name}): pin {pin} has no direction in Liberty")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "input":
                        self.loads[find(net)].append((name, pin))
                    elif direction == "output":
                        self.outputs[name].append(find(net))

    def kind(self, name):
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.macro:
            return "macro"
        if cell.gate:
            return "gate"
        if cell.sequential:
            return "sequential"
        return "logic"

    def clock_network(self, ports):
        network = set()
        queue = []
        for port in ports:
            net = self.find(port)
            if self.netlist.ports.get(port) != "input":
                raise Failure(f"clock port {port} is not an input of {self.netlist.name}")
            queue.append(net)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for name, pin in self.loads[net]:
                kind = self.kind(name)
                cell = self.cells[self.netlist.instances[name][0]]
                if kind == "logic" or (kind == "gate" and cell.pins[pin]["clock"]):
                    network.add(name)
                    for output in self.outputs[name]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        return network


def unit_of(name, level, partitions=()):
    if name.startswith("spare_"):
        return "spares"
    if name in partitions:
        return name
    return name.split(".", 1)[0] if "." in name else level


def assign_units(design, logic, through, passing, level, partitions):
    """Unit of each combinational cell, by the endpoints of its fan-out cone."""
    endpoints = {}
    units = []

    def endpoint(key, unit):
        if key not in endpoints:
            endpoints[key] = len(units)
            units.append(unit)
        return endpoints[key]

    # Flops, SRAMs and partitions behind each clock cell and gate
    sinks = {}

    def clock_sinks(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in sinks:
                continue
            following = [load for net in design.outputs[name] for load, _ in design.loads[net]]
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for load in following if load in passing and load not in sinks]
                continue
            found = set()
            for net in design.outputs[name]:
                if net in design.output_ports:
                    found.add(endpoint(("port", net), None))
            for load in following:
                if load in passing:
                    found |= sinks.get(load, set())
                elif design.kind(load) in ("sequential", "macro"):
                    found.add(endpoint(load, unit_of(load, level, partitions)))
            sinks[name] = frozenset(found)
        return sinks[start]

    # Cones in reverse topological order of the combinational cells
    cones = {}
    state = {}
    for start in logic:
        if start in cones:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) is None:
                state[name] = "open"
                for net in design.outputs[name]:
                    for load, _ in design.loads[net]:
                        if load in through:
                            if state.get(load) == "open":
                                raise Failure(f"cannot group {load}: it is on a combinational loop")
                            if state.get(load) is None:
                                stack.append(load)
                continue
            stack.pop()
            if state[name] == "done":
                continue
            parts = []
            for net in design.outputs[name]:
                if net in design.output_ports:
                    parts.append(frozenset([endpoint(("port", net), None)]))
                for load, _ in design.loads[net]:
                    if load in through:
                        parts.append(cones[load])
                    elif load in passing:
                        parts.append(clock_sinks(load))
                    elif design.kind(load) in ("sequential", "macro"):
                        parts.append(frozenset([endpoint(load, unit_of(load, level, partitions))]))
            if len(parts) == 1:
                cones[name] = parts[0]
            else:
                cones[name] = frozenset().union(*parts)
            state[name] = "done"

    assignment = {}
    for name in logic:
        counts = Counter(units[index] for index in cones[name] if units[index] is not None)
        if counts:
            assignment[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        elif cones[name]:
            assignment[name] = "output logic"
        else:
            raise Failure(f"cannot group {name}: its fan-out reaches no flop, SRAM, partition or output port")
    return assignment


def group_instances(table, design, lef_classes, partitions, clock_ports, level):
    netlist = design.netlist
    cells = design.cells
    problems = []
    groups = {}
    partition_names = [name for name, (cell, _) in netlist.instances.items() if cell in partitions]

    # Every netlist instance is in the table, with the same cell
    for name, (cell, _) in netlist.instances.items():
        if name not in table:
            problems.append(f"cannot group {name} (cell {cell}): not in the power table")
        elif table[name][0] != cell:
            problems.append(f"cannot group {name}: cell {table[name][0]} in the table, {cell} in the netlist")

    clock = design.clock_network(clock_ports)
    for name, (cell_name, power) in table.items():
        cell = cells.get(cell_name)
        known = KNOWN_NAMES.search(name) or any(re.match(rf"^{re.escape(partition)}(_delay\d+|_branch_\d+)?$", name)
                                                 for partition in partition_names)
        if not known:
            problems.append(f"cannot group {name} (cell {cell_name}): the name fits no known pattern")
            continue
        if cell is None:
            lef_class = lef_classes.get(cell_name, "")
            if not lef_class.startswith(PHYSICAL_CLASSES):
                problems.append(f"cannot group {name} (cell {cell_name}): the cell has no Liberty")
            elif name in netlist.instances and any(netlist.instances[name][1].values()):
                problems.append(f"cannot group {name} (cell {cell_name}): a {lef_class} cell with connections")
            elif any(power):
                problems.append(f"cannot group {name} (cell {cell_name}): a {lef_class} cell that draws power")
            else:
                groups[name] = "physical"
            continue
        if name not in netlist.instances:
            problems.append(f"cannot group {name} (cell {cell_name}): not in the netlist")
            continue

        outputs = [pin for pin in cell.pins.values() if pin["direction"] == "output"]
        constant = all(pin["function"] in ("0", "1") for pin in outputs)
        if cell.macro:
            if cell_name in partitions:
                groups[name] = "partitions"
            elif cell.memory:
                groups[name] = "sram"
            else:
                problems.append(f"cannot group {name} (cell {cell_name}): a macro that is neither an SRAM "
                                f"nor a partition with its own run")
        elif name.startswith("spare_"):
            groups[name] = "spares"
        elif constant and not cell.sequential and not cell.gate:
            groups[name] = "physical"
        elif cell.gate:
            groups[name] = "clock_gates"
        elif name.startswith("useful_skew"):
            if name in clock:
                groups[name] = "useful_skew"
            else:
                problems.append(f"cannot group {name} (cell {cell_name}): a useful-skew cell off the clock network")
        elif name in clock:
            groups[name] = "clock_tree"
        elif CLOCK_NAMES.search(name):
            problems.append(f"cannot group {name} (cell {cell_name}): named as a clock cell, but no clock port "
                            f"reaches it")
        elif cell.sequential:
            groups[name] = "flops"
        elif name.startswith("hold"):
            groups[name] = "hold"
        elif PORT_NAMES.search(name):
            groups[name] = "ports"
        elif any(pin["function"] for pin in outputs):
            groups[name] = "logic"
        else:
            problems.append(f"cannot group {name} (cell {cell_name}): no output with a Liberty function")

    if problems:
        raise Failure("\n".join(problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else [])))

    # Cones run through every buffer and gate off the clock network, and on through clock gates to their flops
    logic = {name for name, group in groups.items() if group == "logic"}
    through = {name for name in netlist.instances
               if name in groups and name not in clock and design.kind(name) == "logic"}
    passing = clock | {name for name, group in groups.items() if group == "clock_gates"}
    return groups, assign_units(design, logic, through, passing, level, set(partition_names))


# Report

def table_text(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def power_row(label, count, power, total):
    internal, switching, leakage, sum_mw = power
    shown = [f"{value:.3f}" if value is not None else "" for value in (internal, switching, leakage)]
    return [label, str(count) if count is not None else "", *shown, f"{sum_mw:.3f}", f"{100 * sum_mw / total:.2f}"]


HEADER = ["Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of one configuration")
    parser.add_argument("--out", required=True, help="reStructuredText table file to write")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--lef", action="append", default=[], help="the kit's cell LEF, for physical cells")
    parser.add_argument("--config", help="sign-off configuration (default signoff/NAME.toml)")
    arguments = parser.parse_args()

    started = time.monotonic()
    folder = Path(arguments.run)
    try:
        report = json.loads((folder / "report.json").read_text())
        name = report["name"]
        level = report["top"]
        figures = report["figures"]
        missing = [key for key in FIGURES if key not in figures]
        if missing:
            raise Failure(f"{folder / 'report.json'}: no {', '.join(missing)}")
        print(f"power_breakdown: {name} from {folder}", flush=True)

        # Read the kit, the macros and the run's own files
        cells = {}
        for path in liberty_files(Path(arguments.liberty)):
            read_liberty(path, cells)
        for path in sorted((folder / "power").glob("macro*.lib")):
            read_liberty(path, cells, macro=True)
        lef_classes = read_lef_classes([Path(path) for path in arguments.lef])
        print(f"  {len(cells)} Liberty cells, {len(lef_classes)} LEF cells "
              f"({time.monotonic() - started:.1f} s)", flush=True)

        table = read_table(folder / "power/instances.tsv")
        netlist = read_netlist(folder / "layout/final.v")
        clock_ports = read_clock_ports(folder / "power/mode.sdc")
        print(f"  {len(table)} instances in the table, {len(netlist.instances)} in the netlist, clocks "
              f"{' '.join(clock_ports)} ({time.monotonic() - started:.1f} s)", flush=True)

        configuration = Path(arguments.config) if arguments.config else ROOT / f"signoff/{name}.toml"
        fixed, reports = read_configuration(configuration)
        partitions = read_partitions(report, reports, folder)

        # Group the instances and assign the logic to units
        design = Design(netlist, cells)
        groups, units = group_instances(table, design, lef_classes, partitions, clock_ports, level)
        print(f"  grouped, {len(units)} logic cells assigned to units ({time.monotonic() - started:.1f} s)",
              flush=True)
    except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError, Failure) as error:
        for line in str(error).splitlines():
            print(f"power_breakdown: {line}")
        print(f"POWER BREAKDOWN FAIL {arguments.run}")
        return 1

    power_mw = figures["power_mw"]

    # Sums by group and by unit
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flop_units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    logic_units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, power) in table.items():
        group = groups[instance]
        targets = [sums[group]]
        if group == "flops":
            targets.append(flop_units[unit_of(instance, level)])
        elif group == "logic":
            targets.append(logic_units[units[instance]])
        for target in targets:
            target[0] += 1
            for index in range(4):
                target[index + 1] += power[index]

    rows = []
    for key, label in GROUPS:
        if key == "sram_fixed":
            counts = Counter(table[instance][0] for instance, group in groups.items() if group == "sram")
            charge = sum(counts[cell] * float(mw) for cell, mw in fixed.items())
            unlisted = sorted(cell for cell in counts if cell not in fixed)
            if unlisted:
                print(f"power_breakdown: no [power] macro_mw for {', '.join(unlisted)}; no fixed charge counted")
            if charge:
                rows.append((label, sum(counts[cell] for cell in fixed), (None, None, None, charge)))
        elif key == "partitions":
            if sums[key][0]:
                counts = Counter(table[instance][0] for instance, group in groups.items() if group == "partitions")
                split = [0.0, 0.0, 0.0]
                whole = 0.0
                for cell, count in counts.items():
                    whole += count * partitions[cell]["power_mw"]
                    if partitions[cell]["split"] is None:
                        split = None
                    elif split is not None:
                        split = [a + count * b for a, b in zip(split, partitions[cell]["split"])]
                if split is None:
                    rows.append((label, sum(counts.values()), (None, None, None, whole)))
                else:
                    rows.append((label, sum(counts.values()), (*split, sum(split))))
                    rows.append((GROUPS[3][1], None, (None, None, None, whole - sum(split))))
        elif key == "partition_fixed":
            continue
        elif sums[key][0] or key in ("flops", "logic", "clock_tree"):
            rows.append((label, sums[key][0], tuple(sums[key][1:])))
    total = sum(row[2][3] for row in rows)
    difference = 100 * (total - power_mw) / power_mw

    lines = [f"Workload power of {name}", "=" * len(f"Workload power of {name}"), "",
             f"From the sign-off run in ``{folder}``, whose ``power_mw`` is {power_mw:.3f} mW.", ""]
    lines += table_text(HEADER, [power_row(label, count, power, power_mw) for label, count, power in rows]
                        + [power_row("sum of the groups", None, (None, None, None, total), power_mw)])
    for key, label in (("flops", "Flops"), ("logic", "Combinational logic")):
        split = flop_units if key == "flops" else logic_units
        lines += ["", f"{label} by unit", "-" * len(f"{label} by unit"), ""]
        unit_rows = sorted(split.items(), key=lambda item: (-item[1][4], item[0]))
        if unit_rows:
            lines += table_text(["Unit"] + HEADER[1:],
                                [power_row(unit, values[0], values[1:], power_mw) for unit, values in unit_rows])
        else:
            lines.append("None.")
    lines += ["", "Figures of the report", "---------------------", ""]
    lines += table_text(["Figure", "mW"], [[f"``{key}``", f"{figures[key]:.3f}"] for key in FIGURES])
    verdict = abs(difference) <= SUM_TOLERANCE_PCT
    lines += ["", f"The groups sum to {total:.3f} mW, {difference:+.3f}% against ``power_mw`` "
                  f"({'within' if verdict else 'outside'} the {SUM_TOLERANCE_PCT}% allowed)."]
    for cell, entry in sorted(partitions.items()):
        lines.append(f"Each {cell} counts with {entry['power_mw']:.3f} mW ({entry['source']}).")

    print("\n".join(lines))
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"power_breakdown: table written to {out} ({time.monotonic() - started:.1f} s)")
    if not verdict:
        print(f"POWER BREAKDOWN FAIL {arguments.run}: the groups are {difference:+.3f}% off power_mw")
        return 1
    print(f"POWER BREAKDOWN PASS {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
