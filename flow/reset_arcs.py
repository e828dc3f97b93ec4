#!/usr/bin/env python3
"""Write the measured setup arcs of the asynchronous reset pins into a Liberty model.

The block bounds each reset pin by set_max_delay -ignore_clock_latency. A model written with
propagated clocks has the clock tree's latency taken off the setup arcs of those pins, so the same
bound at the integrating level would read the reset wire up to the whole latency too short.
flow/reset_arcs.tcl measures, in a session of the same mode and corner, the delay from each reset
pin to its synchronizers' first stages plus their setup time, for each data edge at a few input
transitions. This script puts those values into the pins' setup arcs, interpolated at the model's
data transition index and the same for every clock transition, and leaves the rest of the model
as it is. The arcs of the model and of the measurement must name the same clocks.

At the integrating level the reset arcs are then right under the bound that ignores clock latency,
and too tight by the latency under a plain setup or recovery check.

Usage: reset_arcs.py MODEL ARCS OUT
"""

import argparse
import re
import sys

ARC_KINDS = ("rise_constraint", "fall_constraint")


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(str(error))


def block_end(text, start):
    """Index after the brace that closes the first block opened at or after start."""
    opening = text.find("{", start)
    if opening < 0:
        raise CannotRun(f"no block after byte {start}")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CannotRun(f"block at byte {opening} is not closed")


def pin_span(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise CannotRun(f"no pin {pin}")
    return match.start(), block_end(text, match.start())


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.start())]
        indices = dict(re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body))
        found[match.group(1)] = indices
    return found


def timing_groups(text, start, end):
    """(related pin, timing type) and the spans of each table of each timing group of a pin."""
    groups = []
    position = start
    while True:
        match = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(text, position, end)
        if not match:
            return groups
        close = block_end(text, match.start())
        body = text[match.start():close]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not related or not kind:
            raise CannotRun(f"a timing group at byte {match.start()} has no related pin or type")
        tables = {}
        for table in re.finditer(r"\b(" + "|".join(ARC_KINDS) + r")\s*\(\s*(\w+)\s*\)\s*\{", body):
            table_end = block_end(body, table.start())
            values = re.search(r"values\s*\((.*?)\)\s*;", body[table.start():table_end], re.S)
            if not values:
                raise CannotRun(f"a {table.group(1)} at byte {match.start()} has no values")
            rows = [[float(item) for item in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', values.group(1))]
            span = (match.start() + table.start() + values.start(1), match.start() + table.start() + values.end(1))
            tables[table.group(1)] = (table.group(2), rows, span)
        groups.append(((related.group(1), kind.group(1)), tables))
        position = close


def format_rows(rows):
    lines = ['"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows]
    return ",\\\n ".join(lines)


def read_arcs(path):
    """{(pin, clock, edge): [(transition, arc)]} from the measurement."""
    arcs = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or words[2] not in ("rise", "fall"):
            raise CannotRun(f"{path} line {number}: cannot read {line!r}")
        try:
            point = (float(words[3]), float(words[4]))
        except ValueError:
            raise CannotRun(f"{path} line {number}: cannot read {line!r}")
        arcs.setdefault((words[0], words[1], words[2]), []).append(point)
    if not arcs:
        raise CannotRun(f"{path} holds no arc")
    for key, points in arcs.items():
        points.sort()
        if len(points) < 2 or len({point[0] for point in points}) != len(points):
            raise CannotRun(f"{key}: needs two or more distinct transitions")
    return arcs


def interpolate(points, value):
    """Linear in the measured transitions, extended by the nearest segment."""
    segments = list(zip(points, points[1:]))
    chosen = segments[-1]
    for segment in segments:
        if value <= segment[1][0]:
            chosen = segment
            break
    (x0, y0), (x1, y1) = chosen
    return y0 + (y1 - y0) * (value - x0) / (x1 - x0)


def splice(model, arcs):
    model_templates = templates(model)
    edits = []
    notes = []
    for pin in sorted({key[0] for key in arcs}):
        measured = {(clock, edge) for (name, clock, edge) in arcs if name == pin}
        groups = timing_groups(model, *pin_span(model, pin))
        clocks = {related for (related, kind), _ in groups}
        if any(not kind.startswith("setup_") for (_, kind), _ in groups):
            raise CannotRun(f"{pin}: the model has arcs other than setup arcs")
        if clocks != {clock for clock, _ in measured} or not clocks:
            raise CannotRun(f"{pin}: the model's arcs name {sorted(clocks)}, the measurement "
                            f"{sorted({clock for clock, _ in measured})}")
        for (clock, kind), tables in groups:
            if sorted(tables) != sorted(ARC_KINDS):
                raise CannotRun(f"{pin} {clock}: the arc lacks a rise or fall table")
            for table_kind, (template, rows, span) in tables.items():
                edge = table_kind.split("_")[0]
                if (clock, edge) not in measured:
                    raise CannotRun(f"{pin} {clock} {edge}: not measured")
                index = model_templates.get(template, {}).get("index_2")
                if index is None:
                    raise CannotRun(f"{pin} {clock} {edge}: template {template} has no index_2")
                transitions = [float(item) for item in index.split(",")]
                if len(transitions) != len(rows[0]):
                    raise CannotRun(f"{pin} {clock} {edge}: the table and its index differ in size")
                row = [interpolate(arcs[(pin, clock, edge)], value) for value in transitions]
                edits.append((span, format_rows([row for _ in rows])))
                notes.append(f"reset_arcs: {pin} {kind} {clock} {edge}: {rows[0][0]:g} ps became "
                             f"{row[0]:.2f} ps at the least transitions")
    for (start, end), replacement in sorted(edits, reverse=True):
        model = model[:start] + replacement + model[end:]
    return model, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="model written with propagated clocks")
    parser.add_argument("arcs", help="the reset arcs measured by flow/reset_arcs.tcl")
    parser.add_argument("out", help="model to write")
    args = parser.parse_args()
    try:
        arcs = read_arcs(args.arcs)
        text, notes = splice(read(args.model), arcs)
        pins = sorted({key[0] for key in arcs})
        header = ("/* Generated by flow/reset_arcs.py: the setup arcs of " + ", ".join(pins)
                  + " are those measured by flow/reset_arcs.tcl. */\n")
        with open(args.out, "w") as handle:
            handle.write(header + text)
    except (CannotRun, ValueError, OSError) as error:
        print(f"reset_arcs: CANNOT RUN: {error}")
        return 2
    for note in notes:
        print(note)
    print(f"reset_arcs: wrote {args.out}, {len(notes)} tables of {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
