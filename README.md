# DIKDIK-TFU

DIKDIK-TFU is the environment-map fetch and filter unit of a mobile GPU
shader core. It samples octahedral and dual-paraboloid environment maps
stored as ETC2 and EAC blocks and filters eight bilinear footprints per core
cycle on hits, in ASAP7 at 1.06 GHz. It is built as one hardened slice,
`tfu_slice`, placed eight times, and a top level, `tfu_top`, that holds the
APB registers, the fetch arbiter and return path, MBIST control and the
shader core's two-stage 512-bit load-return bus. Each slice folds the four
taps of a footprint across map edges, looks them up in a 16-entry tag array,
decodes missing blocks and reads four copies of a decoded-block cache in
`fakeram7_64x256` SRAMs.

![routed top, run 13 after its repair stage: the eight slices as their abstracts, the spine between the rows](runs/tfu_top_routed.png)

**Both levels are signed off.** One `make signoff` from a fresh checkout
of commit `6402bb5` gives **SIGNOFF PASS** for `tfu_slice` (16 tag
entries, run 06 of the slice) and for `tfu_top` (run 13 of the top), with
no sign-off check open; `signoff run --release` gives SIGNOFF PASS
for both levels on the same build (release 1.1,
`doc/release.rst`). Run 13 cuts long nets with one load by a repeater in
the top's repair stage, ahead of its route of the whole top, and ends the
stage with threshold-voltage swaps that keep every wire: setup +2.2 ps
at SS, hold +3.9 ps at FF, no pin over the slew limit. Of the project's
own checks, scan shift of both levels, the four-state check and the
targets pass; flat timing meets setup and hold across both levels but not
DR-7's 30 ps of hold through the slice pins (8.7 ps at FF), which stays
open, under a key of the project's own in `signoff/pending` (added after
the release runs, with its cause and the runs that tried it).
`runs/tfu_top-13-signoff.rst` records the run and its `make signoff`
steps; the records before it give the earlier runs. Run 16 rebuilt
release 1.1 from an empty build folder and gives the same figures and
verdicts: SIGNOFF PASS at both levels, `make check-targets` 24 passed on
the final layouts, and the same one miss in flat timing
(`runs/tfu_top-16-targets.rst`).

## Targets and results

The requirements' targets are listed below against what has been measured,
with the run that measured each. Run 13 of the top is run 09's routed
layout (flow of commits `c047e96` to `8a75901`, placement on, synthesis
and floorplan of run 07) taken through the repair stage of commit
`6402bb5`, whose swaps end it; its figures are those of the layout after
the repair stage, from the `make signoff` run of release 1.1.

| target | required | measured | run |
|---|---|---|---|
| hit throughput | 8 footprints per cycle | 8.0 | testbench `test=workload` |
| hit latency | at most 12 cycles | 11 alone, 11 or 12 sustained, at most 11 after a stall less the cycles refused | testbench `test=misses`, `test=workload` |
| core clock at SS, 5% OCV, every mode | 943 ps | slice: setup +1.7 ps, hold +1.1 ps (SS, TT, FF) | sign-off of `tfu_slice`, `runs/tfu_slice-06-signoff.rst` |
| | | top: setup +2.2 ps at SS, +69.1 ps at TT, +106.6 ps at FF | sign-off of `tfu_top` run 13 |
| hold at FF | met | slice +1.1 ps; top +3.9 ps at FF, +12.4 ps at TT, +17.6 ps at SS, removal met | as above |
| port register skew | at most 47.2 ps | top 46.6 ps at SS | sign-off of `tfu_top` run 13 |
| clock pin slew | at most 60 ps at TT (sign-off's limit) | top 46.4 ps | sign-off of `tfu_top` run 13 |
| static IR drop per rail at 1.25 x peak | 3% (top 1.9%, slice 0.5%) | top 1.09% (VDD), 1.20% (VSS) with the slices' current (run 09: 1.91%, 1.95%); slice 0.27%; sum 1.36% and 1.46% | sign-off of `tfu_top` run 13 and of `tfu_slice`, `make check-targets`; the same on run 16 |
| SLVT share | at most 35% of cells | slice 17.0%, top 8.4%, all levels 16.0% | `make check-targets` on top runs 13 and 16 |
| slice shape | 1:2, 53% start | core 101.1 x 202.5 um (2.00), 56.4% routed | sign-off of `tfu_slice` |
| top floorplan | near square, channels at most 10 um, outline at most 223,500 um2 | 457.8 x 487.1 um die, 223,000 um2, 9.69 um channels, slices fixed on the grid with no cell in their keep-outs | `make check-targets` on the final layout of top run 16, release 1.1 rebuilt (`runs/tfu_top-16-targets.rst`) |
| routing layers | slice M1 to M6 | M2 to M6 used | sign-off of `tfu_slice` |
| scan | full scan | slice 4 chains, top 37 chains, every chain shifted on the routed netlists of both levels (top 78 passed, slice 8 passed); each chain on one clock and every scan flop on a chain | `scripts/scan_shift.sh` in the `make signoff` of run 16 (before it, top run 12 and slice run 06); `make check-targets` on the final layouts of run 16 |
| MBIST | all 32 SRAMs over APB | pass and a planted fault, on the RTL and on the netlists of both levels | testbench `test=mbist`, sign-off gatesim of both levels (top run 13) |
| size | slice about 26,000 cells, top about 14,000 (estimates) | slice 35,739 synthesised, 41,620 routed; top 23,962 synthesised | sign-off of `tfu_slice` and `tfu_top` run 13 |

Figures from placement rest on parasitic estimates, and the SRAM has only a
typical timing and power view, so figures that include it are estimates.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the testbench with coverage and
mutants through `signoff`, the slice's flow through placement with its
constraint, supply and floorplan checks, and `signoff run --early` on both
levels. Other targets:

| target                 | what it does                                             |
|------------------------|----------------------------------------------------------|
| `make cases`           | regenerates `tests/cases/` from the reference model      |
| `make model`           | runs the Murphi models of the miss protocol (outside CI) |
| `make slice-place`     | slice flow through detailed placement                    |
| `make slice-abstract`  | slice to GDS, its ECO stage and its views for the top    |
| `make top-place`       | top flow through detailed placement                      |
| `make top-final`       | top flow to GDS                                          |
| `make top-eco`         | slew, setup and hold repair on the routed top and the M6 band along the spine's centre, then threshold-voltage swaps that keep every wire, variant `eco`, which `make signoff` judges |
| `make signoff`         | both levels to GDS, `signoff` on both, the own scripts   |
| `make handoff`         | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff`, with a manifest |
| `make ir-maps`         | IR drop map of each rail of both levels from their sign-off runs, `runs/LEVEL_ir_NET.png` |

Four scripts of the project's own cover what `signoff` does not judge.
Each ends with `N passed, N failed` and fails on any missing input.

| target | script | checks |
|---|---|---|
| `make scan-shift LEVEL=tfu_slice` or `tfu_top` | `scripts/scan_shift.sh` | shifts a pattern through every scan chain of the level's netlist |
| `make flat-timing` | `scripts/flat_timing.tcl` | setup and hold of both levels linked flat, each slice with its own parasitics, under the constraints that the top's sign-off applied, and 30 ps of hold through the slice pins |
| `make check-targets` | `scripts/check_targets.py` | every item of `scripts/check_floorplan.tcl` on the latest database of each level, the final layout once the ECO stage has written it (outline, slice utilization, macro count, legality, orientation and keep-outs, pin edges, routing layers, signal wires on a routed database, well taps, scan chains with one clock each), which fails on a missing item, an unparsed line or a non-zero exit; SLVT share of each level and of all levels; IR sum of both levels. Top utilization and each clock's insertion delay and skew are printed as figures and not counted |
| `make check-x` | `scripts/check_x.sh` | no control output unknown after reset (Icarus, four-state) |

CI runs `.ci/run`, which installs from Debian's packages whatever `make ci`
calls and the machine lacks (Icarus Verilog, Verilator, g++, Python 3, Tcl,
make and time), and NumPy for the placement pictures. The tools that no
package provides must already be installed: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang` built in, and
OpenROAD-flow-scripts with the ASAP7 platform in `FLOW_HOME` (by default
`/opt/orfs/flow`). `.ci/run` names each one that is missing and fails before
any check runs. Debian's Verilator 5.032 builds the testbench but crashes
in the `test=apb_reset` run (inside a fork of its timing coroutines), so the
bench has been run with Verilator 5.046 only. `make model` also needs
Debian's `rumur` package. `build/` is the build folder.

## Documents

| document                  | contents                                             |
|---------------------------|------------------------------------------------------|
| `doc/interface.rst`       | ports, registers, formats and transfer rules         |
| `doc/spec.rst`            | the specification: units, pipeline, clocks, floorplan |
| `doc/miss_protocol.rst`   | the model check of the miss protocol                 |
| `doc/design_review.rst`   | review findings and what covers each                 |
| `doc/integration.rst`     | notes for chip integration                           |
| `doc/release.rst`         | release notes: commit, verdicts, open items, views   |
| `runs/`                   | the table of runs and their records                  |

## Status

RTL freeze is declared at commit `b5c03b1` ("Load each lane's result
register through an enable"), the last RTL change that the layout runs
called for. Later RTL changes need a reason from a report, a review or a
failing test. `TAG_ENTRIES` is 16, the accepted value nearest the
26,000-cell estimate. Coverage runs in CI.

`make signoff` builds both levels to GDS, each through its repair stage
after routing (the top's is `make top-eco`), runs `signoff` on both and
then the own scripts side by side, and prints one line for each step. It
ran end to end on commit `6402bb5` for run 13 (release 1.1), in a fresh
clone with `JOBS=12` and a build folder that linked the slice's build and
run 13's top build: every stage was up to date, both levels gave SIGNOFF
PASS (27 and 28 checks; the lock reads N/A in a clone without the lock
files), and of the own checks flat timing failed, on DR-7's 30 ps of hold
through the slice pins at FF (8.7 ps); 1 h 40 min in all. For run 16 it
rebuilt release 1.1 from an empty build folder: `make signoff JOBS=12` of
commit `5d29428` built both levels (slice 65 min, top 4 h 16 min) and
stopped when its session ended, during the top's sign-off; run again on the same
build folder, which found every stage up to date, it gave on commit
`c83034e` SIGNOFF PASS for both levels (27 and 28 checks), the targets 24
passed, scan shift and the four-state check passed, and flat timing the
same miss (1 h 33 min). Before that it ran end to
end on commit `cbfd4b7` for run 07: it rewrote the slice's views (the
slice's layout was up to date), signed off the slice again (SIGNOFF PASS,
28 checks), rebuilt the top from its global route on (2 h 56 min, with
detailed routing 1 h 26 min on 12 threads and the repair stage 1 h 8 min;
synthesis, placement and the tree were those of a first try of the same
keys) and signed it off
(SIGNOFF FAIL, 24 checks passed). The run's step summary is in
`doc/release.rst`. The verdict was FAIL and not OPEN because the removal
row of `signoff/pending` no longer matched a miss and the port register
skew, routing and DRC misses had no row yet; the rows were brought to
the run afterwards. Of its nine steps seven passed: scan shift of both
levels (8 and 78 passed), the four-state check (7 passed) and the targets
(18 passed, IR sum 1.88% and 1.89%) pass, and the top's sign-off and flat
timing fail (1 passed, 11 failed, section 7 of the run 07 record).

Run 08 of the top was not built by one `make signoff`. Its stages ran as
`make top-cts`, `make top-final` and `make top-eco` in a build folder of
their own (placement to GDS 2 h 2 min, the repair stage 1 h 52 min with
its route of the whole top 1 h 32 min on 12 threads), then the top's
sign-off (31 minutes), flat timing, scan shift, the four-state check and
the targets, each as its own `make` target. The slice was not rebuilt.

Run 09 of the top was built the same way (`make top-cts`, then `make
top-eco`, which ran global route to GDS and the repair stage: detailed
route 1 h 19 min, repair stage about 1 h 50 min with its route of the
whole top 1 h 30 min, both on 12 threads), then the top's sign-off (40
minutes), an `--only` sign-off of the changed rows, flat timing, scan
shift, the four-state check, the targets and the drop maps. The repair
stage was started twice; its first pass was stopped before its route
(section 5 of `runs/tfu_top-09-signoff.rst`).

Run 10 of the top ran only `make top-eco` on run 09's routed layout, in a
build folder of its own (1 h 38 min, its route of the whole top 1 h 15 min
on 12 threads), then the top's sign-off (37 minutes), an `--only` sign-off
of the changed rows, flat timing, scan shift, the four-state check, the
targets and the drop maps. Run 11 ran the same way (`make top-eco` 1 h
46 min, its route 1 h 24 min), with flat timing started beside the
sign-off once the sign-off's extraction was written. Run 12 ran `make
top-eco` on a copy of run 11's build folder, which found the repair round
up to date and ran only the threshold-voltage swaps, the reports and the
GDS (20 minutes), then the top's sign-off (47 minutes), and after it flat
timing, scan shift, the four-state check and the targets. Run 13 ran
`make top-eco` in a build folder of its own (the repair round 2 h 13 min,
its route of the whole top 1 h 55 min on 12 threads beside run 12's
checks), and its swaps, reports and GDS once more after a change to the
swaps (15 minutes); `make signoff` then judged it.

`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level into `build/handoff`, with `MANIFEST.csv` giving each file's size,
sha256, commit and origin. It takes the slice's ECO variant and the top's
variant `TOP_VARIANT` (default `eco`), and stops when a layout is missing
or is not the one that its level's sign-off run judged. On the slice of
run 06 and the top of run 13 it wrote 30 files in 183 s (release 1.1).

LVS `wells` at the top failed on run 05 because the top placed the RVT tap
master and the slices carry the LVT one, while the item takes as taps only
the master that the top places. The top now places the LVT tap as well,
and run 06 passes `lvs`. The well tap item of `make check-targets`
(`scripts/check_floorplan.tcl`) holds every standard cell of each level
within 25 um of a tap in its row or a row beside it; it passes on both
levels (worst 12.5 um) and fails on `tests/cases/bad_taps.tcl`.
