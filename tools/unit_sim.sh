#!/usr/bin/env bash
# Unit testbench runner

set -euo pipefail

if [ "$#" -ne 5 ]; then
  echo "usage: $0 simulator|verilator FILE_LIST TOP SEED WORK_DIR" >&2
  exit 2
fi

mode=$1
file_list=$2
top=$3
seed=$4
work_dir=$5

if [ ! -f "$file_list" ]; then
  echo "unit_sim: no file list $file_list" >&2
  exit 2
fi
mkdir -p "$work_dir"

case "$mode" in
  simulator)
    if ! command -v poppy > /dev/null; then
      echo "unit_sim: poppy is not installed" >&2
      exit 2
    fi
    # Pass the seed twice, since the testbench draws its own numbers from +seed
    echo "unit_sim: poppy sim of $top, seed $seed"
    poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads 1 "+seed=$seed"
    ;;
  verilator)
    if ! command -v verilator > /dev/null; then
      echo "unit_sim: verilator is not installed" >&2
      exit 2
    fi
    echo "unit_sim: verilator build of $top in $work_dir"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -f "$file_list" -Mdir "$work_dir/obj_$top" > "$work_dir/verilator_build.log" 2>&1 || {
      tail -n 40 "$work_dir/verilator_build.log" >&2
      echo "unit_sim: verilator build failed" >&2
      exit 2
    }
    echo "unit_sim: verilator run of $top, seed $seed"
    "$work_dir/obj_$top/V$top" "+seed=$seed" "+verilator+seed+$seed"
    ;;
  *)
    echo "unit_sim: unknown mode $mode" >&2
    exit 2
    ;;
esac
