#!/usr/bin/env python3
"""Tally which of the die's DRC windows some sign-off runs checked.

Each sign-off run of the drc check streams the windows that it draws into drc/windowN.gds. A window
keeps every shape that touches it, so its place is read from the cell layers' extent: the centre
of the bounding box of the given layer, on a grid of COLUMNS x ROWS windows over the die.

Usage: drc_windows.py --columns 24 --rows 6 RUN_FOLDER...   (run with a Python that has klayout)
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def window_place(path, layer, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    index = layout.find_layer(*layer)
    if index is None:
        raise ValueError(f"{path} has no layer {layer[0]}/{layer[1]}")
    box = top.dbbox_per_layer(index)
    if box.empty():
        raise ValueError(f"{path} has no shape on layer {layer[0]}/{layer[1]}")
    centre = box.center()
    column = int((centre.x - die.left) / (die.width() / columns))
    row = int((centre.y - die.bottom) / (die.height() / rows))
    return min(column, columns - 1), min(row, rows - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--layer", default="25/0", help="a cell layer, as LAYER/DATATYPE")
    parser.add_argument("--need", help="windows that must be checked: a spare list (.csv) or a file of (COLUMN,ROW)")
    parser.add_argument("--die", default="232.2x58.05", help="die size in um, for --need with a spare list")
    args = parser.parse_args()
    layer = tuple(int(part) for part in args.layer.split("/"))
    seen = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not files:
            print(f"drc_windows: CANNOT RUN: no window in {run}")
            return 2
        places = set()
        for path in files:
            try:
                places.add(window_place(path, layer, args.columns, args.rows))
            except (ValueError, RuntimeError) as error:
                print(f"drc_windows: CANNOT RUN: {error}")
                return 2
        if len(places) != len(files):
            print(f"drc_windows: CANNOT RUN: {run} has {len(files)} windows in {len(places)} places")
            return 2
        new = places - seen
        seen |= places
        print(f"{run}: {len(files)} windows, {len(new)} not seen before, {len(seen)} of "
              f"{args.columns * args.rows} seen so far")
    missing = sorted((column, row) for column in range(args.columns) for row in range(args.rows)
                     if (column, row) not in seen)
    print(f"drc_windows: {len(seen)} of {args.columns * args.rows} windows checked; not checked: "
          + (", ".join(f"({column},{row})" for column, row in missing) or "none"))
    if args.need:
        try:
            need = needed_windows(args.need, args.columns, args.rows, args.die)
        except (OSError, ValueError) as error:
            print(f"drc_windows: CANNOT RUN: {error}")
            return 2
        left = sorted(need - seen)
        print(f"drc_windows: {len(need) - len(left)} of {len(need)} needed windows checked; not checked: "
              + (", ".join(f"({column},{row})" for column, row in left) or "none"))
        return 1 if left else 0
    return 0


# Width in um of each spare kind (ASAP7 cell LEF), which a spare's shapes reach east of its origin
SPARE_WIDTH = {"nand2": 0.324, "nor2": 0.324, "aoi22": 0.54, "oai22": 0.54, "inv": 0.162, "xor2": 0.594,
               "buf": 0.378, "sdfh": 1.35, "tielo": 0.162, "tiehi": 0.162}


def needed_windows(path, columns, rows, die):
    width, height = (float(part) for part in die.split("x"))
    step_x, step_y = width / columns, height / rows
    with open(path) as handle:
        text = handle.read()
    need = set()
    if "name,kind,group" in text:
        for line in text.splitlines():
            parts = line.split(",")
            if line.startswith(("#", "name,")) or len(parts) < 5:
                continue
            x, y = float(parts[3]), float(parts[4])
            if parts[1] not in SPARE_WIDTH:
                raise ValueError(f"{path}: spare {parts[0]} of unknown kind {parts[1]}")
            for corner_x in (x, x + SPARE_WIDTH[parts[1]]):
                for corner_y in (y, y + 0.27):
                    need.add((min(int(corner_x / step_x), columns - 1), min(int(corner_y / step_y), rows - 1)))
    else:
        need = {(int(column), int(row)) for column, row in re.findall(r"\((\d+),(\d+)\)", text)}
    if not need:
        raise ValueError(f"{path} names no window")
    return need


if __name__ == "__main__":
    sys.exit(main())
