#!/usr/bin/env python3
"""Copy of a flat netlist in which one output port of the top becomes an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: without_port.py PORT NETLIST COPY")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+raffia_dpd\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{source}: no module raffia_dpd")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        sys.exit(f"{source}: raffia_dpd has no port {port}")
    kept = ",\n  ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire {match[2] or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
