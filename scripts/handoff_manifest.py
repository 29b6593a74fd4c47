#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys

# GDSII record types
GDS_HEADER = 0x00
GDS_STRNAME = 0x06
GDS_ENDSTR = 0x07
GDS_ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
GDS_SNAME = 0x12


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--manifest", required=True, help="manifest to write")
    parser.add_argument("--source", required=True, help="folder the views were taken from")
    parser.add_argument("--as-found", action="store_true", help="the views were taken as found, not built")
    parser.add_argument("--allow-empty", default="", help="regular expression of GDS cells that may be empty")
    parser.add_argument("views", nargs="+", help="expected files, relative to --dir")
    return parser.parse_args()


def say(text):
    print(f"handoff_manifest: {text}", flush=True)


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


def main():
    arguments = parse_arguments()

    # Check each expected view
    faults = []
    for view in arguments.views:
        path = os.path.join(arguments.dir, view)
        level = os.path.basename(os.path.dirname(view))
        if not os.path.isfile(path):
            faults.append(f"{view}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view}: empty")
        else:
            faults += [f"{view}: {fault}" for fault in check_view(path, level, arguments.allow_empty)]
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
