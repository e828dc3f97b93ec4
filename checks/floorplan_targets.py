#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from readers import CannotRun, Def, is_spare, platform_lefs, read_lef, read_text

BANDS = [(0, 10), (10, 43), (43, 95), (95, 100)]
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


def read_config(path):
    settings = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # a grade's settings start from the 1 GHz file beside them
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[:?]?=\s*(\S*)", line)
        if match:
            if "$" in match.group(2) or not match.group(2):
                raise CannotRun(f"{path}:{number}: cannot resolve '{line.strip()}'")
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_outline(design, report, tolerance):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    good = abs(ratio - 4.0) <= 4.0 * tolerance
    report.line("outline", f"{width:.2f} x {height:.2f} um, east-west to north-south {ratio:.3f} "
                f"(4 within {tolerance:.0%})", good)


def check_utilization(design, masters, core, window, band_limit, report):
    cells = [c for c in design.components.values() if "SPACER" not in masters[c.master].kind]
    unplaced = [c.name for c in cells if c.x is None]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    x0, y0, x1, y1 = core
    used = sum(masters[c.master].area for c in cells)
    utilization = 100.0 * used / ((x1 - x0) * (y1 - y0))
    report.line("utilization", f"{utilization:.1f}% of the core, cells, taps and macros "
                f"(accepted {window[0]:g} to {window[1]:g}%)", window[0] <= utilization <= window[1])

    # A band's figure is its cells over the area that its macros leave free, as the plan's review
    # (finding DR-5) reckons it; cells and macros over the whole band are printed beside it.
    width = x1 - x0
    for start, end in BANDS:
        low, high = x0 + width * start / 100, x0 + width * end / 100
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
        share = 100.0 * cell_area / (band_area - macro_area)
        whole = 100.0 * (cell_area + macro_area) / band_area
        report.line(f"band {start}-{end}%", f"{share:.1f}% of the area free of macros (at most {band_limit:g}%), "
                    f"{whole:.1f}% with macros", share <= band_limit)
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
    report.line("macro columns", f"each column keeps {free:.1f} um of height free (at least {args.free_height:g})",
                free >= args.free_height)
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
    parser.add_argument("--utilization", nargs=2, type=float, default=[45.0, 60.0], metavar=("MIN", "MAX"))
    parser.add_argument("--band-limit", type=float, default=60.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--macro-name", default=r"u_table_b(\d+)_l(\d+)|g_branch\[(\d+)\]\.g_lane\[(\d+)\]",
                        help="regular expression giving branch and lane of a macro instance")
    parser.add_argument("--flush", type=float, default=0.3, help="um between a macro and its core edge")
    # free height that the columns need, derived from their routing demand in the
    # specification's Sizes and margins
    parser.add_argument("--free-height", type=float, default=22.0)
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

        check_outline(design, report, args.aspect_tolerance)
        utilization = check_utilization(design, masters, core, args.utilization, args.band_limit, report)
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
