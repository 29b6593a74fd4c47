#!/usr/bin/env python3
"""Four-tap bench runs of this tree against a release, log line by log line"""

import argparse
import concurrent.futures
import io
import os
import re
import shutil
import subprocess
import sys
import tarfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import design_description  # noqa: E402
import scan_shift  # noqa: E402
from side_by_side import CheckError, read, run_bench  # noqa: E402
from period_sweep import periods, runner_options, run_name  # noqa: E402
from bench_runs import write_listing  # noqa: E402

LABEL = "four_tap_compare"
RELEASE_PATHS = ["rtl", "model", "tb", "designs", "signoff"]
DIAGNOSTIC = re.compile(r"^(\S+):\d+: (warning|error):")


def say(text):
    print(f"{LABEL}: {text}", flush=True)


# Take the release's RTL, models, benches and descriptions out of the repository
def export_release(commit, folder):
    archive = subprocess.run(["git", "archive", "--format=tar", commit] + RELEASE_PATHS,
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if archive.returncode != 0:
        raise CheckError(f"git archive {commit}: {archive.stderr.decode().strip()}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")


# First line where two logs part, or None
def first_change(reference, changed):
    for number, (old, new) in enumerate(zip(reference, changed), start=1):
        if old != new:
            return number, old, new
    if len(reference) != len(changed):
        number = min(len(reference), len(changed)) + 1
        old = reference[number - 1] if len(reference) >= number else "(end of log)"
        new = changed[number - 1] if len(changed) >= number else "(end of log)"
        return number, old, new
    return None


# Run once and read the log
# The simulator's warnings name the side's own root and a source line that
# moves with any edit above it, so both are left out of the comparison.
def simulate(simulator, listing, top, plusargs, log, side_root):
    code, _, _, verdicts = run_bench(simulator, listing, top, plusargs, log)
    with open(log) as text:
        lines = [DIAGNOSTIC.sub(r"\1: \2:", line.replace(side_root + os.sep, "")) for line in text.read().splitlines()]
    return code, verdicts, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="commit whose RTL, models and benches are the reference")
    parser.add_argument("--bench", action="append", default=[],
                        help="LEVEL:TOP, a bench of a level's configuration; default cursa_eq:cursa_eq_tb and "
                             "subcarrier_eq:subcarrier_eq_tb")
    parser.add_argument("--periods", default="0.889,0.833", help="periods in ns")
    parser.add_argument("--run", action="append", default=[], help="only runs whose plusargs contain this text")
    parser.add_argument("--replace", action="append", default=[],
                        help="PATH=FILE, a file of this tree that FILE stands in for")
    runner_options(parser)
    arguments = parser.parse_args()

    root = os.getcwd()
    benches = [text.split(":", 1) for text in arguments.bench or ["cursa_eq:cursa_eq_tb", "subcarrier_eq:subcarrier_eq_tb"]]
    try:
        out = os.path.abspath(arguments.out)
        shutil.rmtree(out, ignore_errors=True)
        release_root = os.path.join(out, f"release_{arguments.release}")
        say(f"taking {', '.join(RELEASE_PATHS)} of {arguments.release} into {release_root}")
        export_release(arguments.release, release_root)
        replace = {}
        for text in arguments.replace:
            path, _, source = text.partition("=")
            replace[path] = os.path.abspath(source)
        sweep = periods(arguments.periods)

        # List both sides of every bench; the runs are this tree's, and the release must have the same
        jobs = []
        used = set()
        for bench in benches:
            if len(bench) != 2:
                raise CheckError(f"cannot read the bench '{':'.join(bench)}', expected LEVEL:TOP")
            level, top = bench
            sides = {}
            for side, side_root in (("release", release_root), ("this", root)):
                listing, plusargs_list, defines, replaced, _ = write_listing(
                    side_root, level, top, os.path.join(out, side, f"{level}.{top}"), arguments.flow_home,
                    replace=replace if side == "this" else None)
                if defines:
                    raise CheckError(f"{level} on the {side} side defines {', '.join(defines)}, so it is no four-tap run")
                if replaced:
                    say(f"{top} of {level}: {', '.join(replaced)} replaced on this side")
                    used.update(replaced)
                sides[side] = (listing, plusargs_list)
            if sides["release"][1] != sides["this"][1]:
                raise CheckError(f"{top} of {level} has other runs in {arguments.release} than in this tree")
            for plusargs in sides["this"][1]:
                if arguments.run and not any(text in plusargs for text in arguments.run):
                    continue
                for picoseconds in sweep:
                    jobs.append((level, top, plusargs, picoseconds, sides))
        if not jobs:
            raise CheckError(f"no run matches {arguments.run}")
        unused = sorted(set(replace) - used)
        if unused:
            raise CheckError(f"no bench reads {', '.join(unused)}")

        # Run both sides, a few side by side
        say(f"{len(jobs)} runs on each side at {', '.join(f'{value / 1000:.3f}' for value in sweep)} ns, "
            f"{arguments.jobs} at a time")
        futures = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for level, top, plusargs, picoseconds, sides in jobs:
                for side, side_root in (("release", release_root), ("this", root)):
                    log = os.path.join(out, side, f"{level}.{top}", f"{picoseconds}ps.{run_name(plusargs)}.log")
                    futures[(level, top, plusargs, picoseconds, side)] = pool.submit(
                        simulate, arguments.simulator, sides[side][0], top,
                        f"{plusargs} +period_ns={picoseconds / 1000:.3f}", log, side_root)

            # Compare the logs of each run as they come in
            changes = []
            unjudged = []
            lines = 0
            for level, top, plusargs, picoseconds, _ in jobs:
                name = f"{top} {picoseconds / 1000:.3f} ns {run_name(plusargs)}"
                results = {side: futures[(level, top, plusargs, picoseconds, side)].result() for side in ("release", "this")}
                for side, (code, verdicts, _) in results.items():
                    if not verdicts or verdicts[-1] != "BENCH PASS" or code != 0:
                        unjudged.append(f"{name} on the {side} side: exit {code}, "
                                        f"last verdict '{verdicts[-1] if verdicts else 'none'}'")
                change = first_change(results["release"][2], results["this"][2])
                lines += len(results["release"][2])
                if change:
                    number, old, new = change
                    changes.append(f"{name} line {number}: '{old}' in {arguments.release}, '{new}' here")
                    say(f"FAIL {name}: line {number} changed")
                    say(f"  {arguments.release}: {old}")
                    say(f"  this tree: {new}")
                else:
                    say(f"{name}: {len(results['this'][2])} lines, identical")
    except (CheckError, scan_shift.CheckError, design_description.DescriptionError) as error:
        say(f"FAIL {error}")
        return 1

    for text in unjudged:
        say(f"FAIL {text}")
    if changes:
        say(f"FAIL {len(changes)} of {len(jobs)} runs changed, first {changes[0]}")
        return 1
    if unjudged:
        say(f"FAIL {len(unjudged)} logs end without BENCH PASS")
        return 1
    say(f"PASS all {len(jobs)} runs give the same {lines} lines as {arguments.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
