#!/usr/bin/env python3
"""Routed level check for CI."""

import argparse
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name, _, value = line.partition(" ")
        if not name or not value.strip():
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        figures[name] = value.strip()
    return figures


def read_pending(path, level):
    rows = {}
    if not path.is_file():
        return rows
    prefix = f"route/{level}/"
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(prefix):
            if len(words) < 2 or len(words[1].split()) < 3:
                raise ValueError(f"{path}: {words[0]} needs its reason, in three words or more")
            rows[words[0][len(prefix):]] = words[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--figures", required=True, help="the final stage's figures")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    arguments = parser.parse_args()

    print(f"check_route: {arguments.level}", flush=True)
    try:
        figures = read_figures(Path(arguments.figures))
        pending = read_pending(Path(arguments.pending), arguments.level)
    except (OSError, ValueError) as error:
        print(f"  FAIL  cannot check: {error}")
        print(f"ROUTE CHECK FAIL {arguments.level}")
        return 2

    # Each item: name, figure key, the test of a good value
    items = [("router_violations", "router_violations", lambda value: value == 0),
             ("wiring_faults", "wiring_faults", lambda value: value == 0)]
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            items.append((f"{kind}_{corner}", f"{kind}_wns_{corner}", lambda value: value >= 0))

    failed = listed = passed = 0
    used = set()
    for name, key, good in items:
        if key not in figures:
            state, text = "FAIL", "not in the figures"
        else:
            try:
                value = float(figures[key])
            except ValueError:
                value = None
            if value is None:
                state, text = "FAIL", f"unread figure {figures[key]!r}"
            elif good(value):
                state, text = "PASS", figures[key]
            else:
                state, text = "FAIL", figures[key]
        if state == "FAIL" and name in pending:
            state = "OPEN"
            text += f" [open: {pending[name]}]"
            used.add(name)
        failed += state == "FAIL"
        listed += state == "OPEN"
        passed += state == "PASS"
        print(f"  {state:4}  {name:18} {text}", flush=True)
    for name in sorted(set(pending) - used):
        failed += 1
        print(f"  FAIL  pending/{name}: nothing fails under this open item: remove the row")

    # A [frozen] table in the level's sign-off configuration exactly where the ECO stage changed the layout, since
    # the command refuses a start that is the final layout itself
    try:
        eco = read_figures(Path(arguments.figures).parent / "eco_figures.txt")
        changed = sum(int(eco[key]) for key in ("cells_added", "cells_resized", "cells_removed"))
        configuration = tomllib.loads((ROOT / f"signoff/{arguments.level}.toml").read_text())
        frozen = "frozen" in configuration
        if (changed > 0) == frozen:
            state = "PASS"
        else:
            state = "FAIL"
        text = f"ECO changed {changed} cells; [frozen] {'present' if frozen else 'absent'}"
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        state, text = "FAIL", f"cannot check: {error}"
    failed += state == "FAIL"
    passed += state == "PASS"
    print(f"  {state:4}  {'eco_frozen':18} {text}", flush=True)

    verdict = "FAIL" if failed else "OPEN" if listed else "PASS"
    print(f"ROUTE CHECK {verdict} {arguments.level}: {passed} passed, {listed} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
