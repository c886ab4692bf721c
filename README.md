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

![routed slice](runs/tfu_slice_routed.png)

The slice (16 tag entries) is routed, streamed, closed by a threshold-swap
ECO and signed off: **SIGNOFF PASS** on all 27 checks of `tfu_slice`. The
top is placed on the slice's views, clocked by its own trunk to the
slices and by port register regions, routed with no router violation and
streamed, and its whole sign-off was run on the build of `make signoff`
(run 05). It fails on setup and output setup at SS (result and L1 request
interfaces), hold at FF, slew, port register skew and IR drop in the
channels; every item stands in `signoff/pending` with its figure and is
explained in `runs/tfu_top-05-route.rst`, as is LVS wells (below).
**DIKDIK-TFU is not signed off.** The runs behind
every figure below are recorded in `runs/`.

![routed top](runs/tfu_top_routed.png)

## Targets and results

The requirements' targets are listed below against what has been measured,
with the run that measured each.

| target | required | measured | run |
|---|---|---|---|
| hit throughput | 8 footprints per cycle | 8.0 | testbench `test=workload` |
| hit latency | at most 12 cycles | 11 alone, 12 sustained | testbench `test=misses` (alone), `test=workload` (sustained) |
| core clock at SS, 5% OCV, every mode | 943 ps | slice: setup +1.7 ps, hold +1.1 ps (SS, TT, FF) | sign-off of `tfu_slice`, `runs/tfu_slice-06-signoff.rst` |
| | | top: setup -114.3 ps, output setup -111.4 ps at SS | sign-off of `tfu_top`, `runs/tfu_top-05-route.rst` |
| hold at FF | met | slice +1.1 ps; top -53.1 ps | as above |
| static IR drop per rail at 1.25 x peak | 3% (slice share 0.5%) | slice 0.27% at the workload's power; top 16.5% (VDD) and 16.6% (VSS), in the channels between slice columns | sign-off of both levels, run 05 |
| SLVT share | at most 35% of cells | slice 17.0%, top 11.2%, all levels 16.5% (routed) | `scripts/check_targets.py`, `make signoff` of run 05 |
| slice shape | 1:2, 53% start | core 101.1 x 202.5 um (2.00), 56.4% routed | sign-off of `tfu_slice` |
| top floorplan | near square, channels at most 10 um | 457.8 x 487.1 um die, outline 223,000 um2, 9.88 um channels | `runs/tfu_top-05-route.rst` |
| routing layers | slice M1 to M6 | M2 to M6 used | sign-off of `tfu_slice` |
| scan | full scan | slice 4 chains, top 37 chains, every chain shifted on the final netlists of both levels (78 passed) | `scripts/scan_shift.sh`, `make signoff` of run 05 |
| MBIST | all 32 SRAMs over APB | pass and a planted fault, on the RTL and on the netlists of both levels | testbench `test=mbist`, sign-off gatesim of both levels (run 05) |
| size | slice about 26,000 cells, top about 14,000 (estimates) | slice 35,739 synthesised, 41,620 routed; top 20,674 synthesised, 33,308 routed (12,488 of them repair buffers) | sign-off of both levels, `runs/tfu_top-05-route.rst` |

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
| `make top-eco`         | slew and hold repair on the routed top, variant `eco`, which `make signoff` judges |
| `make signoff`         | both levels to GDS, `signoff` on both, the own scripts   |
| `make handoff`         | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff`, with a manifest |
| `make ir-maps`         | IR drop map of each rail of both levels from their sign-off runs, `runs/LEVEL_ir_NET.png` |

Three scripts of the project's own cover what `signoff` does not judge.
Each ends with `N passed, N failed` and fails on any missing input.

| target | script | checks |
|---|---|---|
| `make scan-shift LEVEL=tfu_slice` or `tfu_top` | `scripts/scan_shift.sh` | shifts a pattern through every scan chain of the level's netlist |
| `make flat-timing` | `scripts/flat_timing.tcl` | setup and hold of both levels linked flat, each slice with its own parasitics |
| `make check-targets` | `scripts/check_targets.py` | floorplan, well taps, Vt mix, clock trees and the IR sum of both levels |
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
| `runs/`                   | the table of runs and their records                  |

## Status

RTL freeze is declared at commit `b5c03b1` ("Load each lane's result
register through an enable"), the last RTL change that the layout runs
called for. Later RTL changes need a reason from a report, a review or a
failing test. `TAG_ENTRIES` is 16, the accepted value nearest the
26,000-cell estimate. Coverage runs in CI.

`make signoff` builds both levels to GDS (the slice with its ECO stage),
runs `signoff` on both and then the own scripts, and prints one line for
each step. It ran once from a clean build folder (run 05, 4 h 40 min
on 15 cores): both layouts built, the slice signed off, scan shift through
every chain of both final netlists and the four-state check passed; the
top's sign-off, flat timing (setup -146.1 ps at SS, hold -45.8 ps at FF,
-37.4 ps through the slice pins) and the IR sum (16.8% against 2.4%)
failed. `runs/tfu_top-05-route.rst` gives its summary and the causes.

`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level into `build/handoff`, with `MANIFEST.csv` giving each file's size,
sha256, commit and origin. It takes the slice's ECO variant and the top's
variant `TOP_VARIANT` (default `eco`), and stops when a layout is missing
or is not the one that its level's sign-off run judged. On the slice of
run 06 and the top of run 05 (`TOP_VARIANT=base`) it wrote 30 files in
1 min 48 s.

LVS `wells` at the top failed on 2,984 n-wells inside the slices. The
slices carry the LVT tap `TAPCELL_ASAP7_75t_L` and the top placed the RVT
one, while the item takes as taps only the master that the top places. The
top now places the LVT tap as well (`flow/tfu_top/config.mk`). The GDS of
run 05, merged again with its taps swapped, passes all 7 items of `lvs`,
and the row stays in `signoff/pending` until the next top build. The well
tap item of `make check-targets` (`scripts/check_floorplan.tcl`) holds
every standard cell of each level within 25 um, the platform's tap
distance, of a tap in its row or a row beside it. It passes on both levels
(worst 12.5 um) and fails on `tests/cases/bad_taps.tcl`, a placed top with
814 taps taken out.
