#!/usr/bin/env bash
# Testbench runs in Verilator and the simulator
set -u
cd "$(dirname "$0")/.."

build=build/tb
period=0.714
which=${1:-all}

# take the runs from the design's bench list, as sign-off does
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL no bench runs found in design.json"
  exit 1
fi

# The reset runs also start the design from random states in the simulator.
random_runs=("+test=resets +seed=7" "+test=reset_beats +seed=13")
random_starts=(1 2 3)

passed=0
failed=0
mkdir -p "$build/logs"

# name a run after its plusargs, as sign-off does
run_name() {
  echo "$1" | sed 's/+//g; s/ /,/g'
}

# pass when the tool exits 0 and the bench's last line is BENCH PASS;
# Verilator's own report lines start with "- "
judge() {
  local status=$1 log=$2 label=$3 seconds=$4
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $label (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $label (${seconds} s, exit $status, see $log)"
    grep -m 5 -E 'MISMATCH|Error|ERROR' "$log" | sed 's/^/  /'
  fi
}

# time one command into a log
timed() {
  local log=$1
  shift
  local start end
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc | sed 's/^\./0./; s/\(\.[0-9][0-9]\).*/\1/')
}

# build the Verilator model when the sources' content changes
verilator_runs() {
  local binary=$build/verilator/Vwga_tb
  local stamp=$build/verilator/sources.sha256
  local sums
  local options="--binary --timing -Wno-fatal -j 4 -CFLAGS -O0 --top-module wga_tb"
  sums=$(echo "$options"; grep -v '^#' tb/files.f | xargs sha256sum tb/files.f)
  if [ ! -x "$binary" ] || [ "$sums" != "$(cat "$stamp" 2>/dev/null)" ]; then
    # Build without C++ optimization: at the default level the bench's
    # C++ took 33 minutes to compile, and the runs take seconds either way.
    echo "building the Verilator model"
    if ! verilator $options -f tb/files.f \
        -Mdir "$build/verilator" > "$build/logs/verilator_build.log" 2>&1; then
      failed=$((failed + ${#runs[@]}))
      echo "FAIL Verilator build, see $build/logs/verilator_build.log"
      return
    fi
    echo "$sums" > "$stamp"
  fi
  local total=0
  for run in "${runs[@]}"; do
    local name log
    name=$(run_name "$run")
    log=$build/logs/$name.verilator.log
    timed "$log" timeout 120 "$binary" $run +period_ns=$period
    judge "$status" "$log" "verilator $name" "$seconds"
    total=$(echo "$total + $seconds" | bc)
  done
  echo "Verilator runs took $total s together"
}

simulator_runs() {
  for run in "${runs[@]}"; do
    local name log
    name=$(run_name "$run")
    log=$build/logs/$name.simulator.log
    timed "$log" timeout 900 make -s --no-print-directory -f tb/tb.mk simulate RUN="$run +period_ns=$period"
    judge "$status" "$log" "simulator $name" "$seconds"
  done
  for run in "${random_runs[@]}"; do
    for start in "${random_starts[@]}"; do
      local name log
      name=$(run_name "$run")
      log=$build/logs/$name.random$start.simulator.log
      timed "$log" timeout 900 make -s --no-print-directory -f tb/tb.mk simulate RUN="$run +period_ns=$period" \
        START="$start"
      judge "$status" "$log" "simulator $name from random start $start" "$seconds"
    done
  done
}

case $which in
  verilator) verilator_runs ;;
  simulator) simulator_runs ;;
  all)
    verilator_runs
    simulator_runs
    ;;
  *)
    echo "usage: tb/run.sh [verilator|simulator|all]"
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
