#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths are given in full, since the technology file's own paths count
    # from the DEF's folder and vias go missing without a word otherwise.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    # Cells take their drawn layout; one without it keeps only its outline.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # Every cell must have a layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out_file, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {args.out_file}, {instances} instances, {len(list(top.called_cells()))} cells,"
          f" empty by allowance: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
