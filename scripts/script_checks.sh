#!/bin/bash
# Checks of the flow's own scripts on their test inputs, each seen to pass on
# a good input and to fail on a bad one.
set -u
cd "$(dirname "$0")/.."
failed=0
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "PASS  $name (exit $got)"
  else
    echo "FAIL  $name: exit $got, expected $want"
    sed 's/^/      /' "$out/$name.log" | tail -n 10
    failed=$((failed + 1))
  fi
}

expect_line() {
  local name=$1 line=$2
  if grep -qxF "$line" "$out/$name.log"; then
    echo "PASS  $name prints: $line"
  else
    echo "FAIL  $name does not print: $line"
    failed=$((failed + 1))
  fi
}

# ECO GUARD
cases=tests/cases
expect eco_keep 0 tclsh scripts/eco_select.tcl compare $cases/eco_round_kept.judge $cases/eco_round_better.judge
expect eco_revert_setup 3 tclsh scripts/eco_select.tcl compare $cases/eco_round_kept.judge $cases/eco_round_worse.judge
expect_line eco_revert_setup "eco select: revert eco_round_worse, worse than eco_round_kept in setup_wns_func_ss -0.047 to -1.154 ns, setup_tns_func_ss -0.047 to -1.154 ns"
expect eco_revert_cap 3 tclsh scripts/eco_select.tcl compare $cases/eco_round_kept.judge $cases/eco_round_new_cap.judge
expect eco_unreadable 1 tclsh scripts/eco_select.tcl compare $cases/eco_round_kept.judge $cases/eco_round_unreadable.judge
expect eco_missing 1 tclsh scripts/eco_select.tcl compare $cases/eco_round_kept.judge $cases/eco_round_missing.judge
expect eco_met_left 4 tclsh scripts/eco_select.tcl met $cases/eco_round_better.judge

# OVERFLOW BY CLASS
expect overflow_classes 0 python3 scripts/overflow_classes.py --def $cases/overflow_classes.def \
  --report $cases/overflow_classes.rpt --stage case
expect_line overflow_classes "overflow case clock: 1 nets cross 1 of the edges, which are over by 3 tracks; share 1 tracks"
expect overflow_classes_bad 1 python3 scripts/overflow_classes.py --def $cases/overflow_classes.def \
  --report $cases/overflow_classes_bad.rpt --stage case

# REPEATER PLAN
# The committed plan is what its generator writes from the kit's Liberty.
expect repeater_plan 0 python3 scripts/repeater_plan.py --out "$out/repeater_plan.tcl"
if cmp -s "$out/repeater_plan.tcl" flow/repeater_plan.tcl; then
  echo "PASS  flow/repeater_plan.tcl is what scripts/repeater_plan.py writes"
else
  echo "FAIL  flow/repeater_plan.tcl differs from what scripts/repeater_plan.py writes"
  failed=$((failed + 1))
fi
expect repeater_plan_bad 1 python3 scripts/repeater_plan.py --liberty $cases/repeater_missing_table.lib \
  --out "$out/repeater_plan_bad.tcl"

# TRUNK BUDGET
expect trunk_budget 0 python3 scripts/trunk_budget.py
expect trunk_budget_bad 1 python3 scripts/trunk_budget.py --liberty $cases/repeater_missing_table.lib
expect trunk_budget_parity 2 python3 scripts/trunk_budget.py --plan 'inverting branch, drivers of 14' \
  --stage 'fe driver=clkbuf_16'
expect_line trunk_budget_parity "ODD PARITY: inverting branch, drivers of 14: fe tap"

# SPUR STEPS
expect spur_steps 0 python3 scripts/spur_steps.py $cases/spur_table.txt --below 0.17
expect_line spur_steps "  +clkinv_4      10.9    0.611    0.466   +0.020"
expect spur_steps_no_rows 1 python3 scripts/spur_steps.py $cases/spur_table_no_rows.txt

echo "script checks: $failed failed"
[ "$failed" -eq 0 ]
