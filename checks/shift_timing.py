#!/usr/bin/env python3
"""In the shift mode every register data pin that is not held constant has a hold path."""

import argparse
import sys

import session
from readers import CannotRun


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (.v)")
    parser.add_argument("--sdc", nargs="+", required=True, help="the shift mode's constraints")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--asynchronous", nargs="+", default=["*u_*rst*_sync.u_sync.first_stage*"],
                        help="patterns for data pins fed straight from a reset pin")
    parser.add_argument("--corner", default="FF", choices=sorted(session.ROLES))
    parser.add_argument("--lef", action="append", help="LEF files")
    parser.add_argument("--top", default="raffia_dpd")
    parser.add_argument("--timeout", type=int, default=600, help="s")
    args = parser.parse_args()

    try:
        session.require(args.netlist, *args.sdc)
        settings = {
            "CHECK_DESIGN": args.netlist, "CHECK_SDC": args.sdc, "CHECK_LEFS": session.lefs(args.lef),
            "CHECK_LIBS": session.corner_libraries(args.corner), "CHECK_TOP": args.top, "CHECK_MODE": "shift",
            "CHECK_CORNER": args.corner, "CHECK_SCAN_CLOCK": args.scan_clock,
            "CHECK_ASYNC_PINS": args.asynchronous,
        }
        code, _ = session.run("shift_timing", "shift_timing.tcl", settings, f"shift_{args.corner}", args.timeout)
    except CannotRun as error:
        print(f"shift_timing: CANNOT RUN: {error}")
        return 2
    if code == 2:
        print("shift_timing: CANNOT RUN")
    else:
        print(f"shift_timing: {'PASS' if code == 0 else 'FAIL'}")
    return code


if __name__ == "__main__":
    sys.exit(main())
