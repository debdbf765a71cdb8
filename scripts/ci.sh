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

# FUNCTION
step function signoff run signoff/crs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING
step flow make final
step flow-gate python3 scripts/ci_gate.py route build/crs/final/metrics.txt signoff/pending

# EQUIVALENCE OF THE LAST NETLIST
step equivalence make equivalence-layout

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
step early signoff run signoff/crs.toml --early build/crs/place/crs.def --out build/signoff/ci-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
