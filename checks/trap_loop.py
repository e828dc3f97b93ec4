#!/usr/bin/env python3
"""The trap-state loop is timed as one cycle at the slow corner, with no exception and positive slack."""

import argparse
import sys

import session
from readers import CannotRun


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final database (.odb, .def or .v)")
    parser.add_argument("spef", help="extracted parasitics of the final layout")
    parser.add_argument("--sdc", nargs="+", required=True, help="the func mode's constraints")
    parser.add_argument("--registers", default="*trap_state*", help="pattern for the trap-state flops")
    parser.add_argument("--lef", action="append", help="LEF files for a .def or .v design")
    parser.add_argument("--top", default="raffia_dpd")
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    args = parser.parse_args()

    try:
        session.require(args.design, args.spef, *args.sdc)
        settings = {
            "CHECK_DESIGN": args.design, "CHECK_SPEF": args.spef, "CHECK_SDC": args.sdc,
            "CHECK_LEFS": session.lefs(args.lef), "CHECK_LIBS": session.corner_libraries("SS"),
            "CHECK_TOP": args.top, "CHECK_MODE": "func", "CHECK_CORNER": "SS", "CHECK_ROLE": "slow",
            "CHECK_REGISTERS": args.registers,
        }
        code, _ = session.run("trap_loop", "trap_loop.tcl", settings, "func_SS", args.timeout)
    except CannotRun as error:
        print(f"trap_loop: CANNOT RUN: {error}")
        return 2
    return code


if __name__ == "__main__":
    sys.exit(main())
