#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from readers import CannotRun, Def, is_spare, platform_lefs, read_lef, read_text

# Targets of releases 1.0 to 1.4, which a level's flow config can replace with DPD_CHECK_* settings
TARGETS = {"DPD_CHECK_ASPECT": "4.0", "DPD_CHECK_UTILIZATION": "45 60", "DPD_CHECK_BAND_EDGES": "0 10 43 95 100",
           "DPD_CHECK_BAND_LIMIT": "60", "DPD_CHECK_HALOS": "free"}
WEST_PINS = ["cfr_*", "apb_*", "clk_dpd", "pclk", "scan_clk", "rst_dpd_n", "presetn",
             "test_mode", "scan_en", "scan_in*", "scan_out*"]
EAST_PINS = ["dac_*"]
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


class Report:
    def __init__(self, pending=()):
        self.failures = []
        self.open = []
        self.pending = set(pending)

    def line(self, name, text, good):
        key = pending_key(name)
        if key in self.pending:
            # a listed miss stays open while it fails, and its row must go once it passes
            verdict = "   OPEN (listed in pending)" if not good else "   FAIL (listed in pending but met)"
            print(f"{name:<14} {text}{verdict}")
            if good:
                self.failures.append(name)
            else:
                self.open.append(name)
            return
        print(f"{name:<14} {text}{'' if good else '   FAIL'}")
        if not good:
            self.failures.append(name)


def pending_key(name):
    return "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design, masters):
    if not design.rows:
        raise CannotRun(f"{design.path}: no ROW statements")
    boxes = []
    for _, site, x, y, _, count_x, count_y, step_x, step_y in design.rows:
        if site not in masters:
            raise CannotRun(f"site {site} is in no LEF")
        height = masters[site].height
        width = masters[site].width
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width,
                      y + max(count_y - 1, 0) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)), boxes


def read_config(path, names=("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", *TARGETS)):
    settings = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # a grade's settings start from the 1 GHz file beside them
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1)), names))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$", line)
        if match and match.group(1) in names:
            if "$" in match.group(2) or not match.group(2):
                raise CannotRun(f"{path}:{number}: cannot resolve '{line.strip()}'")
            settings[match.group(1)] = match.group(2)
    return settings


class Targets:
    """The level's outline targets: its flow config's DPD_CHECK_* settings over those of releases 1.0 to 1.4."""

    def __init__(self, settings, args):
        given = {**TARGETS, **{name: value for name, value in settings.items() if name in TARGETS}}
        for name, option in (("DPD_CHECK_ASPECT", args.aspect), ("DPD_CHECK_UTILIZATION", args.utilization),
                             ("DPD_CHECK_BAND_EDGES", args.band_edges), ("DPD_CHECK_BAND_LIMIT", args.band_limit),
                             ("DPD_CHECK_HALOS", args.halos)):
            if option is not None:
                given[name] = " ".join(option) if isinstance(option, list) else option
        self.aspect = self.numbers(given, "DPD_CHECK_ASPECT", 1)[0]
        self.utilization = self.numbers(given, "DPD_CHECK_UTILIZATION", 2)
        self.band_limit = self.numbers(given, "DPD_CHECK_BAND_LIMIT", 1)[0]
        self.halos = given["DPD_CHECK_HALOS"]
        if self.halos not in ("free", "occupied"):
            raise CannotRun(f"DPD_CHECK_HALOS is '{self.halos}', not free or occupied")

        # Band edges are percentages of the core width from the west edge. The word macros stands for
        # the west halo edge of the westmost macro and the east halo edge of the eastmost one.
        self.band_edges = []
        for word in given["DPD_CHECK_BAND_EDGES"].split():
            if word == "macros":
                self.band_edges += ["macros west", "macros east"]
            else:
                self.band_edges.append(self.number("DPD_CHECK_BAND_EDGES", word))
        numbers = [edge for edge in self.band_edges if not isinstance(edge, str)]
        if len(self.band_edges) < 2 or numbers != sorted(numbers) or not all(0 <= edge <= 100 for edge in numbers):
            raise CannotRun(f"DPD_CHECK_BAND_EDGES '{given['DPD_CHECK_BAND_EDGES']}' is not a rising list of "
                            "percentages from 0 to 100, with macros for the macro band's two halo edges")
        if self.utilization[0] > self.utilization[1]:
            raise CannotRun(f"DPD_CHECK_UTILIZATION '{given['DPD_CHECK_UTILIZATION']}' is not MIN MAX")

    @staticmethod
    def number(name, word):
        try:
            return float(word)
        except ValueError:
            raise CannotRun(f"{name}: '{word}' is not a number")

    def numbers(self, given, name, count):
        words = given[name].split()
        if len(words) != count:
            raise CannotRun(f"{name} is '{given[name]}', {count} number{'s' if count > 1 else ''} wanted")
        return [self.number(name, word) for word in words]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_outline(design, report, aspect, tolerance):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    good = abs(ratio - aspect) <= aspect * tolerance
    report.line("outline", f"{width:.2f} x {height:.2f} um, east-west to north-south {ratio:.3f} "
                f"({aspect:g} within {tolerance:.0%})", good)


def keepouts(macros, masters, core):
    """Each macro's box grown by its DEF halo and cut back to the core."""
    boxes = []
    for macro in macros:
        if not macro.halo:
            raise CannotRun(f"macro {macro.name} has no HALO in the DEF, so its keep-out is unknown")
        left, bottom, right, top = macro.halo
        bx0, by0, bx1, by1 = placed_box(macro, masters[macro.master])
        boxes.append((max(core[0], bx0 - left), max(core[1], by0 - bottom),
                      min(core[2], bx1 + right), min(core[3], by1 + top)))
    return boxes


def union_area(boxes, low, high):
    """Area of the union of boxes between x = low and x = high, since neighbouring halos overlap."""
    cuts = sorted({low, high} | {x for box in boxes for x in (box[0], box[2]) if low < x < high})
    area = 0.0
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        height = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                height += upper - bottom
                top = upper
            elif upper > top:
                height += upper - top
                top = upper
        area += (right - left) * height
    return area


def band_edges(targets, macros, masters, core):
    x0, x1 = core[0], core[2]
    edges = []
    for edge in targets.band_edges:
        if edge == "macros west":
            place = min(box[0] for box in keepouts(macros, masters, core))
        elif edge == "macros east":
            place = max(box[2] for box in keepouts(macros, masters, core))
        else:
            edges.append((x0 + (x1 - x0) * edge / 100, f"{edge:g}"))
            continue
        edges.append((place, f"{100.0 * (place - x0) / (x1 - x0):.1f}"))
    places = [place for place, _ in edges]
    if places != sorted(places):
        raise CannotRun(f"band edges {', '.join(label for _, label in edges)}% do not rise from west to east")
    return edges


def check_utilization(design, masters, core, targets, report):
    cells = [c for c in design.components.values() if "SPACER" not in masters[c.master].kind]
    unplaced = [c.name for c in cells if c.x is None]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    macros = [c for c in cells if masters[c.master].kind.startswith("BLOCK")]
    if "macros west" in targets.band_edges and not macros:
        raise CannotRun("the band edges follow the macros, but the DEF has none")
    x0, y0, x1, y1 = core
    window = targets.utilization
    used = sum(masters[c.master].area for c in cells)
    core_area = (x1 - x0) * (y1 - y0)

    # Counting halos as occupied, a level's figure is its cells and taps over the area that cells can use.
    occupied = targets.halos == "occupied"
    if occupied:
        kept_out = keepouts(macros, masters, core)
        used -= sum(masters[c.master].area for c in macros)
        utilization = 100.0 * used / (core_area - union_area(kept_out, x0, x1))
        report.line("utilization", f"{utilization:.1f}% of the core less macros and halos, cells and taps "
                    f"(accepted {window[0]:g} to {window[1]:g}%)", window[0] <= utilization <= window[1])
    else:
        utilization = 100.0 * used / core_area
        report.line("utilization", f"{utilization:.1f}% of the core, cells, taps and macros "
                    f"(accepted {window[0]:g} to {window[1]:g}%)", window[0] <= utilization <= window[1])

    # A band's figure is its cells over the area that its macros leave free, as the plan's review
    # (finding DR-5) reckons it, or over the area that cells can use where halos count as occupied.
    # Cells and macros over the whole band are printed beside it.
    edges = band_edges(targets, macros, masters, core)
    free = "the area free of macros and halos" if occupied else "the area free of macros"
    for (low, start), (high, end) in zip(edges, edges[1:]):
        cell_area = 0.0
        macro_area = 0.0
        for cell in cells:
            bx0, by0, bx1, by1 = placed_box(cell, masters[cell.master])
            covered = overlap(low, high, bx0, bx1) * overlap(y0, y1, by0, by1)
            if masters[cell.master].kind.startswith("BLOCK"):
                macro_area += covered
            else:
                cell_area += covered
        band_area = (high - low) * (y1 - y0)
        blocked = union_area(kept_out, low, high) if occupied else macro_area
        share = 100.0 * cell_area / (band_area - blocked)
        whole = 100.0 * (cell_area + macro_area) / band_area
        report.line(f"band {start}-{end}%", f"{share:.1f}% of {free} (at most {targets.band_limit:g}%), "
                    f"{whole:.1f}% with macros", share <= targets.band_limit)
    return utilization


def pin_side(pin, die):
    if not pin.shapes or pin.location is None:
        return None
    x, y, _ = pin.location
    xs = [x + px for shape in pin.shapes for px, _ in shape]
    ys = [y + py for shape in pin.shapes for _, py in shape]
    cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(distances, key=distances.get)


def check_pins(design, report, top_layer):
    wrong = []
    high = []
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        side = pin_side(pin, design.die)
        if side is None:
            wrong.append(f"{pin.name} (not placed)")
            continue
        counts[side] += 1
        if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in WEST_PINS):
            expected = "west"
        elif any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in EAST_PINS):
            expected = "east"
        else:
            expected = "no side"
        if side != expected:
            wrong.append(f"{pin.name} on {side}, wants {expected}")
        for layer in pin.layers:
            level = layer_number(layer)
            if level is None or level > top_layer:
                high.append(f"{pin.name} on {layer}")
    sides = ", ".join(f"{count} {side}" for side, count in counts.items())
    report.line("pin sides", f"{sides}" + (f"; {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""),
                not wrong)
    report.line("pin layers", f"signal pins up to M{top_layer}" +
                (f"; {len(high)} above, first {high[0]}" if high else ""), not high)


def check_macros(design, masters, core, rows, args, report):
    macros = [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK")]
    x0, y0, x1, y1 = core
    problems = []
    lanes = {0: [], 1: []}
    for macro in macros:
        match = re.search(args.macro_name, macro.name)
        if match is None:
            problems.append(f"{macro.name} names no branch and lane")
            continue
        branch, lane = [int(number) for number in match.groups() if number is not None]
        box = placed_box(macro, masters[macro.master])
        if lane == 0:
            if macro.orient != "N":
                problems.append(f"{macro.name} is {macro.orient}, lane 0 wants N (R0)")
            if abs(box[3] - y1) > args.flush:
                problems.append(f"{macro.name} top edge {y1 - box[3]:.2f} um below the core's north edge")
        elif lane == 1:
            if macro.orient != "FS":
                problems.append(f"{macro.name} is {macro.orient}, lane 1 wants FS (MX)")
            if abs(box[1] - y0) > args.flush:
                problems.append(f"{macro.name} bottom edge {box[1] - y0:.2f} um above the core's south edge")
        else:
            problems.append(f"{macro.name} is in lane {lane}")
            continue
        lanes[lane].append((box[0], branch, macro.name, box))

    # branch order and columns
    for lane, placed in lanes.items():
        branches = [branch for _, branch, _, _ in sorted(placed)]
        if branches != sorted(branches):
            problems.append(f"lane {lane} macros run {branches} from west to east")
    boxes = [(name, box) for placed in lanes.values() for _, _, name, box in placed]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box[0], box[2], other_box[0], other_box[2]) > 0:
                problems.append(f"{name} and {other} share a column")
    if lanes[0] and lanes[1] and len(lanes[0]) != len(lanes[1]):
        problems.append(f"{len(lanes[0])} macros in lane 0 against {len(lanes[1])} in lane 1")
    tallest = max((box[3] - box[1] for _, box in boxes), default=0.0)
    free = (y1 - y0) - tallest

    # keep-outs around each macro
    bare = []
    for macro in macros:
        box = placed_box(macro, masters[macro.master])
        grown = (box[0] - args.keepout, box[1] - args.keepout, box[2] + args.keepout, box[3] + args.keepout)
        blocked = any(kind == "PLACEMENT" and overlap(grown[0], grown[2], rect[0], rect[2]) > 0
                      and overlap(grown[1], grown[3], rect[1], rect[3]) > 0
                      for kind, rect in design.blockages)
        cleared = not any(overlap(grown[0], grown[2], row[0], row[2]) > 0
                          and overlap(grown[1], grown[3], row[1], row[3]) > 0 for row in rows)
        if not (macro.halo and max(macro.halo) > 0) and not blocked and not cleared:
            bare.append(macro.name)

    report.line("macros", f"{len(lanes[0])} in lane 0 (north, R0), {len(lanes[1])} in lane 1 (south, MX), "
                f"free column height {free:.1f} um" + (f"; {problems[0]}" if problems else ""),
                bool(macros) and not problems)
    for problem in problems[1:]:
        print(f"{'':<14} {problem}")
    report.line("keep-outs", f"{len(macros) - len(bare)} of {len(macros)} macros have a halo, a placement "
                f"blockage or rows cut back by {args.keepout:g} um" + (f"; none at {bare[0]}" if bare else ""),
                not bare)


def check_layers(settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    bottom = settings.get("MIN_ROUTING_LAYER", "M2")
    given = "set" if "MAX_ROUTING_LAYER" in settings else "platform default"
    good = top == "M7" and bottom in ("M1", "M2")
    report.line("routing", f"{bottom} to {top} ({given}; signals on M1 to M7)", good)


def trace_chains(design, masters, report, args):
    def master_of(owner):
        return masters[design.components[owner].master]

    pin_net = {}
    drivers = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner == "PIN":
                pin_net[("PIN", pin)] = net
                if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if owner not in design.components:
                raise CannotRun(f"net {net} names unknown component {owner}")
            pin_net[(owner, pin)] = net
            if pin in master_of(owner).outputs():
                drivers[net] = (owner, pin)

    flops = {c.name: c for c in design.components.values() if FLOP.match(c.master)}
    not_scan = [name for name, c in flops.items() if not c.master.startswith("SDFH")]

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif owner in flops and pin == "SI":
                    stops.append((owner, pin))
                elif PASS_THROUGH.match(design.components[owner].master) and pin in master_of(owner).inputs():
                    for output in master_of(owner).outputs():
                        if (owner, output) in pin_net:
                            pending.append(pin_net[(owner, output)])
        return stops

    domains = {}

    def clock_ports(net, depth=0):
        if net in domains:
            return domains[net]
        domains[net] = set()
        driver = drivers.get(net)
        found = set()
        if driver is None or depth > 64:
            pass
        elif driver[0] == "PIN":
            found.add(driver[1])
        elif not FLOP.match(design.components[driver[0]].master):
            master = design.components[driver[0]].master
            inputs = ["CLK"] if master.startswith("ICG") else master_of(driver[0]).inputs()
            for pin in inputs:
                if (driver[0], pin) in pin_net:
                    found |= clock_ports(pin_net[(driver[0], pin)], depth + 1)
        domains[net] = found
        return found

    def domain_of(flop):
        net = pin_net.get((flop, "CLK"))
        ports = clock_ports(net) & set(args.clock_ports) if net else set()
        return ports.pop() if len(ports) == 1 else None

    scan_in = sorted((p for p in design.pins if p.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    scan_out = [p for p in design.pins if p.startswith("scan_out")]
    chained = {}
    chains = []
    faults = []
    for port in scan_in:
        members = []
        net = pin_net.get(("PIN", port))
        end = None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"{port}: after {len(members)} flops the chain reaches {len(stops)} scan inputs")
                break
            owner, pin = stops[0]
            if owner == "PIN":
                end = pin
                break
            if owner in chained or owner in members:
                faults.append(f"{port}: {owner} is stitched twice")
                break
            members.append(owner)
            net = pin_net.get((owner, "QN"))
        for member in members:
            chained[member] = port
        chains.append((port, end, members))

    sync_first = [name for name in flops if any(fnmatch.fnmatchcase(name.replace("/", "."), pattern)
                                                 for pattern in args.sync_first_stage)]
    if flops and not sync_first:
        raise CannotRun(f"no flop matches the synchronizer patterns {' '.join(args.sync_first_stage)}")
    lengths = [len(members) for _, _, members in chains]
    mixed = []
    per_domain = {}
    for port, end, members in chains:
        known = {domain_of(member) for member in members} - {None}
        if len(known) > 1:
            mixed.append(f"{port} ({', '.join(sorted(known))})")
        else:
            domain = known.pop() if known else "no known clock"
            per_domain[domain] = per_domain.get(domain, 0) + 1
        if end is None and not any(f.startswith(port + ":") for f in faults):
            faults.append(f"{port}: chain reaches no scan output")
        if members and members[-1] in sync_first:
            faults.append(f"{port}: chain ends on synchronizer stage {members[-1]}")
    ends = [end for _, end, _ in chains if end]
    if len(set(ends)) != len(ends):
        faults.append("two chains end on one scan output")
    loose = [name for name in flops if name not in chained and name not in not_scan]

    # An unused spare flop has its clock pin on a tie cell and no chain place, so it is outside the
    # scan targets. A spare flop on a clock or in a chain is held to them like any other.
    def tied(net):
        driver = drivers.get(net)
        return driver is not None and driver[0] != "PIN" and design.components[driver[0]].master.startswith("TIE")

    unused_spares = [name for name in loose if is_spare(name) and tied(pin_net.get((name, "CLK")))]
    loose = [name for name in loose if name not in unused_spares]

    report.line("scan ports", f"{len(scan_in)} scan_in, {len(scan_out)} scan_out (wants {args.chains})",
                len(scan_in) == args.chains and len(scan_out) == args.chains)
    report.line("scan flops", f"{len(flops)} flops, {len(flops) - len(not_scan)} SDFH, {len(chained)} in chains, "
                f"{len(unused_spares)} unused spares left out (spare_*, clock tied, in no chain)" +
                (f"; not scan: {not_scan[0]}" if not_scan else "") +
                (f"; {len(loose)} not chained, first {loose[0]}" if loose else ""),
                not not_scan and not loose and bool(flops))
    report.line("chains", f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} "
                f"(at most {args.chain_limit})" + (f"; {faults[0]}" if faults else ""),
                not faults and max(lengths, default=0) <= args.chain_limit)
    for fault in faults[1:]:
        print(f"{'':<14} {fault}")
    counts = ", ".join(f"{count} on {domain}" for domain, count in sorted(per_domain.items())) or "none whole"
    report.line("chain domains", f"by clock trace: {counts}" + (f"; mixed: {mixed[0]}" if mixed else ""), not mixed)
    return max(lengths, default=0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    # A level's targets come from its flow config; these options override the config.
    parser.add_argument("--aspect", help="east-west to north-south (DPD_CHECK_ASPECT, default 4.0)")
    parser.add_argument("--utilization", nargs=2, metavar=("MIN", "MAX"),
                        help="accepted utilization in %% (DPD_CHECK_UTILIZATION, default 45 60)")
    parser.add_argument("--band-edges", nargs="+", metavar="EDGE",
                        help="band edges in %% of the core width, or macros (DPD_CHECK_BAND_EDGES, "
                             "default 0 10 43 95 100)")
    parser.add_argument("--band-limit", help="highest band utilization in %% (DPD_CHECK_BAND_LIMIT, default 60)")
    parser.add_argument("--halos", choices=("free", "occupied"), help="DPD_CHECK_HALOS, default free")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--macro-name", default=r"u_table_b(\d+)_l(\d+)|g_branch\[(\d+)\]\.g_lane\[(\d+)\]",
                        help="regular expression giving branch and lane of a macro instance")
    parser.add_argument("--flush", type=float, default=0.3, help="um between a macro and its core edge")
    parser.add_argument("--pending", help="signoff/pending: rows named floorplan_ITEM are open misses")
    parser.add_argument("--keepout", type=float, default=1.0)
    parser.add_argument("--top-layer", type=int, default=7)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-limit", type=int, default=500)
    parser.add_argument("--clock-ports", nargs="+", default=["clk_dpd", "pclk"])
    parser.add_argument("--sync-first-stage", action="append",
                        help="pattern for a synchronizer's first stage (default: *u_*sync*.*stage*0* "
                             "and *sync*first_stage*)")
    args = parser.parse_args()
    args.sync_first_stage = args.sync_first_stage or ["*u_*sync*.*stage*0*", "*sync*first_stage*"]

    try:
        report = Report(read_pending(args.pending) if args.pending else ())
    except OSError as error:
        print(f"floorplan_targets: CANNOT RUN: {error}")
        return 2
    try:
        masters = read_lef(args.lef or platform_lefs())
        settings = read_config(args.config)
        design = Def(args.def_file)
        unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
        if unknown:
            raise CannotRun(f"{len(unknown)} masters are in no LEF, first {unknown[0]}")
        core, rows = core_box(design, masters)

        targets = Targets(settings, args)
        check_outline(design, report, targets.aspect, args.aspect_tolerance)
        utilization = check_utilization(design, masters, core, targets, report)
        check_pins(design, report, args.top_layer)
        check_macros(design, masters, core, rows, args, report)
        check_layers(settings, report)
        longest = trace_chains(design, masters, report, args)
    except CannotRun as error:
        print(f"floorplan_targets: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"floorplan_targets: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    figure = f"utilization {utilization:.1f}%, longest chain {longest}"
    if report.failures:
        print(f"floorplan_targets: FAIL ({', '.join(report.failures)}); {figure}")
        return 1
    if report.open:
        print(f"floorplan_targets: OPEN ({', '.join(report.open)} listed in pending); {figure}")
        return 0
    print(f"floorplan_targets: PASS; {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
