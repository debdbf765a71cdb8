#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The flow of both levels runs in the background from the start, beside
# the function checks; its steps are judged once it has ended.
mkdir -p build
( make bank-final bank-views > build/ci-bank-flow.log 2>&1 && make final > build/ci-flow.log 2>&1 ) &
flow=$!

# FUNCTION
# The bench, its coverage and mutants at each level: the bank's mutants are
# planted in crs_bank and caught by the top's bench, where the bank stands.
# The bank's run goes side by side with the top's.
signoff run signoff/crs_bank.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-function-bank > build/ci-function-bank.log 2>&1 &
bank_function=$!
step function signoff run signoff/crs.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
bank_function_done() {
  wait "$bank_function"
  local status=$?
  grep -v 'note:' build/ci-function-bank.log
  return $status
}
step function-bank bank_function_done

# FUNCTION OF THE ECO REVISIONS
# Each revision's bench on its patched copies, at the bank and at the top.
step eco-copies make bank-eco-copy bank-eco-bench-copy eco-copy eco-bench-copy
step function-bank-eco signoff run signoff/crs_bank_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci-function-bank-eco
step function-eco signoff run signoff/crs_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci-function-eco

# UNIT BENCHES
step bank-unit env BANK_TEST_DIR=build/unit/bank sh tests/cases/bank/run.sh
step top-unit sh tests/cases/top/run.sh build/unit/top
step wheel-unit sh tests/cases/wheel/run.sh build/unit/wheel

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING, AT BOTH LEVELS
flow_done() {
  wait "$flow"
  local status=$?
  tail -5 build/ci-bank-flow.log
  [ -f build/ci-flow.log ] && tail -5 build/ci-flow.log
  return $status
}
step flow flow_done
step bank-flow-gate python3 scripts/ci_gate.py route build/crs_bank/final/metrics.txt signoff/pending
step flow-gate python3 scripts/ci_gate.py route build/crs/final/metrics.txt signoff/pending

# EQUIVALENCE OF EACH LEVEL'S LAST NETLIST
step bank-equivalence make bank-equivalence-layout
step equivalence make equivalence-layout

# ECO LAYOUTS
# Both late changes on the routed levels just built, and equivalence of each
# ECO netlist to its patched RTL.
step bank-eco make bank-eco bank-eco-views
step eco make eco-layout
step bank-eco-equivalence make bank-eco-equivalence
step eco-equivalence make eco-equivalence

# CONSTRAINTS AND TAPS ON EACH PLACED LAYOUT
step bank-early signoff run signoff/crs_bank.toml --early build/crs_bank/place/crs_bank.def --out build/signoff/ci-early-bank
step early signoff run signoff/crs.toml --early build/crs/place/crs.def --out build/signoff/ci-early

# FLOORPLAN AND SCAN TARGETS OF BOTH LEVELS
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
