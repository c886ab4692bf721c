#!/usr/bin/env bash
# ============================================================================
# check_x.sh : four-state reset check of tfu_top in Icarus
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
out=${CHECK_X_OUT:-build/check_x}
mkdir -p "$out"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_x: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A file given on the command line replaces the RTL file of the same name.
if ! listing=$(python3 -c 'import json; print("\n".join(json.load(open("designs/tfu_top.json"))["files"]))'); then
  echo "check_x: no RTL file list from designs/tfu_top.json"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t files <<< "$listing"
for replacement in "$@"; do
  found=0
  for i in "${!files[@]}"; do
    if [[ "$(basename "${files[$i]}")" == "$(basename "$replacement")" ]]; then
      files[$i]=$replacement
      found=1
    fi
  done
  if [[ $found -eq 0 ]]; then
    echo "check_x: $replacement replaces no RTL file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s tfu_xcheck_tb \
       tb/models/asap7_icg.sv tb/models/fakeram7_64x256_plain.sv "${files[@]}" tb/tfu_xcheck_tb.sv \
       > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -20
  echo "check_x: Icarus compile failed, see $out/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/run.log" || true

last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [[ $status -ne 0 || -z "$last" ]]; then
  echo "check_x: simulation ended with status $status and no verdict, see $out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=${last%% passed*}
failed=${last#*, }
failed=${failed%% failed}
if [[ $failed -ne 0 || $passed -eq 0 ]]; then
  exit 1
fi
