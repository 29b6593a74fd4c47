#!/usr/bin/env python3
"""Speed grade design description"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a speed grade's design description from the level's own.")
    parser.add_argument("design", help="designs/LEVEL.json of the 1.125 GHz grade")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--grade-sdc", required=True, help="constraints of the grade, read ahead of the level's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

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

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out} with {args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
