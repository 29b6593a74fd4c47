#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import tomllib

# GDSII record types
GDS_HEADER = 0x00
GDS_STRNAME = 0x06
GDS_ENDSTR = 0x07
GDS_ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
GDS_SNAME = 0x12


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", help="hand-off folder")
    parser.add_argument("--manifest", help="manifest to write")
    parser.add_argument("--source", required=True, help="folder the views were taken from")
    parser.add_argument("--signoff", help="folder of the sign-off runs, one a level, whose parasitics are handed off")
    parser.add_argument("--configs", default="signoff",
                        help="folder of the sign-off configurations, LEVEL.toml, whose [files] def each run timed")
    parser.add_argument("--check-signoff", action="store_true", help="check the sign-off runs alone, write nothing")
    parser.add_argument("--as-found", action="store_true", help="the views were taken as found, not built")
    parser.add_argument("--allow-empty", default="", help="regular expression of GDS cells that may be empty")
    parser.add_argument("--grade", action="append", default=[], help="a speed grade or derivative, whose levels are LEVEL_NAME folders")
    parser.add_argument("views", nargs="+", help="expected files, relative to --dir")
    arguments = parser.parse_args()
    if arguments.check_signoff and not arguments.signoff:
        parser.error("--check-signoff needs --signoff")
    if not arguments.check_signoff and not (arguments.dir and arguments.manifest):
        parser.error("--dir and --manifest are needed to write a manifest")
    return arguments


def say(text):
    print(f"handoff_manifest: {text}", flush=True)


# Module of a level's folder
# A speed grade's folder holds the views of the same module.
GRADES = []


def module_of(level):
    for grade in GRADES:
        if level.endswith(f"_{grade}"):
            return level[:-len(grade) - 1]
    return level


# Content checks by kind
# Each returns a list of faults. The level is the name of the file's folder.
def read_text(path, limit=None):
    with open(path, errors="replace") as file:
        return file.read(limit) if limit else file.read()


def check_lef(path, level):
    text = read_text(path)
    faults = []
    if not re.search(rf"^\s*MACRO\s+{level}\s*$", text, re.M):
        faults.append(f"no MACRO {level}")
    for use in ("POWER", "GROUND"):
        if not re.search(rf"^\s*USE\s+{use}\s*;", text, re.M):
            faults.append(f"no supply pin with USE {use}")
    if not re.search(r"^\s*OBS\b", text, re.M):
        faults.append("no obstructions")
    return faults


def check_liberty(path, level):
    corner = re.search(r"_([A-Z]{2})\.lib$", path).group(1)
    head = read_text(path, 4096)
    name = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", head, re.M)
    if not name:
        return ["no library group"]
    if name.group(1) != f"{level}_{corner}":
        return [f"library {name.group(1)} in the {corner} file"]
    if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", read_text(path), re.M):
        return [f"no cell {level}"]
    return []


def check_spef(path, level):
    head = read_text(path, 4096)
    if not head.startswith("*SPEF"):
        return ["no SPEF header"]
    if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
        return [f"design is not {level}"]
    if "*D_NET" not in read_text(path):
        return ["no nets"]
    return []


def check_netlist(path, level):
    if not re.search(rf"^\s*module\s+{level}\b", read_text(path), re.M):
        return [f"no module {level}"]
    return []


def check_constraints(path, level):
    if not read_text(path).strip():
        return ["empty"]
    return []


def check_clock_report(path, level):
    lines = read_text(path).strip().splitlines()
    if not lines or not lines[-1].startswith("Result: "):
        return ["no result line"]
    if not re.match(r"Result: (PASS|FAIL),", lines[-1]):
        return [lines[-1]]
    return []


def gds_cells(path):
    """Return each structure's element count and the names that are referenced."""
    with open(path, "rb") as file:
        data = file.read()
    if len(data) < 4 or data[2] != GDS_HEADER:
        raise ValueError("no GDSII header")
    cells = {}
    referenced = set()
    current = None
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if kind == GDS_STRNAME:
            current = data[offset + 4:offset + length].rstrip(b"\0").decode()
            cells[current] = 0
        elif kind in GDS_ELEMENTS and current is not None:
            cells[current] += 1
        elif kind == GDS_SNAME:
            referenced.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        elif kind == GDS_ENDSTR:
            current = None
        offset += length
    return cells, referenced


def check_gds(path, level, allow_empty):
    try:
        cells, referenced = gds_cells(path)
    except (ValueError, struct.error, UnicodeDecodeError) as error:
        return [str(error)]
    faults = []
    if not cells.get(level):
        faults.append(f"cell {level} is missing or empty")

    # Black boxes are placed but have no layout, or an empty one
    def allowed(name):
        return bool(allow_empty) and re.fullmatch(allow_empty, name) is not None
    empty = sorted((referenced - set(cells)) | {name for name, count in cells.items() if not count})
    unexpected = [name for name in empty if not allowed(name)]
    if unexpected:
        faults.append(f"{len(unexpected)} cells without a layout, first {unexpected[0]}")
    say(f"{path}: {len(cells)} cells, black boxes: {' '.join(empty) or 'none'}")
    return faults


def check_view(path, level, allow_empty):
    if path.endswith(".gds"):
        return check_gds(path, level, allow_empty)
    checks = {
        ".lef": check_lef,
        ".lib": check_liberty,
        ".spef": check_spef,
        ".v": check_netlist,
        ".sdc": check_constraints,
        ".tcl": check_constraints,
        ".txt": check_clock_report,
    }
    check = checks.get(os.path.splitext(path)[1])
    if check is None:
        return ["no check for this kind of file"]
    return check(path, level)


# Find the commit and the state of the tree
def git_state():
    def git(*arguments):
        return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return commit, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Check the sign-off runs
# A run must have timed the layout that is handed off. Its report records
# the hash of each input under the input's path in the run's own checkout.
def signoff_views(views):
    levels = {}
    for view in views:
        corner = re.fullmatch(r"(\w+)/(\w+)_([A-Z]{2})\.spef", view)
        if corner and corner.group(2) == module_of(corner.group(1)):
            levels.setdefault(corner.group(1), []).append((view, corner.group(3)))
    return levels


def layout_name(configs, level):
    """Name of the level's layout in its sign-off report, or a fault."""
    path = os.path.join(configs, f"{level}.toml")
    try:
        with open(path, "rb") as file:
            name = tomllib.load(file)["files"]["def"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        return None, f"{path}: no [files] def ({type(error).__name__}: {error})"
    return name, None


def check_signoff(signoff, source, views, configs):
    """Return the faults and, for each SPEF view, the sign-off file it is taken from."""
    faults = []
    origins = {}
    summaries = []
    for level, spefs in signoff_views(views).items():
        run = os.path.join(signoff, level)
        report = os.path.join(run, "report.json")
        layout = os.path.join(source, level, "final.def")
        name, fault = layout_name(configs, level)
        recorded = None
        if fault:
            faults.append(fault)
        elif not os.path.isfile(report):
            faults.append(f"{report}: missing")
        else:
            # Look the layout up by the configuration's name for it. A change
            # in metal only also records its base's final.def, and the source
            # can be another checkout's build folder, so neither the ending of
            # a name nor the source's path relative to this checkout picks the
            # level's own layout.
            try:
                with open(report) as file:
                    data = json.load(file)
                verdict = data["verdict"]
                recorded = data["inputs"].get(name)
                if recorded is None:
                    faults.append(f"{report}: records no layout of {level} under {name}")
            except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
                faults.append(f"{report}: unreadable ({error})")
                recorded = None
        if recorded is not None:
            if not os.path.isfile(layout):
                faults.append(f"{layout}: missing")
            elif sha256(layout) != recorded:
                faults.append(f"{run}: the sign-off run timed another layout than {layout}")
            else:
                summaries.append(f"{level}: {verdict} in {run}, layout final.def {recorded[:12]}")
        files = [(os.path.join(run, "layout", "final.v"), check_netlist)]
        for view, corner in spefs:
            path = os.path.join(run, "parasitics", f"{corner}.spef")
            files.append((path, check_spef))
            origins[view] = path
        for path, check in files:
            if not os.path.isfile(path):
                faults.append(f"{path}: missing")
            elif os.path.getsize(path) == 0:
                faults.append(f"{path}: empty")
            else:
                faults += [f"{path}: {fault}" for fault in check(path, module_of(level))]
    return faults, origins, summaries


def main():
    arguments = parse_arguments()
    GRADES.extend(arguments.grade)

    # Check the sign-off runs first
    faults = []
    origins = {}
    summaries = []
    if arguments.signoff:
        faults, origins, summaries = check_signoff(arguments.signoff, arguments.source, arguments.views, arguments.configs)
        if not origins:
            faults.append("no SPEF view is expected, so no sign-off run is read")
    if arguments.check_signoff:
        for fault in faults:
            say(f"FAIL: {fault}")
        if faults:
            say(f"FAIL ({len(faults)} {'fault' if len(faults) == 1 else 'faults'} in the sign-off runs in {arguments.signoff})")
            return 1
        for summary in summaries:
            say(f"sign-off run of {summary}")
        say(f"PASS (the parasitics of {len(origins)} views are in {arguments.signoff})")
        return 0

    # Check each expected view
    for view in arguments.views:
        path = os.path.join(arguments.dir, view)
        level = os.path.basename(os.path.dirname(view))
        if not os.path.isfile(path):
            faults.append(f"{view}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view}: empty")
        else:
            faults += [f"{view}: {fault}" for fault in check_view(path, module_of(level), arguments.allow_empty)]
            if view in origins and os.path.isfile(origins[view]) and sha256(path) != sha256(origins[view]):
                faults.append(f"{view}: differs from {origins[view]}")
    for fault in faults:
        say(f"FAIL: {fault}")

    try:
        commit, changed = git_state()
    except (OSError, subprocess.CalledProcessError) as error:
        say(f"FAIL: no git commit to record ({error})")
        return 1
    if faults:
        say(f"FAIL ({len(faults)} faults in {len(arguments.views)} views), no manifest written")
        return 1

    # List every file of the folder
    files = []
    for root, _, names in os.walk(arguments.dir):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) != os.path.abspath(arguments.manifest):
                files.append(os.path.relpath(path, arguments.dir))
    files.sort()
    say(f"hashing {len(files)} files")

    # Write the manifest
    results = []
    for view in arguments.views:
        if view.endswith(".txt"):
            last = read_text(os.path.join(arguments.dir, view)).strip().splitlines()[-1]
            corner = re.search(r"_([A-Z]{2})\.txt$", view)
            label = f"Clock {corner.group(1)}" if corner else view
            results.append((label, last.removeprefix("Result: ")))
    origin = "taken as found in" if arguments.as_found else "built in"
    lines = [
        "CURSA-EQ hand-off views",
        "",
        f"Commit     {commit}",
        f"Tree       {'clean' if not changed else f'{len(changed)} paths changed or untracked'}",
    ]
    lines += [f"           {line}" for line in changed]
    lines.append(f"Views      {origin} {arguments.source}")
    if origins:
        lines.append("Sign-off   parasitics and clock reports from the sign-off runs")
        lines += [f"           {summary}" for summary in summaries]
        lines += [f"           {view} from {path}" for view, path in origins.items()]
    lines += [f"{label:<10} {result}" for label, result in results]
    lines += ["", f"{'Bytes':>12}  {'SHA-256':<64}  File", f"{'=' * 12}  {'=' * 64}  {'=' * 40}"]
    for name in files:
        path = os.path.join(arguments.dir, name)
        lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")
    with open(arguments.manifest + ".new", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(arguments.manifest + ".new", arguments.manifest)

    tree = "clean tree" if not changed else f"{len(changed)} changed paths"
    say(f"PASS ({len(files)} files, commit {commit[:12]}, {tree}), manifest in {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
