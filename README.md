# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Routed top level, metals M2 to M5: six partitions in a row between the west and east end regions, each with its two SRAMs at the south edge](doc/images/pdm_top.png)

The block is **not signed off**. Both levels are built at full size from the
RTL to GDS, routed with no router violation and timed with margin at every
corner. The partition is signed off (SIGNOFF PASS on its whole run); the
top's whole sign-off run has not been made yet (see [Status](#status)). The
open items are listed in `signoff/pending`.

## Targets and results

Each figure names the run that made it, and the runs name their commits
below the table. Timing is read with the 5% derate and the uncertainties of
the specification. Figures that involve the SRAM rest on its typical-only
timing model and are estimates.

| target | specification | `pdm_partition` | `pdm_top` | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps | met at 714 ps | +14.8 ps | +30.7 ps | flow, final stage (A) |
| hold at FF, 5% OCV, 8 ps | met | +12.4 ps (sign-off +12.0 ps) | +11.1 ps (sign-off -1.1 ps in `shift`, one endpoint) | flow, final stage (A), sign-off `slack` (E, CI) |
| flat timing of both levels together, both modes, SS, FF and TT | met | setup +7.4 ps, hold +9.7 ps | (same run) | `make flat-timing` (B) |
| router violations | 0 | 0 | 0 | flow, final stage (A) |
| throughput | 12 symbols per cycle | 12.000 | 12.000 | testbench run `workload` (C) |
| cells (estimate 52,000 and 25,000) | at most 104,000 and 50,000 | 68,205 | 9,913 own | synthesis (C) |
| off-list instances | 0 | 0 | 0 | cell report, synthesis and final (A) |
| SLVT share of instances | at most 28% | 13.8% | 2.5% | cell report, synthesis (C) |
| partition utilization | 62% | 62.1% placed | | floorplan check (A) |
| outline | 4:1, east-west | 109.566 x 176.040 um | 734.400 x 183.600 um, 4.0000:1 | floorplan check (A) |
| channels between partitions | at most 10 um | | 5.40 um | floorplan check (A) |
| end regions | at least 25 um | | 25.002 um each | floorplan check (A) |
| port registers off the mean clock arrival | at most 30 ps | 15.4 ps (E) | 20.6 ps (D) | sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 48.2 ps (E) | 31.0 ps (D) | sign-off `clocks` |
| tracking loop | at most 13 cycles to the updated normal | 11 edges from the west pins | | `rtl/pdm_pkg.sv`, tracker unit test |
| static IR drop, SRAMs at 3 mW | 0.8% partition, 2.2% top, 3% in all | 0.77% (5.4 mV at 62.5 mW) | not run | sign-off `ir` (E) |
| DRC, LVS | no error beyond a stock block's | pass | not run | sign-off `drc`, `lvs` (E) |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | not run | sign-off (E) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` (C) |
| coverage | 90% of lines and branches | 99.8% lines, 95.9% branches (E) | 99.6% lines, 96.8% branches (C) | sign-off `coverage` |

Runs: (A) `make layout` on commit `5c57e00` (RTL `ee56602`); (B) flat
timing on the layout of the same RTL one flow revision earlier (commit
`313cd99`, record in `tools/README.rst`); (C) synthesis and the testbench on
RTL `ee56602`; (D) the sign-off command's timing groups on the routed layout
of run 014 (`runs/014-signoff-groups.rst`); (E) the whole sign-off run of `pdm_partition` on the layout of (A), with
`--record` (`runs/signoff.csv`).

## Status

Closed:

- specification, interface, review table, bit-exact reference model and
  studies (`doc/`, `model/`);
- full RTL at `LANES = 2`, frozen at commit `ee56602` (`doc/plan.rst`);
- self-checking testbench, twelve runs, passing on the RTL, with coverage and
  mutants above their bars at both levels;
- constraints of both levels in both modes, approved cell list, synthesis and
  equivalence of the synthesized, placed and final netlists against the RTL;
- layout flow of both levels from floorplan to GDS, with scan chains stitched
  by location, clock trees, routing and an ECO stage;
- the project's own checks: scan shift simulation through every chain at the
  top with a capture between two loads, four-state check after reset, flat
  timing across the hierarchy, cell-list and Vt report and level reports.

Open:

- the top's whole sign-off run (`make signoff`), and with it the top's
  `levels`, `ir`, `drc` and `lvs` checks; the partition's whole run passes;
- the top's hold in `shift` at FF, which the sign-off command reads as
  -1.1 ps on one endpoint (`scan_en` to the north-margin reset register
  `part_rst_n[0]`), against +11.1 ps by the flow's own extraction; listed in
  `signoff/pending`, to be closed by an ECO delay on that pin;
- the IR-drop sum over both levels (`make ir-sum`), which waits for the top's
  whole run;
- hand-off views beyond GDS, netlists, LEF and Liberty (SPEF and SDC are
  written by the flow but not yet collected into a release folder).

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks. It runs outside CI.

## Using the repository

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the unit tests,
the model checks, the sign-off command's source checks (`lock`, `design`,
`bench`, `coverage`, `mutants`), the four-state check, synthesis, the
cell-list report, the layout flow of both levels to GDS, the floorplan and
scan check, the scan shift simulation, the sign-off command's early checks on
both placed layouts, the equivalence proof of both final netlists against
the RTL and the sign-off command's routing, grid, macro and timing groups on
both routed levels. `build/` is a link to a folder of your
choice (for example under /var/cache); every stage reruns only when the
content of its inputs changes.

| target | result |
|---|---|
| `make unit` | unit tests of the tracker, the lane and the top-level smoke test |
| `make bench` | the top-level testbench, twelve runs |
| `make synth-partition synth-top` | netlists in `build/syn/LEVEL/` |
| `make layout` | both levels from the netlists to GDS, with the partition's views, in `build/pnr/LEVEL/` |
| `make check-floorplan` | floorplan and scan check of both placed levels |
| `make signoff-function signoff-early` | sign-off command, source and early checks |
| `make eq-final` | equivalence of both final netlists against the RTL |
| `make scan-sim xprop-sim flat-timing level-report ir-sum` | the project's own checks |
| `make signoff` | the whole sign-off of both levels and the project's own checks |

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
