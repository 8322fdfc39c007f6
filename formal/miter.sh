#!/usr/bin/env bash
# ============================================================================
# miter.sh : one partition mutant, proved by induction or refuted
# ============================================================================

# Usage: miter.sh NAME proved|refuted DIR DEPTH [PARAMETER...]
# DEPTH is the base case of a proof, or the length of a refuting search.
set -euo pipefail

name=$1
expect=$2
dir=$3
depth=$4
shift 4
parameters="$*"
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
work=$dir/$name
log=$dir/$name.log
: > "$log"

say() {
  echo "formal: $name $* ($SECONDS s)" | tee -a "$log"
}

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
patch -s -d "$work" -p1 < "$root/formal/mutants/$name.patch"
module=$(grep '^+++ ' "$root/formal/mutants/$name.patch" | sed 's|^+++ b/rtl/||' | grep -v '^rfd_decode.sv$')

# Arguments: run name, depth, read data, start commands, extra parameters
configure() {
  sed -e "s|@ROOT@|$root|g" -e "s|@MUTANT@|$work|g" -e "s|@MODULE@|$module|g" \
      -e "s|@PARAMETERS@|$parameters $5|g" -e "s|@DEPTH@|$2|g" \
      -e "s|@READ@|$3|g" -e "s|@START@|$4|" \
      "$root/formal/rfd_decode_miter.sby" > "$work/$1.sby"
}

# The verdict stands on the last line of sby's log
run_sby() {
  (cd "$work" && timeout 7200 sby -f "$1.sby") >> "$log" 2>&1 || true
  tail -1 "$work/$1/logfile.txt" 2>/dev/null \
    | grep -oE 'DONE \((PASS|FAIL|ERROR|TIMEOUT|UNKNOWN)' | cut -c7- || echo ERROR
}

# Induction step on a model that sby has written
induction() {
  timeout 7200 yosys-abc -c "read_aiger $1; fold; strash; ind -F 2 -v" > "$work/induction.log" 2>&1 || true
  cat "$work/induction.log" >> "$log"
}

# ----------------------------------------------------------------------------
# Caught mutant: search from the zero start for its difference
# ----------------------------------------------------------------------------

# Segment and read data are held at 0, which keeps the datapath constant and
# lets the search reach a chained segment. The differences sought are in
# control state, so the data do not matter to them.
if [ "$expect" = "refuted" ]; then
  start='setundef -zero -init\nsetattr -set init 1'"'"'1 w:u_gold.reset w:u_gold.*.reset w:u_mutant.reset w:u_mutant.*.reset'
  configure refute "$depth" -zero "$start" "-G FREE_DATA=0"
  verdict=$(run_sby refute)
  if [ "$verdict" != "FAIL" ]; then
    say "not refuted within $depth steps ($verdict), the check has lost its teeth"
    exit 1
  fi
  step=$(grep -oE 'failed assertion .* step [0-9]+' "$work/refute/logfile.txt" | grep -oE '[0-9]+$' | head -1)

  # The proof's own setup must not close on it either
  configure base 3 -anyseq "" ""
  verdict=$(run_sby base)
  case $verdict in
    FAIL)
      say "refuted as expected: difference at step ${step:-unknown}, base case fails too"
      exit 0
      ;;
    PASS)
      induction "$work/base/model/design_aiger.aig"
      if grep -q 'Networks are equivalent' "$work/induction.log"; then
        say "difference at step ${step:-unknown}, but the induction closed on it"
        exit 1
      fi
      say "refuted as expected: difference at step ${step:-unknown}, induction does not close"
      exit 0
      ;;
  esac
  say "difference at step ${step:-unknown}, but base case $verdict, see $work/base"
  exit 1
fi

# ----------------------------------------------------------------------------
# Survivor: base case from any common start in reset, then induction
# ----------------------------------------------------------------------------

configure base "$depth" -anyseq "" ""
verdict=$(run_sby base)
if [ "$verdict" != "PASS" ]; then
  say "base case $verdict, see $work/base"
  exit 1
fi

induction "$work/base/model/design_aiger.aig"
if grep -q 'Networks are equivalent' "$work/induction.log"; then
  say "proved: base case $depth steps, induction over 2 steps"
  exit 0
fi

say "not proved: induction did not close, see $work/induction.log"
exit 1
