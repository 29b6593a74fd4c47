#!/usr/bin/env python3
"""Kit DRC deck on a layout clip"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

from def_reader import DefError, element_box, read_def

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DECK = os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc")
RAM_MACRO = "fakeram7_64x28"
RAM_LEF = os.path.join(FLOW_HOME, f"platforms/asap7/lef/{RAM_MACRO}.lef")
FINISHED = "drc_clip: deck finished"

# Rules that stock ASAP7 blocks break although the router ends clean. The
# sign-off command's drc does not judge these (its help, decks, section
# ASAP7), so they are counted here and judged only with --judge-stock.
STOCK_RULES = {
    # cells, their abutment and the vias onto their pins
    *"GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 V0.S.1 V1.S.4".split(),
    *"M1.S.2 M1.S.4-5 M1.S.6".split(),
    # wire rules that the technology LEF does not give the router
    *(f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)),
    *(f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")),
    "V8.M8.EN.1", "V8.M9.EN.2",
    # via arrays of the supply grid under wide straps
    *(f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)), "M5.W.2",
}


def say(text):
    print(f"drc_clip: {text}", flush=True)


class Failure(Exception):
    pass


def rule_name(category):
    """The deck leaves one rule name blank and runs some names into their text."""
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def macro_size(lef_path, macro):
    with open(lef_path) as source:
        text = source.read()
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        raise Failure(f"{lef_path} gives no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def read_placement(def_path, lef_path, macro):
    """RAM boxes and supply wiring in um, from the layout's DEF."""
    try:
        design = read_def(def_path)
    except DefError as error:
        raise Failure(f"cannot read {error}")
    width, height = macro_size(lef_path, macro)
    units = design.units
    rams = {}
    for name, record in sorted(design.components.items()):
        if record["master"] != macro or not record["place"]:
            continue
        x, y = (value / units for value in record["place"])
        across, up = (height, width) if record["orient"] in ("E", "W", "FE", "FW") else (width, height)
        rams[name] = db.DBox(x, y, x + across, y + up)

    # Collect supply wires and vias
    supply = []
    for net, record in design.special_nets.items():
        for element in record["wiring"]:
            kind = element[0]
            if kind == "wire":
                half = (element[3] or 0) / 2
                x1, y1, x2, y2 = element_box(element)
                box = db.DBox(x1 - half, y1 - half, x2 + half, y2 + half)
                supply.append((box * (1 / units), net, f"{element[2]} {'vertical' if x1 == x2 else 'horizontal'} wire"))
            elif kind == "via":
                x, y = element[-2:]
                supply.append((db.DBox(x, y, x, y) * (1 / units), net, f"via {element[3]}"))
            elif kind == "rect":
                x1, y1, x2, y2 = element[-4:]
                supply.append((db.DBox(x1, y1, x2, y2) * (1 / units), net, f"{element[2]} patch"))
    xs, ys = [point[0] / units for point in design.die], [point[1] / units for point in design.die]
    die = db.DBox(min(xs), min(ys), max(xs), max(ys))
    return rams, supply, die


def cut_clip(layout, box, path):
    """Write every shape that touches the box whole and flat, so that the cut draws no edge of its own."""
    top = layout.top_cell()
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(f"{top.name}_clip")
    search = box.to_itype(layout.dbu)
    shapes = 0
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, search))
        if region.is_empty():
            continue
        cell.shapes(part.layer(layout.get_info(index))).insert(region)
        shapes += region.count()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    part.write(path, options)
    return shapes, cell.dbbox()


def write_deck(deck_path, threads, path):
    """The kit's deck as plain DSL with its thread count pinned."""
    text = ElementTree.parse(deck_path).findtext("text")
    if not text:
        raise Failure(f"{deck_path} holds no deck text")

    # Replace the deck's own thread count, which is 8
    text, replaced = re.subn(r"^threads\(\d+\)", f"threads({threads})", text, flags=re.M)
    if replaced != 1:
        raise Failure(f"{deck_path} sets its threads {replaced} times, not once")
    with open(path, "w") as deck:
        deck.write(text + f'\nputs "{FINISHED}"\n')


def read_report(path):
    """Markers by rule, each as its box in um, and the rules that the deck ran."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"the deck wrote no report {path}")
    report = rdb.ReportDatabase("drc_clip")
    try:
        report.load(path)
    except RuntimeError as error:
        raise Failure(f"cannot read the report {path}: {error}")
    rules, markers = set(), defaultdict(list)
    for category in report.each_category():
        rule = rule_name(category)
        rules.add(rule)
        for item in report.each_item_per_category(category.rdb_id()):
            box = db.DBox()
            for value in item.each_value():
                for kind in ("box", "edge", "edge_pair", "polygon", "path", "text"):
                    if getattr(value, f"is_{kind}")():
                        box += getattr(value, kind)().bbox()
            markers[rule].append(box)
    return rules, markers


class Places:
    """What a marker lies on: a RAM, a supply via or wire, a via of any net."""

    def __init__(self, rams, supply, vias, near):
        self.rams, self.near = rams, near
        self.grid = defaultdict(list)
        for entry in supply + vias:
            for square in self.squares(entry[0]):
                self.grid[square].append(entry)

    @staticmethod
    def squares(box):
        return [(x, y) for x in range(int(box.left // 1), int(box.right // 1) + 1)
                for y in range(int(box.bottom // 1), int(box.top // 1) + 1)]

    def ram(self, box):
        for name, ram in self.rams.items():
            if ram.touches(box):
                return f"over {name}"
        for name, ram in self.rams.items():
            gap = max(ram.left - box.right, box.left - ram.right, ram.bottom - box.top, box.bottom - ram.top)
            if gap <= self.near:
                return f"near {name} ({gap:.2f} um)"
        return ""

    def shape(self, rule, box):
        found = {id(entry): entry for square in self.squares(box) for entry in self.grid[square]
                 if entry[0].touches(box)}.values()
        if not found:
            return ""

        # Prefer a shape on the rule's layers, then a supply, then the smallest
        layers = set(re.findall(r"[MV]\d", rule))

        def on_layers(entry):
            cut = re.search(r"via_?(\d)", entry[2], re.I)
            return (f"V{cut.group(1)}" if cut else entry[2].split()[0]) in layers

        ranked = sorted(found, key=lambda entry: (not on_layers(entry), entry[1] is None, entry[0].area()))
        where, net, what = ranked[0]
        centre = where.center()
        return f"{net or 'a signal'} {what} at ({centre.x:.3f}, {centre.y:.3f})"


def via_instances(layout, box):
    """GDS via cells placed in the top that touch the box, to find the via under a marker."""
    top, found = layout.top_cell(), []
    search = box.to_itype(layout.dbu)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") and instance.bbox().touches(search):
            found.append((instance.dbbox(), None, f"via {name[4:]}"))
    return found


def name_vias(vias, supply):
    """Give each GDS via the supply net whose DEF via stands at its centre."""
    at = {(round(entry[0].left, 3), round(entry[0].bottom, 3), entry[2]): entry[1]
          for entry in supply if entry[2].startswith("via ")}
    named = []
    for box, _, what in vias:
        centre = box.center()
        named.append((box, at.get((round(centre.x, 3), round(centre.y, 3), what)), what))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout to cut, with one top cell")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout (default: final.def beside the GDS)")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="clip in um (default: every RAM of --macro, grown by --margin)")
    parser.add_argument("--macro", default=RAM_MACRO)
    parser.add_argument("--lef", default=RAM_LEF, help="LEF that gives the macro's size")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the deck")
    parser.add_argument("--allow-rules", default="", metavar="RULE,...",
                        help="rules whose markers are excused within --edge-band of a cut side of the clip")
    parser.add_argument("--edge-band", type=float, default=0.5)
    parser.add_argument("--near", type=float, default=2.0, help="um from a RAM that counts as near")
    parser.add_argument("--judge-stock", action="store_true", help="judge the rules that stock blocks break too")
    parser.add_argument("--out", default="build/drc_clip")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Failure as error:
        say(f"FAIL: {error}")
        return 1
    except Exception as error:
        say(f"FAIL: crashed: {type(error).__name__}: {error}")
        raise


def run(arguments):
    started = time.time()

    # Check the inputs
    def_path = arguments.def_path
    if def_path is None:
        beside = os.path.join(os.path.dirname(arguments.gds), "final.def")
        def_path = beside if os.path.isfile(beside) else None
    for path in (arguments.gds, arguments.deck, def_path, arguments.lef if def_path else None):
        if path is not None and not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise Failure("klayout is not on the path")
    if def_path is None and arguments.box is None:
        raise Failure("no DEF beside the GDS to place the RAMs, and no --box")
    os.makedirs(arguments.out, exist_ok=True)

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Failure(f"cannot read {arguments.gds}: {error}")
    if len(layout.top_cells()) != 1:
        raise Failure(f"{arguments.gds} has {len(layout.top_cells())} top cells, not one")
    die = layout.top_cell().dbbox()
    say(f"read {arguments.gds}: {layout.top_cell().name}, {die.width():.3f} by {die.height():.3f} um")

    # Place the RAMs and the supply wiring
    rams, supply = {}, []
    if def_path:
        rams, supply, def_die = read_placement(def_path, arguments.lef, arguments.macro)
        if abs(def_die.width() - die.width()) > 0.001 or abs(def_die.height() - die.height()) > 0.001:
            raise Failure(f"the DEF's die is {def_die.width():.3f} by {def_die.height():.3f} um, the GDS's "
                          f"{die.width():.3f} by {die.height():.3f} um")
        for name, ram in rams.items():
            say(f"{name}: {ram.left:.3f} {ram.bottom:.3f} {ram.right:.3f} {ram.top:.3f} um")
        say(f"read {def_path}: {len(rams)} {arguments.macro}, {len(supply)} supply wires and vias")
    else:
        say("no DEF: markers are not placed on RAMs or supply nets")

    # Choose the box
    if arguments.box:
        box = db.DBox(*arguments.box)
    else:
        if not rams:
            raise Failure(f"{def_path} places no {arguments.macro}; give --box")
        box = db.DBox()
        for ram in rams.values():
            box += ram
        box = box.enlarged(arguments.margin, arguments.margin)
    box = box & die
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        raise Failure("the box lies outside the die")
    cuts = [side for side, inside in (("west", box.left > die.left), ("east", box.right < die.right),
                                       ("south", box.bottom > die.bottom), ("north", box.top < die.top)) if inside]
    say(f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
        + (f"cut on the {', '.join(cuts)} side{'s' * (len(cuts) > 1)}" if cuts else "the whole die"))

    # Cut the clip
    clip_path = os.path.join(arguments.out, "clip.gds")
    shapes, reach = cut_clip(layout, box, clip_path)
    if shapes == 0:
        raise Failure("the clip holds no shapes")
    say(f"wrote {clip_path}: {shapes} shapes, reaching {reach.left:.3f} {reach.bottom:.3f} "
        f"{reach.right:.3f} {reach.top:.3f} um")

    # Run the deck
    deck_path = os.path.join(arguments.out, "deck.drc")
    write_deck(arguments.deck, arguments.threads, deck_path)
    report_path = os.path.abspath(os.path.join(arguments.out, "clip.lyrdb"))
    log_path = os.path.join(arguments.out, "deck.log")
    if os.path.exists(report_path):
        os.remove(report_path)
    command = [klayout, "-b", "-rd", f"in_gds={os.path.abspath(clip_path)}", "-rd", f"report_file={report_path}",
               "-r", deck_path]
    say(f"running the deck with {arguments.threads} threads: {' '.join(command)}")
    deck_started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the deck ran over {arguments.timeout} s, see {log_path}")
    deck_time = time.time() - deck_started
    with open(log_path) as log:
        finished = any(line.strip() == FINISHED for line in log)
    if result.returncode != 0 or not finished:
        raise Failure(f"the deck {'stopped' if not finished else 'ended'} with exit code {result.returncode}, "
                      f"see {log_path}")
    say(f"deck finished in {deck_time:.0f} s")

    # Read the report
    rules, markers = read_report(report_path)
    if "M4.W.3" not in rules or STOCK_RULES - rules:
        missing = sorted(({"M4.W.3"} | STOCK_RULES) - rules)
        raise Failure(f"the report lacks the rules {', '.join(missing[:6])}")
    say(f"read {report_path}: {len(rules)} rules, {sum(map(len, markers.values()))} markers")

    # Sort every marker
    vias = name_vias(via_instances(layout, box.enlarged(1, 1)), supply)
    places = Places(rams, [entry for entry in supply if not entry[2].startswith("via ")], vias, arguments.near)
    allowed = {rule for rule in arguments.allow_rules.split(",") if rule}
    band = box.enlarged(-arguments.edge_band, -arguments.edge_band)
    sides = {"west": lambda marker: marker.left < band.left, "east": lambda marker: marker.right > band.right,
             "south": lambda marker: marker.bottom < band.bottom, "north": lambda marker: marker.top > band.top}

    def verdict(rule, marker):
        if marker.empty():
            return "judged"
        if not marker.touches(box):
            return "outside"
        if rule in STOCK_RULES and not arguments.judge_stock:
            return "stock"
        if rule in allowed and any(sides[side](marker) for side in cuts):
            return "cut-edge"
        return "judged"

    rows, judged = [], defaultdict(int)
    list_path = os.path.join(arguments.out, "markers.txt")
    with open(list_path, "w") as listing:
        for rule in sorted(markers):
            counts, first, first_judged = defaultdict(int), None, None
            for marker in markers[rule]:
                kind = verdict(rule, marker)
                ram = places.ram(marker) if not marker.empty() else ""
                shape = places.shape(rule, marker) if not marker.empty() else ""
                counts[kind] += 1
                counts["ram"] += bool(ram)
                counts["supply"] += shape.startswith(("VDD", "VSS"))
                where = (f"({marker.left:.4f}, {marker.bottom:.4f}; {marker.right:.4f}, {marker.top:.4f})"
                         if not marker.empty() else "(no place)")
                note = "; ".join(part for part in (ram, shape) if part)
                listing.write(f"{rule} {kind} {where} {note}\n")
                first = first or f"{where} {note}".strip()
                if kind == "judged":
                    judged[rule] += 1
                    first_judged = first_judged or f"{where} {note}".strip()
            rows.append((rule, len(markers[rule]), counts, first_judged or first))

    # Report by rule
    say(f"{'rule':<16} {'markers':>7} {'judged':>6} {'stock':>5} {'edge':>5} {'out':>4} {'RAMs':>4} {'supply':>6}  first")
    for rule, total, counts, first in rows:
        say(f"{rule:<16} {total:>7} {counts['judged']:>6} {counts['stock']:>5} {counts['cut-edge']:>5} "
            f"{counts['outside']:>4} {counts['ram']:>4} {counts['supply']:>6}  {first}")
    say(f"every marker with its place in {list_path}")
    if allowed - rules:
        say(f"note: --allow-rules names rules that the deck does not have: {', '.join(sorted(allowed - rules))}")

    total = sum(total for _, total, _, _ in rows)
    stock = sum(counts["stock"] for _, _, counts, _ in rows)
    if stock:
        say(f"note: {stock} markers in rules that stock blocks break too are not judged (--judge-stock judges them)")
    elapsed = time.time() - started
    if judged:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items()))
        say(f"FAIL: {sum(judged.values())} markers in {len(judged)} judged rules ({listed}), {elapsed:.0f} s")
        return 1
    say(f"PASS: {total} markers, none judged (stock rules, cut edges or outside the box), {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
