#!/usr/bin/env bash
# Tool command lines of the scan and four-state checks

set -euo pipefail

usage() {
  echo "usage: $0 netlist LAYOUT.odb NETLIST.v" >&2
  echo "       $0 sim FILE_LIST TOP LOG [+PLUSARG...]" >&2
  exit 2
}

need() {
  if ! command -v "$1" > /dev/null; then
    echo "dft_sim: $1 is not installed" >&2
    exit 2
  fi
}

case "${1:-}" in
  netlist)
    [ "$#" -eq 3 ] || usage
    need laypnr
    if [ ! -f "$2" ]; then
      echo "dft_sim: no layout $2" >&2
      exit 2
    fi
    mkdir -p "$(dirname "$3")"
    rm -f "$3"
    echo "dft_sim: laypnr writes $3 from $2"
    DFT_LAYOUT=$2 DFT_NETLIST=$3 laypnr -exit -no_splash scripts/scan_shift_sim.tcl
    if [ ! -s "$3" ]; then
      echo "dft_sim: laypnr wrote no netlist" >&2
      exit 2
    fi
    ;;
  sim)
    [ "$#" -ge 4 ] || usage
    need poppy
    file_list=$2
    top=$3
    log=$4
    shift 4
    if [ ! -f "$file_list" ]; then
      echo "dft_sim: no file list $file_list" >&2
      exit 2
    fi
    # Run four-state in zero delay without the cell models' timing blocks
    echo "dft_sim: poppy sim of $top, log in $log"
    timeout 1800 poppy sim -f "$file_list" --top "$top" --threads 4 --timescale 1ns/1ps -nospecify "$@" 2>&1 | tee "$log"
    ;;
  *)
    usage
    ;;
esac
