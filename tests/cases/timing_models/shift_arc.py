#!/usr/bin/env python3
"""Copies a Liberty model with one pin's constraint tables moved by a number of ps."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("library")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    with open(args.library) as handle:
        text = handle.read()

    # the pin's group runs to the next pin or bus
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"shift_arc: {args.library} has no pin {args.pin}")
    following = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start + 1)
    end = following.start() if following else len(text)

    # the arc's group runs to the pin's next timing group
    arc = re.compile(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*" + args.timing_type + r"\s*;").search(text, start, end)
    if not arc:
        sys.exit(f"shift_arc: {args.pin} has no {args.timing_type} arc")
    arc_end = text.find("timing()", arc.end())
    arc_end = end if arc_end < 0 or arc_end > end else arc_end

    def moved(values):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + args.shift:g}", values.group(1))
        return f"values({numbers})"

    body = re.sub(r"values\(([^)]*)\)", moved, text[arc.start():arc_end])
    with open(args.output, "w") as handle:
        handle.write(text[:arc.start()] + body + text[arc_end:])
    print(f"shift_arc: {args.pin} {args.timing_type} moved by {args.shift:g} ps")


if __name__ == "__main__":
    main()
