# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Placed top level: six partitions in a row between the west and east end regions](doc/images/pdm_top_place.png)

The block is **not signed off**. The RTL, the testbench and the layout flow run
at full size through placement at both levels. Clock trees, routing, GDS and the
sign-off runs are the next stage (see [Status](#status)).

## Targets and results

Every figure comes from commit `FIGURES_COMMIT` and the run named beside it.
Placed timing is read at SS (0.63 V, 100 C) with ideal clocks, 5% derates and
21 ps setup uncertainty, before the clock tree. Figures that involve the SRAM
rest on its typical-only model and are estimates.

TARGETS_TABLE

## Status

STATUS_TEXT

## Using the repository

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the unit tests,
the model checks, the sign-off command's source checks (`lock`, `design`,
`bench`, `mutants`), synthesis, the cell-list report, the layout flow of both
levels through placement, the floorplan and scan check, the sign-off
command's early checks on both placed layouts and the equivalence proof of
both placed netlists against the RTL. `build/` is a link to a folder of your
choice (for example under /var/cache); every stage reruns only when the
content of its inputs changes.

| target | result |
|---|---|
| `make unit` | unit tests of the tracker, the lane and the top-level smoke test |
| `make bench` | the top-level testbench, nine runs |
| `make synth-partition synth-top` | netlists in `build/syn/LEVEL/` |
| `make pnr` | placed layouts, partition views and pictures in `build/pnr/LEVEL/` |
| `make check-floorplan` | floorplan and scan check of both placed levels |
| `make signoff-function signoff-early` | sign-off command, source and early checks |
| `make eq-placed` | equivalence of both placed netlists against the RTL |

The project needs the machine's sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Verilator, OpenROAD (pictures only),
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` are used as installed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: structure, arithmetic, timing, constraints, floorplan, clocking and power |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and chain formats, resets and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each checks |
| [runs/table.rst](runs/table.rst) | the layout runs and the records of those that decided something |
