#!/usr/bin/env python3
"""Move one wire of an untouched net"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the change")
    parser.add_argument("--touched", required=True, help="nets that the patch touched, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.touched) as source:
        touched = {line.strip() for line in source if line.strip()}

    # Shift the first M2 wire of the first untouched net one M3 pitch east
    net, moved = None, None
    lines = open(arguments.layout).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            break
        if not inside:
            continue
        found = re.match(r"^    - (\S+)", line)
        if found:
            net = found.group(1).replace("\\", "")
            continue
        wire = re.match(r"^(\s+(?:\+ ROUTED|NEW) M2 \( )(\d+)( \d+ \) \( )(\d+)( \* \).*)$", line)
        if net and net not in touched and wire:
            lines[index] = (wire.group(1) + str(int(wire.group(2)) + 36) + wire.group(3)
                            + str(int(wire.group(4)) + 36) + wire.group(5))
            moved = net
            break
    if moved is None:
        print("move_wire: no M2 wire of an untouched net found")
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"move_wire: moved an M2 wire of {moved} by 36 nm into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
