#!/usr/bin/env python3
"""Four-state reset simulation of the top, routed and as RTL.

The simulator command is a template with {files} and {top}, given by the make rules.
"""

import argparse
import re
import sys
from pathlib import Path

import gate_sim

CONTROLS = ("ig_ready", "eg_valid", "eg_last", "apb_pready", "apb_pslverr")
NETLISTS = ("ralu_top", "ralu_slicer", "ralu_lane")


def without_core_reset(netlist, target):
    """A copy of the top's netlist whose pins on rst_n are tied high, so that the core reset never arrives."""
    text, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", netlist.read_text())
    if count == 0:
        gate_sim.fail(f"xprop: no pin on rst_n in {netlist}")
    target.write_text(text)
    return count


def parse(log):
    text = log.read_text(errors="replace") if log.exists() else ""
    unknown = {name: (int(count), int(samples), float(last)) for name, count, samples, last in re.findall(
        r"^xprop: (\w+) unknown in (\d+) of (\d+) samples after release, last unknown at (-?[\d.]+) ns$", text, re.M)}
    data = re.search(r"^xprop: eg_data or eg_desc unknown in (\d+) samples, apb_prdata in (\d+)", text, re.M)
    return unknown, data, "xprop: every control output is known after reset" in text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL sources, package first")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=FILE",
                        help="routed netlist of a level in place of build/LEVEL/final.v")
    parser.add_argument("--source", type=Path, help="copy of the sources to take the package, models and bench from")
    arguments = parser.parse_args()
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Models and sources of each design
    if arguments.source:
        gate_sim.use_sources(arguments.source)
    bench = gate_sim.SOURCES / "tb/xprop/xprop_tb.sv"
    routed = gate_sim.routed_netlists(arguments.build, NETLISTS, arguments.netlist)
    netlists = [routed[name] for name in NETLISTS]
    for path in netlists:
        if not path.exists():
            gate_sim.fail(f"xprop: no routed netlist {path} (make route views)")
    cells, defined = gate_sim.prepare_cells(arguments.kit, folder.parent / "cells")
    gate_sim.check_models(netlists, defined)
    package = gate_sim.PACKAGE
    rtl = [Path(name) for name in arguments.rtl]
    for path in rtl:
        if not path.is_file():
            gate_sim.fail(f"xprop: no RTL source {path}")
        if arguments.source and not path.resolve().is_relative_to(gate_sim.SOURCES):
            gate_sim.fail(f"xprop: RTL source {path} lies outside {gate_sim.SOURCES}")
    print(f"xprop: {len(rtl)} RTL files of the top, package {rtl[0]}", flush=True)
    models = sorted(gate_sim.OWN_MODELS.glob("*.sv")) + sorted(gate_sim.MACRO_MODELS.glob("*.sv"))
    broken = folder / "no_core_reset" / "ralu_top.v"
    broken.parent.mkdir(parents=True, exist_ok=True)
    tied = without_core_reset(netlists[0], broken)
    print(f"xprop: copy without core reset: {tied} pins on rst_n tied high", flush=True)

    cases = [
        ("netlist", False, [package] + cells + netlists, True),
        ("netlist_unknown_data", True, [package] + cells + netlists, True),
        ("rtl", False, rtl + models, True),
        ("rtl_unknown_data", True, rtl + models, True),
        ("no_core_reset", False, [package] + cells + [broken] + netlists[1:], False),
    ]

    # Run every case
    rows = []
    ok = True
    for name, unknown_data, sources, must_pass in cases:
        case_folder = folder / name
        case_folder.mkdir(parents=True, exist_ok=True)
        case_package = case_folder / "xprop_case.sv"
        case_package.write_text(f"// Four-state reset case {name}, written by scripts/xprop_reset.py\n\n"
                                "package xprop_case;\n\n"
                                f'  localparam string NAME = "{name}";\n'
                                f"  localparam bit UNKNOWN_DATA = 1'b{int(unknown_data)};\n\n"
                                "endpackage\n")
        files = case_folder / "files.f"
        gate_sim.write_file_list(files, sources + [case_package, bench])
        log = case_folder / "run.log"
        code, seconds = gate_sim.simulate(arguments.simulate, files, "xprop_tb", log, f"xprop {name}")
        unknown, data, known_line = parse(log)
        complete = sorted(unknown) == sorted(CONTROLS)
        passed = code == 0 and known_line and complete and all(unknown[c][0] == 0 for c in CONTROLS)
        failed_on_unknown = code != 0 and complete and any(unknown[c][0] for c in CONTROLS)
        good = passed if must_pass else failed_on_unknown
        ok = ok and good
        rows.append((name, must_pass, unknown, data, code, seconds, passed, good))

    # Report
    print(f"\n{'case':<22}" + "".join(f"{c:>13}" for c in CONTROLS) + f"{'data X':>8}{'exit':>6}{'time':>8}  result")
    for name, must_pass, unknown, data, code, seconds, passed, good in rows:
        cells_text = "".join(f"{(str(unknown[c][0]) + '/' + str(unknown[c][1])) if c in unknown else '-':>13}"
                             for c in CONTROLS)
        verdict = ("pass" if passed else "FAIL") if must_pass else \
            ("fails as it must" if good else "NOT failing as it must")
        data_text = data.group(1) if data else "-"
        print(f"{name:<22}{cells_text}{data_text:>8}{code:>6}{seconds:>7.1f}s  {verdict}")
    print("(unknown samples after release / samples; data X: samples with eg_data or eg_desc unknown, not checked)")
    print(f"four-state reset: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
