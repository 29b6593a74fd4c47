#!/usr/bin/env python3
"""Drop one wire of a touched net from a route"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import eco_route  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the route of the touched nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout = eco_route.Layout(arguments.routed)
    lines = open(arguments.routed).read().split("\n")

    # Lines of each net that hold one wire in the middle of a section
    middle, net, inside = {}, None, False
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            break
        found = re.match(r"^    - (\S+)", line)
        if inside and found:
            net = found.group(1).replace("\\", "")
        elif inside and net and line.strip().startswith("NEW ") and not line.rstrip().endswith(";"):
            middle.setdefault(net, {})[line.strip()[len("NEW "):]] = index

    # Find a wire whose loss parts its net's wiring in two
    chosen = None
    for name in layout.order:
        wiring = layout.nets[name]["wiring"]
        if len(wiring) > 40 or eco_route.pieces(wiring) != 1:
            continue
        for position, text in enumerate(wiring):
            if text in middle.get(name, {}) and eco_route.element_of(text)[0] == "wire" \
                    and eco_route.pieces(wiring[:position] + wiring[position + 1:]) > 1:
                chosen = (name, text)
                break
        if chosen:
            break
    if chosen is None:
        print("drop_wire: no wire holds a touched net together")
        return 1

    del lines[middle[chosen[0]][chosen[1]]]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"drop_wire: took the wire {chosen[1]} out of {chosen[0]} into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
