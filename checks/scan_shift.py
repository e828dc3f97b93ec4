#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in the simulator and reads it back."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

from readers import CannotRun, is_spare, read_text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(os.environ.get("CHECKS_WORK") or os.path.join(ROOT, "build", "checks"), "scan_shift")
TAIL = 96


def read_report(path):
    """Chains as [(chain, scan_in bit, scan_out bit, flops)] from the stitching report.

    The report is either the flow's log, whose lines "Scan: chain N, L flops" give chain N from
    scan_in[N] to scan_out[N], or a table of chain,scan_in[N],scan_out[N],flops.
    """
    text = read_text(path)
    logged = re.findall(r"^Scan: chain\s+(\d+),\s+(\d+) flops", text, re.M)
    if logged:
        return [(int(chain), int(chain), int(chain), int(flops)) for chain, flops in logged]
    chains = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("chain,"):
            continue
        match = re.fullmatch(r"(\d+)\s*,\s*scan_in\[(\d+)\]\s*,\s*scan_out\[(\d+)\]\s*,\s*(\d+)", line)
        if match is None:
            raise CannotRun(f"{path}:{number}: wants chain,scan_in[N],scan_out[N],flops")
        chains.append(tuple(int(value) for value in match.groups()))
    if not chains:
        raise CannotRun(f"{path}: no chain")
    return chains


def read_ports(path, top):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise CannotRun(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,\\]+?)\s*[;)]",
            module.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace(",", " ").split():
            ports[name] = (direction, width)
    for name in ("scan_in", "scan_out", "scan_clk", "test_mode", "scan_en"):
        if name not in ports:
            raise CannotRun(f"{path}: {top} has no port {name}")
    return ports


def spare_flops(path):
    """Spare flops of the netlist as (unused, used); an unused one has its clock pin on a tie cell."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    ties = set()
    flops = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        if master.startswith("TIE"):
            ties.update(net for net in pins.values() if net)
        elif master.startswith("SDFH") and is_spare(name):
            flops[name] = pins.get("CLK", "")
    unused = sorted(name for name, clock in flops.items() if clock in ties)
    return unused, sorted(set(flops) - set(unused))


def cell_models(netlist):
    """The kit's cell models, with run-time copies renamed for the LVT and SLVT cells the netlist uses."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    models = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                                           "asap7sc7p5t_*_RVT_TT_*.v")))
    if not models:
        raise CannotRun("no cell models in the platform")
    text = read_text(netlist)
    for flavor in ("L", "SL"):
        if not re.search(rf"_ASAP7_75t_{flavor}\b", text):
            continue
        for model in list(models):
            if "_RVT_" not in model:
                continue
            copy = os.path.join(WORK, os.path.basename(model).replace("_RVT_", f"_{flavor}VT_"))
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", read_text(model))
            with open(copy, "w") as handle:
                handle.write(renamed)
            models.append(copy)
    return models


def harness(top, ports, cycles, stimulus):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_harness;"]
    connections = []
    for name, (direction, bits) in ports.items():
        declared = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            value = "1'b1" if name in ("test_mode", "scan_en", "rst_dpd_n", "presetn") else "'0"
            lines.append(f"  reg {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  always #5 scan_clk = ~scan_clk;",
        "",
        "  initial begin",
        f'    $readmemb("{stimulus}", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge scan_clk);",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist with stitched chains")
    parser.add_argument("report", help="stitching report: chain,scan_in[N],scan_out[N],flops")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--top", default="raffia_dpd")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools", "simulate.sh"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    args = parser.parse_args()

    try:
        os.makedirs(WORK, exist_ok=True)
        chains = read_report(args.report)
        ports = read_ports(args.netlist, args.top)
        unused_spares, used_spares = spare_flops(args.netlist)
        width = ports["scan_in"][1]
        cycles = max(flops for _, _, _, flops in chains) + TAIL
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
        stimulus = os.path.join(WORK, "stimulus.txt")
        with open(stimulus, "w") as handle:
            for bits in pattern:
                handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        with open(os.path.join(WORK, "harness.sv"), "w") as handle:
            handle.write(harness(args.top, ports, cycles, stimulus))
        files = [os.path.join(WORK, "harness.sv"), os.path.abspath(args.netlist)]
        files += [os.path.abspath(model) for model in args.model]
        with open(os.path.join(WORK, "files.f"), "w") as handle:
            handle.write("\n".join(files + [f"-v {model}" for model in cell_models(args.netlist)]) + "\n")

        try:
            result = subprocess.run([args.simulator, "netlist", "scan_shift_harness", os.path.join(WORK, "files.f")],
                                    capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"no end of simulation after {args.timeout} s")
        with open(os.path.join(WORK, "simulation.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        samples = {}
        for line in result.stdout.splitlines():
            match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]+)", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1].lower()
        if len(samples) != cycles:
            raise CannotRun(f"the simulation gave {len(samples)} of {cycles} cycles (see {WORK}/simulation.log)")
    except CannotRun as error:
        print(f"scan_shift: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"scan_shift: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    # An unused spare flop is in no chain and never clocked, so it holds X and drives nothing. It is
    # simulated with the rest and has no place in the expectations, which come from the report.
    print(f"scan_shift: {len(unused_spares)} unused spare flops (spare_*, clock tied) are in no chain and "
          f"left out; {len(used_spares)} used spare flops shift as chain flops")

    # every flop is an SDFH, which has only QN, so a chain of odd length inverts
    failures = 0
    for chain, scan_in, scan_out, flops in chains:
        sent = [bits[scan_in] for bits in pattern]
        seen = [samples[cycle][scan_out] for cycle in range(cycles)]
        found = None
        for candidate in range(1, cycles - TAIL // 2):
            for parity in (0, 1):
                if all(seen[cycle] == str(sent[cycle - candidate] ^ parity) for cycle in range(candidate, cycles)):
                    found = (candidate, parity)
                    break
            if found:
                break
        unknown = sum(bit not in "01" for bit in seen[flops:])
        good = found == (flops, flops % 2) and unknown == 0
        failures += not good
        if found:
            shifted = f"shifts through {found[0]} flops, {'inverted' if found[1] else 'true'}"
        else:
            shifted = "never returns the pattern"
        print(f"scan_shift chain {chain}: scan_in[{scan_in}] to scan_out[{scan_out}] {shifted}; "
              f"the report gives {flops} flops" + ("" if good else "   FAIL"))
    if failures:
        print(f"scan_shift: FAIL in {failures} of {len(chains)} chains")
        return 1
    print(f"scan_shift: PASS, {len(chains)} chains of {min(c[3] for c in chains)} to "
          f"{max(c[3] for c in chains)} flops shift and read back over {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
