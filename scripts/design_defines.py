#!/usr/bin/env python3
"""Defines of a design description"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_description import DescriptionError, bench_defines, design_defines, read  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Print the defines of a design description as NAME=VALUE words.")
    parser.add_argument("design", help="designs/LEVEL.json")
    parser.add_argument("--bench", action="store_true", help="the bench's build: the design's defines and the bench's")
    args = parser.parse_args()

    try:
        design = read(".", None, args.design)
        defines = bench_defines(design) if args.bench else design_defines(design)
    except DescriptionError as error:
        sys.exit(f"design_defines: FAIL {error}")
    print(" ".join(f"{name}={value}" for name, value in defines.items()))


if __name__ == "__main__":
    main()
