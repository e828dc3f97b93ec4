#!/usr/bin/env python3
"""The netlist difference on small cases with known answers."""

import json
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
script = os.path.join(here, "..", "..", "..", "eco", "netlist_difference.py")
folder = sys.argv[1]
libraries = sys.argv[2:]


def run(name, patched):
    report = os.path.join(folder, name + ".json")
    result = subprocess.run([sys.executable, script, os.path.join(here, "base.v"), os.path.join(here, patched),
                             "--json", report, *libraries], capture_output=True, text=True)
    if result.returncode != 0:
        return result.returncode, None
    with open(report) as handle:
        return 0, json.load(handle)


failures = []

def expect(name, condition, detail):
    print(f"difference-selftest: {'pass' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)


status, same = run("same", "base.v")
expect("same", status == 0 and same["counts"]["changed_endpoints"] == 0 and not same["cone_cells"],
       "a netlist against itself" + ("" if same is None else f", {same['counts']['changed_endpoints']} changed"))

# An equal function of another structure is left to SAT, which must prove it
status, restructured = run("restructured", "restructured.v")
expect("restructured", status == 0 and restructured["counts"]["changed_endpoints"] == 0
       and restructured["counts"]["decided_by_sat"] > 0,
       "XOR as an inverted XNOR" + ("" if restructured is None else
                                    f", {restructured['counts']['decided_by_sat']} proved by SAT"))

with open(os.path.join(here, "one_gate.expected")) as handle:
    wanted = sorted(line.strip() for line in handle if line.strip())
status, one_gate = run("one_gate", "one_gate.v")
found = [] if one_gate is None else sorted(point["endpoint"] for point in one_gate["changed_endpoints"])
expect("one_gate", status == 0 and found == wanted, f"AND2 made OR2, found {found}, wanted {wanted}")

status, new_register = run("new_register", "new_register.v")
expect("new_register", status == 0 and [register["name"] for register in new_register["new_registers"]] == ["r4$_DFF_P_"]
       and new_register["new_registers"][0]["clock"] == "gate:u_gate.u_icg"
       and new_register["counts"]["changed_endpoints"] == 0 and list(new_register["cone_cells"]) == ["_7_"],
       "one register added behind the gate")

status, _ = run("unreadable", "unreadable.v")
expect("unreadable", status != 0, f"a netlist with a syntax error, exit {status}")

sys.exit(1 if failures else 0)
