#!/bin/bash
set -u -o pipefail
make_cmd=${MAKE:-make}
logs=build/logs
mkdir -p "$logs"
steps=$logs/ci_steps.txt
: > "$steps"
start=$(date +%s)

# step NAME COMMAND...: runs a step and records it
step() {
  local name=$1
  shift
  local t0
  t0=$(date +%s)
  echo "ci: $name starts at $(date +%T)"
  "$@"
  local rc=$?
  printf '%-20s start %s  wall %5d s  exit %d\n' "$name" "$(date -d @"$t0" +%T)" $(( $(date +%s) - t0 )) $rc >> "$steps"
  echo "ci: $name ended with exit $rc after $(( $(date +%s) - t0 )) s"
  return $rc
}

# lane NAME COMMAND...: runs steps in the background with their own log; the pid is in $lane_pid
lane() {
  local name=$1
  shift
  ( "$@" > "$logs/ci_$name.log" 2>&1 ) &
  lane_pid=$!
}

# finish NAME PID: waits for a lane, shows the end of its log, and returns its exit
finish() {
  wait "$2"
  local rc=$?
  echo "ci: lane $1 (log $logs/ci_$1.log):"
  tail -n 15 "$logs/ci_$1.log"
  return $rc
}

# LANES
function_lane() {
  step function $make_cmd --no-print-directory function
}

scripts_lane() {
  local failed=0
  for target in prove fourstate eco-rounds-test signoff-all-test eco-frozen-test area-table-test; do
    step "$target" $make_cmd --no-print-directory "$target" || failed=1
  done
  return $failed
}

early_lane() {
  step early $make_cmd --no-print-directory early
}

# The flow takes 8 threads and the function checks 6 jobs, so that the three lanes stay within 15 cores.
failed=0
lane function function_lane
function_pid=$lane_pid
lane scripts scripts_lane
scripts_pid=$lane_pid

if step place $make_cmd --no-print-directory place; then
  lane early early_lane
  early_pid=$lane_pid
  step place-checks $make_cmd --no-print-directory check-floorplan check-place-targets || failed=1
  finish early $early_pid || failed=1
else
  failed=1
fi
finish scripts $scripts_pid || failed=1
finish function $function_pid || failed=1

echo "ci: steps"
cat "$steps"
echo "ci: wall time $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "ci: FAILED"
  exit 1
fi
echo "ci: every check passed"
