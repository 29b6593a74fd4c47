#!/usr/bin/env python3
"""Exception endpoints of two releases"""

import argparse
import re
import sys

LABEL = "exception_compare"
# Synthesis names a register after its RTL signal and the generic cell it
# was mapped from ($_DFF_P_, $_SDFFE_PP0P_), and that cell can change with
# the RTL around it although the register is the same.
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z]+_[PN01]+_(?=/|$)")
SITE = re.compile(r"^[^\s:]+:[0-9]+$")
COMMAND = re.compile(r"^set_[a-z_]+$")


def fail(message):
    print(f"{LABEL}: FAIL {message}")
    sys.exit(1)


def normalise(endpoint):
    return SYNTHESIS_SUFFIX.sub("", endpoint)


def read_list(path):
    """Return {(site, command): {normalised endpoint: endpoint}} in file order."""
    try:
        with open(path, encoding="ascii") as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    exceptions = {}
    commands = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not SITE.match(fields[0]) or not COMMAND.match(fields[1]) or not fields[2].strip():
            fail(f"{path}:{number}: unreadable line '{line}'")
        site, command, endpoint = fields
        if commands.setdefault(site, command) != command:
            fail(f"{path}:{number}: {site} is both {commands[site]} and {command}")
        endpoints = exceptions.setdefault((site, command), {})
        key = normalise(endpoint)
        if key in endpoints:
            fail(f"{path}:{number}: {endpoint} and {endpoints[key]} are the same endpoint once normalised")
        endpoints[key] = endpoint
    if not exceptions:
        fail(f"{path} lists no exception")
    return exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="list of release A, from exception_endpoints.tcl")
    parser.add_argument("after", help="list of release B")
    parser.add_argument("--names", nargs=2, default=("A", "B"), metavar=("A", "B"),
                        help="release names for the report")
    args = parser.parse_args()
    name_a, name_b = args.names

    # Read both lists
    before = read_list(args.before)
    after = read_list(args.after)
    print(f"{LABEL}: {name_a} {args.before}, {len(before)} exceptions")
    print(f"{LABEL}: {name_b} {args.after}, {len(after)} exceptions")

    # Compare exception by exception
    keys = list(before) + [key for key in after if key not in before]
    totals = [0, 0]
    added_total = 0
    removed_total = 0
    changed = 0
    print(f"{'exception':<24} {'command':<16} {name_a:>7} {name_b:>7} {'added':>6} {'removed':>8}")
    for key in keys:
        site, command = key
        old = before.get(key, {})
        new = after.get(key, {})
        removed = sorted(old[name] for name in old.keys() - new.keys())
        added = sorted(new[name] for name in new.keys() - old.keys())
        totals[0] += len(old)
        totals[1] += len(new)
        added_total += len(added)
        removed_total += len(removed)
        changed += bool(added or removed)
        print(f"{site:<24} {command:<16} {len(old):>7} {len(new):>7} {len(added):>6} {len(removed):>8}")
        for endpoint in removed:
            print(f"    - {endpoint}")
        for endpoint in added:
            print(f"    + {endpoint}")

    print(f"{LABEL}: total {name_a} {totals[0]}, {name_b} {totals[1]}, {added_total} endpoints added, "
          f"{removed_total} removed, {changed} of {len(keys)} exceptions changed")


if __name__ == "__main__":
    main()
