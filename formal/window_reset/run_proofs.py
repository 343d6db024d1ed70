#!/usr/bin/env python3
"""Window reset proofs"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BUILD = Path("build/formal/window_reset")
PARSE_SBY = Path("formal/window_reset/parse.sby")
PATH_SBY = Path("formal/window_reset/reset_path.sby")
TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "yices-smt2"]

# part, sby file, task, what a pass means
PROOFS = [
    ("parse", PARSE_SBY, "proof", "mutant and design outputs equal in every cycle"),
    ("parse", PARSE_SBY, "reach", "the mutant's own effect and a later verdict on job 55 are reachable"),
    ("reset path", PATH_SBY, "proof", "the parse's reset is never low for exactly one clk edge"),
    ("reset path", PATH_SBY, "reach", "the parse's reset can fall again after a release"),
]

# part, sby file, task, expected counterexample
BAD = [
    ("parse", PARSE_SBY, "free_reset", "one_edge_parse"),
    ("parse", PARSE_SBY, "free_scan", "scan_parse"),
    ("reset path", PATH_SBY, "raw_reset", "one_edge_path"),
    ("reset path", PATH_SBY, "one_stage", "one_edge_path"),
]


def read_vcd(path, top):
    """Values of the top scope's own signals at each solver step"""
    codes = {}
    scope = []
    steps = []
    current = {}
    in_header = True
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if in_header:
            words = line.split()
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == [top]:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if line[0] == "#":
            stamp = int(line[1:])
            if stamp % 10 == 0 and stamp > 0:
                steps.append(dict(current))
            continue
        if line[0] in "bB":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:]
        if code in codes:
            current[codes[code]] = value
    steps.append(dict(current))
    return steps


def edge_samples(steps, signal):
    """The signal as the clk edges sample it, then its value at the last step"""
    samples = []
    for index in range(1, len(steps)):
        if steps[index - 1].get("clk") == "0" and steps[index].get("clk") == "1":
            samples.append(steps[index - 1][signal])
    samples.append(steps[-1][signal])
    return "".join(samples)


def failed_line(log_text):
    match = re.search(r"failed assertion \S+ at (\S+?\.sv):(\d+)\.", log_text)
    if not match:
        return None
    source = Path("formal/window_reset") / match.group(1)
    return source.read_text().splitlines()[int(match.group(2)) - 1].strip()


def check_counterexample(kind, workdir, log_text):
    """Say whether a counterexample is the one that the bad input must give"""
    trace = workdir / "engine_0" / "trace.vcd"
    if not trace.exists():
        return False, "no counterexample trace"
    line = failed_line(log_text)
    if line is None:
        return False, "no failed assertion in the log"

    if kind in ("one_edge_parse", "scan_parse"):
        steps = read_vcd(trace, "parse_miter")
        resets = edge_samples(steps, "reset_n")
        scan = "1" in [step["scan_en"] for step in steps]
        if not re.fullmatch(r"assert \(mutant_\w+ == design_\w+\);", line):
            return False, f"fails on '{line}', not on an output"
        if kind == "one_edge_parse" and "101" not in resets:
            return False, f"reset_n at the edges {resets} has no one-edge reset"
        if kind == "scan_parse" and ("101" in resets or not scan):
            return False, f"reset_n at the edges {resets}, scan_en high {scan}"
        return True, f"'{line}' fails, reset_n at the edges {resets}, scan_en high {scan}"

    steps = read_vcd(trace, "reset_path_check")
    resets = edge_samples(steps, "parse_reset_n")
    if "101" not in resets:
        return False, f"the parse's reset at the edges {resets} has no one-edge reset"
    return True, f"the parse's reset at the edges {resets}"


def run_sby(sby, task, name):
    workdir = BUILD / name
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-d", str(workdir), str(sby), task], capture_output=True, text=True)
    seconds = time.monotonic() - start
    log_text = result.stdout + result.stderr
    (BUILD / f"{name}.log").write_text(log_text)
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, seconds, log_text, workdir


def describe(log_text):
    """Engine and depth as the log gives them"""
    figures = []
    if "successful proof by k-induction" in log_text:
        steps = re.findall(r"basecase: .*Checking assertions in step (\d+)\.\.", log_text)
        figures.append(f"k-induction, depth {max(int(step) for step in steps) + 1 if steps else '?'} steps")
    match = re.search(r"Proved output \d+ in frame (\d+)", log_text)
    if match:
        figures.append(f"pdr, {match.group(1)} frames")
    covers = re.findall(r"reached cover statement .* step (\d+)", log_text)
    if covers:
        figures.append("covers reached at steps " + ", ".join(covers))
    return "; ".join(figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=["proof", "bad"])
    arguments = parser.parse_args()

    # check the tools
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"window reset: FAIL, missing tools: {' '.join(missing)}")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)

    # prove each part
    failures = 0
    if arguments.suite == "proof":
        for part, sby, task, meaning in PROOFS:
            name = f"{sby.stem}_{task}"
            print(f"window reset: {part}, {task}: running {sby} ...", flush=True)
            status, seconds, log_text, _ = run_sby(sby, task, name)
            verdict = status if status in ("PASS", "FAIL") else f"FAIL, {status}"
            failures += status != "PASS"
            print(f"window reset: {part}, {task}: {verdict} in {seconds:.0f} s, {describe(log_text)}", flush=True)
            if status == "PASS":
                print(f"window reset:   shown: {meaning}", flush=True)
            else:
                print(f"window reset:   not shown: {meaning} (see {BUILD / name}.log)", flush=True)
        summary = "PASS" if failures == 0 else "FAIL"
        print(f"window reset: {summary}, {len(PROOFS) - failures} of {len(PROOFS)} passed")
        return 1 if failures else 0

    # run each bad input, which must give its counterexample
    for part, sby, task, kind in BAD:
        name = f"{sby.stem}_{task}"
        print(f"window reset: {part}, bad input {task}: running {sby} ...", flush=True)
        status, seconds, log_text, workdir = run_sby(sby, task, name)
        if status == "FAIL":
            expected, detail = check_counterexample(kind, workdir, log_text)
        else:
            expected, detail = False, f"the proof returned {status}"
        failures += not expected
        verdict = "failed as expected" if expected else "NOT FAILED AS EXPECTED"
        print(f"window reset: {part}, bad input {task}: {verdict} in {seconds:.0f} s, {detail}", flush=True)
    print(f"window reset: bad inputs {'PASS' if failures == 0 else 'FAIL'}, {len(BAD) - failures} of {len(BAD)} "
          "failed as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
