#!/usr/bin/env python3
"""Writes a mode's constraints as one file, with the project's files that it sources written in."""

import argparse
import os
import re
import sys

PROJECT_SOURCE = re.compile(r"^\s*source\s+\[file\s+join\s+\$constraints_dir\s+([\w.]+)\]\s*$")
OUTSIDE_SOURCE = re.compile(r"^\s*source\s+(/opt/signoff/sdc\.tcl)\s*$")
MEAN_ARRIVAL = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$")
ARRIVALS_TITLE = re.compile(r"^#.*\bfinal layout, (\w+) mode at (\w+)\s*$")


class Arrivals:
    """Clock arrivals at the register of mean latency, as flow/port_arrivals.tcl writes them."""

    def __init__(self, path):
        self.mode = None
        self.corner = None
        self.clocks = {}
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            sys.exit(f"inline_sdc: cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            title = ARRIVALS_TITLE.match(line)
            if title:
                self.mode, self.corner = title.groups()
                continue
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                self.clocks[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
            except (IndexError, ValueError):
                sys.exit(f"inline_sdc: {path}:{number}: wants clock, late and early arrival and pin")
        if not self.corner or not self.clocks:
            sys.exit(f"inline_sdc: {path} names no mode and corner, or no clock")

    def clock(self, name, where):
        if name not in self.clocks:
            sys.exit(f"inline_sdc: {where}: {name} has no arrival in the {self.mode} mode at {self.corner}")
        return self.clocks[name]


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


def port_delay(match, references, where):
    """A port delay against a reference register, as a delay against the clock at the block's pin."""
    indent, command, variable, bound, value, objects = match.groups()
    if variable not in references:
        sys.exit(f"inline_sdc: {where}: ${variable} is no reference from at_mean_arrival")
    try:
        float(value)
    except ValueError:
        sys.exit(f"inline_sdc: {where}: delay '{value}' is no number")

    # A reference pin's arrival counts late for -max and early for -min, at inputs and outputs alike.
    arrival = f"${variable}_{'late' if bound == 'max' else 'early'}"
    term = f"+ {arrival}" if command == "set_input_delay" else f"- {arrival}"
    return f"{indent}{command} -clock {references[variable]} -{bound} [expr {{{value} {term}}}] {objects}"


def written_in(path, dropped, seen, arrivals, references, depth=0):
    if depth > 8:
        sys.exit(f"inline_sdc: {path}: sources nest deeper than 8")
    output = []
    for number, line in enumerate(statements(path), 1):
        where = f"{path}:{number}"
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
            output += written_in(sourced, dropped, seen, arrivals, references, depth + 1)
            output.append(f"# end of {project.group(1)}")
            continue

        # The port budgets' helper belongs to the installed sign-off tools. Its reference registers
        # are written in as their arrivals, so the helper is not needed.
        if OUTSIDE_SOURCE.match(line):
            if arrivals is None:
                sys.exit(f"inline_sdc: {where}: the constraints use the sign-off helper, give --arrivals")
            continue
        if words and words[0] == "source":
            sys.exit(f"inline_sdc: {where}: cannot write in '{line.strip()}'")

        # Reference register of a clock
        mean = MEAN_ARRIVAL.match(line)
        if mean:
            indent, variable, clock = mean.groups()
            if arrivals is None:
                sys.exit(f"inline_sdc: {where}: at_mean_arrival needs --arrivals")
            late, early, pin = arrivals.clock(clock, where)
            references[variable] = clock
            output.append(f"{indent}# {clock} at a register of mean clock latency ({pin}),")
            output.append(f"{indent}# arrival in ps, late and early, in the {arrivals.mode} mode at {arrivals.corner}")
            output.append(f"{indent}set {variable}_late {late:.3f}")
            output.append(f"{indent}set {variable}_early {early:.3f}")
            continue
        delay = PORT_DELAY.match(line)
        if delay:
            output.append(port_delay(delay, references, where))
            continue
        if "at_mean_arrival" in line or any(f"${variable}" in line for variable in references):
            sys.exit(f"inline_sdc: {where}: cannot write in '{line.strip()}'")
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="a mode's constraints in constraints/")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND",
                        help="leave out every use of this command, such as set_driving_cell")
    parser.add_argument("--arrivals", help="clock arrivals of the port budgets, from flow/port_arrivals.tcl")
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        sys.exit(f"inline_sdc: cannot read {args.sdc}")
    arrivals = Arrivals(args.arrivals) if args.arrivals else None
    seen = set()
    lines = written_in(os.path.abspath(args.sdc), set(args.drop), seen, arrivals, {})
    missing = sorted(set(args.drop) - seen)
    if missing:
        sys.exit(f"inline_sdc: {args.sdc} uses no {', '.join(missing)}")
    header = [f"# {os.path.basename(args.sdc)} with the files it sources written in"
              + (f", without {', '.join(args.drop)}" if args.drop else "")]
    if arrivals:
        header.append(f"# Port budgets count from the clock arrivals of the final layout in the {arrivals.mode} "
                      f"mode at {arrivals.corner}")
    header.append("# Generated by flow/inline_sdc.py")
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
