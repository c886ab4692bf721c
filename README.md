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

![placed top](runs/tfu_top_placed.png)

The slice is routed, streamed and through the whole sign-off, which ends
**SIGNOFF OPEN** on two listed items (two M4 spacing markers where stacked
SRAMs abut, and 68 ps of clock slew at five pins of one leaf). The top is
placed on the slice's own views within the 47 ps target, but its clock tree,
routing, GDS and sign-off are not done. **DIKDIK-TFU is not signed off.**
The open items stand in `signoff/pending` with their figures, and the runs
behind every figure below are recorded in `runs/`.

## Targets and results

The requirements' targets are listed below against what has been measured,
with the run that measured each.

| target | required | measured | run |
|---|---|---|---|
| hit throughput | 8 footprints per cycle | 8.0 | testbench `test=workload` |
| hit latency | at most 12 cycles | 10 alone, 11 sustained | testbench `test=workload` |
| core clock at SS, 5% OCV, every mode | 943 ps | slice: setup +0.08 ps, hold +0.66 ps (SS, TT, FF) | sign-off of `tfu_slice` |
| | | top: -32.9 ps at placement, routed timing not run | `runs/tfu_top-03-place.rst` |
| hold at FF | met | slice met; top not run | sign-off of `tfu_slice` |
| static IR drop per rail at 1.25 x peak | 3% (slice share 0.5%) | slice 0.31% VDD, 0.34% VSS at the workload's power; top not run | sign-off of `tfu_slice` |
| SLVT share | at most 35% of cells | slice 16.3%, top 4.2%, all levels 15.5% (placed) | `scripts/check_targets.py` |
| slice shape | 1:2, 53% start | core 103.4 x 206.8 um, 53.6% placed | `runs/tfu_slice-03-final.rst` |
| top floorplan | near square, channels at most 10 um | 468.2 x 497.9 um die, 9.67 um channels | `runs/tfu_top-02-place.rst` |
| routing layers | slice M1 to M6 | M2 to M6 used | sign-off of `tfu_slice` |
| scan | full scan | slice 4 chains (944, 945, 945, 945), top 37 chains, every chain shifted | `scripts/scan_shift.sh` on placed netlists |
| MBIST | all 32 SRAMs over APB | pass and a planted fault, RTL and slice netlists | testbench `test=mbist`, sign-off gatesim |
| size | slice about 26,000 cells, top about 14,000 (estimates) | slice 32,932 synthesized at 16 entries (36,268 at 32, 44,211 placed); top about 25,500 placed | sign-off of `tfu_slice`, `runs/tfu_top-02-place.rst` |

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
| `make top-place`       | top flow through detailed placement                      |

Three scripts of the project's own cover what `signoff` does not judge.
Each ends with `N passed, N failed` and fails on any missing input.

| target | script | checks |
|---|---|---|
| `make scan-shift LEVEL=tfu_slice` or `tfu_top` | `scripts/scan_shift.sh` | shifts a pattern through every scan chain of the level's netlist |
| `make flat-timing` | `scripts/flat_timing.tcl` | setup and hold of both levels linked flat, each slice with its own parasitics |
| `make check-targets` | `scripts/check_targets.py` | floorplan, Vt mix, clock trees and the IR sum of both levels |
| `make check-x` | `scripts/check_x.sh` | no control output unknown after reset (Icarus, four-state) |

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog, Python 3 and, for `make model`, Debian's `rumur` package.
`build/` is the build folder.

## Documents

| document                  | contents                                             |
|---------------------------|------------------------------------------------------|
| `doc/interface.rst`       | ports, registers, formats and transfer rules         |
| `doc/spec.rst`            | the specification: units, pipeline, clocks, floorplan |
| `doc/miss_protocol.rst`   | the model check of the miss protocol                 |
| `doc/design_review.rst`   | review findings and what covers each                 |
| `doc/integration.rst`     | notes for chip integration                           |
| `runs/`                   | the table of runs and their records                  |

## Status

The RTL is not frozen yet. The slice's layout figures above come from the
runs with ``TAG_ENTRIES`` at 32. The parameter was then set to 16, the
accepted value nearest the 26,000-cell estimate, and the testbench, coverage
and mutants pass at 16. A first layout build at 16 entries reached global
route and was stopped in detailed routing (run ``close-16`` in ``runs/``),
so no routed slice at 16 entries exists yet, and the top must be placed
again on its smaller LEF. The top
has not been taken past placement. `make signoff` does not exist yet: the slice is
built by `make slice-final slice-abstract` and signed off by
`signoff run signoff/tfu_slice.toml`.
