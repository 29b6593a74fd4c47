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


def lef_block_sizes(paths):
    sizes = {}
    name = None
    block = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    block = False
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    block = True
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]), block)
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    if not sizes.get(name, (0, 0, False))[2]:
                        sizes.pop(name, None)
                    name = None
    return {master: size[:2] for master, size in sizes.items() if size[2]}


def def_components(path, masters):
    units = 1000.0
    placements = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.search(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                placements.setdefault(master, []).append((int(x) / units, int(y) / units, orient))
    return placements


def block_transform(x, y, orient, width, height):
    # DEF places the lower left of the turned outline at (x, y)
    codes = {
        "N": (db.DTrans.R0, 0, 0),
        "S": (db.DTrans.R180, width, height),
        "W": (db.DTrans.R90, height, 0),
        "E": (db.DTrans.R270, 0, width),
        "FN": (db.DTrans.M90, width, 0),
        "FS": (db.DTrans.M0, 0, height),
        "FW": (db.DTrans.M45, 0, 0),
        "FE": (db.DTrans.M135, height, width),
    }
    code, dx, dy = codes[orient]
    return db.DTrans(code, x + dx, y + dy)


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

    # Place the hardened blocks as the DEF places them
    # The DEF reader turns a block about its empty abstract cell, which puts a
    # mirrored copy a block height too low; each block instance is set again
    # from its DEF location, orientation and LEF size.
    sizes = lef_block_sizes(arguments.lef)
    placements = def_components(arguments.def_file, set(sizes))
    for master, places in placements.items():
        width, height = sizes[master]
        wanted = [block_transform(x, y, orient, width, height) for x, y, orient in places]
        instances = [inst for inst in top.each_inst() if inst.cell.name == master]
        if len(instances) != len(wanted):
            print(f"def_to_gds: {len(instances)} instances of {master} in the layout, {len(wanted)} in the DEF")
            return 1
        for inst in instances:
            now = inst.dcplx_trans
            best = min(wanted, key=lambda t: (round(db.DCplxTrans(t).angle) != round(now.angle)
                                              or t.is_mirror() != now.is_mirror(),
                                              abs(t.disp.x - now.disp.x) + abs(t.disp.y - now.disp.y)))
            wanted.remove(best)
            inst.dcplx_trans = db.DCplxTrans(best)
        print(f"def_to_gds: {len(instances)} instances of block {master} placed from the DEF")

    layout.write(arguments.out)
    print(f"def_to_gds: wrote {arguments.out}, top cell {top.name}, {len(placed)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
