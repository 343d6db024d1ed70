# GDS merge of a routed level

import re
import sys
from pathlib import Path

import pya


def main():
    variables = globals()
    def_file, output, tech_file = variables["def"], variables["output"], variables["tech"]
    # The reader resolves relative paths from the DEF's folder, so every path is made absolute
    lefs = [str(Path(name).resolve()) for name in variables["lefs"].split()]
    cells = [str(Path(name).resolve()) for name in variables["cells"].split()]
    allow_empty = re.compile(variables.get("allow_empty") or "$^")

    # Read the DEF with the platform's layer map, every macro from the layouts that are given
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = cells
    layout = pya.Layout()
    print(f"gds: reading {def_file} with {len(lefs)} LEF and {len(cells)} layout files", flush=True)
    layout.read(def_file, options)

    # Fail on a cell that has no layout, unless it is one of the empty views
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}", flush=True)
        sys.exit(1)

    # No timestamps in the library and structure headers, so that two builds of one commit give the same bytes
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"gds: wrote {output} with top cell {top.name}, {layout.cells()} cells", flush=True)


main()
