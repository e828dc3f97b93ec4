#!/usr/bin/env python3
"""Writes a mode's constraints as one file, with the project's files that it sources written in."""

import argparse
import os
import re
import sys

PROJECT_SOURCE = re.compile(r"^\s*source\s+\[file\s+join\s+\$constraints_dir\s+([\w.]+)\]\s*$")
OUTSIDE_SOURCE = re.compile(r"^\s*source\s+(/opt/signoff/sdc\.tcl)\s*$")


def statements(path):
    """Lines of a file, with continued lines joined to the line that they continue."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    joined = []
    pending = ""
    for line in lines:
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def written_in(path, dropped, seen, depth=0):
    if depth > 8:
        sys.exit(f"inline_sdc: {path}: sources nest deeper than 8")
    output = []
    for number, line in enumerate(statements(path), 1):
        words = line.split()
        if words and words[0] in dropped:
            seen.add(words[0])
            continue
        project = PROJECT_SOURCE.match(line)
        if project:
            sourced = os.path.join(os.path.dirname(path), project.group(1))
            if not os.path.isfile(sourced):
                sys.exit(f"inline_sdc: {path}:{number}: cannot read {sourced}")
            output.append(f"# {project.group(1)}")
            output += written_in(sourced, dropped, seen, depth + 1)
            output.append(f"# end of {project.group(1)}")
            continue

        # the port budgets' helper belongs to the installed sign-off tools, so it stays sourced
        if words and words[0] == "source" and not OUTSIDE_SOURCE.match(line):
            sys.exit(f"inline_sdc: {path}:{number}: cannot write in '{line.strip()}'")
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="a mode's constraints in constraints/")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND",
                        help="leave out every use of this command, such as set_driving_cell")
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        sys.exit(f"inline_sdc: cannot read {args.sdc}")
    seen = set()
    lines = written_in(os.path.abspath(args.sdc), set(args.drop), seen)
    missing = sorted(set(args.drop) - seen)
    if missing:
        sys.exit(f"inline_sdc: {args.sdc} uses no {', '.join(missing)}")
    header = f"# {os.path.basename(args.sdc)} with the files it sources written in"
    if args.drop:
        header += f", without {', '.join(args.drop)}"
    with open(args.output, "w") as handle:
        handle.write("\n".join([header] + lines) + "\n")


if __name__ == "__main__":
    main()
