#!/bin/sh
# Macro clock edges of release 1.4 on the workload: checks/gated_edges.sh [--patch FILE]
#   [--netlist NETLIST [--rtl-counts FILE]] [--source DIR] [--timeout SECONDS]

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}

cannot_run() {
  echo "GATED EDGES CANNOT RUN: $*"
  exit 2
}

# options
patch=
netlist=
rtl_counts=
source=$root/build/gated_tables/src
time_limit=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --patch|--netlist|--rtl-counts|--source|--timeout)
      [ $# -ge 2 ] || cannot_run "$1 needs a value" ;;
  esac
  case "$1" in
    --patch) patch=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --rtl-counts) rtl_counts=$2; shift 2 ;;
    --source) source=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
case "$time_limit" in ''|*[!0-9]*) cannot_run "--timeout takes seconds, not $time_limit" ;; esac
[ -z "$rtl_counts" ] || [ -n "$netlist" ] || cannot_run "--rtl-counts goes with --netlist"

# absolute path of a readable file
absolute() {
  [ -f "$1" ] && [ -r "$1" ] || return 1
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

[ -n "$FLOW_HOME" ] || cannot_run "FLOW_HOME is not set"
[ -x "$simulate" ] || cannot_run "cannot run $simulate"
design_list=$root/eco/gated_tables_design.json
[ -r "$design_list" ] || cannot_run "cannot read $design_list"
for file in tb/raffia_dpd_tb.sv sim/fakeregfile_64x64.sv rtl/dpd_gain_table.sv; do
  [ -r "$source/$file" ] || cannot_run "cannot read $source/$file (make gated-sources builds it)"
done
if [ -n "$patch" ]; then
  patch_file=$patch
  patch=$(absolute "$patch") || cannot_run "cannot read the patch $patch_file"
fi
if [ -n "$netlist" ]; then
  netlist_file=$netlist
  netlist=$(absolute "$netlist") || cannot_run "cannot read the netlist $netlist_file"
  grep -q '^module raffia_dpd\b' "$netlist" || cannot_run "$netlist holds no module raffia_dpd"
fi
if [ -n "$rtl_counts" ]; then
  counts_file=$rtl_counts
  rtl_counts=$(absolute "$rtl_counts") || cannot_run "cannot read the RTL counts $counts_file"
fi

# A patched copy gets a folder of its own, so that a variant never replaces the release's counts.
name=release
[ -z "$patch" ] || name=$(basename "$patch" .patch)
work=${CHECKS_WORK:-$root/build/checks}/gated_edges/$name
rm -rf "$work/src"
mkdir -p "$work/src" || cannot_run "cannot make $work"
cp -r "$source/." "$work/src/" || cannot_run "cannot copy $source"
if [ -n "$patch" ] && ! patch -s -p1 -d "$work/src" < "$patch" > "$work/patch.log" 2>&1; then
  cannot_run "$patch does not apply (see $work/patch.log)"
fi
bench=$work/src/tb/raffia_dpd_tb.sv
cmp -s "$bench" "$source/tb/raffia_dpd_tb.sv" || cannot_run "$patch changes the bench, which is locked"

# The counting copy of the macro model is the model itself with the counters pasted in before its
# one endmodule, so that the read and write behaviour stays exactly the model's.
model=$work/src/sim/fakeregfile_64x64.sv
counter=$here/gated_edges_count.svh
[ -r "$counter" ] || cannot_run "cannot read $counter"
[ "$(grep -c '^endmodule' "$model")" -eq 1 ] || cannot_run "$model does not hold exactly one module"
awk -v counter="$counter" '
  /^endmodule/ { while ((getline line < counter) > 0) print line; print "" }
  { print }
' "$model" > "$work/fakeregfile_64x64.sv" || cannot_run "cannot write the counting model"

# kit cells, counting model, design or netlist, bench
write_list() {
  kind=$1
  folder=$work/$kind
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  list=$folder/files.f
  : > "$list"
  if [ "$kind" = rtl ]; then
    for cell_model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
      [ -r "$cells/$cell_model" ] || cannot_run "cannot read $cells/$cell_model"
      echo "-v $cells/$cell_model" >> "$list"
    done
    echo "$work/fakeregfile_64x64.sv" >> "$list"
    python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name.split("/src/", 1)[1])
' "$design_list" "$work/src" >> "$list" || cannot_run "cannot read the design files from $design_list"
  else
    # The kit models only its RVT cells, so the LVT and SLVT cells get run-time copies.
    mkdir -p "$folder/cells" || cannot_run "cannot make $folder/cells"
    found=0
    for cell_model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
      [ -r "$cell_model" ] || continue
      found=$((found + 1))
      echo "-v $cell_model" >> "$list"
      for flavor in L SL; do
        if grep -q "_ASAP7_75t_${flavor}\b" "$netlist"; then
          copy=$folder/cells/$(basename "$cell_model" | sed "s/_RVT_/_${flavor}VT_/")
          sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$cell_model" > "$copy" || cannot_run "cannot write $copy"
          echo "-v $copy" >> "$list"
        fi
      done
    done
    [ "$found" -gt 0 ] || cannot_run "no cell models in $cells"
    echo "$work/fakeregfile_64x64.sv" >> "$list"
    echo "$netlist" >> "$list"
  fi
  echo "$bench" >> "$list"
}

# one workload run and its verdict, which goes to $folder/summary
run_workload() {
  kind=$1
  folder=$work/$kind
  rm -rf "$folder"
  mkdir -p "$folder" || cannot_run "cannot make $folder"
  write_list "$kind"
  start=$(date +%s)
  (cd "$folder" && timeout --kill-after=30 "$time_limit" "$simulate" "$kind" raffia_dpd_tb files.f +test=workload \
     > simulation.log 2>&1)
  code=$?
  echo "gated_edges: $kind workload run took $(($(date +%s) - start)) s, log in $folder/simulation.log"
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    cannot_run "the $kind run stopped at the time-out of $time_limit s"
  fi
  grep -qx 'BENCH PASS\|BENCH FAIL' "$folder/simulation.log" ||
    cannot_run "the $kind run ended with exit $code and no bench verdict (see $folder/simulation.log)"
  label=$kind
  [ "$kind" = rtl ] || label="netlist $(basename "$netlist")"
  python3 "$here/gated_edges_verdict.py" "$folder/simulation.log" --kind "$label" --counts "$folder/counts.txt" \
    --summary "$folder/summary" ${2:+--rtl-counts "$2"}
  verdict=$?
  if [ "$verdict" -gt 1 ] || [ ! -s "$folder/summary" ]; then
    cannot_run "the $kind run's counts cannot be read (see $folder/simulation.log)"
  fi
  if [ "$code" -ne 0 ]; then
    echo "$label fails, the simulator ended with exit $code" > "$folder/summary"
    grep -m 3 -i 'error' "$folder/simulation.log"
    verdict=1
  fi
  return "$verdict"
}

# The netlist's counts are held to the RTL's, so the RTL runs first unless its counts are given.
status=0
verdicts=
if [ -z "$rtl_counts" ]; then
  run_workload rtl
  status=$?
  verdicts=$(cat "$work/rtl/summary")
  rtl_counts=$work/rtl/counts.txt
fi
if [ -n "$netlist" ]; then
  run_workload netlist "$rtl_counts"
  code=$?
  [ "$code" -le "$status" ] || status=$code
  verdicts="${verdicts:+$verdicts, }$(cat "$work/netlist/summary")"
fi

if [ "$status" -eq 0 ]; then
  echo "GATED EDGES PASS $verdicts"
  exit 0
fi
echo "GATED EDGES FAIL $verdicts"
exit 1
