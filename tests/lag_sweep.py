#!/usr/bin/env python3
"""Control crossing lag sweep"""

import argparse
import concurrent.futures
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_shift  # noqa: E402
from side_by_side import CheckError, read, run_bench  # noqa: E402

BENCH = "tb/cursa_eq_tb.sv"
MIDDLE_LAG = "    lags[1] = lag_max / 2;"
RING_PERIOD_NS = 10.0


def say(text):
    print(f"lag_sweep: {text}", flush=True)


# Copy the bench with its middle model lag taken from a plusarg
# The copy stops the sweep when the line that it replaces is gone, so that
# the sweep never runs a bench that differs from the project's in more.
def write_bench(root, out):
    text = read(os.path.join(root, BENCH))
    if text.count(MIDDLE_LAG) != 1:
        raise CheckError(f"{BENCH} no longer sets the middle model lag as '{MIDDLE_LAG.strip()}'")
    text = text.replace(MIDDLE_LAG,
                        '    if (!$value$plusargs("middle_lag=%d", lags[1])) lags[1] = lag_max / 2;')
    path = os.path.join(out, "cursa_eq_tb.sv")
    with open(path, "w") as bench:
        bench.write(text)
    return path


# Run one lag and read its verdict
def run(simulator, files, top, plusargs, log):
    code, _, _, verdicts = run_bench(simulator, files, top, plusargs, log)
    if not verdicts:
        raise CheckError(f"{plusargs}: the bench printed no verdict, log {log}")
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    passed = code == 0 and verdicts[-1] == "BENCH PASS" and not failures
    return passed, failures[0] if failures else ""


def main():
    parser = argparse.ArgumentParser(description="Run one bench run with the middle model at each given control lag.")
    parser.add_argument("--level", required=True, help="configuration whose design description gives files and period")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--lags", required=True, help="comma-separated control lags of the middle model, in clk cycles")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILES --top TOP and plusargs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""), help="flow folder that holds the kit's cell models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = os.getcwd()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        design = json.loads(read(os.path.join("designs", f"{arguments.level}.json")))
        config = tomllib.loads(read(os.path.join("signoff", f"{arguments.level}.toml")))
        period = design["clocks"][0]["period_ns"]
        lag_max = int(8.0 * RING_PERIOD_NS / period) - 1
        lags = [int(lag) for lag in arguments.lags.split(",")]
        say(f"{arguments.level}: '{arguments.run}' at {period} ns, the specification's bound is {lag_max} cycles")

        # List the design, the macro models and the bench copy
        bench = write_bench(root, arguments.out)
        models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
        sources = design["files"] + models + [path for path in design["bench"]["files"] if path != BENCH]
        for path in sources:
            read(path)
        # The kit cells that the RTL instantiates come from the kit's models
        paths = [os.path.join(root, path) for path in sources] + [bench]
        kit = scan_shift.kit_models(arguments.flow_home)
        cells = os.path.join(arguments.out, "cells.v")
        scan_shift.write_wrappers(paths, kit, cells)
        files = os.path.join(arguments.out, "files.f")
        with open(files, "w") as listing:
            listing.write("\n".join(kit + [cells] + paths) + "\n")

        # Run every lag, a few side by side
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {lag: pool.submit(run, arguments.simulator, files, design["bench"]["top"],
                                     f"{arguments.run} +period_ns={period} +middle_lag={lag}",
                                     os.path.join(arguments.out, f"lag{lag}.log")) for lag in lags}
            for lag in lags:
                results[lag] = jobs[lag].result()
                passed, failure = results[lag]
                say(f"middle lag {lag}: {'BENCH PASS' if passed else failure}")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    matching = [lag for lag in lags if results[lag][0] and 1 <= lag <= lag_max]
    if not matching:
        say(f"FAIL no middle lag within 1 to {lag_max} cycles lets the design and the models agree")
        return 1
    say(f"PASS design and models agree with the middle model at lags {','.join(map(str, matching))} "
        f"of {len(lags)} tried, within the bound of {lag_max} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
