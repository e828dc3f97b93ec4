#!/bin/bash
# Bench runs on a routed netlist: checks/bench_netlist.sh [options] NETLIST BENCH RUN[:SEED]...

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}

cannot_run() {
  echo "bench_netlist: CANNOT RUN: $*"
  exit 2
}

# options
name=
time_limit=1500
jobs=2
error_limit=
trap_field=0
while [ $# -gt 0 ]; do
  case "$1" in
    --name) name=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --error-limit) error_limit=$2; shift 2 ;;
    --trap-field) trap_field=1; shift ;;
    -*) cannot_run "unknown option $1" ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  cannot_run "give a netlist, a bench and at least one run (for example apb or random:7)"
fi
case "$time_limit" in ''|*[!0-9]*) cannot_run "--timeout takes seconds, not $time_limit" ;; esac
case "$jobs" in 1|2) ;; *) cannot_run "--jobs is 1 or 2, not $jobs" ;; esac
case "$error_limit" in *[!0-9]*) cannot_run "--error-limit takes a count, not $error_limit" ;; esac
netlist=$1
bench=$2
shift 2

for file in "$netlist" "$bench" "$root/sim/fakeregfile_64x64.sv" "$simulate"; do
  [ -f "$file" ] && [ -r "$file" ] || cannot_run "cannot read $file"
done
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
grep -q '^module raffia_dpd\b' "$netlist" || cannot_run "$netlist holds no module raffia_dpd"
vectors=$root/tests/cases/vectors
for file in apb.hex stimulus.hex expected.hex; do
  [ -r "$vectors/$file" ] || cannot_run "cannot read $vectors/$file"
done

[ -n "$name" ] || name=$(basename "$(dirname "$netlist")")
work=${CHECKS_WORK:-$root/build/checks}/bench_netlist/$name
mkdir -p "$work/cells" || cannot_run "cannot make $work"

# The bench stops at its error limit. A copy with a higher limit shows every error of a run, and
# nothing else in it changes.
if [ -n "$error_limit" ]; then
  sed "s/localparam int MAX_ERRORS = [0-9]*;/localparam int MAX_ERRORS = $error_limit;/" "$bench" > "$work/raffia_dpd_tb.sv"
  grep -q "localparam int MAX_ERRORS = $error_limit;" "$work/raffia_dpd_tb.sv" ||
    cannot_run "$bench has no MAX_ERRORS to raise"
  bench=$work/raffia_dpd_tb.sv
fi

# Cell models as libraries. The kit models only its RVT cells, so the LVT and SLVT cells that the
# netlist uses get run-time copies under their own names.
[ -n "$FLOW_HOME" ] || cannot_run "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
: > "$list"
found=0
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -r "$model" ] || continue
  found=$((found + 1))
  echo "-v $model" >> "$list"
  for flavor in L SL; do
    if grep -q "_ASAP7_75t_${flavor}\b" "$netlist"; then
      copy=$work/cells/$(basename "$model" | sed "s/_RVT_/_${flavor}VT_/")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$model" > "$copy" || cannot_run "cannot write $copy"
      echo "-v $copy" >> "$list"
    fi
  done
done
[ "$found" -gt 0 ] || cannot_run "no cell models in $cells"
echo "$root/sim/fakeregfile_64x64.sv" >> "$list"
echo "$netlist" >> "$list"
echo "$bench" >> "$list"

# TRAP reads (0x00C to 0x00F) whose data differs from the expected only in [11:8], which holds a
# legal decay shift. Prints the count of errors and of such reads.
count_trap_reads() {
  python3 - "$1" <<'EOF'
import re, sys

bus = re.compile(r"read at (00[cdef]): prdata (\S+) pslverr (\S+), expected prdata (\S+) pslverr (\S+)$")
test = re.compile(r"read at (00[cdef]): pslverr (\S+) prdata (\S+), test expects pslverr (\S+) prdata (\S+)$")
errors = 0
trap_reads = 0
for line in open(sys.argv[1], errors="replace"):
    if not line.startswith("ERROR "):
        continue
    errors += 1
    match = bus.search(line)
    if match:
        seen, seen_error, expected, expected_error = match.group(2, 3, 4, 5)
    else:
        match = test.search(line)
        if not match:
            continue
        seen_error, seen, expected_error, expected = match.group(2, 3, 4, 5)
    try:
        seen = int(seen, 16)
        expected = int(expected, 16)
    except ValueError:
        continue
    if seen_error == expected_error == "0" and (seen ^ expected) & ~0xF00 == 0 and 6 <= (seen >> 8) & 0xF <= 13:
        trap_reads += 1
print(errors, trap_reads)
EOF
}

# one run in its own folder, which also holds the vectors at the path that the bench reads
run_one() {
  local run=$1
  local test=${run%%:*}
  local seed=
  local folder=$work/$test
  if [ "$run" != "$test" ]; then
    seed=${run#*:}
    folder=${folder}_seed$seed
  fi
  rm -rf "$folder"
  mkdir -p "$folder/tests/cases" || { echo "bench_netlist: CANNOT RUN $run: cannot make $folder"; return; }
  ln -s "$vectors" "$folder/tests/cases/vectors"

  local start=$SECONDS
  (cd "$folder" && timeout --kill-after=30 "$time_limit" "$simulate" netlist raffia_dpd_tb "$list" \
     "+test=$test" ${seed:+"+seed=$seed"} > simulation.log 2>&1)
  local code=$?
  local seconds=$((SECONDS - start))
  local log=$folder/simulation.log
  local where="($name, $seconds s)"
  local verdict
  local first_errors=

  # A verdict counts only if the bench printed it; a time-out or a crash is never a pass.
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    verdict="CANNOT RUN $run $where: stopped at the time-out of $time_limit s, last line: $(tail -n 1 "$log")"
  elif grep -qx 'BENCH FAIL' "$log"; then
    verdict="FAIL $run $where"
    if [ "$trap_field" -eq 1 ]; then
      read -r errors trap_reads < <(count_trap_reads "$log")
      if grep -q '^stopping after' "$log"; then
        verdict="$verdict: stopped at the error limit after $errors errors, so the rest of the run is unchecked"
      elif [ -n "$errors" ] && [ "$errors" -gt 0 ] && [ "$errors" = "$trap_reads" ]; then
        verdict="TRAP ONLY $run $where: every one of $errors errors is a TRAP read that differs in [11:8] alone"
      else
        verdict="$verdict: $trap_reads of $errors errors are TRAP reads that differ in [11:8] alone"
      fi
    fi
    first_errors=$(grep -m 3 '^ERROR ' "$log" | sed 's/^/    /')
  elif [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    verdict="PASS $run $where"
  elif grep -qx 'BENCH PASS' "$log"; then
    verdict="FAIL $run $where: the simulator ended with exit $code after BENCH PASS"
  else
    verdict="CANNOT RUN $run $where: exit $code and no verdict, last line: $(tail -n 1 "$log")"
  fi
  echo "$verdict" > "$folder/verdict"
  echo "bench_netlist: $verdict"
  [ -z "$first_errors" ] || echo "$first_errors"
}

# at most $jobs runs at a time
echo "bench_netlist: $netlist with $bench, $# runs, results in $work"
folders=()
for run in "$@"; do
  test=${run%%:*}
  case "$test" in ''|*[!a-z_]*) cannot_run "bad run name $run" ;; esac
  if [ "$run" = "$test" ]; then
    folders+=("$work/$test")
  else
    folders+=("$work/${test}_seed${run#*:}")
  fi
done
for run in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$run" &
done
wait

# summary
passed=0
failed=0
unknown=0
for folder in "${folders[@]}"; do
  case "$(cat "$folder/verdict" 2>/dev/null)" in
    "PASS "*|"TRAP ONLY "*) passed=$((passed + 1)) ;;
    "FAIL "*) failed=$((failed + 1)) ;;
    *) unknown=$((unknown + 1)) ;;
  esac
done
echo "bench_netlist: $passed passed, $failed failed, $unknown could not run ($name)"
[ "$unknown" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
exit 0
