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

# RELEASE 1.1: the patches apply to a copy of the sources, and its bench passes on the patched RTL
step eco1-patch make eco1-sources
step eco1-signoff-function signoff run signoff/ptu_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1

# RELEASE 1.2: its configuration and the locked limits, since its layout is built outside CI
step eco2-signoff-lock signoff run signoff/ptu_eco2.toml --only lock --out build/signoff/ci-eco2

# RELEASE 1.3: its patched copy, its bench on the patched RTL and the hand-made mutants of its new lines
step eco3-patch make eco3-sources
step eco3-signoff-function signoff run signoff/ptu_eco3.toml --only lock,design,bench --out build/signoff/ci-eco3
step eco3-mutants make eco3-mutants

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
step spare-chain-check-refuses make -f eco/eco2_signoff.mk chain-check-spares-negative

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
