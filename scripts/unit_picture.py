#!/usr/bin/env python3
"""Unit pictures of the routed layouts"""

import argparse
import fnmatch
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units of each level: hierarchy pattern, legend name, colour. A cell
# belongs to the unit whose pattern matches its name up to a "." or "/".
# Prefixes in "neutral" hold only clock buffers and tie cells, and blocks in
# "partitions" are drawn as outlined boxes. Block labels come from "blocks".
# The top's tap store has no unit colour: the routed DEF names no cell of it
# but its two RAMs.
LEVELS = {
    "subcarrier_eq": {
        "units": [
            ("u_sample_delay", "sample_delay", "#4e79a7"),
            ("u_butterfly_fir", "butterfly_fir", "#f28e2b"),
            ("u_tap_bank", "tap_bank", "#59a14f"),
            ("u_derotator", "derotator", "#b07aa1"),
            ("u_slicer", "sp16qam_slicer", "#edc948"),
            ("u_error_sign", "error_sign", "#e15759"),
            ("u_capture_control", "capture_control", "#17becf"),
            ("u_gradient_accumulator", "gradient_accumulator", "#9c755f"),
        ],
        "neutral": ("u_capture_ram_",),
        "partitions": (),
        "blocks": [(r"u_capture_ram_(\w+)\..*", r"capture ram \1")],
    },
    "cursa_eq": {
        "units": [
            (r"g_buffer\[\d\]\.u_sample_buffer", "sample_buffer", "#4e79a7"),
            ("u_gradient_gather", "gradient_gather", "#f28e2b"),
            ("u_tap_broadcast", "tap_broadcast", "#edc948"),
            ("u_adapt_sequencer", "adapt_sequencer", "#e15759"),
            ("u_adapt_monitor", "adapt_monitor", "#b07aa1"),
            ("u_register_ring", "register_ring", "#9c755f"),
            ("u_east_stations", "east_stations", "#17becf"),
            ("u_control_crossing", "control_crossing", "#bcbd22"),
            ("u_status_crossing", "status_crossing", "#1f3a93"),
            ("u_reset_tree", "reset_tree", "#59a14f"),
        ],
        "neutral": ("u_subcarrier", "u_tap_store_u_ram_"),
        "partitions": ("subcarrier_eq",),
        "blocks": [
            (r"g_buffer\[(\d)\]\.u_sample_buffer\..*", r"sample buffer \1"),
            (r"u_tap_store\.u_ram_(\w+)\..*", r"tap store \1"),
        ],
    },
}
NEUTRAL = ("other: clock tree, buffers, ports", "#c8c8c8")
SPARE = ("spare cells, ringed by cluster", "#ff00ff")
SPARE_USED = ("spare cells in use", "#00a040")
SPARE_OUTPUTS = ("Y", "QN")
SPARE_PATTERN = "spare_*"
SPARE_CLUSTER = re.compile(r"^(spare_c\d+)_")
CORE_COLOUR = "#f4f4f4"
PARTITION_COLOUR = "#dfe4ea"
TEXT_COLOUR = "#202020"  # also the block outlines

# Cells that the picture leaves out: fillers, tap cells, end caps.
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")
# Unnamed logic gates, attributed through the netlist.
UNNAMED = re.compile(r"^_\d+_$")
# Buffers that repair and hold insert: the walk passes through them, but
# they are drawn neutral.
PASS_THROUGH = re.compile(r"^(hold|rebuffer|load_slew|split|wire)")

# Sizes of the drawing in pixels of the PNG
MARGIN = 16
RING_OUTSIDE = 7
RING_WIDTH = 3
BLOCK_TEXT = 12
TITLE_TEXT = 18
NOTE_TEXT = 14
LEGEND_TEXT = 15
SWATCH = 16
LEGEND_LINE = 26
LEGEND_GAP = 28


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="cell, macro and partition LEFs (sizes, pin directions)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width of the PNG in pixels")
    parser.add_argument("--title", default=None, help="title line above the legend")
    return parser.parse_args()


# Reading the LEF and DEF

def read_lef(paths):
    """Size, class and output pins of every master."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"unit_picture: no LEF {path}")
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Design, units, die area, components and the pin connections of every net."""
    design = None
    dbu = 1000
    die = None
    components = {}
    nets = []
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and buffer:
                buffer = []
            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(buffer).split()
            buffer = []
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in statement:
                        at = statement.index(key)
                        components[name] = (master, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                        break
            else:
                pins = []
                clock = "CLOCK" in statement[statement.index("+"):] if "+" in statement else False
                end = statement.index("+") if "+" in statement else len(statement)
                at = 2
                while at < end:
                    if statement[at] == "(":
                        pins.append((statement[at + 1], statement[at + 2]))
                        at += 4
                    else:
                        at += 1
                nets.append((statement[1], clock, pins))
    return design, dbu, die, components, nets


# Units

def plain(name):
    return name.replace("\\", "")


def unit_by_name(units, name):
    """Unit index of a named cell, or None."""
    name = plain(name)
    for index, (pattern, _, _) in enumerate(units):
        if re.match(pattern + r"[./]", name):
            return index
    return None


def attribute(level, components, masters, nets):
    """Unit of every cell: by name, then through the netlist."""
    units = level["units"]
    unit = {}
    movable = set()
    unknown_prefixes = Counter()
    for name, (master, _, _, _) in components.items():
        if PHYSICAL.match(name) or fnmatch.fnmatchcase(name, SPARE_PATTERN):
            continue
        if masters.get(master, {}).get("class") == "BLOCK":
            continue
        index = unit_by_name(units, name)
        if index is not None:
            unit[name] = index
        elif UNNAMED.match(name) or PASS_THROUGH.match(name):
            movable.add(name)
        elif name.startswith("u_") and not name.startswith(level["neutral"]):
            unknown_prefixes[re.split(r"[./]", name)[0]] += 1
    named = dict(unit)

    # Drivers and loads of the data nets
    driver_of = {}
    loads_of = {}
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, clock, pins in nets:
        if clock:
            continue
        drivers = [inst for inst, pin in pins
                   if inst in components and pin in masters.get(components[inst][0], {}).get("outputs", ())]
        loads = [inst for inst, pin in pins
                 if inst in components and pin not in masters.get(components[inst][0], {}).get("outputs", ())]
        if len(drivers) == 1:
            driver_of[net] = drivers[0]
            outputs_of[drivers[0]].append(net)
        loads_of[net] = loads
        for inst in loads:
            inputs_of[inst].append(net)

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for inst in sorted(frontier):
                for other in neighbours(inst):
                    if other in movable and other not in unit:
                        votes[other][unit[inst]] += 1
            found = {}
            for inst, counts in votes.items():
                found[inst] = min(counts, key=lambda index: (-counts[index], index))
            unit.update(found)
            frontier = set(found)

    # Walk back from the data inputs of every named cell, then forward
    # Synthesis keeps names on registers only, so an unnamed gate takes the
    # unit of the registers that it feeds. A gate that feeds no register
    # takes the unit of the cells that drive it.
    spread(set(unit), lambda inst: [driver_of[net] for net in inputs_of[inst] if net in driver_of])
    spread(set(unit), lambda inst: [load for net in outputs_of[inst] for load in loads_of[net]])

    # Keep buffers neutral even where they carry a unit's data
    for name in movable:
        if PASS_THROUGH.match(name):
            unit.pop(name, None)
    return unit, named, unknown_prefixes


def block_name(level, name):
    for pattern, label in level["blocks"]:
        if re.fullmatch(pattern, plain(name)):
            return re.sub(pattern, label, plain(name))
    return plain(name)


# Drawing

def cell_box(components, masters, name, dbu):
    master, x, y, orient = components[name]
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def ring(box, outside, width):
    """A frame of the given width around a box grown by outside (both in dbu)."""
    outer = box.enlarged(outside, outside)
    inner = outer.enlarged(-width, -width)
    return db.Region(outer) - db.Region(inner)


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 1.0 / dbu, height / dbu)


def block_label(box, lines, pixel, dbu):
    """Lines of text centred in a box, running upwards in a tall box."""
    upright = box.height() > 1.5 * box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    texts = [text_region(words, round(size * pixel), dbu) for words, size in lines]
    pitches = [round(1.5 * size * pixel) for _, size in lines]
    longest = max(text.bbox().width() for text in texts)

    # Shrink the lines together where the box is too small for them
    scale = min(1.0, 0.9 * along / longest, 0.9 * across / sum(pitches))
    label = db.Region()
    top = sum(pitches) * scale / 2
    for text, pitch in zip(texts, pitches):
        text = text.transformed(db.ICplxTrans(scale))
        band = pitch * scale
        y = top - band + (band - text.bbox().height()) / 2
        label += text.moved(-text.bbox().width() // 2, round(y))
        top -= band
    if upright:
        label = label.transformed(db.ICplxTrans(1.0, 90, False, 0, 0))
    return label.moved(box.center().x, box.center().y)


def colour(hex_colour):
    return int(hex_colour[1:], 16)


def main():
    args = parse_arguments()
    started = time.time()
    masters = read_lef(args.lef)
    design, dbu, die, components, nets = read_def(args.def_file)
    print(f"unit_picture: read {len(components)} components and {len(nets)} nets of {design} from {args.def_file}")
    if design not in LEVELS:
        sys.exit(f"unit_picture: no unit table for design {design}, known: {' '.join(LEVELS)}")
    level = LEVELS[design]
    units = level["units"]
    missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
    if missing:
        sys.exit(f"unit_picture: masters without a LEF: {' '.join(missing[:10])}")

    unit, named, unknown_prefixes = attribute(level, components, masters, nets)
    for prefix, count in sorted(unknown_prefixes.items()):
        print(f"unit_picture: prefix {prefix} is no unit of the table, {count} cells drawn neutral")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {}

    def layer(key, number):
        if key not in layers:
            layers[key] = layout.layer(number, 0)
        return layers[key]

    x0, y0, x1, y1 = die
    top.shapes(layer("core", 1)).insert(db.Box(x0, y0, x1, y1))

    # Scale the marks and text to the PNG's pixels
    pixel = (x1 - x0) / (args.width - 2 * MARGIN)

    def px(count):
        return round(count * pixel)

    # Spares in use
    # A change in metal only connects a spare's output to logic.
    in_use = set()
    for _, _, pins in nets:
        if len(pins) < 2:
            continue
        for instance, pin in pins:
            if pin in SPARE_OUTPUTS and fnmatch.fnmatchcase(instance, SPARE_PATTERN):
                in_use.add(instance)

    # Cells
    counts = Counter()
    areas = Counter()
    spares = defaultdict(list)
    blocks = []
    for name in sorted(components):
        master = components[name][0]
        if PHYSICAL.match(name):
            continue
        box = cell_box(components, masters, name, dbu)
        if fnmatch.fnmatchcase(name, SPARE_PATTERN):
            cluster = SPARE_CLUSTER.match(name)
            spares[cluster.group(1) if cluster else name].append((name, box))
            continue
        if masters[master]["class"] == "BLOCK":
            blocks.append((name, master, box))
            continue
        key = unit.get(name, "neutral")
        counts[key] += 1
        areas[key] += box.area()
        number = 10 + key if key != "neutral" else 2
        top.shapes(layer(key, number)).insert(box)

    # Spare cells
    # A spare cell is a few pixels wide and its cluster is a few cells, so
    # each cluster gets a ring.
    spare_count = 0
    for cluster, boxes in sorted(spares.items()):
        bound = db.Box()
        for name, box in boxes:
            top.shapes(layer("used" if name in in_use else "spare", 7 if name in in_use else 3)).insert(box)
            bound += box
        top.shapes(layer("spare", 3)).insert(ring(bound, px(RING_OUTSIDE), px(RING_WIDTH)))
        spare_count += len(boxes)

    # Partitions and RAMs, outlined and labelled
    partitions = []
    rams = []
    for name, master, box in blocks:
        if master in level["partitions"]:
            partitions.append(name)
            top.shapes(layer("partition", 4)).insert(box)
            top.shapes(layer("text", 6)).insert(ring(box, 0, px(RING_WIDTH)))
            lines = [(plain(name), 3 * BLOCK_TEXT), (master, 2 * BLOCK_TEXT)]
        else:
            rams.append(name)
            top.shapes(layer("text", 6)).insert(ring(box, 0, px(RING_WIDTH)))
            lines = [(block_name(level, name), BLOCK_TEXT), (master, BLOCK_TEXT)]
        top.shapes(layer("text", 6)).insert(block_label(box, lines, pixel, dbu))

    # Legend below the layout: a title, a note and columns of entries
    margin = px(MARGIN)
    size = px(SWATCH)
    line = px(LEGEND_LINE)
    gap = px(LEGEND_GAP)
    entries = [(index, f"{name} ({counts[index]})") for index, (_, name, _) in enumerate(units)]
    entries.append(("neutral", f"{NEUTRAL[0]} ({counts['neutral']})"))
    entries.append(("spare", f"{SPARE[0]} ({spare_count})"))
    if in_use:
        entries.append(("used", f"{SPARE_USED[0]} ({len(in_use)})"))
    entries.append(("ram", "RAM (outline)"))
    if partitions:
        entries.append(("partition", "partition (outline, insides not drawn)"))
    kind = "standard cells of the top" if partitions else "standard cells"
    title = args.title or (f"{design}, routed, {(x1 - x0) / dbu:.1f} x {(y1 - y0) / dbu:.1f} um: "
                           f"{kind} by unit (generated by scripts/unit_picture.py)")
    note = "registers by hierarchy name, unnamed logic by the registers it feeds; cell counts in brackets"
    y = y0 - margin - px(TITLE_TEXT)
    top.shapes(layer("text", 6)).insert(text_region(title, px(TITLE_TEXT), dbu).moved(x0, y))
    y -= px(1.4 * NOTE_TEXT + 4)
    top.shapes(layer("text", 6)).insert(text_region(note, px(NOTE_TEXT), dbu).moved(x0, y))
    rows = 4
    legend_top = y - px(10)
    x = x0
    for column in range(0, len(entries), rows):
        widest = 0
        for row, (key, text) in enumerate(entries[column:column + rows]):
            y = legend_top - (row + 1) * line
            swatch = db.Box(x, y, x + size, y + size)
            if key == "ram":
                top.shapes(layer("text", 6)).insert(ring(swatch, 0, px(RING_WIDTH)))
            elif key == "partition":
                top.shapes(layer("partition", 4)).insert(swatch)
                top.shapes(layer("text", 6)).insert(ring(swatch, 0, px(RING_WIDTH)))
            elif key == "spare":
                top.shapes(layer("spare", 3)).insert(swatch.enlarged(-size // 4, -size // 4))
                top.shapes(layer("spare", 3)).insert(ring(swatch, 0, px(2)))
            elif key == "used":
                top.shapes(layer("used", 7)).insert(swatch)
            else:
                top.shapes(layer(key, 2 if key == "neutral" else 10 + key)).insert(swatch)
            label = text_region(text, px(LEGEND_TEXT), dbu).moved(x + size + px(8), y + px(1))
            top.shapes(layer("text", 6)).insert(label)
            widest = max(widest, label.bbox().right - x)
        x += widest + gap
    legend_bottom = legend_top - rows * line
    right = max(x1, x - gap)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    def style(key, fill, frame=None):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame or fill)
        properties.dither_pattern = 0
        return properties

    order = ["core", "partition", "neutral"] + list(range(len(units))) + ["spare", "used", "text"]
    for key in order:
        if key not in layers:
            continue
        if key == "core":
            node = style(key, CORE_COLOUR, "#808080")
        elif key == "partition":
            node = style(key, PARTITION_COLOUR)
        elif key == "neutral":
            node = style(key, NEUTRAL[1])
        elif key == "spare":
            node = style(key, SPARE[1])
        elif key == "used":
            node = style(key, SPARE_USED[1])
        elif key == "text":
            node = style(key, TEXT_COLOUR)
        else:
            node = style(key, units[key][2])
        view.insert_layer(view.end_layers(), node)
    view.update_content()

    frame = db.DBox(
        (x0 - margin) / dbu, (legend_bottom - margin) / dbu,
        (right + margin) / dbu, (y1 + margin) / dbu)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)

    total = sum(counts.values())
    print(f"unit_picture: {spare_count} spare cells drawn in {len(spares)} clusters (instances matching {SPARE_PATTERN})")
    if partitions:
        print(f"unit_picture: {len(partitions)} partitions outlined: {' '.join(plain(name) for name in partitions)}")
    print(f"unit_picture: {len(rams)} RAMs outlined: {' '.join(plain(name) for name in rams)}")
    for index, (_, name, hex_colour) in enumerate(units):
        by_name = sum(1 for inst, value in named.items() if value == index)
        print(f"unit_picture: legend {hex_colour} {name}: {counts[index]} cells "
              f"({by_name} by name), {areas[index] / dbu / dbu:.1f} um2")
    print(f"unit_picture: legend {NEUTRAL[1]} {NEUTRAL[0]}: {counts['neutral']} cells, "
          f"{areas['neutral'] / dbu / dbu:.1f} um2")
    print(f"unit_picture: legend {SPARE[1]} {SPARE[0]}: {spare_count} cells")
    if in_use:
        print(f"unit_picture: legend {SPARE_USED[1]} {SPARE_USED[0]}: {len(in_use)} cells")
    print(f"unit_picture: legend {TEXT_COLOUR} RAMs, outline")
    if partitions:
        print(f"unit_picture: legend {PARTITION_COLOUR} partitions, outline")
    print(f"unit_picture: wrote {args.out} ({args.width} x {height} px, {total} cells coloured) "
          f"in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
