#!/usr/bin/env python3
"""Cone of a netlist difference mapped onto the kinds of the layout's spare cells."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_difference import Failure, Graph, parse_expression, read_liberty, tcl_list, truth  # noqa: E402

# Spare kinds as the spare stage places them: cell, input pins, output pin, function, count a group
KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y", "!(A*B)", 4),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y", "!(A+B)", 4),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", "!(A1*A2+B1*B2)", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", "!((A1+A2)*(B1+B2))", 1),
    "inv": ("INVx1_ASAP7_75t_R", ["A"], "Y", "!A", 2),
    "xor2": ("XOR2x2_ASAP7_75t_R", ["A", "B"], "Y", "A*!B+!A*B", 1),
    "buf": ("BUFx4_ASAP7_75t_R", ["A"], "Y", "A", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", [], "L", "0", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", [], "H", "1", 1),
}
SEQUENTIAL_KINDS = {"sdfh": "SDFHx1_ASAP7_75t_R"}

# Three-input forms of the AOI22 and OAI22 with one pair of inputs joined, offered to the mapper
JOINED = {
    "aoi21": ("aoi22", ["A1", "A2", "B"], "!(A1*A2+B)", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}),
    "oai21": ("oai22", ["A1", "A2", "B"], "!((A1+A2)*B)", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}),
}

# Mapping scripts tried, the one with the fewest gates kept, then the one that takes the fewest groups
SCRIPTS = [
    "strash; map -a",
    "strash; dch; map -a",
    "strash; dch -f; map -a",
    "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance; "
    "dch; map -a",
    "strash; dc2; dch -f; map -a",
    "strash; dch; amap",
]

HEADER = ("# Records one a line, endpoint <kind> <target> <net> and boundary <net> <label> and "
          "gate <name> <spare kind> {<pin> <net> ...} as Tcl lists. A boundary net stands for the layout "
          "net on the output pin that its label names. An inverse: boundary is named !<net> after the "
          "patched net that is its complement, and it too stands for that pin's own net, which the gates "
          "invert where needed. Every other net is new, and the gate that drives an endpoint's net drives "
          "that endpoint.")


def truth_table(tree, pins):
    rows = itertools.product([False, True], repeat=len(pins))
    return [truth(tree, lambda pin: bits[pins.index(pin)]) for bits in rows]


def check_kinds(library):
    """The kinds' pins and functions against the Liberty."""
    for kind, (master, inputs, output, function, _) in KINDS.items():
        if master not in library:
            raise Failure(f"spare kind {kind}: cell {master} is in no Liberty file")
        cell = library[master]
        pins = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        if pins != sorted(inputs) or cell["pins"].get(output) != "output":
            raise Failure(f"spare kind {kind}: {master} has pins {sorted(cell['pins'])}")
        liberty = truth_table(parse_expression(cell["functions"][output]), inputs)
        if liberty != truth_table(parse_expression(function), inputs):
            raise Failure(f"spare kind {kind}: {master} computes {cell['functions'][output]}, not {function}")
    for kind, master in SEQUENTIAL_KINDS.items():
        if master not in library:
            raise Failure(f"spare kind {kind}: cell {master} is in no Liberty file")


# Cone as an and-inverter graph over the layout nets at its boundary

class Cone:
    def __init__(self, difference, library):
        if difference.get("new_registers"):
            raise Failure("the difference has new registers, which spare logic alone does not make")
        self.endpoints = difference["changed_endpoints"]
        self.boundary = difference["boundary_nets"]
        self.cells = difference["cone_cells"]
        self.library = library
        self.graph = Graph()
        self.inputs = {}
        self.boundary_names = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            pins = library[cell["master"]]["pins"]
            for pin, net in cell["pins"].items():
                if pins.get(pin) == "output":
                    self.drivers[net] = (name, pin)
        for net, label in sorted(self.boundary.items()):
            kind = label.split(":", 1)[0]
            if kind not in ("reg", "port", "macro", "gate", "const", "equal", "inverse"):
                raise Failure(f"boundary {net} has the label {label}, which no layout net answers")
            if kind == "const":
                continue
            # The complement of an inverse: net is what the layout has
            name = "!" + net if kind == "inverse" else net
            self.boundary_names[net] = name
            self.inputs[name] = self.graph.variable(name)
        self.literals = {}
        self.outputs = {}
        for endpoint in self.endpoints:
            self.outputs[endpoint["net"]] = self.literal(endpoint["net"])

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        if net in self.boundary:
            label = self.boundary[net]
            if label.startswith("const:"):
                value = int(label[6:])
            elif label.startswith("inverse:"):
                value = self.inputs["!" + net] ^ 1
            else:
                value = self.inputs[net]
        elif net in self.drivers:
            name, pin = self.drivers[net]
            cell = self.cells[name]
            tree = parse_expression(self.library[cell["master"]]["functions"][pin])
            inputs = {}
            for input_pin in cone_pins(tree):
                if input_pin not in cell["pins"]:
                    raise Failure(f"cone cell {name} leaves input {input_pin} open")
                inputs[input_pin] = self.literal(cell["pins"][input_pin])
            value = self.graph.evaluate(tree, inputs)
        else:
            raise Failure(f"net {net} is neither a boundary net nor driven in the cone")
        self.literals[net] = value
        return value


def cone_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(cone_pins(branch) for branch in tree[1:]))


# BLIF, with plain signal names that ABC reads

def write_aig_blif(graph, inputs, outputs, path):
    """inputs: signal name to variable literal; outputs: signal name to literal."""
    needed = set()
    stack = [literal >> 1 for literal in outputs.values()]
    while stack:
        node = stack.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        entry = graph.nodes[node]
        if entry[0] != "var":
            stack += [entry[0] >> 1, entry[1] >> 1]
    names = {literal >> 1: name for name, literal in inputs.items()}

    def signal(literal):
        node = literal >> 1
        return "const0" if node == 0 else names.get(node, f"a{node}")

    with open(path, "w") as handle:
        handle.write(".model cone\n.inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(sorted(outputs)) + "\n.names const0\n")
        for node in sorted(needed):
            entry = graph.nodes[node]
            if entry[0] == "var":
                if node not in names:
                    raise Failure(f"variable {entry[1]} is no boundary net")
                continue
            a, b = entry
            handle.write(f".names {signal(a)} {signal(b)} a{node}\n{1 - (a & 1)}{1 - (b & 1)} 1\n")
        for name, literal in sorted(outputs.items()):
            handle.write(f".names {signal(literal)} {name}\n{1 - (literal & 1)} 1\n")
        handle.write(".end\n")


def write_gate_blif(gates, inputs, outputs, path):
    """Gates as (name, kind, {pin: signal}); every kind written as its own cover."""
    with open(path, "w") as handle:
        handle.write(".model mapped\n.inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(sorted(outputs)) + "\n")
        for name, kind, pins in gates:
            _, input_pins, output_pin, function, _ = KINDS[kind]
            table = truth_table(parse_expression(function), input_pins)
            handle.write(".names " + " ".join([pins[pin] for pin in input_pins] + [pins[output_pin]]) + "\n")
            for bits, value in zip(itertools.product("01", repeat=len(input_pins)), table):
                if value:
                    handle.write(("".join(bits) + " 1" if input_pins else "1") + "\n")
        handle.write(".end\n")


def genlib(path, kinds=None):
    with open(path, "w") as handle:
        for kind, (_, inputs, output, function, _) in KINDS.items():
            if kinds is not None and kind not in kinds:
                continue
            if not inputs:
                handle.write(f"GATE {kind} 1 {output}=CONST{function};\n")
                continue
            phase = {"buf": "NONINV", "xor2": "UNKNOWN"}.get(kind, "INV")
            handle.write(f"GATE {kind} 1 {output}={function}; PIN * {phase} 1 999 1 0 1 0\n")
        for name, (kind, _, function, _) in JOINED.items():
            if kinds is not None and kind not in kinds:
                continue
            handle.write(f"GATE {name} 1 Y={function}; PIN * INV 1 999 1 0 1 0\n")


def read_mapped_blif(path):
    """Gates of ABC's mapped BLIF, with .names of one input or none turned into gates."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    gates = []
    position = 0
    while position < len(lines):
        words = lines[position]
        position += 1
        if words[0] == ".gate":
            kind = words[1]
            pins = dict(word.split("=", 1) for word in words[2:])
            if kind in JOINED:
                kind, _, _, joined = JOINED[kind]
                pins = {pin: pins[source] for pin, source in joined.items()} | {"Y": pins["Y"]}
            if kind not in KINDS:
                raise Failure(f"the mapping uses {kind}, which is no spare kind")
            gates.append((kind, pins))
        elif words[0] == ".names":
            cover = []
            while position < len(lines) and not lines[position][0].startswith("."):
                cover.append(lines[position])
                position += 1
            signals = words[1:]
            if len(signals) == 1:
                gates.append(("tiehi" if cover == [["1"]] else "tielo", {"L" if cover != [["1"]] else "H": signals[0]}))
            elif len(signals) == 2 and cover in ([["1", "1"]], [["0", "1"]]):
                gates.append(("buf" if cover == [["1", "1"]] else "inv", {"A": signals[0], "Y": signals[1]}))
            else:
                raise Failure(f"the mapping has a cover of {len(signals) - 1} inputs: {' '.join(signals)}")
        elif words[0] not in (".model", ".inputs", ".outputs", ".end"):
            raise Failure(f"cannot read the mapped line {' '.join(words)}")
    return gates


def groups_needed(kinds):
    """Spare groups that a count of gates by kind takes at the least."""
    return max([-(-count // KINDS[kind][4]) for kind, count in kinds.items()] + [0])


def count_kinds(kinds):
    counts = {}
    for kind in kinds:
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def map_cone(cone, abc, folder, kinds=None):
    """Best mapping over the scripts, as gates on the cone's signal names."""
    inputs = {f"i{index}": cone.inputs[name] for index, name in enumerate(sorted(cone.inputs))}
    input_names = {f"i{index}": name for index, name in enumerate(sorted(cone.inputs))}
    # An endpoint whose net is a boundary net as it is needs no gate
    mapped_nets = sorted(net for net in cone.outputs if net not in cone.inputs)
    if not mapped_nets:
        return (None, []), [], input_names, {}
    output_names = {f"o{index}": net for index, net in enumerate(mapped_nets)}
    outputs = {signal: cone.outputs[net] for signal, net in output_names.items()}
    write_aig_blif(cone.graph, inputs, outputs, os.path.join(folder, "cone.blif"))
    genlib(os.path.join(folder, "spare.genlib"), kinds)
    trials = []
    for index, script in enumerate(SCRIPTS):
        mapped = os.path.join(folder, f"mapped{index}.blif")
        command = f"read_genlib {folder}/spare.genlib; read_blif {folder}/cone.blif; {script}; write_blif {mapped}"
        result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(mapped):
            trials.append((script, None))
            continue
        gates = read_mapped_blif(mapped)
        trials.append((script, gates))
    mapped = [(len(gates), groups_needed(count_kinds(kind for kind, _ in gates)), index)
              for index, (script, gates) in enumerate(trials) if gates is not None]
    if not mapped:
        raise Failure(f"{abc} mapped the cone with no script")
    best = trials[min(mapped)[2]]
    return best, trials, input_names, output_names


def name_gates(gates, input_names, output_names, prefix):
    """Gates named, and their signals renamed to boundary nets, endpoint nets or new nets."""
    renamed = {}
    renamed.update(input_names)
    renamed.update(output_names)
    count = itertools.count()
    result = []
    for index, (kind, pins) in enumerate(gates):
        named = {}
        for pin, signal in sorted(pins.items()):
            if signal not in renamed:
                renamed[signal] = f"{prefix}_net{next(count)}"
            named[pin] = renamed[signal]
        result.append((f"{prefix}_gate{index}", kind, named))
    return result


def plant_fault(gates):
    """Swap the kind of the first two-input gate, for the selftest."""
    for index, (name, kind, pins) in enumerate(gates):
        if kind in ("nand2", "nor2"):
            gates[index] = (name, "nor2" if kind == "nand2" else "nand2", pins)
            return gates
    raise Failure("no two-input gate to plant a fault in")


def write_data(path, endpoints, boundary, gates):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for endpoint in endpoints:
            handle.write(tcl_list(["endpoint", endpoint["kind"], endpoint["target"], endpoint["net"]]) + "\n")
        for net, label in sorted(boundary.items()):
            handle.write(tcl_list(["boundary", net, label]) + "\n")
        for name, kind, pins in gates:
            words = []
            for pin, net in sorted(pins.items()):
                words += [pin, net]
            handle.write(tcl_list(["gate", name, kind, tcl_list(words)]) + "\n")


def tcl_split(line):
    """Words of a Tcl list line, braces grouping."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            for end in range(position, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            else:
                raise Failure(f"unbalanced braces in {line!r}")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def read_data(path):
    endpoints, boundary, gates = [], {}, []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = tcl_split(line)
            if words[0] == "endpoint" and len(words) == 4:
                endpoints.append(words[1:])
            elif words[0] == "boundary" and len(words) == 3:
                boundary[words[1]] = words[2]
            elif words[0] == "gate" and len(words) == 4:
                pins = tcl_split(words[3])
                gates.append((words[1], words[2], dict(zip(pins[0::2], pins[1::2]))))
            else:
                raise Failure(f"{path}: cannot read the line {line.strip()!r}")
    return endpoints, boundary, gates


def prove_data(cone, path, abc, conflicts, folder):
    """The written data against the cone, by ABC's combinational equivalence check."""
    endpoints, boundary, gates = read_data(path)
    signals = {}

    def signal(net):
        if net not in signals:
            signals[net] = f"s{len(signals)}"
        return signals[net]

    physical = {net for net, label in boundary.items() if not label.startswith("const:")}
    if not physical <= set(cone.inputs):
        raise Failure(f"{path}: boundary nets {sorted(physical - set(cone.inputs))} are not the cone's")
    for name in sorted(cone.inputs):
        signal(name)
    gate_list = []
    driven = set()
    for name, kind, pins in gates:
        if kind not in KINDS:
            raise Failure(f"{path}: gate {name} is of kind {kind}, which is no combinational spare kind")
        _, input_pins, output_pin, _, _ = KINDS[kind]
        if sorted(pins) != sorted(input_pins + [output_pin]):
            raise Failure(f"{path}: gate {name} ({kind}) has pins {sorted(pins)}")
        if pins[output_pin] in driven or pins[output_pin] in physical:
            raise Failure(f"{path}: net {pins[output_pin]} has two drivers")
        driven.add(pins[output_pin])
        gate_list.append((name, kind, {pin: signal(net) for pin, net in pins.items()}))
    for name, kind, pins in gates:
        for pin, net in pins.items():
            if pin != KINDS[kind][2] and net not in driven and net not in physical:
                raise Failure(f"{path}: gate {name} pin {pin} reads {net}, which nothing drives")
    nets = sorted({endpoint[2] for endpoint in endpoints})
    if nets != sorted(cone.outputs):
        raise Failure(f"{path}: endpoint nets differ from the cone's")
    for net in nets:
        if net not in driven and net not in physical:
            raise Failure(f"{path}: endpoint net {net} has no driver")
    # Endpoints on a boundary net get an output of their own through a buffer in the proof only
    output_names = {}
    for index, net in enumerate(nets):
        output_names[f"o{index}"] = net
        gate_list.append((f"out{index}", "buf", {"A": signal(net), "Y": f"o{index}"}))
    input_signals = {signal(name): cone.inputs[name] for name in cone.inputs}
    write_aig_blif(cone.graph, input_signals, {name: cone.outputs[net] for name, net in output_names.items()},
                   os.path.join(folder, "reference.blif"))
    write_gate_blif(gate_list, input_signals, output_names, os.path.join(folder, "candidate.blif"))
    command = f"cec -C {conflicts} {folder}/reference.blif {folder}/candidate.blif"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise Failure(f"{abc} failed: {result.stderr.strip()[-300:]}")
    if re.search(r"Networks are equivalent", result.stdout):
        return "equal"
    if re.search(r"NOT EQUIVALENT", result.stdout):
        return "unequal"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("difference", help="JSON of the netlist difference")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--tcl", required=True, help="mapped cone as Tcl lists for the layout")
    parser.add_argument("--json", required=True, help="summary")
    parser.add_argument("--prefix", default="spare_fix", help="start of the gate and new net names")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=1000000)
    parser.add_argument("--plant-fault", action="store_true", help="corrupt one mapped gate, to see the proof fail")
    parser.add_argument("--kinds", help="comma-separated spare kinds that the mapping may use (default: all)")
    arguments = parser.parse_args()
    kinds = None
    if arguments.kinds:
        kinds = set(arguments.kinds.split(","))
        unknown = kinds - set(KINDS)
        if unknown:
            parser.error(f"unknown spare kinds: {', '.join(sorted(unknown))}")

    written = arguments.tcl + ".new"
    for path in (arguments.tcl, arguments.json, written, arguments.tcl + ".rejected"):
        if os.path.exists(path):
            os.remove(path)
    try:
        library = read_liberty(arguments.lib)
        check_kinds(library)
        with open(arguments.difference) as handle:
            difference = json.load(handle)
        cone = Cone(difference, library)
        with tempfile.TemporaryDirectory() as folder:
            if cone.outputs:
                (script, gates), trials, input_names, output_names = map_cone(cone, arguments.abc, folder, kinds)
                gates = name_gates(gates, input_names, output_names, arguments.prefix)
            else:
                script, trials, gates = None, [], []
            if arguments.plant_fault:
                gates = plant_fault(gates)
            boundary = {}
            used = {net for _, _, pins in gates for net in pins.values()}
            used |= {endpoint["net"] for endpoint in cone.endpoints}
            for net, label in difference["boundary_nets"].items():
                name = cone.boundary_names.get(net)
                if name in used:
                    boundary[name] = label
            write_data(written, cone.endpoints, boundary, gates)
            verdict = prove_data(cone, written, arguments.abc, arguments.conflicts, folder) if cone.outputs else None
    except (Failure, OSError, subprocess.TimeoutExpired, KeyError) as error:
        if os.path.exists(written):
            os.remove(written)
        print(f"spare_map: FAIL {error}", file=sys.stderr)
        return 1
    if verdict not in ("equal", None):
        os.rename(written, arguments.tcl + ".rejected")
        print(f"spare_map: FAIL the mapped cone is {verdict} to the difference's cone, "
              f"kept as {arguments.tcl}.rejected", file=sys.stderr)
        return 1
    os.rename(written, arguments.tcl)

    kinds = count_kinds(kind for _, kind, _ in gates)
    summary = {
        "difference": arguments.difference,
        "cone_cells": len(difference["cone_cells"]),
        "cone_cells_without_stop": difference["counts"].get("cone_cells_without_stop", len(difference["cone_cells"])),
        "gates": len(gates),
        "gates_by_kind": dict(sorted(kinds.items())),
        "groups_needed": groups_needed(kinds),
        "script": script,
        "trials": [{"script": trial, "gates": None if found is None else len(found)} for trial, found in trials],
        "boundary_nets": dict(sorted(boundary.items())),
        "endpoints": [{"kind": endpoint["kind"], "target": endpoint["target"], "net": endpoint["net"]}
                      for endpoint in cone.endpoints],
        "proof": verdict or "no endpoints",
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"spare_map: cone of {summary['cone_cells']} cells ({summary['cone_cells_without_stop']} without the stop) "
          f"mapped to {len(gates)} spare gates by '{script}', {summary['groups_needed']} groups' worth")
    for kind, count in sorted(kinds.items()):
        print(f"spare_map: {kind} {count}")
    for name, label in sorted(boundary.items()):
        print(f"spare_map: boundary {name} {label}")
    if verdict is None:
        print("spare_map: PASS, the difference has no changed endpoints")
    else:
        print("spare_map: PASS, the mapped cone is proved equal to the difference's cone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
