#!/usr/bin/env bash
# Testbench runs at two and three lanes
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/bench_lanes.sh SOURCE_FOLDER [CASE_FOLDER]"
  exit 2
fi
if [ ! -d "$1" ]; then
  echo "FAIL source folder $1 not found"
  echo "0 passed, 1 failed"
  exit 1
fi
source_folder=$(realpath "$1")
cases=$(realpath -m "${2:-$source_folder/tests/cases}")
period=0.714
lane_counts=(2 3)

# name the build folder after the source folder, build/r14/src as r14
relative=$(realpath -s -m --relative-to="$PWD" "$1")
name=$(echo "$relative" | sed 's|^build/||; s|^\(\.\./\)*||; s|/src$||; s|[/.]|_|g')
[ "$relative" = "." ] && name=main
build=build/bench_lanes/$name

passed=0
failed=0

# Take the runs from the source's bench list, as sign-off does.
if ! mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source_folder/design.json" 2>/dev/null) || [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL no bench runs found in $source_folder/design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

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
    if [ "$status" -eq 124 ]; then
      echo "FAIL $label (${seconds} s, timed out, see $log)"
    else
      echo "FAIL $label (${seconds} s, exit $status, see $log)"
    fi
    grep -m 5 -E 'MISMATCH|Error|ERROR|cannot open' "$log" | sed 's/^/  /'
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

# name a run after its plusargs
run_name() {
  echo "$1" | sed 's/+//g; s/ /,/g'
}

fail_all() {
  local reason=$1
  failed=$((failed + 2 * ${#runs[@]}))
  echo "FAIL $reason: its ${#runs[@]} Verilator and ${#runs[@]} simulator runs count as failed"
}

for lanes in "${lane_counts[@]}"; do
  folder=$build/lanes$lanes
  lane_cases=$cases/lanes$lanes
  echo "LANES = $lanes: sources from $relative, cases from $lane_cases"

  # copy the sources and set the lane count
  rm -rf "$folder"
  mkdir -p "$folder/logs"
  if ! cp -r "$source_folder/rtl" "$source_folder/tb" "$source_folder/tools" "$folder/" 2> "$folder/logs/copy.log"; then
    fail_all "copy of $relative, see $folder/logs/copy.log"
    continue
  fi
  sed -i "s/^\(\s*localparam int LANES = \)[0-9]\+;/\1$lanes;/" "$folder/rtl/wga_pkg.sv"
  if ! grep -q "^\s*localparam int LANES = $lanes;" "$folder/rtl/wga_pkg.sv"; then
    fail_all "LANES = $lanes not set in $folder/rtl/wga_pkg.sv"
    continue
  fi
  if [ ! -f "$lane_cases/labels.beats" ]; then
    fail_all "no case set in $lane_cases"
    continue
  fi

  # Build without C++ optimization, as tb/run.sh does.
  echo "building the Verilator model"
  timed "$folder/logs/verilator_build.log" \
    bash -c "cd '$folder' && timeout 1800 verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O0 \
      --top-module wga_tb -f tb/files.f -Mdir obj"
  if [ "$status" -ne 0 ] || [ ! -x "$folder/obj/Vwga_tb" ]; then
    fail_all "Verilator build at LANES = $lanes (${seconds} s), see $folder/logs/verilator_build.log"
    continue
  fi
  echo "built in ${seconds} s"

  for run in "${runs[@]}"; do
    log=$folder/logs/$(run_name "$run").verilator.log
    timed "$log" timeout 120 "$folder/obj/Vwga_tb" $run +cases="$lane_cases" +period_ns=$period
    judge "$status" "$log" "verilator lanes$lanes $run" "$seconds"
  done

  for run in "${runs[@]}"; do
    log=$folder/logs/$(run_name "$run").simulator.log
    timed "$log" timeout 900 make -s --no-print-directory -C "$folder" -f tb/tb.mk simulate \
      RUN="$run +cases=$lane_cases +period_ns=$period"
    judge "$status" "$log" "simulator lanes$lanes $run" "$seconds"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
