#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Three chains of steps run side by side: the flow and what needs its
# layouts, the top's function checks (the longest, with its mutants), and
# the bank's function checks followed by the ECO benches and the unit
# benches. Each step writes its output to build/ci/NAME.log and its verdict
# and time to build/ci/NAME.status. Once all chains have ended, every step
# is judged in a fixed order; a step without a status did not run, and
# fails.
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log

run() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  fi
  echo "$verdict $((SECONDS - start))" > "build/ci/$name.status"
  [ "$verdict" = PASS ]
}

# run_after NAME GATE COMMAND...: runs the step only if the step GATE passed
run_after() {
  local name=$1
  local gate=$2
  shift 2
  if [ "$(cut -d' ' -f1 "build/ci/$gate.status" 2>/dev/null)" != PASS ]; then
    echo "not run: $gate did not pass" > "build/ci/$name.log"
    echo "FAIL 0" > "build/ci/$name.status"
    return 1
  fi
  run "$name" "$@"
}

# The ECO revisions' copies of the patched RTL and benches come first, since
# both the flow's chain and the function chain read them.
run eco-copies make bank-eco-copy bank-eco-bench-copy eco-copy eco-bench-copy

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING, AT BOTH LEVELS
# Then the gates on the routed metrics, equivalence of each level's last
# netlist, both late changes on the routed levels with equivalence of each
# ECO netlist to its patched RTL, the constraints and taps on each placed
# layout, and the floorplan and scan targets of both levels.
flow_chain() {
  run flow sh -c 'make bank-final bank-views && make final'
  run_after bank-flow-gate flow python3 scripts/ci_gate.py route build/crs_bank/final/metrics.txt signoff/pending
  run_after flow-gate flow python3 scripts/ci_gate.py route build/crs/final/metrics.txt signoff/pending
  run_after bank-equivalence flow make bank-equivalence-layout
  run_after equivalence flow make equivalence-layout
  run_after bank-eco flow make bank-eco bank-eco-views
  run_after eco bank-eco make eco-layout
  run_after bank-eco-equivalence bank-eco make bank-eco-equivalence
  run_after eco-equivalence eco make eco-equivalence
  run_after bank-early flow signoff run signoff/crs_bank.toml --early build/crs_bank/place/crs_bank.def \
    --out build/signoff/ci-early-bank &
  run_after early flow signoff run signoff/crs.toml --early build/crs/place/crs.def --out build/signoff/ci-early &
  wait
  run_after floorplan flow make check-floorplan
}

# FUNCTION
# The bench, its coverage and mutants at each level: the bank's mutants are
# planted in crs_bank and caught by the top's bench, where the bank stands.
function_chain() {
  run function signoff run signoff/crs.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function
}

# The bank's function, then each ECO revision's bench on its patched
# copies, at the bank and at the top, then the unit benches, and the cancel
# cascade bench on the ECO revision's RTL.
bank_chain() {
  run function-bank signoff run signoff/crs_bank.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function-bank
  run_after function-bank-eco eco-copies signoff run signoff/crs_bank_eco.toml --only lock,design,bench -j 4 \
    --out build/signoff/ci-function-bank-eco
  run_after function-eco eco-copies signoff run signoff/crs_eco.toml --only lock,design,bench -j 4 \
    --out build/signoff/ci-function-eco
  run bank-unit env BANK_TEST_DIR=build/unit/bank sh tests/cases/bank/run.sh
  run top-unit sh tests/cases/top/run.sh build/unit/top
  run_after top-unit-eco eco-copies env TESTS=tb_cancel_cascade \
    sh tests/cases/top/run.sh build/unit/top-eco build/eco/crs_eco/rtl
  run wheel-unit sh tests/cases/wheel/run.sh build/unit/wheel
}

flow_chain &
function_chain &
bank_chain &
wait

passed=0
failed=0
for name in eco-copies function function-bank function-bank-eco function-eco \
    bank-unit top-unit top-unit-eco wheel-unit flow bank-flow-gate flow-gate \
    bank-equivalence equivalence bank-eco eco bank-eco-equivalence eco-equivalence \
    bank-early early floorplan; do
  echo "=== $name"
  if [ -f "build/ci/$name.log" ]; then
    grep -v 'note:' "build/ci/$name.log" | tail -40
  fi
  read -r verdict seconds < "build/ci/$name.status" 2>/dev/null || { verdict=FAIL; seconds=0; echo "(did not run)"; }
  echo "=== $name: $verdict ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
