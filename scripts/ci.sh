#!/usr/bin/env bash
# the checks of every landing, in order; each step is run even after a failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

# function: lock, design, bench, coverage and mutants of the base revision, its restart run with the run's bad
# input, and the benches of the final revision, its two metal changes and the compact derivative
step bench signoff_verdict build/ci/bench.log signoff/ifc.toml -j 8 --only lock,design,bench,coverage,mutants
step restart make restart-rtl restart-bad
step final-bench make final-bench
step m1-bench make m1-bench
step m2-bench make m2-bench
step compact-bench make compact-bench

# synthesis and layout through placement, with the flow's own checks
step place make ci-place
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step spares make spares SIGNOFF_DEF=build/ifc/place/ifc_placed.def
step spares-bad make spares-bad SIGNOFF_DEF=build/ifc/place/ifc_placed.def

# constraints and taps on the placed design, in both modes
step early signoff_verdict build/ci/early.log signoff/ifc.toml --early build/ifc/place/ifc_placed.def

# the placed netlist against the RTL
step equivalence make equiv

# the compact derivative through placement, with the flow's own checks
step compact-place make compact-ci

# the speed grade's twelve bench runs at its clock, and its synthesis and placement with the flow's own checks
step fast-bench make fast-bench
step fast-place make fast-ci

# the release's judgment of the runs against the pending list, on a failure whose row is left out
step verdicts-bad make verdicts-bad

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed:$failures"; exit 1; }
