#!/usr/bin/env python3
"""Cell count of a synthesized level."""

import re
import sys
from pathlib import Path


def main():
    level, folder = sys.argv[1], Path(sys.argv[2])
    cells = {}
    for line in (folder / "reports" / "synth_cells.rpt").read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match:
            if match.group(3) != "cells":
                cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    results = {}
    for line in (folder / "reports" / "synth_results.rpt").read_text().splitlines():
        match = re.match(r"(worst slack|total negative slack|cells|registers|area)\s+(\S+)", line)
        if match:
            results[match.group(1)] = match.group(2)

    def total(pattern):
        chosen = [value for name, value in cells.items() if re.search(pattern, name)]
        return sum(c for c, _ in chosen), sum(a for _, a in chosen)

    count, area = sum(c for c, _ in cells.values()), sum(a for _, a in cells.values())
    macros, macro_area = total(r"^fake")
    flops, flop_area = total(r"^(DFF|SDF)")
    gates, _ = total(r"^ICG")
    standard = count - macros
    flavors = {flavor: total(rf"_ASAP7_75t_{flavor}$")[0] for flavor in ("L", "R", "SL")}
    print(f"{level} synthesis")
    print(f"  cells          {count} ({standard} standard cells, {macros} macros)")
    print(f"  area           {area:.1f} um2 ({area - macro_area:.1f} standard cells, {macro_area:.1f} macros)")
    print(f"  flops          {flops} ({flop_area:.1f} um2), clock gates {gates}")
    print("  flavors        " + ", ".join(f"{name}VT {n} ({100.0 * n / max(standard, 1):.1f}%)"
                                          for name, n in flavors.items()))
    print(f"  worst slack    {results.get('worst slack', '?')} ps, total {results.get('total negative slack', '?')} ps")


if __name__ == "__main__":
    main()
