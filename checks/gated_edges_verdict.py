#!/usr/bin/env python3
"""Table and verdict of the gated table clocks' edge count, from the workload run's log."""

import argparse
import re
import sys

FIELDS = ("rclk_load", "rclk_traffic", "expected_load", "expected_traffic", "wclk_load", "wclk_traffic",
          "writes_load", "writes_traffic", "clock_load", "clock_traffic", "start_unknowns", "unknown_edges",
          "unknown_pins")
COMPARED = ("rclk_load", "rclk_traffic", "wclk_load", "wclk_traffic", "clock_load", "clock_traffic")
COUNT_LINE = re.compile(
    r"^gated_edges: counts \S*g_branch\[(\d+)\]\.g_lane\[(\d+)\]\S* rclk (\d+) (\d+) expected (\d+) (\d+) "
    r"wclk (\d+) (\d+) expected (\d+) (\d+) clk_dpd (\d+) (\d+) unknown (\d+) (\d+) (\d+)$")

CRITERIA = {
    "a": "rclk edges in the load phase",
    "b": "rclk traffic count differs from the macro's own valids and addresses",
    "b-rtl": "counts differ from the RTL run's",
    "c": "a trap macro reads on more than 1% of the traffic's clocks",
    "w": "wclk edges differ from the writes",
    "x": "unknown clock edges or read and write pins after reset",
    "bench": "the bench reported errors",
}


def cannot_run(message):
    print(f"gated_edges: CANNOT RUN: {message}")
    sys.exit(2)


def read_log(path):
    macros = {}
    bench = None
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if line in ("BENCH PASS", "BENCH FAIL"):
            bench = line
        match = COUNT_LINE.match(line)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            if key in macros:
                cannot_run(f"{path} counts branch {key[0]} lane {key[1]} twice")
            macros[key] = dict(zip(FIELDS, (int(value) for value in match.groups()[2:])))
    return macros, bench


def read_counts(path):
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != ["branch", "lane", *FIELDS]:
        cannot_run(f"{path} is not a counts file of this check")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 2 + len(FIELDS) or not all(word.isdigit() for word in words):
            cannot_run(f"{path} has a bad line: {line}")
        macros[(int(words[0]), int(words[1]))] = dict(zip(FIELDS, (int(word) for word in words[2:])))
    return macros


def write_counts(path, macros):
    with open(path, "w") as out:
        print(" ".join(["branch", "lane", *FIELDS]), file=out)
        for (branch, lane), counts in sorted(macros.items()):
            print(" ".join([str(branch), str(lane), *(str(counts[field]) for field in FIELDS)]), file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--kind", required=True)
    parser.add_argument("--counts", required=True, help="counts file to write")
    parser.add_argument("--rtl-counts", help="counts of the RTL run, which a netlist must match")
    parser.add_argument("--summary", required=True, help="file for the one-line result")
    args = parser.parse_args()

    macros, bench = read_log(args.log)
    if bench is None:
        cannot_run(f"{args.log} holds no bench verdict")
    if not macros:
        cannot_run(f"{args.log} holds no macro counts")
    branches = 1 + max(branch for branch, _ in macros)
    wanted = {(branch, lane) for branch in range(branches) for lane in range(2)}
    if set(macros) != wanted:
        missing = ", ".join(f"branch {branch} lane {lane}" for branch, lane in sorted(wanted - set(macros)))
        cannot_run(f"{args.log} has no counts for {missing}")
    reference = read_counts(args.rtl_counts) if args.rtl_counts else None
    if reference is not None and set(reference) != wanted:
        cannot_run(f"{args.rtl_counts} holds other macros than the netlist")
    write_counts(args.counts, macros)

    # every macro sees the same clk_dpd edges
    clocks = {(counts["clock_load"], counts["clock_traffic"]) for counts in macros.values()}
    if len(clocks) != 1:
        cannot_run(f"the macros saw different clk_dpd edge counts: {sorted(clocks)}")
    clock_load, clock_traffic = clocks.pop()
    if clock_traffic == 0:
        cannot_run("no valid input pair was seen, so the run has no traffic phase")
    trap_branch = branches - 1

    # table
    print(f"gated_edges: {args.kind}, {clock_load} clk_dpd edges in the load phase, {clock_traffic} in the traffic phase")
    header = ("branch", "lane", "rclk load", "rclk traffic", "expected", "wclk load", "wclk traffic", "clk_dpd traffic")
    print("  ".join(f"{word:>{max(len(word), 6)}}" for word in header))
    for (branch, lane), counts in sorted(macros.items()):
        row = (branch, lane, counts["rclk_load"], counts["rclk_traffic"], counts["expected_traffic"],
               counts["wclk_load"], counts["wclk_traffic"], counts["clock_traffic"])
        print("  ".join(f"{value:>{max(len(word), 6)}}" for word, value in zip(header, row)))

    # criteria
    failed = []

    def fail(criterion, where, message):
        print(f"gated_edges: FAIL ({criterion.split('-')[0]}) {where}: {message}")
        if criterion not in failed:
            failed.append(criterion)

    if bench != "BENCH PASS":
        fail("bench", "workload", f"the bench ended with {bench}, see {args.log}")
    for (branch, lane), counts in sorted(macros.items()):
        where = f"branch {branch} lane {lane}"
        if counts["rclk_load"]:
            fail("a", where, f"{counts['rclk_load']} rclk edges in the load phase, none allowed")
        if counts["rclk_traffic"] != counts["expected_traffic"]:
            fail("b", where, f"{counts['rclk_traffic']} rclk edges in the traffic phase, "
                             f"its own valids and addresses give {counts['expected_traffic']}")
        if branch == trap_branch and 100 * counts["rclk_traffic"] > clock_traffic:
            fail("c", where, f"{counts['rclk_traffic']} rclk edges in the traffic phase, over 1% of "
                             f"{clock_traffic} clk_dpd edges")
        for phase in ("load", "traffic"):
            if counts[f"wclk_{phase}"] != counts[f"writes_{phase}"]:
                fail("w", where, f"{counts[f'wclk_{phase}']} wclk edges in the {phase} phase, "
                                 f"{counts[f'writes_{phase}']} falling pclk edges with wen_in high")
        if counts["unknown_edges"] or counts["unknown_pins"]:
            fail("x", where, f"{counts['unknown_edges']} unknown clock edges and {counts['unknown_pins']} "
                             "unknown read or write pins after reset")
        if reference is not None:
            for field in COMPARED:
                if counts[field] != reference[(branch, lane)][field]:
                    fail("b-rtl", where, f"{field.replace('clock', 'clk_dpd').replace('_', ' ')} {counts[field]}, "
                                         f"the RTL run {reference[(branch, lane)][field]}")

    start_unknowns = sum(counts["start_unknowns"] for counts in macros.values())
    if start_unknowns:
        print(f"gated_edges: {start_unknowns} unknown macro clock edges while a reset was still low, not counted")

    if failed:
        summary = f"{args.kind} fails " + ", ".join(f"({name.split('-')[0]}) {CRITERIA[name]}" for name in failed)
    else:
        summary = f"{args.kind} passes with {clock_traffic} traffic clocks"
    print(f"gated_edges: {summary}")
    with open(args.summary, "w") as out:
        print(summary, file=out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
