#!/bin/sh
# Four-state simulation from X through both resets: checks/four_state.sh [--netlist NETLIST] SOURCE...

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
simulate=${SIMULATE:-$root/tools/simulate.sh}

kind=rtl
netlist=
if [ "$1" = "--netlist" ]; then
  if [ $# -lt 2 ]; then
    echo "four_state: CANNOT RUN: --netlist needs a file"
    exit 2
  fi
  kind=netlist
  netlist=$2
  shift 2
fi
work=${CHECKS_WORK:-$root/build/checks}/four_state/$kind

if [ "$kind" = rtl ] && [ $# -eq 0 ]; then
  echo "four_state: CANNOT RUN: no source files given"
  exit 2
fi
mkdir -p "$work" || exit 2

# absolute path of a file, which must be readable
absolute() {
  if [ ! -f "$1" ] || [ ! -r "$1" ]; then
    echo "four_state: CANNOT RUN: cannot read $1"
    exit 2
  fi
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")" >> "$list"
}

# options such as +incdir+ pass through, sources are made absolute
list=$work/files.f
echo "$here/four_state_tb.sv" > "$list"
for source in "$@"; do
  case "$source" in
    [-+]*) echo "$source" >> "$list" ;;
    *) absolute "$source" ;;
  esac
done

# A netlist takes the kit's cell models as libraries. The kit models only its RVT cells, so the LVT
# and SLVT cells that the netlist uses get run-time copies under their own names.
if [ "$kind" = netlist ]; then
  absolute "$netlist"
  if [ -z "$FLOW_HOME" ]; then
    echo "four_state: CANNOT RUN: FLOW_HOME is not set"
    exit 2
  fi
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  found=0
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    [ -r "$model" ] || continue
    found=$((found + 1))
    echo "-v $model" >> "$list"
    for flavor in L SL; do
      if grep -q "_ASAP7_75t_${flavor}\b" "$netlist"; then
        copy=$work/$(basename "$model" | sed "s/_RVT_/_${flavor}VT_/")
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$model" > "$copy" || exit 2
        echo "-v $copy" >> "$list"
      fi
    done
  done
  if [ "$found" -eq 0 ]; then
    echo "four_state: CANNOT RUN: no cell models in $cells"
    exit 2
  fi
fi

timeout 600 "$simulate" "$kind" four_state_tb "$list" > "$work/simulation.log" 2>&1
verdict=$(grep '^four_state: ' "$work/simulation.log" | tail -n 1)
case "$verdict" in
  "four_state: PASS"*) echo "$verdict ($kind)"; exit 0 ;;
  "four_state: FAIL"*) echo "$verdict ($kind)"; exit 1 ;;
esac
echo "four_state: CANNOT RUN: the simulation gave no verdict (see $work/simulation.log)"
exit 2
