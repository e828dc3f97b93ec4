#!/usr/bin/env python3
"""Clock insertion delay, skew and scheduled offsets of every clock, mode and corner."""

import argparse
import re
import sys

import session
from readers import CannotRun


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final database (.odb, .def or .v)")
    parser.add_argument("spef", help="extracted parasitics of the final layout")
    parser.add_argument("--func-sdc", nargs="+", required=True)
    parser.add_argument("--shift-sdc", nargs="+", required=True)
    parser.add_argument("--offsets", required=True, help="scheduled offsets: sink, offset in ps, reason")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(session.ROLES))
    parser.add_argument("--lef", action="append", help="LEF files for a .def or .v design")
    parser.add_argument("--top", default="raffia_dpd")
    parser.add_argument("--insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--skew", type=float, default=80.0, help="ps")
    parser.add_argument("--offset", type=float, default=100.0, help="ps either side of the balanced latency")
    parser.add_argument("--timeout", type=int, default=1800, help="s for each session")
    args = parser.parse_args()

    # the scan clock must also reach every scan flop in shift
    modes = [("func", args.func_sdc, ["clk_dpd", "pclk"], ""), ("shift", args.shift_sdc, ["scan_clk"], "scan_clk")]
    codes = []
    worst = {"insertion": 0.0, "skew": 0.0}
    try:
        session.require(args.design, args.spef, args.offsets, *args.func_sdc, *args.shift_sdc)
        for corner in args.corners:
            for mode, sdc, clocks, scan_clock in modes:
                settings = {
                    "CHECK_DESIGN": args.design, "CHECK_SPEF": args.spef, "CHECK_SDC": sdc,
                    "CHECK_LEFS": session.lefs(args.lef), "CHECK_LIBS": session.corner_libraries(corner),
                    "CHECK_TOP": args.top, "CHECK_MODE": mode, "CHECK_CORNER": corner,
                    "CHECK_ROLE": session.ROLES[corner], "CHECK_CLOCKS": clocks, "CHECK_SCAN_CLOCK": scan_clock,
                    "CHECK_OFFSETS": args.offsets, "CHECK_INSERTION_PS": args.insertion,
                    "CHECK_SKEW_PS": args.skew, "CHECK_OFFSET_PS": args.offset,
                }
                code, lines = session.run("clock_tree", "clock_tree.tcl", settings, f"{mode}_{corner}", args.timeout)
                codes.append(code)
                for line in lines:
                    for figure in worst:
                        match = re.search(rf"{figure} ([\d.]+) ps", line)
                        if match:
                            worst[figure] = max(worst[figure], float(match.group(1)))
    except CannotRun as error:
        print(f"clock_tree: CANNOT RUN: {error}")
        return 2

    if 2 in codes:
        print(f"clock_tree: CANNOT RUN in {codes.count(2)} of {len(codes)} sessions")
        return 2
    figures = f"worst insertion {worst['insertion']:.1f} ps, worst skew {worst['skew']:.1f} ps"
    if 1 in codes:
        print(f"clock_tree: FAIL in {codes.count(1)} of {len(codes)} mode and corner sessions; {figures}")
        return 1
    print(f"clock_tree: PASS in {len(codes)} mode and corner sessions; {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
