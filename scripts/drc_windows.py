"""Windows covered by sign-off drc runs"""

import argparse
import glob
import os
import sys

import klayout.db as db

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
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()

    # Collect each run's windows
    union = db.Region()
    seen = set()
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
        print(f"drc_windows: {folder}: {len(files)} windows")

    # Report the union
    union.merge()
    area = union.area() * dbu * dbu
    die = arguments.die[0] * arguments.die[1]
    print(f"drc_windows: {len(seen)} of {arguments.windows} windows checked, "
          f"{area:.0f} um2 of {die:.0f} um2 ({100 * area / die:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
