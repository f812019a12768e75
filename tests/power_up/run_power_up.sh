#!/usr/bin/env bash
# Power-up reset check

set -uo pipefail

usage() {
  echo "usage: $0 --rtl DIR | --netlist FILE.v  --key-ram FILE --work DIR [--macros DIR] [--units N] [--seeds FILE] [--jobs N]" >&2
  echo "  DIR: RTL folder with macros/, FILE.v: netlist with every cell on its RVT model" >&2
  echo "  key-ram: key memory model whose writes replace the word" >&2
  echo "  exit 0: every case passed, 1: every case ran and some failed, 2: the check could not run" >&2
  echo "0 passed, 1 failed"
  exit 2
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

# Read the arguments
mode=
design=
key_ram=
work_dir=
macros=
units=1
seed_file=tests/power_up/seeds.txt
jobs=4
while [ "$#" -gt 0 ]; do
  [ "$#" -ge 2 ] || usage
  case "$1" in
    --rtl) mode=rtl; design=$2 ;;
    --netlist) mode=netlist; design=$2 ;;
    --key-ram) key_ram=$2 ;;
    --work) work_dir=$2 ;;
    --macros) macros=$2 ;;
    --units) units=$2 ;;
    --seeds) seed_file=$2 ;;
    --jobs) jobs=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$mode" ] && [ -n "$key_ram" ] && [ -n "$work_dir" ] || usage
[[ "$units" =~ ^[12]$ ]] || usage
[[ "$jobs" =~ ^[1-4]$ ]] || usage

cannot_run() {
  echo "power_up: cannot run: $1"
  echo "power_up: FAIL"
  echo "0 passed, 1 failed"
  exit 2
}

# Check the inputs
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ "$mode" = rtl ] && macros=${macros:-$design/macros}
macros=${macros:-rtl/macros}
inputs=("$key_ram" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$macros/fakeram7_64x256.sv" "$macros/fakeram7_128x64.sv"
        "$seed_file" tests/power_up/power_up_tb.sv tools/power_up_sim.sh)
if [ "$mode" = rtl ]; then
  [ -f "$design/ruhr_ime.sv" ] || cannot_run "no ruhr_ime.sv in $design"
else
  inputs+=("$design")
fi
for path in "${inputs[@]}"; do
  [ -f "$path" ] || cannot_run "missing $path"
done

# Read the seeds, one a line
mapfile -t seeds < <(grep -v -E '^[[:space:]]*(#|$)' "$seed_file")
[ "${#seeds[@]}" -gt 0 ] || cannot_run "no seeds in $seed_file"
for seed in "${seeds[@]}"; do
  [[ "$seed" =~ ^[0-9]+$ ]] || cannot_run "bad seed '$seed' in $seed_file"
done
[ "$jobs" -le "${#seeds[@]}" ] || jobs=${#seeds[@]}

# List the sources
rm -rf "$work_dir"
mkdir -p "$work_dir"
file_list=$work_dir/files.f
{
  if [ "$mode" = rtl ]; then
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "-v $key_ram"
    ls "$macros"/*.sv "$design"/*.sv
  else
    for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      echo "-v $kit/asap7sc7p5t_$library.v"
    done
    echo "-v $kit/empty.v"
    echo "-v $key_ram"
    echo "-v $macros/fakeram7_64x256.sv"
    echo "-v $macros/fakeram7_128x64.sv"
    echo "$design"
    echo "+define+POWER_UP_NETLIST"
  fi
  echo "+define+POWER_UP_UNITS=$units"
  echo tests/power_up/power_up_tb.sv
} > "$file_list"

# Deal the seeds out to the runs
declare -a groups
for index in "${!seeds[@]}"; do
  group=$((index % jobs))
  groups[$group]="${groups[$group]:+${groups[$group]},}${seeds[$index]}"
done
echo "power_up: $mode $design, $units round unit(s), ${#seeds[@]} seeds from $seed_file in $jobs runs, work in $work_dir"

# Start the runs
start=$SECONDS
pids=()
for group in $(seq 0 $((jobs - 1))); do
  first=${groups[$group]%%,*}
  tools/power_up_sim.sh "$mode" "$file_list" "$first" "$work_dir/run_$group.log" "+seeds=${groups[$group]}" +verbose \
    > "$work_dir/run_$group.out" 2>&1 &
  pids+=($!)
done

# Report progress until every run has ended
reported=-1
last_report=$SECONDS
while :; do
  running=0
  for pid in "${pids[@]}"; do
    kill -0 "$pid" 2> /dev/null && running=$((running + 1))
  done
  done_seeds=$(cat "$work_dir"/run_*.log 2> /dev/null | grep -c -E '^power_up: seed [0-9]+ done')
  if [ "$running" -eq 0 ] || { [ "$done_seeds" -ne "$reported" ] && [ $((SECONDS - last_report)) -ge 20 ]; }; then
    echo "power_up: ${done_seeds} of ${#seeds[@]} seeds done after $((SECONDS - start)) s"
    reported=$done_seeds
    last_report=$SECONDS
  fi
  [ "$running" -eq 0 ] && break
  sleep 1
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

# Compare the last case of a seed, which follows a redraw in the middle of
# its run, with the same case from the simulator's own start
check_seed=${groups[0]##*,}
echo "power_up: seed $check_seed's last case from the simulator's own start, to compare with its redraw"
tools/power_up_sim.sh "$mode" "$file_list" "$check_seed" "$work_dir/fresh.log" "+seeds=$check_seed" +fresh_start \
  > "$work_dir/fresh.out" 2>&1
fresh_status=$?

# Read each run's record
problems=()
passed=0
failed=0
high_sum=0
: > "$work_dir/failures.txt"
for group in $(seq 0 $((jobs - 1))); do
  log=$work_dir/run_$group.log
  [ -f "$log" ] || { problems+=("run $group wrote no log"); continue; }
  [ "${statuses[$group]}" -eq 0 ] || problems+=("run $group ended with status ${statuses[$group]} ($log)")
  IFS=, read -r -a group_seeds <<< "${groups[$group]}"
  cases_each=$(sed -n -E 's/^power_up: [0-9]+ seeds, ([0-9]+) cases each.*/\1/p' "$log" | head -n 1)
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$cases_each" ] || [ -z "$closing" ]; then
    problems+=("run $group has no $([ -z "$cases_each" ] && echo "case count" || echo "closing line") ($log)")
    continue
  fi
  for seed in "${group_seeds[@]}"; do
    grep -q -E "^power_up: seed $seed done," "$log" || problems+=("seed $seed did not finish in run $group")
  done
  group_passed=${closing%% passed*}
  group_failed=${closing#* passed, }
  group_failed=${group_failed%% failed}
  if [ $((group_passed + group_failed)) -ne $((cases_each * ${#group_seeds[@]})) ]; then
    problems+=("run $group judged $((group_passed + group_failed)) cases of $((cases_each * ${#group_seeds[@]}))")
  fi
  fail_lines=$(grep -c '^FAIL ' "$log")
  parsed=$(grep -c -E '^FAIL seed=[0-9]+ reset=[a-z_]+ start=[a-z-]+ pattern=[a-z]+ ports=[a-z_,]+ faults=[^ ]+$' "$log")
  [ "$fail_lines" -eq "$group_failed" ] || problems+=("run $group lists $fail_lines failing cases of $group_failed")
  [ "$parsed" -eq "$fail_lines" ] || problems+=("run $group has $((fail_lines - parsed)) unparsed failure lines")
  grep '^FAIL ' "$log" | sed 's/^FAIL //' >> "$work_dir/failures.txt"
  group_high=$(sed -n -E 's/^power_up: readys high in the start states of [0-9]+ seeds: //p' "$log" | grep -o -E '[0-9]+' | awk '{sum += $1} END {print sum + 0}')
  high_sum=$((high_sum + ${group_high:-0}))
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
done

# Check that the starts were drawn and that a redraw gives the same case
if [ "$high_sum" -eq 0 ] || [ "$high_sum" -ge $((6 * ${#seeds[@]})) ]; then
  problems+=("the readys started alike in every seed ($high_sum high of $((6 * ${#seeds[@]}))), so the start was not drawn")
fi
case_name="seed=$check_seed reset=both start=running pattern=random"
redrawn=$(grep -h "^power_up: $case_name .*signature" "$work_dir"/run_0.log | sed 's/.*signature //')
fresh=$(grep -h "^power_up: $case_name .*signature" "$work_dir/fresh.log" 2> /dev/null | sed 's/.*signature //')
if [ "$fresh_status" -ne 0 ] || [ -z "$fresh" ] || [ "$fresh" != "$redrawn" ]; then
  problems+=("seed $check_seed after a redraw (${redrawn:-none}) differs from its own start (${fresh:-none}, status $fresh_status)")
else
  echo "power_up: seed $check_seed gives trace $fresh from its own start and after a redraw"
fi

# Sum up
sort -t= -k2,2n -o "$work_dir/failures.txt" "$work_dir/failures.txt"
sed 's/^/FAIL /' "$work_dir/failures.txt"
grep -h -E '^power_up: host_req_ready and media_rdata_ready back' "$work_dir"/run_*.log | sort | uniq -c \
  | sed -E 's/^ *([0-9]+) power_up: /power_up: in \1 run(s), /'
echo "power_up: $((passed + failed)) cases of ${#seeds[@]} seeds in $((SECONDS - start)) s, $failed failed, failures in $work_dir/failures.txt"
if [ "${#problems[@]}" -gt 0 ]; then
  printf 'power_up: cannot judge: %s\n' "${problems[@]}"
  echo "power_up: FAIL"
  echo "$passed passed, $((failed > 0 ? failed : 1)) failed"
  exit 2
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
exit 0
