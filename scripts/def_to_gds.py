#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    return parser.parse_args()


def lef_masters(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"def_to_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    return layout, technology


def main():
    arguments = parse_arguments()
    layout, technology = read_def(arguments)
    top = layout.top_cell()
    print(f"def_to_gds: top cell {top.name}, {layout.cells()} cells")

    # Empty the cells that the DEF took from their LEF
    # Only masters of the LEFs are emptied; vias stay as the DEF reader drew them.
    masters = lef_masters(arguments.lef)
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            placed.add(cell.name)
            cell.clear()
    print(f"def_to_gds: {len(placed)} masters placed")

    # Read the cell layouts into the same cells by name
    for path in arguments.gds:
        print(f"def_to_gds: reading {path}")
        layout.read(path)

    # Check that every placed cell has a layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        print(f"def_to_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1

    # Drop cells that the layouts brought but the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(arguments.out)
    print(f"def_to_gds: wrote {arguments.out}, top cell {top.name}, {len(placed)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
