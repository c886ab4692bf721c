#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain of a level
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-${LEVEL:-}}
work=${SCAN_WORK:-$PWD/build/scripts/scan/$level}
limit=${SCAN_TIMEOUT:-3600}
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# ============================================================================
# Inputs
# ============================================================================

slice_results=build/flow_slice/results/asap7/tfu_slice/base
top_results=build/flow_top/results/asap7/tfu_top/base

if [ "$level" != tfu_slice ] && [ "$level" != tfu_top ]; then
  fail "inputs: give the level, tfu_slice or tfu_top"
  finish
fi

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || { fail "tools: $tool not on PATH"; finish; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" ] || { fail "tools: FLOW_HOME has no ASAP7 cell models"; finish; }

# The final database once the flow has written it (the ECO variant where
# there is one), the placed one until then. A final database older than
# the placed one is from an earlier run.
database() {
  if [ -f "$1/../eco/6_final.odb" ] && [ ! "$1/../eco/6_final.odb" -ot "$1/3_place.odb" ]; then
    echo "$1/../eco/6_final.odb"
  elif [ -f "$1/6_final.odb" ] && [ ! "$1/6_final.odb" -ot "$1/3_place.odb" ]; then
    echo "$1/6_final.odb"
  else
    echo "$1/3_place.odb"
  fi
}

mkdir -p "$work"
rm -f "$work"/*.log "$work"/sim "$work"/scan_shift_tb.sv "$work"/patterns.mem "$work"/standins.sv

# Each netlist is written from its database, unless one is given.
netlist() {
  local name=$1 odb=$2 given=$3
  written=
  if [ -n "$given" ]; then
    [ -f "$given" ] || { fail "inputs: $given not found"; return 1; }
    echo "netlist $name: $given (given)"
    written=$given
    return 0
  fi
  [ -f "$odb" ] || { fail "inputs: $odb not found"; return 1; }
  echo "netlist $name: written from $odb"
  VIEW_ODB=$odb VIEW_NETLIST=$work/$name.v \
    timeout 600 openroad -exit -no_init scripts/level_views.tcl >"$work/$name.views.log" 2>&1 \
    || { fail "inputs: no netlist from $odb, log in $work/$name.views.log"; return 1; }
  written=$work/$name.v
}

netlist tfu_slice "$(database $slice_results)" "${SCAN_SLICE_NETLIST:-}" || finish
slice_netlist=$written
slice_chains=$slice_results/scan_chains.txt
[ -f "$slice_chains" ] || { fail "inputs: $slice_chains not found"; finish; }

if [ "$level" = tfu_top ]; then
  netlist tfu_top "$(database $top_results)" "${SCAN_TOP_NETLIST:-}" || finish
  top_netlist=$written
  top_chains=$top_results/scan_chains.txt
  [ -f "$top_chains" ] || { fail "inputs: $top_chains not found"; finish; }
fi

# ============================================================================
# Cell models
# ============================================================================

# The kit ships RVT models only, so the LVT and SLVT names are run-time
# copies under their own suffix. Its flops update QN in zero time and race
# the gated clocks behind an ICG, so the copies give QN 10 ps of delay.
models=$work/models
mkdir -p "$models"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for path in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (QN, \(.*\));/\1buf #0.01 (QN, \2);/' \
        "$path" >"$models/$(basename "${path/_RVT_/_${vt}VT_}")"
  done
done
grep -q 'buf #0.01 (QN' "$models"/asap7sc7p5t_SEQ_SLVT_*.v || { fail "models: no flop output delay set"; finish; }

# ============================================================================
# Testbench
# ============================================================================

# The SRAM model of the bench uses string methods that Icarus lacks. A
# port-only stand-in serves, since the SRAM outputs reach only functional D
# inputs, which scan_en deselects.
if [ "$level" = tfu_slice ]; then
  python3 scripts/scan_shift_tb.py --netlist "$slice_netlist" --chains "$slice_chains" \
    --standin fakeram7_64x256 --out "$work" >"$work/trace.log" 2>&1
  status=$?
  sources=("$slice_netlist")
else
  python3 scripts/scan_shift_tb.py --netlist "$top_netlist" --chains "$top_chains" \
    --slice-netlist "$slice_netlist" --slice-chains "$slice_chains" --apb-chains 36 \
    --standin fakeram7_64x256 \
    --out "$work" >"$work/trace.log" 2>&1
  status=$?
  sources=("$top_netlist" "$slice_netlist")
fi
grep -E '^(PASS|FAIL|testbench)' "$work/trace.log"
passed=$((passed + $(grep -c '^PASS' "$work/trace.log")))
failed=$((failed + $(grep -c '^FAIL' "$work/trace.log")))
if [ $status -ne 0 ] || [ ! -f "$work/scan_shift_tb.sv" ]; then
  fail "testbench: scan_shift_tb.py exited with $status, log in $work/trace.log"
  finish
fi

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$work/sim" -s scan_shift_tb "$work/scan_shift_tb.sv" \
  "$work/standins.sv" "${sources[@]}" "$models"/*.v >"$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  fail "compile: iverilog failed, log in $work/compile.log"
  finish
fi

(cd "$work" && timeout "$limit" vvp -n sim >simulation.log 2>&1)
status=$?
grep -E '^(PASS|FAIL)' "$work/simulation.log"
passed=$((passed + $(grep -c '^PASS' "$work/simulation.log")))
failed=$((failed + $(grep -c '^FAIL' "$work/simulation.log")))
if [ $status -eq 124 ]; then
  fail "simulation: timed out after $limit s"
elif [ $status -ne 0 ] || ! grep -q '^SHIFT DONE' "$work/simulation.log"; then
  fail "simulation: vvp exited with $status before the end, log in $work/simulation.log"
fi

finish
