#!/usr/bin/env python3
"""Static drop of two sign-off runs compared at the worst rail"""

import argparse
import bisect
import csv
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"drop_compare: FAIL, {message}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


class Run:
    def __init__(self, folder, net):
        self.folder = folder
        self.net = net
        self.read_script(readable(os.path.join(folder, "ir", f"{net}.tcl")))
        self.read_voltages(readable(os.path.join(folder, "ir", f"{net}.voltage.csv")))
        self.read_def(readable(os.path.join(folder, "layout", "final.def")))

    # Read the power and supply that the ir run solved with
    def read_script(self, path):
        with open(path) as source:
            text = source.read()
        watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
        volts = re.search(r'^set ::so::volts "([\d.]+)"', text, re.M)
        if not watts or not volts:
            fail(f"{path} has no watts or volts line")
        words = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
        self.watts = {name.replace("\\", ""): float(value) for name, value in zip(words[0::2], words[1::2])}
        self.volts = float(volts.group(1))

    # Read the pin voltages as drops
    def read_voltages(self, path):
        level = 0.0 if self.net == "VSS" else self.volts
        self.nodes = []
        with open(path) as source:
            rows = csv.reader(source)
            header = next(rows, [])
            if not header or header[-1] != "Voltage":
                fail(f"{path} has no Voltage column")
            for row in rows:
                if len(row) != 6:
                    fail(f"{path} has an unread line: {','.join(row)}")
                name, terminal, layer, x, y, voltage = row
                self.nodes.append((name.replace("\\", ""), float(x), float(y), abs(float(voltage) - level)))
        if not self.nodes:
            fail(f"{path} holds no pin")

    # Read the cells and the net's special wiring
    def read_def(self, path):
        with open(path) as source:
            text = source.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            fail(f"{path} has no UNITS")
        scale = float(units.group(1))

        self.via_bottom = {}
        vias = text[text.index("\nVIAS"):text.index("END VIAS")]
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias, re.M | re.S):
            metals = re.findall(r"\bM(\d)\b", body)
            self.via_bottom[name] = f"M{min(int(metal) for metal in metals)}"

        self.cells = {}
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", components, re.M):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                self.cells[name.replace("\\", "")] = (master, int(place.group(1)) / scale,
                                                      int(place.group(2)) / scale, place.group(3))

        self.wires = []
        self.vias = []
        specials = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        current = None
        point = r"\( (\S+) (\S+)(?: \S+)? \)"
        for line in specials.split("\n"):
            start = re.match(r"\s*- (\S+)", line)
            if start:
                current = start.group(1)
                continue
            if current != self.net:
                continue
            shape = re.search(rf"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? {point}(?: {point})?(?: (\w\S*))?", line)
            if not shape:
                continue
            layer, width, kind, x1, y1, x2, y2, via = shape.groups()
            x1, y1 = int(x1) / scale, int(y1) / scale
            if via:
                self.vias.append((via, x1, y1))
            else:
                x2 = x1 if x2 in (None, "*") else int(x2) / scale
                y2 = y1 if y2 in (None, "*") else int(y2) / scale
                self.wires.append((layer, int(width) / scale, kind, x1, y1, x2, y2))
        if not self.wires:
            fail(f"{path} has no special wiring of {self.net}")

    def worst(self):
        return max(self.nodes, key=lambda node: node[3])

    # Stack positions along each rail
    # A rail reaches the straps only where a via from M2 up stands on it.
    def rail_stacks(self):
        stacks = defaultdict(list)
        for via, x, y in self.vias:
            if self.via_bottom.get(via) == "M2":
                stacks[round(y, 3)].append(x)
        rails = []
        for layer, width, kind, x1, y1, x2, y2 in self.wires:
            if layer == "M2" and kind == "FOLLOWPIN":
                xs = sorted(x for x in stacks[round(y1, 3)] if min(x1, x2) <= x <= max(x1, x2))
                rails.append((y1, min(x1, x2), max(x1, x2), xs))
        return rails

    def span(self, x, y):
        for rail_y, start, end, xs in self.rail_stacks():
            if abs(rail_y - y) < 1e-3 and start <= x <= end:
                index = bisect.bisect_left(xs, x)
                low = xs[index - 1] if index > 0 else start
                high = xs[index] if index < len(xs) else end
                return low, high
        return None

    def on_span(self, y, low, high):
        return [node for node in self.nodes if abs(node[2] - y) < 1e-3 and low <= node[1] <= high]

    def power(self, name):
        return self.watts.get(name, 0.0)


def report(before, after):
    lines = []
    for label, run in (("before", before), ("after", after)):
        name, x, y, drop = run.worst()
        drops = sorted(node[3] for node in run.nodes)
        over = lambda limit: sum(1 for value in drops if value > limit)
        lines.append(f"{label}: worst {run.net} {drop * 1e3:.3f} mV ({100.0 * drop / run.volts:.3f}%) at "
                     f"{name} ({x:.3f}, {y:.3f}) um")
        lines.append(f"{label}: mean {sum(drops) / len(drops) * 1e3:.3f} mV, pins over 2, 2.5 and 3 mV: "
                     f"{over(2e-3)}, {over(2.5e-3)}, {over(3e-3)}")

    # Compare the grids
    grid_before = set(before.wires) | set(before.vias)
    grid_after = set(after.wires) | set(after.vias)
    lines.append(f"grid: {len(grid_before - grid_after)} {before.net} shapes and vias only before, "
                 f"{len(grid_after - grid_before)} only after")

    # List rail sections without a stack
    gaps = []
    for rail_y, start, end, xs in after.rail_stacks():
        for low, high in zip(xs, xs[1:]):
            gaps.append((high - low, rail_y, low, high))
    if not gaps:
        fail(f"no {after.net} rail has two stacks")
    usual = sorted(gap[0] for gap in gaps)[len(gaps) // 2]
    long_gaps = sorted((gap for gap in gaps if gap[0] > 1.5 * usual), key=lambda gap: (gap[1], gap[2]))
    lines.append(f"grid: stacks stand {usual:.1f} um apart on most rails, {len(long_gaps)} sections are longer")
    for length, rail_y, low, high in long_gaps:
        lines.append(f"grid: rail y {rail_y:.3f} has no stack from x {low:.2f} to {high:.2f} ({length:.1f} um)")

    # Load the worst section in both runs
    name, x, y, drop = after.worst()
    span = after.span(x, y)
    if span is None:
        lines.append(f"rail: the worst pin ({x:.3f}, {y:.3f}) is on no {after.net} rail, so no section is compared")
        return lines
    low, high = span
    members = {}
    for label, run in (("before", before), ("after", after)):
        nodes = run.on_span(y, low, high)
        members[label] = {node[0] for node in nodes}
        watts = sum(run.power(node[0]) for node in nodes)
        peak = max(nodes, key=lambda node: node[3])
        lines.append(f"{label}: rail y {y:.3f} from x {low:.2f} to {high:.2f}, {len(nodes)} pins, "
                     f"{watts * 1e6:.2f} uW, {watts / run.volts * 1e6:.1f} uA, peak {peak[3] * 1e3:.3f} mV "
                     f"at x {peak[1]:.3f}")
    for label, run, mine, other in (("after only", after, "after", "before"),
                                    ("before only", before, "before", "after")):
        names = sorted(members[mine] - members[other], key=lambda item: -run.power(item))
        for item in names:
            if run.power(item) < 1e-6:
                continue
            master, cell_x, cell_y, orient = run.cells[item]
            lines.append(f"{label} on the rail: {item} {master} at ({cell_x:.3f}, {cell_y:.3f}) {orient}, "
                         f"{run.power(item) * 1e6:.2f} uW")

    # Find the spare cells near the worst pin
    spares = [(abs(cell[1] - x) + abs(cell[2] - y), item) for item, cell in after.cells.items()
              if item.startswith("spare_")]
    if spares:
        distance, item = min(spares)
        cluster = re.match(r"(spare_c\d+)", item).group(1)
        watts = sum(after.power(other) for other in after.cells if other.startswith("spare_"))
        on_rail = [node[0] for node in after.on_span(y, low, high) if node[0].startswith("spare_")]
        lines.append(f"spares: nearest {item} of {cluster}, {distance:.2f} um from the worst pin, "
                     f"{len(on_rail)} on the rail, {watts * 1e6:.2f} uW for all {len(spares)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off run folder of the earlier layout")
    parser.add_argument("--after", required=True, help="sign-off run folder of the later layout")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--out", help="text file for the report")
    arguments = parser.parse_args()

    runs = []
    for folder in (arguments.before, arguments.after):
        print(f"drop_compare: reading {folder}")
        runs.append(Run(folder, arguments.net))
    lines = report(*runs)
    for line in lines:
        print(f"drop_compare: {line}")
    if arguments.out:
        with open(arguments.out, "w") as sink:
            sink.write("\n".join(lines) + "\n")
        print(f"drop_compare: wrote {arguments.out}")


if __name__ == "__main__":
    main()
