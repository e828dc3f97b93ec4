#!/usr/bin/env python3
"""The stopped netlist difference and the spare mapping on small cases with known answers."""

import json
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
eco = os.path.join(here, "..", "..", "..", "eco")
folder = sys.argv[1]
libraries = sys.argv[2:]
layout_options = ["--spares", "spare_*", "--skip-output", "scan_out"]


def difference(name, patched, *options):
    report = os.path.join(folder, name + ".json")
    result = subprocess.run([sys.executable, os.path.join(eco, "netlist_difference.py"), os.path.join(here, "layout.v"),
                             os.path.join(here, patched), "--json", report, *layout_options, *options, *libraries],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr.strip())
        return None
    with open(report) as handle:
        return json.load(handle)


def spare_map(name, source, *options):
    data = os.path.join(folder, name + ".tcl")
    summary = os.path.join(folder, name + "_summary.json")
    result = subprocess.run([sys.executable, os.path.join(eco, "spare_map.py"), os.path.join(folder, source + ".json"),
                             "--tcl", data, "--json", summary, *options, *libraries], capture_output=True, text=True)
    if result.returncode != 0:
        return result.returncode, None, result.stderr.strip()
    with open(data) as handle:
        lines = handle.read().splitlines()
    with open(summary) as handle:
        return 0, (lines, json.load(handle)), ""


failures = []

def expect(name, condition, detail):
    print(f"spare-map-selftest: {'pass' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)


# The decode of read_q is rebuilt as a NAND in the patched netlist, and mask_q reads its first half
whole = difference("whole", "rebuilt_decode.v")
stopped = difference("stopped", "rebuilt_decode.v", "--stop-at-equal")
labels = {} if stopped is None else stopped["boundary_nets"]
expect("stop", whole is not None and stopped is not None and len(whole["cone_cells"]) == 6
       and len(stopped["cone_cells"]) == 3 and labels.get("ndecode") == "inverse:_13_/Y"
       and labels.get("d1b") == "equal:_12_/Y",
       "cone of " + ("?" if whole is None else str(len(whole["cone_cells"]))) + " cells without the stop and "
       + ("?" if stopped is None else str(len(stopped["cone_cells"]))) + " with it, "
       + f"stopped at {sorted(label for label in labels.values() if label.split(':')[0] in ('equal', 'inverse'))}")

status, mapped, message = spare_map("mapped", "stopped")
kinds = set() if mapped is None else {line.split()[2] for line in mapped[0] if line.startswith("gate ")}
expect("mapped", status == 0 and mapped[0][0].startswith("#") and mapped[1]["proof"] == "equal"
       and kinds and kinds <= {"nand2", "nor2", "aoi22", "oai22", "inv", "xor2", "buf"}
       and any(line.startswith("boundary !ndecode inverse:") for line in mapped[0]),
       f"exit {status}, kinds {sorted(kinds)}" + (f", {mapped[1]['gates']} gates" if mapped else f", {message}"))

status, planted, message = spare_map("planted", "stopped", "--plant-fault")
expect("planted", status != 0 and planted is None and not os.path.exists(os.path.join(folder, "planted.tcl"))
       and "unequal" in message, f"one gate's kind swapped, exit {status}: {message}")

# The same function as the layout, synthesized: scan outputs and spares left out, nothing changes
same = difference("same", "same.v", "--stop-at-equal")
expect("unchanged", same is not None and same["counts"]["changed_endpoints"] == 0 and not same["cone_cells"]
       and not same["removed_registers"],
       "layout against its own function" + ("" if same is None else f", {same['counts']['changed_endpoints']} changed"))
status, empty, message = spare_map("empty", "same")
expect("empty", status == 0 and not [line for line in empty[0] if not line.startswith("#")] and empty[1]["gates"] == 0,
       f"no endpoints to map, exit {status}")

sys.exit(1 if failures else 0)
