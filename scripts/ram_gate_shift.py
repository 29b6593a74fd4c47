#!/usr/bin/env python3
"""RAM clock pins of a netlist and the clock gates that drive them."""

import argparse
import os
import re
import sys

import scan_shift
from scan_shift import CheckError, say

# Clock pin of each macro and the enable of the access it clocks
# Every 64x28 RAM is a capture or tap store RAM, which its wrapper gates.
GATED = {"fakeram7_64x28"}
RAM_PINS = {
    "fakeram7_64x28": [("clk", "ce_in")],
    "fakeregfile_128x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
GATE = re.compile(r"^ICGx[0-9]+_ASAP7_75t_")


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def gate_of(design, module, net):
    """Clock gate whose GCLK drives a net, through buffers, or None."""
    _, pins_of, _, _ = design.connections(module)
    drivers = {}
    for instance, pins in pins_of.items():
        cell = module.instances[instance][0]
        if GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (instance, None)
        elif scan_shift.PASSING.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = (instance, pins.get("A"))
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, source = drivers[net]
        if source is None:
            return instance
        net = source
    return None


def ram_pins(design, name, path):
    """Every RAM clock pin below a module, with its enable and gate."""
    module = design.modules[name]
    _, pins_of, _, _ = design.connections(module)
    found = []
    for instance, (cell, _) in sorted(module.instances.items()):
        if cell in design.modules:
            found += ram_pins(design, cell, path + [instance])
        elif cell in RAM_PINS:
            for clock, enable in RAM_PINS[cell]:
                if clock not in pins_of[instance]:
                    raise CheckError(f"{'/'.join(path + [instance])} has no {clock} connection")
                gate = gate_of(design, module, pins_of[instance][clock])
                if cell in GATED and gate is None:
                    raise CheckError(f"{'/'.join(path + [instance, clock])} of {cell} is not behind a clock gate")
                found.append((path, instance, cell, clock, enable, gate))
    return found


def write_pins(found, out_dir):
    def reference(path, instance, pin):
        return ".".join(["dut.dut"] + [escaped(item) for item in path + [instance]] + [pin])

    lines = ["// RAM clock pins, written by scripts/ram_gate_shift.py", "",
             f"localparam int PINS = {len(found)};", ""]
    names = [f"\"{'/'.join(path + [instance, clock])}\"" for path, instance, _, clock, _, _ in found]
    gates = [f"\"{'/'.join(path + [gate]) if gate else ''}\"" for path, _, _, _, _, gate in found]
    lines += ["localparam string PIN_NAME [PINS] = '{", "  " + ",\n  ".join(names), "};", ""]
    lines += ["localparam string PIN_GATE [PINS] = '{", "  " + ",\n  ".join(gates), "};", ""]
    lines += ["wire [PINS-1:0] pin_clock;", "wire [PINS-1:0] pin_enable;", ""]
    enables = []
    for index, (path, instance, _, clock, enable, gate) in enumerate(found):
        terms = [reference(path, instance, enable)] + ([reference(path, gate, "ENA")] if gate else [])
        lines.append(f"assign pin_clock[{index}] = {reference(path, instance, clock)};")
        lines.append(f"assign pin_enable[{index}] = {' | '.join(terms)};")
        enables += terms
    lines += ["", "task automatic hold_rams_idle();"]
    lines += [f"  force {term} = 1'b0;" for term in enables]
    lines.append("endtask")
    with open(os.path.join(out_dir, "ram_pins.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--out", required=True, help="folder for ram_pins.svh")
    parser.add_argument("--label", default="ram_gate_shift", help="name that begins every line printed")
    parser.add_argument("files", nargs="+", help="netlists of the level and its partitions")
    arguments = parser.parse_args()
    scan_shift.LABEL = arguments.label
    try:
        for path in arguments.files:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        design = scan_shift.Design(scan_shift.read_netlists(arguments.files))
        if arguments.top not in design.modules:
            raise CheckError(f"no module {arguments.top} in the netlists")
        found = ram_pins(design, arguments.top, [])
        if not found:
            raise CheckError(f"{arguments.top} has no RAM")
        gated = sum(1 for *_, gate in found if gate)
        say(f"{len(found)} RAM clock pins, {gated} of them behind a clock gate")
        os.makedirs(arguments.out, exist_ok=True)
        write_pins(found, arguments.out)
    except CheckError as error:
        print(f"{arguments.label}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
