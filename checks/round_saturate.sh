#!/bin/sh
# Boundary test of the output rounding and saturation unit: checks/round_saturate.sh [--patch FILE] [RTL_DIR]
# RTL_DIR holds dpd_round_saturate.sv and dpd_clock_gate.sv (default rtl/); --patch applies a patch
# (-p1, paths from the project's root) to a copy of the unit first.

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=${CHECKS_WORK:-$root/build/checks}/round_saturate

patch=
if [ "$1" = "--patch" ]; then
  if [ $# -lt 2 ]; then
    echo "round_saturate: CANNOT RUN: --patch needs a file"
    exit 2
  fi
  patch=$2
  shift 2
fi
rtl=${1:-$root/rtl}
rm -rf "$work"
mkdir -p "$work/rtl" || exit 2
for unit in dpd_round_saturate.sv dpd_clock_gate.sv; do
  if ! cp "$rtl/$unit" "$work/rtl/$unit" 2>/dev/null; then
    echo "round_saturate: CANNOT RUN: cannot read $rtl/$unit"
    exit 2
  fi
done
if [ -n "$patch" ]; then
  if [ ! -r "$patch" ]; then
    echo "round_saturate: CANNOT RUN: cannot read $patch"
    exit 2
  fi
  if ! patch -s -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
    echo "round_saturate: CANNOT RUN: $patch does not apply (see $work/patch.log)"
    exit 2
  fi
fi

if [ -z "$FLOW_HOME" ]; then
  echo "round_saturate: CANNOT RUN: FLOW_HOME is not set"
  exit 2
fi
model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -r "$model" ]; then
  echo "round_saturate: CANNOT RUN: cannot read $model"
  exit 2
fi
list=$work/files.f
{
  echo "-v $model"
  echo "$work/rtl/dpd_clock_gate.sv"
  echo "$work/rtl/dpd_round_saturate.sv"
  echo "$here/round_saturate_tb.sv"
} > "$list"

timeout 300 "$simulate" rtl round_saturate_tb "$list" > "$work/simulation.log" 2>&1
code=$?
grep -E '^(ERROR|round_saturate:) ' "$work/simulation.log"
verdict=$(grep -E '^ROUND SATURATE (PASS|FAIL)$' "$work/simulation.log" | tail -n 1)
if [ "$verdict" = "ROUND SATURATE FAIL" ]; then
  echo "round_saturate: FAIL"
  exit 1
fi
if [ "$verdict" = "ROUND SATURATE PASS" ] && [ "$code" -eq 0 ]; then
  echo "round_saturate: PASS"
  exit 0
fi
echo "round_saturate: CANNOT RUN: the simulation ended with exit $code and no verdict (see $work/simulation.log)"
exit 2
