#!/usr/bin/env python3
"""Route difference of two layouts"""

import argparse
import os
import sys

from def_reader import DefError, read_def

SHOWN = 20


def say(text):
    print(f"route_diff: {text}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def place_text(record):
    if record["place"] is None:
        return record["status"]
    x, y = record["place"]
    return f"{record['status']} ( {x} {y} ) {record['orient']}"


def compare_components(base, eco):
    faults = []
    for name in sorted(base.keys() - eco.keys()):
        faults.append(f"component {name} ({base[name]['master']}) is missing in the ECO")
    for name in sorted(eco.keys() - base.keys()):
        faults.append(f"component {name} ({eco[name]['master']}) is new in the ECO")
    for name in sorted(base.keys() & eco.keys()):
        old, new = base[name], eco[name]
        if old["master"] != new["master"]:
            faults.append(f"component {name} changed master from {old['master']} to {new['master']}")
        if (old["status"], old["place"], old["orient"]) != (new["status"], new["place"], new["orient"]):
            faults.append(f"component {name} moved from {place_text(old)} to {place_text(new)}")
        others = {key for key in old.keys() | new.keys() if key not in ("master", "status", "place", "orient")}
        for key in sorted(key for key in others if old.get(key) != new.get(key)):
            faults.append(f"component {name} changed {key} from {old.get(key)} to {new.get(key)}")
    return faults


def compare_pins(base, eco):
    faults = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            faults.append(f"pin {name} is missing in the ECO")
        elif name not in base:
            faults.append(f"pin {name} is new in the ECO")
        elif base[name] != eco[name]:
            old, new = base[name], eco[name]
            changed = sorted({key for one, other in zip(old, new) for key in one.keys() | other.keys()
                              if one.get(key) != other.get(key)})
            if len(old) != len(new):
                changed.append("count")
            faults.append(f"pin {name} changed its {', '.join(changed)}")
    return faults


def compare_rows(base, eco):
    faults = []
    for name in sorted(base.keys() | eco.keys()):
        if base.get(name) != eco.get(name):
            old = " ".join(base[name]) if name in base else "none"
            new = " ".join(eco[name]) if name in eco else "none"
            faults.append(f"row {name} changed from '{old}' to '{new}'")
    return faults


def compare_nets(base, eco, kind):
    added = sorted(eco.keys() - base.keys())
    removed = sorted(base.keys() - eco.keys())
    reconnected, rerouted, attributes = [], [], []
    for name in sorted(base.keys() & eco.keys()):
        old, new = base[name], eco[name]
        if old["connections"] != new["connections"]:
            lost = sorted(set(old["connections"]) - set(new["connections"]))
            gained = sorted(set(new["connections"]) - set(old["connections"]))
            reconnected.append((name, lost, gained))
        if old["wiring"] != new["wiring"]:
            rerouted.append((name, len(set(old["wiring"]) - set(new["wiring"])),
                             len(set(new["wiring"]) - set(old["wiring"]))))
        if old["attributes"] != new["attributes"]:
            attributes.append(name)

    # Print each list, the longest ones cut short
    def show(label, items, text):
        for item in items[:SHOWN]:
            say(f"{kind} {label}: {text(item)}")
        if len(items) > SHOWN:
            say(f"... and {len(items) - SHOWN} more {kind}s {label}")

    def pins(pairs):
        return " ".join("/".join(pair) for pair in pairs) or "none"

    show("added", added, lambda name: f"{name}, {len(eco[name]['connections'])} pins, "
                                      f"{len(eco[name]['wiring'])} wiring elements")
    show("removed", removed, lambda name: name)
    show("reconnected", reconnected, lambda item: f"{item[0]}, lost {pins(item[1])}, gained {pins(item[2])}")
    show("rerouted", rerouted, lambda item: f"{item[0]}, {plural(item[1], 'wiring element')} removed, {item[2]} added")
    show("with changed attributes", attributes, lambda name: name)
    return added, removed, reconnected, rerouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the released layout")
    parser.add_argument("eco", help="DEF of the changed layout")
    parser.add_argument("--nets-out", help="file for the names of new and rerouted nets")
    parser.add_argument("--expect-nets", help="file of the nets that may differ, one a line; any other fails")
    arguments = parser.parse_args()

    # Read both layouts
    designs = []
    for label, path in (("base", arguments.base), ("ECO", arguments.eco)):
        if not os.path.isfile(path):
            say(f"FAIL: missing input {path}")
            return 1
        try:
            design = read_def(path)
        except DefError as error:
            say(f"FAIL: cannot read {error}")
            return 1
        say(f"{label} {path}: design {design.name}, {len(design.components)} components, {len(design.pins)} pins, "
            f"{len(design.rows)} rows, {len(design.special_nets)} special nets, {len(design.nets)} nets")
        designs.append(design)
    base, eco = designs

    # Hold everything but the wiring
    faults = []
    if base.name != eco.name:
        faults.append(f"design {base.name} became {eco.name}")
    if base.units != eco.units:
        faults.append(f"units {base.units} became {eco.units}")
    if base.die != eco.die:
        faults.append(f"die area {base.die} became {eco.die}")
    else:
        say("die area held")
    groups = (("components", compare_components(base.components, eco.components)),
              ("pins", compare_pins(base.pins, eco.pins)),
              ("rows", compare_rows(base.rows, eco.rows)))
    for label, found in groups:
        if found:
            say(f"{plural(len(found), 'difference')} in the {label}")
        else:
            say(f"{label} held")
        faults += found
    for fault in faults[:SHOWN]:
        say(f"FAIL: {fault}")
    if len(faults) > SHOWN:
        say(f"FAIL: ... and {len(faults) - SHOWN} more differences")

    # Compare the nets and their wiring
    special = compare_nets(base.special_nets, eco.special_nets, "special net")
    signal = compare_nets(base.nets, eco.nets, "net")
    counts = [len(special[at]) + len(signal[at]) for at in range(4)]
    say(f"{plural(counts[0], 'net')} added, {counts[1]} removed, {counts[2]} reconnected, {counts[3]} rerouted "
        f"({len(special[3])} of them special)")

    # Write the nets whose wires are new
    changed = sorted(set(special[0]) | set(signal[0]) | {item[0] for item in special[3] + signal[3]})
    if arguments.nets_out:
        with open(arguments.nets_out, "w") as out:
            out.writelines(f"{name}\n" for name in changed)
        say(f"{plural(len(changed), 'new or rerouted net')} written to {arguments.nets_out}")

    # Compare the nets that differ with the touched list
    if arguments.expect_nets:
        if not os.path.isfile(arguments.expect_nets):
            say(f"FAIL: missing input {arguments.expect_nets}")
            return 1
        with open(arguments.expect_nets) as source:
            expected = {line.strip().replace("\\", "") for line in source if line.strip()}
        differing = set(special[0]) | set(special[1]) | set(signal[0]) | set(signal[1])
        differing |= {item[0] for item in special[2] + special[3] + signal[2] + signal[3]}
        differing = {name.replace("\\", "") for name in differing}
        unexpected, unchanged = sorted(differing - expected), sorted(expected - differing)
        for name in unexpected[:SHOWN]:
            say(f"FAIL: net {name} differs from the base and is not in {arguments.expect_nets}")
        for name in unchanged[:SHOWN]:
            say(f"FAIL: net {name} of {arguments.expect_nets} is as the base has it")
        if unexpected or unchanged:
            faults.append(f"{len(unexpected)} nets differ outside the list, {len(unchanged)} of the list do not")
        else:
            say(f"the {len(differing)} nets that differ are exactly the {len(expected)} of {arguments.expect_nets}")

    if faults:
        say(f"FAIL: {plural(len(faults), 'difference')} outside the wiring or the list, "
            f"{plural(len(changed), 'net')} new or rerouted")
        return 1
    say(f"PASS: components, pins, rows and die held, {plural(len(changed), 'net')} new or rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
