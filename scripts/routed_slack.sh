#!/bin/bash
# Holds the routed design's slack to zero: every "timing ..." line of the given
# logs must show non-negative WNS, unless signoff/pending lists routed_slack.
# A log without any timing line fails.
set -u
pending=${PENDING:-signoff/pending}
status=0
lines=0
for log in "$@"; do
  if [ ! -r "$log" ]; then
    echo "FAIL $log: not readable"
    status=1
    continue
  fi
  found=0
  while IFS= read -r line; do
    found=1
    lines=$((lines + 1))
    for figure in $(grep -o 'WNS -\?[0-9.]*' <<< "$line" | awk '{print $2}'); do
      if awk -v value="$figure" 'BEGIN { exit !(value < 0) }'; then
        echo "negative: $line"
        status=2
      fi
    done
  done < <(grep '^timing ' "$log")
  if [ $found -eq 0 ]; then
    echo "FAIL $log: no timing line"
    status=1
  fi
done
if [ $status -eq 2 ]; then
  if grep -q '^routed_slack ' "$pending" 2>/dev/null; then
    echo "OPEN routed_slack: negative slack, listed in $pending"
    exit 0
  fi
  echo "FAIL routed_slack: negative slack not listed in $pending"
  exit 1
fi
[ $status -eq 0 ] && echo "PASS routed_slack: $lines timing lines, none negative"
exit $status
