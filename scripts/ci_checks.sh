#!/bin/bash
# Runs the landing checks in two lanes (function, layout) and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log

step() {
  local name=$1
  shift
  echo "START $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "PASS  $name"
  else
    echo fail > "build/ci/$name.status"
    echo "FAIL  $name (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# FUNCTION LANE
function_lane() {
  step signoff_bench make signoff-bench
}

# LAYOUT LANE
layout_lane() {
  step synth make synth
  step place make place
  step floorplan_check make check-floorplan
  step floorplan_check_bad make check-floorplan-bad
  step signoff_early make signoff-early
  step equivalence make equivalence
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
wait $function_pid
wait $layout_pid

passed=0
failed=0
for expected in signoff_bench synth place floorplan_check floorplan_check_bad signoff_early equivalence; do
  if [ "$(cat build/ci/$expected.status 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    echo "not passed: $expected"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
