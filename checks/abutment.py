#!/usr/bin/env python3
"""A shorter outline must abut the north and south neighbours as the released one does, its east edge alone moved."""

import argparse
import sys

from drop_in import Grid, Reader, Report
from readers import CannotRun, Def


class Layout:
    """An abstract and the rows of its DEF, in database units of the reference."""

    def __init__(self, lef, def_file, grid):
        self.abstract = Reader(lef).read()
        self.design = Def(def_file, parts=("rows",))
        self.lef = lef
        self.def_file = def_file
        self.width, self.height = (grid.round(value) for value in self.abstract.size)
        self.origin = tuple(grid.round(value) for value in self.abstract.origin)

        self.die = tuple(round(value * grid.units) for value in self.design.die)
        self.rows = [(site, round(x * grid.units), round(y * grid.units), orient, round(step * grid.units))
                     for _, site, x, y, orient, _, _, step, _ in self.design.rows]
        if len(self.rows) < 2:
            raise CannotRun(f"{def_file}: fewer than two ROW statements")

    def signal_pins(self):
        return {name: pin for name, pin in self.abstract.pins.items() if not pin.supply}


def shapes(pin, grid):
    """A pin's shapes as (layer, x0, y0, x1, y1) in database units, sorted."""
    found = []
    for port in pin.ports:
        for layer, kind, _, coordinates, via in port:
            if kind != "RECT":
                raise CannotRun(f"pin {pin.name} has a {kind} shape, and only rectangles are compared")
            found.append((layer, *(grid.round(value) for value in coordinates)))
    return sorted(found)


def shape_text(shape, grid):
    layer, *coordinates = shape
    return f"{layer} ({' '.join(grid.text(value) for value in coordinates)})"


def compare_outline(reference, candidate, grid, report):
    faults = []
    for role, layout in (("reference", reference), ("candidate", candidate)):
        die = layout.die
        if (die[0], die[1]) != layout.origin or (die[2] - die[0], die[3] - die[1]) != (layout.width, layout.height):
            faults.append(f"{role}: the DEF's die ({' '.join(grid.text(value) for value in die)}) is not the "
                          f"abstract's SIZE {grid.text(layout.width)} BY {grid.text(layout.height)}")
    if candidate.height != reference.height:
        faults.append(f"height {grid.text(reference.height)} -> {grid.text(candidate.height)}")
    if candidate.origin != reference.origin:
        faults.append(f"ORIGIN {grid.pair(reference.abstract.origin)} -> {grid.pair(candidate.abstract.origin)}")
    report.line("outline", f"height {grid.text(reference.height)} -> {grid.text(candidate.height)}, width "
                f"{grid.text(reference.width)} -> {grid.text(candidate.width)}", faults)


def row_grid(layout):
    places = {}
    for site, x, y, orient, _ in layout.rows:
        places.setdefault(y, set()).add((site, orient))
    heights = sorted(upper - lower for lower, upper in zip(sorted(places), sorted(places)[1:]))
    return places, heights[0]


def compare_rows(reference, candidate, grid, report):
    faults = []
    first, first_height = row_grid(reference)
    second, second_height = row_grid(candidate)
    if second_height != first_height:
        faults.append(f"row height {grid.text(first_height)} -> {grid.text(second_height)}")
    for y in sorted(set(first) | set(second)):
        if y not in second:
            faults.append(f"no row at y {grid.text(y)}")
        elif y not in first:
            faults.append(f"a row at y {grid.text(y)} that the reference does not have")
        elif first[y] != second[y]:
            was = ", ".join(" ".join(item) for item in sorted(first[y]))
            now = ", ".join(" ".join(item) for item in sorted(second[y]))
            faults.append(f"rows at y {grid.text(y)}: {was} -> {now}")
    sites = sorted({site for site, *_ in reference.rows})
    report.line("rows", f"{len(first)} row places from y {grid.text(min(first))} to {grid.text(max(first))}, "
                f"{grid.text(first_height)} apart, site {', '.join(sites)}" + ("" if faults else ", alike"), faults)


def compare_sites(reference, candidate, grid, report):
    faults = []
    origins = []
    for role, layout in (("reference", reference), ("candidate", candidate)):
        west = min(x for _, x, _, _, _ in layout.rows)
        steps = {step for *_, step in layout.rows}
        off = [(x, y) for _, x, y, _, step in layout.rows if (x - west) % step]
        if len(steps) != 1:
            faults.append(f"{role}: rows step by {', '.join(grid.text(step) for step in sorted(steps))}")
        if off:
            faults.append(f"{role}: the row at ({grid.text(off[0][0])} {grid.text(off[0][1])}) is off the site grid "
                          f"from x {grid.text(west)}")
        origins.append((west, min(y for _, _, y, _, _ in layout.rows), sorted(steps)))
    if origins[0] != origins[1]:
        faults.append(f"site grid from ({grid.text(origins[0][0])} {grid.text(origins[0][1])}) -> "
                      f"({grid.text(origins[1][0])} {grid.text(origins[1][1])})")
    report.line("site origin", f"({grid.text(origins[0][0])} {grid.text(origins[0][1])}), step "
                f"{', '.join(grid.text(step) for step in origins[0][2])}" + ("" if faults else ", alike"), faults)


def compare_pins(reference, candidate, grid, report):
    """West pins stay where they were, east pins keep their depth from the east edge."""
    faults = []
    first, second = reference.signal_pins(), candidate.signal_pins()
    faults += [f"pin {name} is missing" for name in first if name not in second]
    faults += [f"pin {name} is extra" for name in second if name not in first]
    sides = {"west": 0, "east": 0}
    for name, pin in first.items():
        if name not in second:
            continue
        other = second[name]
        if (pin.direction, pin.use) != (other.direction, other.use):
            faults.append(f"pin {name} {pin.direction} {pin.use} -> {other.direction} {other.use}")
        was = shapes(pin, grid)
        if not was:
            faults.append(f"pin {name} has no shape in the reference")
            continue
        if all(x0 == reference.origin[0] for _, x0, _, _, _ in was):
            side, shift = "west", 0
        elif all(x1 == reference.origin[0] + reference.width for _, _, _, x1, _ in was):
            side, shift = "east", candidate.width - reference.width
        else:
            faults.append(f"pin {name} is on neither the west nor the east edge in the reference")
            continue
        sides[side] += 1
        wanted = [(layer, x0 + shift, y0, x1 + shift, y1) for layer, x0, y0, x1, y1 in was]
        found = shapes(other, grid)
        if found != wanted:
            faults.append(f"pin {name} ({side}) wants {', '.join(shape_text(shape, grid) for shape in wanted)}, "
                          f"has {', '.join(shape_text(shape, grid) for shape in found) or 'nothing'}")
    report.line("pins", f"{sides['west']} west pins in place, {sides['east']} east pins moved by "
                f"{grid.text(candidate.width - reference.width)} um, layers, widths and y alike"
                if not faults else f"{len(first)} signal pins in the reference, {len(second)} in the candidate", faults)


def check_edges(layouts, grid, report):
    faults = []
    for role, layout in layouts:
        south, north = layout.origin[1], layout.origin[1] + layout.height
        for name, pin in layout.signal_pins().items():
            for shape in shapes(pin, grid):
                if shape[2] <= south or shape[4] >= north:
                    edge = "south" if shape[2] <= south else "north"
                    faults.append(f"{role}: pin {name} on the {edge} edge, {shape_text(shape, grid)}")
    report.line("pin edges", "no signal pin on the north or south edge" if not faults
                else "signal pins on the north or south edge", faults)


def supply_note(reference, candidate, grid):
    """The straps run from the south edge to the north edge, so they are listed but not held to a place."""
    notes = []
    for name, pin in reference.abstract.pins.items():
        if not pin.supply:
            continue
        was = {shape[1] for shape in shapes(pin, grid)}
        now = {shape[1] for shape in shapes(candidate.abstract.pins[name], grid)} \
            if name in candidate.abstract.pins else set()
        notes.append(f"{name} {len(was)} -> {len(now)} straps, {len(now & was)} at the reference's x")
    print(f"{'supply pins':<14} not compared ({'; '.join(notes) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_lef", help="the released abstract (LEF)")
    parser.add_argument("reference_def", help="the released final DEF")
    parser.add_argument("candidate_lef", help="the shorter abstract (LEF)")
    parser.add_argument("candidate_def", help="the shorter final DEF")
    parser.add_argument("--show", type=int, default=5, help="faults named per group")
    args = parser.parse_args()

    report = Report(args.show)
    try:
        units = Reader(args.reference_lef).read().units
        grid = Grid(units)
        reference = Layout(args.reference_lef, args.reference_def, grid)
        candidate = Layout(args.candidate_lef, args.candidate_def, grid)
        if candidate.abstract.units != units:
            raise CannotRun(f"{args.candidate_lef} has {candidate.abstract.units} units per micron, "
                            f"{args.reference_lef} {units}")
        for role, layout in (("reference", reference), ("candidate", candidate)):
            print(f"{role:<14} {layout.lef} and {layout.def_file}, {len(layout.abstract.pins)} pins, "
                  f"{len(layout.rows)} rows")

        compare_outline(reference, candidate, grid, report)
        compare_rows(reference, candidate, grid, report)
        compare_sites(reference, candidate, grid, report)
        compare_pins(reference, candidate, grid, report)
        check_edges((("reference", reference), ("candidate", candidate)), grid, report)
        supply_note(reference, candidate, grid)
    except CannotRun as error:
        print(f"abutment: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"abutment: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    if report.failures:
        print(f"abutment: FAIL ({', '.join(report.failures)}); {args.candidate_lef} does not abut as "
              f"{args.reference_lef} does")
        return 1
    print(f"abutment: PASS; {args.candidate_lef} abuts as {args.reference_lef} does, with its east edge at "
          f"{grid.text(candidate.width)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
