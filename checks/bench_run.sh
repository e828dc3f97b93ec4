#!/bin/sh
# One run of the bench on the RTL, optionally with a patch to the bench: checks/bench_run.sh [--patch FILE] PLUSARG...

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=${CHECKS_WORK:-$root/build/checks}/bench_run
bench=$root/tb/raffia_dpd_tb.sv

patch=
if [ "$1" = "--patch" ]; then
  if [ $# -lt 2 ]; then
    echo "bench_run: CANNOT RUN: --patch needs a file"
    exit 2
  fi
  patch=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "bench_run: CANNOT RUN: no run given (for example +test=handshake_reset)"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work" || exit 2

# patched copy of the bench
if [ -n "$patch" ]; then
  if [ ! -r "$patch" ]; then
    echo "bench_run: CANNOT RUN: cannot read $patch"
    exit 2
  fi
  if ! patch -s -o "$work/raffia_dpd_tb.sv" "$bench" "$patch" > "$work/patch.log" 2>&1; then
    echo "bench_run: CANNOT RUN: $patch does not apply (see $work/patch.log)"
    exit 2
  fi
  bench=$work/raffia_dpd_tb.sv
fi

# kit cells that the RTL places, the macro model, the design and the bench
if [ -z "$FLOW_HOME" ]; then
  echo "bench_run: CANNOT RUN: FLOW_HOME is not set"
  exit 2
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
: > "$list"
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  if [ ! -r "$cells/$model" ]; then
    echo "bench_run: CANNOT RUN: cannot read $cells/$model"
    exit 2
  fi
  echo "-v $cells/$model" >> "$list"
done
echo "$root/sim/fakeregfile_64x64.sv" >> "$list"
if ! python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root" >> "$list"; then
  echo "bench_run: CANNOT RUN: cannot read the design's files from design.json"
  exit 2
fi
echo "$bench" >> "$list"

# The bench reads its vectors relative to the project's root.
cd "$root" || exit 2
timeout 600 "$simulate" rtl raffia_dpd_tb "$list" "$@" > "$work/simulation.log" 2>&1
code=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/simulation.log" | tail -n 1)
grep -E '^(FIGURE|ERROR) ' "$work/simulation.log"
if [ "$verdict" = "BENCH FAIL" ]; then
  echo "bench_run: FAIL $*"
  exit 1
fi
if [ "$verdict" = "BENCH PASS" ] && [ "$code" -eq 1 ]; then
  echo "bench_run: FAIL $* (the simulator reported an error, see $work/simulation.log)"
  exit 1
fi
if [ "$verdict" = "BENCH PASS" ] && [ "$code" -eq 0 ] && [ "$(tail -n 1 "$work/simulation.log")" = "BENCH PASS" ]; then
  echo "bench_run: PASS $*"
  exit 0
fi
echo "bench_run: CANNOT RUN: the simulation ended with exit $code and no verdict (see $work/simulation.log)"
exit 2
