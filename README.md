# DIKDIK-TFU

DIKDIK-TFU is the environment-map fetch and filter unit of a mobile GPU
shader core. It samples octahedral and dual-paraboloid environment maps
stored as ETC2 and EAC blocks and filters eight bilinear footprints per core
cycle on hits, in ASAP7 at 1.06 GHz. It is built as one hardened slice,
`tfu_slice`, placed eight times, and a top level, `tfu_top`, that holds the
APB registers, the fetch arbiter and return path, MBIST control and the
shader core's two-stage 512-bit load-return bus. Each slice folds the four
taps of a footprint across map edges, looks them up in a 32-entry tag array,
decodes missing blocks and reads four copies of a decoded-block cache in
`fakeram7_64x256` SRAMs.

![placed top](runs/tfu_top_placed.png)

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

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
