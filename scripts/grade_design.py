#!/usr/bin/env python3
"""Design description of a speed grade or a derivative"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of a speed grade or a derivative from the level's own.")
    parser.add_argument("design", help="designs/LEVEL.json of the 1.125 GHz four-tap part")
    parser.add_argument("--clock", help="clock port whose period changes (a speed grade)")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--grade-sdc", help="constraints of the grade, read ahead of the level's")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the design and its bench (a derivative); may be repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grade = [args.clock, args.period_ns, args.grade_sdc]
    if any(value is not None for value in grade) and not all(value is not None for value in grade):
        sys.exit("grade_design: FAIL a speed grade needs --clock, --period-ns and --grade-sdc together")
    if all(value is None for value in grade) and not args.define:
        sys.exit("grade_design: FAIL neither a speed grade nor a define is given")

    with open(args.design) as handle:
        design = json.load(handle)

    if args.clock is not None:
        # Change the one clock
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
        if len(clocks) != 1:
            sys.exit(f"grade_design: FAIL {args.design} has {len(clocks)} clocks on port {args.clock}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns

        # Read the grade's constraints first
        flow = design.get("flow")
        if not flow or not flow.get("sdc"):
            sys.exit(f"grade_design: FAIL {args.design} names no flow constraints")
        flow["sdc"] = [args.grade_sdc] + [file for file in flow["sdc"] if file != args.grade_sdc]

    if args.define:
        # The same defines for the design and for its bench, which may not
        # override a parameter
        defines = {}
        for word in args.define:
            name, equals, value = word.partition("=")
            if not equals or not name:
                sys.exit(f"grade_design: FAIL cannot read the define '{word}' (NAME=VALUE)")
            defines[name] = value
        if "bench" not in design or not isinstance(design["bench"], dict):
            sys.exit(f"grade_design: FAIL {args.design} has no bench")
        design["defines"] = dict(defines)
        design["bench"]["defines"] = dict(defines)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    said = [f"{args.clock} at {args.period_ns} ns"] if args.clock else []
    said += [f"define {word}" for word in args.define]
    print(f"grade_design: {args.out} with {', '.join(said)}")


if __name__ == "__main__":
    main()
