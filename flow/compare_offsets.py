#!/usr/bin/env python3
"""Compares the committed clock offset list with one generated afresh from the layout."""

import argparse
import sys


class Unreadable(Exception):
    pass


def read_offsets(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if fields[:3] == ["sink", "offset_ps", "reason"]:
            header = True
            continue
        if len(fields) < 3 or not fields[2]:
            raise Unreadable(f"{path}:{number}: wants sink, offset in ps and reason")
        try:
            offset = float(fields[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: offset '{fields[1]}' is no number")
        if fields[0] in rows:
            raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (offset, ",".join(fields[2:]))
    if not header:
        raise Unreadable(f"{path}: no header line sink,offset_ps,reason")
    if not rows:
        raise Unreadable(f"{path}: no sink")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed")
    parser.add_argument("generated")
    # both lists are written in whole picoseconds, so one value can round either way
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        committed = read_offsets(args.committed)
        generated = read_offsets(args.generated)
    except Unreadable as error:
        print(f"offsets_check: CANNOT RUN: {error}")
        return 2

    faults = []
    for sink in sorted(set(committed) | set(generated)):
        if sink not in generated:
            faults.append(f"{sink} is listed but the layout gives no offset")
        elif sink not in committed:
            faults.append(f"{sink} is missing, the layout gives {generated[sink][0]:g} ps")
        else:
            listed, reason = committed[sink]
            measured, new_reason = generated[sink]
            if abs(listed - measured) > args.tolerance:
                faults.append(f"{sink} is listed at {listed:g} ps, the layout gives {measured:g} ps")
            if reason != new_reason:
                faults.append(f"{sink} gives another reason")
    for fault in faults:
        print(f"offsets_check: {fault}")
    largest = max((abs(committed[sink][0] - generated[sink][0]) for sink in set(committed) & set(generated)),
                  default=0.0)
    if faults:
        print(f"offsets_check: FAIL, {len(faults)} differences between {args.committed} and {args.generated}")
        return 1
    print(f"offsets_check: PASS, {len(committed)} sinks within {args.tolerance:g} ps of the layout "
          f"(largest difference {largest:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
