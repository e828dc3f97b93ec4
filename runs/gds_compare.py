#!/usr/bin/env python3
"""Compare two GDSII files record by record, with their time stamps set aside.

    runs/gds_compare.py FIRST.gds SECOND.gds

A GDS writer stamps the library's and each structure's modification and access times (the BGNLIB
and BGNSTR records), so two writes of one layout differ in those bytes alone. This script reads both
files as GDSII record streams and compares every record byte for byte, except the twelve date words
of BGNLIB and BGNSTR. It prints the record count and the number of records whose dates differ, or
the first record that differs in anything else. Exit 0 when the files are the same apart from those
dates, 1 when they differ in anything else, 2 when a file cannot be read as GDSII.
"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
         0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
         0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
         0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x2A: "PROPATTR", 0x2B: "PROPVALUE"}


class Unreadable(Exception):
    pass


def records(path):
    """Yields (offset, type, body) for each record, through ENDLIB."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Unreadable(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: record at byte {offset} has length {length}")
        kind = data[offset + 2]
        yield offset, kind, data[offset + 2:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise Unreadable(f"{path}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print("gds_compare: CANNOT RUN: usage: gds_compare.py FIRST.gds SECOND.gds")
        return 2
    try:
        first = list(records(argv[1]))
        second = list(records(argv[2]))
    except Unreadable as error:
        print(f"gds_compare: CANNOT RUN: {error}")
        return 2
    dated = 0
    digest = hashlib.sha256()
    for index, (one, two) in enumerate(zip(first, second)):
        kind = one[1]
        body_one, body_two = one[2], two[2]
        if kind in (BGNLIB, BGNSTR) and two[1] == kind and len(body_one) == len(body_two):
            # record type and data type, then twelve 2-byte date words
            if body_one[2:] != body_two[2:]:
                dated += 1
            body_one, body_two = body_one[:2], body_two[:2]
        if body_one != body_two:
            name = NAMES.get(kind, f"type 0x{kind:02x}")
            print(f"gds_compare: FAIL record {index} ({name}, byte {one[0]} and {two[0]}) differs")
            return 1
        digest.update(body_one)
    if len(first) != len(second):
        print(f"gds_compare: FAIL {len(first)} records against {len(second)}")
        return 1
    print(f"gds_compare: PASS {len(first)} records the same; {dated} BGNLIB/BGNSTR records differ in their "
          f"time stamps alone; digest without them {digest.hexdigest()[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
