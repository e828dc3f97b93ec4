#!/bin/sh
# Release 1.2.1 and release 1.4 side by side on one stimulus:
# checks/gated_lockstep.sh [--long] [--seeds "N ..."] [--patch FILE] [REFERENCE_SRC [GATED_SRC]]

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=${CHECKS_WORK:-$root/build/checks}/gated_lockstep

cannot_run() {
  echo "GATED LOCKSTEP CANNOT RUN: $*"
  exit 2
}

# Forms
form=short
seeds=
patch=
while [ $# -gt 0 ]; do
  case "$1" in
    --long) form=long; shift ;;
    --short) form=short; shift ;;
    --seeds)
      [ $# -ge 2 ] || cannot_run "--seeds needs a list"
      seeds=$2
      shift 2 ;;
    --patch)
      [ $# -ge 2 ] || cannot_run "--patch needs a file"
      patch=$2
      shift 2 ;;
    -*) cannot_run "unknown option $1" ;;
    *) break ;;
  esac
done
reference=${1:-$root/build/trap_readback/src}
gated=${2:-$root/build/gated_tables/src}
if [ "$form" = long ]; then
  cycles=250000
  long_gap=5000
  time_limit=900
  [ -n "$seeds" ] || seeds="11 12 13 14"
else
  cycles=30000
  long_gap=1200
  time_limit=120
  [ -n "$seeds" ] || seeds="1 2 3"
fi
for seed in $seeds; do
  case "$seed" in
    ''|*[!0-9]*) cannot_run "seed '$seed' is not a number" ;;
  esac
done

# Both source trees
for tree in "$reference" "$gated"; do
  [ -d "$tree/rtl" ] || cannot_run "no RTL in $tree (make trap-readback-sources and make gated-sources build them)"
  [ -r "$tree/rtl/raffia_dpd.sv" ] || cannot_run "cannot read $tree/rtl/raffia_dpd.sv"
  [ -r "$tree/sim/fakeregfile_64x64.sv" ] || cannot_run "cannot read $tree/sim/fakeregfile_64x64.sv"
done
rm -rf "$work"
mkdir -p "$work/gated" || cannot_run "cannot make $work"
cp -r "$gated/rtl" "$gated/sim" "$work/gated/" || cannot_run "cannot copy $gated"
if [ -n "$patch" ]; then
  [ -r "$patch" ] || cannot_run "cannot read $patch"
  if ! patch -s -p1 -d "$work/gated" < "$patch" > "$work/patch.log" 2>&1; then
    cannot_run "$patch does not apply (see $work/patch.log)"
  fi
fi

# Both releases use the same module names, so every module of the release 1.4 copy takes the
# suffix _gated. The macro model keeps its name while both trees hold the same model.
names=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$work"/gated/rtl/*.sv | tr '\n' '|')
names=${names%|}
[ -n "$names" ] || cannot_run "no module found in $gated/rtl"
gated_files=
if ! cmp -s "$reference/sim/fakeregfile_64x64.sv" "$work/gated/sim/fakeregfile_64x64.sv"; then
  names="$names|fakeregfile_64x64"
  gated_files="$work/gated/sim/fakeregfile_64x64.sv"
fi
for file in "$work"/gated/rtl/*.sv $gated_files; do
  sed -E -i "s/\\b($names)\\b/\\1_gated/g" "$file" || cannot_run "cannot rename the modules of $file"
  gated_files="$gated_files $file"
done
grep -q '^module raffia_dpd_gated\b' "$work/gated/rtl/raffia_dpd.sv" || cannot_run "renaming left no raffia_dpd_gated"

# Kit cells that the RTL places, both releases and the bench
[ -n "$FLOW_HOME" ] || cannot_run "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
: > "$list"
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -r "$cells/$model" ] || cannot_run "cannot read $cells/$model"
  echo "-v $cells/$model" >> "$list"
done
echo "$(cd "$reference" && pwd)/sim/fakeregfile_64x64.sv" >> "$list"
for file in "$reference"/rtl/*.sv; do
  echo "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" >> "$list"
done
for file in $gated_files; do
  echo "$file" >> "$list"
done
echo "$here/gated_lockstep_tb.sv" >> "$list"

# Seeds, two simulations at a time
run_seed() {
  timeout "$time_limit" "$simulate" rtl gated_lockstep_tb "$list" +seed="$1" +cycles="$cycles" \
    +long_gap="$long_gap" > "$work/seed_$1.log" 2>&1
  echo $? > "$work/seed_$1.code"
}

started=$(date +%s)
running=0
for seed in $seeds; do
  run_seed "$seed" &
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then
    wait
    running=0
  fi
done
wait
elapsed=$(( $(date +%s) - started ))

# Verdicts, a failing seed first
failed=
unknown=
for seed in $seeds; do
  log=$work/seed_$seed.log
  code=$(cat "$work/seed_$seed.code" 2>/dev/null || echo none)
  verdict=$(grep -E '^GATED LOCKSTEP (PASS|FAIL)$' "$log" | tail -n 1)
  grep -E '^gated_lockstep: (seed|MISMATCH|UNKNOWN|ERROR|STIMULUS)' "$log"
  if [ "$verdict" = "GATED LOCKSTEP FAIL" ]; then
    failed="$failed $seed"
  elif [ "$verdict" = "GATED LOCKSTEP PASS" ] && [ "$code" = 1 ]; then
    echo "gated_lockstep: seed $seed: the simulator reported an error (see $log)"
    grep -m 3 -i 'error' "$log"
    failed="$failed $seed"
  elif [ "$verdict" != "GATED LOCKSTEP PASS" ] || [ "$code" != 0 ]; then
    echo "gated_lockstep: seed $seed ended with exit $code and no verdict (see $log)"
    unknown="$unknown $seed"
  fi
done
if [ -n "$failed" ]; then
  first=$(grep -h -m 1 -E '^gated_lockstep: (MISMATCH|UNKNOWN|ERROR|STIMULUS)' "$work"/seed_*.log | head -n 1)
  echo "GATED LOCKSTEP FAIL $form form, seed$failed${first:+: ${first#gated_lockstep: }}"
  exit 1
fi
[ -z "$unknown" ] || cannot_run "seed$unknown gave no verdict"

totals=$(cat "$work"/seed_*.log | awk '
  /^gated_lockstep: seed [0-9]+ compared/ { dpd += $5; pclk += $8; reads += $11 }
  /^gated_lockstep: seed [0-9]+ rclk/ { gated += $5; all += $7 }
  END { printf "%d clk_dpd and %d pclk cycles, %d APB reads compared, rclk %d of %d edges", dpd, pclk, reads, gated, all }')
echo "GATED LOCKSTEP PASS $form form, seeds $seeds: $totals, in $elapsed s"
exit 0
