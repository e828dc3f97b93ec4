#!/bin/sh
# Simulation for the check scripts: tools/simulate.sh rtl|netlist TOP FILELIST [PLUSARG...]

if [ $# -lt 3 ]; then
  echo "usage: $0 rtl|netlist TOP FILELIST [PLUSARG...]" >&2
  exit 2
fi
kind=$1
top=$2
list=$3
shift 3

# a netlist runs from X without its cells' specify blocks
case "$kind" in
  rtl) exec poppy sim -f "$list" --top "$top" --threads 4 "$@" ;;
  netlist) exec poppy sim -f "$list" --top "$top" --threads 4 -nospecify "$@" ;;
  *) echo "usage: $0 rtl|netlist TOP FILELIST [PLUSARG...]" >&2; exit 2 ;;
esac
