#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# function
step model-self-test python3 model/test_model.py
step four-state bash scripts/check_x.sh
step function signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-function

# slice through placement, then its constraints and floorplan
step slice-place make slice-place
step slice-floorplan-check make slice-check-floorplan
step slice-early make slice-early

# top constraints on its synthesised netlist
step top-synth make top-synth
step top-early make top-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
