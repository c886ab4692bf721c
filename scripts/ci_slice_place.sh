#!/usr/bin/env bash
# ============================================================================
# ci_slice_place.sh : slice flow through placement, with its checks
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

work=${SLICE_WORK:-$PWD/build/flow_slice}
results=$work/results/asap7/tfu_slice/base
logs=$work/logs/asap7/tfu_slice/base
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# ============================================================================
# Flow
# ============================================================================

make -f flow/slice.mk SLICE_WORK="$work" slice-place
rm -f "$logs"/check_*.log
make -f flow/slice.mk SLICE_WORK="$work" slice-check-place

# ============================================================================
# Constraints and supplies, after global placement
# ============================================================================

for mode in flow func mbist shift; do
  log=$logs/check_$mode.log
  if [ ! -s "$log" ]; then
    fail "constraints: no log for mode $mode"
    continue
  fi

  # Any warning while the SDC is read means a name that matches nothing or
  # a command that did not apply.
  read_section=$(sed -n "/^SDC READ BEGIN $mode/,/^SDC READ END $mode/p" "$log")
  if ! grep -q "^SDC READ END $mode" <<<"$read_section"; then
    fail "constraints: mode $mode was not read to the end"
  elif grep -E 'WARNING|ERROR|Error' <<<"$read_section"; then
    fail "constraints: mode $mode has the messages above"
  else
    echo "PASS constraints: mode $mode read cleanly"
  fi

  setup_section=$(sed -n "/^CHECK SETUP BEGIN $mode/,/^CHECK SETUP END $mode/p" "$log")
  if ! grep -q "^CHECK SETUP END $mode" <<<"$setup_section"; then
    fail "endpoints: check_setup did not finish in mode $mode"
  elif [ "$(wc -l <<<"$setup_section")" -gt 2 ]; then
    sed '1d;$d' <<<"$setup_section" | head -20
    fail "endpoints: mode $mode has the problems above"
  else
    echo "PASS endpoints: every endpoint constrained in mode $mode"
  fi
done

# supplies are judged once, in the flow's own mode
supply_lines=$(grep -E '^(PASS|FAIL) (supplies|grid)' "$logs/check_flow.log" || true)
echo "$supply_lines"
if [ "$(grep -c '^PASS' <<<"$supply_lines")" -ne 3 ]; then
  fail "supplies: expected three passing supply checks"
fi

# ============================================================================
# Floorplan, macros and scan, after detailed placement
# ============================================================================

# Global placement leaves cells off the rows and inside keep-outs, so the
# floorplan targets are held against the legalized database.
floorplan_log=$work/check_floorplan.log
status=0
CHECK_LEVEL=slice CHECK_ODB=$results/3_place.odb CHECK_CONFIG=flow/tfu_slice/config.mk \
  openroad -exit -no_init scripts/check_floorplan.tcl >"$floorplan_log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)|^check_floorplan' "$floorplan_log" || true
if [ "$status" -ne 0 ]; then
  fail "floorplan: check_floorplan exited with $status, log in $floorplan_log"
fi

if [ "$failures" -gt 0 ]; then
  echo "ci_slice_place: $failures failed"
  exit 1
fi
echo "ci_slice_place: all passed"
