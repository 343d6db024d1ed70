#!/usr/bin/env python3
"""Hand-off trial: the views of build/handoff read as chip integration reads them.

A fresh folder gets a copy of the hand-off views and nothing else of the build. Plain OpenSTA then times the top
from its netlist, the kit's Liberty at the corner, the partitions' Liberty views, the SPEF of the corner (max RC
at SS, min RC at FF) and the hand-off SDC, in each mode. A session fails on an error, on a warning after the
kit's own libraries are read (an SDC line that matched nothing, a view or netlist line not understood), on a
driver with loads and no parasitics, and on negative slack that signoff/pending does not list. KLayout then
reads each level's GDS beside its LEF, and the outline, every pin's layer, shape and label, and the obstructions
over the outline on the routing layers must agree.

Each speed grade is tried on its own files (--suffix, such as _1150 for ralu_top_1150_func_slow.sdc), and every
level's func SDC must set clk to the grade's period (--period), so that one grade's constraints cannot stand in
for the other's. A grade's negative slack is a listed miss where signoff/pending has a row for the grade's
configuration (ralu_top_1150:slack).

With --bad-inputs the check is run on three spoiled copies and must fail on each: the top's LEF with the clk pin
moved 1 um east, the func SDC with one port delay on a port that the top does not have, and the func SDC with
another period. On run 8 (build/r9) the first two were caught, with these faults:

    clk: LEF shape on M5 at (188.824,250.476;188.848,250.56) has no GDS pin shape
    clk: GDS label on M5 at 187.836,250.518 lies outside its LEF shapes
    warning at step constraints: Warning 366: unread_line.sdc line 7028, port 'ig_no_such_port' not found.

The third was caught on the hand-off of a layout built at 869 ps, with this fault:

    other_grade.sdc sets clk to 952 ps, not the grade's 869 ps
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": ("slow", "max"), "FF": ("fast", "min")}
ROUTING_LAYERS = {"ralu_top": 7, "ralu_lane": 6, "ralu_slicer": 6}
PARTITIONS = ("ralu_lane", "ralu_slicer")


def progress(text):
    print(text, flush=True)


def pending_rows(path):
    if path is None or not path.is_file():
        return []
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def listed(rows, level, check, mode, corner):
    key = f"{check}/{mode}/{corner}"
    return any(row.split()[0] == f"{level}:slack" and key in row for row in rows)


# Timing of the top

def time_top(work, mode, corner, kit_libs, suffix, sdc=None):
    """One OpenSTA session; returns (figures, faults)."""
    view_corner, rc = CORNERS[corner]
    folder = work / "handoff"
    report = work / "reports"
    report.mkdir(exist_ok=True)
    prefix = report / f"ralu_top_{mode}_{corner}"
    environment = dict(os.environ,
                       KIT_LIBS=" ".join(kit_libs),
                       VIEW_LIBS=" ".join(str(folder / p / f"{p}_{view_corner}.lib") for p in PARTITIONS),
                       NETLIST=str(folder / "ralu_top" / "ralu_top.v"), DESIGN_NAME="ralu_top",
                       SPEF=str(folder / "ralu_top" / f"ralu_top_{rc}.spef"),
                       SDC_FILE=str(sdc or folder / "ralu_top" / f"ralu_top{suffix}_{mode}_{view_corner}.sdc"),
                       REPORT_PREFIX=str(prefix))
    started = time.time()
    run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_check.tcl")],
                         cwd=work, env=environment, capture_output=True, text=True, timeout=1800)
    log = run.stdout + run.stderr
    Path(f"{prefix}.log").write_text(log)
    faults, figures, step = [], {}, None
    kit_warnings = 0
    for line in log.splitlines():
        if line.startswith("STEP "):
            step = line.split()[1]
            continue
        if line.startswith("RESULT "):
            _, name, value = line.split()
            figures[name] = float(value)
            continue
        if re.match(r"^(Error|\[ERROR)", line):
            faults.append(f"error: {line.strip()}")
        elif re.match(r"^(Warning|\[WARNING)", line):
            if step == "kit":
                kit_warnings += 1
            else:
                faults.append(f"warning at step {step}: {line.strip()}")
    if run.returncode != 0:
        faults.append(f"sta exited with {run.returncode}")
    if step != "done":
        faults.append(f"the session stopped at step {step}")
    for name in ("setup_wns_ps", "hold_wns_ps", "loaded_unannotated"):
        if name not in figures:
            faults.append(f"no {name} in the session's output")
    if figures.get("loaded_unannotated", 0) > 0:
        faults.append(f"{figures['loaded_unannotated']:.0f} drivers with loads have no parasitics")
    figures["kit_warnings"] = kit_warnings
    figures["seconds"] = time.time() - started
    return figures, faults


# Core period of the hand-off constraints

CLOCK = re.compile(r"^(create_clock -name clk -period )([0-9.]+)", re.M)


def check_period(sdc, period):
    """The clk period that a hand-off SDC sets, against the grade's; returns the faults."""
    if not sdc.is_file():
        return [f"{sdc.name} is missing"]
    found = CLOCK.search(sdc.read_text())
    if not found:
        return [f"{sdc.name} creates no clock clk"]
    if abs(float(found.group(2)) - period) > 1e-3:
        return [f"{sdc.name} sets clk to {float(found.group(2)):g} ps, not the grade's {period:g} ps"]
    return []


# Layout views

def read_lef(path):
    """SIZE, pins as {name: [(layer, box)]} and obstructions as {layer: [box]}, boxes in um."""
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path} has no MACRO or SIZE")
    pins, obstructions = {}, {}
    section, name, layer = None, None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == name:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[name].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def check_layout(level, gds, lef):
    import klayout.db as db

    faults = []
    name, size, pins, obstructions = read_lef(lef)
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    unit = layout.dbu
    if top.name != name:
        faults.append(f"GDS top cell {top.name}, LEF macro {name}")

    def box_of(values):
        return db.Box(*(round(value / unit) for value in values))

    # Outline: the DIEAREA shape of the GDS against the LEF's SIZE at the origin
    die = layout.find_layer(235, 0)
    outline = box_of((0.0, 0.0, size[0], size[1]))
    if die is None or top.shapes(die).is_empty():
        faults.append("GDS has no die area shape (235/0)")
    else:
        area = db.Region(top.shapes(die)).bbox()
        if area != outline:
            faults.append(f"outline: GDS {area.to_dtype(unit)}, LEF {outline.to_dtype(unit)}")

    # Pin shapes (datatype 251) and labels (datatype 2) of each metal, from the platform's layer map
    numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
    shapes, labels = {}, {}
    for metal, number in numbers.items():
        index = layout.find_layer(number, 251)
        shapes[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(number, 2)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((metal, db.Point(shape.text.x, shape.text.y)))

    checked = 0
    for pin, entries in pins.items():
        if not entries:
            faults.append(f"{pin}: no shape in the LEF")
            continue
        for layer, values in entries:
            box = box_of(values)
            if layer not in shapes or not (db.Region(box) - shapes[layer]).is_empty():
                faults.append(f"{pin}: LEF shape on {layer} at {box.to_dtype(unit)} has no GDS pin shape")
        found = labels.get(pin, [])
        if not found:
            faults.append(f"{pin}: no GDS label")
        for layer, point in found:
            if not any(layer == other and box_of(values).contains(point) for other, values in entries):
                faults.append(f"{pin}: GDS label on {layer} at {point.to_dtype(unit)} lies outside its LEF shapes")
        checked += 1
    for label in labels:
        if label not in pins:
            faults.append(f"GDS label {label} is no LEF pin")

    # Obstructions over the whole outline on every routing layer, the keep-out with it
    for index in range(1, ROUTING_LAYERS[level] + 1):
        layer = f"M{index}"
        covered = db.Region()
        for values in obstructions.get(layer, []):
            covered.insert(box_of(values))
        if not (db.Region(outline) - covered).is_empty():
            faults.append(f"{layer}: the LEF obstructions leave part of the outline open")
    return checked, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", type=Path, required=True, help="the hand-off folder, build/handoff")
    parser.add_argument("--work", type=Path, required=True, help="fresh folder for the trial; emptied first")
    parser.add_argument("--slow-libs", nargs="+", required=True, help="the kit's Liberty at SS")
    parser.add_argument("--fast-libs", nargs="+", required=True, help="the kit's Liberty at FF")
    parser.add_argument("--pending", type=Path, help="signoff/pending, whose slack rows are listed misses")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--suffix", default="", help="the grade's suffix after the level's name, such as _1150")
    parser.add_argument("--period", type=float, required=True, help="the grade's core period, in ps")
    parser.add_argument("--bad-inputs", action="store_true", help="check that three spoiled copies fail")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(arguments.handoff.resolve(), work / "handoff", copy_function=os.link
                    if os.stat(arguments.handoff).st_dev == os.stat(work).st_dev else shutil.copy2)
    progress(f"hand-off views copied to {work / 'handoff'}")
    libs = {"SS": arguments.slow_libs, "FF": arguments.fast_libs}
    if arguments.bad_inputs:
        return bad_inputs(work, libs, arguments.suffix, arguments.period)

    rows = pending_rows(arguments.pending)
    faults, results = [], []
    main_mode = arguments.modes[0]
    for level in ROUTING_LAYERS:
        for view_corner, _ in CORNERS.values():
            sdc = work / "handoff" / level / f"{level}{arguments.suffix}_{main_mode}_{view_corner}.sdc"
            faults += [f"{level}: {fault}" for fault in check_period(sdc, arguments.period)]
    progress(f"core clock period of every level's {main_mode} constraints checked against {arguments.period:g} ps")
    for mode in arguments.modes:
        for corner in CORNERS:
            progress(f"timing ralu_top{arguments.suffix}, {mode} mode, {corner}")
            figures, session_faults = time_top(work, mode, corner, libs[corner], arguments.suffix)
            faults += [f"{mode} {corner}: {fault}" for fault in session_faults]
            for check, name in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                value = figures.get(name)
                note = ""
                if value is not None and value < 0:
                    if listed(rows, f"ralu_top{arguments.suffix}", check, mode, corner):
                        note = "listed in signoff/pending"
                    else:
                        faults.append(f"{mode} {corner}: {check} WNS {value:.1f} ps")
                        note = "MISSED"
                results.append((mode, corner, check, value, note))
            progress(f"  setup WNS {figures.get('setup_wns_ps')} ps, hold WNS {figures.get('hold_wns_ps')} ps, "
                     f"{figures['kit_warnings']} warnings from the kit's libraries, {figures['seconds']:.0f} s")

    for level in ROUTING_LAYERS:
        progress(f"reading {level}.gds with {level}.lef")
        checked, layout_faults = check_layout(level, work / "handoff" / level / f"{level}.gds",
                                              work / "handoff" / level / f"{level}.lef")
        faults += [f"{level}: {fault}" for fault in layout_faults]
        progress(f"  {checked} pins compared, {len(layout_faults)} disagreements")

    progress("")
    progress(f"{'Mode':6} {'Corner':6} {'Check':6} {'WNS (ps)':>9}")
    for mode, corner, check, value, note in results:
        shown = "-" if value is None else f"{value:9.1f}"
        progress(f"{mode:6} {corner:6} {check:6} {shown:>9}  {note}")
    for fault in faults:
        progress(f"FAULT: {fault}")
    progress(f"HANDOFF CHECK {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def bad_inputs(work, libs, suffix, period):
    caught = 0

    # Move the clk pin of the top's LEF 1 um east
    lef = work / "handoff" / "ralu_top" / "ralu_top.lef"
    moved = work / "moved_pin.lef"
    text = lef.read_text()
    block = re.search(r"  PIN clk\n.*?  END clk\n", text, re.S)
    shifted = re.sub(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)",
                     lambda m: "RECT  " + " ".join(f"{float(v) + (1.0 if i % 2 == 0 else 0.0):g}"
                                                  for i, v in enumerate(m.groups())), block.group(0))
    moved.write_text(text.replace(block.group(0), shifted))
    progress("layout check with the clk pin moved 1 um east in the LEF")
    _, faults = check_layout("ralu_top", work / "handoff" / "ralu_top" / "ralu_top.gds", moved)
    for fault in faults:
        progress(f"  caught: {fault}")
    caught += bool(faults)

    # Add a port delay on a port that does not exist to the func SDC
    sdc = work / "unread_line.sdc"
    func_sdc = work / "handoff" / "ralu_top" / f"ralu_top{suffix}_func_slow.sdc"
    sdc.write_text(func_sdc.read_text()
                   + "set_input_delay 100 -clock [get_clocks {clk}] [get_ports {ig_no_such_port}]\n")
    progress("timing with an SDC line that names a port the top does not have")
    _, faults = time_top(work, "func", "SS", libs["SS"], suffix, sdc=sdc)
    for fault in faults:
        progress(f"  caught: {fault}")
    caught += bool(faults)

    # Move the func SDC's clk period by the 83 ps between the grades
    other = work / "other_grade.sdc"
    other.write_text(CLOCK.sub(lambda found: f"{found.group(1)}{period + 83:g}", func_sdc.read_text(), count=1))
    progress(f"period check with the func SDC's clk period moved from {period:g} to {period + 83:g} ps")
    faults = check_period(other, period)
    for fault in faults:
        progress(f"  caught: {fault}")
    caught += bool(faults)

    progress(f"BAD INPUTS {'CAUGHT' if caught == 3 else 'MISSED'}: {caught} of 3")
    return 0 if caught == 3 else 1


if __name__ == "__main__":
    sys.exit(main())
