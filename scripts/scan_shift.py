#!/usr/bin/env python3
"""Scan chains of a netlist, and cell wrappers for the simulator."""

import argparse
import glob
import os
import re
import sys

import design_description

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_*_RVT_*.v", "empty.v"]
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b")
SCAN_FLOP = re.compile(r"^SDF[HL]x[0-9]+_ASAP7_75t_")
PASSING = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_")
INVERTING = re.compile(r"^(CK)?INV[A-Za-z0-9]*_ASAP7_75t_")
BENCH_PORTS = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]


class CheckError(Exception):
    pass


LABEL = "scan_shift"


def say(text):
    print(f"{LABEL}: {text}", flush=True)


# Kit models and wrappers

def kit_models(flow_home):
    files = []
    for pattern in KIT_FILES:
        files += sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, pattern)))
    if not files:
        raise CheckError(f"no cell models in {os.path.join(flow_home, KIT_MODELS)}")
    return files


def model_headers(files):
    """Map each _R cell to its ordered ports and their directions."""
    headers = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            order = [port.strip() for port in ports.split(",")] if ports else []
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            missing = [port for port in order if port not in directions]
            if missing:
                raise CheckError(f"{os.path.basename(path)}: {name} declares no direction for {missing}")
            headers[name] = [(port, directions[port]) for port in order]
    return headers


def write_wrappers(sources, models, path):
    """Write a module for every _L or _SL cell that the sources name.

    Each wrapper takes the ports of the RVT model of the same cell and
    instantiates it, because the kit's models exist for RVT alone and the
    three flavors share their function and pins.
    """
    headers = model_headers(models)
    wanted = set()
    for source in sources:
        wanted.update(CELL_NAME.findall(open(source).read()))
    lines = ["// Cell wrappers onto the kit's RVT models", "", "`timescale 1ns/10ps", ""]
    for base, flavor in sorted(wanted):
        model = f"{base}_R"
        if model not in headers:
            raise CheckError(f"no kit model {model} for {base}_{flavor}")
        ports = headers[model]
        name = f"{base}_{flavor}"
        if not ports:
            lines += [f"module {name};", "endmodule", ""]
            continue
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {model} model ({connections});", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return len(wanted)


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def statements(token_list):
    statement = []
    for token in token_list:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement + [";"]
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_expression(items, module):
    """Expand a connection into single-bit net names, most significant first."""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise CheckError(f"{module.name}: unparsed concatenation {' '.join(items)}")
        parts, depth, current = [], 0, []
        for item in items[1:-1]:
            if item in "{(" and len(item) == 1:
                depth += 1
            if item in "})" and len(item) == 1:
                depth -= 1
            if item == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(item)
        parts.append(current)
        bits = []
        for part in parts:
            bits += parse_expression(part, module)
        return bits
    if re.match(r"^[0-9]+'", items[0]) and len(items) == 1:
        width = int(items[0].split("'")[0])
        return [f"const:{items[0]}"] * width
    if len(items) == 1:
        return module.bits(items[0])
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return [f"{items[0]}[{items[2]}]"]
    if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
        high, low = int(items[2]), int(items[4])
        step = -1 if high >= low else 1
        return [f"{items[0]}[{index}]" for index in range(high, low + step, step)]
    raise CheckError(f"{module.name}: unparsed connection {' '.join(items)}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(tokens(open(path).read())):
            if not statement:
                continue
            if statement[0] == "module":
                module = Module(statement[1])
                module.ports = [item for item in statement[2:] if item not in "(),"]
                modules[module.name] = module
                continue
            if module is None:
                raise CheckError(f"{path}: text outside a module: {' '.join(statement[:6])}")
            if statement[-1] == ";":
                raise CheckError(f"{path}: statement without a semicolon: {' '.join(statement[:8])}")
            if statement[0] == "endmodule":
                module = None
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [item for item in rest if item != ","]:
                    if head != "wire":
                        module.directions[name] = head
                    if width:
                        module.widths[name] = width
                continue
            if head == "assign":
                if "=" not in statement:
                    raise CheckError(f"{path}: unparsed assign {' '.join(statement)}")
                at = statement.index("=")
                left = parse_expression(statement[1:at], module)
                right = parse_expression(statement[at + 1:], module)
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths {' '.join(statement)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            if len(statement) >= 3 and statement[2] == "(" and statement[-1] == ")":
                cell, name = statement[0], statement[1]
                pins = {}
                body = statement[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != "." or body[index + 2] != "(":
                        raise CheckError(f"{path}: unparsed pin list of {name}")
                    pin = body[index + 1]
                    depth, end = 0, index + 2
                    while True:
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = body[index + 3:end]
                    index = end + 1
                module.instances[name] = (cell, pins)
                continue
            raise CheckError(f"{path}: unparsed statement {' '.join(statement[:8])}")
        if module is not None:
            raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


# Chain tracer

class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.flops = {}

    def connections(self, module):
        """Bit-level pins of each instance and the loads of each net."""
        if module.name in self.loads:
            return self.loads[module.name]

        def resolve(net):
            seen = set()
            while net in module.aliases and net not in seen:
                seen.add(net)
                net = module.aliases[net]
            return net

        loads = {}
        pins_of = {}
        for name, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            bit_pins = {}
            for pin, items in pins.items():
                nets = parse_expression(items, module)
                if child is not None:
                    targets = child.bits(pin)
                    if len(targets) != len(nets):
                        raise CheckError(f"{module.name}/{name}: {len(nets)} nets on {len(targets)} bits of {pin}")
                else:
                    targets = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - bit}]" for bit in range(len(nets))]
                for target, net in zip(targets, nets):
                    bit_pins[target] = resolve(net)
            pins_of[name] = bit_pins
            for pin, net in bit_pins.items():
                loads.setdefault(net, []).append((name, pin))
        outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    outputs[resolve(bit)] = outputs.get(resolve(bit), []) + [bit]
        self.loads[module.name] = (loads, pins_of, outputs, resolve)
        return self.loads[module.name]

    def flop_count(self, name):
        if name in self.flops:
            return self.flops[name]
        module = self.modules[name]
        count = 0
        for instance, (cell, pins) in module.instances.items():
            if SCAN_FLOP.match(cell):
                # Free spare flops are tied off and stay out of the chains,
                # and those that a change in metal only clocked join them
                clock = "".join(pins.get("CLK", []))
                if instance.startswith("spare_") and re.match(r"^spare_c\d+_low\d+$", clock):
                    continue
                count += 1
            elif cell in self.modules:
                count += self.flop_count(cell)
        self.flops[name] = count
        return count

    def step(self, module, net, where):
        """Follow a net to the next scan input or scan output.

        Buffers and inverters on the way are passed, and the number of
        inverters is kept. A net that reaches two or none of these is a
        broken chain.
        """
        loads, pins_of, outputs, _ = self.connections(module)
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in outputs.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions))
            for instance, pin in loads.get(current, []):
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversions))
                elif pin == "A" and (PASSING.match(cell) or INVERTING.match(cell)):
                    output = pins_of[instance].get("Y")
                    if output is not None:
                        queue.append((output, inversions + (1 if INVERTING.match(cell) else 0)))
        if len(found) != 1:
            kinds = ", ".join(f"{kind} {what}" for kind, what, _ in found) or "nothing"
            raise CheckError(f"chain breaks in {module.name} at net {net} after {where}: it reaches {kinds}")
        return found[0]

    def trace(self, module_name, port, path=""):
        """Length, inversions and the scan output of the chain from a scan input."""
        module = self.modules[module_name]
        _, pins_of, _, resolve = self.connections(module)
        net = resolve(port)
        length = 0
        inversions = 0
        members = set()
        where = port
        while True:
            kind, what, passed = self.step(module, net, where)
            inversions += passed
            if kind == "port":
                return length, inversions, what
            if kind == "flop":
                if what in members:
                    raise CheckError(f"chain from {path}{port} loops at {what}")
                members.add(what)
                length += 1
                inversions += 1
                net = pins_of[what].get("QN")
                if net is None:
                    raise CheckError(f"scan flop {path}{what} has no QN net")
                where = what
                continue
            instance, pin = what
            child = module.instances[instance][0]
            inner_length, inner_inversions, inner_out = self.trace(child, pin, f"{path}{instance}/")
            length += inner_length
            inversions += inner_inversions
            net = pins_of[instance].get(inner_out)
            if net is None:
                raise CheckError(f"{path}{instance}/{inner_out} is not connected")
            where = f"{instance}/{inner_out}"


def chains(design, top):
    module = design.modules[top]
    inputs = [bit for port in module.ports if port.startswith("scan_in") for bit in module.bits(port)]
    found = []
    for bit in sorted(inputs, key=lambda name: int(re.search(r"\[([0-9]+)\]", name).group(1)) if "[" in name else 0):
        index = int(re.search(r"\[([0-9]+)\]", bit).group(1)) if "[" in bit else 0
        length, inversions, out = design.trace(top, bit)
        expected = f"scan_out[{index}]" if "[" in bit else "scan_out"
        if out != expected:
            raise CheckError(f"chain from {bit} ends at {out}, not {expected}")
        found.append((index, length, inversions % 2))
        say(f"chain {index}: {bit} to {out}, {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    return found


def write_bench_files(design, top, found, out_dir):
    module = design.modules[top]
    count = len(found)
    with open(os.path.join(out_dir, "chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in found) + "};\n")
        out.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(parity) for _, _, parity in found) + "};\n")
    lines = ["// Level under scan test", "", "`timescale 1ns/1ps", "",
             "module scan_shift_dut #(parameter int CHAINS = 1) ("]
    lines += [f"  input  logic {name}," for name in BENCH_PORTS]
    lines += ["  input  logic [CHAINS-1:0] scan_in,", "  output logic [CHAINS-1:0] scan_out", ");", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in BENCH_PORTS or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('x)")
        else:
            connections.append(f"    .{port}()")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", "", "endmodule", ""]
    with open(os.path.join(out_dir, "dut.sv"), "w") as out:
        out.write("\n".join(lines))


def main():
    global LABEL
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="top module of the level; without it only the cell wrappers are written")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--label", default=LABEL, help="name that begins every line printed")
    parser.add_argument("--model", dest="models", action="append", default=[], help="model of a macro, once for each file")
    parser.add_argument("--bench", action="append", default=[], help="testbench file, read last, once for each file")
    parser.add_argument("--lengths", help="flops of each chain as the specification gives them, comma-separated")
    parser.add_argument("--design", help="design description whose RTL files and defines follow the files given")
    parser.add_argument("files", nargs="*", help="netlists, or RTL for the wrappers alone")
    arguments = parser.parse_args()
    LABEL = arguments.label
    try:
        # Take the RTL and its defines from a design description
        files = list(arguments.files)
        options = []
        if arguments.design:
            description = design_description.read(".", None, arguments.design)
            defines = design_description.design_defines(description)
            files += description["files"]
            options = design_description.options(".", description.get("inc", []), defines)
            if defines:
                say(f"defines of {arguments.design}: {design_description.summary(defines)}")
        if not files:
            raise CheckError("no netlist or RTL file given")

        for path in files + arguments.models + arguments.bench:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.out, exist_ok=True)
        models = kit_models(arguments.flow_home)
        wrappers = os.path.join(arguments.out, "cells.v")
        count = write_wrappers(files, models, wrappers)
        say(f"{count} cells mapped onto the kit's RVT models in {wrappers}")
        generated = []
        if arguments.top:
            generated = [os.path.join(arguments.out, "dut.sv")]
        listed = models + [wrappers] + arguments.models + files + generated + arguments.bench
        with open(os.path.join(arguments.out, "files.f"), "w") as out:
            out.write("\n".join([f"+incdir+{os.path.abspath(arguments.out)}"] + options) + "\n")
            out.write("\n".join(os.path.abspath(path) for path in listed) + "\n")
        if not arguments.top:
            return 0
        design = Design(read_netlists(files))
        if arguments.top not in design.modules:
            raise CheckError(f"no module {arguments.top} in the netlists")
        found = chains(design, arguments.top)
        if not found:
            raise CheckError(f"{arguments.top} has no scan_in port")
        flops = design.flop_count(arguments.top)
        on_chains = sum(length for _, length, _ in found)
        if flops != on_chains:
            raise CheckError(f"{on_chains} of {flops} scan flops are on a chain")
        say(f"{len(found)} chains hold all {flops} scan flops")
        if arguments.lengths:
            expected = [int(item) for item in arguments.lengths.split(",")]
            lengths = [length for _, length, _ in found]
            if lengths != expected:
                raise CheckError(f"chain lengths {lengths} differ from the specification's {expected}")
            say(f"chain lengths as the specification gives them: {', '.join(str(item) for item in lengths)}")
        write_bench_files(design, arguments.top, found, arguments.out)
    except (CheckError, design_description.DescriptionError) as error:
        print(f"{LABEL}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
