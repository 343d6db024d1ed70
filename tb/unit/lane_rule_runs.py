#!/usr/bin/env python3
"""The LANE unit bench with the last-update rule kept, which must pass, and broken, which must fail on the LANE's
assertion of the rule alone."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LANE = "rtl/lane/ralu_lane.sv"
RULE_ASSERTION = re.compile(r"^\s*assert \(!row_closed\[stage1_row\]\)( else .*)?;")
LABEL = "[lane rule]"
LINES_SHOWN = 6


def fail(message):
    print(f"{LABEL} RULE FAIL: {message}", flush=True)
    sys.exit(1)


def assertion_line():
    """Line number of the rule's assertion in the LANE, which must hold exactly one."""
    lines = (ROOT / LANE).read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if RULE_ASSERTION.match(line)]
    if len(found) != 1:
        fail(f"{len(found)} assertions of the last-update rule in {LANE}, expected 1")
    return found[0]


def simulate(name, template, listing, plusargs, out, timeout):
    """Run the bench from the project's root and return (exit code or None, log lines, seconds)."""
    command = template.format(files=shlex.quote(str(listing)), plusargs=plusargs)
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            code = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, log.read_text(errors="replace").splitlines(), time.monotonic() - start


def judge(rule, code, lines, assertion):
    """Return the problems of one run against what its rule requires, an empty list when it is as required."""
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    failures = [line for line in lines if assertion in line]
    problems = []
    if code is None:
        return ["timed out"]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"the bench's own checks gave {verdicts or 'no verdict'}, expected one BENCH PASS")
    if rule == "kept":
        if code != 0:
            problems.append(f"exit {code}, expected 0")
        if failures:
            problems.append(f"{len(failures)} failures of the rule's assertion, expected none")
        if lines and lines[-1].strip() != "BENCH PASS":
            problems.append("lines after BENCH PASS")
    else:
        if code == 0:
            problems.append("exit 0, expected a failed simulation")
        if len(failures) != 1:
            problems.append(f"{len(failures)} failures of the rule's assertion, expected exactly 1")
        if not any(line.startswith("rule broken:") for line in lines):
            problems.append("the bench did not announce the broken rule")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, nargs="+", help="simulation files, relative to the project's root")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {plusargs}")
    parser.add_argument("--assertion", required=True,
                        help="start of the simulator's report of a failed assertion, with {file} and {line}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    arguments = parser.parse_args()

    # check inputs
    missing = [name for name in arguments.files if not (ROOT / name).is_file()]
    if missing:
        fail(f"no file {', '.join(missing)}")
    if LANE not in arguments.files:
        fail(f"{LANE} is not among the simulation files")
    line = assertion_line()
    assertion = arguments.assertion.format(file=(ROOT / LANE).resolve(), line=line)
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)
    listing = (arguments.out / "files.f").resolve()
    listing.write_text("".join(f"{(ROOT / name).resolve()}\n" for name in arguments.files))
    print(f"{LABEL} the rule kept must pass, and broken must fail on the assertion at {LANE}:{line}", flush=True)

    # run both rules
    results = []
    for rule in ("kept", "broken"):
        print(f"{LABEL} +rule={rule} ...", flush=True)
        code, lines, seconds = simulate(rule, arguments.simulate, listing, f"+rule={rule}", arguments.out,
                                        arguments.timeout)
        problems = judge(rule, code, lines, assertion)
        results.append((rule, code, problems))
        state = "as required" if not problems else "NOT AS REQUIRED"
        print(f"{LABEL} +rule={rule}: exit {code} in {seconds:.1f} s, {state}", flush=True)
        for problem in problems:
            print(f"    {problem}", flush=True)
        shown = [text for text in lines if text.startswith("ERROR") or text.startswith("rule ") or assertion in text]
        for text in shown[:LINES_SHOWN]:
            print(f"    {text}", flush=True)

    # summary
    print(f"{LABEL} {'rule':<8} {'required':<36} exit", flush=True)
    for rule, code, problems in results:
        required = "BENCH PASS, exit 0" if rule == "kept" else "BENCH PASS, one assertion failure"
        print(f"{LABEL} {rule:<8} {required:<36} {code}{'' if not problems else ', not as required'}", flush=True)
    if any(problems for _, _, problems in results):
        fail(f"see {arguments.out}")
    print(f"{LABEL} RULE PASS: the bench passes with the rule kept, and with it broken only the LANE's assertion "
          f"fails", flush=True)


if __name__ == "__main__":
    main()
