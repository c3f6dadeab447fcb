#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION: lock, design.json, the bench on the RTL, line and branch coverage (90%), mutants
step signoff-function signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
# Hand-made faults in the lines of release 1.4's mends and of LOST_BANKS
step hand-mutants make mutants
# The page locks' asking lanes with 13 MSHR entries
step bench-mshr13 make bench-mshr13

# LAYOUT THROUGH GLOBAL PLACEMENT
step synthesis make synth
step placement make place place-report
step floorplan-check make check-floorplan
step equivalence make equiv
step signoff-early signoff run signoff/ptu.toml --early build/place/placed.def --out build/signoff/ci-early

# OWN SIMULATIONS ON THE PLACED AND SYNTHESIZED NETLISTS
step scan-shift make scan-shift
step reset-x make xcheck-reset
step rail-off-x make xcheck-rcoff

# OWN CHECKS ON BAD INPUTS
step floorplan-check-refuses make check-floorplan-negative
step slvt-check-refuses make check-slvt-negative
step own-checks-refuse make checks-negative
# Asked for sign-off's final netlist where there is none, the power-down check must fail, not take another
step rail-off-needs-final bash -c '! make -n xcheck-rcoff RAIL_OFF_STAGE=final SIGNOFF_DIR=build/signoff/none'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
