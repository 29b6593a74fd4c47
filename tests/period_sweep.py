#!/usr/bin/env python3
"""Top bench runs over a range of clk periods"""

import argparse
import concurrent.futures
import os
import shutil
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import design_description  # noqa: E402
import scan_shift  # noqa: E402
from side_by_side import CheckError, read, run_bench  # noqa: E402

LABEL = "period_sweep"


def say(text):
    print(f"{LABEL}: {text}", flush=True)


# Expand "0.800:0.900:0.010,0.833" into a sorted list of periods in ps
def periods(text):
    found = set()
    for part in text.split(","):
        fields = part.split(":")
        try:
            values = [round(float(field) * 1000) for field in fields]
        except ValueError:
            raise CheckError(f"cannot read the period list entry '{part}'")
        if len(values) == 1:
            found.add(values[0])
        elif len(values) == 3 and values[2] > 0 and values[0] <= values[1]:
            found.update(range(values[0], values[1] + 1, values[2]))
        else:
            raise CheckError(f"cannot read the period list entry '{part}'")
    return sorted(found)


# Copy the level's sources, with rtl/ files of a changed tree in place of the project's
def source_list(root, changed, design, config, out):
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    paths = []
    replaced = []
    for path in design["files"] + models + design["bench"]["files"]:
        read(os.path.join(root, path))
        source = os.path.join(root, path)
        if changed and path.startswith("rtl/") and os.path.isfile(os.path.join(changed, path)):
            source = os.path.join(changed, path)
            replaced.append(path)
        paths.append(os.path.abspath(source))
    if changed and not replaced:
        raise CheckError(f"the tree {changed} replaces no file of the level")
    return paths, replaced


# Run one bench run at one period and read its verdict
def run(simulator, files, top, plusargs, log):
    code, _, _, verdicts = run_bench(simulator, files, top, plusargs, log)
    if not verdicts:
        return "ERROR", "the bench printed no verdict"
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if code == 0 and verdicts[-1] == "BENCH PASS" and not failures:
        return "PASS", ""
    return "FAIL", failures[0] if failures else f"exit {code}, last verdict '{verdicts[-1]}'"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Options of every runner of bench runs
def runner_options(parser):
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILES --top TOP and plusargs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""), help="flow folder that holds the kit's cell models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="configuration whose design description gives files, defines and runs")
    parser.add_argument("--design", help="design description to read in place of designs/LEVEL.json")
    parser.add_argument("--periods", required=True, help="periods in ns: single values and FIRST:LAST:STEP ranges")
    parser.add_argument("--run", action="append", default=[], help="only runs whose plusargs contain this text")
    parser.add_argument("--changed", help="tree whose rtl/ files replace the project's")
    runner_options(parser)
    arguments = parser.parse_args()

    root = os.getcwd()
    try:
        out = os.path.abspath(arguments.out)
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        design = design_description.read(root, arguments.level, arguments.design)
        defines = design_description.bench_defines(design)
        config = tomllib.loads(read(os.path.join(root, "signoff", f"{arguments.level}.toml")))
        sweep = periods(arguments.periods)
        runs = [plusargs for plusargs in design["bench"]["plusargs"]
                if not arguments.run or any(text in plusargs for text in arguments.run)]
        if not runs:
            raise CheckError(f"no run of {arguments.level} matches {arguments.run}")

        # List the kit's cells, the design, the macro models and the bench
        changed = os.path.abspath(arguments.changed) if arguments.changed else None
        paths, replaced = source_list(root, changed, design, config, out)
        if replaced:
            say(f"RTL from {changed}: {', '.join(replaced)}")
        kit = scan_shift.kit_models(arguments.flow_home)
        cells = os.path.join(out, "cells.v")
        scan_shift.write_wrappers(paths, kit, cells)
        options = design_description.options(root, design.get("inc", []) + design["bench"].get("inc", []), defines)
        if defines:
            say(f"defines of {os.path.relpath(design['path'], root)}: {design_description.summary(defines)}")
        files = os.path.join(out, "files.f")
        with open(files, "w") as listing:
            listing.write("\n".join(options + kit + [cells] + paths) + "\n")

        # Run every run at every period, a few side by side
        say(f"{len(runs)} runs of {design['bench']['top']} at {len(sweep)} periods, {arguments.jobs} at a time")
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for period in sweep:
                for plusargs in runs:
                    log = os.path.join(out, f"{period}ps.{run_name(plusargs)}.log")
                    jobs[(period, plusargs)] = pool.submit(run, arguments.simulator, files, design["bench"]["top"],
                                                           f"{plusargs} +period_ns={period / 1000:.3f}", log)
            results = {}
            for period in sweep:
                for plusargs in runs:
                    results[(period, plusargs)] = jobs[(period, plusargs)].result()
                    verdict, detail = results[(period, plusargs)]
                    if verdict != "PASS":
                        say(f"{period / 1000:.3f} ns {run_name(plusargs)}: {verdict} {detail}")
                passed = sum(results[(period, plusargs)][0] == "PASS" for plusargs in runs)
                say(f"{period / 1000:.3f} ns: {passed} of {len(runs)} runs pass")
    except (CheckError, design_description.DescriptionError, scan_shift.CheckError) as error:
        say(f"FAIL {error}")
        return 1

    # Table of runs and periods
    names = [run_name(plusargs) for plusargs in runs]
    width = max(len(name) for name in names)
    lines = [" " * width + " " + " ".join(f"{period / 1000:.3f}" for period in sweep)]
    for plusargs, name in zip(runs, names):
        cells = [f"{results[(period, plusargs)][0]:>5}" for period in sweep]
        lines.append(f"{name:<{width}} " + " ".join(cells))
    with open(os.path.join(out, "table.txt"), "w") as table:
        table.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)

    failures = [key for key, value in results.items() if value[0] != "PASS"]
    if failures:
        say(f"FAIL {len(failures)} of {len(results)} runs do not pass")
        return 1
    say(f"PASS all {len(results)} runs pass at every period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
