#!/usr/bin/env python3
"""Each Liberty model, in place of the block, times every data port as the flat block does."""

import argparse
import concurrent.futures
import os
import re
import sys

import session
from readers import CannotRun, read_text

WORK = os.path.join(os.path.dirname(session.LOGS), "timing_models")
SDC_WARNING = re.compile(r"^(?:\[WARNING STA-0*(\d+)\]|Warning (\d+):) (.*)$")
INNER_PIN = re.compile(r"^pin '[^']*[./][^']*' not found\.$")


KEY_PREFIX = ""


def pending_key(port):
    return KEY_PREFIX + "timing_models_" + re.sub(r"[^a-z0-9]+", "_", port.lower()).strip("_")


def read_pending(path):
    keys = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys[line.split()[0]] = line
    return keys


def model_pins(library):
    """Pins of the model's one cell, with their direction."""
    text = read_text(library)
    cell = re.search(r"^\s*cell\s*\(\s*\"?raffia_dpd\"?\s*\)", text, re.M)
    if not cell:
        raise CannotRun(f"{library} has no cell raffia_dpd")
    pins = re.findall(r"^\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;",
                      text[cell.end():], re.M)
    if not pins:
        raise CannotRun(f"{library}: no pin of raffia_dpd read")
    return pins


def write_wrapper(library, path):
    """A one-cell netlist around the model, with the block's own port names."""
    scalars = []
    buses = {}
    for name, direction in model_pins(library):
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), (direction, []))[1].append(int(bit.group(2)))
        else:
            scalars.append((name, direction, ""))
    ports = scalars + [(name, direction, f"[{max(bits)}:{min(bits)}] ") for name, (direction, bits) in buses.items()]
    lines = [f"module raffia_dpd_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  raffia_dpd u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_dump(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[1] == "clock":
            rows[fields[0]] = ("clock", None, None)
            continue
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for field in fields[2:]:
            try:
                values.append(None if field == "none" else float(field))
            except ValueError:
                raise CannotRun(f"{path}:{number}: slack '{field}' is no number")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise CannotRun(f"{path} holds no port")
    return rows


def sdc_warnings(log):
    """Warnings that reading the constraints gave, as (code, message)."""
    found = []
    reading = False
    for line in read_text(log).splitlines():
        if line.startswith("timing_models: reading constraints"):
            reading = True
        elif line.startswith("timing_models: constraints read"):
            return found
        elif reading:
            match = SDC_WARNING.match(line.strip())
            if match:
                found.append((int(match.group(1) or match.group(2)), match.group(3)))
            elif "error" in line.lower():
                raise CannotRun(f"{log}: {line.strip()}")
    raise CannotRun(f"{log} does not show the constraints read")


def differences(base, other):
    """Per port and check: (port, check, base slack, other slack, difference), and ports timed in one only."""
    rows = []
    mismatched = []
    if set(base) != set(other):
        mismatched += [f"{port} is not a port of both" for port in sorted(set(base) ^ set(other))]
    for port in sorted(set(base) & set(other)):
        if base[port][0] != other[port][0]:
            mismatched.append(f"{port} is {base[port][0]} in one and {other[port][0]} in the other")
            continue
        if base[port][0] == "clock":
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            first, second = base[port][index], other[port][index]
            if first is None and second is None:
                continue
            if first is None or second is None:
                mismatched.append(f"{port} {check} is timed in one only ({first}, {second})")
                continue
            rows.append((port, check, first, second, second - first))
    return rows, mismatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="the hand-off views folder")
    parser.add_argument("--models", nargs="+", default=["func_ss", "func_ff", "shift_ss", "shift_ff"],
                        help="mode_corner of each model")
    parser.add_argument("--library", action="append", default=[], metavar="MODEL=FILE",
                        help="take this Liberty file for a model instead of the view's own")
    parser.add_argument("--constraints", default="constraints", help="the modes' sign-off constraints")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between model and flat block")
    parser.add_argument("--sdc-tolerance", type=float, default=0.1,
                        help="ps between the standalone and the sign-off constraints")
    parser.add_argument("--pending", help="signoff/pending: rows named timing_models_PORT are open misses")
    parser.add_argument("--key-prefix", default="",
                        help="put before the pending keys, so that a second layout has rows of its own")
    parser.add_argument("--tag", default="", help="names the logs and dumps of a run apart from the views' own")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time, each with 4 threads")
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    args = parser.parse_args()

    global KEY_PREFIX
    KEY_PREFIX = args.key_prefix
    tag = f"_{args.tag}" if args.tag else ""
    try:
        pending = read_pending(args.pending) if args.pending else {}
        libraries = {}
        for item in args.library:
            model, _, path = item.partition("=")
            libraries[model] = path
        netlist = os.path.join(args.views, "raffia_dpd.v")
        spef = os.path.join(args.views, "raffia_dpd.spef")
        abstract = os.path.join(args.views, "raffia_dpd.lef")
        session.require(netlist, spef, abstract)
        os.makedirs(WORK, exist_ok=True)

        jobs = []
        for model in args.models:
            mode, _, corner = model.partition("_")
            corner = corner.upper()
            if mode not in ("func", "shift") or corner not in session.ROLES:
                raise CannotRun(f"model '{model}' is no mode_corner such as func_ss")
            library = libraries.get(model, os.path.join(args.views, f"raffia_dpd_{model}.lib"))
            standalone = os.path.join(args.views, f"raffia_dpd_{model}.sdc")
            signoff_sdc = os.path.join(args.constraints, f"raffia_dpd_{mode}.sdc")
            session.require(library, standalone, signoff_sdc)
            wrapper = os.path.join(WORK, f"wrapper_{model}{tag}.v")
            write_wrapper(library, wrapper)

            common = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_ROLE": session.ROLES[corner]}
            kit = session.corner_libraries(corner)
            lefs = session.lefs(None)
            jobs.append((model, "reference", dict(common, CHECK_KIND="reference", CHECK_DESIGN=netlist,
                         CHECK_TOP="raffia_dpd", CHECK_SPEF=spef, CHECK_LIBS=kit, CHECK_LEFS=lefs,
                         CHECK_SDC=signoff_sdc)))
            jobs.append((model, "flat", dict(common, CHECK_KIND="flat", CHECK_DESIGN=netlist,
                         CHECK_TOP="raffia_dpd", CHECK_SPEF=spef, CHECK_LIBS=kit, CHECK_LEFS=lefs,
                         CHECK_SDC=standalone)))
            jobs.append((model, "model", dict(common, CHECK_KIND="model", CHECK_DESIGN=wrapper,
                         CHECK_TOP="raffia_dpd_wrapper", CHECK_LIBS=kit + [library], CHECK_LEFS=lefs + [abstract],
                         CHECK_SDC=standalone)))
    except CannotRun as error:
        print(f"timing_models: CANNOT RUN: {error}")
        return 2

    # the sessions
    def run(job):
        model, kind, settings = job
        settings["CHECK_DUMP"] = os.path.join(WORK, f"{kind}_{model}{tag}.txt")
        if os.path.exists(settings["CHECK_DUMP"]):
            os.remove(settings["CHECK_DUMP"])
        code, _ = session.run("timing_models", "timing_models.tcl", settings, f"{kind}_{model}{tag}", args.timeout)
        return code

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(run, jobs))
    if any(code != 0 for code in codes):
        print("timing_models: CANNOT RUN: a timing session gave no verdict")
        return 2

    failures = []
    opened = []
    listed = {}
    summary = []
    try:
        for model in args.models:
            dumps = {kind: read_dump(os.path.join(WORK, f"{kind}_{model}{tag}.txt"))
                     for kind in ("reference", "flat", "model")}

            # The constraints read without a warning. The model has none of the block's inner pins, so
            # the exceptions between them find nothing there.
            for kind in ("reference", "flat", "model"):
                log = os.path.join(session.LOGS, f"timing_models_{kind}_{model}{tag}.log")
                inner = []
                for code, message in sdc_warnings(log):
                    if kind == "model" and (code == 363 and INNER_PIN.match(message) or code == 473):
                        inner.append(message)
                        continue
                    failures.append(f"{model} {kind}: constraints gave the warning '{message}'")
                if inner:
                    pins = [message for message in inner if message.startswith("pin ")]
                    print(f"timing_models {model}: {len(pins)} inner pin patterns find nothing in the model, "
                          f"and {len(inner) - len(pins)} exceptions on them are left out ({pins[0] if pins else ''})")

            # standalone against sign-off's constraints, on the flat block
            rows, mismatched = differences(dumps["reference"], dumps["flat"])
            failures += [f"{model} standalone constraints: {text}" for text in mismatched]
            worst_sdc = max(rows, key=lambda row: abs(row[4]), default=None)
            for port, check, first, second, difference in rows:
                if abs(difference) > args.sdc_tolerance:
                    failures.append(f"{model} standalone constraints: {port} {check} {second:.2f} ps, "
                                    f"sign-off's constraints {first:.2f} ps")
            if worst_sdc:
                print(f"timing_models {model}: standalone constraints against sign-off's, largest difference "
                      f"{abs(worst_sdc[4]):.3f} ps ({worst_sdc[0]} {worst_sdc[1]}) over {len(rows)} checks")

            # model against the flat block, both with the standalone constraints
            rows, mismatched = differences(dumps["flat"], dumps["model"])
            failures += [f"{model} model: {text}" for text in mismatched]
            if not rows:
                failures.append(f"{model} model: no port is timed")
                continue
            for port, check, first, second, difference in rows:
                key = pending_key(port)
                beyond = abs(difference) > args.tolerance
                if key in pending:
                    listed.setdefault(key, []).append(beyond)
                if beyond:
                    verdict = "OPEN (listed in pending)" if key in pending else "FAIL"
                    print(f"timing_models {model}: {port} {check} slack {first:.2f} ps flat, {second:.2f} ps "
                          f"in the model, {difference:+.2f} ps {verdict}")
                    if key in pending:
                        opened.append(f"{model} {port} {check}")
                    else:
                        failures.append(f"{model} {port} {check} {difference:+.2f} ps")

            worst_all = max(rows, key=lambda row: abs(row[4]))
            inside = [row for row in rows if pending_key(row[0]) not in pending]
            worst_inside = max(inside, key=lambda row: abs(row[4]), default=None)
            ports = len({row[0] for row in rows})
            text = (f"{model}: {ports} ports, {len(rows)} checks, largest difference {abs(worst_all[4]):.2f} ps "
                    f"({worst_all[0]} {worst_all[1]})")
            if worst_inside and worst_inside is not worst_all:
                text += f", {abs(worst_inside[4]):.2f} ps ({worst_inside[0]} {worst_inside[1]}) without listed ports"
            print(f"timing_models {text}")
            summary.append(f"{model} {abs(worst_inside[4]) if worst_inside else 0.0:.2f} ps "
                           f"({abs(worst_all[4]):.2f} ps with listed ports)")
    except CannotRun as error:
        print(f"timing_models: CANNOT RUN: {error}")
        return 2

    # a listed port that meets the tolerance in every model must leave the list
    for key in sorted(pending):
        if key.startswith(KEY_PREFIX + "timing_models_") and not any(listed.get(key, [])):
            failures.append(f"{key} is listed in pending but met")
    figure = "largest difference outside listed ports " + ", ".join(summary)
    if failures:
        for failure in failures:
            print(f"timing_models: {failure}")
        print(f"timing_models: FAIL, {len(failures)} faults at a tolerance of {args.tolerance:g} ps; {figure}")
        return 1
    if opened:
        print(f"timing_models: OPEN ({len(opened)} checks on ports listed in pending); {figure}")
        return 0
    print(f"timing_models: PASS every model within {args.tolerance:g} ps; {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
