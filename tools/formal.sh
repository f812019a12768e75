#!/usr/bin/env bash
# Sequential equivalence of two versions of a unit

set -uo pipefail

if [ "$#" -ne 4 ]; then
  echo "usage: $0 WORK_DIR TOP GOLDEN_LIST CANDIDATE_LIST" >&2
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
top=$2
golden_list=$3
candidate_list=$4
budget=${FORMAL_BUDGET_S:-300}
clock=${FORMAL_CLOCK:-clk}
reset=${FORMAL_RESET:-rst}

for tool in gatesyn eqcheck tclsh; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool is not installed"
    exit 2
  fi
done
for list in "$golden_list" "$candidate_list"; do
  if [ ! -s "$list" ]; then
    echo "formal: no file list $list"
    exit 2
  fi
done

# Bound the tools to a share of the cores
# eqcheck's certificate checker runs beside the search threads, and a job
# with threads: 4 took about 7 cores, so FORMAL_CORES pins every run to the
# last cores that this shell may use.
bound=()
if [ -n "${FORMAL_CORES:-}" ]; then
  cores=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[-int(sys.argv[1]):])))' "$FORMAL_CORES") \
    && command -v taskset > /dev/null \
    || { echo "formal: cannot bound the tools to $FORMAL_CORES cores"; exit 2; }
  bound=(taskset -c "$cores")
  echo "formal: tools bound to cores $cores"
fi

# Resolve the work folder
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$1"
work_dir=$(realpath "$1")
rm -rf "$work_dir/in" "$work_dir"/*.log "$work_dir"/*.json "$work_dir"/*.yaml "$work_dir"/*.vcd
mkdir -p "$work_dir/in"

libraries=$(cd "$repo" && echo 'source flow/settings.tcl; puts $slow_libs' | tclsh)
if [ -z "$libraries" ]; then
  echo "formal: no libraries from flow/settings.tcl (is FLOW_HOME set?)"
  exit 2
fi
library_options=$(printf -- '--lib %s ' $libraries)

# Write both references
for side in golden candidate; do
  list=$golden_list
  [ "$side" = candidate ] && list=$candidate_list
  "${bound[@]}" gatesyn --no-guess ref --top "$top" $library_options --findings "$work_dir/in/$side.findings" \
    -o "$work_dir/in/$side.v" $(cat "$list") > "$work_dir/ref_$side.log" 2>&1 \
    || { tail -n 20 "$work_dir/ref_$side.log"; echo "formal: reference of the $side failed"; exit 2; }
done

# Synthesize the candidate
"${bound[@]}" gatesyn --top "$top" $library_options --threads 4 --same-polarity \
  -o "$work_dir/in/netlist.v" $(cat "$candidate_list") > "$work_dir/synth.log" 2>&1 \
  || { tail -n 20 "$work_dir/synth.log"; echo "formal: synthesis of the candidate failed"; exit 2; }

# Write a job for one reference against the netlist
write_job() {
  local reference=$1
  local name=$2
  {
    echo "input_paths:"
    echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
    echo "mode: reset"
    echo "reset: {$reset: 1}"
    echo "reset_cycles: 1"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['$clock']"
    echo "threads: 4"
    echo "budget_wall_s: $budget"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
    echo "trace_vcd: $name.vcd"
  } > "$work_dir/$name.yaml"
}

# Run one job and name its verdict
# Only exit 0 is a proof and only exit 1 with a trace is a difference.
# Exit 2 is no answer within the budget, and 3 to 5 are refusals.
prove() {
  local name=$1
  local status=0
  local start=$SECONDS
  (cd "$work_dir" && "${bound[@]}" eqcheck --config "$name.yaml" > "$name.out" 2>&1) || status=$?
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(grep -h -o 'Verdict: [^(]*(exit [0-9])[^;]*' "$work_dir/$name.out" | tail -n 1)
  echo "formal: $name: eqcheck exit $status in ${seconds} s: ${verdict:-no verdict line}"
  if [ "$status" -eq 1 ]; then
    python3 -c 'import json, sys; print("formal: " + json.load(open(sys.argv[1]))["why"])' "$work_dir/$name.json" 2>/dev/null \
      || echo "formal: no report of the difference"
  fi
  if [ "$status" -eq 0 ] && [[ "$verdict" == *"EQUIVALENT (exit 0)"* ]]; then
    return 0
  elif [ "$status" -eq 1 ] && [ -s "$work_dir/$name.vcd" ]; then
    return 1
  fi
  return 2
}

# Check the netlist against its own RTL first
write_job candidate synthesis
prove synthesis
case $? in
  0) ;;
  *) echo "formal: the netlist does not match the candidate's RTL"; exit 2 ;;
esac

# Compare the golden with the netlist
write_job golden golden
prove golden
exit $?
