#!/usr/bin/env python3
"""Digest of what one layout stage reads."""

import hashlib
import os
import shlex
import sys

import yaml


def read_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, value = line[len("export "):].split("=", 1)
            words = shlex.split(value)
            variables[name] = words[0] if words else ""
    return variables


def stage_names(flow_home, stage, variables):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    names = set()
    for name, entry in table.items():
        stages = entry.get("stages", [])
        if stage in stages or "All stages" in stages:
            names.add(name)
    # Variables of no stage go with the first, whose digest every later one holds
    if stage == "synth":
        names |= {name for name in variables if not table.get(name, {}).get("stages")}
    return names


def main():
    if len(sys.argv) < 4:
        print("usage: stage_digest.py STAGE[,STAGE..] VARS_FILE PREVIOUS_DIGEST FILE..", file=sys.stderr)
        return 2
    stages = sys.argv[1].split(",")
    variables = read_variables(sys.argv[2])
    previous = sys.argv[3]
    extra_files = sys.argv[4:]
    flow_home = os.environ["FLOW_HOME"]
    installed = [os.path.realpath(flow_home), os.path.realpath(os.environ.get("PDK_ROOT", "/opt/pdk"))]
    outputs = os.path.realpath(variables["WORK_HOME"])

    digest = hashlib.sha256()
    if previous != "-":
        with open(previous) as handle:
            digest.update(handle.read().encode())

    names = set()
    for stage in stages:
        names |= stage_names(flow_home, stage, variables)
    # Own variables that the hooks read
    names |= {name for name in variables if name.startswith("DPD_")}

    # The flow's own results and their listings are outputs, not inputs
    names = {name for name in names if not name.startswith("RESULTS_")}
    files = list(extra_files)
    for name in sorted(names):
        value = variables.get(name, "").replace("${FLOW_HOME}", flow_home)
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            if os.path.isfile(word) and not os.path.realpath(word).startswith(outputs + os.sep):
                files.append(word)

    # Installed flow and kit files count by their path alone, to save reading
    # the Liberty files at every call.
    for path in files:
        real = os.path.realpath(path)
        if not os.path.isfile(real):
            print(f"stage_digest.py: missing input {path}", file=sys.stderr)
            return 2
        digest.update(f"file {real}\n".encode())
        if not any(real.startswith(root + os.sep) for root in installed):
            with open(real, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).hexdigest().encode())

    print(digest.hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main())
