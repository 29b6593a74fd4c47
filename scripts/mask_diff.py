#!/usr/bin/env python3
"""Mask difference of two layouts"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

KIT_LYT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")


def say(text):
    print(f"mask_diff: {text}", flush=True)


def layer_names(lyt_path):
    """Names by (layer, datatype): the technology's layer map first, then its layer properties."""
    names = {}
    with open(lyt_path) as source:
        text = source.read()
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(entry[1]), int(entry[2])), entry[0])
    properties = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", text)
    if properties:
        lyp_path = os.path.join(os.path.dirname(lyt_path), properties.group(1))
        with open(lyp_path) as source:
            for layer, datatype, label in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", source.read()):
                names.setdefault((int(layer), int(datatype)), label.strip().replace(" ", "."))
    return names


def read_layout(label, path):
    if not os.path.isfile(path):
        raise ValueError(f"missing {label} {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {label} {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ValueError(f"{label} {path} has {len(tops)} top cells ({', '.join(tops) or 'none'}), not one")
    return layout


def flat_counts(layout):
    """Shapes of each layer as placed from the top cell, counted through the hierarchy."""
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in placements.items())
        counts[info.layer, info.datatype] = total
    return counts


def label_set(layout, layer):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(layer))
    return {(text.string, text.x, text.y) for text in texts.each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--expect-only", default=None, metavar="LAYER,...",
                        help="layers that may change, by name (M2) or number (20/0); any other change fails")
    parser.add_argument("--tech", default=KIT_LYT, help="KLayout technology file with the layer map")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Read the layer names and both layouts
    if not os.path.isfile(arguments.tech):
        say(f"FAIL: missing technology file {arguments.tech}")
        return 1
    names = layer_names(arguments.tech)
    try:
        base = read_layout("base", arguments.base)
        eco = read_layout("ECO", arguments.eco)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    if base.top_cell().name != eco.top_cell().name:
        say(f"FAIL: top cell {base.top_cell().name} of the base is {eco.top_cell().name} in the ECO")
        return 1
    if base.dbu != eco.dbu:
        say(f"FAIL: database unit {base.dbu} of the base is {eco.dbu} in the ECO")
        return 1
    say(f"top cell {base.top_cell().name}, {base.cells()} cells in the base, {eco.cells()} in the ECO, "
        f"database unit {base.dbu} um")

    # Resolve the layers that may change
    allowed = None
    if arguments.expect_only is not None:
        by_name = {name.upper(): key for key, name in names.items()}
        allowed = set()
        for word in filter(None, (word.strip() for word in arguments.expect_only.split(","))):
            number = re.fullmatch(r"(\d+)/(\d+)", word)
            if number:
                allowed.add((int(number.group(1)), int(number.group(2))))
            elif word.upper() in by_name:
                allowed.add(by_name[word.upper()])
            else:
                say(f"FAIL: --expect-only names {word}, which the layer map does not have")
                return 1

    # Compare each layer, flattened from the top cell
    # Deep regions keep the cell hierarchy, which makes the XOR of the whole
    # die take seconds a layer where flat regions take minutes.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    base_counts, eco_counts = flat_counts(base), flat_counts(eco)
    keys = sorted(set(base_counts) | set(eco_counts))
    area_unit = base.dbu * base.dbu
    changed = []
    say(f"{'layer':<16} {'base shapes':>12} {'base um2':>12} {'ECO shapes':>12} {'ECO um2':>12} {'XOR um2':>12}")
    for key in keys:
        start = time.time()
        regions, labels = [], []
        for layout in (base, eco):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                labels.append(set())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            labels.append(label_set(layout, index))
        difference = (regions[0] ^ regions[1]).area() * area_unit
        areas = [region.area() * area_unit for region in regions]
        moved_labels = len(labels[0] ^ labels[1])
        verdict = "changed" if difference > 0 or moved_labels else "same"
        if verdict == "changed":
            changed.append(key)
        name = f"{names.get(key, '?')} {key[0]}/{key[1]}"
        extra = f", {moved_labels} labels differ" if moved_labels else ""
        say(f"{name:<16} {base_counts.get(key, 0):>12} {areas[0]:>12.3f} {eco_counts.get(key, 0):>12} "
            f"{areas[1]:>12.3f} {difference:>12.6f} {verdict}{extra} ({time.time() - start:.1f} s)")

    # Sum up the masks to cut again
    listed = ", ".join(f"{names.get(key, '?')} {key[0]}/{key[1]}" for key in changed) or "none"
    say(f"{len(changed)} of {len(keys)} layers changed: {listed}")
    if allowed is not None:
        unexpected = [key for key in changed if key not in allowed]
        if unexpected:
            say("FAIL: layers changed outside the expected ones: "
                + ", ".join(f"{names.get(key, '?')} {key[0]}/{key[1]}" for key in unexpected))
            return 1
        say(f"PASS: only expected layers changed ({len(changed)} of {len(allowed)} expected)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
