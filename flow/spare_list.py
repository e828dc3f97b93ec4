#!/usr/bin/env python3
"""Lists the spare cells of a final DEF with their place and whether a fix has used them."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from readers import CannotRun, Def, is_spare, platform_lefs, read_lef  # noqa: E402

# a group's cells: kind, count and master prefix
GROUP = [("nand2", 4, "NAND2"), ("nor2", 4, "NOR2"), ("aoi22", 1, "AOI22"), ("oai22", 1, "OAI22"),
         ("inv", 2, "INV"), ("xor2", 1, "XOR2"), ("buf", 1, "BUF"), ("sdfh", 1, "SDFH"),
         ("tielo", 1, "TIELO"), ("tiehi", 1, "TIEHI")]
KINDS = [kind for kind, _, _ in GROUP]
PREFIX = {kind: prefix for kind, _, prefix in GROUP}
NAME = re.compile(rf"spare_(g\d{{2}})_({'|'.join(KINDS)})_(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("output", help="spare list (.csv)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or platform_lefs())
        design = Def(args.def_file, parts=("components", "nets"))
    except CannotRun as error:
        print(f"spare_list: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"spare_list: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    faults = []
    spares = {}
    for component in design.components.values():
        if not is_spare(component.name):
            continue
        match = NAME.fullmatch(component.name)
        if match is None:
            faults.append(f"{component.name} is not spare_<group>_<kind>_<index>")
            continue
        group, kind, index = match.group(1), match.group(2), int(match.group(3))
        if not component.master.startswith(PREFIX[kind]):
            faults.append(f"{component.name} is a {component.master}, not a {PREFIX[kind]}")
        if component.master not in masters:
            faults.append(f"{component.name}: {component.master} is in no LEF")
            continue
        if component.x is None:
            faults.append(f"{component.name} is not placed")
            continue
        spares[component.name] = (group, kind, index, component)
    if not spares and not faults:
        print(f"spare_list: FAIL; {args.def_file} holds no spare cell")
        return 1

    # pin to net, and each group's tie nets
    pin_net = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net
    tie_nets = {}
    for name, (group, kind, _, component) in spares.items():
        if kind in ("tielo", "tiehi"):
            for pin in masters[component.master].outputs():
                if (name, pin) in pin_net:
                    tie_nets.setdefault(group, set()).add(pin_net[(name, pin)])

    # a used spare has an input on a net other than its group's ties
    rows = []
    floating = []
    for name, (group, kind, index, component) in spares.items():
        used = False
        for pin in masters[component.master].inputs():
            net = pin_net.get((name, pin))
            if net is None:
                floating.append(f"{name}/{pin}")
            elif net not in tie_nets.get(group, set()):
                used = True
        rows.append((group, KINDS.index(kind), index, name, kind, component, used))
    if floating:
        faults.append(f"{len(floating)} spare inputs are on no net, first {floating[0]}")

    # every group as planned
    groups = sorted({group for group, *_ in rows})
    for group in groups:
        for kind, count, _ in GROUP:
            found = sum(1 for g, _, _, _, k, _, _ in rows if g == group and k == kind)
            if found != count:
                faults.append(f"group {group} has {found} {kind}, the plan {count}")

    for fault in faults[:20]:
        print(f"spare_list: {fault}")
    if len(faults) > 20:
        print(f"spare_list: and {len(faults) - 20} more")
    used = [row for row in rows if row[6]]
    figures = f"{len(groups)} groups, {len(rows)} spares, {len(used)} used"
    if faults:
        if os.path.exists(args.output):
            os.remove(args.output)
        print(f"spare_list: FAIL; {figures}; no list written")
        return 1

    try:
        with open(args.output, "w") as handle:
            handle.write(f"# Written by flow/spare_list.py from {os.path.basename(args.def_file)}\n")
            handle.write("name,kind,group,x_um,y_um,orientation,used\n")
            for group, _, index, name, kind, component, is_used in sorted(rows, key=lambda row: row[:3]):
                handle.write(f"{name},{kind},{group},{component.x:.3f},{component.y:.3f},{component.orient},"
                             f"{'yes' if is_used else 'no'}\n")
    except OSError as error:
        print(f"spare_list: CANNOT RUN: cannot write {args.output}: {error.strerror}")
        return 2
    for row in sorted(used, key=lambda row: row[:3]):
        print(f"spare_list: used {row[3]}")
    print(f"spare_list: PASS; {figures}, listed in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
