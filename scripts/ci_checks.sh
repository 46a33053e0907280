#!/bin/bash
# Runs the landing checks in two lanes (function, layout) and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log

# A step passes on exit 0. A listed step that fails is open, not failed, when
# signoff/pending holds its key.
step() {
  local name=$1
  shift
  run_step "$name" "" "$@"
}

listed_step() {
  local name=$1
  local key=$2
  shift 2
  run_step "$name" "$key" "$@"
}

run_step() {
  local name=$1
  local key=$2
  shift 2
  echo "START $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "PASS  $name"
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    echo open > "build/ci/$name.status"
    echo "OPEN  $name (listed as $key in signoff/pending)"
    grep -E "^(FAIL|PASS)" "build/ci/$name.log" | head -n 12
  else
    echo fail > "build/ci/$name.status"
    echo "FAIL  $name (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# FUNCTION LANE
function_lane() {
  step signoff_bench make signoff-bench
  step script_checks bash scripts/script_checks.sh
}

# LAYOUT LANE
# Each stage needs the one before, so a failed stage ends the lane.
layout_lane() {
  step synth make synth || true
  [ "$(cat build/ci/synth.status)" = pass ] || return
  step reset_x make reset-x
  step place make scan
  [ "$(cat build/ci/place.status)" = pass ] || return
  listed_step floorplan_check start_utilization make check-floorplan
  step floorplan_check_bad make check-floorplan-bad
  step signoff_early make signoff-early
  step gated_share make gated-share
  step cts make cts
  [ "$(cat build/ci/cts.status)" = pass ] || return
  step own_checks_bad make own-checks-bad
  step route make route
  [ "$(cat build/ci/route.status)" = pass ] || return
  step balance make balance
  [ "$(cat build/ci/balance.status)" = pass ] || return
  step balance_bad make balance-bad
  step eco make eco
  [ "$(cat build/ci/eco.status)" = pass ] || return
  step eco_bad make eco-bad
  step final make final
  [ "$(cat build/ci/final.status)" = pass ] || return
  listed_step clock_report clock_targets make clock-report CLOCK_DEF=build/pnr/cordelia_tcc.def \
    CLOCK_SPEF_PATTERN=build/pnr/cordelia_tcc.%.spef
  step routed_slack_bad bash -c '! PENDING=/dev/null scripts/routed_slack.sh tests/cases/routed_slack_negative.log'
  step routed_slack scripts/routed_slack.sh build/pnr/logs/6_final.log build/pnr/logs/6_final_timing_ss_100C_1v60.log \
    build/pnr/logs/6_final_timing_tt_025C_1v80.log build/pnr/logs/6_final_timing_ff_n40C_1v95.log
  listed_step scan_shift scan_shift make scan-shift
  step equivalence make equivalence EQ_NETLIST=build/synth/cordelia_tcc.v EQ_BUDGET_S=900
  step equivalence_layout make equivalence-layout
  step equivalence_layout_bad make equivalence-layout-bad
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
wait $function_pid
wait $layout_pid

expected="signoff_bench script_checks synth reset_x place floorplan_check floorplan_check_bad own_checks_bad signoff_early gated_share cts clock_report route balance balance_bad eco eco_bad final routed_slack_bad routed_slack scan_shift equivalence equivalence_layout equivalence_layout_bad"
passed=0
open=0
failed=0
for name in $expected; do
  case "$(cat build/ci/$name.status 2>/dev/null)" in
    pass) passed=$((passed + 1)) ;;
    open) open=$((open + 1)) ;;
    *) echo "not passed: $name"; failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $open open and listed, $failed failed"
[ $failed -eq 0 ]
