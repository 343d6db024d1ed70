#!/usr/bin/env python3
"""Figures of a layout stage."""

import re
import sys
from pathlib import Path


def main():
    level, stage, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    figures = {}
    for line in (folder / "reports" / f"{stage}_figures.txt").read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    log = (folder / f"{stage}.log").read_text(errors="replace")
    overflow = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", log)
    clean = re.findall(r"GRT-\d+\].*no overflow", log, re.I)
    time = (folder / f"{stage}.time").read_text().strip() if (folder / f"{stage}.time").is_file() else "?"

    print(f"{level} {stage} ({time})")
    for corner in ("slow", "fast"):
        if f"setup_wns_{corner}" in figures:
            print(f"  {corner:4}  setup WNS {figures[f'setup_wns_{corner}']} ps, TNS {figures[f'setup_tns_{corner}']} ps; "
                  f"hold WNS {figures[f'hold_wns_{corner}']} ps, TNS {figures[f'hold_tns_{corner}']} ps")
    for corner in ("slow", "fast"):
        for kind in ("flops", "macros"):
            key = f"insertion_{kind}_{corner}_ps"
            if key in figures:
                mean, least, most = figures[key].split()
                where = "partition ports" if level == "ralu_top" and kind == "macros" else kind
                print(f"  insertion at {where:15} {corner:4}  mean {mean}, min {least}, max {most} ps")
    if overflow:
        print(f"  global route overflow: {overflow[-1][1]} tracks on {overflow[-1][0]} gcell edges")
    elif stage == "grt":
        print(f"  global route overflow: none{' (' + clean[-1] + ')' if clean else ''}")
    for key, label in (("cell_area_um2", "cell area um2"), ("utilization_pct", "utilization %"),
                       ("hold_area_pct", "hold buffers % of cell area"), ("hold_cells", "hold buffers"),
                       ("slvt_pct", "SLVT % of cells"), ("router_violations", "router violations"),
                       ("wiring_faults", "wiring faults"), ("wire_length_um", "wire length um"),
                       ("spare_cells", "spare cells"), ("spare_area_um2", "spare area um2"),
                       ("spare_pct", "spares % of other cell area"),
                       ("sram_pins_in_window", "SRAM clock pins in window")):
        if key in figures and not (key == "sram_pins_in_window" and level == "ralu_top"):
            print(f"  {label:28} {figures[key]}")


if __name__ == "__main__":
    main()
