#!/bin/bash
# Guarded timing ECO on the routed layout, called by tools/pnr_route.mk.
#
# The start layout is extracted (OpenROAD, flow/extract.tcl, maximum and
# minimum RC side by side) and judged (laypnr, flow/eco_judge.tcl). Each round
# (laypnr, flow/eco.tcl) starts from the best layout so far; its result is
# extracted and judged in turn, and scripts/eco_select.tcl keeps it only if no
# figure is worse than the best's. The rounds take their kinds (ECO_KIND of
# flow/eco.tcl) from ECO_KINDS in turn, so that a round after a reverted one
# differs from it; the rounds end when the kinds run out or the best layout
# meets every figure. A design round runs a design step and then a sizing
# step on its extraction, and only its end is judged. The best layout is
# copied to ECO_OUT.
#
# Environment: ECO_DIR (results folder), ECO_START (layout to start from),
# ECO_KINDS (the kinds of the rounds, in order), ECO_OUT (name of the result),
# ECO_THREADS,
# ECO_PREFIX (names of the rounds, default ECO_OUT_), ECO_FORCE=1 (run the
# rounds even when the start meets every figure), ECO_AFTER_REPAIR (passed to
# flow/eco.tcl, for the bad case only).
set -u
cd "$(dirname "$0")/.."

dir=${ECO_DIR:?}
start=${ECO_START:?}
read -r -a kinds <<< "${ECO_KINDS:?}"
rounds=${#kinds[@]}
out=${ECO_OUT:?}
threads=${ECO_THREADS:-8}
prefix=${ECO_PREFIX:-${out}_}
logs=$dir/logs
summary=$logs/${out}_rounds.log
mkdir -p "$logs"
: > "$summary"

say() {
  echo "$*" | tee -a "$summary"
}

die() {
  say "eco failed: $*"
  rm -f "$dir/$out.odb" "$dir/$out.def"
  exit 1
}

extract() {
  local db=$1 began pids="" failed=0 rc
  began=$(date +%s)
  for rc in max min; do
    EXTRACT_DEF=$dir/$db.def EXTRACT_RC=$rc EXTRACT_SPEF=$dir/$db.$rc.spef \
      openroad -no_init -threads 1 -exit flow/extract.tcl > "$logs/${db}_extract_$rc.log" 2>&1 &
    pids="$pids $!"
  done
  # The strict antenna check (OpenROAD) of the same DEF, which the judge
  # counts and the next round mends.
  rm -f "$dir/$db.antennas" "$dir/$db.antennas.count"
  ANTENNA_DEF=$dir/$db.def ANTENNA_OUT=$dir/$db.antennas \
    openroad -no_init -threads 2 -exit flow/antenna_check.tcl > "$logs/${db}_antennas.log" 2>&1 &
  pids="$pids $!"
  for pid in $pids; do
    wait "$pid" || failed=1
  done
  if [ $failed -ne 0 ]; then
    tail -n 5 "$logs/${db}_extract_"*.log "$logs/${db}_antennas.log"
    die "extraction of $db"
  fi
  [ -s "$dir/$db.antennas.count" ] || die "the strict antenna check of $db wrote no count"
  say "eco extract $db: $(( $(date +%s) - began )) s, $(grep -h '^strict antenna check' "$logs/${db}_antennas.log")"
}

judge() {
  local db=$1 began
  began=$(date +%s)
  rm -f "$dir/$db.judge"
  if ! RESULTS_DIR=$dir JUDGE_DB=$db NUM_CORES=$threads \
      laypnr -no_init -threads "$threads" -exit flow/eco_judge.tcl > "$logs/${db}_judge.log" 2>&1; then
    tail -n 20 "$logs/${db}_judge.log"
    die "judge of $db"
  fi
  [ -s "$dir/$db.judge" ] || die "judge of $db wrote no $db.judge"
  grep -h "^eco judge" "$logs/${db}_judge.log" | tee -a "$summary"
  say "eco judge $db: $(( $(date +%s) - began )) s"
}

select_met() {
  tclsh scripts/eco_select.tcl met "$dir/$1.judge" | tee -a "$summary"
  return "${PIPESTATUS[0]}"
}

[ -f "$dir/$start.odb" ] && [ -f "$dir/$start.def" ] || die "no $start.odb and $start.def in $dir"
best=$start
extract "$best"
judge "$best"
kept=0
reverted=0
round=0
while [ "$round" -lt "$rounds" ]; do
  select_met "$best"
  status=$?
  if [ $status -eq 0 ] && [ "${ECO_FORCE:-0}" != 1 ]; then
    say "eco: $best meets every figure, no further round"
    break
  fi
  [ $status -eq 0 ] || [ $status -eq 4 ] || die "eco_select met $best (exit $status)"
  kind=${kinds[$round]}
  round=$((round + 1))
  name=$prefix$round
  began=$(date +%s)
  # A design round is two steps, judged once at its end: the design repair,
  # then, on that step's own extraction, a sizing repair of the setup that the
  # new buffers' routes lost.
  if [ "$kind" = design ]; then
    steps="design:${name}_design sizing:$name"
  else
    steps="$kind:$name"
  fi
  from=$best
  rerouted=0
  for step in $steps; do
    step_kind=${step%%:*}
    step_name=${step#*:}
    if ! RESULTS_DIR=$dir NUM_CORES=$threads ECO_FROM=$from ECO_TO=$step_name ECO_KIND=$step_kind \
        ECO_AFTER_REPAIR=${ECO_AFTER_REPAIR:-} \
        laypnr -no_init -threads "$threads" -exit flow/eco.tcl > "$logs/$step_name.log" 2>&1; then
      tail -n 20 "$logs/$step_name.log"
      die "round $round ($step_name)"
    fi
    count=$(sed -n 's/^eco: \([0-9]*\) nets to route again$/\1/p' "$logs/$step_name.log")
    [ -n "$count" ] || die "round $round: no count of rerouted nets in $logs/$step_name.log"
    rerouted=$((rerouted + count))
    say "eco round $round: $step_kind step, $step_name from $from, $count nets routed again"
    grep -h "^eco: \|^timing \|^detailed route violations\|^antenna\|^wiring faults\|^long nets\|^slew sizing" "$logs/$step_name.log" | tee -a "$summary"
    extract "$step_name"
    from=$step_name
  done
  say "eco round $round: $kind, $name from $best, $rerouted nets routed again, $(( $(date +%s) - began )) s"
  judge "$name"
  tclsh scripts/eco_select.tcl compare "$dir/$best.judge" "$dir/$name.judge" | tee -a "$summary"
  status=${PIPESTATUS[0]}
  if [ $status -eq 0 ]; then
    say "eco round $round kept: $name is the best layout"
    best=$name
    kept=$((kept + 1))
  elif [ $status -eq 3 ]; then
    reverted=$((reverted + 1))
    say "eco round $round reverted: $best stays the best layout"
  else
    die "eco_select compare $best $name (exit $status)"
  fi
done

cp "$dir/$best.odb" "$dir/$out.odb.part" && cp "$dir/$best.def" "$dir/$out.def.part" || die "copy of $best"
mv "$dir/$out.def.part" "$dir/$out.def"
mv "$dir/$out.odb.part" "$dir/$out.odb"
echo "$best" > "$dir/$out.best"
say "eco: $round rounds, $kept kept, $reverted reverted, result $best"
