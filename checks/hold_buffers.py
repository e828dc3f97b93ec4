#!/usr/bin/env python3
"""Hold-buffer area as a share of the standard-cell area of a final DEF or netlist."""

import argparse
import re
import sys

from readers import CannotRun, is_spare, platform_lefs, read_instances, read_lef, standard_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final DEF or flat netlist (.def or .v)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    # the router's hold repair names every cell it inserts hold<N>
    parser.add_argument("--name", default=r"hold\d+", help="regular expression for a hold buffer's name")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or platform_lefs())
        instances = read_instances(args.design)
        unknown = sorted({master for master, _ in instances if master not in masters})
        if unknown:
            raise CannotRun(f"{len(unknown)} masters are in no LEF, first {unknown[0]}")
        cells = [(masters[master], name) for master, name in instances if standard_cell(masters[master])]
        if not cells:
            raise CannotRun(f"{args.design} holds no standard cell")
        total = sum(master.area for master, _ in cells)
        # A spare buffer is never a hold buffer, even once a fix has used it, but it stays a standard cell.
        spares = [(master, name) for master, name in cells if is_spare(name)]
        hold = [(master, name) for master, name in cells
                if re.fullmatch(args.name, name.split("/")[-1]) and not is_spare(name)]
        area = sum(master.area for master, _ in hold)
        spare_area = sum(master.area for master, _ in spares)
    except CannotRun as error:
        print(f"hold_buffers: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"hold_buffers: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    share = 100.0 * area / total
    kinds = sorted({master.name for master, _ in hold})
    print(f"hold buffers   {len(hold)} cells ({', '.join(kinds) or 'none'}), {area:.2f} um2")
    print(f"standard cells {len(cells)} cells, {total:.2f} um2 (no fill, decap, tap or macro)")
    print(f"spare cells    {len(spares)} cells (spare_*), {spare_area:.2f} um2, left out of the hold buffers "
          f"and counted in the standard cells" +
          (f"; without them the share is {100.0 * area / (total - spare_area):.2f}%" if spares else ""))
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"hold_buffers: {verdict}; hold buffers are {share:.2f}% of standard-cell area (below {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
