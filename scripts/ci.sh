#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Continuous integration steps and their tally
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
RESULTS=build/orfs/results/asap7/rxb/base
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -25 "build/ci/$name.log"
  fi
}


# ======================================================================
# Function: lock, design, bench
# ======================================================================

LOG=build/ci/function.log
step function bash -c "signoff run signoff/rxb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8 | tee $LOG.raw; grep -q '^SIGNOFF PARTIAL' $LOG.raw"

# ======================================================================
# Flow through global placement, with its own checks
# ======================================================================

step place make place
step check_floorplan make check-floorplan
step check_floorplan_selftest make check-floorplan-selftest
step early bash -c "signoff run signoff/rxb.toml --early $RESULTS/3_place.odb --out build/signoff/ci_early | tee build/ci/early.raw; grep -q '^SIGNOFF PARTIAL' build/ci/early.raw"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
