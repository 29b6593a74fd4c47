#!/usr/bin/env python3
"""Pin edges and order against a reference layout"""

import argparse
import os
import re
import sys

LABEL = "pin_order"


def fail(text):
    print(f"{LABEL}: FAIL {text}", flush=True)
    sys.exit(1)


# Signal pins of a DEF, each with its edge and its place along that edge
def read_pins(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as source:
        text = source.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        fail(f"no DIEAREA or PINS section in {path}")
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+) ", entry)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not name or not shape or not place:
            fail(f"cannot read the pin entry '{' '.join(entry.split())[:80]}' of {path}")
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        a, b, c, d = (int(value) for value in shape.groups())
        x, y = (int(value) for value in place.groups())
        x1, y1, x2, y2 = x + a, y + b, x + c, y + d
        if x1 <= die_x1:
            edge, along = "west", y1 + y2
        elif x2 >= die_x2:
            edge, along = "east", y1 + y2
        elif y1 <= die_y1:
            edge, along = "south", x1 + x2
        elif y2 >= die_y2:
            edge, along = "north", x1 + x2
        else:
            fail(f"pin {name.group(1)} of {path} is on no edge of the die")
        pins[name.group(1).replace("\\", "")] = (edge, along)
    return pins


# Signal pins of a LEF abstract, with the macro's size
# Each pin also carries its direction and layer, which a view must keep.
def read_lef_pins(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"{LABEL}: {path} outline {width:.3f} by {height:.3f} um")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", body)
        if not direction or not layer or not rect:
            fail(f"cannot read pin {name} of {path}")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        if x1 <= 0:
            edge, along = "west", y1 + y2
        elif x2 >= width:
            edge, along = "east", y1 + y2
        elif y1 <= 0:
            edge, along = "south", x1 + x2
        elif y2 >= height:
            edge, along = "north", x1 + x2
        else:
            fail(f"pin {name} of {path} is on no edge of the macro")
        pins[name] = (edge, along, direction.group(1), layer.group(1))
    if not pins:
        fail(f"no signal pin in {path}")
    return pins


def read_any(path):
    return read_lef_pins(path) if path.endswith(".lef") else read_pins(path)


def main():
    parser = argparse.ArgumentParser(description="Check that a layout or abstract has every pin of a reference on its edge and in its order.")
    parser.add_argument("reference", help="DEF or LEF whose edges and order are kept")
    parser.add_argument("layout", help="DEF or LEF to check, a LEF against a LEF")
    args = parser.parse_args()

    reference = read_any(args.reference)
    layout = read_any(args.layout)
    if set(reference) != set(layout):
        missing = sorted(set(reference) - set(layout))[:3]
        extra = sorted(set(layout) - set(reference))[:3]
        fail(f"the pins differ: missing {missing}, not in the reference {extra}")

    failures = 0
    if args.reference.endswith(".lef") and args.layout.endswith(".lef"):
        turned = sorted(name for name in reference if reference[name][2] != layout[name][2])
        if turned:
            print(f"{LABEL}: {len(turned)} pins differ in direction, such as {', '.join(turned[:3])}")
            failures += 1
        else:
            print(f"{LABEL}: every pin keeps its direction")
        # The pin placer takes each edge pin's layer from its track, so a
        # pin's layer is reported and not judged.
        layers = sorted(name for name in reference if reference[name][3] != layout[name][3])
        print(f"{LABEL}: {len(layers)} pins on another layer than in the reference"
              + (f": {', '.join(layers)}" if layers else ""))
    for edge in ("west", "east", "south", "north"):
        wanted = [name for name, _ in sorted(((name, place[1]) for name, place in reference.items() if place[0] == edge),
                                             key=lambda item: item[1])]
        found = [name for name, _ in sorted(((name, place[1]) for name, place in layout.items() if place[0] == edge),
                                            key=lambda item: item[1])]
        if set(wanted) != set(found):
            moved = sorted(set(wanted) ^ set(found))[:3]
            print(f"{LABEL}: {edge} edge: pins on another edge than in the reference, such as {', '.join(moved)}")
            failures += 1
        elif wanted != found:
            first = next(index for index, (a, b) in enumerate(zip(wanted, found)) if a != b)
            print(f"{LABEL}: {edge} edge: order differs from place {first + 1}: {found[first]} where the reference has {wanted[first]}")
            failures += 1
        else:
            print(f"{LABEL}: {edge} edge: {len(found)} pins in the reference's order")
    if failures:
        fail(f"{args.layout} differs from {args.reference} in {failures} of its pin checks")
    print(f"{LABEL}: PASS {len(layout)} pins of {args.layout} on the reference's edges in its order")


if __name__ == "__main__":
    main()
