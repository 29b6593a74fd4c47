#!/usr/bin/env python3
"""Defines of a design description"""

import argparse
import json
import sys


def words(table, where):
    defines = table.get("defines")
    if defines is None:
        return []
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    if isinstance(defines, list) and all(isinstance(word, str) for word in defines):
        return list(defines)
    sys.exit(f"design_defines: FAIL cannot read the defines of {where}")


def main():
    parser = argparse.ArgumentParser(description="Print the defines of a design description as NAME=VALUE words.")
    parser.add_argument("design", help="designs/LEVEL.json")
    parser.add_argument("--bench", action="store_true", help="the bench's build: the design's defines and the bench's")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"design_defines: FAIL cannot read {args.design}: {error}")

    found = words(design, args.design)
    if args.bench:
        found += words(design.get("bench") or {}, f"the bench of {args.design}")
    for word in found:
        if "=" not in word or " " in word or not word.split("=", 1)[0]:
            sys.exit(f"design_defines: FAIL cannot read the define '{word}' of {args.design}")
    print(" ".join(dict.fromkeys(found)))


if __name__ == "__main__":
    main()
