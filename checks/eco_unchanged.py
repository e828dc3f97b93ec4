#!/usr/bin/env python3
"""A timing ECO that changed nothing must give back the layout it started from."""

import argparse
import itertools
import os
import re
import struct
import sys

from readers import CannotRun

CHANGE_KEYS = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
OUTPUTS = ("6_final.def", "6_final.v", "6_final.spef", "6_final.gds")

# Lines that name the writer or the date, not the layout
WRITER_LINES = {
    ".def": ("#",),
    ".v": ("//",),
    ".spef": ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION"),
}

# GDS records whose data is a pair of time stamps
GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def read_changes(path):
    changes = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 2 or not words[1].isdigit():
                    raise CannotRun(f"{path}: cannot read the line {line.strip()!r}")
                changes[words[0]] = int(words[1])
    except OSError as error:
        raise CannotRun(str(error))
    missing = [key for key in CHANGE_KEYS if key not in changes]
    if missing:
        raise CannotRun(f"{path} gives no {', '.join(missing)}")
    return changes


def content_lines(path, skipped):
    try:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith(skipped):
                    yield number, line.rstrip("\n")
    except OSError as error:
        raise CannotRun(str(error))


NAME_INDEX = re.compile(r"\*(\d+)\b")


def spef_lines(lines):
    """SPEF lines with each name map index replaced by its name.

    The index that a writer gives a name is a handle, not content: a database written and read
    again can number the same nets and cells otherwise.
    """
    names = {}
    in_map = False
    for number, line in lines:
        words = line.split()
        if words and words[0] == "*NAME_MAP":
            in_map = True
            yield number, line
            continue
        if in_map and len(words) == 2 and NAME_INDEX.fullmatch(words[0]):
            names[words[0][1:]] = words[1]
            yield number, f"(name map) {words[1]}"
            continue
        if in_map and words:
            in_map = False
        yield number, NAME_INDEX.sub(lambda match: names.get(match.group(1), match.group(0)), line)


def compare_text(start, end):
    skipped = WRITER_LINES[os.path.splitext(start)[1]]
    first, second = content_lines(start, skipped), content_lines(end, skipped)
    if start.endswith(".spef"):
        first, second = spef_lines(first), spef_lines(second)
    pairs = itertools.zip_longest(first, second)
    for first, second in pairs:
        if first is None or second is None or first[1] != second[1]:
            where = f"line {first[0]} of the start" if first else "the end of the start"
            shown = second[1][:100] if second else "(nothing)"
            return f"differs from {where}: {shown}"
    return None


def gds_records(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise CannotRun(str(error))
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotRun(f"{path}: record cut short at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise CannotRun(f"{path}: bad record length {length} at byte {offset}")
        if record in GDS_DATED:
            yield offset, data[offset:offset + 4]
        else:
            yield offset, data[offset:offset + length]
        offset += length
        if record == 0x04:
            return
    raise CannotRun(f"{path} has no ENDLIB record")


def compare_gds(start, end):
    for first, second in itertools.zip_longest(gds_records(start), gds_records(end)):
        if first is None or second is None or first[1] != second[1]:
            where = f"byte {first[0]} of the start" if first else "the end of the start"
            return f"differs from the record at {where}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="the ECO's summary, with its counts of changes")
    parser.add_argument("start", help="results folder of the start layout")
    parser.add_argument("end", help="results folder of the ECO's layout")
    parser.add_argument("--no-change", action="store_true",
                        help="the start is closed, so the ECO must change nothing")
    args = parser.parse_args()

    try:
        changes = read_changes(args.summary)
        total = sum(changes[key] for key in CHANGE_KEYS)
        if total > 0:
            counts = ", ".join(f"{changes[key]} {key.replace('_', ' ')}" for key in CHANGE_KEYS)
            if args.no_change:
                print(f"eco_unchanged: FAIL; the start is closed, but the ECO made changes ({counts})")
                return 1
            print(f"eco_unchanged: PASS; the ECO made changes ({counts}), so its layout is not held to the start")
            return 0
        faults = []
        for name in OUTPUTS:
            start = os.path.join(args.start, name)
            end = os.path.join(args.end, name)
            for path in (start, end):
                if not os.path.isfile(path):
                    raise CannotRun(f"no {path}")
            fault = compare_gds(start, end) if name.endswith(".gds") else compare_text(start, end)
            print(f"{name:14} {fault or 'equal in content'}")
            if fault:
                faults.append(name)
    except CannotRun as error:
        print(f"eco_unchanged: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"eco_unchanged: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    if faults:
        verb = "differs" if len(faults) == 1 else "differ"
        print(f"eco_unchanged: FAIL; the ECO changed nothing, but {', '.join(faults)} {verb} from the start")
        return 1
    print(f"eco_unchanged: PASS; the ECO changed nothing, and its {len(OUTPUTS)} outputs equal the start in content")
    return 0


if __name__ == "__main__":
    sys.exit(main())
