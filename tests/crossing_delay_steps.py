#!/usr/bin/env python3
"""Late request stepped one clk cycle at a time"""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_bench import numbers  # noqa: E402
from side_by_side import CheckError  # noqa: E402

LABEL = "crossing_delay_steps"
CROSSING_NS = 80.0
CASE = "tests/cases/crossing_late"
MESSAGES = [
    ("later than the 8 ring_clk periods", "late"),
    ("the main domain kept control word", "kept"),
    ("the ring copy never held", "never held"),
]

# Prints of serves and takes for --takes
# They go only into the changed copy, because the design itself must hold no system task.
PRINTS = """
  always @(ring_word) $display("CROSSING serve at %0.3f ns, word %08h", $realtime, ring_word);
  always @(posedge clk) if (take && control_rst_n) $display("CROSSING take at %0.3f ns, word %08h", $realtime, held_word);
  always @(negedge control_rst_n) $display("CROSSING main reset at %0.3f ns, word %08h", $realtime, RESET_WORD);

endmodule
"""
EVENT = re.compile(r"^CROSSING (serve|take|main reset) at ([0-9.]+) ns, word ([0-9a-fx]+)$")


def say(text):
    print(f"{LABEL}: {text}", flush=True)


# Write the late request case with its register length set to the delay
def delayed_script(delay):
    text = open(os.path.join(CASE, "mutant.sed")).read()
    values = {"120": delay, "119": delay - 1, "118": delay - 2}
    return re.sub(r"\b(120|119|118)\b", lambda match: str(values[match.group(1)]), text)


# Name the first failure of one run by the judge's message
def verdict(log):
    verdicts = [line.strip() for line in open(log) if line.startswith("BENCH ")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if not verdicts:
        return "other", "no verdict"
    if not failures:
        return ("pass", "") if verdicts[-1] == "BENCH PASS" else ("other", verdicts[-1])
    for text, name in MESSAGES:
        if text in failures[0]:
            return name, failures[0]
    return "other", failures[0]


# Add prints of every serve and take to a changed crossing, in ns
def with_prints(text):
    head, _, _ = text.rpartition("endmodule")
    return "`timescale 1ns/1ps\n" + head.rstrip() + "\n" + PRINTS


# Find when each word that is still the newest at its deadline came into use, and the latest of them
def latest_take(log):
    serves, loads, resets = [], [], []
    for line in open(log):
        match = EVENT.match(line.strip())
        if not match:
            continue
        kind, time, word = match.group(1), float(match.group(2)), match.group(3)
        if kind == "serve":
            serves.append((time, word))
        else:
            loads.append((time, word))
        if kind == "main reset":
            resets.append(time)
    latest = None
    for index, (served, word) in enumerate(serves):
        deadline = served + CROSSING_NS
        if index + 1 < len(serves) and serves[index + 1][0] <= deadline:
            continue
        if any(served <= reset <= deadline for reset in resets):
            continue
        before = [value for time, value in loads if time <= served]
        if before and before[-1] == word:
            continue
        taken = next((time for time, value in loads if time > served and value == word), None)
        if taken is None:
            continue
        if latest is None or taken - served > latest[2] - latest[0]:
            latest = (served, word, taken)
    return latest


def against(lag, period_ns):
    past = lag - CROSSING_NS
    return f"{abs(past):.1f} ns ({abs(past) / period_ns:.1f} cycles) {'past' if past > 0 else 'inside'} the bound"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="cursa_eq", help="top level as designs/ names it, swept with its defines")
    parser.add_argument("--delays", required=True, help="delays in clk cycles: single values and FIRST:LAST ranges")
    parser.add_argument("--periods", default="0.833,0.889")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--run", action="append", default=[], help="only runs whose plusargs contain this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--takes", action="store_true", help="print every take and the latest one against its deadline")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    source = open("rtl/control_crossing.sv").read()

    rows = []
    try:
        steps = numbers(arguments.delays)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    for delay in steps:
        if delay < 3:
            say(f"FAIL a delay of {delay} cannot be written as this case")
            return 1

        # Build the changed tree
        tree = os.path.join(out, f"delay_{delay}")
        os.makedirs(os.path.join(tree, "rtl"), exist_ok=True)
        script = os.path.join(tree, "mutant.sed")
        with open(script, "w") as handle:
            handle.write(delayed_script(delay))
        changed = subprocess.run(["sed", "-f", script, "rtl/control_crossing.sv"], check=True,
                                 stdout=subprocess.PIPE, text=True).stdout
        if changed == source or f"[{delay - 1}:0]" not in changed:
            say(f"FAIL the script of delay {delay} does not change the crossing as intended")
            return 1
        with open(os.path.join(tree, "rtl", "control_crossing.sv"), "w") as handle:
            handle.write(with_prints(changed) if arguments.takes else changed)

        # Run the twelve runs at both periods
        sweep = os.path.join(tree, "sweep")
        code = subprocess.run([sys.executable, "tests/period_sweep.py", "--level", arguments.level,
                               "--simulator", arguments.simulator, "--jobs", str(arguments.jobs),
                               "--periods", arguments.periods, "--changed", tree, "--out", sweep]
                              + [word for text in arguments.run for word in ("--run", text)],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(tree, "sweep.log"), "w") as handle:
            handle.write(code.stdout)
        logs = sorted(glob.glob(os.path.join(sweep, "*ps.*.log")))
        if not logs or len(logs) % len(arguments.periods.split(",")):
            say(f"FAIL delay {delay}: {len(logs)} run logs, see {tree}/sweep.log")
            return 1

        # Record each run that fails
        for log in logs:
            name = os.path.basename(log)[:-4]
            period, run = name.split(".", 1)
            kind, line = verdict(log)
            period_ns = int(period[:-2]) / 1000
            if arguments.takes:
                latest = latest_take(log)
                if latest is None:
                    kind = f"{kind}, no word taken after its serve"
                else:
                    served, word, taken = latest
                    kind = f"{kind}, latest word {word} in use {taken - served:.1f} ns after its serve at {served:.1f} ns, " \
                           f"{against(taken - served, period_ns)}"
            if kind != "pass" or arguments.takes:
                rows.append(f"{delay}\t{period_ns:.3f}\t{run}\t{kind}\t{line}")
        failed = {os.path.basename(log).split(".")[0] for log in logs if verdict(log)[0] != "pass"}
        say(f"delay {delay}: " + (", ".join(f"fails at {int(p[:-2]) / 1000:.3f} ns" for p in sorted(failed))
                                  if failed else "every run passes at every period"))
        if arguments.takes:
            for period in sorted({os.path.basename(log).split(".")[0] for log in logs}):
                period_ns = int(period[:-2]) / 1000
                past = [latest_take(log) for log in logs if os.path.basename(log).startswith(period + ".")]
                worst = max(taken - served for served, _, taken in filter(None, past))
                say(f"delay {delay} at {period_ns:.3f} ns: the latest word came into use {worst:.1f} ns after its serve, "
                    f"{against(worst, period_ns)}")
        with open(os.path.join(out, "steps.tsv"), "w") as handle:
            handle.write("\n".join(rows) + ("\n" if rows else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
