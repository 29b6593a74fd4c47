#!/usr/bin/env python3
"""Control and status crossings on their own bench, over clk periods and ring_clk phases"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_shift  # noqa: E402
from period_sweep import periods  # noqa: E402
from side_by_side import CheckError  # noqa: E402

LABEL = "crossing_bench"
TOP = "crossing_tb"
BENCH = "tests/crossing_tb.sv"
VERILATOR_CELL = "tests/clock_gate_cell.sv"
SOURCES = ["rtl/synchronizer.sv", "rtl/clock_gate.sv", "rtl/control_crossing.sv", "rtl/status_crossing.sv"]
LATE_CASE = "tests/cases/crossing_late"
RUN_TIMEOUT = 120
CONTROL = re.compile(r"^CROSSING control: .* latest ([0-9.]+) ns after its serve")
STATUS = re.compile(r"^CROSSING status: .* the oldest read ([0-9.]+) ns after")


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def numbers(text):
    found = set()
    for part in text.split(","):
        try:
            fields = [int(field) for field in part.split(":")]
        except ValueError:
            raise CheckError(f"cannot read the list entry '{part}'")
        if len(fields) == 1:
            found.add(fields[0])
        elif len(fields) == 2 and fields[0] <= fields[1]:
            found.update(range(fields[0], fields[1] + 1))
        else:
            raise CheckError(f"cannot read the list entry '{part}'")
    return sorted(found)


# Write the late request case with its register length set to the delay
def late_tree(delay, out):
    text = open(os.path.join(LATE_CASE, "mutant.sed")).read()
    # A register of one flop keeps no bits of its own to shift along
    if delay == 1:
        text = text.replace("request_delay[118:0], ", "")
    values = {"120": delay, "119": delay - 1, "118": delay - 2}
    text = re.sub(r"\b(120|119|118)\b", lambda match: str(values[match.group(1)]), text)
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    script = os.path.join(out, "mutant.sed")
    with open(script, "w") as handle:
        handle.write(text)
    changed = subprocess.run(["sed", "-f", script, "rtl/control_crossing.sv"], check=True,
                             stdout=subprocess.PIPE, text=True).stdout
    if changed == open("rtl/control_crossing.sv").read() or f"[{delay - 1}:0]" not in changed:
        raise CheckError(f"the script of delay {delay} does not change the crossing as intended")
    with open(os.path.join(out, "rtl", "control_crossing.sv"), "w") as handle:
        handle.write(changed)
    return out


# List the cells, the crossings (from a changed tree where it has them) and the bench
def source_list(changed, flow_home, out, verilator=False):
    paths = []
    replaced = []
    for path in SOURCES:
        source = path
        if changed and os.path.isfile(os.path.join(changed, path)):
            source = os.path.join(changed, path)
            replaced.append(path)
        if not os.path.isfile(source):
            raise CheckError(f"missing input {source}")
        paths.append(os.path.abspath(source))
    if changed and not replaced:
        raise CheckError(f"the tree {changed} replaces no file of the crossings")
    paths.append(os.path.abspath(BENCH))
    if verilator:
        cells = [os.path.abspath(VERILATOR_CELL)]
    else:
        cells = scan_shift.kit_models(flow_home) + [os.path.join(out, "cells.v")]
        scan_shift.write_wrappers(paths, cells[:-1], cells[-1])
    files = os.path.join(out, "files.f")
    with open(files, "w") as listing:
        listing.write("\n".join(cells + paths) + "\n")
    return files, replaced


# Run one period and seed, and read the verdict and the two figures
def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"no end within {RUN_TIMEOUT} s\n", None
    except OSError as error:
        output, code = f"cannot start the simulator: {error}\n", None
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("CROSSING PASS") or line.startswith("CROSSING FAIL")]
    failures = [line for line in verdicts if line.startswith("CROSSING FAIL")]
    control = [float(match.group(1)) for match in map(CONTROL.match, lines) if match]
    status = [float(match.group(1)) for match in map(STATUS.match, lines) if match]
    figures = (control[0] if control else None, status[0] if status else None)
    if code is None:
        return "FAIL", output.strip(), figures
    if not verdicts:
        return "FAIL", f"exit {code} without a verdict, see {log}", figures
    if failures:
        return "FAIL", failures[0], figures
    if code != 0 or verdicts[-1] != "CROSSING PASS":
        return "FAIL", f"exit {code}, last verdict '{verdicts[-1]}'", figures
    return "PASS", "", figures


# Build the bench in Verilator once, for the runs to share
def verilator_build(verilator, files, jobs, out):
    build = os.path.join(out, "verilator")
    command = shlex.split(verilator) + ["--binary", "--timing", "--build-jobs", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                        "--top-module", TOP, "-f", files, "--Mdir", build, "-o", TOP]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "verilator_build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the Verilator build failed, see {out}/verilator_build.log")
    return [os.path.join(build, TOP)]


# Run every seed at every period, a few side by side
def sweep(command, sweep_periods, seeds, jobs, out, quiet=False):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for period in sweep_periods:
            for seed in seeds:
                log = os.path.join(out, f"{period}ps.seed{seed}.log")
                futures[(period, seed)] = pool.submit(run, command + [f"+period_ns={period / 1000:.3f}", f"+seed={seed}"],
                                                      log)
        for period in sweep_periods:
            for seed in seeds:
                verdict, detail, figures = futures[(period, seed)].result()
                results[(period, seed)] = (verdict, detail, figures)
                if not quiet:
                    text = f"{period / 1000:.3f} ns seed {seed}: {verdict}"
                    if figures[0] is not None:
                        text += f", latest control take {figures[0]:.1f} ns, oldest status read {figures[1]:.1f} ns"
                    say(text + (f", {detail}" if detail else ""))
    return results


def worst(results, period, seeds, which):
    values = [results[(period, seed)][2][which] for seed in seeds if results[(period, seed)][2][which] is not None]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--periods", required=True, help="clk periods in ns: single values and FIRST:LAST:STEP ranges")
    parser.add_argument("--seeds", default="1:8", help="seeds, each with its own ring_clk phase")
    parser.add_argument("--changed", help="tree whose rtl/ files replace the project's")
    parser.add_argument("--delays", help="step the late request case over these delays in clk cycles instead")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILES --top TOP and plusargs")
    parser.add_argument("--verilator", help="build and run the bench in Verilator with this command instead")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""), help="flow folder that holds the kit's cell models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        out = os.path.abspath(arguments.out)
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        sweep_periods = periods(arguments.periods)
        seeds = numbers(arguments.seeds)

        # Step the late request, one tree for each delay, 0 being the RTL itself
        if arguments.delays:
            rows = {}
            for delay in numbers(arguments.delays):
                tree_out = os.path.join(out, f"delay_{delay}")
                os.makedirs(tree_out)
                changed = late_tree(delay, tree_out) if delay > 0 else None
                files, _ = source_list(changed, arguments.flow_home, tree_out)
                results = sweep(shlex.split(arguments.simulator) + ["-f", files, "--top", TOP], sweep_periods, seeds,
                                arguments.jobs, tree_out, quiet=True)
                for period in sweep_periods:
                    failed = [seed for seed in seeds if results[(period, seed)][0] != "PASS"]
                    messages = {results[(period, seed)][1] for seed in failed}
                    unjudged = [seed for seed in seeds if results[(period, seed)][2][0] is None]
                    if unjudged:
                        raise CheckError(f"delay {delay} at {period / 1000:.3f} ns: seeds {unjudged} gave no figures, "
                                         f"see {tree_out}")
                    kind = "pass" if not failed else "late" if any("later than" in text for text in messages) \
                        else "kept" if any("never reached" in text for text in messages) else "fail"
                    rows[(delay, period)] = (kind, worst(results, period, seeds, 0), len(failed))
                say(f"delay {delay}: " + ", ".join(
                    f"{period / 1000:.3f} ns {rows[(delay, period)][0]} {rows[(delay, period)][1]:.1f} ns"
                    for period in sweep_periods))
            lines = ["delay " + " ".join(f"{period / 1000:>12.3f}" for period in sweep_periods)]
            for delay in numbers(arguments.delays):
                cells = [f"{rows[(delay, period)][0]:>4} {rows[(delay, period)][1]:5.1f} ns" for period in sweep_periods]
                lines.append(f"{delay:>5} " + " ".join(f"{cell:>12}" for cell in cells))
            with open(os.path.join(out, "steps.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            for line in lines:
                say(line)
            for period in sweep_periods:
                broken = [delay for delay in numbers(arguments.delays) if rows[(delay, period)][0] != "pass"]
                say(f"{period / 1000:.3f} ns: " + (f"the bound is first broken at a delay of {broken[0]} cycles"
                                                     if broken else "no delay breaks the bound"))
            return 0

        # Runs of one tree
        changed = os.path.abspath(arguments.changed) if arguments.changed else None
        files, replaced = source_list(changed, arguments.flow_home, out, bool(arguments.verilator))
        if replaced:
            say(f"RTL from {changed}: {', '.join(replaced)}")
        if arguments.verilator:
            command = verilator_build(arguments.verilator, files, arguments.jobs, out)
            say("built in Verilator")
        else:
            command = shlex.split(arguments.simulator) + ["-f", files, "--top", TOP]
        say(f"{len(seeds)} seeds at {len(sweep_periods)} periods, {arguments.jobs} at a time")
        results = sweep(command, sweep_periods, seeds, arguments.jobs, out)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    # Worst figures of each period
    for period in sweep_periods:
        passed = sum(results[(period, seed)][0] == "PASS" for seed in seeds)
        control, status = worst(results, period, seeds, 0), worst(results, period, seeds, 1)
        figures = f", latest control take {control:.1f} ns, oldest status read {status:.1f} ns" \
            if control is not None and status is not None else ""
        say(f"{period / 1000:.3f} ns: {passed} of {len(seeds)} seeds pass{figures}")

    failures = [key for key, value in results.items() if value[0] != "PASS"]
    if failures:
        period, seed = failures[0]
        say(f"FAIL first at {period / 1000:.3f} ns seed {seed}: {results[(period, seed)][1]}")
        failed = sorted({period for period, _ in failures})
        say(f"FAIL {len(failures)} of {len(results)} runs do not pass, at "
            + ", ".join(f"{period / 1000:.3f}" for period in failed) + " ns")
        return 1
    say(f"PASS all {len(results)} runs pass at every period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
