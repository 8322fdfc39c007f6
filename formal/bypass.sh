#!/usr/bin/env bash
# ============================================================================
# bypass.sh : queue bypass condition, proved, refuted or reached
# ============================================================================

# Usage: bypass.sh proved|refuted|reached DIR DEPTH
set -euo pipefail

expect=$1
dir=$2
depth=$3
root=$(cd "$(dirname "$0")/.." && pwd)
name=bypass_$expect
mkdir -p "$dir/$name"
dir=$(cd "$dir" && pwd)
work=$dir/$name
log=$dir/$name.log
: > "$log"

say() {
  echo "formal: $name $* ($SECONDS s)" | tee -a "$log"
}

# Induction over the given depth, a search with segments dealt every
# cycle, or two searches through the reach states: the queue and return
# states in one trace, lane 0 going idle on slot 1 in the other
case $expect in
  proved)  mode=prove; engine="smtbmc yices"; runs="-G CHECK=0" ;;
  refuted) mode=bmc;   engine="abc bmc3";     runs="-G CHECK=1 -G DEAL_GAP=1" ;;
  reached) mode=bmc;   engine="abc bmc3";     runs="-G CHECK=2 -G REACH=4'b1101|-G CHECK=2 -G REACH=4'b0010" ;;
  *)       echo "bypass.sh: unknown expectation $expect" >&2; exit 2 ;;
esac

steps=""
IFS='|' read -ra parameter_sets <<< "$runs"
for number in "${!parameter_sets[@]}"; do
  run=run$number
  sed -e "s|@ROOT@|$root|g" -e "s|@DEPTH@|$depth|g" -e "s|@PARAMETERS@|${parameter_sets[$number]}|g" \
      -e "s|@MODE@|$mode|g" -e "s|@ENGINE@|$engine|g" \
      "$root/formal/rfd_decode_bypass.sby" > "$work/$run.sby"
  (cd "$work" && timeout 14400 sby -f "$run.sby") >> "$log" 2>&1 || true
  verdict=$(tail -1 "$work/$run/logfile.txt" 2>/dev/null \
    | grep -oE 'DONE \((PASS|FAIL|ERROR|TIMEOUT|UNKNOWN)' | cut -c7- || echo ERROR)
  step=$(grep -oE 'failed assertion .* step [0-9]+' "$work/$run/logfile.txt" | grep -oE '[0-9]+$' | head -1 || true)

  case "$expect:$verdict" in
    proved:PASS)
      if ! grep -q 'successful proof by k-induction' "$work/$run/logfile.txt"; then
        say "no induction result, see $work/$run"
        exit 1
      fi
      ;;
    refuted:FAIL|reached:FAIL)
      steps="$steps ${step:-unknown}"
      ;;
    *)
      say "unexpected $verdict, see $work/$run"
      exit 1
      ;;
  esac
done

case $expect in
  proved)  say "proved: base case and induction over $depth steps" ;;
  refuted) say "bypass condition reached as expected with segments dealt every cycle, at step$steps" ;;
  reached) set -- $steps; say "reach states found: queue and return by step $1, lane idle on slot 1 at step $2" ;;
esac
