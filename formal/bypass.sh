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
# cycle, or a search for one trace through the reach states
case $expect in
  proved)  mode=prove; engine="smtbmc yices"; parameters="-G CHECK=0" ;;
  refuted) mode=bmc;   engine="abc bmc3";     parameters="-G CHECK=1 -G DEAL_GAP=1" ;;
  reached) mode=bmc;   engine="abc bmc3";     parameters="-G CHECK=2" ;;
  *)       echo "bypass.sh: unknown expectation $expect" >&2; exit 2 ;;
esac

sed -e "s|@ROOT@|$root|g" -e "s|@DEPTH@|$depth|g" -e "s|@PARAMETERS@|$parameters|g" \
    -e "s|@MODE@|$mode|g" -e "s|@ENGINE@|$engine|g" \
    "$root/formal/rfd_decode_bypass.sby" > "$work/run.sby"
(cd "$work" && timeout 14400 sby -f run.sby) >> "$log" 2>&1 || true
verdict=$(tail -1 "$work/run/logfile.txt" 2>/dev/null \
  | grep -oE 'DONE \((PASS|FAIL|ERROR|TIMEOUT|UNKNOWN)' | cut -c7- || echo ERROR)

case "$expect:$verdict" in
  proved:PASS)
    if grep -q 'successful proof by k-induction' "$work/run/logfile.txt"; then
      say "proved: base case and induction over $depth steps"
      exit 0
    fi
    ;;
  refuted:FAIL)
    step=$(grep -oE 'failed assertion .* step [0-9]+' "$work/run/logfile.txt" | grep -oE '[0-9]+$' | head -1)
    say "bypass condition reached as expected with segments dealt every cycle, at step ${step:-unknown}"
    exit 0
    ;;
  reached:FAIL)
    step=$(grep -oE 'failed assertion .* step [0-9]+' "$work/run/logfile.txt" | grep -oE '[0-9]+$' | head -1)
    say "all four states reached in one trace by step ${step:-unknown}"
    exit 0
    ;;
esac

say "unexpected $verdict, see $work/run"
exit 1
