#!/usr/bin/env python3
# ============================================================================
# check_targets.py : requirement targets outside the sign-off command
# ============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = Path(os.environ.get("TARGETS_WORK", ROOT / "build/scripts/targets"))
SIGNOFF = Path(os.environ.get("TARGETS_SIGNOFF", ROOT / "build/signoff"))

LEVELS = {
    "tfu_slice": {
        "results": "build/flow_slice/results/asap7/tfu_slice/base",
        "final": "build/flow_slice/results/asap7/tfu_slice/eco",
        "config": "flow/tfu_slice/config.mk",
        "floorplan": "slice",
        "sdc": "constraints/tfu_slice_func.sdc",
    },
    "tfu_top": {
        "results": "build/flow_top/results/asap7/tfu_top/base",
        "final": "build/flow_top/results/asap7/tfu_top/eco",
        "config": "flow/tfu_top/config.mk",
        "floorplan": "top",
        "sdc": "constraints/tfu_top_func.sdc",
    },
}

SLICE_COPIES = 8
SLVT_LIMIT_PCT = 35.0
IR_SUM_LIMIT_PCT = 2.4
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

passed = 0
failed = 0


def report(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def run(command, log, timeout=1200, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env={**os.environ, **(env or {})})
        return result.returncode, Path(log).read_text()
    except FileNotFoundError:
        return None, f"{command[0]} not on PATH"
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"


# ============================================================================
# Floorplan targets
# ============================================================================

# Items that the floorplan check must give for each level. Its figures have
# no target, so they are printed and not counted.
FLOORPLAN_ITEMS = {
    "slice": ["outline", "utilization", "macros", "macro_legality", "macro_orientation", "keepout",
              "pins", "routing_layers", "taps", "scan_chains"],
    "top": ["outline", "macros", "macro_legality", "macro_orientation", "keepout", "pins",
            "routing_layers", "taps", "scan_chains"],
}
FLOORPLAN_FIGURES = {"slice": [], "top": ["utilization"]}


def figure(name, detail):
    print(f"FIGURE {name}: {detail}")


def floorplan_result(level, kind, status, text, log):
    """Every item of one floorplan check, its summary line and its exit status."""
    items = FLOORPLAN_ITEMS[kind]
    if status is None:
        for item in items:
            report(False, f"{level} {item}", text)
        return
    seen = set()
    failures = 0
    summary = None
    for line in text.splitlines():
        if not line.startswith(("PASS", "FAIL", "FIGURE", "check_floorplan")):
            continue
        match = re.fullmatch(r"(PASS|FAIL|FIGURE) (\w+): (.*)", line)
        if match:
            result, item, detail = match.groups()
            if item in seen:
                report(False, f"{level} {item}", f"given twice by check_floorplan, log in {log}")
            elif result == "FIGURE":
                figure(f"{level} {item}", detail)
            else:
                failures += result == "FAIL"
                report(result == "PASS", f"{level} {item}", detail)
            seen.add(item)
        elif re.fullmatch(r"check_floorplan: (all passed|\d+ failed)", line) and summary is None:
            summary = line
        else:
            report(False, f"{level} floorplan", f"unparsed line '{line}', log in {log}")
    for item in items + FLOORPLAN_FIGURES[kind]:
        if item not in seen:
            report(False, f"{level} {item}", f"check_floorplan gave no '{item}' line, log in {log}")
    expected = "check_floorplan: all passed" if failures == 0 else f"check_floorplan: {failures} failed"
    if status != 0 or summary != expected:
        report(False, f"{level} floorplan",
               f"check_floorplan exited {status} with '{summary or 'no summary line'}', log in {log}")


def latest(settings):
    """The level's latest database: its ECO variant's final layout, else the
    base flow's last stage. A later stage older than the placed database is
    left from an earlier run."""
    results = ROOT / settings["results"]
    placed = results / "3_place.odb"
    floor = placed.stat().st_mtime if placed.exists() else 0
    folders = {name: results for name in STAGES}
    folders["6_final.odb"] = ROOT / settings.get("final", settings["results"])
    for name in STAGES:
        path = folders[name] / name
        if path.exists() and path.stat().st_mtime >= floor:
            return name, path
    return None, None


def floorplan(level, settings):
    # The latest database is read, so that the cells that the clock tree, the
    # repairs and the ECO add are held to the keep-outs, taps and chains.
    stage, odb = latest(settings)
    log = WORK / f"{level}_floorplan.log"
    if odb is None:
        floorplan_result(level, settings["floorplan"], None, f"no database in {settings['results']}", log)
        return
    print(f"{level} floorplan: {odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb}")
    status, text = run(["openroad", "-exit", "-no_init", "scripts/check_floorplan.tcl"], log,
                       env={"CHECK_LEVEL": settings["floorplan"], "CHECK_ODB": str(odb),
                            "CHECK_CONFIG": str(ROOT / settings["config"])})
    floorplan_result(level, settings["floorplan"], status, text, log)


# ============================================================================
# Cell mix and clock tree
# ============================================================================

MEASURE = r"""
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]

# cells by threshold voltage, without macros and physical-only cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "TARGET cells $cells slvt $slvt"

if {$::env(TARGET_TREE) eq "0"} {
  exit 0
}

# clock latency at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach path [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach path $::env(TARGET_LIBS) {
  read_liberty $path
}
source $platform/setRC.tcl
if {$::env(TARGET_SPEF) ne ""} {
  read_spef $::env(TARGET_SPEF)
  puts "TARGET parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "TARGET parasitics placement estimate"
}
set ::clock_tree_built 1
source $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 1
"""


def clock_figures(text):
    """Rise latency range and skew of each clock."""
    figures = {}
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        name = block.split()[0]
        rise = block.split("rise -> rise", 1)
        if len(rise) < 2:
            continue
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", rise[1], re.M)
        skew = re.search(r"^\s*(-?[\d.]+) skew$", rise[1], re.M)
        if latency and skew:
            figures[name] = (float(latency[1]), float(latency[2]), float(skew[1]))
    return figures


def measure(level, settings):
    stage, odb = latest(settings)
    if stage is None:
        report(False, f"{level} cells", f"no database in {settings['results']}")
        return None
    tree = stage != "3_place.odb"
    spef = SIGNOFF / level / "parasitics/SS.spef"
    libraries = []
    if level == "tfu_top":
        libraries = [str(path) for path in [ROOT / "build/flow_slice/views/tfu_slice_slow.lib"] if path.exists()]
    script = WORK / "measure.tcl"
    script.write_text(MEASURE)
    status, text = run(["openroad", "-exit", "-no_init", str(script)], WORK / f"{level}_measure.log",
                       env={"TARGET_ODB": str(odb), "TARGET_TREE": "1" if tree else "0",
                            "TARGET_SDC": settings["sdc"], "TARGET_LIBS": " ".join(libraries),
                            "TARGET_SPEF": str(spef) if stage == "6_final.odb" and spef.exists() else ""})
    counts = re.search(r"^TARGET cells (\d+) slvt (\d+)$", text or "", re.M)
    if status != 0 or counts is None:
        report(False, f"{level} cells", f"openroad failed on {stage}: log in {WORK / (level + '_measure.log')}")
        return None
    cells, slvt = int(counts[1]), int(counts[2])
    share = 100.0 * slvt / cells if cells else 100.0
    report(share <= SLVT_LIMIT_PCT, f"{level} SLVT share",
           f"{slvt} of {cells} cells ({share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%) in {stage}")

    if not tree:
        report(False, f"{level} clock tree", f"no clock tree yet, latest database is {stage}")
    else:
        figures = clock_figures(text)
        parasitics = re.search(r"^TARGET parasitics (.*)$", text, re.M)
        if not figures:
            report(False, f"{level} clock tree", f"no latency report, log in {WORK / (level + '_measure.log')}")
        for clock, (low, high, skew) in figures.items():
            figure(f"{level} clock {clock}",
                   f"insertion {low:.1f} to {high:.1f} ps, skew {skew:.1f} ps at SS in {stage}"
                   f" ({parasitics[1] if parasitics else 'parasitics unknown'})")
    return cells, slvt


# ============================================================================
# IR drop of both levels
# ============================================================================

def drops(level):
    """Static drop of each rail in percent, from the level's sign-off report."""
    path = SIGNOFF / level / "report.json"
    if not path.exists():
        return None, f"{path} not found"
    data = json.loads(path.read_text())
    check = data.get("checks", {}).get("ir")
    if not check or "ir" in data.get("not_run", []):
        return None, f"the ir check did not run in {path}"
    rails = {}
    for key, value in check.get("figures", {}).items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if match:
            rails[match[1]] = float(value)
    if not rails:
        for item in check.get("items", []):
            match = re.search(r"(\d+(?:\.\d+)?) ?%", item.get("text", ""))
            if match:
                rails[item["name"].split("/")[-1]] = float(match[1])
    if not rails:
        return None, f"no drop per rail in the ir check of {path}"
    return rails, None


def ir_sum():
    slice_rails, problem = drops("tfu_slice")
    if problem:
        report(False, "IR sum", problem)
        return
    top_rails, problem = drops("tfu_top")
    if problem:
        report(False, "IR sum", problem)
        return
    for rail in sorted(set(slice_rails) | set(top_rails)):
        if rail not in slice_rails or rail not in top_rails:
            report(False, f"IR sum {rail}", "rail missing at one level")
            continue
        total = slice_rails[rail] + top_rails[rail]
        report(total <= IR_SUM_LIMIT_PCT, f"IR sum {rail}",
               f"slice {slice_rails[rail]:.2f}% + top {top_rails[rail]:.2f}% = {total:.2f}% at the workload's "
               f"power, at most {IR_SUM_LIMIT_PCT}% ({1.25 * total:.2f}% of 3% at 1.25 times)")


# ============================================================================
# Main
# ============================================================================

def main():
    WORK.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        report(False, "inputs", "FLOW_HOME is not set")
        return

    counts = {}
    for level, settings in LEVELS.items():
        floorplan(level, settings)
        counts[level] = measure(level, settings)

    if all(counts.values()):
        cells = SLICE_COPIES * counts["tfu_slice"][0] + counts["tfu_top"][0]
        slvt = SLICE_COPIES * counts["tfu_slice"][1] + counts["tfu_top"][1]
        share = 100.0 * slvt / cells
        report(share <= SLVT_LIMIT_PCT, "all levels SLVT share",
               f"{slvt} of {cells} cells ({share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%), slice counted {SLICE_COPIES} times")
    else:
        report(False, "all levels SLVT share", "a level could not be counted")

    ir_sum()


# A saved floorplan log and its exit status are judged alone with
# --floorplan-log LEVEL STATUS LOG.
if __name__ == "__main__":
    if sys.argv[1:2] == ["--floorplan-log"] and len(sys.argv) == 5:
        level, status, log = sys.argv[2:]
        floorplan_result(level, LEVELS[level]["floorplan"], int(status), Path(log).read_text(), log)
    elif len(sys.argv) > 1:
        sys.exit(f"usage: {sys.argv[0]} [--floorplan-log LEVEL STATUS LOG]")
    else:
        main()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
