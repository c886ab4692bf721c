#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of the slice and the top
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
logs=${HANDOFF_LOGS:-build/scripts/handoff}
threads=${HANDOFF_THREADS:-2}
top_variant=${TOP_VARIANT:-eco}
slice_results=${HANDOFF_SLICE_RESULTS:-build/flow_slice/results/asap7/tfu_slice/eco}
slice_views=${HANDOFF_SLICE_VIEWS:-build/flow_slice/views}
slice_signoff=${HANDOFF_SLICE_SIGNOFF:-build/signoff/tfu_slice}
top_results=${HANDOFF_TOP_RESULTS:-build/flow_top/results/asap7/tfu_top/$top_variant}
top_signoff=${HANDOFF_TOP_SIGNOFF:-build/signoff/tfu_top}
corners="slow typical fast"
modes="func shift mbist"
missing=0
start=$SECONDS

problem() {
  echo "handoff: $*"
  missing=$((missing + 1))
}

need() {
  local path
  for path in "$@"; do
    [ -s "$path" ] || problem "missing $path"
  done
}

# Sign-off names its extraction by process corner.
process() {
  case $1 in
    slow)    echo SS ;;
    typical) echo TT ;;
    fast)    echo FF ;;
  esac
}

# A file counts as signed off when its sha256 is among the inputs that the
# sign-off run recorded.
signed_off() {
  local report=$1/report.json
  shift
  local path hash
  [ -s "$report" ] || return 0
  for path in "$@"; do
    [ -s "$path" ] || continue
    hash=$(sha256sum "$path" | cut -c1-64)
    if ! grep -q "\"$hash\"" "$report"; then
      problem "$path is not the file that $report judged"
    fi
  done
}

verdict() {
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"], report["verdict"])' "$1/report.json"
}

# ============================================================================
# Inputs
# ============================================================================

for tool in openroad klayout sha256sum python3 git; do
  command -v $tool > /dev/null || problem "$tool not on PATH"
done

# The top's layout is the ECO variant unless another is named. A missing
# variant stops the hand-off rather than falling back to the base layout.
if [ ! -d "$top_results" ]; then
  echo "handoff: no top layout of variant $top_variant in $top_results"
  echo "handoff: build it (make top-eco), or name the variant to hand off, e.g. make handoff TOP_VARIANT=base"
  exit 1
fi

need "$slice_results"/6_final.{gds,odb,v}
need "$slice_views"/tfu_slice.lef "$slice_views"/tfu_slice_insertion.txt
for corner in $corners; do
  need "$slice_views/tfu_slice_$corner.lib"
done
need "$top_results"/6_final.{gds,odb,v}
for level in tfu_slice tfu_top; do
  need "constraints/$level.sdc"
  for mode in $modes; do
    need "constraints/${level}_$mode.sdc"
  done
done

# The slice's views must come from its final layout, not an earlier one.
for view in "$slice_views"/tfu_slice.lef "$slice_views"/tfu_slice_*.lib "$slice_views"/tfu_slice_insertion.txt; do
  if [ -e "$view" ] && [ "$view" -ot "$slice_results/6_final.odb" ]; then
    problem "$view is older than $slice_results/6_final.odb"
  fi
done

# Parasitics come from the sign-off run of each level, which must have read
# the same layout and, for the top, the same slice views.
for corner in $corners; do
  need "$slice_signoff/parasitics/$(process $corner).spef" "$top_signoff/parasitics/$(process $corner).spef"
done
need "$slice_signoff/report.json" "$top_signoff/report.json"
signed_off "$slice_signoff" "$slice_results"/6_final.{odb,gds}
signed_off "$top_signoff" "$top_results"/6_final.{odb,gds} "$slice_results/6_final.gds" \
  "$slice_views"/tfu_slice.lef "$slice_views"/tfu_slice_{slow,typical,fast}.lib
slice_verdict=$(verdict "$slice_signoff" 2> /dev/null) || problem "no verdict in $slice_signoff/report.json"
top_verdict=$(verdict "$top_signoff" 2> /dev/null) || problem "no verdict in $top_signoff/report.json"

if [ "$missing" -gt 0 ]; then
  echo "handoff: $missing inputs missing, stale or not signed off, nothing written"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"/tfu_slice/constraints "$out"/tfu_top/constraints "$logs"

# ============================================================================
# Top timing views and abstract
# ============================================================================

for corner in $corners; do
  log=$logs/top_abstract_$corner.log
  TOP_VIEW_CORNER=$corner TOP_VIEWS="$out/tfu_top" TOP_VIEW_RESULTS="$top_results" \
  TOP_VIEW_SPEF="$top_signoff/parasitics/$(process $corner).spef" TOP_VIEW_SLICE_VIEWS="$slice_views" \
    openroad -no_init -exit -threads "$threads" scripts/top_abstract.tcl > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || [ ! -s "$out/tfu_top/tfu_top_$corner.lib" ] || grep -q '^\[ERROR' "$log"; then
    echo "handoff: top view at $corner failed (exit $status), see $log"
    rm -rf "$out"
    exit 1
  fi
  echo "handoff: tfu_top_$corner.lib after $((SECONDS - start)) s"
done
if [ ! -s "$out/tfu_top/tfu_top.lef" ]; then
  echo "handoff: no top abstract, see $logs/top_abstract_typical.log"
  rm -rf "$out"
  exit 1
fi
if ! cat "$out"/tfu_top/tfu_top_insertion_{slow,typical,fast}.txt > "$out/tfu_top/tfu_top_insertion.txt"; then
  echo "handoff: a top clock insertion is missing, see $logs/top_abstract_*.log"
  rm -rf "$out"
  exit 1
fi
rm "$out"/tfu_top/tfu_top_insertion_*.txt

# ============================================================================
# GDS
# ============================================================================

# The flow's GDS of the top has the slices merged in. The top's own GDS
# keeps the slice cell empty, for a chip that merges the slice itself.
cp "$top_results/6_final.gds" "$out/tfu_top/tfu_top_full.gds"
if ! klayout -b -r scripts/top_gds.py -rd full_gds="$top_results/6_final.gds" \
    -rd slice_gds="$slice_results/6_final.gds" -rd own_gds="$out/tfu_top/tfu_top.gds" \
    > "$logs/top_gds.log" 2>&1; then
  echo "handoff: top GDS without slices failed: $(tail -n 1 "$logs/top_gds.log")"
  rm -rf "$out"
  exit 1
fi
tail -n 1 "$logs/top_gds.log"
cp "$slice_results/6_final.gds" "$out/tfu_slice/tfu_slice.gds"

# ============================================================================
# Copies
# ============================================================================

cp "$slice_results/6_final.v"   "$out/tfu_slice/tfu_slice.v"
cp "$slice_views/tfu_slice.lef" "$out/tfu_slice/tfu_slice.lef"
cp "$slice_views/tfu_slice_insertion.txt" "$out/tfu_slice/tfu_slice_insertion.txt"
for corner in $corners; do
  cp "$slice_views/tfu_slice_$corner.lib" "$out/tfu_slice/tfu_slice_$corner.lib"
done
cp "$top_results/6_final.v" "$out/tfu_top/tfu_top.v"

for level in tfu_slice tfu_top; do
  signoff_dir=$slice_signoff
  [ "$level" = tfu_top ] && signoff_dir=$top_signoff
  for corner in $corners; do
    cp "$signoff_dir/parasitics/$(process $corner).spef" "$out/$level/${level}_$corner.spef"
  done
  cp "constraints/$level.sdc" "$out/$level/constraints/"
  for mode in $modes; do
    cp "constraints/${level}_$mode.sdc" "$out/$level/constraints/"
  done
done

# ============================================================================
# Manifest
# ============================================================================

if ! commit=$(git rev-parse HEAD) || ! changes=$(git status --porcelain | wc -l); then
  echo "handoff: no commit or tree state from git"
  rm -rf "$out"
  exit 1
fi
dirty=no
[ "$changes" -gt 0 ] && dirty="yes ($changes files)"

case $top_variant in
  base) top_target="make top-final" ;;
  eco)  top_target="make top-eco" ;;
  *)    top_target="flow variant $top_variant" ;;
esac

# The database column names each file's layout by path and the first 16
# digits of its sha256.
database() {
  echo "$1@$(sha256sum "$1" | cut -c1-16)"
}
slice_odb=$(database "$slice_results/6_final.odb")
top_odb=$(database "$top_results/6_final.odb")

# file, made by, database
origin() {
  case $1 in
    tfu_slice/tfu_slice.gds | tfu_slice/tfu_slice.v)
      echo "make slice-eco,$slice_odb" ;;
    tfu_slice/tfu_slice.lef | tfu_slice/tfu_slice_*.lib | tfu_slice/tfu_slice_insertion.txt)
      echo "make slice-abstract (flow/tfu_slice/abstract.tcl),$slice_odb" ;;
    tfu_slice/*.spef)
      echo "signoff run signoff/tfu_slice.toml ($slice_verdict),$slice_odb" ;;
    tfu_top/tfu_top_full.gds | tfu_top/tfu_top.v)
      echo "$top_target,$top_odb" ;;
    tfu_top/tfu_top.gds)
      echo "make handoff (scripts/top_gds.py),$top_odb" ;;
    tfu_top/tfu_top.lef | tfu_top/tfu_top_*.lib | tfu_top/tfu_top_insertion.txt)
      echo "make handoff (scripts/top_abstract.tcl),$top_odb" ;;
    tfu_top/*.spef)
      echo "signoff run signoff/tfu_top.toml ($top_verdict),$top_odb" ;;
    */constraints/*)
      echo "checkout,-" ;;
    README.txt)
      echo "make handoff (scripts/handoff.sh),-" ;;
    *)
      return 1 ;;
  esac
}

cat > "$out/README.txt" << EOF
DIKDIK-TFU hand-off views

Written by make handoff (scripts/handoff.sh) at commit $commit,
tree dirty: $dirty. Top layout: variant $top_variant ($top_results).
Sign-off of the databases: $slice_verdict, $top_verdict.
MANIFEST.csv gives the size, sha256 and origin of every file.

tfu_top/tfu_top.gds keeps tfu_slice as an empty cell: merge
tfu_slice/tfu_slice.gds into it, or use tfu_top_full.gds, which holds both.
The Liberty and SPEF files are named by corner: slow is SS (0.63 V, 100 C),
typical TT (0.70 V, 25 C) and fast FF (0.77 V, 0 C). The kit has one
extraction rule set, so the three SPEF files of a level are the same
parasitics. The Liberty views hold no derate and no driving cell.
LEVEL_insertion.txt gives the mean clock arrival at the level's registers
from its clock pins, measured in the same way, by which a parent clocks
those pins early.
A mode's SDC sources its level's base SDC from constraints/, so it is read
from the level's folder. The base SDC sources /opt/signoff/sdc.tcl for the
mean clock arrival that the port budgets count from.
EOF

manifest=$out/MANIFEST.csv
echo "file,bytes,sha256,commit,dirty,made_by,database" > "$manifest"
for file in $(cd "$out" && find . -type f ! -name MANIFEST.csv | sed 's|^\./||' | sort); do
  if ! made=$(origin "$file"); then
    echo "handoff: no origin known for $file"
    rm -rf "$out"
    exit 1
  fi
  bytes=$(stat -c %s "$out/$file")
  hash=$(sha256sum "$out/$file" | cut -c1-64)
  echo "$file,$bytes,$hash,$commit,$dirty,$made" >> "$manifest"
done

cut -d, -f1,2,6 "$manifest" | column -t -s,
echo "handoff: $(($(wc -l < "$manifest") - 1)) files in $out in $((SECONDS - start)) s"
