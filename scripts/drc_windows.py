"""Windows covered by sign-off drc runs"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

from def_reader import DefError, element_box, read_def, statements

# Window edge of the sign-off drc, whose grid divides the die evenly
WINDOW_UM = 10

# Layers that only a window's own cells and wires carry: fins, gates,
# diffusion contacts, M1 and V1. Rails and straps run across the whole clip
# and are left out, so that the box of these layers is the window's own.
WINDOW_LAYERS = (1, 2, 7, 17, 18, 21)

# Capture RAMs of the partition
RAM_MACRO = "fakeram7_64x28"
RAM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), f"platforms/asap7/lef/{RAM_MACRO}.lef")

# Window classes of --regions, as --require-regions names them
CLASSES = {"channel": "channel", "ram": "capture RAM", "partition": "partition"}


def window_box(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DefError(f"{path}: {str(error).splitlines()[0].split(', in file:')[0]}") from None
    if not layout.top_cells():
        raise DefError(f"{path}: no top cell")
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


def read_die(path):
    """Die of a DEF as (left, bottom, right, top) in um, read from its header alone."""
    units = None
    for statement in statements(path):
        keyword = statement.tokens[0]
        if keyword == "UNITS":
            units = int(statement.tokens[3])
        elif keyword == "DIEAREA":
            if units is None:
                statement.fail("DIEAREA ahead of UNITS", 0)
            statement.take()
            points = []
            while not statement.done():
                points.append(statement.point())
            xs, ys = [point[0] / units for point in points], [point[1] / units for point in points]
            return min(xs), min(ys), max(xs), max(ys)
        elif keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            break
    raise DefError(f"{path}: no DIEAREA or UNITS ahead of its sections")


def read_placements(path):
    """Units, die and components of a DEF, which it reads up to the end of COMPONENTS."""
    design = read_def(path, through="COMPONENTS")
    xs, ys = [point[0] for point in design.die], [point[1] for point in design.die]
    design.box = db.DBox(min(xs), min(ys), max(xs), max(ys)) * (1 / design.units)
    return design


def macro_size(path, macro):
    with open(path) as source:
        text = source.read()
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        raise DefError(f"{path}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def placed_box(box, x, y, orient, width, height):
    """Box of a block's own coordinates, once the block of width by height is placed at x, y as N, FS, FN or S."""
    left, right = (box.left, box.right) if orient in ("N", "FS") else (width - box.right, width - box.left)
    bottom, top = (box.bottom, box.top) if orient in ("N", "FN") else (height - box.top, height - box.bottom)
    return db.DBox(x + left, y + bottom, x + right, y + top)


def read_run(folder):
    """Verdict of the drc of the run that wrote folder, its windows (checked, of the die) and its layout files."""
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
        check = report["checks"]["drc"]
        status, notes = check["status"], check.get("notes", [])
        inputs = {name: digest for name, digest in report.get("inputs", {}).items()
                  if name.endswith((".def", ".gds", ".lef"))}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise DefError(f"{path}: no drc result ({type(error).__name__}: {error})") from None
    for note in notes:
        found = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return status, (int(found.group(1)), int(found.group(2))), inputs
    return status, None, inputs


def same_layout(runs, def_path):
    """Name the first layout file that two runs, or a run and the DEF of --def, read in different versions."""
    seen = {}
    for folder, inputs in runs:
        for name, digest in inputs.items():
            first_digest, first_folder = seen.setdefault(name, (digest, folder))
            if digest != first_digest:
                return f"{folder} and {first_folder} checked different versions of {name}"
    if def_path:
        with open(def_path, "rb") as source:
            own = hashlib.sha256(source.read()).hexdigest()
        for name, (digest, folder) in seen.items():
            if os.path.abspath(def_path).endswith(os.sep + name) and digest != own:
                return f"{def_path} is not the version of {name} that {folder} checked"
    return None


class Grid:
    """Window grid of the sign-off drc over a die."""

    def __init__(self, left, bottom, right, top):
        # The grid has as many columns and lines as 10 um windows need to
        # cover the die, spread evenly, so a window is a little under 10 um.
        self.left, self.bottom = left, bottom
        self.columns, self.lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
        self.step_x, self.step_y = (right - left) / self.columns, (top - bottom) / self.lines

    def window(self, square):
        column, line = square
        return db.DBox(self.left + column * self.step_x, self.bottom + line * self.step_y,
                       self.left + (column + 1) * self.step_x, self.bottom + (line + 1) * self.step_y)

    def square_of(self, box):
        # A window file holds whole cells and wires that reach past the
        # window, and the nearest tap cell, so its box is larger than its
        # square. Its square is the one that the box covers most, and on a
        # tie the nearest to the box's centre.
        def closeness(square):
            window = self.window(square)
            return (window & box).area(), -window.center().distance(box.center())
        return max(((column, line) for column in range(self.columns) for line in range(self.lines)), key=closeness)

    def touched(self, x1, y1, x2, y2):
        first_column = max(0, math.ceil((x1 - self.left) / self.step_x) - 1)
        last_column = min(self.columns - 1, math.floor((x2 - self.left) / self.step_x))
        first_line = max(0, math.ceil((y1 - self.bottom) / self.step_y) - 1)
        last_line = min(self.lines - 1, math.floor((y2 - self.bottom) / self.step_y))
        return [(column, line) for column in range(first_column, last_column + 1)
                for line in range(first_line, last_line + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; with --def it must match the DEF's die")
    parser.add_argument("--windows", type=int, help="windows of the die, as the runs report")
    parser.add_argument("--def", dest="def_path",
                        help="DEF of the layout that the runs checked, whose die gives the window grid")
    parser.add_argument("--nets", help="names of the ECO's new and rerouted nets, one a line, in the DEF of --def")
    parser.add_argument("--require-all", action="store_true",
                        help="fail unless every window crossed by those nets was checked")
    parser.add_argument("--regions", metavar="PARTITION_DEF",
                        help="DEF of the partition, whose instances in the DEF of --def and whose capture RAMs "
                             "sort the windows into channel, partition and capture RAM windows")
    parser.add_argument("--ram-lef", default=RAM_LEF, help=f"LEF that gives the size of {RAM_MACRO}")
    parser.add_argument("--require-regions", metavar="CLASSES",
                        help="fail unless every window of these classes was checked, such as channel,ram "
                             "(classes channel, ram and partition)")
    parser.add_argument("--require-pass", action="store_true",
                        help="fail unless the drc of every run passed; each run's report.json, beside its "
                             "drc folder, also gives the windows of the die")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()
    if arguments.nets and not arguments.def_path:
        print("drc_windows: FAIL: --nets needs the ECO's DEF as --def")
        return 1
    if arguments.regions and not arguments.def_path:
        print("drc_windows: FAIL: --regions needs the layout's DEF as --def")
        return 1
    if arguments.require_regions and not arguments.regions:
        print("drc_windows: FAIL: --require-regions needs the partition's DEF as --regions")
        return 1
    if arguments.require_regions and not set(arguments.require_regions.split(",")) <= set(CLASSES):
        print(f"drc_windows: FAIL: --require-regions takes {', '.join(CLASSES)}, not {arguments.require_regions}")
        return 1
    if not arguments.die and not arguments.def_path:
        print("drc_windows: FAIL: give the die as --die or --def")
        return 1
    try:
        return count_windows(arguments)
    except DefError as error:
        print(f"drc_windows: FAIL: cannot read {error}")
        return 1


def count_windows(arguments):
    # Collect each run's windows
    runs = []
    totals = set()
    failed = []
    layouts = []
    for folder in arguments.folders:
        if not os.path.isdir(folder):
            print(f"drc_windows: FAIL: no drc folder {folder}")
            return 1
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_windows: FAIL: no window GDS in {folder}")
            return 1
        boxes = []
        for path in files:
            found = window_box(path)
            if found is None:
                print(f"drc_windows: FAIL: {path} holds none of the window layers")
                return 1
            boxes.append(found)
        result = ""
        if arguments.require_pass:
            status, sample, inputs = read_run(folder)
            layouts.append((folder, inputs))
            if sample and sample[0] != len(files):
                print(f"drc_windows: FAIL: the run of {folder} reports {sample[0]} windows and the folder holds {len(files)}")
                return 1
            # A die of a few windows is checked whole, and its run gives no count.
            totals.add(sample[1] if sample else len(files))
            result = f", drc {status}"
            if status != "pass":
                failed.append(folder)
        print(f"drc_windows: {folder}: {len(files)} windows{result}")
        runs.append((folder, boxes))

    # Hold every run to one layout
    # A run of an earlier layout did not see the current wiring, so it must not count.
    if arguments.def_path and not os.path.isfile(arguments.def_path):
        print(f"drc_windows: FAIL: missing input {arguments.def_path}")
        return 1
    differs = same_layout(layouts, arguments.def_path)
    if differs:
        print(f"drc_windows: FAIL: {differs}")
        return 1

    # Settle the windows of the die
    if arguments.windows:
        totals.add(arguments.windows)
    if len(totals) != 1:
        print("drc_windows: FAIL: " + (f"the runs and --windows disagree on the die's windows: {sorted(totals)}"
                                       if totals else "give the die's windows as --windows or --require-pass"))
        return 1
    windows = totals.pop()

    # Lay the window grid over the layout's die
    grid = None
    if arguments.def_path:
        left, bottom, right, top = read_die(arguments.def_path)
        width, height = right - left, top - bottom
        if arguments.die and (abs(width - arguments.die[0]) > 0.001 or abs(height - arguments.die[1]) > 0.001):
            print(f"drc_windows: FAIL: the die of {arguments.def_path} is {width} by {height} um, "
                  f"not {arguments.die[0]} by {arguments.die[1]}")
            return 1
        grid = Grid(left, bottom, right, top)
        if grid.columns * grid.lines != windows:
            print(f"drc_windows: FAIL: a grid of {grid.columns} by {grid.lines} windows is not the {windows} windows of the runs")
            return 1
        print(f"drc_windows: grid of {grid.columns} by {grid.lines} windows of {grid.step_x:.3f} by {grid.step_y:.3f} um")
    else:
        width, height = arguments.die

    # Place each run's windows and add them up
    # Without a grid a window is known by the corner of its box. One run
    # checks distinct squares, so two files of a run on one square mean that
    # the grid is wrong.
    union = db.Region()
    checked = set()
    for folder, boxes in runs:
        if grid:
            squares = {grid.square_of(box.to_dtype(dbu)) for box, dbu in boxes}
        else:
            squares = {(round(box.left * dbu), round(box.bottom * dbu)) for box, dbu in boxes}
        if len(squares) != len(boxes):
            print(f"drc_windows: FAIL: the {len(boxes)} windows of {folder} fall on {len(squares)} squares of the grid")
            return 1
        checked |= squares
        for box, _ in boxes:
            union.insert(box)
        if len(runs) > 1:
            print(f"drc_windows: with {folder}: {len(checked)} of {windows} windows")

    # Report the union
    union.merge()
    dbu = boxes[0][1]
    area = union.area() * dbu * dbu
    die = width * height
    print(f"drc_windows: {len(checked)} of {windows} windows checked, "
          f"{area:.0f} um2 of {die:.0f} um2 ({100 * area / die:.1f}%)")
    status = crossed_windows(arguments, grid, checked) if arguments.nets else 0
    if arguments.regions:
        status = region_windows(arguments, grid, checked) or status
    if failed:
        print(f"drc_windows: FAIL: the drc of {len(failed)} of {len(runs)} runs did not pass: {', '.join(failed)}")
        return 1
    return status


def crossed_windows(arguments, grid, checked):
    """Windows that the ECO's new wires cross, and which of them the runs checked."""

    # Read the ECO and its list of nets
    if not os.path.isfile(arguments.nets):
        print(f"drc_windows: FAIL: missing input {arguments.nets}")
        return 1
    design = read_def(arguments.def_path)
    with open(arguments.nets) as source:
        names = [line.strip() for line in source if line.strip()]
    nets = {**design.special_nets, **design.nets}
    missing = [name for name in names if name not in nets]
    if missing:
        print(f"drc_windows: FAIL: {len(missing)} listed nets are not in {arguments.def_path}, "
              f"such as {', '.join(missing[:5])}")
        return 1

    # Collect the windows that each net's wires, vias and patches touch
    crossed = {}
    elements = 0
    for name in names:
        for element in nets[name]["wiring"]:
            elements += 1
            for square in grid.touched(*(value / design.units for value in element_box(element))):
                crossed.setdefault(square, set()).add(name)
    print(f"drc_windows: {len(names)} new or rerouted nets, {elements} wires, vias and patches")

    # Report the crossed windows that no run checked
    unchecked = sorted(set(crossed) - checked)
    for column, line in unchecked:
        window = grid.window((column, line))
        nets_here = sorted(crossed[column, line])
        shown = ", ".join(nets_here[:4]) + (f" and {len(nets_here) - 4} more" if len(nets_here) > 4 else "")
        print(f"drc_windows: not checked: column {column} line {line} ({window.left:.3f} {window.bottom:.3f} "
              f"{window.right:.3f} {window.top:.3f} um), {shown}")
    print(f"drc_windows: {len(crossed) - len(unchecked)} of {len(crossed)} windows crossed by rerouted nets checked")
    if unchecked and arguments.require_all:
        print(f"drc_windows: FAIL: {len(unchecked)} of {len(crossed)} crossed windows not checked")
        return 1
    return 0


def region_windows(arguments, grid, checked):
    """Channel, partition and capture RAM windows of the layout, and which of them the runs checked."""

    # Read the partition and its capture RAMs
    for path in (arguments.regions, arguments.ram_lef):
        if not os.path.isfile(path):
            print(f"drc_windows: FAIL: missing input {path}")
            return 1
    partition = read_placements(arguments.regions)
    ram_width, ram_height = macro_size(arguments.ram_lef, RAM_MACRO)
    rams = []
    for name, record in sorted(partition.components.items()):
        if record["master"] != RAM_MACRO:
            continue
        if not record["place"]:
            print(f"drc_windows: FAIL: {name} is not placed in {arguments.regions}")
            return 1
        x = record["place"][0] / partition.units - partition.box.left
        y = record["place"][1] / partition.units - partition.box.bottom
        across, up = (ram_height, ram_width) if record["orient"] in ("E", "W", "FE", "FW") else (ram_width, ram_height)
        rams.append((name, db.DBox(x, y, x + across, y + up)))
    if not rams:
        print(f"drc_windows: FAIL: {arguments.regions} holds no {RAM_MACRO}")
        return 1

    # Find the partition's instances
    # The partition's own DEF is its one instance, in place.
    layout = read_placements(arguments.def_path)
    instances = [(name, record["place"], record["orient"]) for name, record in sorted(layout.components.items())
                 if record["master"] == partition.name]
    if not instances and layout.name == partition.name and layout.box == partition.box:
        instances = [(partition.name, (partition.box.left * layout.units, partition.box.bottom * layout.units), "N")]
    if not instances:
        print(f"drc_windows: FAIL: {arguments.def_path} holds no instance of {partition.name}")
        return 1

    # Place the outlines and the RAMs
    width, height = partition.box.width(), partition.box.height()
    outlines, ram_boxes = [], []
    for name, place, orient in instances:
        if not place:
            print(f"drc_windows: FAIL: {name} is not placed in {arguments.def_path}")
            return 1
        if orient not in ("N", "FS", "FN", "S"):
            print(f"drc_windows: FAIL: {name} is placed {orient}, and only N, FS, FN and S are handled")
            return 1
        x, y = (value / layout.units for value in place)
        outline = placed_box(db.DBox(0, 0, width, height), x, y, orient, width, height)
        outlines.append(outline)
        print(f"drc_windows: {name} {orient}: {outline.left:.3f} {outline.bottom:.3f} "
              f"{outline.right:.3f} {outline.top:.3f} um")
        for ram_name, box in rams:
            placed = placed_box(box, x, y, orient, width, height)
            ram_boxes.append(placed)
            print(f"drc_windows: {name}/{ram_name}: {placed.left:.3f} {placed.bottom:.3f} "
                  f"{placed.right:.3f} {placed.top:.3f} um")

    # Sort the windows into classes
    # A window is a channel window unless one partition instance covers more
    # than half of it. Capture RAM windows overlap a RAM by any area, and
    # fall in one of the other classes too.
    classes = {key: [] for key in CLASSES}
    for line in range(grid.lines):
        for column in range(grid.columns):
            window = grid.window((column, line))
            inside = max((window & outline).area() for outline in outlines)
            classes["partition" if inside > window.area() / 2 else "channel"].append((column, line))
            if any((window & box).area() > 0 for box in ram_boxes):
                classes["ram"].append((column, line))

    # Report each class and its unchecked windows
    required = arguments.require_regions.split(",") if arguments.require_regions else []
    missing = set()
    for key, label in CLASSES.items():
        unchecked = [square for square in classes[key] if square not in checked]
        print(f"drc_windows: {label} windows: {len(classes[key]) - len(unchecked)} of {len(classes[key])} checked")
        for start in range(0, len(unchecked), 12):
            print(f"drc_windows: not checked, {label} (column/line): "
                  + " ".join(f"{column}/{line}" for column, line in unchecked[start:start + 12]))
        if key in required:
            if not classes[key]:
                print(f"drc_windows: FAIL: the layout has no {label} window")
                return 1
            missing |= set(unchecked)
    if missing:
        print(f"drc_windows: FAIL: {len(missing)} windows of the {' and '.join(CLASSES[key] for key in required)} "
              f"classes not checked")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
