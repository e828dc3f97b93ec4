#!/bin/sh
# Four-state simulation of the RTL from X through both resets: checks/four_state.sh SOURCE...

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=$root/build/checks/four_state
simulate=${SIMULATE:-$root/tools/simulate.sh}

if [ $# -eq 0 ]; then
  echo "four_state: CANNOT RUN: no source files given"
  exit 2
fi
mkdir -p "$work" || exit 2

# options such as +incdir+ pass through, sources are made absolute
list=$work/files.f
echo "$here/four_state_tb.sv" > "$list"
for source in "$@"; do
  case "$source" in
    [-+]*) echo "$source" >> "$list" ;;
    *)
      if [ ! -r "$source" ]; then
        echo "four_state: CANNOT RUN: cannot read $source"
        exit 2
      fi
      echo "$(cd "$(dirname "$source")" && pwd)/$(basename "$source")" >> "$list"
      ;;
  esac
done

timeout 600 "$simulate" rtl four_state_tb "$list" > "$work/simulation.log" 2>&1
verdict=$(grep '^four_state: ' "$work/simulation.log" | tail -n 1)
case "$verdict" in
  "four_state: PASS"*) echo "$verdict"; exit 0 ;;
  "four_state: FAIL"*) echo "$verdict"; exit 1 ;;
esac
echo "four_state: CANNOT RUN: the simulation gave no verdict (see $work/simulation.log)"
exit 2
