#!/usr/bin/env python3
"""Functional difference between two netlists of raffia_dpd, endpoint by endpoint."""

import argparse
import fnmatch
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import threading


class Failure(Exception):
    pass


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            name = match.group(1)
            if name not in cells:
                cells[name] = read_cell(name, text[match.end():end], path)
    return cells


def read_cell(name, body, path):
    cell = {"pins": {}, "functions": {}, "kind": "comb"}
    if re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
        cell["kind"] = "gate"
    elif re.search(r"^\s*ff\s*\(", body, re.M):
        cell["kind"] = "flop"
        state = re.search(r'^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', body, re.M)
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        if state is None or next_state is None:
            raise Failure(f"{path}: cannot read the flop of cell {name}")
        cell["state"] = state.groups()
        cell["next_state"] = next_state.group(1)
        # A flop whose state holds the complement of D (QN flops, and scan flops with SE low)
        tree = parse_expression(next_state.group(1))
        cell["inverting"] = not truth(tree, lambda pin: pin == "D")
    elif re.search(r"^\s*(latch|statetable)\s*\(", body, re.M) or re.search(r"^\s*memory\s*\(", body, re.M):
        cell["kind"] = "macro"
    pins = list(re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body, re.M))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        chunk = body[match.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", chunk, re.M)
        if direction is None:
            raise Failure(f"{path}: cell {name} pin {match.group(2)} has no direction")
        if direction.group(1) == "internal":
            continue
        cell["pins"][match.group(2)] = direction.group(1)
        function = re.search(r'^\s*function\s*:\s*"([^"]*)"', chunk, re.M)
        if function:
            cell["functions"][match.group(2)] = function.group(1)
    if cell["kind"] == "comb":
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if any(pin not in cell["functions"] for pin in outputs):
            cell["kind"] = "macro"
    return cell


# Boolean expressions of Liberty functions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            node = ("not", parse_unary())
        elif token == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token is None:
            raise Failure(f"short function {text!r}")
        else:
            take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise Failure(f"cannot read the function {text!r}")
    return tree


def truth(tree, value):
    kind = tree[0]
    if kind == "pin":
        return value(tree[1])
    if kind == "const":
        return bool(tree[1])
    if kind == "not":
        return not truth(tree[1], value)
    left = truth(tree[1], value)
    right = truth(tree[2], value)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# And-inverter graph shared by both netlists, so that equal structure gives equal literals

class Graph:
    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.variables = {}
        self.variable_names = {}

    def variable(self, name):
        if name not in self.variables:
            self.nodes.append(("var", name))
            node = len(self.nodes) - 1
            self.variables[name] = 2 * node
            self.variable_names[node] = name
        return self.variables[name]

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.nodes.append((a, b))
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], inputs) ^ 1
        left = self.evaluate(tree[1], inputs)
        right = self.evaluate(tree[2], inputs)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)


# Structural Verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ]+)|(\d+)|([()\[\]{},;.:=#])", re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastindex is None:
            continue
        value = match.group(match.lastindex)
        if match.lastindex == 1:
            value = ("id", value[1:])
        elif match.lastindex == 2:
            value = ("id", value)
        elif match.lastindex == 3:
            value = ("const", value)
        elif match.lastindex == 4:
            value = ("num", int(value))
        else:
            value = ("sym", value)
        tokens.append(value)
    return tokens


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.position = 0
        self.read_module()
        self.connect()

    def fail(self, message):
        raise Failure(f"{self.path}: {message} (token {self.position}: {self.tokens[self.position:self.position + 4]})")

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def read_range(self):
        if self.peek() == ("sym", "["):
            self.take()
            high = self.take("num")
            self.take("sym", ":")
            low = self.take("num")
            self.take("sym", "]")
            return (high, low)
        return None

    def read_module(self):
        self.take("id", "module")
        self.top = self.take("id")
        self.take("sym", "(")
        while self.peek() != ("sym", ")"):
            self.take()
        self.take()
        self.take("sym", ";")
        while True:
            kind, value = self.peek()
            if (kind, value) == ("id", "endmodule"):
                self.take()
                break
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                self.take()
                bits = self.read_range()
                while True:
                    name = self.take("id")
                    self.widths[name] = bits
                    if value in ("input", "output", "inout"):
                        self.ports[name] = value
                    if self.peek() == ("sym", ","):
                        self.take()
                        continue
                    break
                self.take("sym", ";")
            elif (kind, value) == ("id", "assign"):
                self.take()
                left = self.read_expression()
                self.take("sym", "=")
                right = self.read_expression()
                self.take("sym", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "id":
                self.read_instance()
            else:
                self.fail("unexpected statement")

    def read_expression(self):
        kind, value = self.peek()
        if (kind, value) == ("sym", "{"):
            self.take()
            bits = []
            while True:
                bits += self.read_expression()
                if self.peek() == ("sym", ","):
                    self.take()
                    continue
                break
            self.take("sym", "}")
            return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            digits = digits[1:]
            if int(width) != len(digits) or re.search(r"[xXzZ]", digits):
                self.fail(f"constant {value} is not a plain binary value")
            return ["const:" + digit for digit in digits]
        name = self.take("id")
        if self.peek() == ("sym", "["):
            self.take()
            high = self.take("num")
            if self.peek() == ("sym", ":"):
                self.take()
                low = self.take("num")
                self.take("sym", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("sym", "]")
            return [f"{name}[{high}]"]
        if name not in self.widths:
            self.fail(f"net {name} is not declared")
        bits = self.widths[name]
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_instance(self):
        master = self.take("id")
        if master not in self.library:
            self.fail(f"cell {master} is in no Liberty file")
        if self.peek() == ("sym", "#"):
            self.fail("parameters on a cell")
        name = self.take("id")
        self.take("sym", "(")
        pins = {}
        while self.peek() != ("sym", ")"):
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            bits = [] if self.peek() == ("sym", ")") else self.read_expression()
            self.take("sym", ")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if self.peek() == ("sym", ","):
                self.take()
        self.take()
        self.take("sym", ";")
        if name in self.cells:
            self.fail(f"cell {name} twice")
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Failure(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell["pins"].get(pin, cell["pins"].get(base))
                if direction is None:
                    raise Failure(f"{self.path}: cell {name} ({master}) has no pin {pin}")
                net = self.resolve(net)
                if direction == "output":
                    if net in self.drivers:
                        raise Failure(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    if bit in self.drivers:
                        raise Failure(f"{self.path}: input {bit} is driven inside")
                    self.drivers[bit] = ("port", bit)

    def port_bits(self, port):
        bits = self.widths[port]
        if bits is None:
            return [port]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def spare_cells(netlist, pattern):
    return {name for name in netlist.cells if pattern and fnmatch.fnmatchcase(name, pattern)}


def output_nets(netlist, name):
    master, pins = netlist.cells[name]
    directions = netlist.library[master]["pins"]
    return [net for pin, net in pins.items() if directions.get(pin, directions.get(pin.split("[")[0])) == "output"]


def register_key(name):
    return name.split("$")[0]


class Functions:
    """Literals of every net of one netlist, in terms of register, port and macro outputs."""

    def __init__(self, netlist, graph, trees):
        self.netlist = netlist
        self.graph = graph
        self.trees = trees
        self.literals = {}

    def boundary(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net.startswith("const:"):
                return None
            raise Failure(f"{self.netlist.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return "port:" + pin
        master = self.netlist.cells[name][0]
        kind = self.netlist.library[master]["kind"]
        if kind == "flop":
            return "reg:" + register_key(name) + "/" + pin
        if kind == "gate":
            return "gate:" + name + "/" + pin
        if kind == "macro":
            return "macro:" + name + "/" + pin
        return None

    def literal(self, net):
        net = self.netlist.resolve(net)
        if net in self.literals:
            return self.literals[net]
        if net.startswith("const:"):
            value = int(net[6:])
            self.literals[net] = value
            return value
        label = self.boundary(net)
        if label is not None:
            if label.startswith("reg:"):
                name, pin = self.netlist.drivers[net]
                cell = self.netlist.library[self.netlist.cells[name][0]]
                # The variable is the stored state, so that Q and QN flops meet on one name
                state, complement = cell["state"]
                function = cell["functions"][pin]
                value = self.graph.variable("reg:" + register_key(name))
                if cell["inverting"]:
                    value ^= 1
                if function == complement:
                    value ^= 1
                elif function != state:
                    raise Failure(f"flop {name} output {pin} is {function}")
                self.literals[net] = value
                return value
            value = self.graph.variable(label)
            self.literals[net] = value
            return value
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[name]
        tree = self.trees[(master, pin)]
        inputs = {}
        for input_pin in set(pin_names(tree)):
            if input_pin not in pins:
                raise Failure(f"{self.netlist.path}: cell {name} leaves input {input_pin} open")
            inputs[input_pin] = self.literal(pins[input_pin])
        value = self.graph.evaluate(tree, inputs)
        self.literals[net] = value
        return value


def pin_names(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    return [name for branch in tree[1:] for name in pin_names(branch)]


def endpoints(netlist, left_out=(), skipped_ports=()):
    """Endpoint label and the net at it, for every register, gate and macro input and output port."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell["kind"] == "comb" or name in left_out:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell["pins"].get(pin, cell["pins"].get(base)) == "output":
                continue
            if cell["kind"] == "flop":
                points["reg:" + register_key(name) + "/" + pin] = net
            elif cell["kind"] == "gate":
                points["gate:" + name + "/" + pin] = net
            else:
                points["macro:" + name + "/" + pin] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and port not in skipped_ports:
            for bit in netlist.port_bits(port):
                points["port:" + bit] = bit
    return points


def registers(netlist, left_out=()):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.library[master]["kind"] == "flop" and name not in left_out:
            key = register_key(name)
            if key in found:
                raise Failure(f"{netlist.path}: two registers named {key}")
            found[key] = name
    return found


# Random simulation of the graph, 64 patterns a word

def simulate(graph, roots, words, seed, inputs=None):
    width = 64 * words
    mask = (1 << width) - 1
    generator = random.Random(seed)
    needed = set()
    stack = [literal >> 1 for literal in roots]
    while stack:
        node = stack.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        entry = graph.nodes[node]
        if entry[0] != "var":
            stack.append(entry[0] >> 1)
            stack.append(entry[1] >> 1)
    values = {0: 0}
    for node in sorted(needed):
        entry = graph.nodes[node]
        if entry[0] == "var":
            values[node] = generator.getrandbits(width) if inputs is None else inputs(entry[1])
        else:
            a, b = entry
            left = values[a >> 1] ^ (mask if a & 1 else 0)
            right = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = left & right

    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    return value


# Proof of the pairs left by simulation, one SAT call on each miter output

def prove(graph, pairs, abc, conflicts, folder):
    if not pairs:
        return {}
    needed = set()
    stack = [literal >> 1 for pair in pairs.values() for literal in pair]
    while stack:
        node = stack.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        entry = graph.nodes[node]
        if entry[0] != "var":
            stack += [entry[0] >> 1, entry[1] >> 1]
    order = sorted(needed)
    inputs = [node for node in order if graph.nodes[node][0] == "var"]
    path = os.path.join(folder, "miter.blif")
    labels = sorted(pairs)

    def name(literal):
        return "c0" if literal >> 1 == 0 else f"n{literal >> 1}"

    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(f"n{node}" for node in inputs) + "\n")
        handle.write(".outputs " + " ".join(f"m{index}" for index in range(len(labels))) + "\n")
        handle.write(".names c0\n")
        for node in order:
            entry = graph.nodes[node]
            if entry[0] == "var":
                continue
            a, b = entry
            handle.write(f".names {name(a)} {name(b)} n{node}\n{1 - (a & 1)}{1 - (b & 1)} 1\n")
        for index, label in enumerate(labels):
            a, b = pairs[label]
            handle.write(f".names {name(a)} {name(b)} m{index}\n")
            handle.write(f"{1 - (a & 1)}{b & 1} 1\n{a & 1}{1 - (b & 1)} 1\n")
        handle.write(".end\n")
    # SAT sweeping first merges the equal parts of both sides, so that most outputs become constant
    script = [f"read_blif {path}", "strash", "fraig", "backup"]
    for index in range(len(labels)):
        script += ["restore", f"cone -O {index}", f"sat -C {conflicts}"]
    result = subprocess.run([abc, "-c", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{abc} failed: {result.stderr.strip()[-300:]}")
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if len(answers) != len(labels):
        raise Failure(f"{abc} gave {len(answers)} answers for {len(labels)} miter outputs")
    return {label: {"UNSATISFIABLE": "equal", "SATISFIABLE": "changed", "UNDECIDED": "undecided"}[answer]
            for label, answer in zip(labels, answers)}


# Nets of the patched cone that the start netlist already has, as they are or inverted

BIASES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (4, "and"), (4, "or"), (1, "and")]


def biased_inputs(words, seed):
    """Input words by variable name, a share of them biased towards 0 or 1, so that wide decodes
    are seen active now and then. Seeding by name keeps the values of a variable the same
    whatever the order in which the graph created it."""
    def value(name):
        generator = random.Random(f"{seed}:{name}")
        result = 0
        for word in range(words):
            count, operation = BIASES[word % len(BIASES)]
            bits = generator.getrandbits(64)
            for _ in range(count - 1):
                other = generator.getrandbits(64)
                bits = bits & other if operation == "and" else bits | other
            result |= bits << (64 * word)
        return result
    return value


def support(graph, literal, limit):
    """Variables under a literal and the count of nodes, or None beyond limit nodes."""
    found = set()
    seen = set()
    stack = [literal >> 1]
    while stack:
        node = stack.pop()
        if node in seen or node == 0:
            continue
        seen.add(node)
        if len(seen) > limit:
            return None
        entry = graph.nodes[node]
        if entry[0] == "var":
            found.add(node)
        else:
            stack += [entry[0] >> 1, entry[1] >> 1]
    return found, len(seen)


def equal_nets(start, patched, start_functions, patched_functions, cone_cells, spares, abc, conflicts, folder,
               words=32, seed=1, candidates_per_net=32):
    """Patched cone nets proved equal or complementary to a start net: candidates by simulation,
    ranked by how close their support is, then proved by SAT."""
    graph = start_functions.graph
    targets = {}
    for name, cell in cone_cells.items():
        pins = patched.library[cell["master"]]["pins"]
        for pin, net in cell["pins"].items():
            if pins.get(pin) == "output":
                targets[net] = patched_functions.literal(net)
    stops = {}
    details = {}
    for net, literal in targets.items():
        if literal in (0, 1):
            stops[net] = f"const:{literal}"
            details[net] = {"label": stops[net], "start_net": None, "proved": 0}

    # Start nets driven by a cell, with their drivers' rank: spares and ties last
    drivers = {}
    unreadable = 0
    for net, (name, pin) in start.drivers.items():
        if name == "port":
            continue
        try:
            literal = start_functions.literal(net)
        except Failure:
            unreadable += 1
            continue
        if literal in (0, 1):
            continue
        master = start.cells[name][0]
        rank = 1 if name in spares or master.startswith("TIE") else 0
        drivers[net] = (literal, rank, name, pin)

    width = 64 * words
    mask = (1 << width) - 1
    value = simulate(graph, [entry[0] for entry in drivers.values()] + list(targets.values()), words, seed,
                     inputs=biased_inputs(words, seed))

    def signature(literal):
        bits = value(literal)
        return (bits ^ mask, 1) if bits & 1 else (bits, 0)

    index = {}
    for net, (literal, rank, name, pin) in drivers.items():
        bits, polarity = signature(literal)
        index.setdefault(bits, []).append((net, polarity))

    # Candidates of each net, closest support first. A start net whose cone is far larger than
    # any target's is not traced to the end and comes last.
    supports = {net: support(graph, literal, 1000000) or (set(), 0) for net, literal in targets.items()
                if net not in stops}
    limit = 4 * max([entry[1] for entry in supports.values()] + [0]) + 2000
    theirs_by_net = {}
    pairs = {}
    structural = {}
    cut = 0
    for net, literal in sorted(targets.items()):
        if net in stops:
            continue
        bits, polarity = signature(literal)
        own = supports[net][0]
        ranked = []
        for other, other_polarity in index.get(bits, []):
            other_literal, rank, name, pin = drivers[other]
            inverted = polarity ^ other_polarity
            if other_literal ^ inverted == literal:
                structural.setdefault(net, []).append((other, inverted))
                continue
            if other not in theirs_by_net:
                theirs_by_net[other] = support(graph, other_literal, limit)
            theirs = theirs_by_net[other]
            distance = len(own ^ theirs[0]) if theirs is not None else len(own) + 1000000
            ranked.append((distance, rank, inverted, other))
        ranked.sort()
        if len(ranked) > candidates_per_net:
            cut += 1
        for distance, rank, inverted, other in ranked[:candidates_per_net]:
            pairs[(net, other, inverted)] = (literal, drivers[other][0] ^ inverted)

    labels = {f"{position}": key for position, key in enumerate(sorted(pairs))}
    verdicts = prove(graph, {label: pairs[key] for label, key in labels.items()}, abc, conflicts, folder)
    proved = {}
    for label, key in labels.items():
        if verdicts[label] == "equal":
            net, other, inverted = key
            proved.setdefault(net, []).append((other, inverted))
    for net, found in structural.items():
        proved.setdefault(net, []).extend(found)

    # The start net's driver, not a spare or a tie where there is a choice, then the same polarity
    for net, found in proved.items():
        other, inverted = min(found, key=lambda entry: (drivers[entry[0]][1], entry[1], entry[0]))
        literal, rank, name, pin = drivers[other]
        stops[net] = ("inverse:" if inverted else "equal:") + name + "/" + pin
        details[net] = {"label": stops[net], "start_net": other, "proved": len(found)}
    counts = {
        "nets_tried": len(targets),
        "start_nets_unreadable": unreadable,
        "candidate_pairs": len(pairs),
        "pairs_equal_by_structure": sum(len(found) for found in structural.values()),
        "pairs_undecided": sum(1 for verdict in verdicts.values() if verdict == "undecided"),
        "nets_with_candidates_cut": cut,
    }
    return stops, details, counts


def used_by_stops(start, freed, details):
    """Freed start cells that a stop net still needs."""
    used = set()
    stack = [start.drivers[entry["start_net"]][0] for entry in details.values() if entry["start_net"]]
    while stack:
        name = stack.pop()
        if name in used or name not in freed:
            continue
        used.add(name)
        master, pins = start.cells[name]
        for pin, net in pins.items():
            if start.library[master]["pins"].get(pin) == "input":
                driver = start.drivers.get(start.resolve(net))
                if driver and driver[0] != "port":
                    stack.append(driver[0])
    return used


# Fan-in cone of a set of nets in the new netlist, as cells and boundary names

def cone(netlist, functions, start_registers, nets, stops=None):
    cells = {}
    boundary = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("const:"):
            boundary[net] = net
            continue
        if stops and net in stops:
            boundary[net] = stops[net]
            continue
        label = functions.boundary(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise Failure(f"{netlist.path}: net {net} has no driver")
        name, pin = driver
        if label is not None:
            if label.startswith("reg:"):
                key = register_key(name)
                if key in start_registers:
                    label = "reg:" + start_registers[key] + "/" + pin
                else:
                    label = "new:" + name + "/" + pin
            boundary[net] = label
            continue
        master, pins = netlist.cells[name]
        cell = netlist.library[master]
        if name in cells:
            continue
        if not [p for p, direction in cell["pins"].items() if direction == "input"] and master.startswith("TIE"):
            boundary[net] = "const:" + cell["functions"][pin]
            continue
        cells[name] = {"master": master, "pins": {p: netlist.resolve(n) for p, n in pins.items()}}
        for input_pin, input_net in pins.items():
            if cell["pins"].get(input_pin) == "input":
                stack.append(input_net)
    return cells, boundary


def freed_cells(netlist, cut_pins):
    """Combinational cells of a netlist that drive nothing once the given input pins are cut."""
    used_bits = {bit for port, direction in netlist.ports.items() if direction == "output"
                 for bit in netlist.port_bits(port)}
    cut = set(cut_pins)
    freed = set()
    work = sorted({name for name, _ in cut})
    while work:
        candidates = set()
        for name in work:
            for pin, net in netlist.cells[name][1].items():
                driver = netlist.drivers.get(netlist.resolve(net))
                if driver and driver[0] != "port" and driver[0] not in freed:
                    candidates.add(driver[0])
        work = []
        for name in sorted(candidates):
            master, pins = netlist.cells[name]
            cell = netlist.library[master]
            if cell["kind"] != "comb":
                continue
            outputs = [netlist.resolve(net) for pin, net in pins.items()
                       if cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0])) == "output"]
            if any(net in used_bits for net in outputs):
                continue
            if all((load, pin) in cut or load in freed for net in outputs for load, pin in netlist.loads.get(net, [])):
                freed.add(name)
                work.append(name)
    return freed


def clock_source(netlist, net):
    """Driver of a register's clock, through buffers."""
    for _ in range(16):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise Failure(f"{netlist.path}: clock net {net} has no driver")
        name, pin = driver
        if name == "port":
            return "port:" + pin
        master, pins = netlist.cells[name]
        if netlist.library[master]["kind"] == "gate":
            return "gate:" + name
        if not master.startswith("BUF"):
            return "cell:" + name
        net = pins["A"]
    raise Failure(f"{netlist.path}: clock of {net} runs through 16 buffers")


def difference(arguments):
    library = read_liberty(arguments.lib)
    trees = {}
    for master, cell in library.items():
        if cell["kind"] == "comb":
            for pin, function in cell["functions"].items():
                trees[(master, pin)] = parse_expression(function)
    start = Netlist(arguments.start, library)
    patched = Netlist(arguments.patched, library)
    if start.top != patched.top:
        raise Failure(f"tops differ: {start.top} and {patched.top}")
    start_ports = {port: (direction, start.widths[port]) for port, direction in start.ports.items()}
    patched_ports = {port: (direction, patched.widths[port]) for port, direction in patched.ports.items()}
    if start_ports != patched_ports:
        raise Failure("the netlists have different ports")

    graph = Graph()
    start_functions = Functions(start, graph, trees)
    patched_functions = Functions(patched, graph, trees)
    start_spares = spare_cells(start, arguments.spares)
    unused_spares = {name for name in start_spares if not output_nets(start, name)}
    patched_unused = {name for name in spare_cells(patched, arguments.spares) if not output_nets(patched, name)}
    skipped_ports = set(arguments.skip_output or [])
    for port in skipped_ports:
        if patched.ports.get(port) != "output":
            raise Failure(f"{port} is no output port")
    start_points = endpoints(start, unused_spares, skipped_ports)
    patched_points = endpoints(patched, patched_unused, skipped_ports)
    start_registers = registers(start, unused_spares)
    patched_registers = registers(patched, patched_unused)
    new_registers = sorted(set(patched_registers) - set(start_registers))
    removed_registers = sorted(set(start_registers) - set(patched_registers))

    # Endpoints on both sides, by structure first
    pairs = {}
    verdicts = {}
    for label in sorted(set(start_points) & set(patched_points)):
        old = start_functions.literal(start_points[label])
        new = patched_functions.literal(patched_points[label])
        if old == new:
            verdicts[label] = "equal"
        else:
            pairs[label] = (old, new)
    structural = len(verdicts)

    # Then by simulation, which can only show a difference
    if pairs:
        value = simulate(graph, [literal for pair in pairs.values() for literal in pair], 16, 1)
        for label, (old, new) in list(pairs.items()):
            if value(old) != value(new):
                verdicts[label] = "changed"
                del pairs[label]
    simulated = len(verdicts) - structural

    # And by SAT for the rest
    with tempfile.TemporaryDirectory() as folder:
        verdicts.update(prove(graph, pairs, arguments.abc, arguments.conflicts, folder))

    for label in sorted(set(start_points) - set(patched_points)):
        verdicts[label] = "removed"
    changed = sorted(label for label, verdict in verdicts.items() if verdict in ("changed", "undecided"))
    undecided = sorted(label for label, verdict in verdicts.items() if verdict == "undecided")
    new_points = sorted(label for label in patched_points if label not in start_points)

    # Cone of the changed endpoints and the new registers' inputs
    roots = [patched_points[label] for label in changed]
    roots += [patched_points[label] for label in new_points if not label.endswith("/CLK")]
    stops = {}
    if arguments.stop_at_equal:
        full_cells, _ = cone(patched, patched_functions, start_registers, roots)
        with tempfile.TemporaryDirectory() as folder:
            stops, stop_details, stop_counts = equal_nets(start, patched, start_functions, patched_functions,
                                                          full_cells, start_spares, arguments.abc,
                                                          arguments.conflicts, folder)
    cells, boundary = cone(patched, patched_functions, start_registers, roots, stops)

    result = {
        "start": arguments.start,
        "patched": arguments.patched,
        "new_registers": [],
        "removed_registers": [start_registers[key] for key in removed_registers],
        "changed_endpoints": [],
        "cone_cells": cells,
        "boundary_nets": boundary,
        "counts": {},
    }
    start_clocks = {name: clock_source(start, start.cells[name][1]["CLK"]) for name in start_registers.values()}
    for key in new_registers:
        name = patched_registers[key]
        master, pins = patched.cells[name]
        source = clock_source(patched, pins["CLK"])
        siblings = [other for other, other_source in start_clocks.items() if other_source == source]
        result["new_registers"].append({"name": name, "master": master, "clock": source,
                                        "d_net": patched.resolve(pins["D"]), "siblings": sorted(siblings)})
    for label in changed:
        kind, rest = label.split(":", 1)
        if kind == "reg":
            key, pin = rest.rsplit("/", 1)
            target = start_registers[key] + "/" + pin
        elif kind == "port":
            target = rest
        else:
            target = rest
        result["changed_endpoints"].append({"endpoint": label, "kind": kind, "target": target,
                                            "net": patched.resolve(patched_points[label]),
                                            "verdict": verdicts[label]})
    # Cells of the start netlist that the changed endpoints leave without a load, which the round
    # is expected to sweep
    cut = []
    for label in changed:
        kind, rest = label.split(":", 1)
        if kind == "port":
            continue
        name, pin = rest.rsplit("/", 1)
        if kind == "reg":
            cut.append((start_registers[name], pin))
        elif kind in ("gate", "macro"):
            cut.append((name, pin))
    freed = freed_cells(start, cut)
    if arguments.stop_at_equal:
        freed -= used_by_stops(start, freed, {net: stop_details[net] for net in boundary if net in stop_details})

    result["counts"] = {
        "endpoints": len(set(start_points) | set(patched_points)),
        "equal_by_structure": structural,
        "changed_by_simulation": simulated,
        "decided_by_sat": len(pairs),
        "changed_endpoints": len(changed),
        "undecided_endpoints": len(undecided),
        "new_registers": len(new_registers),
        "removed_registers": len(removed_registers),
        "cone_cells": len(cells),
        "boundary_nets": len(boundary),
        "start_cells_freed": len(freed),
    }
    if arguments.spares:
        result["counts"]["spare_cells"] = len(start_spares)
        result["counts"]["spare_cells_unused"] = len(unused_spares)
    if arguments.stop_at_equal:
        result["counts"]["cone_cells_without_stop"] = len(full_cells)
        result["counts"]["stopped_nets"] = sum(1 for net in boundary if net in stops)
        result["counts"].update(stop_counts)
        result["stopped_nets"] = {net: stop_details[net] for net in sorted(boundary) if net in stop_details}
    return result


def write_tcl_data(result, path):
    """The difference as Tcl lists, one record a line, for the layout round."""
    with open(path, "w") as handle:
        for register in result["new_registers"]:
            handle.write(tcl_list(["register", register["name"], register["master"], register["clock"],
                                   register["d_net"], tcl_list(register["siblings"])]) + "\n")
        for name in result["removed_registers"]:
            handle.write(tcl_list(["removed", name]) + "\n")
        for endpoint in result["changed_endpoints"]:
            handle.write(tcl_list(["endpoint", endpoint["kind"], endpoint["target"], endpoint["net"]]) + "\n")
        for net, label in sorted(result["boundary_nets"].items()):
            handle.write(tcl_list(["boundary", net, label]) + "\n")
        for name, cell in sorted(result["cone_cells"].items()):
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                pins += [pin, net]
            handle.write(tcl_list(["cell", name, cell["master"], tcl_list(pins)]) + "\n")


def tcl_word(word):
    if word == "" or re.search(r'[\s{}"\\;]', word):
        return "{" + word + "}"
    return word


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release netlist")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--json", help="difference as JSON")
    parser.add_argument("--tcl", help="difference as Tcl lists for the layout round")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=2000000)
    parser.add_argument("--stop-at-equal", action="store_true",
                        help="stop the cone at nets proved equal or complementary to a start net")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="cells of this name pattern are unused spares, neither registers nor endpoints")
    parser.add_argument("--skip-output", action="append", metavar="PORT",
                        help="output port left out of the endpoints, once a port")
    arguments = parser.parse_args()
    try:
        result = difference(arguments)
    except (Failure, OSError) as error:
        print(f"netlist_difference: FAIL {error}", file=sys.stderr)
        return 1
    counts = result["counts"]
    for name, value in counts.items():
        print(f"difference: {name} {value}")
    for register in result["new_registers"]:
        print(f"difference: new register {register['name']} on {register['clock']}")
    for name in result["removed_registers"]:
        print(f"difference: removed register {name}")
    for endpoint in result["changed_endpoints"]:
        print(f"difference: {endpoint['verdict']} {endpoint['endpoint']}")
    for net, stop in result.get("stopped_nets", {}).items():
        print(f"difference: stopped {net} at {stop['label']}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
    if arguments.tcl:
        write_tcl_data(result, arguments.tcl)
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
