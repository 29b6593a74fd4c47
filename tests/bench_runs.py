#!/usr/bin/env python3
"""Every run of a level's benches in the simulator, with its design description's defines"""

import argparse
import concurrent.futures
import os
import shutil
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import design_description  # noqa: E402
import scan_shift  # noqa: E402
import side_by_side  # noqa: E402
from side_by_side import CheckError, read  # noqa: E402
from period_sweep import periods, runner_options, run, run_name, source_list  # noqa: E402

LABEL = "bench_runs"


def say(text):
    print(f"{LABEL}: {text}", flush=True)


# Benches of a level: the design description's own and each extra bench of its configuration,
# each with its include folders and defines, as the side-by-side runs read them
def level_benches(root, level):
    design = design_description.read(root, level)
    config = tomllib.loads(read(os.path.join(root, "signoff", f"{level}.toml")))
    benches = side_by_side.level_benches(root, level)[-1]
    return design, config, benches


# Write the file list of one bench: defines, the kit's cells, the design, the macro models and the bench
# A changed tree's rtl/ files, and each replaced file that the bench reads, stand in for the root's own.
def write_listing(root, level, bench_top, folder, flow_home, changed=None, replace=None):
    design, config, benches = level_benches(root, level)
    found = [bench for bench in benches if bench[0] == bench_top]
    if not found:
        raise CheckError(f"{level} has no bench {bench_top}")
    _, bench_files, plusargs, inc, defines = found[0]
    paths, replaced = source_list(root, changed, {"files": design["files"], "bench": {"files": bench_files}}, config, folder)
    for path, source in (replace or {}).items():
        target = os.path.abspath(os.path.join(root, path))
        if target not in paths:
            continue
        read(source)
        paths[paths.index(target)] = os.path.abspath(source)
        replaced.append(path)
    os.makedirs(folder, exist_ok=True)
    kit = scan_shift.kit_models(flow_home)
    cells = os.path.join(folder, "cells.v")
    scan_shift.write_wrappers(paths, kit, cells)
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(design_description.options(root, inc, defines) + kit + [cells] + paths) + "\n")
    return listing, plusargs, defines, replaced, design["clocks"][0]["period_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="configuration whose design description gives files, defines and runs")
    parser.add_argument("--bench", action="append", default=[], help="only this bench top; default every bench of the level")
    parser.add_argument("--run", action="append", default=[], help="only runs whose plusargs contain this text")
    parser.add_argument("--periods", help="periods in ns; default the design's first clock")
    parser.add_argument("--changed", help="tree whose rtl/ files replace the project's")
    runner_options(parser)
    arguments = parser.parse_args()

    root = os.getcwd()
    results = {}
    try:
        out = os.path.abspath(arguments.out)
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        _, _, benches = level_benches(root, arguments.level)
        tops = [bench[0] for bench in benches if not arguments.bench or bench[0] in arguments.bench]
        if not tops:
            raise CheckError(f"no bench of {arguments.level} is named {', '.join(arguments.bench)}")
        changed = os.path.abspath(arguments.changed) if arguments.changed else None
        for top, _, _, _, defines in benches:
            if top in tops:
                say(f"{arguments.level} {top} with {design_description.summary(defines) or 'no define'}")

        # List the files of each bench and pick its runs
        jobs = []
        for top in tops:
            listing, plusargs_list, _, replaced, period = write_listing(
                root, arguments.level, top, os.path.join(out, top), arguments.flow_home, changed)
            if replaced:
                say(f"{top}: RTL from {changed}: {', '.join(replaced)}")
            sweep = periods(arguments.periods) if arguments.periods else [round(period * 1000)]
            for plusargs in plusargs_list:
                if arguments.run and not any(text in plusargs for text in arguments.run):
                    continue
                for picoseconds in sweep:
                    jobs.append((top, listing, plusargs, picoseconds))
        if not jobs:
            raise CheckError(f"no run of {arguments.level} matches {arguments.run}")

        # Run them a few side by side
        say(f"{len(jobs)} runs of {', '.join(tops)}, {arguments.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {}
            for top, listing, plusargs, picoseconds in jobs:
                name = f"{top} {picoseconds / 1000:.3f} ns {run_name(plusargs)}"
                log = os.path.join(out, top, f"{picoseconds}ps.{run_name(plusargs)}.log")
                futures[name] = pool.submit(run, arguments.simulator, listing, top,
                                            f"{plusargs} +period_ns={picoseconds / 1000:.3f}", log)
            for name, future in futures.items():
                results[name] = future.result()
                verdict, detail = results[name]
                say(f"{name}: {verdict}{' ' + detail if detail else ''}")
    except (CheckError, scan_shift.CheckError, design_description.DescriptionError) as error:
        say(f"FAIL {error}")
        return 1

    failures = [name for name, (verdict, _) in results.items() if verdict != "PASS"]
    if failures:
        say(f"FAIL {len(failures)} of {len(results)} runs do not pass, first {failures[0]}: {results[failures[0]][1]}")
        return 1
    say(f"PASS all {len(results)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
