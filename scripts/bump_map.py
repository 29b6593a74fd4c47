#!/usr/bin/env python3
# Top bump map

import argparse
import math
import os
import re
import sys


def read_die(def_path):
    if not os.path.isfile(def_path):
        sys.exit(f"bump_map: FAIL, missing input {def_path}")
    with open(def_path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"bump_map: FAIL, no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in area.groups())
    return x2 - x1, y2 - y1, text, scale


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as source:
            text = source.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_macros(def_text, scale, sizes):
    macros = []
    components = re.search(r"COMPONENTS\s+\d+\s*;(.*?)END\s+COMPONENTS", def_text, re.S)
    if not components:
        return macros
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(x) / scale
        y = int(y) / scale
        macros.append((name, master, (x, y, x + width, y + height)))
    return macros


def box_distance(point, box):
    x, y = point
    x1, y1, x2, y2 = box
    dx = max(x1 - x, 0.0, x - x2)
    dy = max(y1 - y, 0.0, y - y2)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump map as sign-off power sources.")
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    size.add_argument("--def", dest="def_path", help="floorplan DEF that gives the die and the macros")
    parser.add_argument("--pitch", type=float, default=30.0, help="least bump pitch in um")
    parser.add_argument("--pitch-y", type=float, help="least bump pitch in y in um, if not the same")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side in um")
    parser.add_argument("--least", type=int, default=14, help="least number of bumps of each rail")
    parser.add_argument("--strap-pitch", type=float, default=6.0, help="pitch of one net's M9 straps in um")
    parser.add_argument("--strap-margin", type=float, default=1.0, help="least distance of a point's strap centre from the pad edge")
    parser.add_argument("--point-step", type=float, default=4.0, help="spacing of the points along a strap in um")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for the distance check")
    parser.add_argument("--near", nargs="*", default=["fakeregfile_128x64", "fakeram7_64x28"],
                        help="macros that need a bump of each rail within one pitch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Size the array
    def_text = None
    if args.def_path:
        width, height, def_text, scale = read_die(args.def_path)
    else:
        width, height = args.die
    pitch_y = args.pitch_y or args.pitch
    columns = int(width // args.pitch)
    rows = int(height // pitch_y)
    if columns < 1 or rows < 1 or (columns * rows) % 2:
        sys.exit(f"bump_map: FAIL, {columns} x {rows} sites give no checkerboard with equal rails")
    if columns * rows // 2 < args.least:
        sys.exit(f"bump_map: FAIL, {columns * rows // 2} bumps a rail, fewer than {args.least}")
    step_x = width / columns
    step_y = height / rows
    if min(step_x, step_y) < args.pad:
        sys.exit("bump_map: FAIL, the pads overlap")
    print(f"bump_map: die {width:.3f} x {height:.3f} um, {columns} x {rows} sites at {step_x:.3f} x {step_y:.3f} um")

    # Place the bumps
    # VDD takes the sites whose column and row add up to an even number.
    bumps = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps[net].append(((column + 0.5) * step_x, (row + 0.5) * step_y))

    # Spread each bump over its pad
    # The straps of one net repeat every strap pitch, VDD a quarter pitch
    # and VSS three quarters from the die's west edge. Every strap of the
    # bump's net under the pad gets points along it, one every point step.
    first_strap = {"VDD": args.strap_pitch / 4, "VSS": 3 * args.strap_pitch / 4}
    half = args.pad / 2
    points = {"VDD": [], "VSS": []}
    for net, sites in bumps.items():
        for x, y in sites:
            low = math.ceil((x - half + args.strap_margin - first_strap[net]) / args.strap_pitch)
            high = math.floor((x + half - args.strap_margin - first_strap[net]) / args.strap_pitch)
            count = int(args.pad // args.point_step)
            if high < low or count < 1:
                sys.exit(f"bump_map: FAIL, no {net} strap under the pad at ({x:.3f}, {y:.3f})")
            for strap in range(low, high + 1):
                strap_x = first_strap[net] + strap * args.strap_pitch
                for index in range(count):
                    point_y = y - half + (index + 0.5) * args.pad / count
                    points[net].append((strap_x, point_y))
    for net in bumps:
        print(f"bump_map: {net} {len(bumps[net])} bumps, {len(points[net])} points")

    # Check the macros
    failed = False
    if def_text is not None and args.lef:
        reach = max(step_x, step_y)
        sizes = read_macro_sizes(args.lef)
        macros = [macro for macro in read_macros(def_text, scale, sizes) if macro[1] in args.near]
        if not macros:
            sys.exit("bump_map: FAIL, no macro of the list is placed in the DEF")
        for name, master, box in macros:
            distances = {net: min(box_distance(site, box) for site in sites) for net, sites in bumps.items()}
            far = [net for net, distance in distances.items() if distance > reach]
            print(f"bump_map: {name} ({master}) VDD bump {distances['VDD']:.1f} um, VSS bump {distances['VSS']:.1f} um"
                  + (f", over the pitch of {reach:.1f} um" if far else ""))
            failed = failed or bool(far)

    if failed:
        sys.exit("bump_map: FAIL, a macro has no bump of one rail within one pitch")

    # Write the sources
    command = "python3 scripts/bump_map.py " + " ".join(
        (f"--die {width:.3f} {height:.3f}",
         f"--pitch {args.pitch:g}", f"--pitch-y {pitch_y:g}", f"--pad {args.pad:g}", f"--strap-pitch {args.strap_pitch:g}",
         f"--strap-margin {args.strap_margin:g}", f"--point-step {args.point_step:g}", f"--out {args.out}"))
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/bump_map.py. Do not edit: run it again after a change of the die.\n")
        out.write(f"# {command}\n")
        out.write(f"# die {width:.3f} x {height:.3f} um, {columns} x {rows} sites, pad {args.pad:g} um,"
                  f" M9 strap pitch {args.strap_pitch:g} um\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            out.write(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]))
            out.write("\n]\n")
    print(f"bump_map: wrote {args.out}")
    print("bump_map: PASS")


if __name__ == "__main__":
    main()
