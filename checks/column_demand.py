#!/usr/bin/env python3
"""Horizontal routing demand through each macro column on a layout's own global route, against its tracks."""

import argparse
import bisect
import collections
import os
import re
import sys

from floorplan_targets import placed_box, read_config
from readers import CannotRun, Def, platform_lefs, read_lef, read_text

# A column's demand on a horizontal layer is the number of guides across its busiest gcell edge between
# the macro's sides. The capacity at that edge is the layer's tracks across the die that neither a macro
# with shapes on the layer nor a supply wire covers, times one less the flow's adjustment for the layer.


def platform_files():
    technology = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
    return [technology] + platform_lefs()


def read_layers(paths):
    """Return the routing layers in order as {name: (direction, width in um)}, and each macro's layers."""
    layers = {}
    macro_layers = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if direction is None or width is None:
                raise CannotRun(f"{path}: routing layer {name} has no DIRECTION or WIDTH")
            layers[name] = (direction.group(1), float(width.group(1)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            macro_layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if not layers:
        raise CannotRun(f"no routing layer in {', '.join(paths)}")
    return layers, macro_layers


def routed_layers(layers, settings):
    names = list(layers)
    bottom = settings.get("MIN_ROUTING_LAYER", "M2")
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    for name in (bottom, top):
        if name not in layers:
            raise CannotRun(f"routing layer {name} of the flow config is in no LEF")
    return [name for name in names[names.index(bottom):names.index(top) + 1] if layers[name][0] == "HORIZONTAL"]


def read_adjustments(path, layers, settings):
    """The flow's set_global_routing_layer_adjustment commands, in order, as {layer: share}."""
    adjustments = {}
    text = re.sub(r"\\\n", " ", read_text(path))
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_global_routing_layer_adjustment":
            continue
        if len(words) != 3:
            raise CannotRun(f"{path}:{number}: '{line.strip()}' is not a layer and a share")

        def variable(match):
            if match.group(1) not in settings:
                raise CannotRun(f"{path}:{number}: {match.group(1)} is not set in the flow config")
            return settings[match.group(1)]

        target = re.sub(r"\$::env\((\w+)\)", variable, words[1])
        names = list(layers)
        if target == "*":
            chosen = names
        elif re.fullmatch(r"(\w+)-(\w+)", target) and all(part in layers for part in target.split("-")):
            first, last = (names.index(part) for part in target.split("-"))
            chosen = names[first:last + 1]
        elif target in layers:
            chosen = [target]
        else:
            raise CannotRun(f"{path}:{number}: cannot tell the layers of '{words[1]}'")
        try:
            share = float(words[2])
        except ValueError:
            raise CannotRun(f"{path}:{number}: '{words[2]}' is not a share")
        for name in chosen:
            adjustments[name] = share
    return adjustments


def read_tracks(text, scale):
    """Horizontal track positions by layer, from the DEF's TRACKS Y statements."""
    tracks = {}
    pattern = r"^\s*TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);"
    for start, count, step, names in re.findall(pattern, text, re.M):
        for name in names.split():
            tracks.setdefault(name, set()).update(int(start) + index * int(step) for index in range(int(count)))
    return {name: sorted(y * scale for y in places) for name, places in tracks.items()}


def read_supply_wires(text, scale):
    """Horizontal supply wires as (layer, x0, x1, y, width), from the DEF's SPECIALNETS."""
    match = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if match is None:
        return []
    wires = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", match.group(1))[1:]:
        head = re.match(r"\s*(\w+)\s+(\d+)\b", part)
        if head is None:
            continue
        layer, width = head.group(1), int(head.group(2))
        path = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            last_x, last_y = path[-1] if path else (None, None)
            path.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            if y0 == y1 and x0 != x1:
                wires.append((layer, min(x0, x1) * scale, max(x0, x1) * scale, y0 * scale, width * scale))
    return wires


def read_guides(path):
    """Return [(net, layer, x0, y0, x1, y1)] in database units from a route guide file."""
    guides = []
    net = None
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("] and net is not None and not inside:
            inside = True
        elif words == [")"] and inside:
            inside = False
            net = None
        elif inside and len(words) == 5:
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed guide '{line.strip()}'")
            guides.append((net, words[4], x0, y0, x1, y1))
        elif not inside and net is None and len(words) == 1:
            net = words[0]
        else:
            raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
    if inside or net is not None:
        raise CannotRun(f"{path}: ends inside the guides of {net}")
    if not guides:
        raise CannotRun(f"{path}: no guides")
    return guides


def free_tracks(places, width, blocked):
    """Tracks whose wire, width wide, overlaps none of the blocked (bottom, top) spans."""
    merged = []
    for bottom, top in sorted(blocked):
        if merged and bottom <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], top)
        else:
            merged.append([bottom, top])
    free = 0
    for y in places:
        index = bisect.bisect_left(merged, [y + width / 2]) - 1
        if index < 0 or merged[index][1] <= y - width / 2:
            free += 1
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout's final DEF")
    parser.add_argument("guides", help="guides of the fresh global route of that layout")
    parser.add_argument("config", help="the level's flow config")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl", help="the flow's global route settings")
    parser.add_argument("--lef", action="append", help="technology and macro LEF (default: the platform's)")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        lefs = args.lef or platform_files()
        layers, macro_layers = read_layers(lefs)
        horizontal = routed_layers(layers, settings)
        adjustments = read_adjustments(args.fastroute, layers, settings)
        masters = read_lef(lefs)
        design = Def(args.def_file, parts=("components",))
        text = read_text(args.def_file)
        tracks = read_tracks(text, design.scale)
        wires = read_supply_wires(text, design.scale)
        guides = read_guides(args.guides)

        macros = []
        for component in design.components.values():
            master = masters.get(component.master)
            if master is None:
                raise CannotRun(f"master {component.master} of {component.name} is in no LEF")
            if master.kind.startswith("BLOCK"):
                if component.x is None:
                    raise CannotRun(f"macro {component.name} is not placed")
                if component.master not in macro_layers:
                    raise CannotRun(f"macro {component.master} has no layers in the LEF")
                macros.append((placed_box(component, master), component))
        if not macros:
            raise CannotRun(f"{args.def_file}: no macro")
        missing = [name for name in horizontal if not tracks.get(name)]
        if missing:
            raise CannotRun(f"{args.def_file}: no horizontal tracks on {', '.join(missing)}")

        unknown = sorted({guide[1] for guide in guides} - set(layers))
        if unknown:
            raise CannotRun(f"{args.guides}: guides on {', '.join(unknown)}, which is no routing layer")

        # gcell edges, on which every guide starts and ends, in database units as the guides are
        west, east = (round(x / design.scale) for x in (design.die[0], design.die[2]))
        step = collections.Counter(guide[4] - guide[2] for guide in guides).most_common(1)[0][0]
        edges = list(range(west + step, east, step))
        grid = set(edges) | {west, east}
        off_grid = [guide for guide in guides if guide[2] not in grid or guide[4] not in grid]
        if off_grid:
            raise CannotRun(f"{len(off_grid)} guides are off a gcell grid of {step} units, first of {off_grid[0][0]}")
        y_low, y_high = design.die[1], design.die[3]
        print(f"{'guides':<14} {len(guides)} in {args.guides}; horizontal layers {', '.join(horizontal)}, "
              f"adjusted by {', '.join(f'{adjustments.get(name, 0.0):g}' for name in horizontal)}")

        # The busiest gcell edge across each macro sets the column's figure on each layer.
        failures = []
        highest = (0.0, "", "")
        for index, (box, macro) in enumerate(sorted(macros, key=lambda item: item[0][0])):
            label = f"column {index + 1}"
            inside = [edge for edge in edges if box[0] < edge * design.scale < box[2]]
            if not inside:
                raise CannotRun(f"no gcell edge crosses macro {macro.name}")
            fields = []
            faults = []
            for name in horizontal:
                nearby = [(net, x0, y0, x1, y1) for net, layer, x0, y0, x1, y1 in guides
                          if layer == name and x0 < inside[-1] and x1 > inside[0]]
                places = [y for y in tracks[name] if y_low <= y <= y_high]
                busiest = None
                for edge in inside:
                    cut = edge * design.scale
                    blocked = [(other[1], other[3]) for other, component in macros
                               if other[0] < cut < other[2] and name in macro_layers[component.master]]
                    blocked += [(y - width / 2, y + width / 2) for layer, x0, x1, y, width in wires
                                if layer == name and x0 <= cut <= x1]
                    capacity = int(free_tracks(places, layers[name][1], blocked) * (1.0 - adjustments.get(name, 0.0)))
                    demand = len({(net, y0, y1) for net, x0, y0, x1, y1 in nearby if x0 < edge < x1})
                    share = demand / capacity if capacity else float("inf") if demand else 0.0
                    if busiest is None or share > busiest[0]:
                        busiest = (share, demand, capacity)
                share, demand, capacity = busiest
                if share > highest[0]:
                    highest = (share, name, label)
                fields.append(f"{name} {demand} of {capacity}")
                if demand > capacity:
                    faults.append(name)
            print(f"{label:<14} {', '.join(fields)} ({macro.name}, x {box[0]:.2f} to {box[2]:.2f} um)"
                  + (f"   FAIL ({', '.join(faults)})" if faults else ""))
            if faults:
                failures.append(label)
        if not highest[1]:
            raise CannotRun(f"no guide of {args.guides} crosses a macro column")
    except CannotRun as error:
        print(f"column_demand: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"column_demand: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    figure = f"busiest {highest[2]} at {100 * highest[0]:.1f}% of its {highest[1]} capacity"
    if failures:
        print(f"column_demand: FAIL ({', '.join(failures)}); {figure}")
        return 1
    print(f"column_demand: PASS; {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
