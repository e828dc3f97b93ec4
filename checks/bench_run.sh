#!/bin/sh
# One run of the bench on a release's RTL, with its assertions, optionally with a patch to the bench
# or an RTL patch taken back: checks/bench_run.sh [--design JSON] [--patch FILE] [--unpatch FILE] PLUSARG...

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=${CHECKS_WORK:-$root/build/checks}/bench_run

design=design.json
patch=
unpatch=
while [ $# -gt 0 ]; do
  case "$1" in
    --design|--patch|--unpatch)
      if [ $# -lt 2 ]; then
        echo "bench_run: CANNOT RUN: $1 needs a file"
        exit 2
      fi
      case "$1" in
        --design) design=$2 ;;
        --patch) patch=$2 ;;
        --unpatch) unpatch=$2 ;;
      esac
      shift 2
      ;;
    *) break ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "bench_run: CANNOT RUN: no run given (for example +test=handshake_reset)"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work" || exit 2

# design files and bench of the release
cd "$root" || exit 2
if ! python3 -c 'import json, sys; json.load(open(sys.argv[1]))' "$design" 2> "$work/design.log"; then
  echo "bench_run: CANNOT RUN: cannot read $design"
  exit 2
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$root/$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$design")
for file in $files "$bench"; do
  if [ ! -r "$file" ]; then
    echo "bench_run: CANNOT RUN: cannot read $file (make the release's sources first)"
    exit 2
  fi
done

# RTL with a patch taken back, such as a mend, to show a run failing without it
if [ -n "$unpatch" ]; then
  if [ ! -r "$unpatch" ]; then
    echo "bench_run: CANNOT RUN: cannot read $unpatch"
    exit 2
  fi
  mkdir -p "$work/src/rtl" || exit 2
  for file in $files; do
    cp "$file" "$work/src/rtl/" || exit 2
  done
  if ! patch -s -R -p1 -d "$work/src" < "$unpatch" > "$work/unpatch.log" 2>&1; then
    echo "bench_run: CANNOT RUN: $unpatch does not come off $design's RTL (see $work/unpatch.log)"
    exit 2
  fi
  files=$(for file in $files; do echo "$work/src/rtl/$(basename "$file")"; done)
fi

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
for file in $files; do
  case "$file" in
    /*) echo "$file" ;;
    *) echo "$root/$file" ;;
  esac
done >> "$list"
echo "$bench" >> "$list"

# The bench reads its vectors relative to the project's root.
timeout 600 "$simulate" rtl raffia_dpd_tb "$list" "$@" > "$work/simulation.log" 2>&1
code=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/simulation.log" | tail -n 1)
grep -E '^(FIGURE|ERROR) ' "$work/simulation.log"
grep -i -m 5 '\.sv:[0-9]*:.*assert' "$work/simulation.log"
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
