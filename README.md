# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Routed top level, metals M2 to M5: six partitions in a row between the west and east end regions, each with its two SRAMs at the south edge](doc/images/pdm_top.png)

Both levels pass the sign-off command's whole run: **SIGNOFF PASS** for
`pdm_partition` (28 checks) and for `pdm_top` (29 checks, with the levels
check), on the layout of commit `e4af5f4`. The design is **not yet signed
off**, because one of the project's own checks fails: the level report
holds the partition's final utilization, 63.82%, to a band of 60.5 to 63.5%
around the specification's 62% (62.1% placed). That miss is listed in
`signoff/pending`; see [Status](#status).

## Targets and results

Each figure names the run that made it, and the runs name their commits
below the table. Timing is read with the 5% derate and the uncertainties of
the specification. Figures that involve the SRAM rest on its typical-only
timing model and are estimates.

| target | specification | `pdm_partition` | `pdm_top` | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps | met at 714 ps | +14.8 ps (sign-off +22.1 ps) | +20.4 ps (sign-off +26.5 ps) | flow, final stage (A); sign-off (E, F) |
| hold at FF, 5% OCV, 8 ps | met | +12.4 ps (sign-off +12.0 ps) | +16.7 ps (sign-off +13.0 ps) | flow, final stage (A); sign-off (E, F) |
| flat timing of both levels together, both modes, SS, FF and TT | met | setup +14.8 ps, hold +12.4 ps | (same run) | `make flat-timing` (A) |
| router violations | 0 | 0 | 0 | flow, final stage (A) |
| throughput | 12 symbols per cycle | 12.000 | 12.000 | testbench run `workload` (C) |
| cells (estimate 52,000 and 25,000) | at most 104,000 and 50,000 | 68,205 | 9,913 own; 418,733 at all levels, fill included | synthesis (C); sign-off (F) |
| off-list instances | 0 | 0 | 0 | cell report, synthesis and final (A) |
| SLVT share of instances | at most 28% | 13.8% synthesized, 12.9% final | 2.5% synthesized, 1.3% final | cell report (C), level report (A) |
| partition utilization | 62% | 62.1% placed, **63.82% final (listed miss)** | | floorplan check, level report (A) |
| outline | 4:1, east-west | 109.566 x 176.040 um | 734.400 x 183.600 um, 4.0000:1 | floorplan check (A) |
| channels between partitions | at most 10 um | | 5.39 um | level report (A) |
| end regions | at least 25 um | | 25.002 um each | floorplan check (A) |
| port registers off the mean clock arrival | at most 30 ps | 15.4 ps | 15.8 ps | sign-off `clocks` (E, F) |
| clock-pin slew at TT | at most 60 ps | 48.2 ps | 30.1 ps | sign-off `clocks` (E, F) |
| tracking loop | at most 13 cycles to the updated normal | 11 edges from the west pins | | `rtl/pdm_pkg.sv`, tracker unit test |
| static IR drop, SRAMs at 3 mW | 0.8% partition, 2.2% top, 3% in all | 0.77% (5.4 mV at 62.5 mW) | 1.86% (13.0 mV at 381.3 mW); both levels 2.63% | sign-off `ir` (E, F); `make ir-sum` (A) |
| DRC, LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` (E, F) |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | sign-off (E, F) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` (C, F) |
| coverage | 90% of lines and branches | 99.8% lines, 95.9% branches | 99.6% lines, 96.8% branches | sign-off `coverage` (E, F) |

Runs: (A) `make layout` on commit `e4af5f4` (RTL `ee56602`), with `make
flat-timing level-report ir-sum` on that build; the partition's layout is
the same, bit for bit, as at commit `5c57e00`; (C) synthesis and the
testbench on RTL `ee56602`; (E) the whole sign-off run of `pdm_partition`
on the layout of (A), with `--record`; (F) the whole sign-off run of
`pdm_top` on the layout of (A), with `--record`, and with the top's scan
entry in `signoff/pdm_top.toml` as committed after `e4af5f4`
(`runs/017-top-signoff.rst`). (E) and (F) are in `runs/signoff.csv`.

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
- the whole sign-off run of each level: SIGNOFF PASS at both;
- the project's own checks: scan shift simulation through every chain at the
  top with a capture between two loads, four-state check after reset, flat
  timing across the hierarchy, cell-list and Vt report, and the IR-drop sum
  over both levels;
- hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, final netlist, SPEF, constraints of both modes and the cell
  report, with a manifest of hashes.

Open:

- the partition's final utilization, 63.82% against the level report's band
  of 60.5 to 63.5% (placed 62.1%; the clock tree, hold repair and ECO add
  1.7 points), listed in `signoff/pending`; until it is closed the design is
  not signed off;
- `make signoff` as one command from a clean checkout has not been run; its
  parts (`make layout`, both whole runs, the scan, four-state, flat timing,
  level and IR-sum checks) were run one by one on one build of commit
  `e4af5f4`;
- the sign-off command's DRC deck ran on the windows that it draws: 40 of
  the partition's 198 and 282 of the top's 1,406;
- two floorplan fixes stand as patches in later stages: the partitions'
  pitch on the top's M5 track grid (`runs/011-partition-pins-off-track.rst`)
  and the supply straps in the partition's east pin band
  (`runs/012-east-pin-band-straps.rst`).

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
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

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
