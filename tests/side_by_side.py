#!/usr/bin/env python3
"""Two versions of a level side by side on its benches"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import design_description  # noqa: E402
import scan_shift  # noqa: E402

LABEL = "side_by_side"
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
SUMMARY = re.compile(r"^side_by_side: (\S+) (\d+) samples of (\d+) outputs, (\d+) differ$")
DIFFER = re.compile(r"^side_by_side: \S+ output \w+ differs")


class CheckError(Exception):
    pass


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    with open(path) as source:
        return source.read()


# Design description and bench list of a level
# Each bench takes the design's defines and its own, as in sign-off.

def level_benches(root, level, path=None):
    design = design_description.read(root, level, path)
    configuration = os.path.join(root, "signoff", f"{level}.toml")
    config = tomllib.loads(read(configuration))
    period = design["clocks"][0]["period_ns"]
    macros = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    bench = design["bench"]
    inc = design.get("inc", [])
    benches = [(bench["top"], bench["files"], bench["plusargs"], inc + bench.get("inc", []),
                design_description.bench_defines(design))]
    for extra in config.get("extra_bench", []):
        defines = design_description.merged(design, extra.get("defines"), f"{configuration} bench {extra['top']}")
        benches.append((extra["top"], extra["files"], extra["plusargs"], inc + extra.get("inc", []), defines))
    clocks = [clock["port"] for clock in design["clocks"]]
    return design["top"], design["files"], clocks, period, macros, benches


# Rename every module of the level with a prefix

def module_names(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return names


def renamed(text, names, prefix):
    pattern = "|".join(sorted(names, key=len, reverse=True))
    text = re.sub(rf"^(\s*module\s+)({pattern})\b", rf"\1{prefix}\2", text, flags=re.M)
    return re.sub(rf"^(\s*)({pattern})(?=\s*(#|[A-Za-z_]\w*\s*\())", rf"\1{prefix}\2", text, flags=re.M)


# Ports and parameters of the level's top

def top_header(text, level):
    match = re.search(rf"^module\s+{level}\s*(#\s*\((.*?)\))?\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"no ANSI header of module {level}")
    parameters = re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=", match.group(2) or "")
    ports = []
    for line in match.group(3).splitlines():
        port = PORT.match(line)
        if port:
            ports.append((port.group(1), port.group(2) or "", port.group(3)))
        elif line.strip() and not line.strip().startswith("//"):
            raise CheckError(f"cannot read the port line '{line.strip()}' of {level}")
    return match.group(1) or "", parameters, match.group(3), ports


def write_wrapper(path, level, header, clocks):
    parameter_text, parameters, port_text, ports = header
    outputs = [(width, name) for kind, width, name in ports if kind == "output"]
    if not outputs:
        raise CheckError(f"{level} has no output")
    passed = ", ".join(f".{name}({name})" for name in parameters)
    passed = f" #({passed})" if passed else ""
    lines = [f"// {level}, reference and changed side by side", "", "`timescale 1ns/1ps", "",
             f"module {level} {parameter_text}(", port_text.strip("\n").rstrip(), ");", ""]
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}changed_{name};")
    lines.append("")
    for prefix, instance in (("reference_", "u_reference"), ("changed_", "u_changed")):
        connections = []
        for kind, _, name in ports:
            target = f"changed_{name}" if prefix == "changed_" and kind == "output" else name
            connections.append(f"    .{name} ({target})")
        lines += [f"  {prefix}{level}{passed} {instance} (", ",\n".join(connections), "  );", ""]
    lines += ["  longint samples = 0;", "  longint differing = 0;", "  string where;", "",
              "  initial where = $sformatf(\"%m\");", "",
              "  // Compare every output before each clock edge", "  task automatic compare();",
              "    bit same = 1'b1;", "    samples++;"]
    for _, name in outputs:
        lines += [f"    if ({name} !== changed_{name}) begin",
                  "      same = 1'b0;",
                  f"      if (differing < 10) $display(\"side_by_side: %s output {name} differs at %.3f ns: %h, changed %h\", "
                  f"where, $realtime, {name}, changed_{name});",
                  "    end"]
    lines += ["    if (!same) differing++;", "  endtask", ""]
    for clock in clocks:
        lines += [f"  always @(posedge {clock} or negedge {clock}) begin", "    compare();", "  end", ""]
    lines += [f"  final $display(\"side_by_side: %m %0d samples of {len(outputs)} outputs, %0d differ\", samples, differing);",
              "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Simulate one run and read its verdicts

def run_bench(simulator, files, top, plusargs, log):
    command = shlex.split(simulator) + ["-f", files, "--top", top] + shlex.split(plusargs)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{top} {plusargs}: timed out after 600 s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    with open(log, "w") as out:
        out.write(result.stdout)
    lines = result.stdout.splitlines()
    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]
    differences = [line for line in lines if DIFFER.match(line)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return result.returncode, summaries, differences, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level as designs/ names it, whose top module runs side by side")
    parser.add_argument("--design", help="design description to read in place of designs/LEVEL.json")
    parser.add_argument("--changed", required=True, help="tree whose rtl/ files replace the reference's; missing files are the reference's")
    parser.add_argument("--reference", default=".", help="project root of the reference")
    parser.add_argument("--out", required=True, help="folder for the generated files and logs")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILES --top TOP and plusargs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""), help="flow folder that holds the kit's cell models")
    parser.add_argument("--run", action="append", default=[], help="only runs whose plusargs contain this text")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.reference)
    changed_root = os.path.abspath(arguments.changed)
    if not os.path.isdir(changed_root):
        say(f"FAIL: no tree {changed_root}")
        return 1
    out = os.path.abspath(arguments.out)
    try:
        top, files, clocks, period, macros, benches = level_benches(root, arguments.level, arguments.design)
        os.makedirs(out, exist_ok=True)

        # Rename both versions of the level's modules
        reference = {path: read(os.path.join(root, path)) for path in files}
        changed = {}
        for path in files:
            own = os.path.join(changed_root, path)
            changed[path] = read(own if os.path.isfile(own) else os.path.join(root, path))
        names = module_names(reference.values())
        if top not in names:
            raise CheckError(f"no module {top} in the level's files")
        if module_names(changed.values()) != names:
            raise CheckError("the changed files define other modules than the reference's")
        edited = [path for path in files if changed[path] != reference[path]]
        if not edited:
            raise CheckError(f"{changed_root} changes none of the level's {len(files)} files")
        say(f"{len(edited)} of {len(files)} files changed: {', '.join(edited)}")
        generated = []
        for prefix, texts in (("reference_", reference), ("changed_", changed)):
            folder = os.path.join(out, prefix.rstrip("_"))
            os.makedirs(folder, exist_ok=True)
            for path, text in texts.items():
                target = os.path.join(folder, os.path.basename(path))
                with open(target, "w") as copy:
                    copy.write(renamed(text, names, prefix))
                generated.append(target)

        # Keep the reference's own modules for the benches above the level
        top_file = next(path for path in files if re.search(rf"^\s*module\s+{top}\b", reference[path], re.M))
        plain = [os.path.join(root, path) for path in files if path != top_file]
        wrapper = os.path.join(out, f"{top}_side_by_side.sv")
        write_wrapper(wrapper, top, top_header(reference[top_file], top), clocks)
        say(f"wrapper {wrapper} compares every output at both edges of {', '.join(clocks)}")

        # Simulate every run of every bench
        failures = []
        total = 0
        for bench_top, bench_files, plusargs_list, inc, defines in benches:
            if defines:
                say(f"{bench_top} defines: {design_description.summary(defines)}")
            folder = os.path.join(out, bench_top)
            os.makedirs(folder, exist_ok=True)
            bench_paths = [os.path.join(root, path) for path in bench_files]
            for path in bench_paths:
                read(path)
            sources = generated + plain + [wrapper] + bench_paths
            cells = os.path.join(folder, "cells.v")
            kit = scan_shift.kit_models(arguments.flow_home)
            scan_shift.write_wrappers(sources, kit, cells)
            options = design_description.options(root, inc, defines)
            listed = options + kit + [cells] + [os.path.join(root, model) for model in macros] + sources
            with open(os.path.join(folder, "files.f"), "w") as listing:
                listing.write("\n".join(listed) + "\n")
            for plusargs in plusargs_list:
                if arguments.run and not any(text in plusargs for text in arguments.run):
                    continue
                total += 1
                name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip())
                log = os.path.join(folder, f"{name}.log")
                code, summaries, differences, verdicts = run_bench(
                    arguments.simulator, os.path.join(folder, "files.f"), bench_top, f"{plusargs} +period_ns={period}", log)
                samples = sum(int(match.group(2)) for match in summaries)
                differing = sum(int(match.group(4)) for match in summaries)
                bench = verdicts[-1] if verdicts else "no verdict"
                failed = any(line.startswith("BENCH FAIL") for line in verdicts)
                if code != 0 or not summaries or samples == 0 or failed or bench != "BENCH PASS":
                    failures.append(f"{bench_top} {plusargs}")
                    say(f"FAIL {bench_top} {plusargs}: exit {code}, {len(summaries)} comparisons, bench says '{bench}', log {log}")
                elif differing:
                    failures.append(f"{bench_top} {plusargs}")
                    say(f"FAIL {bench_top} {plusargs}: {differing} of {samples} samples differ in {len(summaries)} instances")
                    for line in differences[:3]:
                        say(f"  {line[len(LABEL) + 2:]}")
                else:
                    say(f"{bench_top} {plusargs}: {samples} samples in {len(summaries)} instances, none differs")
        if total == 0:
            raise CheckError("no run was selected")
        if failures:
            say(f"FAIL: {len(failures)} of {total} runs differ or could not be judged")
            return 1
        say(f"all {total} runs give the same outputs on both versions")
    except (CheckError, scan_shift.CheckError, design_description.DescriptionError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
