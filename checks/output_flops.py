#!/usr/bin/env python3
"""Every bit of the sample output ports comes straight from a flop."""

import argparse
import fnmatch
import re
import sys

from readers import CannotRun, platform_lefs, read_lef, read_text

FLOP = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        # an escaped name ends at its first blank, and a bit select may follow it
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


def read_netlist(path):
    """Return the output port bits, the driver of each net and the aliases of assign statements."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+\S+?\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CannotRun(f"{path}: {len(modules)} modules, a flat netlist has one")

    outputs = []
    instances = []
    aliases = {}
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "output":
            match = re.fullmatch(r"output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if match is None:
                raise CannotRun(f"{path}: unparsed declaration '{statement[:60]}'")
            for port in match.group(3).split(","):
                port = net_name(port)
                if match.group(1) is None:
                    outputs.append(port)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    outputs.extend(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        elif word in ("input", "inout", "wire", "supply0", "supply1"):
            continue
        elif word == "assign":
            match = re.fullmatch(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bh][0-9a-fA-FxXzZ]+)", statement, re.S)
            if match is None:
                raise CannotRun(f"{path}: unparsed statement '{statement[:60]}'")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.fullmatch(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if match is None:
                raise CannotRun(f"{path}: unparsed statement '{statement[:60]}'")
            pins = dict((pin, net_name(net)) for pin, net in
                        re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S) if net)
            instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return outputs, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) of the synthesized or final design")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    parser.add_argument("--ports", nargs="+", default=["dac_*"], help="output ports to hold to the rule")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or platform_lefs())
        outputs, instances, aliases = read_netlist(args.netlist)
        drivers = {}
        for master, instance, pins in instances:
            if master not in masters:
                raise CannotRun(f"cell {master} of {instance} is in no LEF")
            for pin in masters[master].outputs():
                if pin in pins:
                    drivers[pins[pin]] = (master, instance, pins)
        bits = [bit for bit in outputs
                if any(fnmatch.fnmatchcase(bit.split("[")[0], pattern) for pattern in args.ports)]
        if not bits:
            raise CannotRun(f"no output port matches {' '.join(args.ports)}")
    except CannotRun as error:
        print(f"output_flops: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"output_flops: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    # back from each port bit through buffers and inverters to the first other cell
    faults = []
    for bit in bits:
        net = bit
        path = []
        verdict = None
        while verdict is None:
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                verdict = f"{bit} reaches net {net}, which no cell drives"
                break
            master, instance, pins = drivers[net]
            path.append(master)
            inputs = [pin for pin in masters[master].inputs() if pin in pins]
            if FLOP.match(master):
                verdict = ""
            elif PASS_THROUGH.match(master) and len(inputs) == 1 and len(path) <= 16:
                net = pins[inputs[0]]
            else:
                verdict = f"{bit} is driven by {instance} ({' <- '.join(path)})"
        if verdict:
            faults.append(verdict)

    for fault in faults[:10]:
        print(fault)
    if len(faults) > 10:
        print(f"and {len(faults) - 10} more")
    straight = len(bits) - len(faults)
    if faults:
        print(f"output_flops: FAIL; {straight} of {len(bits)} output bits come straight from a flop")
        return 1
    print(f"output_flops: PASS; {straight} of {len(bits)} output bits come straight from a flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
