"""Patch of a change in metal only"""

import argparse
import fnmatch
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys

LABEL = "eco_patch"
WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Spare kinds and their masters' pins, as the spare cells are placed
SPARE_PINS = {
    "inv": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "and2": (["A", "B"], "Y"),
    "or2": (["A", "B"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "xnor2": (["A", "B"], "Y"),
    "ao22": (["A1", "A2", "B1", "B2"], "Y"),
    "buf2": (["A"], "Y"),
    "buf4": (["A"], "Y"),
    "oa22": (["A1", "A2", "B1", "B2"], "Y"),
}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+?)$")
DUALS = {"and2": "nor2", "nor2": "and2", "or2": "nand2", "nand2": "or2"}
SYMMETRIC = {"nand2", "nor2", "and2", "or2", "xor2", "xnor2"}

# Kinds that serve for another, and how their pins take the inputs (a, b).
# Tied: AO22 (a, b, -, -) and OA22 (a, -, b, -) as AND2, each pin marked -
# left on its tie. Paired: AO22 (a, a, b, b) as OR2. Doubled: NAND2 or NOR2
# (a, a) as INV. Interleaved: OA22 (a, b, a, b) as OR2. The nets of paired
# and interleaved pins must pass each other inside the cell, which the
# router could not always do in a crowded cluster, so interleaved comes last.
STAND_INS = {"and2": ["ao22", "oa22"], "or2": ["ao22", "oa22"], "inv": ["nand2", "nor2"], "buf4": ["buf2"]}
WIRING = {("and2", "ao22"): ["A1", "A2"], ("and2", "oa22"): ["A1", "B1"], ("or2", "ao22"): "paired",
          ("or2", "oa22"): "interleaved"}
INTERLEAVED_PENALTY = 10.0

# AND2 and OR2 share AO22 and OA22, which count as one supply
SHARED_BY = {"and2", "or2", "ao22", "oa22"}

# Longest net (half perimeter, um) that the patch leaves without a buffer
BUFFER_LENGTH = 75.0

# A stand-in is taken over its own kind when it stands this much nearer (um)
STAND_IN_PENALTY = 3.0


class EcoError(Exception):
    pass


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions, output functions and flop states
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with opener(path) as source:
            for line in source:
                found = group.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": None, "gate": False})
                    elif cell is not None and kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                        cell["pins"].setdefault(name, None)
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["state"] = [v.strip() for v in name.split(",")] + [None]
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if line.strip().startswith("}"):
                    if stack:
                        done = stack.pop()
                        if done[0] == "cell":
                            cell = None
                    continue
                found = attribute.match(line)
                if not found or cell is None or not stack:
                    continue
                key, value = found.group(1), found.group(2).strip()
                kind, name = stack[-1]
                if kind in ("pin", "bus"):
                    if key == "direction":
                        cell["pins"][name] = value
                    elif key == "function":
                        cell["functions"][name] = value
                    elif key == "clock_gate_out_pin" or key == "clock_gate_clock_pin":
                        cell["gate"] = True
                elif kind in ("ff", "latch") and key == "next_state":
                    cell["state"][2] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
    if not cells:
        raise EcoError("no cell in the Liberty files")
    return cells


# Boolean functions of Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def product():
        items = [xor_term()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            items.append(xor_term())
        return items[0] if len(items) == 1 else ("and", items)

    def expression():
        items = [product()]
        while peek() in ("+", "|"):
            take()
            items.append(product())
        return items[0] if len(items) == 1 else ("or", items)

    node = expression()
    if peek() is not None:
        raise EcoError(f"cannot read function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    if kind == "and":
        result = MASK
        for item in node[1]:
            result &= evaluate(item, values)
        return result
    if kind == "or":
        result = 0
        for item in node[1]:
            result |= evaluate(item, values)
        return result
    if kind == "xor":
        return evaluate(node[1][0], values) ^ evaluate(node[1][1], values)
    raise EcoError(f"unknown node {kind}")


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with opener(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    return TOKEN.findall(text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"const{(value >> bit) & 1}" for bit in reversed(range(int(size)))]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        tokens = tokens_of(path)
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index] == "module" and unescape(tokens[index + 1]) == top:
                found = True
                index = self.read_module(tokens, index + 2)
                break
            index += 1
        if not found:
            raise EcoError(f"no module {top} in {path}")

    def read_module(self, tokens, index):
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index = self.read_declaration(tokens, index)
            elif word == "assign":
                index = self.read_assign(tokens, index)
            else:
                index = self.read_instance(tokens, index)
        return index

    def read_range(self, tokens, index):
        if tokens[index] != "[":
            return None, index
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        return (high, low), index + 5

    def read_declaration(self, tokens, index):
        kind = tokens[index]
        index += 1
        bounds, index = self.read_range(tokens, index)
        while True:
            name = unescape(tokens[index])
            self.widths[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            index += 1
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ";":
                raise EcoError(f"{self.path}: cannot read the declaration of {name}")
            return index + 1

    def bits_of(self, name, bounds=None):
        width = self.widths.get(name)
        if bounds is None:
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self, tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                more, index = self.read_expression(tokens, index)
                bits += more
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = unescape(token)
        index += 1
        if tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                return self.bits_of(name, (high, low)), index + 5
            return [f"{name}[{high}]"], index + 3
        return self.bits_of(name), index

    def read_assign(self, tokens, index):
        left, index = self.read_expression(tokens, index + 1)
        if tokens[index] != "=":
            raise EcoError(f"{self.path}: cannot read an assign")
        right, index = self.read_expression(tokens, index + 1)
        if len(left) != len(right) or tokens[index] != ";":
            raise EcoError(f"{self.path}: an assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source
        return index + 1

    def read_instance(self, tokens, index):
        cell = unescape(tokens[index])
        name = unescape(tokens[index + 1])
        index += 2
        if tokens[index] != "(":
            raise EcoError(f"{self.path}: cannot read instance {name} of {cell}")
        index += 1
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise EcoError(f"{self.path}: cannot read the pins of {name}")
            pin = unescape(tokens[index + 1])
            index += 3
            if tokens[index] == ")":
                pins[pin] = []
                index += 1
                continue
            bits, index = self.read_expression(tokens, index)
            pins[pin] = bits
            if tokens[index] != ")":
                raise EcoError(f"{self.path}: cannot read pin {pin} of {name}")
            index += 1
        if tokens[index + 1] != ";":
            raise EcoError(f"{self.path}: no semicolon after {name}")
        self.instances[name] = (cell, pins)
        return index + 2

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 100:
                raise EcoError(f"{self.path}: assign loop at {bit}")
        return bit


# Signatures
class Simulation:
    """Random words on every net in functional mode."""

    def __init__(self, netlist, library, constants, seed_words):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.words = seed_words
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.gates = set()
        self.values = {}
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            view = library.get(cell)
            if view is None and not any(pins.values()):
                continue
            if view is None:
                raise EcoError(f"{netlist.path}: no Liberty view of {cell} ({name})")
            if view["state"] and not view["gate"]:
                self.registers[name] = cell
            if view["gate"]:
                self.gates.add(name)
            for pin, bits in pins.items():
                direction = view["pins"].get(pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {cell} has no pin {pin} ({name})")
                for position, bit in enumerate(bits):
                    bit = netlist.resolve(bit)
                    if direction == "output":
                        if bit in self.drivers:
                            raise EcoError(f"{netlist.path}: {bit} has two drivers")
                        self.drivers[bit] = (name, pin, position, len(bits))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))
        for port, direction in netlist.ports.items():
            for bit in netlist.bits_of(port):
                if direction == "input":
                    self.drivers[netlist.resolve(bit)] = ("", bit, 0, 1)
                else:
                    self.loads.setdefault(netlist.resolve(bit), []).append(("", bit, 0))

    def word(self, key):
        if key not in self.words:
            self.words[key] = random.Random(repr(key)).getrandbits(WIDTH)
        return self.words[key]

    def state_words(self, name):
        cell = self.netlist.instances[name][0]
        first, second, next_state = self.library[cell]["state"]
        value = self.word(("register", name))
        if next_state is None:
            raise EcoError(f"{cell} has no next_state")
        # With SE low the state takes D or its complement
        probe = {pin: 0 for pin in self.library[cell]["pins"]}
        probe["D"] = MASK
        result = evaluate(self.function(cell, next_state), probe)
        internal = value if result == MASK else ~value & MASK
        return {first: internal, second: ~internal & MASK}

    def function(self, cell, text):
        key = (cell, text)
        if key not in self.functions:
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def value(self, bit):
        bit = self.netlist.resolve(bit)
        if bit in self.values:
            return self.values[bit]
        if bit.startswith("const"):
            return MASK if bit == "const1" else 0
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin, position, width = driver
            if name == "":
                port = pin.split("[")[0]
                self.values[current] = self.constants[port] if port in self.constants else self.word(("port", pin))
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            view = self.library[cell]
            if name in self.registers:
                states = self.state_words(name)
                self.values[current] = evaluate(self.function(cell, view["functions"][pin]), states)
                stack.pop()
                continue
            if name in self.gates or pin not in view["functions"]:
                self.values[current] = self.word(("pin", name, pin, width - 1 - position))
                stack.pop()
                continue
            inputs = {}
            missing = []
            for other, bits in pins.items():
                if view["pins"].get(other) == "output":
                    continue
                source = self.netlist.resolve(bits[0]) if bits else "const0"
                if source.startswith("const"):
                    inputs[other] = MASK if source == "const1" else 0
                elif source in self.values:
                    inputs[other] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 200000:
                    raise EcoError(f"{self.netlist.path}: a loop through {name}")
                stack.extend(missing)
                continue
            self.values[current] = evaluate(self.function(cell, view["functions"][pin]), inputs)
            stack.pop()
        return self.values[bit]



# Proofs by SAT
class Proof:
    """Cones of both netlists as clauses over the registers, ports and macro pins of both."""

    def __init__(self, solver, directory):
        self.solver = solver
        self.directory = directory
        self.clauses = []
        self.count = 1
        self.clauses.append([1])
        self.leaves = {}
        self.literals = {}
        self.calls = 0

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.fresh()
        return self.leaves[key]

    def gate(self, kind, inputs):
        out = self.fresh()
        if kind == "and":
            for item in inputs:
                self.clauses.append([-out, item])
            self.clauses.append([out] + [-item for item in inputs])
        elif kind == "or":
            for item in inputs:
                self.clauses.append([out, -item])
            self.clauses.append([-out] + list(inputs))
        else:
            first, second = inputs
            self.clauses += [[-out, first, second], [-out, -first, -second],
                             [out, -first, second], [out, first, -second]]
        return out

    def tree(self, node, env):
        kind = node[0]
        if kind == "var":
            return env[node[1]]
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.tree(node[1], env)
        items = [self.tree(item, env) for item in node[1]]
        return self.gate(kind, items)

    def net(self, sim, bit):
        netlist = sim.netlist
        bit = netlist.resolve(bit)
        key = (id(sim), bit)
        if key in self.literals:
            return self.literals[key]
        stack = [bit]
        while stack:
            current = stack[-1]
            mine = (id(sim), current)
            if mine in self.literals:
                stack.pop()
                continue
            if current.startswith("const"):
                self.literals[mine] = 1 if current == "const1" else -1
                stack.pop()
                continue
            driver = sim.drivers.get(current)
            if driver is None:
                self.literals[mine] = -1
                stack.pop()
                continue
            name, pin, position, width = driver
            if name == "":
                port = pin.split("[")[0]
                self.literals[mine] = -1 if port in sim.constants else self.leaf(("port", pin))
                stack.pop()
                continue
            cell, pins = netlist.instances[name]
            view = sim.library[cell]
            if name in sim.registers:
                first, second, _ = view["state"]
                state = self.leaf(("register", name))
                words = sim.state_words(name)
                internal = state if words[first] == sim.word(("register", name)) else -state
                env = {first: internal, second: -internal}
                self.literals[mine] = self.tree(sim.function(cell, view["functions"][pin]), env)
                stack.pop()
                continue
            if name in sim.gates or pin not in view["functions"]:
                self.literals[mine] = self.leaf(("pin", name, pin, width - 1 - position))
                stack.pop()
                continue
            env = {}
            missing = []
            for other, bits in pins.items():
                if view["pins"].get(other) == "output":
                    continue
                source = netlist.resolve(bits[0]) if bits else "const0"
                if (id(sim), source) in self.literals:
                    env[other] = self.literals[(id(sim), source)]
                elif source.startswith("const"):
                    env[other] = 1 if source == "const1" else -1
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            self.literals[mine] = self.tree(sim.function(cell, view["functions"][pin]), env)
            stack.pop()
        return self.literals[key]

    def equal(self, first, second, assume=()):
        """True when the two literals are proved equal, False on a counterexample."""
        if first == second:
            return True
        if first == -second and not assume:
            return False
        return self.unsat([[first, second], [-first, -second]] + [[item] for item in assume])

    def unsat(self, extra):
        self.calls += 1
        path = os.path.join(self.directory, "proof.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {self.count} {len(self.clauses) + len(extra)}\n")
            for clause in self.clauses + extra:
                out.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run([self.solver, "-dimacs", "-T:120", path], capture_output=True, text=True)
        answer = result.stdout.split("\n", 1)[0].strip()
        if answer == "s UNSATISFIABLE":
            return True
        if answer == "s SATISFIABLE":
            return False
        raise EcoError(f"the SAT solver gave no answer ({answer or result.stderr.strip()[:80]})")


# Cell places from the base DEF
def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
    placed = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    inside = False
    pending = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = component.match(line)
            if found:
                pending = (found.group(1).replace("\\", ""), found.group(2))
                line = found.group(3)
            if pending:
                where = placed.search(line)
                if where:
                    places[pending[0]] = (pending[1], int(where.group(1)) / units, int(where.group(2)) / units)
                if ";" in line:
                    pending = None
    if not places:
        raise EcoError(f"no placed component in {path}")
    return places


def penalty_of(kind, master):
    if master == kind:
        return 0.0
    return STAND_IN_PENALTY + (INTERLEAVED_PENALTY if WIRING.get((kind, master)) == "interleaved" else 0.0)


def pins_of(kind, master, inputs):
    """Each pin of the master with its input, or None for a pin that stays on its tie."""
    pins, _ = SPARE_PINS[master]
    copies = len(pins) // len(inputs)
    wiring = WIRING.get((kind, master), "doubled")
    if wiring == "paired":
        signals = [item for item in inputs for _ in range(copies)]
    elif isinstance(wiring, list):
        signals = [inputs[wiring.index(pin)] if pin in wiring else None for pin in pins]
    else:
        signals = list(inputs) * copies
    return list(zip(pins, signals))


def stands_for(kind, master, wired, inputs):
    """Whether a master with its pins wired so gives the kind's function of the inputs."""
    functions = {
        "inv": lambda v: not v[0], "buf2": lambda v: v[0], "buf4": lambda v: v[0],
        "and2": lambda v: v[0] and v[1], "nand2": lambda v: not (v[0] and v[1]),
        "or2": lambda v: v[0] or v[1], "nor2": lambda v: not (v[0] or v[1]),
        "xor2": lambda v: v[0] != v[1], "xnor2": lambda v: v[0] == v[1],
        "ao22": lambda v: (v[0] and v[1]) or (v[2] and v[3]),
        "oa22": lambda v: (v[0] or v[1]) and (v[2] or v[3]),
    }
    for values in range(1 << len(inputs)):
        value_of = {repr(item): bool(values >> position & 1) for position, item in enumerate(inputs)}
        value_of[repr(("const", 0))] = False
        if functions[master]([value_of[repr(item)] for item in wired]) != functions[kind]([value_of[repr(item)] for item in inputs]):
            return False
    return True


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def item_of_node(index):
    return ("node", index)


def net_length(point, index, loads_of):
    """Half perimeter of the box round a gate's output net."""
    points = [point(("node", index))] + [point(item) for item in loads_of[index]]
    points = [item for item in points if item]
    xs = [item[0] for item in points]
    ys = [item[1] for item in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def group_of(register):
    """Registers of one RTL signal share its name up to the bit index."""
    return re.sub(r"\[\d+\](\$\S*)?$", "", register)


def module_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


# Nets of the base that are complements
# Equal words of the random simulation only suggest a complement, so each
# pair is proved by SAT before the patch takes it.
class Complements:
    def __init__(self, candidates, proved):
        self.candidates = candidates
        self.proved = proved
        self.known = {}

    def __contains__(self, bit):
        if bit not in self.known:
            self.known[bit] = next((other for other in self.candidates.get(bit, [])
                                    if self.proved(bit, other)), None)
        return self.known[bit] is not None

    def __getitem__(self, bit):
        if bit not in self:
            raise KeyError(bit)
        return self.known[bit]


# Logic of the patch in spare kinds
class Patch:
    def __init__(self, supply):
        self.nodes = []
        self.keys = {}
        self.supply = dict(supply)
        self.trees = {}

    def node(self, kind, inputs):
        if kind in SYMMETRIC:
            inputs = sorted(inputs, key=repr)
        key = (kind, tuple(inputs))
        if key not in self.keys:
            self.keys[key] = ("node", len(self.nodes))
            self.nodes.append({"kind": kind, "inputs": list(inputs)})
            if kind in ("and2", "or2") and self.supply.get(kind, 0) > 0 or kind not in SHARED_BY:
                self.supply[kind] = self.supply.get(kind, 0) - 1
            else:
                self.supply["shared"] = self.supply.get("shared", 0) - 1
        return self.keys[key]

    def left(self, kind):
        """Spares left of a kind, with its half of those that AND2 and OR2 share."""
        own = self.supply.get(kind, 0) if kind not in ("ao22", "oa22") else 0
        return own + (self.supply.get("shared", 0) / 2 if kind in SHARED_BY else 0)

    def compact(self, results):
        """Drop the gates that no patched next state reaches, such as an inverter that a dual level made needless."""
        order = {}

        def visit(signal):
            if signal[0] != "node" or signal[1] in order:
                return
            for item in self.nodes[signal[1]]["inputs"]:
                visit(item)
            order[signal[1]] = len(order)

        for signal in results.values():
            visit(signal)

        def renamed(signal):
            return ("node", order[signal[1]]) if signal[0] == "node" else signal

        nodes = [None] * len(order)
        for index, position in order.items():
            node = self.nodes[index]
            nodes[position] = dict(node, inputs=[renamed(item) for item in node["inputs"]])
        self.nodes = nodes
        self.keys = {}
        self.trees = {}
        for name in results:
            results[name] = renamed(results[name])

    def free_inverse(self, signal, complements):
        if signal[0] == "const":
            return True
        if signal[0] == "node":
            return self.nodes[signal[1]]["kind"] == "inv"
        return signal[0] == "base" and signal[1] in complements

    def invert(self, signal, complements):
        if signal[0] == "const":
            return ("const", 1 - signal[1])
        if signal[0] == "node" and self.nodes[signal[1]]["kind"] == "inv":
            return self.nodes[signal[1]]["inputs"][0]
        if signal[0] == "base" and signal[1] in complements:
            return ("base", complements[signal[1]])
        return self.node("inv", [signal])

    def build(self, tree, env, negate, complements):
        kind = tree[0]
        if kind == "var":
            signal = env[tree[1]]
            return self.invert(signal, complements) if negate else signal
        if kind == "const":
            return ("const", tree[1] ^ int(negate))
        if kind == "not":
            return self.build(tree[1], env, not negate, complements)
        if kind == "xor":
            first = self.build(tree[1][0], env, False, complements)
            second = self.build(tree[1][1], env, False, complements)
            return self.gate2("xnor2" if negate else "xor2", first, second, complements)
        items = tree[1]
        if kind == "or" and not negate and len(items) == 2 and all(
                item[0] == "and" and len(item[1]) == 2 for item in items):
            inputs = [self.build(leaf, env, False, complements) for item in items for leaf in item[1]]
            if not any(signal[0] == "const" for signal in inputs):
                return self.node("ao22", inputs)
        if kind == "and" and not negate and len(items) == 2 and all(
                item[0] == "or" and len(item[1]) == 2 for item in items):
            inputs = [self.build(leaf, env, False, complements) for item in items for leaf in item[1]]
            if not any(signal[0] == "const" for signal in inputs):
                return self.node("oa22", inputs)
        signals = [self.build(item, env, False, complements) for item in items]
        return self.tree(kind, signals, negate, complements)

    def tree(self, kind, signals, negate, complements):
        """A balanced tree of two-input gates, each level of the kind with most spares left."""
        # Each level is either its own kind or its De Morgan dual on inverted
        # subtrees (AND2 or NOR2, NAND2 or OR2), whichever leaves more spares
        # of its own kind and of its subtrees' kind. A level above a leaf
        # takes the dual only where the leaf's inverse costs no gate.
        simple, inverted = ("and2", "nand2") if kind == "and" else ("or2", "nor2")
        if len(signals) == 1:
            return self.invert(signals[0], complements) if negate else signals[0]
        key = (kind, tuple(signals), negate)
        if key in self.trees:
            return self.trees[key]
        half = (len(signals) + 1) // 2
        own = inverted if negate else simple
        dual = DUALS[own]
        if len(signals) >= 4:
            kept = min(self.left(own), self.left(simple) / 2)
            flipped = min(self.left(dual), self.left(inverted) / 2)
            flip = flipped > kept
        else:
            leaves = [signals[0]] + ([signals[1]] if len(signals) == 2 else [])
            flip = (self.left(dual) > self.left(own)
                    and all(self.free_inverse(item, complements) for item in leaves))
        left = self.tree(kind, signals[:half], flip, complements)
        right = self.tree(kind, signals[half:], flip, complements)
        self.trees[key] = self.gate2(dual if flip else own, left, right, complements)
        return self.trees[key]

    def gate2(self, kind, first, second, complements):
        # Fold constant inputs
        for this, other in ((first, second), (second, first)):
            if this[0] != "const":
                continue
            value = this[1]
            if kind in ("and2", "nand2"):
                result = other if value else ("const", 0)
                return self.invert(result, complements) if kind == "nand2" else result
            if kind in ("or2", "nor2"):
                result = ("const", 1) if value else other
                return self.invert(result, complements) if kind == "nor2" else result
            if kind in ("xor2", "xnor2"):
                flip = value ^ (kind == "xnor2")
                return self.invert(other, complements) if flip else other
        return self.node(kind, [first, second])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the base layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--zero", nargs="*", default=[], help="inputs held at 0 in functional mode")
    parser.add_argument("--exclude", nargs="*", default=[], help="spares that the patch must not use, as names or patterns")
    parser.add_argument("--scan-ports", nargs="*", default=[], help="outputs that only the layout drives")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS")
    parser.add_argument("--periods", nargs="+", required=True, help="clock periods as PORT=NS")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    try:
        say(f"reading {len(arguments.liberty)} Liberty files")
        library = read_liberty(arguments.liberty)
        say(f"reading {arguments.base} and {arguments.new}")
        base = Netlist(arguments.base, arguments.top)
        new = Netlist(arguments.new, arguments.top)
        places = read_places(arguments.layout)
        words = {}
        constants = {port: 0 for port in arguments.zero}
        base_sim = Simulation(base, library, constants, words)
        new_sim = Simulation(new, library, constants, words)
        say(f"base: {len(base.instances)} cells, {len(base_sim.registers)} registers; "
            f"new: {len(new.instances)} cells, {len(new_sim.registers)} registers")

        # Compare registers and endpoints
        removed = sorted(set(base_sim.registers) - set(new_sim.registers) - {n for n in base_sim.registers if n.startswith("spare_")})
        if removed:
            raise EcoError(f"{len(removed)} registers of the base are gone from the new netlist, such as {removed[0]}")
        added = sorted(set(new_sim.registers) - set(base_sim.registers))
        proof = Proof(arguments.solver, os.path.dirname(os.path.abspath(arguments.tcl)))

        # Registers whose cone reaches a new register are proved, the rest compared on the words
        reaches = {}

        def reaches_new(bit):
            bit = new.resolve(bit)
            if bit in reaches:
                return reaches[bit]
            reaches[bit] = False
            driver = new_sim.drivers.get(bit)
            result = False
            if driver and driver[0]:
                if driver[0] in new_sim.registers:
                    result = driver[0] in added
                else:
                    cell, pins = new.instances[driver[0]]
                    result = any(reaches_new(bits[0]) for other, bits in pins.items()
                                 if bits and library[cell]["pins"].get(other) != "output")
            reaches[bit] = result
            return result

        sys.setrecursionlimit(100000)
        changed = []
        proved = 0
        for name in sorted(new_sim.registers):
            if name in added:
                continue
            new_d = new.instances[name][1]["D"][0]
            base_d = base.instances[name][1]["D"][0]
            if new_sim.value(new_d) != base_sim.value(base_d):
                changed.append(name)
            elif reaches_new(new_d):
                proved += 1
                if not proof.equal(proof.net(new_sim, new_d), proof.net(base_sim, base_d)):
                    changed.append(name)
        say(f"{proved} registers whose cone reaches a new register were compared by SAT")
        say(f"{len(added)} new registers, {len(changed)} registers with a new next state")
        for name in added:
            say(f"  new      {name}")
        for name in changed:
            say(f"  changed  {name}")

        # Ports and macro inputs must keep their functions
        for bit, loads in new_sim.loads.items():
            for instance, pin, position in loads:
                if instance == "":
                    if pin.split("[")[0] in arguments.scan_ports:
                        continue
                    if new_sim.value(bit) != base_sim.value(bit):
                        raise EcoError(f"output {pin} changes function: only registers can be patched")
                    continue
                cell = new.instances[instance][0]
                if instance in new_sim.registers or library[cell]["functions"] or library[cell]["gate"]:
                    continue
                base_pins = base.instances.get(instance, (None, {}))[1]
                if pin not in base_pins:
                    raise EcoError(f"{instance}/{pin} is not in the base")
                base_bit = base_pins[pin][position]
                if new_sim.value(bit) != base_sim.value(base_bit):
                    raise EcoError(f"{instance}/{pin} changes function: only registers can be patched")

        # Nets of the base by signature
        clock_nets = set()
        for name in base_sim.registers:
            for pin in ("CLK",):
                clock_nets.update(base.resolve(bit) for bit in base.instances[name][1].get(pin, []))
        by_word = {}
        for bit in list(base_sim.drivers):
            driver = base_sim.drivers[bit]
            if driver[0].startswith("spare_") or bit in clock_nets or driver[0] in base_sim.gates:
                continue
            word = base_sim.value(bit)
            if word in (0, MASK):
                continue
            by_word.setdefault(word, []).append(bit)
        candidates = {}
        for word, bits in by_word.items():
            other = by_word.get(~word & MASK)
            if other:
                for bit in bits:
                    candidates[bit] = other
        complements = Complements(candidates, lambda first, second: proof.equal(
            proof.net(base_sim, first), -proof.net(base_sim, second)))

        def place_of_net(bit):
            driver = base_sim.drivers.get(bit)
            if driver and driver[0] in places:
                return places[driver[0]][1:]
            return None

        # Spares of the base
        spares = {}
        for name, (master, x, y) in places.items():
            found = SPARE_NAME.match(name)
            if not found or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.exclude):
                continue
            kind = found.group(2)
            kind = "flop" if kind.startswith("flop") else kind
            spares.setdefault(kind, []).append((name, (x, y)))
        free = {kind: list(items) for kind, items in spares.items()}
        say("free spares: " + ", ".join(f"{len(items)} {kind}" for kind, items in sorted(free.items())))

        def take_spare(kind, near, cone):
            if not free.get(kind):
                raise EcoError(f"cone of {cone} needs a spare of kind {kind} and none is free")
            best = min(free[kind], key=lambda item: (distance(item[1], near), item[0]))
            free[kind].remove(best)
            return best

        # Stand-ins each kind may take while spares of its own are free
        # AND2 and OR2 share AO22 and OA22, and INV takes NAND2 and NOR2, so
        # a kind takes no more stand-ins than it lacks of its own, and leaves
        # the rest to the kind that needs them. A kind's own gates not yet
        # mapped keep their spares from the others.
        stand_in_budget, stand_ins_used, demand_left = {}, {}, {}

        def nearest_gate(kind, near, moving=None):
            """The nearest free spare of a kind, or of a kind that can stand in for it."""
            kinds = [kind]
            over = kind in stand_in_budget and (
                stand_ins_used.get(kind, 0) - (moving is not None and moving != kind) >= stand_in_budget[kind])
            if not free.get(kind) or not over:
                kinds += [other for other in STAND_INS.get(kind, []) if len(free.get(other, [])) > demand_left.get(other, 0)]
            choices = [(distance(item[1], near) + penalty_of(kind, choice), item[0], choice, item)
                       for choice in kinds for item in free.get(choice, [])]
            return min(choices) if choices else None

        def count_stand_in(kind, master, step):
            if master != kind:
                stand_ins_used[kind] = stand_ins_used.get(kind, 0) + step

        def take_gate(kind, near, cone):
            best = nearest_gate(kind, near)
            if best is None:
                left = ", ".join(f"{len(free.get(other, []))} {other}" for other in [kind] + STAND_INS.get(kind, []))
                raise EcoError(f"cone of {cone} needs a spare of kind {kind} and none of that kind or a stand-in is free "
                               f"({left} left)")
            free[best[2]].remove(best[3])
            count_stand_in(kind, best[2], 1)
            demand_left[kind] = demand_left.get(kind, 0) - 1
            return best[2], best[3]

        # Place each new register in a spare flop beside its group
        flop_of = {}
        for name in added:
            group = group_of(name)
            neighbours = [other for other in base_sim.registers if group_of(other) == group]
            if not neighbours:
                # A register of a new signal stands by the registers of its own module.
                module = module_of(name)
                neighbours = [other for other in base_sim.registers
                              if module_of(other) == module and not other.startswith("spare_")]
                if not neighbours:
                    raise EcoError(f"new register {name} has no register of its group or module {module} in the base")
                say(f"  {name} is a new signal, placed by the {len(neighbours)} registers of {module}")
            centre = tuple(sum(places[other][axis + 1] for other in neighbours) / len(neighbours) for axis in (0, 1))
            spare, where = take_spare("flop", centre, name)
            new_clock = new.resolve(new.instances[name][1]["CLK"][0])
            twins = [other for other in neighbours if new.resolve(new.instances[other][1]["CLK"][0]) == new_clock]
            if not twins:
                raise EcoError(f"new register {name} has no neighbour on its clock {new_clock}")
            neighbour = min(twins, key=lambda other: (distance(places[other][1:], where), other))
            flop_of[name] = {"spare": spare, "place": where, "neighbour": neighbour}
            say(f"  {name} -> {spare}, clocked and scanned beside {neighbour}")

        # Scan chains of the base that end on a scan output port
        # Each chain is traced back from its port through single-input cells
        # to a register's QN, and then from that register's SI, until a port
        # or a block ends it.
        chain_of, chain_length = {}, {}
        for port in arguments.scan_ports:
            for bit in base.bits_of(port) if port in base.ports else []:
                current, members = base.resolve(bit), []
                for _ in range(100000):
                    driver = base_sim.drivers.get(current)
                    if driver is None or driver[0] == "":
                        break
                    cell, pins = base.instances[driver[0]]
                    if driver[0] in base_sim.registers:
                        members.append(driver[0])
                        current = base.resolve(pins["SI"][0]) if "SI" in pins else None
                    else:
                        inputs = [other for other in pins if library[cell]["pins"].get(other) == "input"]
                        current = base.resolve(pins[inputs[0]][0]) if len(inputs) == 1 else None
                    if current is None:
                        break
                for member in members:
                    chain_of[member] = bit
                chain_length[bit] = len(members)
        grown = {}
        for name, flop in flop_of.items():
            chain = chain_of.get(flop["neighbour"])
            if chain is None:
                raise EcoError(f"{flop['neighbour']}, the scan neighbour of {name}, is on no chain that ends on a scan port")
            grown[chain] = grown.get(chain, 0) + 1
            flop["chain"] = chain
        for chain in sorted(grown):
            say(f"chain {chain}: {chain_length[chain]} flops of the top before, {chain_length[chain] + grown[chain]} after")

        # Cut each changed cone at the nets that the base already has
        supply = {kind: len(items) for kind, items in free.items() if kind not in ("ao22", "oa22")}
        supply["shared"] = len(free.get("ao22", [])) + len(free.get("oa22", []))
        patch = Patch(supply)
        cones = {}
        endpoints = added + changed

        def signal_of(bit, near, cone, visiting):
            bit = new.resolve(bit)
            if bit.startswith("const"):
                return ("const", int(bit == "const1"))
            driver = new_sim.drivers.get(bit)
            if driver and driver[0] in flop_of:
                if driver[1] != "QN":
                    raise EcoError(f"{driver[0]}/{driver[1]}: a spare flop gives only QN")
                return ("flop", driver[0])
            word = new_sim.value(bit)
            literal = proof.net(new_sim, bit)
            if word in (0, MASK) and proof.equal(literal, 1 if word else -1):
                return ("const", int(word == MASK))
            for target, inverted in ((word, False), (~word & MASK, True)):
                candidates = sorted(by_word.get(target, []), key=lambda net: (
                    distance(place_of_net(net) or near, near), net))
                for choice in candidates[:8]:
                    other = proof.net(base_sim, choice)
                    if not proof.equal(literal, -other if inverted else other):
                        continue
                    cones[cone]["cuts"].add(choice)
                    signal = ("base", choice)
                    return patch.invert(signal, complements) if inverted else signal
            if driver is None or driver[0] == "":
                raise EcoError(f"cone of {cone}: net {bit} has no driver that the base knows")
            name, pin = driver[0], driver[1]
            if name in visiting:
                raise EcoError(f"cone of {cone}: a loop through {name}")
            cell, pins = new.instances[name]
            view = library[cell]
            if name in new_sim.registers or name in new_sim.gates or pin not in view["functions"]:
                raise EcoError(f"cone of {cone}: {name} ({cell}) is not in the base")
            cones[cone]["cells"].add(name)
            env = {}
            for other, bits in pins.items():
                if view["pins"].get(other) != "output":
                    env[other] = signal_of(bits[0] if bits else "const0", near, cone, visiting | {name})
            return patch.build(new_sim.function(cell, view["functions"][pin]), env, False, complements)

        patch_literals = {}

        def patch_literal(signal):
            kind = signal[0]
            if kind == "const":
                return 1 if signal[1] else -1
            if kind == "base":
                return proof.net(base_sim, signal[1])
            if kind == "flop":
                return proof.net(new_sim, new.instances[signal[1]][1]["QN"][0])
            if signal[1] in patch_literals:
                return patch_literals[signal[1]]
            node = patch.nodes[signal[1]]
            items = [patch_literal(item) for item in node["inputs"]]
            kind = node["kind"]
            if kind == "inv":
                result = -items[0]
            elif kind in ("and2", "nand2"):
                result = proof.gate("and", items)
            elif kind in ("or2", "nor2"):
                result = proof.gate("or", items)
            elif kind in ("xor2", "xnor2"):
                result = proof.gate("xor", items)
            elif kind == "ao22":
                result = proof.gate("or", [proof.gate("and", items[:2]), proof.gate("and", items[2:])])
            else:
                result = proof.gate("and", [proof.gate("or", items[:2]), proof.gate("or", items[2:])])
            if kind in ("nand2", "nor2", "xnor2"):
                result = -result
            patch_literals[signal[1]] = result
            return result

        def leaves_of(bit, found, seen):
            bit = new.resolve(bit)
            if bit in seen:
                return
            seen.add(bit)
            driver = new_sim.drivers.get(bit)
            if not driver or not driver[0]:
                return
            if driver[0] in new_sim.registers:
                found.add(driver[0])
                return
            cell, pins = new.instances[driver[0]]
            for other, bits in pins.items():
                if bits and library[cell]["pins"].get(other) != "output":
                    leaves_of(bits[0], found, seen)

        def find_base(word, literal, assume, near, cone):
            for target, inverted in ((word, False), (~word & MASK, True)):
                candidates = sorted(by_word.get(target, []), key=lambda net: (
                    distance(place_of_net(net) or near, near), net))
                for choice in candidates[:8]:
                    other = proof.net(base_sim, choice)
                    if proof.equal(literal, -other if inverted else other, assume):
                        cones[cone]["cuts"].add(choice)
                        signal = ("base", choice)
                        return patch.invert(signal, complements) if inverted else signal
            return None

        def find_cube(delta_word, delta, assume, registers, cone):
            """Leaf literals whose conjunction is delta, or None."""
            literals = []
            for other in sorted(registers):
                qn_bit = base.resolve(base.instances[other][1]["QN"][0]) if other in base.instances else None
                if qn_bit is None:
                    return None
                qn_word = new_sim.value(new.instances[other][1]["QN"][0])
                qn = proof.net(base_sim, qn_bit)
                for word, literal, signal in ((~qn_word & MASK, -qn, None), (qn_word, qn, ("base", qn_bit))):
                    if delta_word & ~word:
                        continue
                    if proof.unsat([[delta], [-literal]] + [[item] for item in assume]):
                        literals.append((literal, signal if signal else patch.invert(("base", qn_bit), complements)))
                        cones[cone]["cuts"].add(qn_bit)
                        break
            if not literals:
                return None
            cube = proof.gate("and", [literal for literal, _ in literals]) if len(literals) > 1 else literals[0][0]
            if not proof.equal(cube, delta, assume):
                return None
            return patch.tree("and", [signal for _, signal in literals], False, complements)

        def find_select(cofactors, literal, base_literal, assume, near, cone):
            """A base net that, ORed with the old next state, gives the new one, such as an address decode."""
            candidates = [bits for word, bits in by_word.items()
                          if word & ~cofactors[0] and (word | cofactors[0]) == cofactors[1]]
            candidates = sorted((bit for bits in candidates for bit in bits),
                                key=lambda net: (distance(place_of_net(net) or near, near), net))
            for choice in candidates[:8]:
                joined = proof.gate("or", [base_literal, proof.net(base_sim, choice)])
                if proof.equal(literal, joined, assume):
                    cones[cone]["cuts"].add(choice)
                    return ("base", choice)
            return None

        def shannon(name, near):
            """A changed register as its old next state and one new register."""
            d_bit = new.instances[name][1]["D"][0]
            registers = set()
            leaves_of(d_bit, registers, set())
            literal = proof.net(new_sim, d_bit)
            for other in sorted(registers & set(added) - {name}):
                state = proof.leaf(("register", other))
                cofactors = {}
                for value in (0, 1):
                    forced = dict(words)
                    forced[("register", other)] = MASK if value else 0
                    cofactors[value] = Simulation(new, library, constants, forced).value(d_bit)
                base_0 = find_base(cofactors[0], literal, [-state], near, name)
                if base_0 is None:
                    continue
                held = ("flop", other)
                if cofactors[1] == 0 and proof.unsat([[literal], [state]]):
                    return patch.gate2("and2", base_0, held, complements)
                base_1 = find_base(cofactors[1], literal, [state], near, name)
                if base_1 is not None:
                    return patch.node("ao22", [patch.invert(held, complements), base_1, held, base_0])
                if cofactors[0] & ~cofactors[1]:
                    continue
                base_literal = patch_literal(base_0)
                if not proof.unsat([[base_literal], [-literal], [state]]):
                    continue
                cube = find_select(cofactors, literal, base_literal, [state], near, name)
                if cube is None:
                    delta = proof.gate("and", [literal, -base_literal])
                    cube = find_cube(cofactors[1] & ~cofactors[0], delta, [state], registers - {other}, name)
                if cube is not None:
                    term = patch.gate2("and2", cube, patch.invert(held, complements), complements)
                    return patch.gate2("or2", base_0, term, complements)
            return None

        results = {}
        for name in endpoints:
            near = flop_of[name]["place"] if name in flop_of else places[name][1:]
            cones[name] = {"cells": set(), "cuts": set(), "near": near}
            before = len(patch.nodes)
            results[name] = shannon(name, near) if name in changed else None
            if results[name] is None:
                results[name] = signal_of(new.instances[name][1]["D"][0], near, name, frozenset())
            say(f"  cone of {name}: {len(cones[name]['cells'])} cells of the new netlist, "
                f"{len(cones[name]['cuts'])} cut nets, {len(patch.nodes) - before} new spare gates")

        # Prove the patch on the signatures
        def patch_word(signal):
            kind = signal[0]
            if kind == "const":
                return MASK if signal[1] else 0
            if kind == "base":
                return base_sim.value(signal[1])
            if kind == "flop":
                return new_sim.value(new.instances[signal[1]][1]["QN"][0])
            node = patch.nodes[signal[1]]
            values = [patch_word(item) for item in node["inputs"]]
            operation = {
                "inv": lambda v: ~v[0],
                "and2": lambda v: v[0] & v[1],
                "nand2": lambda v: ~(v[0] & v[1]),
                "or2": lambda v: v[0] | v[1],
                "nor2": lambda v: ~(v[0] | v[1]),
                "xor2": lambda v: v[0] ^ v[1],
                "xnor2": lambda v: ~(v[0] ^ v[1]),
                "ao22": lambda v: (v[0] & v[1]) | (v[2] & v[3]),
                "oa22": lambda v: (v[0] | v[1]) & (v[2] | v[3]),
            }[node["kind"]]
            return operation(values) & MASK

        for name, signal in results.items():
            if patch_word(signal) != new_sim.value(new.instances[name][1]["D"][0]):
                raise EcoError(f"the patched cone of {name} differs from the new netlist")
        for name, signal in results.items():
            if not proof.equal(patch_literal(signal), proof.net(new_sim, new.instances[name][1]["D"][0])):
                raise EcoError(f"the patched cone of {name} is not proved equal to the new netlist's")
        say(f"every patched next state is proved equal to the new netlist's ({proof.calls} SAT calls in all)")
        patch.compact(results)
        kinds = {}
        for node in patch.nodes:
            kinds[node["kind"]] = kinds.get(node["kind"], 0) + 1
        say(f"{len(patch.nodes)} gates to map: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        for kind, count in kinds.items():
            stand_in_budget[kind] = max(0, count - len(free.get(kind, [])))
            demand_left[kind] = count

        # Map the gates onto spares by distance, the largest cone first
        owner = {}

        def mark(signal, cone):
            if signal[0] != "node" or signal[1] in owner:
                return
            owner[signal[1]] = cone
            for item in patch.nodes[signal[1]]["inputs"]:
                mark(item, cone)

        # Cones on the fastest clock go first, so that their gates stand nearest
        def clock_root(bit):
            for _ in range(20):
                bit = new.resolve(bit)
                driver = new_sim.drivers.get(bit)
                if driver is None:
                    break
                if driver[0] == "":
                    return driver[1]
                cell, pins = new.instances[driver[0]]
                inputs = [pin for pin in pins if library[cell]["pins"].get(pin) == "input" and pin in ("CLK", "A")]
                if not inputs:
                    break
                bit = pins[inputs[0]][0]
            raise EcoError(f"no clock port behind {bit}")

        def gate_count(signal, seen):
            if signal[0] != "node" or signal[1] in seen:
                return 0
            seen.add(signal[1])
            return 1 + sum(gate_count(item, seen) for item in patch.nodes[signal[1]]["inputs"])

        periods = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.periods}
        period_of = {}
        for name in endpoints:
            root = clock_root(new.instances[name][1]["CLK"][0])
            if root not in periods:
                raise EcoError(f"{name} is clocked by {root}, which --periods does not give")
            period_of[name] = periods[root]
        order = sorted(endpoints, key=lambda name: (period_of[name], -gate_count(results[name], set()), name))
        for name in order:
            mark(results[name], name)
        used = {}
        for name in order:
            points = [cones[name]["near"]] + [place_of_net(net) for net in cones[name]["cuts"] if place_of_net(net)]
            centre = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))
            for index in sorted(node for node, cone in owner.items() if cone == name):
                kind, (spare, where) = take_gate(patch.nodes[index]["kind"], centre, name)
                patch.nodes[index]["spare"] = spare
                patch.nodes[index]["master"] = kind
                used.setdefault(kind, []).append(spare)

        # Refine the places
        # Cones share gates and compete for the nearest spares, so a gate
        # can stand far from what it connects. Each gate moves to the free
        # spare of its kind nearest the median of its driver and its loads,
        # round after round, until none moves.
        def loads_by_node():
            loads_of = {index: [] for index in range(len(patch.nodes))}
            for index, node in enumerate(patch.nodes):
                for item in node["inputs"]:
                    if item[0] == "node":
                        loads_of[item[1]].append(item_of_node(index))
            for name in endpoints:
                signal = results[name]
                if signal[0] == "node":
                    target = flop_of[name]["spare"] if name in flop_of else name
                    loads_of[signal[1]].append(("place", places[target][1:]))
            return loads_of

        def point(signal):
            if signal[0] == "node":
                return places[patch.nodes[signal[1]]["spare"]][1:]
            if signal[0] == "flop":
                return flop_of[signal[1]]["place"]
            if signal[0] == "base":
                return place_of_net(signal[1])
            if signal[0] == "place":
                return signal[1]
            return None

        def median(values):
            values = sorted(values)
            middle = len(values) // 2
            return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2

        def refine():
            """Move each gate to the free spare nearest the median of its pins, until none moves."""
            loads_of = loads_by_node()
            before = sum(net_length(point, index, loads_of) for index in range(len(patch.nodes)))
            for round_index in range(50):
                moved = 0
                for index, node in enumerate(patch.nodes):
                    if node["kind"] == "buf4":
                        continue
                    points = [point(item) for item in node["inputs"] + loads_of[index]]
                    points = [item for item in points if item]
                    if not points:
                        continue
                    target = (median([item[0] for item in points]), median([item[1] for item in points]))
                    here = places[node["spare"]][1:]
                    best = nearest_gate(node["kind"], target, node["master"])
                    if best is None:
                        continue
                    penalty = penalty_of(node["kind"], node["master"])
                    if best[0] < distance(here, target) + penalty - 0.01:
                        free[best[2]].remove(best[3])
                        free[node["master"]].append((node["spare"], here))
                        count_stand_in(node["kind"], node["master"], -1)
                        count_stand_in(node["kind"], best[2], 1)
                        node["spare"] = best[3][0]
                        node["master"] = best[2]
                        moved += 1
                if not moved:
                    break
            after = sum(net_length(point, index, loads_of) for index in range(len(patch.nodes)))
            say(f"refined the places in {round_index + 1} rounds: gate nets {before:.0f} um before, {after:.0f} um after")

        refine()

        # Buffer the long nets
        # A spare gate of the smallest size cannot drive a net much over
        # BUFFER_LENGTH um within the slew limit at SS, so each longer net
        # that the patch drives or extends gets the free spare buffer nearest
        # its driver, and the buffer drives the patch's loads.
        def patch_loads(signal):
            found = [("node", index) for index, node in enumerate(patch.nodes) if signal in node["inputs"]]
            found += [("end", name) for name in endpoints if results[name] == signal]
            return found

        def load_point(load):
            if load[0] == "node":
                return point(load)
            target = flop_of[load[1]]["spare"] if load[1] in flop_of else load[1]
            return places[target][1:]

        drivers = []
        for index, node in enumerate(patch.nodes):
            drivers.append(("node", index))
            for item in node["inputs"]:
                if item[0] in ("base", "flop") and item not in drivers:
                    drivers.append(item)
        # A base net is extended from the pin of its own nearest the patch's loads
        def anchor(signal):
            if signal[0] != "base":
                return point(signal)
            targets = [load_point(load) for load in patch_loads(signal)]
            if not targets:
                return point(signal)
            centre = tuple(sum(item[axis] for item in targets) / len(targets) for axis in (0, 1))
            pins = [point(signal)] + [places[instance][1:] for instance, _, _ in base_sim.loads.get(signal[1], [])
                                      if instance in places]
            pins = [item for item in pins if item]
            return min(pins, key=lambda item: (distance(item, centre), item)) if pins else None

        def driven_length(signal):
            points = [anchor(signal)] + [load_point(load) for load in patch_loads(signal)]
            if points[0] is None or len(points) < 2:
                return 0.0
            return (max(item[0] for item in points) - min(item[0] for item in points)
                    + max(item[1] for item in points) - min(item[1] for item in points))

        buffered = 0
        unbuffered = []
        for signal in sorted(drivers, key=lambda item: (-driven_length(item), repr(item))):
            start = anchor(signal)
            loads = patch_loads(signal)
            length = driven_length(signal)
            if length <= BUFFER_LENGTH:
                continue
            best = nearest_gate("buf4", start)
            if best is None:
                # The longest nets have the buffers. The rest are left to the
                # slew check of the timing on the sign-off parasitics.
                unbuffered.append({"net": str(signal[1]), "um": round(length, 1)})
                say(f"  net of {signal[1]}, {length:.0f} um, left without a buffer: no spare buffer is free")
                continue
            free[best[2]].remove(best[3])
            patch.nodes.append({"kind": "buf4", "inputs": [signal], "spare": best[3][0], "master": best[2]})
            buffer = ("node", len(patch.nodes) - 1)
            for load in loads:
                if load[0] == "node":
                    node = patch.nodes[load[1]]
                    node["inputs"] = [buffer if item == signal else item for item in node["inputs"]]
                else:
                    results[load[1]] = buffer
            buffered += 1
            say(f"  net of {signal[1]}, {length:.0f} um, buffered by {best[3][0]}")
        say(f"buffered {buffered} nets over {BUFFER_LENGTH:.0f} um, {len(unbuffered)} left without a buffer")
        if buffered:
            refine()

        used = {}
        for node in patch.nodes:
            used.setdefault(node["master"], []).append(node["spare"])
        used["flop"] = [flop_of[name]["spare"] for name in added]

        # Write the connections
        lines = [f"# Generated by scripts/eco_patch.py from {arguments.base} and {arguments.new}; do not edit"]
        net_of_node = {}
        for index, node in enumerate(patch.nodes):
            net_of_node[index] = f"eco_{node['spare']}_y"
            lines.append(f"eco_net {net_of_node[index]}")
        for name in added:
            lines.append(f"eco_net eco_{flop_of[name]['spare']}_qn")
        ties = {}

        def net_name(signal, near):
            kind = signal[0]
            if kind == "base":
                return signal[1]
            if kind == "node":
                return net_of_node[signal[1]]
            if kind == "flop":
                return f"eco_{flop_of[signal[1]]['spare']}_qn"
            if signal[1] != 0:
                raise EcoError("a patch input is held at 1, which no spare tie gives")
            tie = min(spares["tie0"] + spares.get("tie1", []), key=lambda item: distance(item[1], near))
            ties[tie[0]] = True
            return re.sub(r"_tie(\d)$", r"_low\1", tie[0])

        for index, node in enumerate(patch.nodes):
            _, output = SPARE_PINS[node["master"]]
            wired = pins_of(node["kind"], node["master"], node["inputs"])
            if not stands_for(node["kind"], node["master"], [("const", 0) if signal is None else signal
                                                             for _, signal in wired], node["inputs"]):
                raise EcoError(f"{node['spare']} ({node['master']}) does not give {node['kind']} with its inputs as wired")
            for pin, signal in wired:
                if signal is not None:
                    lines.append(f"eco_connect {node['spare']} {pin} {{{net_name(signal, places[node['spare']][1:])}}}")
            lines.append(f"eco_connect {node['spare']} {output} {net_of_node[index]}")
        for name in added:
            spare = flop_of[name]["spare"]
            neighbour = base.instances[flop_of[name]["neighbour"]][1]
            lines.append(f"eco_connect {spare} CLK {{{base.resolve(neighbour['CLK'][0])}}}")
            lines.append(f"eco_connect {spare} SE {{{base.resolve(neighbour['SE'][0])}}}")
            lines.append(f"eco_scan {spare} {{{flop_of[name]['neighbour']}}}")
            lines.append(f"eco_connect {spare} QN eco_{spare}_qn")
        for name in endpoints:
            target = flop_of[name]["spare"] if name in flop_of else name
            near = places[target][1:]
            lines.append(f"eco_connect {{{target}}} D {{{net_name(results[name], near)}}}")
        with open(arguments.tcl, "w") as out:
            out.write("\n".join(lines) + "\n")

        # Report
        clusters = {}
        for kind, items in free.items():
            for name, _ in items:
                if kind.startswith("tie"):
                    continue
                cluster = SPARE_NAME.match(name).group(1)
                clusters[cluster] = clusters.get(cluster, 0) + 1
        report = {
            "added": added,
            "changed": changed,
            "flops": flop_of,
            "cones": {name: {"cells": sorted(cone["cells"]), "cuts": sorted(cone["cuts"])} for name, cone in cones.items()},
            "gates": [{"kind": node["kind"], "spare": node["spare"], "master": node["master"]} for node in patch.nodes],
            "used": {kind: sorted(names) for kind, names in used.items()},
            "free_by_cluster": dict(sorted(clusters.items())),
            "unbuffered": unbuffered,
            "chains": {chain: {"before": chain_length[chain], "after": chain_length[chain] + count}
                       for chain, count in grown.items()},
        }
        with open(arguments.report, "w") as out:
            json.dump(report, out, indent=1, sort_keys=True)
        say("spares used: " + ", ".join(f"{len(names)} {kind}" for kind, names in sorted(used.items())))
        say(f"wrote {arguments.tcl} ({len(lines) - 1} lines)")
    except (EcoError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"{LABEL}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
