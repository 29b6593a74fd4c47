#!/usr/bin/env python3
"""Frozen layout reference"""

import argparse
import hashlib
import os
import re
import sys

MACROS = ("fakeram7_64x28", "fakeregfile_128x64", "subcarrier_eq")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;$")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


class Unreadable(Exception):
    pass


def say(text):
    print(f"frozen_reference: {text}", flush=True)


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def statements(lines, start, kind, count):
    """The statements of one section, each as its lines, up to its END line."""
    found, current = [], []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.strip() == f"END {kind}":
            if current:
                raise Unreadable(f"{kind} ends inside a statement at line {number + 1}")
            if len(found) != count:
                raise Unreadable(f"{kind} declares {count} entries and holds {len(found)}")
            return found, number
        if not current and not line.lstrip().startswith("- "):
            raise Unreadable(f"line {number + 1} of {kind} starts no entry: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = []
    raise Unreadable(f"{kind} has no END line")


def read_layout(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    layout = {"header": {}, "die": None, "rows": [], "sections": {}, "lines": lines}

    # Sort the top-level statements
    number = 0
    while number < len(lines):
        line = lines[number]
        word = line.split(" ", 1)[0]
        section = SECTION.match(line)
        if section:
            kind = section[1]
            entries, number = statements(lines, number + 1, kind, int(section[2]))
            layout["sections"][kind] = {"line": line, "entries": entries}
        elif word in HEADER:
            layout["header"][word] = line
        elif word == "DIEAREA":
            layout["die"] = line
        elif word == "ROW":
            layout["rows"].append(line)
        number += 1

    # Refuse a layout that lacks a part of the reference
    missing = [word for word in HEADER if word not in layout["header"]]
    missing += [word for word, have in (("DIEAREA", layout["die"]), ("ROW", layout["rows"])) if not have]
    missing += [kind for kind in ("COMPONENTS", "PINS") if kind not in layout["sections"]]
    if missing:
        raise Unreadable(f"no {', '.join(missing)}")
    if not layout["die"].rstrip().endswith(";") or any(not row.rstrip().endswith(";") for row in layout["rows"]):
        raise Unreadable("DIEAREA or a ROW spans more than one line")
    return layout


def entry_name(entry):
    return entry[0].split()[1]


def is_macro(entry, masters):
    words = entry[0].split()
    return len(words) > 2 and words[2] in masters


def placed(entry):
    return any(PLACE.search(line) for line in entry)


def reference_text(layout, masters, comment):
    components = [entry for entry in layout["sections"]["COMPONENTS"]["entries"] if is_macro(entry, masters)]
    unplaced = [entry_name(entry) for entry in components if not placed(entry)]
    if unplaced:
        raise Unreadable(f"macros without a place: {', '.join(unplaced)}")
    pins = layout["sections"]["PINS"]["entries"]
    text = comment + [layout["header"][word] for word in HEADER] + [layout["die"], ""]
    text += layout["rows"] + [""]
    text += [f"COMPONENTS {len(components)} ;"] + [line for entry in components for line in entry] + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + [line for entry in pins for line in entry] + ["END PINS", "END DESIGN"]
    return text, components, pins


def shifted(layout, kind, name, dx_um, dy_um):
    """A copy of the whole layout with one pin or component moved."""
    units = int(re.search(r"MICRONS (\d+)", layout["header"]["UNITS"])[1])
    dx, dy = round(dx_um * units), round(dy_um * units)
    lines = list(layout["lines"])
    section = layout["sections"][kind]
    start = lines.index(section["line"]) + 1
    offset = 0
    for entry in section["entries"]:
        if entry_name(entry) == name:
            break
        offset += len(entry)
    else:
        raise Unreadable(f"{kind} holds no {name}")
    moved = 0
    for number in range(start + offset, start + offset + len(entry)):
        line = lines[number]
        match = PLACE.search(line)
        if match:
            x, y = int(match[2]) + dx, int(match[3]) + dy
            lines[number] = line[:match.start()] + f"+ {match[1]} ( {x} {y} )" + line[match.end():]
            moved += 1
    if not moved:
        raise Unreadable(f"{kind} entry {name} has no place to move")
    return lines


def swapped(layout, first, second):
    """A copy of the whole layout with the places of two pins exchanged."""
    lines = list(layout["lines"])
    section = layout["sections"]["PINS"]
    number = lines.index(section["line"]) + 1
    found = {}
    for entry in section["entries"]:
        if entry_name(entry) in (first, second):
            found[entry_name(entry)] = [at for at in range(number, number + len(entry)) if PLACE.search(lines[at])]
        number += len(entry)
    for name in (first, second):
        if len(found.get(name, [])) != 1:
            raise Unreadable(f"PINS entry {name} is missing or has more than one place")
    (one,), (other,) = found[first], found[second]
    places = [PLACE.search(lines[at]) for at in (one, other)]
    lines[one] = lines[one][:places[0].start()] + places[1][0] + lines[one][places[0].end():]
    lines[other] = lines[other][:places[1].start()] + places[0][0] + lines[other][places[1].end():]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Reduce a final DEF to what a respin keeps, or move one of its pins or macros.")
    parser.add_argument("layout", help="final.def of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="1.2")
    parser.add_argument("--commit", default="ca0b555")
    parser.add_argument("--sha256", help="refuse a layout with another SHA-256")
    parser.add_argument("--macro", nargs="+", default=list(MACROS), help="masters kept with their places")
    parser.add_argument("--move-pin", nargs=2, metavar=("NAME", "DX_UM"))
    parser.add_argument("--move-component", nargs=2, metavar=("NAME", "DX_UM"))
    parser.add_argument("--swap-pins", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--dy", type=float, default=0.0, help="vertical shift in um of a moved pin or component")
    args = parser.parse_args()

    # Check the input
    if not os.path.isfile(args.layout):
        say(f"FAIL: missing input {args.layout}")
        return 1
    say(f"reading {args.layout}")
    sha256 = digest(args.layout)
    if args.sha256 and sha256 != args.sha256:
        say(f"FAIL: {args.layout} has SHA-256 {sha256}, not {args.sha256}")
        return 1
    try:
        layout = read_layout(args.layout)
    except Unreadable as error:
        say(f"FAIL: cannot read {args.layout}: {error}")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        say(f"FAIL: cannot read {args.layout}: {error}")
        return 1
    design = layout["header"]["DESIGN"].split()[1]
    source = f"the final.def of {design} in release {args.release} (commit {args.commit}), SHA-256 {sha256}"

    # Write a changed copy for the failing cases
    if args.move_pin or args.move_component or args.swap_pins:
        try:
            if args.swap_pins:
                lines = swapped(layout, *args.swap_pins)
                change = f"pins {' and '.join(args.swap_pins)} swapped"
            else:
                kind, (name, dx) = ("PINS", args.move_pin) if args.move_pin else ("COMPONENTS", args.move_component)
                lines = shifted(layout, kind, name, float(dx), args.dy)
                change = f"{'pin' if args.move_pin else 'component'} {name} moved by ({float(dx):g}, {args.dy:g}) um"
        except (Unreadable, ValueError) as error:
            say(f"FAIL: {error}")
            return 1
        comment = [f"# Generated by scripts/frozen_reference.py from {source},",
                   f"# with {change}. A failing case of the frozen check, never a layout to sign off."]
        with open(args.out, "w") as stream:
            stream.write("\n".join(comment + lines) + "\n")
        say(f"wrote {args.out}: {design} with {change}")
        return 0

    # Keep outline, rows, macros and pins
    comment = [f"# Generated by scripts/frozen_reference.py from {source}.",
               "# Reference of what a respin of this level keeps: die, rows, macro places and pin shapes."]
    try:
        text, components, pins = reference_text(layout, set(args.macro), comment)
    except Unreadable as error:
        say(f"FAIL: {error}")
        return 1
    if not components:
        say(f"FAIL: {design} holds none of the masters {', '.join(args.macro)}")
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    say(f"{design}: {len(layout['rows'])} rows, {len(components)} macros, {len(pins)} pins")
    for entry in components:
        say(f"  {' '.join(entry[0].split()[1:])}")
    say(f"PASS: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
