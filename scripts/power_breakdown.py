#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import ast
import fnmatch
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
CLASSES = ["clock tree", "clock gates", "registers", "hold buffers", "combinational",
           "spares", "physical", "RAMs", "partitions"]

RAM_MASTER = re.compile(r"^fake(ram|regfile)")
REGISTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|DECAP|FILLER)")
# Hold buffers as the hold-buffer check tells them: named holdN by hold
# repair, or a delay cell (HB*), which the flow uses for hold alone.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB")
# Enable of the access that each RAM clock pin serves
RAM_ENABLE = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"no {path}")
    return path


def load_unit_picture():
    # Run the picture script without its klayout imports: the unit tables,
    # the DEF reader and the attribution of unnamed cells need none of it.
    path = REPOSITORY / "scripts" / "unit_picture.py"
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Import) and any(alias.name.startswith("klayout") for alias in node.names))]
    namespace = {"__name__": "unit_picture", "__file__": str(path)}
    exec(compile(tree, str(path), "exec"), namespace)
    return namespace


# Reading a run

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON ({error})")
    figures = report.get("figures") or {}
    for key in [key for key, _ in FIGURES] + ["workload_ns"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report.get("top") or report.get("name"), figures, notes


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(COLUMNS):
            fail(f"{path} line {number}: {len(words)} columns, not {len(COLUMNS)}")
        try:
            rows[words[0]] = (words[1], *(float(word) for word in words[2:]))
        except ValueError:
            fail(f"{path} line {number}: unparsed power {line!r}")
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_liberty(folder):
    """Masters with their output pins, from the Liberty that the power run read."""
    path = need(folder / "power" / "power.tcl")
    found = re.search(r"set ::so::libs \[list (.*)\]", path.read_text())
    if not found:
        fail(f"{path} names no Liberty")
    masters = {}
    for name in re.findall(r'"([^"]+)"', found[1]):
        # The run's own copies of the macro Liberty stand next to power.tcl
        local = folder / "power" / Path(name).name
        block = local.is_file()
        library = need(local if block else Path(name))
        with (gzip.open(library, "rt") if library.suffix == ".gz" else open(library)) as text:
            cell = pin = None
            for line in text:
                group = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if group and group[1] == "cell":
                    cell, pin = group[2], None
                    masters.setdefault(cell, {"class": "BLOCK" if block else "CORE", "outputs": set()})
                elif group:
                    pin = group[2]
                elif cell and pin and re.match(r'\s*direction\s*:\s*"?(output|inout)\b', line):
                    masters[cell]["outputs"].add(pin)
    return masters


def read_clocks(folder):
    """Each instance's power group and the clocks with their register counts."""
    path = need(folder / "power" / "clocks.log")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} is not a finished run")
    # A later line wins, as in the sign-off command: an ICG is in both groups and counts as clock.
    groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M))
    clocks = [(source, int(count)) for source, _, count in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)]
    if not clocks:
        fail(f"{path} names no clock")
    return groups, clocks


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = ACTIVITY.match(line)
        if not found:
            fail(f"{path} line {number}: unparsed {line[:80]!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
        except ValueError:
            fail(f"{path} line {number}: unparsed rate {line[:80]!r}")
    if not activity:
        fail(f"{path} has no activity")
    return activity


def read_limits(path, design):
    path = need(path)
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    progress(f"{design}: macro power of the specification from {path}: "
             + (", ".join(f"{master} {mw} mW" for master, mw in macro_mw.items()) or "none"))
    return macro_mw


# Clock network

def trace_clocks(ports, components, masters, nets):
    """Clock buffers, clock gates and the gate (or None) behind each clock sink pin."""
    pins_of = {name: pins for name, _, pins in nets}
    net_of = {pin: name for name, _, pins in nets for pin in pins}
    buffers, gates, sinks = set(), set(), {}
    stack = [(name, None) for name, _, pins in nets if any(("PIN", port) in pins for port in ports)]
    if not stack:
        fail(f"no net of the clock ports {' '.join(ports)} in the DEF")
    done = set()
    while stack:
        net, gate = stack.pop()
        if net in done:
            continue
        done.add(net)
        for inst, pin in pins_of[net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            outputs = masters.get(master, {}).get("outputs", set())
            if pin in outputs:
                continue
            if CLOCK_BUFFER.match(master):
                buffers.add(inst)
                stack += [(net_of[(inst, out)], gate) for out in outputs if (inst, out) in net_of]
            elif CLOCK_GATE.match(master) and pin == "CLK":
                gates.add(inst)
                if (inst, "GCLK") in net_of:
                    stack.append((net_of[(inst, "GCLK")], inst))
            else:
                sinks[(inst, pin)] = gate
    return buffers, gates, sinks


# Breakdown of one run

def cell_class(name, master, level, unit_picture, clock_buffers):
    if master in level["partitions"]:
        return "partitions"
    if RAM_MASTER.match(master):
        return "RAMs"
    if fnmatch.fnmatchcase(name, unit_picture["SPARE_PATTERN"]):
        return "spares"
    if unit_picture["PHYSICAL"].match(name) or PHYSICAL_MASTER.match(master):
        return "physical"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if name in clock_buffers:
        return "clock tree"
    if REGISTER.match(master):
        return "registers"
    if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
        return "hold buffers"
    return "combinational"


def breakdown(folder, unit_picture, limits_file):
    design, figures, notes = read_report(folder)
    rows = read_instances(folder)
    progress(f"{design}: {len(rows)} instances in {folder / 'power' / 'instances.tsv'}")
    if design not in unit_picture["LEVELS"]:
        fail(f"no unit table for {design} in scripts/unit_picture.py")
    level = unit_picture["LEVELS"][design]
    macro_mw = read_limits(limits_file or REPOSITORY / "signoff" / f"{design}.limits.toml", design)
    masters = read_liberty(folder)
    groups, clocks = read_clocks(folder)
    activity = read_activity(folder)
    def_path = need(folder / "layout" / "final.def")
    def_design, _, _, components, nets = unit_picture["read_def"](def_path)
    progress(f"{design}: {len(components)} components and {len(nets)} nets in {def_path}")
    if def_design != design:
        fail(f"{def_path} holds {def_design}, not {design}")
    plain = unit_picture["plain"]
    names = {plain(name): name for name in components}
    if names.keys() != rows.keys():
        extra = sorted(names.keys() - rows.keys())[:3] + sorted(rows.keys() - names.keys())[:3]
        fail(f"the power rows and the DEF name different instances, e.g. {' '.join(extra)}")

    # Partitions count at their own run's power
    # A variant's run folder is named after the design with the variant's
    # suffix, and its partition's run carries the same suffix.
    suffix = folder.name[len(design):] if folder.name.startswith(design) else ""
    partition_mw = {}
    for master in sorted({row[0] for row in rows.values() if row[0] in level["partitions"]}):
        _, own, _ = read_report(folder.parent / f"{master}{suffix}")
        partition_mw[master] = own["power_mw"]
        progress(f"{design}: each {master} at {own['power_mw']:.4f} mW from {folder.parent / f'{master}{suffix}'}")
        for note in notes:
            counted = re.search(rf"each {master} counts with the (\S+) mW", note)
            if counted and f"{own['power_mw']:.4g}" != counted[1]:
                fail(f"{design} counted {master} at {counted[1]} mW, its run in {folder.parent / f'{master}{suffix}'} gives {own['power_mw']:.4g}")

    def milliwatts(name):
        master, _, _, _, total = rows[name]
        return 1e3 * total + macro_mw.get(master, 0.0) + partition_mw.get(master, 0.0)

    # Reconcile with the figures
    computed = {
        "internal_power_mw": 1e3 * sum(row[1] for row in rows.values()),
        "switching_power_mw": 1e3 * sum(row[2] for row in rows.values()),
        "leakage_power_mw": 1e3 * sum(row[3] for row in rows.values()),
        "power_mw": sum(milliwatts(name) for name in rows),
    }
    macros = {name for name, row in rows.items() if masters.get(row[0], {}).get("class") == "BLOCK"}
    for group in ("clock", "sequential", "combinational", "macro"):
        computed[f"{group}_power_mw"] = sum(
            milliwatts(name) for name in rows
            if ("macro" if name in macros else groups.get(name, "combinational")) == group)
    errors = {key: abs(computed[key] - figures[key]) / max(abs(figures[key]), 1e-9) for key, _ in FIGURES}
    misses = [f"{key} {computed[key]:.4f} against {figures[key]:.4f}" for key, error in errors.items() if error > TOLERANCE]
    if misses:
        fail(f"{design}: the instance rows do not add up to the report: {'; '.join(misses)}")
    worst = max(errors.values())
    progress(f"{design}: all {len(FIGURES)} power figures reconciled, worst difference {100 * worst:.2g}%")

    # Clock network from every clock port
    main_clock = max(clocks, key=lambda clock: clock[1])[0]
    if main_clock not in activity:
        fail(f"no activity of the main clock {main_clock}")
    clock_buffers, clock_gates, sinks = trace_clocks([source for source, _ in clocks], components, masters, nets)
    progress(f"{design}: clock network from {' '.join(source for source, _ in clocks)}: "
             f"{len(clock_buffers)} buffers, {len(clock_gates)} clock gates, {len(sinks)} clock pins")
    gate_of = {plain(inst): plain(gate) if gate else None for (inst, _), gate in sinks.items()}
    clock_buffers = {plain(name) for name in clock_buffers}

    # Classes
    class_of = {name: cell_class(name, rows[name][0], level, unit_picture, clock_buffers) for name in rows}
    for name, kind in class_of.items():
        if kind == "physical" and rows[name][4] != 0.0:
            progress(f"{design}: physical cell {name} ({rows[name][0]}) draws {1e3 * rows[name][4]:.3g} mW")
    unclocked = sorted(name for name, kind in class_of.items() if kind == "registers" and name not in gate_of)
    if unclocked:
        progress(f"{design}: {len(unclocked)} registers on no clock port, e.g. {' '.join(unclocked[:3])}")
    clocked_spares = sorted(plain(inst) for (inst, _) in sinks if class_of[plain(inst)] == "spares")
    if clocked_spares:
        progress(f"{design}: {len(clocked_spares)} spare cells on a clock: {' '.join(clocked_spares)}")
    odd = Counter(rows[plain(inst)][0] for (inst, _) in sinks
                  if class_of[plain(inst)] not in ("registers", "RAMs", "partitions", "spares"))
    if odd:
        progress(f"{design}: clock pins on other cells: {', '.join(f'{master} {count}' for master, count in odd.items())}")

    # Units as the unit picture attributes them
    unit_of, _, unknown = unit_picture["attribute"](level, components, masters, nets)
    for prefix, count in sorted(unknown.items()):
        progress(f"{design}: prefix {prefix} is no unit, {count} cells counted as no unit")
    unit_names = [name for _, name, _ in level["units"]]

    def unit_row(name):
        kind = class_of[name]
        if kind in ("spares", "physical", "RAMs", "partitions"):
            return {"spares": "spare cells", "physical": "physical cells"}.get(kind, kind)
        index = unit_of.get(names[name])
        return unit_names[index] if index is not None else "no unit"

    units = {row: {"cells": 0, "mw": 0.0, "registers": 0, "gated": 0, "enable": 0.0}
             for row in unit_names + ["no unit", "spare cells", "physical cells", "RAMs", "partitions"]}
    classes = {kind: {"cells": 0, "mw": 0.0} for kind in CLASSES}
    for name in rows:
        power = milliwatts(name)
        row = units[unit_row(name)]
        row["cells"] += 1
        row["mw"] += power
        classes[class_of[name]]["cells"] += 1
        classes[class_of[name]]["mw"] += power
        if class_of[name] == "registers":
            row["registers"] += 1
            gate = gate_of.get(name)
            if gate:
                row["gated"] += 1
                if f"{gate}.ENA" not in activity:
                    fail(f"no activity of {gate}.ENA")
                row["enable"] += activity[f"{gate}.ENA"][1]
    for row in units.values():
        row["enable"] = row["enable"] / row["gated"] if row["gated"] else None
    if not level["partitions"]:
        del units["partitions"], classes["partitions"]

    # RAM clocks and enables
    main_rate = activity[main_clock][0]
    rams = []
    for (inst, pin), gate in sorted(sinks.items()):
        name = plain(inst)
        if class_of[name] != "RAMs":
            continue
        enable = RAM_ENABLE.get(pin)
        if enable is None:
            fail(f"no enable known for the clock pin {pin} of {rows[name][0]}")
        for key in (f"{name}.{pin}", f"{name}.{enable}"):
            if key not in activity:
                fail(f"no activity of {key}")
        rate, duty = activity[f"{name}.{pin}"]
        rams.append({"instance": name, "master": rows[name][0], "mw": milliwatts(name), "clock_pin": pin,
                     "gate": gate and plain(gate), "clock_rate": rate / main_rate, "clock_duty": duty,
                     "enable_pin": enable, "enable_duty": activity[f"{name}.{enable}"][1]})
    ram_count = sum(1 for kind in class_of.values() if kind == "RAMs")
    if len({ram["instance"] for ram in rams}) != ram_count:
        fail(f"{design}: {ram_count} RAMs, but only {len({ram['instance'] for ram in rams})} on a clock")

    adders = Counter()
    for name, kind in class_of.items():
        if kind in ("RAMs", "partitions"):
            adders[rows[name][0]] += 1
    return {
        "design": design, "folder": str(folder), "main_clock": main_clock, "workload_ns": figures["workload_ns"],
        "figures": {key: figures[key] for key, _ in FIGURES}, "computed": computed, "worst_difference": worst,
        "macro_mw": {master: macro_mw.get(master, 0.0) + partition_mw.get(master, 0.0) for master in adders},
        "macro_count": dict(adders), "clocked_spares": clocked_spares, "units": units, "classes": classes, "rams": rams,
    }


# Writing the fragment

def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def paragraph(*sentences):
    return [textwrap.fill(" ".join(sentences), 100), ""]


def labelled(name, labels):
    return [name if len(labels) == 1 else f"{name} ({label})" for label in labels]


def write_fragment(runs, labels):
    design = runs[0]["design"]
    title = f"Power of {design}"
    lines = [f".. Generated by scripts/power_breakdown.py from {', '.join(run['folder'] for run in runs)}", "",
             title, "=" * len(title), ""]
    first = runs[0]
    added = [f"{first['macro_count'][master]} x {master} at {mw:.4g} mW" for master, mw in first["macro_mw"].items()]
    lines += paragraph(
        f"These figures are the power of the final netlist of ``{design}`` on the workload of "
        f"{first['workload_ns']:.1f} ns, as its sign-off run ({labels[0]}) measured it.",
        "The total is the sum of the instance rows of the power run plus what those rows do not hold: "
        "the specification's power of each RAM"
        + (" and the power of each partition's own run" if "partitions" in first["classes"] else "")
        + f" ({', '.join(added)}).",
        f"The rows match every figure of the report to within {100 * TOLERANCE:g}%.")

    # Figures
    header = ["Figure"] + labelled("mW", labels) + (["Change %"] if len(runs) == 2 else [])
    body = []
    for key, name in FIGURES:
        values = [run["figures"][key] for run in runs]
        row = [name] + [number(value) for value in values]
        if len(runs) == 2:
            row.append(f"{100 * (values[1] - values[0]) / values[0]:+.1f}" if values[0] else "")
        body.append(row)
    lines += ["Figures", "-------", ""] + table(header, body)

    # Units
    spares = [f"{len(run['clocked_spares'])} spare flip-flops ({label})" for run, label in zip(runs, labels)
              if run["clocked_spares"]]
    lines += ["By unit", "-------", ""] + paragraph(
        "Standard cells are given to units as in the unit picture: registers by their hierarchy name "
        "and unnamed logic by the registers it feeds, so the cell counts are those of its legend.",
        "Spare and physical cells, RAMs and partitions have rows of their own.",
        "Gated is the share of a unit's registers that are clocked through a clock gate, and enable "
        "is the mean duty of those gates' enables on the workload, weighted by the registers behind each gate.",
        *([f"The {' and '.join(spares)} that a change in metal only clocked count as spares, not as registers."]
          if spares else []))
    header = ["Unit"] + labelled("Cells", labels) + labelled("mW", labels) + labelled("Registers", labels) \
        + labelled("Gated %", labels) + labelled("Enable %", labels)
    body = []
    for name in runs[0]["units"]:
        units = [run["units"].get(name, {}) for run in runs]
        registers = [unit.get("registers") for unit in units]
        body.append([name] + [str(unit.get("cells", "")) for unit in units] + [number(unit.get("mw")) for unit in units]
                    + ["" if not count else str(count) for count in registers]
                    + [percent(unit["gated"] / unit["registers"]) if unit.get("registers") else "" for unit in units]
                    + [percent(unit.get("enable")) for unit in units])
    body.append(["total"] + [str(sum(unit["cells"] for unit in run["units"].values())) for run in runs]
                + [number(sum(unit["mw"] for unit in run["units"].values())) for run in runs]
                + [str(sum(unit["registers"] for unit in run["units"].values())) for run in runs]
                + [""] * (2 * len(runs)))
    lines += table(header, body)

    # Cell classes
    lines += ["By cell class", "-------------", ""] + paragraph(
        "The clock tree is every buffer and inverter on the way from a clock port to the clock pins, "
        "RAM clock buffers and partition clock delay buffers included.",
        "Hold buffers are the cells named holdN and the delay cells (HB*).",
        "Tie cells count as combinational.")
    header = ["Class"] + labelled("Cells", labels) + labelled("mW", labels) + labelled("%", labels)
    body = []
    for name in runs[0]["classes"]:
        classes = [run["classes"][name] for run in runs]
        body.append([name] + [str(item["cells"]) for item in classes] + [number(item["mw"]) for item in classes]
                    + [percent(item["mw"] / run["figures"]["power_mw"]) for item, run in zip(classes, runs)])
    lines += table(header, body)

    # RAMs
    lines += ["RAM clocks", "----------", ""] + paragraph(
        f"The clock rate is the toggle rate of the RAM's clock pin over that of ``{first['main_clock']}``, "
        "so 1.000 means the RAM is clocked in every cycle.",
        "The enable is the duty of the pin that enables the access on that clock.",
        "A RAM's power (Liberty and fixed) is given on its first row.")
    header = ["RAM", "Pin"] + labelled("mW", labels) + labelled("Clock rate", labels) + labelled("Enable %", labels)
    body = []
    for index, ram in enumerate(first["rams"]):
        found = [next((other for other in run["rams"] if other["instance"] == ram["instance"]
                       and other["clock_pin"] == ram["clock_pin"]), {}) for run in runs]
        repeated = index and first["rams"][index - 1]["instance"] == ram["instance"]
        body.append([ram["instance"], f"{ram['clock_pin']}, {ram['enable_pin']}"]
                    + [number(None if repeated else item.get("mw")) for item in found]
                    + [number(item.get("clock_rate")) for item in found]
                    + [percent(item.get("enable_duty")) for item in found])
    lines += table(header, body)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folder of a level, and optionally a second to compare")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText fragment to write")
    parser.add_argument("--label", action="append", help="name of each run in the tables (default: the release folder)")
    parser.add_argument("--json", action="store_true", help="also write the summary as JSON next to the fragment")
    parser.add_argument("--limits", type=Path, help="limits with the macro power (default: signoff/DESIGN.limits.toml)")
    args = parser.parse_args()
    if len(args.runs) > 2:
        parser.error("at most two runs")
    labels = args.label or [run.resolve().parent.parent.name for run in args.runs]
    if len(labels) != len(args.runs):
        parser.error("one --label for each run")

    try:
        unit_picture = load_unit_picture()
        runs = [breakdown(folder, unit_picture, args.limits) for folder in args.runs]
        if len({run["design"] for run in runs}) != 1:
            fail(f"the runs are of different designs: {' '.join(run['design'] for run in runs)}")
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(write_fragment(runs, labels))
        progress(f"wrote {args.out}")
        if args.json:
            summary = args.out.with_suffix(".json")
            summary.write_text(json.dumps(dict(zip(labels, runs)), indent=1) + "\n")
            progress(f"wrote {summary}")
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"power_breakdown: FAIL crashed ({error.__class__.__name__}: {error})", flush=True)
        raise
    totals = ", ".join(f"{label} {run['figures']['power_mw']:.3f} mW" for label, run in zip(labels, runs))
    progress(f"PASS ({totals})")


if __name__ == "__main__":
    main()
