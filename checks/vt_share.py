#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a final DEF or netlist."""

import argparse
import re
import sys

from readers import CannotRun, is_spare, platform_lefs, read_instances, read_lef, standard_cell

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final DEF or flat netlist (.def or .v)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of cells in percent")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or platform_lefs())
        instances = read_instances(args.design)
        unknown = sorted({master for master, _ in instances if master not in masters})
        if unknown:
            raise CannotRun(f"{len(unknown)} masters are in no LEF, first {unknown[0]}")
        counts = {}
        areas = {}
        spares = {}
        for master, name in instances:
            if not standard_cell(masters[master]):
                continue
            flavor = FLAVOR.search(master)
            if flavor is None:
                raise CannotRun(f"cell {master} names no threshold voltage")
            counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1
            areas[flavor.group(1)] = areas.get(flavor.group(1), 0.0) + masters[master].area
            if is_spare(name):
                spares[flavor.group(1)] = spares.get(flavor.group(1), 0) + 1
        if not counts:
            raise CannotRun(f"{args.design} holds no standard cell")
    except CannotRun as error:
        print(f"vt_share: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"vt_share: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    total = sum(counts.values())
    total_area = sum(areas.values())
    for flavor in ("R", "L", "SL", "SRAM"):
        if flavor in counts:
            print(f"_{flavor:<5} {counts[flavor]:>7} cells {100.0 * counts[flavor] / total:6.2f}%   "
                  f"{areas[flavor]:10.2f} um2 {100.0 * areas[flavor] / total_area:6.2f}% of area")
    share = 100.0 * counts.get("SL", 0) / total

    # Spares are placed cells like any other, so the share counts them, used or not.
    spare_total = sum(spares.values())
    if spare_total:
        alone = 100.0 * (counts.get("SL", 0) - spares.get("SL", 0)) / (total - spare_total)
        print(f"spare cells {spare_total} (spare_*, {', '.join(f'{n} _{f}' for f, n in sorted(spares.items()))}) "
              f"are counted as cells; without them SLVT would be {alone:.2f}%")
    else:
        print("spare cells none (spare_*)")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict}; SLVT is {share:.2f}% of {total} cells (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
