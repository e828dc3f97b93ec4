#!/usr/bin/env python3
"""Share of each DRC window of a DEF under macros, macro halos and standard-cell rows, and its signal wire.

The windows are the sign-off's DRC grid: ceil(width / 10 um) x ceil(height / 10 um) equal windows over
the die, as (column, row) from the south-west corner. Pieces are the wire segments and vias that start
in a window.

Usage: window_cover.py --lef CELLS.lef --lef MACRO.lef [--window 3,1 ...] FINAL.def
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED


class CannotRun(Exception):
    pass


def read_lefs(paths):
    """Sizes in um of the sites and of the block macros."""
    sites, blocks = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                blocks[name] = (float(size[1]), float(size[2]))
    return sites, blocks


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return found[1] if found else None


def read_def(path, sites, blocks):
    """Die, macros, halos and rows as rectangles in um, and the signal wires and vias."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise CannotRun(f"{path} has no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))
    if outline[2] <= outline[0] or outline[3] <= outline[1]:
        raise CannotRun(f"{path} has an empty DIEAREA")

    rows = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        if site not in sites:
            raise CannotRun(f"row {name} is of site {site}, which no LEF defines")
        width, height = sites[site][::-1] if orient in SWAPPED else sites[site]
        left, bottom = int(x) / scale, int(y) / scale
        span_x = (int(count_x) - 1) * int(step_x or 0) / scale + width
        span_y = (int(count_y) - 1) * int(step_y or 0) / scale + height
        rows.append((left, bottom, left + span_x, bottom + span_y))
    if not rows:
        raise CannotRun(f"{path} has no ROW")

    components = section(text, "COMPONENTS")
    if components is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    macros, halos = [], []
    for entry in components.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        if head[2] not in blocks:
            if re.search(r"\+\s+HALO\b", entry):
                raise CannotRun(f"{head[1]} has a halo, but no LEF defines its master {head[2]} as a block")
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise CannotRun(f"macro {head[1]} is not placed")
        if place[3] not in ORIENTS:
            raise CannotRun(f"macro {head[1]} has the orientation {place[3]}")
        width, height = blocks[head[2]][::-1] if place[3] in SWAPPED else blocks[head[2]]
        left, bottom = int(place[1]) / scale, int(place[2]) / scale
        box = (left, bottom, left + width, bottom + height)
        macros.append(box)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        if halo:
            west, south, east, north = (int(value) / scale for value in halo.groups())
            halos.append((box[0] - west, box[1] - south, box[2] + east, box[3] + north))

    nets = section(text, "NETS")
    if nets is None:
        raise CannotRun(f"{path} has no NETS section")
    return outline, macros, halos, rows, wire_segments(nets, scale)


def wire_segments(nets, scale):
    """The routed wires of the signal nets as segments, and the places of their vias."""
    segments, vias = [], []
    for path in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", nets)[1:]:
        path = re.split(r"\s\+\s", path.split(";")[0])[0]
        previous, skip, virtual = None, False, False
        for token in re.findall(r"\([^)]*\)|\S+", path):
            if skip:
                skip = False
            elif token in ("RECT", "MASK"):
                skip = True
            elif token == "VIRTUAL":
                virtual = True
            elif token.startswith("("):
                fields = token[1:-1].split()
                x = previous[0] if fields[0] == "*" else int(fields[0]) / scale
                y = previous[1] if fields[1] == "*" else int(fields[1]) / scale
                if previous is not None and not virtual and (x, y) != previous:
                    if x != previous[0] and y != previous[1]:
                        raise CannotRun(f"a wire runs at an angle, from {previous} to {(x, y)} um")
                    segments.append((previous, (x, y)))
                previous, virtual = (x, y), False
            elif previous is not None:
                vias.append(previous)
    return segments, vias


def union_area(boxes):
    """Area covered by axis-parallel rectangles, overlaps counted once."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    if not boxes:
        return 0.0
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        area += covered * (right - left)
    return area


def clip(boxes, window):
    return [(max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
            for box in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sites or the block macros")
    parser.add_argument("--window", action="append", default=[], help="only this window, as COLUMN,ROW")
    args = parser.parse_args()
    try:
        sites, blocks = read_lefs(args.lef)
        outline, macros, halos, rows, (segments, vias) = read_def(args.def_file, sites, blocks)
        wanted = {tuple(int(part) for part in each.split(",")) for each in args.window}
    except ValueError:
        print("window_cover: CANNOT RUN: --window takes COLUMN,ROW")
        return 2
    except CannotRun as error:
        print(f"window_cover: CANNOT RUN: {error}")
        return 2

    width, height = outline[2] - outline[0], outline[3] - outline[1]
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    step_x, step_y = width / columns, height / lines
    outside = sorted(each for each in wanted if not (0 <= each[0] < columns and 0 <= each[1] < lines))
    if outside:
        print(f"window_cover: CANNOT RUN: the die has {columns} x {lines} windows, not {outside[0]}")
        return 2

    # Signal wire length by window, and the wire pieces and vias that start in each
    wire = [[0.0] * lines for _ in range(columns)]
    pieces = [[0] * lines for _ in range(columns)]

    def index(value, origin, step, count):
        return min(max(int((value - origin) / step), 0), count - 1)

    for x, y in vias + [(min(x0, x1), min(y0, y1)) for (x0, y0), (x1, y1) in segments]:
        pieces[index(x, outline[0], step_x, columns)][index(y, outline[1], step_y, lines)] += 1

    for (x0, y0), (x1, y1) in segments:
        if y0 == y1:
            line = index(y0, outline[1], step_y, lines)
            low, high = sorted((x0, x1))
            for column in range(index(low, outline[0], step_x, columns), index(high, outline[0], step_x, columns) + 1):
                left = outline[0] + column * step_x
                wire[column][line] += max(0.0, min(high, left + step_x) - max(low, left))
        else:
            column = index(x0, outline[0], step_x, columns)
            low, high = sorted((y0, y1))
            for line in range(index(low, outline[1], step_y, lines), index(high, outline[1], step_y, lines) + 1):
                bottom = outline[1] + line * step_y
                wire[column][line] += max(0.0, min(high, bottom + step_y) - max(low, bottom))
    most = max(max(each) for each in pieces)

    print(f"window_cover: {args.def_file}: die {width:.3f} x {height:.3f} um, {columns} x {lines} windows of "
          f"{step_x:.3f} x {step_y:.3f} um, {len(macros)} macros, {len(halos)} halos, {len(rows)} rows, "
          f"{sum(map(sum, wire)):.0f} um of signal wire in {len(segments)} pieces with {len(vias)} vias")
    print(f"{'window':<8} {'x um':>15} {'y um':>15} {'macro %':>8} {'halo %':>8} {'rows %':>8} {'none %':>8} "
          f"{'wire um':>9} {'pieces':>7} {'of most %':>9}")
    for column in range(columns):
        for line in range(lines):
            if wanted and (column, line) not in wanted:
                continue
            window = (outline[0] + column * step_x, outline[1] + line * step_y,
                      outline[0] + (column + 1) * step_x, outline[1] + (line + 1) * step_y)
            area = step_x * step_y
            macro = union_area(clip(macros, window))
            blocked = union_area(clip(macros + halos, window))
            covered = union_area(clip(macros + halos + rows, window))
            row = union_area(clip(rows, window))
            print(f"({column},{line}){'':<{8 - len(f'({column},{line})')}} {window[0]:7.3f}-{window[2]:7.3f} "
                  f"{window[1]:7.3f}-{window[3]:7.3f} {100 * macro / area:8.1f} {100 * (blocked - macro) / area:8.1f} "
                  f"{100 * row / area:8.1f} {100 * max(0.0, area - covered) / area:8.1f} {wire[column][line]:9.1f} "
                  f"{pieces[column][line]:7d} {100 * pieces[column][line] / most if most else 0:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
