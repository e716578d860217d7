#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# One row a step: the make target, the cores it is pinned to and the steps
# that must pass before it starts. Steps start in the order of the rows, so
# the long chains stand high, and every prerequisite stands above the steps
# that need it. Sign-off takes as many jobs as it has cores, so the
# longest bench run, the mutants of release 1.4's levels, gets 7. The
# steps cover release 1.4's four levels alone; the earlier releases build
# outside CI. The tools of the other steps run on make's
# THREADS, 4, which fixes their results whatever the cores: the layouts get
# 4 cores, and the checks, drops, early sign-off and equivalence proofs get
# 3 (a tile's drop kept 1.8 cores busy on average, and the top's early
# sign-off 3.2, in run 21). On 15 cores the widths then
# pack as 4, 4, 4 and 3, or 7, 4 and 3.
step_rows='
model-test          1  -
lint                1  -
sources-r14         1  -
sources-1g6-r14     1  -
route-tile-r14      4  sources-r14
route-tile-1g6-r14  4  sources-1g6-r14
route-top-r14       4  route-tile-r14
route-top-1g6-r14   4  route-tile-1g6-r14
ir-landings-r14     3  route-top-r14
ir-landings-1g6-r14 3  route-top-1g6-r14
bench-mutants-r14   7  sources-r14
bench-1g6-r14       4  sources-1g6-r14
bench-lanes-r14     4  sources-r14
checks-r14          3  route-tile-r14 route-top-r14
checks-1g6-r14      3  route-tile-1g6-r14 route-top-1g6-r14
em-tile-r14         1  ir-landings-r14
em-tile-1g6-r14     1  ir-landings-1g6-r14
em-faults-r14       1  ir-landings-r14
stack-cuts-tile-r14 1  ir-landings-r14
stack-cuts-tile-1g6-r14 1 ir-landings-1g6-r14
equiv-tile-r14      3  route-tile-r14
equiv-top-r14       3  route-top-r14
equiv-tile-1g6-r14  3  route-tile-1g6-r14
equiv-top-1g6-r14   3  route-top-1g6-r14
early-tile-r14      3  route-tile-r14
early-top-r14       3  route-top-r14
early-tile-1g6-r14  3  route-tile-1g6-r14
early-top-1g6-r14   3  route-top-1g6-r14
check-lef-r14       3  route-top-r14
check-lef-1g6-r14   3  route-top-1g6-r14
check-lef-grades-r14 3 check-lef-r14 check-lef-1g6-r14
'

declare -A cores needs state
order=()
while read -r step width prerequisites; do
  [ -n "$step" ] || continue
  [ "$prerequisites" = - ] && prerequisites=
  for need in $prerequisites; do
    if [ -z "${cores[$need]:-}" ]; then
      echo "ci: $step needs $need, which does not stand above it"
      exit 2
    fi
  done
  order+=("$step")
  cores[$step]=$width
  needs[$step]=$prerequisites
done <<< "$step_rows"

# Run only the steps that CI_STEPS names, in the rows' order. Their
# prerequisites outside CI_STEPS are not waited for, and a target without a
# row runs on 4 cores.
if [ -n "${CI_STEPS:-}" ]; then
  chosen=()
  for step in "${order[@]}"; do
    [[ " $CI_STEPS " == *" $step "* ]] && chosen+=("$step")
  done
  for step in $CI_STEPS; do
    [ -n "${cores[$step]:-}" ] && continue
    chosen+=("$step")
    cores[$step]=4
    needs[$step]=
  done
  order=("${chosen[@]}")
  echo "ci: only the steps of CI_STEPS: ${order[*]}"
fi
for step in "${order[@]}"; do
  state[$step]=waiting
done

# Take the cores that this shell may run on, or the first CI_CORES of them.
free=()
for range in $(awk '/^Cpus_allowed_list/ {print $2}' /proc/self/status | tr , ' '); do
  free+=($(seq "${range%-*}" "${range#*-}"))
done
free=("${free[@]:0:${CI_CORES:-${#free[@]}}}")
pool=${#free[@]}
for step in "${order[@]}"; do
  [ "${cores[$step]}" -gt "$pool" ] && cores[$step]=$pool
done

# Read each step's time of the last run. A dry run (CI_DRY_RUN=1) lays
# out the schedule from these times without running anything, and counts a
# step without a time as 60 s.
dry=${CI_DRY_RUN:-}
times_file=${CI_TIMES:-build/ci/times.txt}
declare -A seconds_of
if [ -f "$times_file" ]; then
  while read -r step seconds; do
    seconds_of[$step]=$seconds
  done < "$times_file"
fi

passed=0
failed=0
listed=0
running=0
untimed=0
clock=0
declare -A pinned started ends step_of_pid
SECONDS=0
mkdir -p build/ci

listed_in_pending() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# print the run's clock as minutes and seconds
at() {
  printf '%02d:%02d' $((clock / 60)) $((clock % 60))
}

# Count a step that failed or could not run, as a listed miss if its
# target has a row in signoff/pending.
fail_step() {
  local step=$1 why=$2 lines=$3
  if listed_in_pending "$step"; then
    state[$step]=listed
    listed=$((listed + 1))
    echo "ci: [$(at)] $step failed $why, listed in signoff/pending"
    [ "$lines" -gt 0 ] && lines=15
  else
    state[$step]=failed
    failed=$((failed + 1))
    echo "ci: [$(at)] $step FAILED $why"
  fi
  if [ "$lines" -gt 0 ]; then
    echo "ci: last lines of build/ci/$step.log:"
    tail -n "$lines" "build/ci/$step.log"
  fi
}

# Start a step on the lowest free cores.
start_step() {
  local step=$1 width=${cores[$1]}
  pinned[$step]=${free[*]:0:width}
  free=("${free[@]:width}")
  local list=${pinned[$step]// /,}
  started[$step]=$clock
  state[$step]=running
  running=$((running + 1))
  if [ -n "$dry" ]; then
    [ -n "${seconds_of[$step]:-}" ] || untimed=$((untimed + 1))
    ends[$step]=$((clock + ${seconds_of[$step]:-60}))
    echo "ci: [$(at)] $step starts on cores $list${needs[$step]:+, after ${needs[$step]}}"
  else
    echo "ci: [$(at)] $step started on cores $list"
    taskset -c "$list" make --no-print-directory "$step" > "build/ci/$step.log" 2>&1 &
    step_of_pid[$!]=$step
  fi
}

# Start the waiting steps whose prerequisites have passed, and fail those
# whose prerequisites did not pass. A ready step that finds too few free
# cores holds back the rows below it, so that 4-core steps can't starve an
# 8-core one.
start_ready() {
  local step need ready blocker held=
  for step in "${order[@]}"; do
    [ "${state[$step]}" = waiting ] || continue
    ready=yes
    blocker=
    for need in ${needs[$step]}; do
      case ${state[$need]:-passed} in
        passed) ;;
        failed | listed) blocker=$need; break ;;
        *) ready= ;;
      esac
    done
    if [ -n "$blocker" ]; then
      echo "not run, as $blocker did not pass" > "build/ci/$step.log"
      fail_step "$step" "(not run, as $blocker did not pass)" 0
    elif [ -n "$ready" ] && [ -z "$held" ]; then
      if [ "${cores[$step]}" -le "${#free[@]}" ]; then
        start_step "$step"
      else
        held=$step
      fi
    fi
  done
}

# Wait for the next step to end and give its cores back.
finish_step() {
  local pid step status=0 candidate
  if [ -n "$dry" ]; then
    step=
    for candidate in "${order[@]}"; do
      [ "${state[$candidate]}" = running ] || continue
      if [ -z "$step" ] || [ "${ends[$candidate]}" -lt "${ends[$step]}" ]; then
        step=$candidate
      fi
    done
    clock=${ends[$step]}
  else
    wait -n -p pid
    status=$?
    step=${step_of_pid[$pid]}
    clock=$SECONDS
  fi
  running=$((running - 1))
  mapfile -t free <<< "$(printf '%s\n' "${free[@]}" ${pinned[$step]} | sort -n)"
  local seconds=$((clock - started[$step]))
  seconds_of[$step]=$seconds
  if [ "$status" -eq 0 ]; then
    state[$step]=passed
    passed=$((passed + 1))
    [ -z "$dry" ] && echo "ci: [$(at)] $step passed in $seconds s"
  else
    fail_step "$step" "in $seconds s" 40
  fi
}

echo "ci: ${#order[@]} steps on $pool cores${dry:+, dry run from the times in $times_file}"
start_ready
while [ "$running" -gt 0 ]; do
  finish_step
  start_ready
done

if [ -n "$dry" ]; then
  echo "ci: the schedule takes $((clock / 60)) min $((clock % 60)) s, with $untimed steps at 60 s for want of a time"
  exit 0
fi

# Keep every step's time for the next dry run.
for step in "${!seconds_of[@]}"; do
  echo "$step ${seconds_of[$step]}"
done | sort > "$times_file"

echo "ci: $listed failed steps are listed misses"
echo "ci: wall time $((SECONDS / 60)) min $((SECONDS % 60)) s on $pool cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
