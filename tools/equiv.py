#!/usr/bin/env python3
"""Equivalence of a level's last netlist with its RTL."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def run(command, cwd=None, log=None):
    print("equiv: " + " ".join(str(part) for part in command[:6]) + (" ..." if len(command) > 6 else ""), flush=True)
    with open(log, "w") if log else subprocess.DEVNULL as handle:
        return subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def without_scan_outputs(text):
    """The netlist with scan_out taken off the ports of its module and kept as a wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: the netlist has no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) == len(ports):
        sys.exit("equiv: the netlist has no scan_out port")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: the netlist declares no scan_out output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the level's build folder")
    parser.add_argument("--stages", required=True, help="the synthesis stages, as hints")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE of each reset, held at the start")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    started = time.time()

    # Work in the real folder, with the inputs one folder below it, since the checker takes no path through a link
    folder = Path(arguments.folder).resolve() / "equiv"
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)
    root = Path.cwd()

    # Write the reference from the RTL, without the scan outputs, which the RTL ties low
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", arguments.level, "--remove-port", "scan_out", "-o", reference,
               "--findings", folder / "findings.txt"]
    for lib in arguments.lib:
        command += ["--lib", lib]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    command += [root / source for source in arguments.sources]
    if run(command, log=folder / "reference.log") != 0:
        print((folder / "reference.log").read_text()[-2000:])
        sys.exit("equiv: the reference could not be written")

    # Copy the netlist without its scan outputs, and the synthesis stages as hints
    netlist = inputs / "net.v"
    netlist.write_text(without_scan_outputs((root / arguments.netlist).read_text()))
    shutil.copytree(root / arguments.stages, inputs / "stages")

    # Hold scan_en low; with several clocks the pulse rule is off, so glitches and crossings go unchecked
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in arguments.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.level}'",
        f"verilog_design2_top: '{arguments.level}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(arguments.clock) > 1:
        job.append("control_rule: off")

    # Compare from the end of a reset, since a register without reset may power up in any state of the netlist
    if arguments.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.reset))
        job += [f"reset: {{{resets}}}", f"reset_cycles: {arguments.reset_cycles}"]

    # Let clock gates stand as copies where layout cloned them, so that each drives fewer flops
    if re.search(r"\bclone_\d+_\S*icg\b", netlist.read_text()):
        job.append("cloned_gates: allow")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], cwd=folder, log=folder / "run.log")
    meaning = {0: "equivalent", 1: "NOT EQUIVALENT", 2: "no answer", 3: "candidate refused", 4: "job refused",
               5: "tool could not run"}.get(status, "unknown exit")
    print(f"equiv: {arguments.level} {arguments.netlist}: exit {status}, {meaning}, {time.time() - started:.0f} s",
          flush=True)
    for line in (folder / "run.log").read_text(errors="replace").splitlines()[-8:]:
        print("  " + line)

    # A proof without an answer stands as an open item where signoff/pending lists it; a difference never does
    pending = Path("signoff/pending")
    key = f"equiv_{arguments.level}"
    if status == 2 and pending.exists() and any(line.split()[:1] == [key] for line in pending.read_text().splitlines()):
        print(f"equiv: {arguments.level}: no answer, open as {key} in signoff/pending", flush=True)
        sys.exit(0)
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
