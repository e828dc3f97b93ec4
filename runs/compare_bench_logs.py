#!/usr/bin/env python3
"""Compare the bench run logs of two sign-off runs of one configuration.

    runs/compare_bench_logs.py BEFORE_DIR AFTER_DIR [RUN...]

Each DIR is a sign-off run's bench folder (build/signoff/NAME/bench). Every run.*.log of BEFORE_DIR
(or only the runs named, such as test=commit) must have a log of the same name in AFTER_DIR with the
same lines once these are set aside:
  - the lines of the bench's clock check, which begin "clk_dpd period " (the bench had none before
    its clock generation was made exact);
  - the simulator's own lines: the source path and line of $finish, and its wall and CPU times.
The simulated time at $finish is kept. Prints one line a run and a verdict; exit 0 when every run
matches, 1 when one differs or is missing, 2 when the comparison cannot run.
"""

import pathlib
import re
import sys

CLOCK_CHECK = "clk_dpd period "
FINISH_PATH = re.compile(r"^- \S+:\d+: Verilog \$finish$")
SIM_TIMES = re.compile(r"^- Verilator: (\$finish at \S+); walltime .*$")
SIM_CPU = re.compile(r"^- Verilator: cpu .*$")


def normalized(path):
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith(CLOCK_CHECK) or SIM_CPU.match(line):
            continue
        if FINISH_PATH.match(line):
            lines.append("- Verilog $finish")
            continue
        times = SIM_TIMES.match(line)
        if times:
            lines.append("- " + times.group(1))
            continue
        lines.append(line)
    return lines


def main(argv):
    if len(argv) < 3:
        print("compare_bench_logs: CANNOT RUN: usage: compare_bench_logs.py BEFORE_DIR AFTER_DIR [RUN...]")
        return 2
    before_dir = pathlib.Path(argv[1])
    after_dir = pathlib.Path(argv[2])
    for folder in (before_dir, after_dir):
        if not folder.is_dir():
            print(f"compare_bench_logs: CANNOT RUN: no folder {folder}")
            return 2
    if argv[3:]:
        names = [f"run.{run}.log" for run in argv[3:]]
    else:
        names = sorted(path.name for path in before_dir.glob("run.*.log"))
    if not names:
        print(f"compare_bench_logs: CANNOT RUN: no run logs in {before_dir}")
        return 2
    differ = 0
    for name in names:
        before = before_dir / name
        after = after_dir / name
        if not before.is_file() or not after.is_file():
            print(f"missing  {name}: {'before' if not before.is_file() else 'after'} has no log")
            differ += 1
            continue
        old = normalized(before)
        new = normalized(after)
        if old == new:
            print(f"same     {name}: {len(new)} lines")
            continue
        differ += 1
        first = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
        print(f"differs  {name}: line {first + 1}: {old[first] if first < len(old) else '(end)'!r} "
              f"against {new[first] if first < len(new) else '(end)'!r}")
    if differ:
        print(f"compare_bench_logs: FAIL {differ} of {len(names)} runs differ or are missing")
        return 1
    print(f"compare_bench_logs: PASS {len(names)} runs the same apart from the clock check's lines")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
