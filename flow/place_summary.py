#!/usr/bin/env python3
"""Timing and area of a placed level."""

import re
import sys
from pathlib import Path


def paths(text):
    """Yield (group, start, end, slack, levels) for each path of a full report."""
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        cells = re.findall(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] (\S+)/\S+ \(", block, re.M)
        levels = max(len(cells) - 1, 0)
        yield group, start, end, float(slack.group(1)) if slack else None, levels


def main():
    level, folder = sys.argv[1], Path(sys.argv[2])
    reports = folder / "reports"
    figures = {}
    for line in (reports / "place_wns.rpt").read_text().splitlines():
        match = re.match(r"(wns max|tns max|worst slack max|worst slack min)\s+(\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    area = (reports / "place_area.rpt").read_text()
    utilization = re.search(r"Design area (\S+) um\^2 (\S+)% utilization", area)
    print(f"{level} placement")
    print(f"  setup WNS {figures.get('wns max', 0):.1f} ps, TNS {figures.get('tns max', 0):.1f} ps, "
          f"worst slack {figures.get('worst slack max', 0):.1f} ps (hold before the tree {figures.get('worst slack min', 0):.1f} ps)")
    if utilization:
        print(f"  design area {utilization.group(1)} um2, {utilization.group(2)}% of the core")
    spares = {}
    for line in (reports / "place_spares.txt").read_text().splitlines():
        name, _, value = line.partition(" ")
        spares[name] = value
    print(f"  spares: {spares['spare_groups']} groups, {spares['spare_cells']} cells, {spares['spare_area_um2']} um2, "
          f"{spares['spare_pct']}% of the other {spares['logic_area_um2']} um2 of standard cells")
    print(f"  spares: {spares['small_groups']} of the groups small ones in the SRAM pin channels")
    print(f"  farthest logic cell from a spare group: {spares['farthest_cell_um']} um (pitch {spares['spare_pitch_um']} um); "
          f"of {spares['logic_cells']} outside the SRAM pin channels {spares['farthest_logic_um']} um, "
          f"{spares['logic_cells_beyond_reach']} beyond the pitch; of {spares['channel_cells']} inside them "
          f"{spares['farthest_channel_um']} um, {spares['channel_cells_beyond_reach']} beyond the pitch")
    print("  worst register paths (slack ps, levels of logic, start -> end):")
    chosen = [path for path in paths((reports / "place_setup_paths.rpt").read_text())
              if path[0] not in ("path", "asynchronous") and path[3] is not None]
    for group, start, end, slack, levels in sorted(chosen, key=lambda path: path[3])[:10]:
        print(f"    {slack:8.1f} {levels:3d}  {start} -> {end} ({group})")


if __name__ == "__main__":
    main()
