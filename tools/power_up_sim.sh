#!/usr/bin/env bash
# Tool command lines of the power-up reset check

set -euo pipefail

usage() {
  echo "usage: $0 rtl|netlist FILE_LIST SEED LOG [+PLUSARG...]" >&2
  exit 2
}

[ "$#" -ge 4 ] || usage
mode=$1
file_list=$2
seed=$3
log=$4
shift 4
case "$mode" in
  rtl) timing=() ;;
  netlist) timing=(-nospecify) ;;
  *) usage ;;
esac
[[ "$seed" =~ ^[0-9]+$ ]] || usage
if ! command -v poppy > /dev/null; then
  echo "power_up_sim: poppy is not installed" >&2
  exit 2
fi
if [ ! -f "$file_list" ]; then
  echo "power_up_sim: no file list $file_list" >&2
  exit 2
fi

# Run the slice in two states from seed SEED's random start
# $poppy_redraw gives the start of any other seed later in the same run.
# It refuses cell models' specify blocks, so the slice runs untimed, as a
# netlist does anyway without them.
echo "power_up_sim: poppy sim, $mode, start seed $seed, log in $log"
timeout 1800 poppy sim -f "$file_list" --top power_up_tb --seed "$seed" --threads 1 --timescale 1ns/1ps "${timing[@]}" \
  --two-state="random:$seed" --two-state-module ruhr_ime --two-state-untimed \
  '+define+START_REDRAW=$poppy_redraw' "$@" > "$log" 2>&1
