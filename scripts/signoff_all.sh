#!/bin/bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_run
jobs=${SIGNOFF_JOBS:-8}
slice_results=build/flow_slice/results/asap7/tfu_slice/eco
slice_views=build/flow_slice/views
top_results=build/flow_top/results/asap7/tfu_top/eco

passed=0
failed=0

mkdir -p $logs
rm -f $logs/*.log $logs/summary.txt $logs/started.txt

# A step's output goes to its own log. On a failure the last line of that
# log is printed as the reason.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local result=PASS
  local reason=
  echo "$name" >> $logs/started.txt
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ]; then
    result=FAIL
    failed=$((failed + 1))
    reason="  ($(tail -n 1 "$log" | cut -c1-100))"
  else
    passed=$((passed + 1))
  fi
  printf '%-4s  %-18s %4d min  %s%s\n' $result "$name" $(((SECONDS - start) / 60)) "$log" "$reason" \
    | tee -a $logs/summary.txt
}

# A build that exits 0 but leaves no result has failed.
results() {
  local path
  for path in "$@"; do
    if [ ! -s "$path" ]; then
      echo "missing result $path"
      return 1
    fi
  done
}

build_slice() {
  make slice-final slice-abstract || return 1
  results $slice_results/6_final.{gds,odb} $slice_views/tfu_slice.lef \
    $slice_views/tfu_slice_{slow,fast,typical}.lib
}

# The top is judged after its repair stage, which builds the routed top
# first.
build_top() {
  make top-eco || return 1
  results $top_results/6_final.{gds,odb}
}

# Only SIGNOFF PASS counts. OPEN and PARTIAL exit 0 as well.
signoff_level() {
  signoff run signoff/$1.toml -j "$jobs" --record
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  # The verdict line is 'SIGNOFF PASS', or 'SIGNOFF PASS LEVEL: ...' with
  # the count of checks.
  case "$verdict" in
    "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
    *)
      echo "verdict: ${verdict:-none} (exit $status)"
      return 1
      ;;
  esac
}

# ============================================================================
# Layouts
# ============================================================================

# The top reads the slice's views when make parses its keys, so it is built
# by a make of its own once the slice's views are written.
step slice-build  build_slice

# The slice's sign-off and scan shift need only the slice, so they run
# beside the top's build, on half the jobs. The top's levels check reads the
# slice's report under build/signoff, so the top's sign-off waits for them.
slice_jobs=$(( jobs > 1 ? jobs / 2 : 1 ))
(
  jobs=$slice_jobs
  step signoff-slice    signoff_level tfu_slice
  step scan-shift-slice make scan-shift LEVEL=tfu_slice
) &
slice_checks=$!
step top-build    build_top
wait $slice_checks

# ============================================================================
# Sign-off
# ============================================================================

step signoff-top   signoff_level tfu_top

# ============================================================================
# Own checks
# ============================================================================

# The own checks read only the layouts and the sign-off runs, so they run
# side by side.
step scan-shift-top   make scan-shift LEVEL=tfu_top &
step check-x          make check-x &
step flat-timing      make flat-timing &
step check-targets    make check-targets &
wait

# Steps in the background count in their own shell, so the totals are read
# from the summary. A step whose shell was killed left no line there and
# counts as failed.
for name in $(cat $logs/started.txt); do
  if ! grep -Eq "^(PASS|FAIL)  $name " $logs/summary.txt; then
    printf '%-4s  %-18s no result\n' FAIL "$name" | tee -a $logs/summary.txt
  fi
done
passed=$(grep -c '^PASS' $logs/summary.txt)
failed=$(grep -c '^FAIL' $logs/summary.txt)
echo "$passed passed, $failed failed" | tee -a $logs/summary.txt
[ "$failed" -eq 0 ]
