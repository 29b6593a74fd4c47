"""Windows covered by sign-off drc runs"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

from def_reader import DefError, element_box, read_def

# Window edge of the sign-off drc, whose grid divides the die evenly
WINDOW_UM = 10

# Layers that only a window's own cells and wires carry: fins, gates,
# diffusion contacts, M1 and V1. Rails and straps run across the whole clip
# and are left out, so that the box of these layers is the window's own.
WINDOW_LAYERS = (1, 2, 7, 17, 18, 21)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    box = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in WINDOW_LAYERS:
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox()
    if box.empty():
        return None
    return box, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the runs report")
    parser.add_argument("--def", dest="def_path", help="DEF of the ECO, for the windows that its new wires cross")
    parser.add_argument("--nets", help="names of the ECO's new and rerouted nets, one a line")
    parser.add_argument("--require-all", action="store_true",
                        help="fail unless every window crossed by those nets was checked")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()
    if bool(arguments.def_path) != bool(arguments.nets):
        print("drc_windows: FAIL: --def and --nets go together")
        return 1

    # Collect each run's windows
    union = db.Region()
    seen = set()
    boxes = []
    dbu = None
    for folder in arguments.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_windows: FAIL: no window GDS in {folder}")
            return 1
        for path in files:
            found = window_box(path)
            if found is None:
                print(f"drc_windows: FAIL: {path} holds none of the window layers")
                return 1
            box, dbu = found
            seen.add((round(box.left * dbu), round(box.bottom * dbu)))
            union.insert(box)
            boxes.append((folder, box.to_dtype(dbu)))
        print(f"drc_windows: {folder}: {len(files)} windows")

    # Report the union
    union.merge()
    area = union.area() * dbu * dbu
    die = arguments.die[0] * arguments.die[1]
    print(f"drc_windows: {len(seen)} of {arguments.windows} windows checked, "
          f"{area:.0f} um2 of {die:.0f} um2 ({100 * area / die:.1f}%)")
    if arguments.def_path:
        return crossed_windows(arguments, boxes)
    return 0


def crossed_windows(arguments, boxes):
    """Windows that the ECO's new wires cross, and which of them the runs checked."""

    # Read the ECO and its list of nets
    for path in (arguments.def_path, arguments.nets):
        if not os.path.isfile(path):
            print(f"drc_windows: FAIL: missing input {path}")
            return 1
    try:
        design = read_def(arguments.def_path)
    except DefError as error:
        print(f"drc_windows: FAIL: cannot read {error}")
        return 1
    with open(arguments.nets) as source:
        names = [line.strip() for line in source if line.strip()]
    nets = {**design.special_nets, **design.nets}
    missing = [name for name in names if name not in nets]
    if missing:
        print(f"drc_windows: FAIL: {len(missing)} listed nets are not in {arguments.def_path}, "
              f"such as {', '.join(missing[:5])}")
        return 1

    # Lay the window grid over the die
    # The grid has as many columns and lines as 10 um windows need to
    # cover the die, spread evenly, so a window is a little under 10 um.
    left, right = min(point[0] for point in design.die), max(point[0] for point in design.die)
    bottom, top = min(point[1] for point in design.die), max(point[1] for point in design.die)
    width, height = (right - left) / design.units, (top - bottom) / design.units
    if abs(width - arguments.die[0]) > 0.001 or abs(height - arguments.die[1]) > 0.001:
        print(f"drc_windows: FAIL: the ECO's die is {width} by {height} um, not {arguments.die[0]} by {arguments.die[1]}")
        return 1
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    if columns * lines != arguments.windows:
        print(f"drc_windows: FAIL: a grid of {columns} by {lines} windows is not the {arguments.windows} windows given")
        return 1
    step_x, step_y = width / columns, height / lines
    origin_x, origin_y = left / design.units, bottom / design.units

    def window_of(square):
        column, line = square
        return db.DBox(origin_x + column * step_x, origin_y + line * step_y,
                       origin_x + (column + 1) * step_x, origin_y + (line + 1) * step_y)

    print(f"drc_windows: grid of {columns} by {lines} windows of {step_x:.3f} by {step_y:.3f} um")

    # Place each checked window on the grid by its largest overlap
    # A window file holds whole cells and wires that reach past the window,
    # so its box is larger than its square. Its square is the one that the
    # box covers most, and on a tie the nearest to the box's centre. One run
    # checks distinct squares, so two files of a run on one square mean that
    # the grid is wrong.
    def square_of(box):
        def closeness(square):
            window = window_of(square)
            return (window & box).area(), -window.center().distance(box.center())
        return max(((column, line) for column in range(columns) for line in range(lines)), key=closeness)

    checked = set()
    for folder in arguments.folders:
        files = [box for owner, box in boxes if owner == folder]
        squares = {square_of(box) for box in files}
        if len(squares) != len(files):
            print(f"drc_windows: FAIL: the {len(files)} windows of {folder} fall on {len(squares)} squares of the grid")
            return 1
        checked |= squares

    # Collect the windows that each net's wires, vias and patches touch
    crossed = {}
    elements = 0
    for name in names:
        for element in nets[name]["wiring"]:
            elements += 1
            x1, y1, x2, y2 = (value / design.units for value in element_box(element))
            first_column = max(0, math.ceil((x1 - origin_x) / step_x) - 1)
            last_column = min(columns - 1, math.floor((x2 - origin_x) / step_x))
            first_line = max(0, math.ceil((y1 - origin_y) / step_y) - 1)
            last_line = min(lines - 1, math.floor((y2 - origin_y) / step_y))
            for column in range(first_column, last_column + 1):
                for line in range(first_line, last_line + 1):
                    crossed.setdefault((column, line), set()).add(name)
    print(f"drc_windows: {len(names)} new or rerouted nets, {elements} wires, vias and patches")

    # Report the crossed windows that no run checked
    unchecked = sorted(set(crossed) - checked)
    for column, line in unchecked:
        window = window_of((column, line))
        nets_here = sorted(crossed[column, line])
        shown = ", ".join(nets_here[:4]) + (f" and {len(nets_here) - 4} more" if len(nets_here) > 4 else "")
        print(f"drc_windows: not checked: column {column} line {line} ({window.left:.3f} {window.bottom:.3f} "
              f"{window.right:.3f} {window.top:.3f} um), {shown}")
    print(f"drc_windows: {len(crossed) - len(unchecked)} of {len(crossed)} windows crossed by rerouted nets checked")
    if unchecked and arguments.require_all:
        print(f"drc_windows: FAIL: {len(unchecked)} of {len(crossed)} crossed windows not checked")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
