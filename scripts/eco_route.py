#!/usr/bin/env python3
"""Nets of a change in metal only"""

import argparse
import json
import re
import sys

LABEL = "eco_route"
NET_START = re.compile(r"^    - (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)", re.I)


class RouteError(Exception):
    pass


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# LEF: layer widths, cell sizes and pin shapes
def read_lefs(paths, units):
    widths, masters = {}, {}
    for path in paths:
        layer = macro = pin = None
        in_obs = False
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "WIDTH" and layer and macro is None and layer not in widths:
                    widths[layer] = round(float(words[1]) * units)
                elif key == "MACRO":
                    macro = {"size": (0, 0), "pins": {}}
                    masters[words[1]] = macro
                    layer = None
                elif macro is not None and key == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif macro is not None and key == "PIN":
                    pin = macro["pins"].setdefault(words[1], [])
                    in_obs = False
                elif macro is not None and key == "OBS":
                    in_obs, pin = True, None
                elif macro is not None and key == "LAYER" and not in_obs:
                    layer = words[1]
                elif macro is not None and key == "RECT" and pin is not None:
                    values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    x1, y1, x2, y2 = (round(value * units) for value in values[:4])
                    pin.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif macro is not None and key == "END" and len(words) == 2 and words[1] in masters \
                        and masters[words[1]] is macro:
                    macro = pin = None
    return widths, masters


def place_box(box, place, orient, size):
    """A master's box as placed, by the DEF orientation."""
    x1, y1, x2, y2 = box
    px, py = place
    width, height = size
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "FW":
            moved.append((height - y, width - x))
        elif orient == "FE":
            moved.append((y, x))
        else:
            raise RouteError(f"unknown orientation {orient}")
    xs, ys = [point[0] for point in moved], [point[1] for point in moved]
    return min(xs) + px, min(ys) + py, max(xs) + px, max(ys) + py


# DEF text in sections, the nets kept as their own lines
class Layout:
    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.order = []
        self.special_range = self.nets_range = None
        section = None
        current = None
        for index, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line):
                section = line.split()[0]
                if section == "SPECIALNETS":
                    self.special_range = [index, None]
                if section == "NETS":
                    self.nets_range = [index, None]
            elif line.startswith("END ") and section and line.split()[1] == section:
                if section == "SPECIALNETS":
                    self.special_range[1] = index
                if section == "NETS":
                    self.nets_range[1] = index
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    self.components[unescape(found.group(1))] = (
                        found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))
            elif section == "PINS":
                found = re.match(r"^\s+- (\S+) \+ NET (\S+)", line)
                if found:
                    current = {"net": unescape(found.group(2)), "shapes": [], "place": None}
                    self.pins.setdefault(unescape(found.group(1)), []).append(current)
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and current:
                    current["shapes"].append((found.group(1),) + tuple(int(found.group(at)) for at in range(2, 6)))
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and current:
                    current["place"] = (int(found.group(1)), int(found.group(2)), found.group(3))
            elif section == "NETS":
                found = NET_START.match(line)
                if found:
                    current = {"name": found.group(1), "lines": [line]}
                    self.nets[unescape(found.group(1))] = current
                    self.order.append(unescape(found.group(1)))
                else:
                    current["lines"].append(line)
        if not self.nets_range or not self.nets_range[1] or not self.special_range or not self.special_range[1]:
            raise RouteError(f"{path} has no complete NETS and SPECIALNETS sections")
        for record in self.nets.values():
            split_net(record)


def split_net(record):
    """Connections, attributes and wiring lines of one net."""
    text = " ".join(record["lines"])
    head = text.split(" + ", 1)[0]
    record["connections"] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    record["use"] = re.search(r"\+ USE (\S+)", text).group(1) if "+ USE " in text else None
    record["rule"] = re.search(r"\+ NONDEFAULTRULE (\S+)", text).group(1) if "+ NONDEFAULTRULE " in text else None
    wiring = []
    for line in record["lines"]:
        stripped = line.strip().rstrip(";").strip()
        if stripped.startswith(("+ ROUTED ", "+ FIXED ")):
            wiring.append(stripped.split(" ", 2)[2])
        elif stripped.startswith("NEW "):
            wiring.append(stripped[len("NEW "):])
    record["wiring"] = wiring


def element_of(text):
    """One wiring line: ('wire', layer, taper, p1, p2, ext1, ext2), ('via', layer, name, p) or ('rect', layer, p, box)."""
    words = text.split()
    layer = words[0]
    taper = "TAPER" in words
    points = []
    last = None
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y, int(match.group(3)) if match.group(3) else None))
        last = (x, y)
    if "RECT" in words:
        box = [int(value) for value in re.search(r"RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", text).groups()]
        return ("rect", layer, points[0][:2], tuple(box))
    if len(points) == 2:
        return ("wire", layer, taper, points[0][:2], points[1][:2], points[0][2], points[1][2])
    if len(points) == 1 and not words[-1].startswith("("):
        return ("via", layer, words[-1], points[0][:2])
    raise RouteError(f"cannot read the wiring '{text}'")


def layer_order(layer):
    return int(layer[1:]) * 2 + (layer[0] == "V")


def layers_of(element):
    if element[0] == "via":
        found = VIA_LAYERS.match(element[2])
        if not found:
            raise RouteError(f"via {element[2]} names no layers")
        return [f"M{found.group(1)}", f"V{found.group(1)}", f"M{found.group(2)}"]
    return [element[1]]


def nodes_of(element):
    """Points by which an element joins others, each as (layer, x, y)."""
    if element[0] == "wire":
        return [(element[1],) + element[3], (element[1],) + element[4]]
    if element[0] == "via":
        bottom, _, top = layers_of(element)
        return [(bottom,) + element[3], (top,) + element[3]]
    return []


def on_wire(node, element):
    if element[0] != "wire" or element[1] != node[0]:
        return False
    (x1, y1), (x2, y2) = element[3], element[4]
    return min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2)


def in_shapes(node, shapes):
    return any(layer == node[0] and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for layer, x1, y1, x2, y2 in shapes)


def pin_shapes(layout, masters, owner, pin):
    if owner == "PIN":
        shapes = []
        for port in layout.pins.get(pin, []):
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for layer, *box in port["shapes"]:
                shapes.append((layer,) + place_box(box, (x, y), orient, (0, 0)))
        return shapes
    if owner not in layout.components:
        raise RouteError(f"no component {owner}")
    master_name, place, orient = layout.components[owner]
    master = masters.get(master_name)
    if master is None:
        raise RouteError(f"no LEF gives the master {master_name} of {owner}")
    return [(layer,) + place_box(box, place, orient, master["size"]) for layer, *box in master["pins"].get(pin, [])]


def prune(elements, lost, kept):
    """Drop the wiring that led only to lost pins; keep every dead end that the base already had."""
    alive = list(range(len(elements)))

    def free_ends(index, living):
        ends = []
        for node in nodes_of(elements[index]):
            if in_shapes(node, kept):
                continue
            joined = False
            for other in living:
                if other == index:
                    continue
                if node in nodes_of(elements[other]) or on_wire(node, elements[other]):
                    joined = True
                    break
            if not joined:
                ends.append(node)
        return ends

    base_ends = {index: set(free_ends(index, alive)) for index in alive if elements[index][0] != "rect"}
    removed = set()
    for index in alive:
        element = elements[index]
        if element[0] == "rect":
            continue
        if any(in_shapes(node, lost) for node in nodes_of(element)) and not any(
                in_shapes(node, kept) for node in nodes_of(element)):
            removed.add(index)
    changed = bool(removed)
    while changed:
        changed = False
        living = [index for index in alive if index not in removed and elements[index][0] != "rect"]
        for index in living:
            if set(free_ends(index, living)) - base_ends[index]:
                removed.add(index)
                changed = True
    living_nodes = set()
    for index in alive:
        if index not in removed and elements[index][0] != "rect":
            living_nodes.update(nodes_of(elements[index]))
    for index in alive:
        element = elements[index]
        if element[0] == "rect" and (element[1],) + element[2] not in living_nodes:
            removed.add(index)
    return removed


def special_text(record, widths, rules):
    """A net as a special net, its wires and vias as they are, so the router takes them as fixed."""
    paths, rects = [], []
    rule = rules.get(record["rule"], {})
    for text in record["wiring"]:
        element = element_of(text)
        layer = element[1]
        if element[0] == "wire":
            width = widths[layer] if element[2] else rule.get(layer, widths[layer])
            ends = [ext if ext is not None else width // 2 for ext in element[5:7]]
            (x1, y1), (x2, y2) = element[3], element[4]
            paths.append(f"{layer} {width} ( {x1} {y1} {ends[0]} ) ( {x2} {y2} {ends[1]} )")
        elif element[0] == "via":
            x, y = element[3]
            paths.append(f"{layer} 0 ( {x} {y} ) {element[2]}")
        else:
            (x, y), box = element[2], element[3]
            rects.append(f"+ RECT {layer} ( {x + box[0]} {y + box[1]} ) ( {x + box[2]} {y + box[3]} )")
    connections = " ".join(f"( {owner} {pin} )" for owner, pin in re.findall(
        r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(record["lines"]).split(" + ", 1)[0]))
    lines = [f"    - {record['name']} {connections}"]
    if record["use"]:
        lines.append(f"      + USE {record['use']}")
    for index, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}")
    lines += [f"      {rect}" for rect in rects]
    lines[-1] += " ;"
    return lines


def net_text(name, connections, use, rule, groups):
    """A regular net with its connections and its wiring lines by status."""
    lines = [f"    - {name} " + " ".join(f"( {escape(owner)} {pin} )" for owner, pin in connections)]
    attributes = (f" + USE {use}" if use else "") + (f" + NONDEFAULTRULE {rule}" if rule else "")
    lines[0] += attributes
    for status, wiring in groups:
        for index, text in enumerate(wiring):
            lines.append(f"      {'+ ' + status if index == 0 else 'NEW'} {text}")
    lines[-1] += " ;"
    return lines


def escape(name):
    return name if name == "PIN" else re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_rules(layout):
    rules, current = {}, None
    for line in layout.lines[:layout.special_range[0]]:
        found = re.match(r"^\s+- (\S+)$", line)
        if found:
            current = rules.setdefault(found.group(1), {})
        found = re.match(r"^\s+\+ LAYER (\S+) WIDTH (\d+)", line)
        if found and current is not None:
            current[found.group(1)] = int(found.group(2))
    return rules


# Apply the patch to the connections
def apply_patch(layout, path):
    where = {}
    for name in layout.order:
        for owner, pin in layout.nets[name]["connections"]:
            where[(owner, pin)] = name
    new_nets, touched = [], {}

    def touch(name):
        touched.setdefault(name, {"lost": [], "gained": []})

    def connect(owner, pin, net):
        if owner not in layout.components:
            raise RouteError(f"the patch names {owner}, which the base does not have")
        if net not in layout.nets and net not in new_nets:
            raise RouteError(f"the patch names net {net}, which the base does not have")
        old = where.get((owner, pin))
        if old == net:
            return
        if old is not None:
            touch(old)
            touched[old]["lost"].append((owner, pin))
        touch(net)
        touched[net]["gained"].append((owner, pin))
        where[(owner, pin)] = net

    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = re.findall(r"\{[^}]*\}|\S+", line.split("#", 1)[0])
            words = [word.strip("{}") for word in words]
            if not words:
                continue
            if words[0] == "eco_net" and len(words) == 2:
                if words[1] in layout.nets or words[1] in new_nets:
                    raise RouteError(f"{path} line {number}: net {words[1]} is there already")
                new_nets.append(words[1])
                touch(words[1])
            elif words[0] == "eco_connect" and len(words) == 4:
                connect(words[1], words[2], words[3])
            elif words[0] == "eco_scan" and len(words) == 3:
                scan_net = where.get((words[2], "SI"))
                if scan_net is None:
                    raise RouteError(f"{path} line {number}: {words[2]} has no scan input")
                connect(words[1], "SI", scan_net)
                connect(words[2], "SI", f"eco_{words[1]}_qn")
            else:
                raise RouteError(f"{path} line {number}: cannot read '{line.strip()}'")
    connections = {}
    for (owner, pin), net in where.items():
        if net in touched:
            connections.setdefault(net, []).append((owner, pin))
    return new_nets, touched, connections


def prepare(arguments):
    layout = Layout(arguments.base)
    widths, masters = read_lefs(arguments.lef, layout.units)
    rules = read_rules(layout)
    new_nets, touched, connections = apply_patch(layout, arguments.patch)
    allowed = set(arguments.layers.split(","))
    say(f"base {arguments.base}: {len(layout.components)} components, {len(layout.nets)} nets")
    say(f"{len(touched)} nets touched by the patch, {len(new_nets)} of them new")

    # Order the connections of each touched net as the base has them
    report = {"touched": {}, "layers": {}}
    touched_lines, pruned_total, held_total, loose_total = {}, 0, 0, 0
    reach = set(arguments.reach.split(","))
    for name in sorted(touched):
        record = layout.nets.get(name)
        base_order = [item for item in record["connections"]] if record else []
        kept_pins = [item for item in base_order if item in connections.get(name, [])]
        kept_pins += [item for item in connections.get(name, []) if item not in kept_pins]
        wiring = record["wiring"] if record else []
        removed = set()
        if record and touched[name]["lost"] and wiring:
            lost = [shape for owner, pin in touched[name]["lost"] for shape in pin_shapes(layout, masters, owner, pin)]
            kept = [shape for owner, pin in kept_pins for shape in pin_shapes(layout, masters, owner, pin)]
            if not lost:
                raise RouteError(f"no shape of the pins that {name} lost")
            removed = prune([element_of(text) for text in wiring], lost, kept)
        kept_wiring = [text for index, text in enumerate(wiring) if index not in removed]
        pruned_total += len(removed)
        layers = sorted({layer for text in kept_wiring for layer in layers_of(element_of(text))})
        for layer in layers:
            report["layers"].setdefault(layer, []).append(name)
        report["touched"][name] = {
            "new": record is None,
            "lost": [f"{owner}/{pin}" for owner, pin in touched[name]["lost"]],
            "gained": [f"{owner}/{pin}" for owner, pin in touched[name]["gained"]],
            "base_elements": len(wiring), "pruned": len(removed), "layers": layers,
            "use": record["use"] if record else "SIGNAL",
        }
        # Hold the kept wiring
        # The router moves a touched net's own wires to make way, and takes a
        # net with wire above its top layer anew, so the kept wiring is given
        # to it as FIXED. Two kinds of net are left free to move on the
        # reach's layers: the spare ties, whose wires run over the spares'
        # own pins, and a net that lost a pin, where the cut can leave a line
        # end too near another net's via (an M4 end-of-line marker in the
        # 1.2 GHz grade that the router could not mend while it was FIXED).
        within = set(layers) <= reach
        loose = re.match(arguments.loose, name) is not None or (within and bool(removed))
        held = [] if loose else kept_wiring
        free = kept_wiring if loose else []
        if loose and not within:
            raise RouteError(f"{name} may move, and has wiring outside the reach's layers")
        held_total += len(held)
        loose_total += loose
        touched_lines[name] = net_text(record["name"] if record else escape(name), kept_pins,
                                       record["use"] if record else "SIGNAL", record["rule"] if record else None,
                                       [("ROUTED", free), ("FIXED", held)])
    say(f"{pruned_total} wiring elements dropped that led only to lost pins, {held_total} held as FIXED, "
        f"{loose_total} nets free to move on the reach's layers")

    # Name the layers that the change needs
    # They are the reach and every layer of the touched nets' kept wiring.
    needed = reach | set(report["layers"])
    for layer in sorted(needed, key=layer_order):
        nets = sorted(report["layers"].get(layer, []))
        if layer in reach:
            say(f"  {layer}: reach of the spares' pins, kept wiring of {len(nets)} touched nets")
        else:
            say(f"  {layer}: kept wiring of {len(nets)} touched nets: {' '.join(nets)}")
    report["needed"] = sorted(needed, key=layer_order)
    if needed != allowed:
        raise RouteError("the named layers are " + ",".join(sorted(allowed, key=layer_order))
                         + ", and the change needs " + ",".join(report["needed"]))
    say("the named layers are the ones that the change needs: " + ",".join(report["needed"]))

    # Write the touched nets' names
    with open(arguments.touched, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(touched))

    # Write the scratch layout: every untouched net special, the touched ones regular
    specials = []
    for name in layout.order:
        if name not in touched:
            specials += special_text(layout.nets[name], widths, rules)
    start, end = layout.special_range
    old_specials = layout.lines[start + 1:end]
    special_count = int(layout.lines[start].split()[1]) + len(layout.order) - len(set(touched) - set(new_nets))
    lines = layout.lines[:start]
    lines.append(f"SPECIALNETS {special_count} ;")
    lines += old_specials + specials
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(touched)} ;")
    for name in sorted(touched):
        lines += touched_lines[name]
    lines.append("END NETS")
    lines += layout.lines[layout.nets_range[1] + 1:]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    report["new_nets"] = new_nets
    with open(arguments.report, "w") as out:
        json.dump(report, out, indent=1, sort_keys=True)
    say(f"wrote {arguments.out}: {special_count} special nets, {len(touched)} nets to route")
    return 0


def split_junctions(wiring):
    """Split each plain wire at the nodes of its own net that lie inside it.

    A wire that the route joins in its middle, by a via or the end of a new
    wire, has no node there, and the sign-off extraction then leaves the new
    branch without a resistor to the driver. The pieces cover the same
    shapes, because each piece's end extension lies on its neighbour.
    """
    plain = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
    elements = [element_of(text) for text in wiring]
    nodes = {node for element in elements for node in nodes_of(element)}
    result, splits = [], 0
    for text, element in zip(wiring, elements):
        if element[0] != "wire" or element[2] or element[5] is not None or element[6] is not None \
                or not plain.match(text):
            result.append(text)
            continue
        layer, start, end = element[1], element[3], element[4]
        inside = sorted({(x, y) for node_layer, x, y in nodes if node_layer == layer and (x, y) not in (start, end)
                         and on_wire((node_layer, x, y), element)},
                        key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        points = [start] + inside + [end]
        result += [f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"
                   for first, second in zip(points, points[1:])]
        splits += len(inside)
    return result, splits


def pieces(wiring):
    """Groups of a net's wiring that touch each other, at a shared node or a node on a wire."""
    elements = [element_of(text) for text in wiring]
    elements = [element for element in elements if element[0] != "rect"]
    group = list(range(len(elements)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    at = {}
    for index, element in enumerate(elements):
        for node in nodes_of(element):
            at.setdefault(node, []).append(index)
    for indices in at.values():
        for index in indices[1:]:
            group[root(index)] = root(indices[0])
    if len({root(index) for index in range(len(elements))}) > 1:
        for node, indices in at.items():
            for index, element in enumerate(elements):
                if root(index) != root(indices[0]) and on_wire(node, element):
                    group[root(index)] = root(indices[0])
    return len({root(index) for index in range(len(elements))})


def splice(arguments):
    base = Layout(arguments.base)
    routed = Layout(arguments.routed)
    with open(arguments.touched) as source:
        touched = [line.strip() for line in source if line.strip()]
    missing = [name for name in touched if name not in routed.nets]
    if missing:
        raise RouteError(f"{len(missing)} touched nets are not in {arguments.routed}, such as {missing[0]}")
    extra = sorted(set(routed.nets) - set(touched))
    if extra:
        raise RouteError(f"{arguments.routed} has {len(extra)} nets that the patch does not touch, such as {extra[0]}")

    # Check the layers of the new wiring
    allowed = set(arguments.layers.split(","))
    scratch = Layout(arguments.scratch)
    outside = {}
    for name in touched:
        kept = {element_of(text) for text in scratch.nets[name]["wiring"]}
        for text in routed.nets[name]["wiring"]:
            element = element_of(text)
            if element in kept:
                continue
            for layer in layers_of(element):
                if layer not in allowed:
                    outside.setdefault(layer, set()).add(name)
    for layer, nets in sorted(outside.items()):
        say(f"new wiring on {layer}, outside the named layers, on {len(nets)} nets such as {sorted(nets)[0]}")
    if outside:
        raise RouteError("the route left the named layers")

    # Each touched net takes the routed text, every other net keeps the base's
    # The kept wiring comes back from the route as FIXED, and is written as
    # ROUTED again, as the base has it.
    names = base.order + sorted(set(touched) - set(base.order))
    lines = base.lines[:base.nets_range[0]]
    lines.append(f"NETS {len(names)} ;")
    junctions, broken = 0, []
    for name in names:
        if name not in touched:
            lines += base.nets[name]["lines"]
            continue
        record = routed.nets[name]
        head = [line for line in record["lines"] if not re.match(r"^\s+(\+ (ROUTED|FIXED)|NEW) ", line)]
        head[-1] = head[-1].rstrip(" ;")
        texts, splits = split_junctions(record["wiring"])
        junctions += splits
        if pieces(texts) > 1:
            broken.append(name)
        wiring = [f"      {'+ ROUTED' if index == 0 else 'NEW'} {text}" for index, text in enumerate(texts)]
        lines += head + wiring
        lines[-1] += " ;"
    lines += base.lines[base.nets_range[1]:]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    say(f"split wires at {junctions} junctions inside them")
    if broken:
        raise RouteError(f"the wiring of {len(broken)} touched nets falls apart, such as {broken[0]}")
    say(f"wrote {arguments.out}: {len(names)} nets, {len(touched)} from the route and the rest as the base has them")
    return 0


def shut(arguments):
    """Spares with a pin that the base's M2 wires shut in, which no patch can use."""
    layout = Layout(arguments.base)
    _, masters = read_lefs(arguments.lef, layout.units)
    loose = re.compile(arguments.loose)

    # M2 wires of every net but the spares' ties, by their y
    rows = {}
    for name in layout.order:
        if loose.match(name):
            continue
        for text in layout.nets[name]["wiring"]:
            element = element_of(text)
            if element[0] == "wire" and element[1] == "M2" and element[3][1] == element[4][1]:
                x1, x2 = sorted((element[3][0], element[4][0]))
                rows.setdefault(element[3][1], []).append((x1, x2))

    # A pin is shut in when every place of a via on its M1 shapes is crossed
    # by an M2 wire of another net nearer than a wire's pitch
    reach = arguments.pitch
    found = []
    for owner in sorted(layout.components):
        if not re.match(r"^spare_c\d+_(?!tie)", owner):
            continue
        master_name = layout.components[owner][0]
        for pin in masters[master_name]["pins"]:
            if pin in ("VDD", "VSS"):
                continue
            shapes = [shape for shape in pin_shapes(layout, masters, owner, pin) if shape[0] == "M1"]
            open_place = False
            for _, x1, y1, x2, y2 in shapes:
                for y in range(y1, y2 + 1, 9):
                    crossed = any(a <= x2 + reach and b >= x1 - reach
                                  for row in range(y - reach + 1, y + reach) for a, b in rows.get(row, []))
                    if not crossed:
                        open_place = True
                        break
                if open_place:
                    break
            if shapes and not open_place:
                found.append(f"{owner}/{pin}")
    cells = sorted({item.split("/")[0] for item in found})
    for item in found:
        say(f"shut in by the base's M2 wires: {item}")
    with open(arguments.out, "w") as out:
        out.writelines(f"{cell}\n" for cell in cells)
    say(f"{len(cells)} spares with a pin shut in, written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("shut", help="spares that the base's wires shut in")
    step.add_argument("--base", required=True, help="DEF of the base layout")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--loose", default=r"spare_c\d+_low\d+$", help="nets whose wires may move, as a pattern")
    step.add_argument("--pitch", type=int, default=36, help="M2 pitch in database units")
    step.add_argument("--out", required=True, help="file for the spares' names")
    step = steps.add_parser("prepare", help="scratch layout with every untouched net fixed")
    step.add_argument("--base", required=True, help="DEF of the base layout")
    step.add_argument("--patch", required=True, help="connections of the patch")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--layers", required=True, help="layers that the change may use, as M1,V1,...")
    step.add_argument("--reach", required=True, help="layers that reach the spares' pins, as M1,V1,...")
    step.add_argument("--loose", default=r"spare_c\d+_low\d+$", help="nets whose kept wiring may move, as a pattern")
    step.add_argument("--out", required=True, help="scratch DEF")
    step.add_argument("--touched", required=True, help="file for the touched nets' names")
    step.add_argument("--report", required=True, help="JSON report")
    step = steps.add_parser("splice", help="routed touched nets into the base")
    step.add_argument("--base", required=True)
    step.add_argument("--routed", required=True, help="DEF written by the route of the scratch layout")
    step.add_argument("--scratch", required=True, help="scratch DEF, with the kept wiring")
    step.add_argument("--touched", required=True)
    step.add_argument("--layers", required=True, help="layers that the change may use, as M1,V1,...")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"shut": shut, "prepare": prepare, "splice": splice}[arguments.step](arguments)
    except (RouteError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
