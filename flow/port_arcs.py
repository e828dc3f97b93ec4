#!/usr/bin/env python3
"""Correct the setup and hold arcs of chosen input ports of a Liberty model to the sign-off timer.

The router's timer, which writes the models, and the sign-off timer time a few cells of the APB
decode differently (state-dependent arcs of the AO332x1, the slew carried out of a NAND2x1), so
at the APB ports a model can differ from the flat block by a few ps. flow/port_arcs.tcl measures
the worst slack from each chosen port, for each data edge at a sweep of input transitions, once
on the flat block and once on a wrapper around the model. Each constraint table of such a port
then moves by the model's slack less the flat block's, interpolated at the table's data
transition index, the same for every clock transition. Every other arc stays as written.

Usage: port_arcs.py wrapper MODEL OUT
       port_arcs.py splice MODEL FLAT_ARCS MODEL_ARCS OUT
"""

import argparse
import re
import sys

from reset_arcs import CannotRun, block_end, interpolate, pin_span, read, templates

KINDS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def model_pins(text):
    cell = re.search(r'^\s*cell\s*\(\s*"?raffia_dpd"?\s*\)', text, re.M)
    if not cell:
        raise CannotRun("the model has no cell raffia_dpd")
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;',
                      text[cell.end():], re.M)
    if not pins:
        raise CannotRun("no pin of raffia_dpd read")
    return pins


def write_wrapper(model, out):
    scalars = []
    buses = {}
    for name, direction in model_pins(read(model)):
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), (direction, []))[1].append(int(bit.group(2)))
        else:
            scalars.append((name, direction, ""))
    ports = scalars + [(name, direction, f"[{max(bits)}:{min(bits)}] ")
                       for name, (direction, bits) in buses.items()]
    lines = [f"module raffia_dpd_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  raffia_dpd u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_arcs(path):
    """Clock sources and {(port, clock, edge, check): [(transition, slack)]} of one session."""
    sources = {}
    arcs = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "clock" and len(words) == 3:
            sources[words[1]] = words[2]
        elif words[0] == "arc" and len(words) == 7 and words[3] in ("rise", "fall") \
                and words[4] in ("setup", "hold"):
            try:
                point = (float(words[5]), float(words[6]))
            except ValueError:
                raise CannotRun(f"{path} line {number}: cannot read {line!r}")
            arcs.setdefault(tuple(words[1:5]), []).append(point)
        else:
            raise CannotRun(f"{path} line {number}: cannot read {line!r}")
    if not arcs:
        raise CannotRun(f"{path} holds no slack")
    for key, points in arcs.items():
        points.sort()
        if len(points) < 2 or len({point[0] for point in points}) != len(points):
            raise CannotRun(f"{path}: {' '.join(key)} needs two or more distinct transitions")
    return sources, arcs


def constraint_groups(text, start, end):
    """(related pin, timing type, [(table kind, template, rows, span)]) of each timing group."""
    groups = []
    position = start
    pattern = re.compile(r"\btiming\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return groups
        close = block_end(text, match.start())
        body = text[match.start():close]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not related or not kind:
            raise CannotRun(f"a timing group at byte {match.start()} has no related pin or type")
        tables = []
        for table in re.finditer(r"\b(rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{", body):
            table_end = block_end(body, table.start())
            values = re.search(r"values\s*\((.*?)\)\s*;", body[table.start():table_end], re.S)
            if not values:
                raise CannotRun(f"a {table.group(1)} at byte {match.start()} has no values")
            rows = [[float(item) for item in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', values.group(1))]
            span = (match.start() + table.start() + values.start(1),
                    match.start() + table.start() + values.end(1))
            tables.append((table.group(1), table.group(2), rows, span))
        groups.append((related.group(1), kind.group(1), tables))
        position = close


def format_rows(rows):
    return ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)


def splice(model, flat_path, model_path):
    flat_sources, flat = read_arcs(flat_path)
    model_sources, measured = read_arcs(model_path)
    if set(flat) != set(measured):
        raise CannotRun("the two sessions measured different ports, clocks, edges or checks: "
                        + ", ".join(" ".join(key) for key in sorted(set(flat) ^ set(measured))))
    clocks_of = {}
    for clock, source in flat_sources.items():
        clocks_of.setdefault(source, set()).add(clock)
    model_templates = templates(model)
    edits = []
    notes = []
    used = set()
    for port in sorted({key[0] for key in flat}):
        groups = constraint_groups(model, *pin_span(model, port))
        if not groups:
            raise CannotRun(f"{port}: the model has no arc")
        for related, kind, tables in groups:
            check = KINDS.get(kind)
            if check is None:
                raise CannotRun(f"{port}: the model has a {kind} arc, which this script does not correct")
            clocks = clocks_of.get(related, set())
            for table_kind, template, rows, span in tables:
                edge = EDGES[table_kind]
                keys = [(port, clock, edge, check) for clock in sorted(clocks) if (port, clock, edge, check) in flat]
                if len(keys) != 1:
                    raise CannotRun(f"{port} {kind} {related} {edge}: {len(keys)} measured clocks on that pin")
                key = keys[0]
                used.add(key)
                index = model_templates.get(template, {}).get("index_2")
                if index is None:
                    raise CannotRun(f"{port} {kind} {related} {edge}: template {template} has no index_2")
                transitions = [float(item) for item in index.split(",")]
                if any(len(row) != len(transitions) for row in rows):
                    raise CannotRun(f"{port} {kind} {related} {edge}: the table and its index differ in size")
                differences = [(point[0], point[1] - base[1]) for point, base in zip(measured[key], flat[key])]
                if any(point[0] != base[0] for point, base in zip(measured[key], flat[key])):
                    raise CannotRun(f"{' '.join(key)}: the sessions swept different transitions")
                shift = [interpolate(differences, value) for value in transitions]
                corrected = [[value + step for value, step in zip(row, shift)] for row in rows]
                edits.append((span, format_rows(corrected)))
                notes.append(f"port_arcs: {port} {kind} {related} {edge}: moved by {shift[0]:+.2f} ps at the "
                             f"least transition, {shift[-1]:+.2f} ps at the largest")
    unused = sorted(set(flat) - used)
    if unused:
        raise CannotRun("measured but not in the model: " + ", ".join(" ".join(key) for key in unused))
    for (start, end), replacement in sorted(edits, reverse=True):
        model = model[:start] + replacement + model[end:]
    return model, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a one-cell netlist around the model")
    wrapper.add_argument("model")
    wrapper.add_argument("out")
    corrected = commands.add_parser("splice", help="write the corrected model")
    corrected.add_argument("model")
    corrected.add_argument("flat", help="slacks of the flat block")
    corrected.add_argument("measured", help="slacks of the model")
    corrected.add_argument("out")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.model, args.out)
            print(f"port_arcs: wrote {args.out}")
            return 0
        text, notes = splice(read(args.model), args.flat, args.measured)
        ports = sorted({note.split()[1] for note in notes})
        header = ("/* Generated by flow/port_arcs.py: the setup and hold arcs of " + ", ".join(ports)
                  + " are corrected to the sign-off timer by flow/port_arcs.tcl. */\n")
        with open(args.out, "w") as handle:
            handle.write(header + text)
    except (CannotRun, ValueError, OSError) as error:
        print(f"port_arcs: CANNOT RUN: {error}")
        return 2
    for note in notes:
        print(note)
    print(f"port_arcs: wrote {args.out}, {len(notes)} tables of {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
