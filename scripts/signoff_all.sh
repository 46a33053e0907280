#!/bin/bash
set -u
cd "$(dirname "$0")/.."
config=${CONFIG:-signoff/cordelia_tcc.toml}
build=${BUILD:-build}
top=${TOP:-cordelia_tcc}
logs=$build/signoff/parts
mkdir -p "$logs"
rm -f "$logs"/*.log

verdicts=()
failed=0

record() {
  local status=$1
  local line=$2
  verdicts+=("$line")
  [ "$status" = pass ] || failed=$((failed + 1))
}

# A part that fails stays a failure when signoff/pending holds its key. The
# note only says that the miss is known.
make_part() {
  local name=$1
  local key=$2
  shift 2
  echo "START $name"
  make --no-print-directory BUILD="$build" "$@" 2>&1 | tee "$logs/$name.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    record pass "PASS  $name"
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    record fail "FAIL  $name (exit $status, listed as $key in signoff/pending; $logs/$name.log)"
  else
    record fail "FAIL  $name (exit $status; $logs/$name.log)"
  fi
}

# SIGN-OFF
# Only SIGNOFF PASS and SIGNOFF OPEN with exit 0 pass. A full run never ends
# PARTIAL, and a last line that is no verdict at all is a failure.
# SIGNOFF_ARGS passes the release bars or the record (--release --record).
echo "START signoff"
signoff run "$config" ${SIGNOFF_ARGS:-} --out "$build/signoff/full" 2>&1 | tee "$logs/signoff.log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$logs/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"* | "SIGNOFF OPEN"*)
    if [ "$status" -eq 0 ]; then
      record pass "$verdict"
    else
      record fail "$verdict (exit $status)"
    fi ;;
  "SIGNOFF "*)
    record fail "$verdict" ;;
  *)
    record fail "FAIL  signoff (exit $status, no verdict line; $logs/signoff.log)" ;;
esac

# OWN CHECKS ON THE FINAL LAYOUT
make_part clock_report clock_targets clock-report CLOCK_DEF="$build/pnr/$top.def" \
  CLOCK_SPEF_PATTERN="$build/pnr/$top.%.spef"
make_part gated_share "" gated-share GATED_INPUT="$build/pnr/$top.def"
make_part scan_shift scan_shift scan-shift SCAN_NETLIST="$build/pnr/$top.v"
make_part reset_x "" reset-x RESET_X_NETLIST="$build/synth/$top.v"
make_part reset_report "" reset-report RESET_DEF="$build/pnr/$top.def" \
  RESET_SPEF_PATTERN="$build/pnr/$top.%.spef"

# HAND-OFF
# Its parts run on past a failed one, so that a trunk report over its spread
# limit still leaves the views and the pin tables.
if make --no-print-directory -n handoff > "$logs/handoff.log" 2>&1; then
  make_part handoff "" --keep-going handoff
else
  record fail "FAIL  handoff (make -n handoff: $(tail -n 1 "$logs/handoff.log"))"
fi

# SUMMARY
echo
echo "SIGN-OFF SUMMARY"
printf '%s\n' "${verdicts[@]}"
echo "make signoff: $((${#verdicts[@]} - failed)) of ${#verdicts[@]} parts passed, $failed failed"
[ "$failed" -eq 0 ]
