#!/usr/bin/env bash
# ============================================================================
# run.sh : model check the miss protocol with Rumur
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIMEOUT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$out"
passed=0
failed=0

# ----------------------------------------------------------------------------
# check NAME MODEL DEADLOCK EXPECT [FLAG]
#   EXPECT is "pass" or the name of the property that must fail. FLAG is a
#   constant of the model that is set false for this run.
# ----------------------------------------------------------------------------

check() {
  local name=$1 model=$here/$2 deadlock=$3 expect=$4 flag=${5:-}
  local source=$out/$name.m log=$out/$name.log
  local status=0 result states trace jobs=$threads

  cp "$model" "$source"
  if [[ -n $flag ]]; then
    if ! grep -Eq "^ *$flag *: *true;" "$source"; then
      echo "$name: FAIL (constant $flag not found)"
      failed=$((failed + 1))
      return
    fi
    sed -Ei "s/^( *$flag *: *)true;/\1false;/" "$source"
  fi

  # One thread makes the counterexample and its state count repeatable.
  if [[ $expect != pass ]]; then
    jobs=1
  fi

  if ! rumur --threads "$jobs" --deadlock-detection "$deadlock" \
         --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.cc.log" 2>&1; then
    echo "$name: FAIL (build, see $out/$name.rumur.log and $name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  timeout "$limit" "$out/$name" --colour off > "$log" 2>&1 || status=$?
  states=$(sed -nE 's/^\s*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\.$/\1 states, \2 rules, \3 s/p' "$log" | tail -n 1)

  if [[ $status -eq 124 ]]; then
    result="FAIL (time-out after $limit s)"
  elif [[ -z $states ]]; then
    result="FAIL (no state count in $log)"
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$log"; then
      result="pass"
    else
      # Under set -e a trace search that finds nothing would end the script
      # here, with no FAIL line and no count.
      trace=$(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^\s*//') || trace="no error trace"
      result="FAIL ($trace, see $log)"
    fi
  else
    if [[ $status -ne 0 ]] && grep -A 2 'error trace for' "$log" | grep -qF "\"$expect\""; then
      result="pass (fails on \"$expect\" as expected)"
    else
      result="FAIL (\"$expect\" did not fail, see $log)"
    fi
  fi

  echo "$name: ${states:-no state count}: $result"
  if [[ $result == pass* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

check miss_messages       miss_messages.m stuck pass
check stale_before_credit miss_messages.m stuck "buffer within reservations" DROP_BEFORE_CREDIT
check l1_credit_contract  miss_messages.m stuck "buffer within reservations" CREDIT_CONTRACT
check tag_pipeline        tag_pipeline.m  off   pass

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
