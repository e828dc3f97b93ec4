#!/usr/bin/env python3
"""Write the [frozen] exceptions of release 1.1: the cells that the ECO removed and its new flops.

Usage: frozen_exceptions.py START.def FINAL.def CONFIG.toml [--check]

The list in CONFIG.toml stands between the two marker lines below and is rewritten in place, or with
--check only compared. A removed cell breaks the kept placement, and a new flop is a new sink of the
kept clock tree. Other new cells need no entry.
"""

import argparse
import re
import sys

BEGIN = "# removed cells and new flops of the ECO, written by eco/frozen_exceptions.py from the two DEFs"
END = "# end of the ECO's removed cells and new flops"


def components(path):
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names[match.group(1).replace("\\", "")] = match.group(2)
    if not names:
        raise SystemExit(f"frozen_exceptions: no components in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    fill = ("FILLER", "DECAP", "TAPCELL")
    removed = sorted(name for name, master in start.items()
                     if name not in final and not master.startswith(fill) and not name.startswith("FILLER_"))
    flops = sorted(name for name, master in final.items() if name not in start and master.startswith("SDFH"))
    if not flops:
        raise SystemExit("frozen_exceptions: the final DEF has no new flop")
    lines = [BEGIN, "except = ["]
    for group in (flops, removed):
        for index in range(0, len(group), 6):
            lines.append("  " + ", ".join(f'"{name}"' for name in group[index:index + 6]) + ",")
    lines.append("]")
    lines.append(END)
    block = "\n".join(lines)

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"frozen_exceptions: {args.config} has no marker lines")
    if args.check:
        if pattern.search(text).group(0) != block:
            print(f"frozen_exceptions: FAIL, the list in {args.config} is not that of the DEFs "
                  f"({len(removed)} removed, {len(flops)} new flops)")
            return 1
        print(f"frozen_exceptions: PASS, {len(removed)} removed cells and {len(flops)} new flops listed")
        return 0
    with open(args.config, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))
    print(f"frozen_exceptions: {len(removed)} removed cells and {len(flops)} new flops written into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
