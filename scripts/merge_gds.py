#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS files")
    parser.add_argument("--allow-empty", default="", help="pattern of masters that may stay without layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and every LEF given by its full path.
    # The technology file names its LEF relative to the DEF's folder, which loses the vias elsewhere.
    technology = db.Technology.create_technology("pau_stream")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [args.tech_lef] + args.lef
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Empty every cell that a LEF macro made, keeping the via cells
    masters = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in sorted(used & masters):
        layout.cell(name).clear()
    print(f"gds: {len(used & masters)} masters placed, taking their layout from {len(args.gds)} files", flush=True)

    # Fill them from the kit's cell layouts, merged by name
    for path in args.gds:
        layout.read(path)

    # Keep the top and what it places, nothing else of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    # Stop on a placed master without layout, unless it is allowed to stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    left_empty = []
    for cell in result.each_cell():
        if cell.name not in masters or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            left_empty.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters: {' '.join(sorted(empty)[:10])}")
    if left_empty:
        print(f"gds: left as empty cells: {' '.join(sorted(left_empty))}")

    # Write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.output, save)
    print(f"gds: wrote {args.output}, {result.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
