#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two routed DEFs of one block."""

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
    return vias


def read_def(path, lef_vias):
    with open(path) as handle:
        text = handle.read()
    vias = dict(lef_vias)
    via_body = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if via_body:
        for statement in statements(via_body.group(1)):
            name = statement.split()[1]
            layers = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
            cut = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if cut:
                layers |= set(cut.groups())
            vias[name] = layers
    nets = {}
    for statement in statements(section(text, "NETS", path)):
        nets[statement.split()[1]] = statement
    special = section(text, "SPECIALNETS", path)
    components = section(text, "COMPONENTS", path)
    return nets, vias, special, components


def layers_of(statement, vias, path):
    layers = set()
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[1:]
    for part in routing:
        for piece in re.split(r"\bNEW\b", part):
            words = piece.split()
            if not words:
                continue
            layers.add(words[0])
            for word in words[1:]:
                if word in vias:
                    layers |= vias[word]
                elif re.fullmatch(r"[A-Za-z_]\w*", word) and word not in ("RECT", "MASK", "TAPER", "TAPERRULE",
                                                                           "STYLE", "VIRTUAL", "SHAPE", "PROPERTY",
                                                                           "USE", "SIGNAL", "CLOCK", "STRIPE",
                                                                           "IOWIRE", "FOLLOWPIN", "COREWIRE"):
                    raise CannotRun(f"{path}: unknown via or word {word} in net {statement.split()[1]}")
    return layers


def route_points(statement):
    points = []
    last = [0, 0]
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("+ ROUTED", 1)[-1]):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        points.append(tuple(last))
    return points


def windows_of(statements, die, columns, rows):
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    found = set()
    for statement in statements:
        if "+ ROUTED" not in statement:
            continue
        for x, y in route_points(statement):
            found.add((min(int((x - die[0]) / width), columns - 1), min(int((y - die[1]) / height), rows - 1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--windows", help="COLUMNSxROWS: list the DRC windows that the changed wires touch")
    args = parser.parse_args()
    try:
        lef_vias = read_lef_vias(args.lef)
        start_nets, start_vias, start_special, start_components = read_def(args.start, lef_vias)
        end_nets, end_vias, end_special, end_components = read_def(args.end, lef_vias)
        changed = sorted(name for name in set(start_nets) | set(end_nets)
                         if start_nets.get(name) != end_nets.get(name))
        layers = set()
        for name in changed:
            if name in start_nets:
                layers |= layers_of(start_nets[name], start_vias, args.start)
            if name in end_nets:
                layers |= layers_of(end_nets[name], end_vias, args.end)
    except (CannotRun, OSError) as error:
        print(f"changed_layers: CANNOT RUN: {error}")
        return 2
    if args.windows:
        with open(args.end) as handle:
            match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read(), re.M)
        if not match:
            print(f"changed_layers: CANNOT RUN: {args.end} has no DIEAREA")
            return 2
        columns, rows = (int(part) for part in args.windows.split("x"))
        wires = [start_nets[name] for name in changed if name in start_nets] + \
                [end_nets[name] for name in changed if name in end_nets]
        found = sorted(windows_of(wires, [int(part) for part in match.groups()], columns, rows))
        print(f"changed_layers: windows {' '.join(f'({c},{r})' for c, r in found)}")
    supplies = "unchanged" if start_special == end_special else "CHANGED"
    cells = "unchanged" if start_components == end_components else "CHANGED"
    print(f"changed_layers: {len(changed)} nets differ, supply nets {supplies}, cells and fill {cells}")
    ordered = sorted(layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    print(f"changed_layers: layers {' '.join(ordered) or 'none'}")
    return 0 if supplies == "unchanged" and cells == "unchanged" else 1


if __name__ == "__main__":
    sys.exit(main())
