#!/usr/bin/env python3
"""Run the formal jobs of one set and report each verdict"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BUILD = Path("build/formal")

# sources of the reader check, beside the LANE under check
READER_SOURCES = [
    "rtl/common/ralu_pkg.sv",
    "rtl/common/ralu_clock_gate.sv",
    "formal/models/icg_cell.sv",
    "rtl/common/ralu_regfile_128x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/lane/ralu_leading_zero_count.sv",
    "rtl/lane/ralu_alu_lane.sv",
]

# name, kind, what it runs, expected verdict
JOBS = {
    "proofs": [
        ("alu_lane90", "sby", ("formal/alu.sby", "lane90"), "pass"),
        ("alu_lane91", "sby", ("formal/alu.sby", "lane91"), "pass"),
        ("alu_top0", "sby", ("formal/alu.sby", "top0"), "pass"),
        ("alu_top0_reset", "sby", ("formal/alu.sby", "top0_reset"), "pass"),
        ("alu_lane90_stale", "sby", ("formal/alu.sby", "lane90_stale"), "pass"),
        ("alu_lane91_stale", "sby", ("formal/alu.sby", "lane91_stale"), "pass"),
        ("alu_top0_stale", "sby", ("formal/alu.sby", "top0_stale"), "pass"),
        ("alu_top0_reset_stale", "sby", ("formal/alu.sby", "top0_reset_stale"), "pass"),
        ("lane_readers", "readers", ("rtl/lane/ralu_lane.sv", "ralu_lane"), "pass"),
        ("lane_lane", "sby", ("formal/lane.sby", "lane"), "pass"),
        ("issue_issue", "sby", ("formal/issue.sby", "issue"), "pass"),
        ("issue_slicer99", "sby", ("formal/issue.sby", "slicer99"), "pass"),
    ],
    "bad": [
        ("alu_alu_bad", "sby", ("formal/alu.sby", "alu_bad"), "fail"),
        ("lane_lane_scan", "sby", ("formal/lane.sby", "lane_scan"), "fail"),
        ("lane_readers_bad", "readers", ("build/formal/mutants/lane_bad.sv", "ralu_lane_mutant"), "fail"),
        ("issue_issue_bad", "sby", ("formal/issue.sby", "issue_bad"), "fail"),
    ],
}


def run_sby(name, sby_file, task):
    workdir = BUILD / name
    with open(BUILD / f"{name}.log", "w") as log:
        subprocess.run(["sby", "-f", "-d", str(workdir), sby_file, task], stdout=log, stderr=subprocess.STDOUT)
    status_file = workdir / "status"
    log_text = (workdir / "logfile.txt").read_text() if (workdir / "logfile.txt").exists() else ""
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # name the depth of a proof, the step of a cover or the counterexample
    frames = re.findall(r"engine_\d+: +(\d+) : ", log_text)
    reached = re.findall(r"reached cover statement (\S+) .* step (\d+)", log_text)
    failed = re.findall(r"failed assertion (\S+) at \S+(?: step (\d+))?", log_text)
    traces = re.findall(r"(?:counterexample|cover) trace(?: \[\w+\])?: (\S+)", log_text)
    if status == "PASS" and frames:
        detail = f"abc pdr fixed point at frame {frames[-1]}"
    elif status == "PASS" and reached:
        detail = ", ".join(f"{cover} reached at step {step}" for cover, step in reached)
    elif failed:
        detail = ", ".join(f"{assertion} fails" + (f" at step {step}" if step else "") for assertion, step in failed)
    else:
        detail = f"see {workdir}/logfile.txt"
    if traces:
        detail += f", trace {traces[0]}"
    return status.lower(), detail, any(Path(trace).exists() for trace in traces)


def run_readers(name, source, top):
    log_file = BUILD / f"{name}.log"
    command = (f"read_slang --single-unit --keep-hierarchy {' '.join(READER_SOURCES)} {source} --top {top}; "
               "rename -top lane_under_check; script formal/lane_readers.ys")
    result = subprocess.run(["yosys", "-q", "-l", str(log_file), "-p", command],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log_text = log_file.read_text() if log_file.exists() else ""
    assertion = re.search(r"ERROR: (Assertion failed: .*)", log_text)
    if result.returncode == 0:
        return "pass", "every reader expected", False
    if assertion:
        return "fail", assertion.group(1), True
    return "error", f"see {log_file}", False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=sorted(JOBS))
    arguments = parser.parse_args()

    # refuse to run without the tools, since a missing tool is no pass
    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"formal: FAIL, {tool} not found")
            return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = []
    for name, kind, job, expected in JOBS[arguments.set]:
        print(f"formal: {name} ...", flush=True)
        start = time.time()
        if kind == "sby":
            verdict, detail, witness = run_sby(name, *job)
        else:
            verdict, detail, witness = run_readers(name, *job)
        seconds = time.time() - start

        # a bad input must fail with a counterexample, and anything else than the expected verdict is a miss
        if expected == "pass":
            good = verdict == "pass"
            label = verdict.upper()
        else:
            good = verdict == "fail" and witness
            label = "FAIL as expected" if good else f"{verdict.upper()}, expected a counterexample"
        print(f"formal: {label} {name} ({seconds:.0f} s, {detail})", flush=True)
        if good:
            passed += 1
        else:
            failed.append(name)

    print(f"formal: {arguments.set}: {passed} as expected, {len(failed)} not: {' '.join(failed) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
