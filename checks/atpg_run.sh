#!/bin/bash
# Open ATPG package run within a time limit

run_dir=$1
venv=$(realpath "$2")
cells=$3
timeout_s=$4
cpus=$5
options=$6
shift 6
liberty=${CELL_LIBERTY:-}
memory_gb=${ATPG_MEMORY_GB:-8}
start=$(date +%s)
repo=$(pwd)
cd "$run_dir" || exit 1
. "$venv/bin/activate"

# Stop a step at the time or memory limit with every process it started
# The package starts its simulations in process groups of their own, so the whole session is ended. It also starts
# one simulation per processor of the machine whatever taskset allows, so the memory of the session is watched.
limited() {
  local limit=$1 log=$2
  shift 2
  rm -f session.pid memory.stop
  setsid --wait bash -c 'echo $$ > session.pid; exec timeout "$0" taskset -c "$1" "${@:2}"' \
    "$limit" "$cpus" "$@" > "$log" 2>&1 &
  local runner=$!
  while kill -0 $runner 2>/dev/null; do
    sleep 5
    [ -s session.pid ] || continue
    local used
    used=$(ps -s "$(cat session.pid)" -o rss= | awk '{sum += $1} END {print int(sum / 1048576)}')
    if [ "$used" -ge "$memory_gb" ]; then
      echo "$used" > memory.stop
      pkill -KILL -s "$(cat session.pid)"
    fi
  done
  wait $runner
  local status=$?
  pkill -KILL -s "$(cat session.pid)" 2>/dev/null
  if [ -f memory.stop ]; then
    echo "atpg: the step took $(cat memory.stop) GB, at or over the limit of $memory_gb GB, and was stopped"
    status=137
  fi
  return $status
}

elapsed() { echo $(( $(date +%s) - start )); }

# Choose the clock and the inputs held during simulation
clock=$(grep -owE 'clk|tck|ring_clk' netlist.v | head -1)
holds=()
for port in clk tck ring_clk scan_mode; do
  [ "$port" != "$clock" ] && grep -qw "input $port" netlist.v && holds+=(--bypassing "$port")
done
grep -qw 'input scan_en' netlist.v && holds+=(--bypassing scan_en=0)
reset=(--reset none)
grep -qw 'input rst_n' netlist.v && reset=(--reset rst_n --reset-active-low)
blackboxes=()
for lef in "$@"; do blackboxes+=(--blackbox "$(basename "$lef" .lef)"); done

# Cut the flops into pseudo inputs and outputs
echo "atpg: cutting the flops, clock $clock, log in $run_dir/cut.log"
limited "$timeout_s" cut.log fault cut --scl-config flops.yml "${blackboxes[@]}" --blackbox-models macros.v \
  --clock "$clock" "${holds[@]}" "${reset[@]}" -o cut.v netlist.v
status=$?
if [ $status -ne 0 ]; then
  tail -n 5 cut.log
  echo "atpg: FAIL, the cut ended with exit $status after $(elapsed) s"
  exit 1
fi
echo "atpg: cut done in $(elapsed) s, $(grep -c '^ *input' cut.v) input and $(grep -c '^ *output' cut.v) output declarations"

# Describe the cells by the kit's models or by assignments from the Liberty functions
if [ "$cells" = liberty ]; then
  python3 "$repo/checks/atpg_cells.py" cut.v --liberty $liberty --out cells.v || exit 1
  cells=cells.v
else
  cells=$(realpath "$repo/$cells")
fi

# Generate and grade patterns in the time left
left=$(( timeout_s - $(elapsed) ))
echo "atpg: generating patterns with the cell models $cells for at most $left s, log in $run_dir/atpg.log"
limited "$left" atpg.log fault atpg --cell-model "$cells" --clock "$clock" "${holds[@]}" "${reset[@]}" $options \
  -o patterns.json --output-coverage-metadata coverage.yml cut.v
status=$?
grep -E '^(Found|Initial coverage|Simulations concluded|Time elapsed|Initial TV Count)' atpg.log | sed 's/^/  /'
if [ $status -eq 124 ]; then
  echo "atpg: FAIL, no result within $timeout_s s"
  exit 1
elif [ $status -ne 0 ]; then
  grep -v 'sorry:' atpg.log | tail -n 5
  echo "atpg: FAIL, exit $status after $(elapsed) s"
  exit 1
fi
echo "atpg: PASS, $(grep -o 'Coverage [0-9.]*%' atpg.log | tail -1) after $(elapsed) s, patterns in $run_dir/patterns.json"
