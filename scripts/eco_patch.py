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
# (a, a) as INV, AND2 or OR2 (a, a) and OA22 (a, a, a, a) as BUF, and XNOR2
# (a, -) as INV, its B pin on the tie low. Interleaved:
# OA22 (a, b, a, b) as OR2. The nets of paired
# and interleaved pins must pass each other inside the cell, which the
# router could not always do in a crowded cluster, so the mapping charges an
# interleaved stand-in as much as 30 ps of lateness.
STAND_INS = {"and2": ["ao22", "oa22"], "or2": ["ao22", "oa22"], "inv": ["nand2", "nor2", "xnor2"],
             "buf4": ["buf2", "and2", "or2", "oa22"]}
WIRING = {("and2", "ao22"): ["A1", "A2"], ("and2", "oa22"): ["A1", "B1"], ("or2", "ao22"): "paired",
          ("or2", "oa22"): "interleaved", ("inv", "xnor2"): ["A"]}
INTERLEAVED_PENALTY = 0.03

# AND2 and OR2 share AO22 and OA22, which count as one supply
SHARED_BY = {"and2", "or2", "ao22", "oa22"}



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


# Delay model of the mapping
# Each master drives with an intrinsic delay (ns) and a resistance (ns per
# fF) read off the SS Liberty at small loads, and each wire adds its
# capacitance to the driver and its distributed RC to the far pin. The
# figures only rank places against each other, and the sign-off parasitics
# judge the result.
DRIVE = {"inv": (0.020, 0.0095), "nand2": (0.025, 0.010), "nor2": (0.030, 0.013), "and2": (0.040, 0.004),
         "or2": (0.045, 0.004), "ao22": (0.040, 0.009), "oa22": (0.045, 0.005), "xor2": (0.045, 0.010),
         "xnor2": (0.045, 0.010), "buf2": (0.035, 0.0035), "buf4": (0.040, 0.0018), "flop": (0.075, 0.006),
         "base": (0.100, 0.004)}
WIRE_CAP = 0.25
DRIVE_UNIT = 0.008
PIN_CAP = 0.7
WIRE_RC = 0.0000067
SETUP = 0.04

# The mapping aims below the slew limit of 0.227 ns and ahead of the setup
# edge by these margins, because the model is rough
SLEW_AIM = 0.16
SLACK_AIM = 0.15

# Spares searched round a gate on each move (um)
SEARCH_RADIUS = 60.0


class Mapper:
    """Spares for the patch's gates, placed to shorten the worst estimated path of every cone."""

    def __init__(self, nodes, ends, flop_points, scan_points, base_pins, spots, free, period):
        self.nodes = nodes
        self.scan_points = scan_points
        self.ends = ends
        self.flop_points = flop_points
        self.base_pins = base_pins
        self.spots = spots
        self.free = free
        self.period = period
        self.order = None

    def masters(self, kind):
        return [kind] + STAND_INS.get(kind, [])

    def point(self, signal):
        if signal[0] == "node":
            return self.spots[self.nodes[signal[1]]["spare"]][1]
        if signal[0] == "flop":
            return self.flop_points[signal[1]]
        return None

    def topological(self):
        order, state = [], {}

        def visit(index):
            if state.get(index) == 2:
                return
            if state.get(index) == 1:
                raise EcoError("the patch has a loop of gates")
            state[index] = 1
            for item in self.nodes[index]["inputs"]:
                if item[0] == "node":
                    visit(item[1])
            state[index] = 2
            order.append(index)

        for index in range(len(self.nodes)):
            visit(index)
        self.order = order

    def sinks(self):
        found = {}
        for index, node in enumerate(self.nodes):
            where = self.point(("node", index))
            for position, item in enumerate(node["inputs"]):
                if item[0] != "const":
                    found.setdefault(item, []).append((("node", index), where))
        for name, (signal, where) in self.ends.items():
            if signal[0] != "const":
                found.setdefault(signal, []).append((("end", name), where))
        # Each new register's QN also drives the scan input of its neighbour
        for name, where in self.scan_points.items():
            found.setdefault(("flop", name), []).append((("scan", name), where))
        return found

    def net(self, signal, sinks, start):
        """Arrival at each sink, slew at the driver and wire length of one net."""
        if signal[0] == "base":
            pins, resistance, own_load, source = self.base_pins(signal[1])
            intrinsic = DRIVE["base"][0]
            reach = [min(abs(pin[0] - where[0]) + abs(pin[1] - where[1]) for pin in pins) if pins else 0.0
                     for _, where in sinks]
            added = WIRE_CAP * sum(reach) + PIN_CAP * len(sinks)
            load = own_load + added
            times = [start + intrinsic + resistance * load + WIRE_RC * length * length for length in reach]
            # A tap far along the base's own wire sees the slew that the wire
            # has there, so the distributed RC runs from the base driver
            far = max(abs(source[0] - where[0]) + abs(source[1] - where[1]) for _, where in sinks) if source else max(reach)
            slew = 2.0 * resistance * load + WIRE_RC * far ** 2
            return times, slew, sum(reach)
        master = "flop" if signal[0] == "flop" else self.nodes[signal[1]]["master"]
        here = self.point(signal)
        xs = [here[0]] + [where[0] for _, where in sinks]
        ys = [here[1]] + [where[1] for _, where in sinks]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        intrinsic, resistance = DRIVE[master]
        load = WIRE_CAP * length + PIN_CAP * len(sinks)
        drive = start + intrinsic + resistance * load
        times = [drive + WIRE_RC * ((abs(here[0] - where[0]) + abs(here[1] - where[1])) ** 2) for _, where in sinks]
        slew = 2.2 * resistance * load + 2.0 * WIRE_RC * max((abs(here[0] - where[0]) + abs(here[1] - where[1])) ** 2
                                                           for _, where in sinks)
        return times, slew, length

    def timing(self):
        """Arrival at every endpoint, the slew of every net and the wire length."""
        if self.order is None:
            self.topological()
        sinks = self.sinks()
        pin_time = {}
        slews = {}
        wire = 0.0

        def drive(signal, start):
            nonlocal wire
            loads = sinks.get(signal, [])
            if not loads:
                return
            times, slew, length = self.net(signal, loads, start)
            slews[signal] = slew
            wire += length
            for (load, _), time in zip(loads, times):
                pin_time[(signal, load)] = time

        for signal in sinks:
            if signal[0] in ("base", "flop"):
                drive(signal, 0.0)
        for index in self.order:
            node = self.nodes[index]
            start = max((pin_time.get((item, ("node", index)), 0.0) for item in node["inputs"]), default=0.0)
            drive(("node", index), start)
        ends = {name: pin_time.get((signal, ("end", name)), 0.0) for name, (signal, _) in self.ends.items()}
        return ends, slews, wire

    def cost(self):
        ends, slews, wire = self.timing()
        required = self.period - SETUP - SLACK_AIM
        late = sum(max(0.0, time - required) for time in ends.values())
        worst = max(ends.values(), default=0.0)
        slow = sum(max(0.0, slew - SLEW_AIM) for slew in slews.values())
        penalty = sum(INTERLEAVED_PENALTY for node in self.nodes
                      if WIRING.get((node["kind"], node["master"])) == "interleaved")
        return 20.0 * late + 5.0 * max(0.0, worst - required) + 400.0 * slow + 0.02 * sum(ends.values()) \
            + 0.0002 * wire + penalty

    def place(self, index, spare):
        node = self.nodes[index]
        master = self.spots[spare][0]
        self.free[master].discard(spare)
        node["spare"], node["master"] = spare, master

    def release(self, index):
        node = self.nodes[index]
        self.free[node["master"]].add(node["spare"])

    def initial(self, order_of_ends, cone_of):
        """Each gate takes the free spare nearest a point between its inputs and its endpoint."""
        self.topological()
        end_point = {name: where for name, (_, where) in self.ends.items()}
        for name in order_of_ends:
            for index in self.order:
                if cone_of.get(index) != name or "spare" in self.nodes[index]:
                    continue
                node = self.nodes[index]
                points = []
                for item in node["inputs"]:
                    if item[0] == "base":
                        pins = self.base_pins(item[1])[0]
                        if pins:
                            points.append(min(pins, key=lambda pin: distance(pin, end_point[name])))
                    elif item[0] in ("flop", "node") and (item[0] == "flop" or "spare" in self.nodes[item[1]]):
                        points.append(self.point(item))
                target = end_point[name]
                if points:
                    centre = tuple(sum(item[axis] for item in points) / len(points) for axis in (0, 1))
                    target = ((centre[0] + target[0]) / 2, (centre[1] + target[1]) / 2)
                choices = [(distance(self.spots[spare][1], target), spare) for master in self.masters(node["kind"])
                           for spare in self.free.get(master, ())]
                if not choices:
                    left = ", ".join(f"{len(self.free.get(other, ()))} {other}" for other in self.masters(node["kind"]))
                    raise EcoError(f"cone of {name} needs a spare of kind {node['kind']} and none of that kind "
                                   f"or a stand-in is free ({left} left)")
                self.place(index, min(choices)[1])

    def improve(self, rounds=8):
        """Move or swap gates while the cost falls."""
        best = self.cost()
        for round_index in range(rounds):
            moved = 0
            for index in range(len(self.nodes)):
                node = self.nodes[index]
                here = self.spots[node["spare"]][1]
                options = [("move", spare) for master in self.masters(node["kind"])
                           for spare in sorted(self.free.get(master, ()))
                           if distance(self.spots[spare][1], here) <= SEARCH_RADIUS]
                options += [("swap", other) for other in range(len(self.nodes)) if other != index
                            and self.nodes[other]["master"] in self.masters(node["kind"])
                            and node["master"] in self.masters(self.nodes[other]["kind"])
                            and distance(self.spots[self.nodes[other]["spare"]][1], here) <= SEARCH_RADIUS]
                choice, chosen = best, None
                for action, target in options:
                    undo = self.apply(index, action, target)
                    value = self.cost()
                    self.apply(*undo)
                    if value < choice - 1e-6:
                        choice, chosen = value, (action, target)
                if chosen:
                    self.apply(index, *chosen)
                    best = choice
                    moved += 1
            if not moved:
                break
        return best, round_index + 1

    def apply(self, index, action, target):
        """Make a move or a swap and give the step that undoes it."""
        node = self.nodes[index]
        if action == "move":
            old = node["spare"]
            self.release(index)
            self.place(index, target)
            return index, "move", old
        other = self.nodes[target]
        node["spare"], other["spare"] = other["spare"], node["spare"]
        node["master"], other["master"] = other["master"], node["master"]
        return index, "swap", target

    def buffer(self, say):
        """Split the nets over the slew aim with the free buffer that lowers the cost most."""
        added = 0
        while True:
            _, slews, _ = self.timing()
            sinks = self.sinks()
            base = self.cost()
            best = None
            for signal, slew in sorted(slews.items(), key=lambda item: -item[1]):
                if slew <= SLEW_AIM or len(sinks.get(signal, [])) == 0:
                    continue
                loads = sinks[signal]
                xs = [where[0] for _, where in loads]
                ys = [where[1] for _, where in loads]
                start = self.point(signal)
                if start is None:
                    pins, _, _, source = self.base_pins(signal[1])
                    start = min(pins, key=lambda pin: distance(pin, (sum(xs) / len(xs), sum(ys) / len(ys)))) if pins else None
                    if source:
                        xs.append(source[0])
                        ys.append(source[1])
                if start is None:
                    continue
                xs.append(start[0])
                ys.append(start[1])
                box = (min(xs) - 10, max(xs) + 10, min(ys) - 10, max(ys) + 10)
                for master in self.masters("buf4"):
                    for spare in sorted(self.free.get(master, ())):
                        where = self.spots[spare][1]
                        if not (box[0] <= where[0] <= box[1] and box[2] <= where[1] <= box[3]):
                            continue
                        # The buffer takes either the loads nearer to it than to the driver, or every load
                        # but a scan input, which stays on the register's own QN
                        movable = [(load, place) for load, place in loads if load[0] != "scan"]
                        nearer = [load for load, place in movable if distance(place, where) < distance(place, start)]
                        for taken in (nearer, [load for load, _ in movable]):
                            if not taken:
                                continue
                            value = self.try_buffer(signal, spare, taken)
                            if value < base - 1e-6 and (best is None or value < best[0]):
                                best = (value, signal, spare, taken)
            if best is None:
                return added
            _, signal, spare, taken = best
            self.insert(signal, spare, taken)
            added += 1
            say(f"  net of {signal[1]} split by {spare} before {len(taken)} of its loads")

    def insert(self, signal, spare, taken):
        self.nodes.append({"kind": "buf4", "inputs": [signal]})
        index = len(self.nodes) - 1
        self.place(index, spare)
        buffer = ("node", index)
        for load in taken:
            if load[0] == "node":
                node = self.nodes[load[1]]
                node["inputs"] = [buffer if item == signal else item for item in node["inputs"]]
            else:
                self.ends[load[1]] = (buffer, self.ends[load[1]][1])
        self.order = None
        return index

    def try_buffer(self, signal, spare, taken):
        saved_inputs = {load[1]: list(self.nodes[load[1]]["inputs"]) for load in taken if load[0] == "node"}
        saved_ends = {load[1]: self.ends[load[1]] for load in taken if load[0] == "end"}
        index = self.insert(signal, spare, taken)
        value = self.cost()
        self.release(index)
        self.nodes.pop()
        for position, inputs in saved_inputs.items():
            self.nodes[position]["inputs"] = inputs
        self.ends.update(saved_ends)
        self.order = None
        return value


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
        by_word, rare = {}, {0: [], MASK: []}
        for bit in list(base_sim.drivers):
            driver = base_sim.drivers[bit]
            if driver[0].startswith("spare_") or bit in clock_nets or driver[0] in base_sim.gates:
                continue
            word = base_sim.value(bit)
            if word in (0, MASK):
                rare[word].append(bit)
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
        # Registers that feed a new register and that it feeds
        def fan_in(name):
            found, seen, stack = set(), set(), [new.instances[name][1]["D"][0]]
            while stack:
                bit = new.resolve(stack.pop())
                if bit in seen:
                    continue
                seen.add(bit)
                driver = new_sim.drivers.get(bit)
                if not driver or not driver[0] or driver[0] in new_sim.gates:
                    continue
                if driver[0] in new_sim.registers:
                    found.add(driver[0])
                    continue
                cell, pins = new.instances[driver[0]]
                stack += [bits[0] for other, bits in pins.items()
                          if bits and library[cell]["pins"].get(other) != "output"]
            return found - {name}

        def fan_out(name):
            found, seen = set(), set()
            stack = [bit for pin, bits in new.instances[name][1].items()
                     if library[new.instances[name][0]]["pins"].get(pin) == "output" for bit in bits]
            while stack:
                bit = new.resolve(stack.pop())
                if bit in seen:
                    continue
                seen.add(bit)
                for instance, pin, _ in new_sim.loads.get(bit, []):
                    if not instance or instance in new_sim.gates:
                        continue
                    if instance in new_sim.registers:
                        if pin == "D":
                            found.add(instance)
                        continue
                    cell, pins = new.instances[instance]
                    stack += [item for other, bits in pins.items()
                              if library[cell]["pins"].get(other) == "output" for item in bits]
            return found - {name}

        def weighted_median(points):
            centre = []
            for axis in (0, 1):
                ordered = sorted(points, key=lambda item: item[0][axis])
                half, total = sum(weight for _, weight in ordered) / 2, 0.0
                for index, (where, weight) in enumerate(ordered):
                    total += weight
                    if abs(total - half) < 1e-9 and index + 1 < len(ordered):
                        centre.append((where[axis] + ordered[index + 1][0][axis]) / 2)
                        break
                    if total > half:
                        centre.append(where[axis])
                        break
            return tuple(centre)

        # Place each new register by its cone
        # A new register stands at the weighted median of the registers that
        # feed it and those that it feeds, each side weighing the same. The
        # places of new registers depend on each other, so they are found
        # round after round from their modules' centroids.
        estimate, feeds, fed = {}, {}, {}
        for name in added:
            module = module_of(name)
            members = [other for other in base_sim.registers if module_of(other) == module and not other.startswith("spare_")]
            if not members:
                raise EcoError(f"new register {name} has no register of its module {module} in the base")
            estimate[name] = tuple(sum(places[other][axis + 1] for other in members) / len(members) for axis in (0, 1))
            feeds[name], fed[name] = fan_in(name), fan_out(name)
        for _ in range(20):
            moved = 0.0
            for name in added:
                points = []
                for side in (feeds[name], fed[name]):
                    known = [estimate[other] if other in estimate else places[other][1:] for other in sorted(side)
                             if other in estimate or other in places]
                    points += [(where, 1.0 / len(known)) for where in known]
                if not points:
                    continue
                centre = weighted_median(points)
                moved = max(moved, distance(centre, estimate[name]))
                estimate[name] = centre
            if moved < 0.5:
                break

        # Scan neighbours are the nearest registers on the same clock net that lie on a chain
        clock_members = {}
        for other in base_sim.registers:
            # Reset synchronizers keep their own stages, so no new register joins them
            if other.startswith("u_reset_tree.") or "sync" in other:
                continue
            if other in new.instances and not other.startswith("spare_") and other in chain_of and other in places:
                clock_members.setdefault(new.resolve(new.instances[other][1]["CLK"][0]), []).append(other)
        flop_of = {}
        # The spare flop is chosen nearest the median and a register on its clock net together, because
        # that register's leaf net clocks it and its scan input takes the flop's QN
        for name in sorted(added, key=lambda item: (-len(feeds[item]) - len(fed[item]), item)):
            new_clock = new.resolve(new.instances[name][1]["CLK"][0])
            twins = clock_members.get(new_clock, [])
            if not twins:
                raise EcoError(f"new register {name} has no neighbour on its clock {new_clock}")
            if not free.get("flop"):
                raise EcoError(f"cone of {name} needs a spare of kind flop and none is free")

            def reach(item):
                return distance(item[1], estimate[name]) + min(distance(item[1], places[other][1:]) for other in twins)

            spare, where = min(free["flop"], key=lambda item: (reach(item), item[0]))
            free["flop"].remove((spare, where))
            neighbour = min(twins, key=lambda other: (distance(places[other][1:], where), other))
            flop_of[name] = {"spare": spare, "place": where, "neighbour": neighbour}
            say(f"  {name} -> {spare} at ({where[0]:.0f}, {where[1]:.0f}), fed by {len(feeds[name])} and feeding "
                f"{len(fed[name])} registers, clocked and scanned beside {neighbour}")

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

        # Nets that random words seldom set, such as address decodes
        # Their words are constant, so a base net of the same support near the
        # cone is proved equal or complement by SAT instead.
        supports = {}

        def support(sim, bit):
            netlist = sim.netlist
            key = (id(sim), bit)
            if key in supports:
                return supports[key]
            found, seen, stack = set(), set(), [bit]
            while stack and len(seen) < 400:
                current = netlist.resolve(stack.pop())
                if current in seen:
                    continue
                seen.add(current)
                driver = sim.drivers.get(current)
                if not driver or not driver[0] or driver[0] in sim.registers or driver[0] in sim.gates:
                    found.add(driver[0] if driver and driver[0] else current)
                    continue
                cell, pins = netlist.instances[driver[0]]
                if not library[cell]["functions"]:
                    found.add((driver[0], driver[1]))
                    continue
                stack += [bits[0] for other, bits in pins.items()
                          if bits and library[cell]["pins"].get(other) != "output"]
            supports[key] = frozenset(found) if not stack else None
            return supports[key]

        def find_rare(bit, word, literal, near, radius=40.0):
            wanted = support(new_sim, bit)
            if not wanted:
                return None
            for target, inverted in ((word, False), (~word & MASK, True)):
                candidates = sorted((net for net in rare[target] if place_of_net(net)
                                     and distance(place_of_net(net), near) <= radius),
                                    key=lambda net: (distance(place_of_net(net), near), net))
                for choice in candidates:
                    if support(base_sim, choice) != wanted:
                        continue
                    other = proof.net(base_sim, choice)
                    if proof.equal(literal, -other if inverted else other):
                        return choice, inverted
            return None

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
            if word in (0, MASK):
                found = find_rare(bit, word, literal, near)
                if found:
                    choice, inverted = found
                    cones[cone]["cuts"].add(choice)
                    return patch.invert(("base", choice), complements) if inverted else ("base", choice)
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

        def find_inner(d_bit, literal, base_literal, state, near, cone):
            """One or two nets of the new cone whose AND, with a new register's state, ORed with the old next state
            gives the new one, such as a read select and the reset."""
            covering, frontier, seen = [], [new.resolve(d_bit)], set()
            for _ in range(6):
                following = []
                for bit in frontier:
                    if bit in seen:
                        continue
                    seen.add(bit)
                    driver = new_sim.drivers.get(bit)
                    if not driver or not driver[0] or driver[0] in new_sim.registers or driver[0] in new_sim.gates:
                        continue
                    cell, pins = new.instances[driver[0]]
                    following += [new.resolve(bits[0]) for other, bits in pins.items()
                                  if bits and library[cell]["pins"].get(other) != "output"]
                    if bit == new.resolve(d_bit) or reaches_new(bit):
                        continue
                    # Keep the nets that every new case of the next state sets
                    for inverted in (False, True):
                        term = -proof.net(new_sim, bit) if inverted else proof.net(new_sim, bit)
                        if proof.unsat([[literal], [-base_literal], [state], [-term]]):
                            covering.append((bit, inverted, term))
                frontier = following
            choices = [[item] for item in covering]
            choices += [[first, second] for position, first in enumerate(covering) for second in covering[position + 1:]]
            for choice in choices:
                term = proof.gate("and", [item[2] for item in choice] + [state])
                if not proof.equal(literal, proof.gate("or", [base_literal, term]), [state]):
                    continue
                try:
                    signals = [signal_of(bit, near, cone, frozenset()) for bit, _, _ in choice]
                except EcoError:
                    continue
                signals = [patch.invert(signal, complements) if inverted else signal
                           for signal, (_, inverted, _) in zip(signals, choice)]
                return patch.tree("and", signals, False, complements)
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
                    cube = find_inner(d_bit, literal, base_literal, state, near, name)
                if cube is None:
                    delta = proof.gate("and", [literal, -base_literal])
                    cube = find_cube(cofactors[1] & ~cofactors[0], delta, [state], registers - {other}, name)
                if cube is not None:
                    term = patch.gate2("and2", cube, patch.invert(held, complements), complements)
                    return patch.gate2("or2", base_0, term, complements)
            return None

        def masked(name, near):
            """The old next state ANDed with a NAND, or ORed with an AND, of new registers and at most one base net."""
            d_bit = new.instances[name][1]["D"][0]
            base_d = base.resolve(base.instances[name][1]["D"][0])
            new_word, old_word = new_sim.value(d_bit), base_sim.value(base_d)
            if new_word & ~old_word and old_word & ~new_word:
                return None
            joins = "or2" if new_word & ~old_word else "and2"
            found = set()
            leaves_of(d_bit, found, set())
            # Registers that feed more endpoints come first, so that cones share their trees
            states = []
            for other in sorted(found & set(added) - {name}, key=lambda item: (-len(fed[item]), item)):
                qn_bit = new.instances[other][1]["QN"][0]
                word = new_sim.value(qn_bit)
                states.append((other, ~word & MASK, -proof.net(new_sim, qn_bit)))
            literal, old_literal = proof.net(new_sim, d_bit), proof.net(base_sim, base_d)

            def works(word):
                return ((old_word | word) if joins == "or2" else (old_word & ~word & MASK)) == new_word

            def proved(term):
                if joins == "or2":
                    return proof.equal(literal, proof.gate("or", [old_literal, term]))
                return proof.equal(literal, proof.gate("and", [old_literal, -term]))

            cubes = []
            for size in range(1, len(states) + 1):
                for mask in range(1 << len(states)):
                    if bin(mask).count("1") != size:
                        continue
                    chosen = [item for position, item in enumerate(states) if mask >> position & 1]
                    for signs in range(1 << size):
                        cubes.append([(other, bool(signs >> position & 1), word, state)
                                      for position, (other, word, state) in enumerate(chosen)])
            for with_base in (False, True):
                for cube in cubes:
                    if with_base and len(cube) > 2:
                        continue
                    word = MASK
                    for _, negative, state_word, _ in cube:
                        word &= ~state_word & MASK if negative else state_word
                    choices = [()]
                    if with_base:
                        choices = [((bit, False),) for bit in sorted(
                            (bit for other, bits in by_word.items() if works(word & other) for bit in bits),
                            key=lambda net: (distance(place_of_net(net) or near, near), net))[:8]]
                    elif not works(word):
                        continue
                    for choice in choices:
                        term = [-state if negative else state for _, negative, _, state in cube]
                        term += [-proof.net(base_sim, bit) if inverted else proof.net(base_sim, bit)
                                 for bit, inverted in choice]
                        term_literal = proof.gate("and", term) if len(term) > 1 else term[0]
                        if not proved(term_literal):
                            continue
                        # A register's true state is the complement of its spare's QN
                        signals = [("flop", other) if negative else patch.invert(("flop", other), complements)
                                   for other, negative, _, _ in cube]
                        for bit, inverted in choice:
                            signals.append(patch.invert(("base", bit), complements) if inverted else ("base", bit))
                            cones[name]["cuts"].add(bit)
                        cones[name]["cuts"].add(base_d)
                        if joins == "or2":
                            return patch.gate2("or2", ("base", base_d), patch.tree("and", signals, False, complements),
                                               complements)
                        return patch.gate2("and2", ("base", base_d), patch.tree("and", signals, True, complements),
                                           complements)
            return None

        results = {}
        for name in endpoints:
            near = flop_of[name]["place"] if name in flop_of else places[name][1:]
            cones[name] = {"cells": set(), "cuts": set(), "near": near}
            before = len(patch.nodes)
            results[name] = None
            if name in changed:
                results[name] = masked(name, near) or shannon(name, near)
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
        # Map the gates by their estimated paths
        # Every endpoint is timed at the shortest period, because the paths
        # between the clocks are held to it as well. Each gate first takes
        # the free spare nearest a point between its inputs and its
        # endpoint, cone by cone, and then gates move or swap while the
        # estimated lateness, slew and wire fall.
        spots, spare_sets = {}, {}
        for kind, items in free.items():
            for spare, where in items:
                spots[spare] = (kind, where)
                spare_sets.setdefault(kind, set()).add(spare)
        pin_places = {}

        def base_pins(bit):
            """Pin places of a base net, its driver's resistance, the load that it has already and its driver's place."""
            if bit not in pin_places:
                # A macro's place is its corner, not its pin, so macros give no pin place
                def cell_place(instance):
                    return places[instance][1:] if instance in places and "_ASAP7_" in places[instance][0] else None

                driver = base_sim.drivers.get(bit)
                source = cell_place(driver[0]) if driver else None
                pins = [source] + [cell_place(instance) for instance, _, _ in base_sim.loads.get(bit, [])]
                pins = [item for item in pins if item]
                master = places[driver[0]][0] if driver and driver[0] in places else ""
                size = re.search(r"x(\d*)(?:p(\d+))?f?$", master.split("_")[0])
                strength = 2.0
                if size:
                    strength = float(f"{size.group(1) or 0}.{size.group(2) or 0}") or 0.5
                own = PIN_CAP * len(pins)
                if pins:
                    own += WIRE_CAP * (max(item[0] for item in pins) - min(item[0] for item in pins)
                                       + max(item[1] for item in pins) - min(item[1] for item in pins))
                # Hold buffers drive about half as hard as their size says
                if master.startswith("HB"):
                    strength /= 2
                pin_places[bit] = (pins, DRIVE_UNIT / strength, own, source)
            return pin_places[bit]

        ends = {}
        for name in endpoints:
            target = flop_of[name]["spare"] if name in flop_of else name
            ends[name] = (results[name], places[target][1:])
        mapper = Mapper(patch.nodes, ends, {name: flop["place"] for name, flop in flop_of.items()},
                        {name: places[flop["neighbour"]][1:] for name, flop in flop_of.items()}, base_pins, spots,
                        spare_sets, min(periods.values()))
        mapper.initial(order, owner)
        say(f"mapped {len(patch.nodes)} gates by distance, cost {mapper.cost():.3f}")
        value, rounds = mapper.improve()
        say(f"moved and swapped gates in {rounds} rounds, cost {value:.3f}")

        # Split the nets that are still slow
        # Moves after a split can slow another net, so splits and moves
        # take turns until no split helps.
        buffered = 0
        for _ in range(4):
            more = mapper.buffer(say)
            if not more:
                break
            buffered += more
            value, rounds = mapper.improve()
            say(f"moved and swapped gates again in {rounds} rounds, cost {value:.3f}")
        for name, (signal, _) in ends.items():
            results[name] = signal
        arrivals, slews, wire = mapper.timing()
        unbuffered = [{"net": str(signal[1]), "over_ns": round(slew - SLEW_AIM, 3)}
                      for signal, slew in sorted(slews.items(), key=repr) if slew > SLEW_AIM]
        say(f"buffered {buffered} nets, {len(unbuffered)} left over the slew aim of {SLEW_AIM} ns, "
            f"{wire:.0f} um of patch wire by estimate")
        for name in sorted(arrivals, key=lambda item: -arrivals[item])[:8]:
            say(f"  estimated arrival {arrivals[name]:.3f} ns at {name}")
        free = {kind: [(spare, spots[spare][1]) for spare in sorted(names)] for kind, names in spare_sets.items()}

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
            "gates": [{"kind": node["kind"], "spare": node["spare"], "master": node["master"],
                       "inputs": [list(item) for item in node["inputs"]]} for node in patch.nodes],
            "results": {name: list(signal) for name, signal in results.items()},
            "used": {kind: sorted(names) for kind, names in used.items()},
            "free_by_cluster": dict(sorted(clusters.items())),
            "unbuffered": unbuffered,
            "estimates": {net_name(signal, None) if signal[0] != "const" else "const": round(slew, 3)
                          for signal, slew in slews.items()},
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
