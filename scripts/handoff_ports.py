#!/usr/bin/env python3
"""Port slack under the committed constraints against the hand-off constraints.

Each table holds the worst setup and hold slack of every data port in one session of one mode and corner. The
check fails where a port differs by more than the limit. It failed on run 8 (build/r9) while the hand-off had one
SDC per mode, written from a session of both corners: the reference register then differed from the one each
corner's own session takes, and with it the clock path shared with the capturing register, so the SLICER's
csr_job[4] moved by 1.245 ps (func, SS setup) and the top's ig_data[312] by 1.452 ps (shift, SS hold).
"""

import argparse
import csv
import sys
from pathlib import Path


def read_table(path):
    with open(path, newline="") as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    return None if text == "INF" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference allowed, in ps")
    arguments = parser.parse_args()

    faults = []
    print(f"{arguments.level}: port slack, committed constraints against hand-off constraints (ps)")
    print(f"{'mode':6} {'corner':6} {'check':5} {'ports':>5} {'worst committed':>16} {'worst hand-off':>15} "
          f"{'largest difference':>19}  at")
    for mode in arguments.modes:
        for corner in arguments.corners:
            tables = {}
            for kind in ("signoff", "handoff"):
                path = arguments.folder / f"{mode}_{corner}_{kind}.tsv"
                if not path.is_file():
                    faults.append(f"{path} is missing")
                    continue
                tables[kind] = read_table(path)
            if len(tables) < 2:
                continue
            committed, handoff = tables["signoff"], tables["handoff"]
            if committed.keys() != handoff.keys():
                faults.append(f"{mode} {corner}: the two tables list different ports")
                continue
            if not committed:
                faults.append(f"{mode} {corner}: no port was timed")
                continue
            # A port held by case analysis (scan_en) reads zero slack on both sides and is left out
            held = [port for port, row in committed.items() if number(row["setup_ps"]) == 0 == number(row["hold_ps"])]
            for port in held:
                del committed[port]
                handoff.pop(port, None)
            for column, check in (("setup_ps", "setup"), ("hold_ps", "hold")):
                largest, where, timed = 0.0, "-", 0
                worst = {"signoff": None, "handoff": None}
                for port in committed:
                    first, second = number(committed[port][column]), number(handoff[port][column])
                    if (first is None) != (second is None):
                        faults.append(f"{mode} {corner} {check}: {port} is timed under one set of constraints only")
                        continue
                    if first is None:
                        continue
                    timed += 1
                    for kind, value in (("signoff", first), ("handoff", second)):
                        worst[kind] = value if worst[kind] is None else min(worst[kind], value)
                    if abs(first - second) > largest:
                        largest, where = abs(first - second), port
                if timed == 0:
                    faults.append(f"{mode} {corner} {check}: no port has a {check} check")
                    continue
                print(f"{mode:6} {corner:6} {check:5} {timed:5d} {worst['signoff']:16.3f} {worst['handoff']:15.3f} "
                      f"{largest:19.3f}  {where}")
                if largest > arguments.limit:
                    faults.append(f"{mode} {corner} {check}: {where} differs by {largest:.3f} ps, "
                                  f"over {arguments.limit:g} ps")
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"PORT SLACK {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
