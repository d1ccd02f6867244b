# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Routed top level, metals M2 to M5: six partitions in a row between the west and east end regions, each with its two SRAMs at the south edge](doc/images/pdm_top.png)

## Release 1.1

Release 1.1 adds `TRK_STEP.HOLD`, which holds a partition's polarization
estimate: while it is set the Stokes tracker takes no update and, at a block
boundary that no update has reached, the matrix unit keeps its matrix, so the
rotation stays fixed (`doc/interface.rst`, "Tracker hold"). It is a
functional ECO on the routed partition of release 1.0, and the top keeps its
layout and takes the new partition's GDS and views. Release 1.0 stays as it
is and is signed off beside it. The change stands in `eco/` as patches to a
copy of the frozen sources, and `doc/eco.rst` describes how the ECO is built
and checked; `runs/022-tracker-hold-eco.rst` is its record.

Release 1.1 is signed off at commit `d7a3471`. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, with an empty
build folder and an empty HOME (R11), built both releases' layouts and ran
release 1.0's checks and then release 1.1's: every part of both passed, in
5 hours 5 minutes (18,321 s). The final DEFs have the hashes of the earlier builds (SHA-256
`52b47aea789d243f...` for release 1.0's partition, `50b1ba5c87a74c53...`
for the top, `375d5c574f8f99a2...` for the ECO's partition), and every
figure that the record holds lies within rounding of `runs/signoff.csv`.
`make handoff`'s two parts then ran in the same clone (H11): `make
handoff-1.0` (727 s, started while release 1.1's top run was under way) and
`make handoff-eco` (691 s, after the release run), each passing every check
of its own.

| level | release 1.0 (R11) | release 1.1 (R11) |
|---|---|---|
| `pdm_partition` | SIGNOFF PASS, 29 checks, `lock` and `record` included | `pdm_partition_eco`: SIGNOFF PASS, 30 checks, `lock`, `record`, `frozen` and `goals` included |
| `pdm_top` | SIGNOFF PASS, 30 checks, `lock`, `record`, `levels` and `goals` included | `pdm_top_eco`: SIGNOFF PASS, 31 checks, `lock`, `record`, `frozen`, `levels` and `goals` included |
| project checks | scan shift, four-state, flat timing, level reports, IR sum: all pass | top DEF unchanged, scan shift through the ECO's partition, four-state, flat timing, IR sum, mutants of the changed lines: all pass; the mutants 12 of 12 |
| `make handoff` (H11) | `build/handoff`: SPEF equal to sign-off's at SS, TT and FF; views of `func` and `shift` pass their check; 12 constraint files, both abstracts and the manifest of 41 files pass | `build/handoff-1.1`: the same checks pass against the ECO configurations' runs |

The figures of (E) came from the whole sign-off runs of both release 1.1
configurations, with `--record`, on the same ECO built in a working folder
(commits up to `1d299d9`), with the first version of run `hold`; (R11)
repeated each of them, and its mutants of the partition are those of the
present run `hold`.

| figure | release 1.0 | release 1.1 (E, R11) |
|---|---|---|
| partition cells added, removed, moved, resized | | 43, 2, 0, 0 (bounds 86, 5, 0, 0) |
| partition nets routed again | | 79 (bound 110) |
| top cells added, removed, resized; top DEF | | 0, 0, 0; release 1.0's, byte for byte |
| partition setup at SS, func and shift (sign-off) | +23.9 ps, +148.1 ps | +23.9 ps, +140.8 ps |
| partition hold at FF (sign-off) | +8.8 ps | +8.8 ps |
| flat timing of both levels, setup and hold | +13.5 ps, +10.1 ps | +12.9 ps, +10.1 ps |
| partition placed cells, SLVT share, off-list | 73,981, 14.2%, 0 | 74,022, 14.2%, 0 |
| longest scan chain in a partition | 1,016 flops | 1,018 flops |
| mutants of the partition, all and control | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 (E); 29 of 30, 17 of 20 (R11) |
| mutants of the changed lines (`make eco-mutants`) | | 12 of 12, 11 of them by run `hold` (commit `9720c64`) |

## Release 1.0.1

Release 1.0.1 is commit `c32a78a`. It keeps the layout of release 1.0
bit for bit and delivers timing views of both chip modes, `func` and
`shift`, on the extraction that timed the sign-off runs. RTL, testbench,
reference model, design files and bench vectors are those of release 1.0,
held by the lock. The commits after it change documents only.

`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
`c32a78a` with an empty build folder and an empty HOME (R1) passed every
part in 1 hour 44 minutes (6,262 s), and the final DEFs of both levels have release 1.0's
hashes (SHA-256 `52b47aea789d243f...` for the partition, `50b1ba5c87a74c53...`
for the top). Every figure of its sign-off reports equals the record of
release 1.0 (`runs/signoff.csv`); only the simulators' run times differ.
`make handoff` at the same commit (H1) built every view of both modes in
8.5 minutes (512 s) and passed each of its checks; `make handoff-index-study` there
wrote the study of `part_index`.

| level | release bars (R1), commit `c32a78a` | `make handoff` (H1), commit `c32a78a` |
|---|---|---|
| `pdm_partition` | SIGNOFF PASS, 29 checks, `lock` and `record` included | SPEF equal to sign-off's at SS, TT and FF; views of `func` and `shift` pass their check; 6 constraint files pass; abstract matches the DEF |
| `pdm_top` | SIGNOFF PASS, 30 checks, `lock`, `record`, `levels` and `goals` included | the same checks pass; top timed in both modes with the partition's views against flat timing |
| scan shift, four-state, flat timing, level reports, IR sum | all pass | manifest of 41 files passes |

`make handoff` rebuilds the views that chip integration takes into
`build/handoff/LEVEL/`: the GDS, the abstract LEF, Liberty views for each
mode at SS, TT and FF, the final netlist, SPEF at SS, TT and FF,
stand-alone constraints for each mode and corner, the cell-list and Vt
report, the top's timing read with the partition's views against flat
timing in both modes, and a manifest of hashes. It checks each abstract
against its layout, each set of views against the abstract and the arcs
that its mode must hold, each SPEF against the sign-off run's extraction net
by net, and each constraint file against the project's constraints.
[doc/integration.rst](doc/integration.rst) is the guide for the engineer
who places the block in the chip, and says which view serves which chip
mode.

## Release 1.0

Release 1.0 is commit `f80b24b`. Its RTL (frozen at `ee56602`),
constraints and flow are those of commit `83ed528`, whose `make signoff`
from a clean clone with an empty build folder passed every part (S): both
levels **SIGNOFF PASS**, the outline goals included, and every check of the
project's own. The release commit adds the record of that run; the layout
that it builds is the same, bit for bit.

| level | `make signoff` (S), commit `83ed528` | release bars (R), commit `f80b24b` |
|---|---|---|
| `pdm_partition` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks, `lock` and `record` included |
| `pdm_top` | SIGNOFF PASS, 28 checks with `levels` and `goals` | SIGNOFF PASS, 30 checks, `lock` and `record` included |
| scan shift, four-state, flat timing, level reports, IR sum | all pass | all pass |

Release 1.0 delivered views of `func` alone, on the layout flow's own
extraction.

## Targets and results

Each figure names the run that made it; the runs are listed below the
table. Timing is read with the 5% derate and the uncertainties of the
specification. Figures that involve the SRAM rest on its typical-only timing
model and are estimates.

| target | specification | `pdm_partition` | `pdm_top` | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps | met at 714 ps | +17.9 ps (sign-off +23.9 ps) | +20.1 ps (sign-off +32.0 ps) | flow, final stage (A); sign-off (S) |
| hold at FF, 5% OCV, 8 ps | met | +10.0 ps (sign-off +8.8 ps) | +21.0 ps (sign-off +19.9 ps) | flow, final stage (A); sign-off (S) |
| flat timing of both levels together, both modes, SS, FF and TT | met | setup +13.5 ps, hold +10.1 ps | (same run) | `make flat-timing` (S) |
| router violations | 0 | 0 | 0 | flow, final stage (A) |
| throughput | 12 symbols per cycle | 12.000 | 12.000 | testbench run `workload` (S) |
| cells (estimate 52,000 and 25,000) | at most 104,000 and 50,000 | 68,205 | 9,913 own; 418,733 at all levels, fill included | synthesis (S); sign-off (S) |
| off-list instances | 0 | 0 | 0 | cell report, synthesis and final (S) |
| SLVT share of instances | at most 28% | 13.8% synthesized, 14.2% final | 2.7% synthesized, 1.6% final | cell report, level report (S) |
| partition utilization | 62% | 60.97% placed, **62.09%** final (60.5 to 63.5% allowed) | | floorplan check, level report (S) |
| outline | 4:1, east-west; at most 19,900 and 139,000 um2 | 110.376 x 177.930 um, 19,639 um2 | 741.960 x 185.490 um, 4.0000:1, 137,626 um2 | floorplan check (S); sign-off goals (S) |
| channels between partitions | at most 10 um | | 5.40 um | level report (S) |
| end regions | at least 25 um | | 26.352 um each | floorplan check (S) |
| port registers off the mean clock arrival | at most 30 ps | 11.1 ps | 22.1 ps | sign-off `clocks` (S) |
| clock-pin slew at TT | at most 60 ps | 42.0 ps | 29.8 ps | sign-off `clocks` (S) |
| tracking loop | at most 13 cycles to the updated normal | 11 edges from the west pins | | `rtl/pdm_pkg.sv`, tracker unit test |
| static IR drop, SRAMs at 3 mW | 0.8% partition, 2.2% top, 3% in all | 0.58% (4.1 mV at 63.7 mW) | 0.89% (6.2 mV at 388.8 mW); both levels 1.47% on VDD, 1.32% on VSS | sign-off `ir` (S); `make ir-sum` (S) |
| DRC, LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` (S) |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks with levels and goals | sign-off (S) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` (S) |
| coverage | 90% of lines and branches | 99.8% lines, 95.9% branches | 99.6% lines, 96.8% branches | sign-off `coverage` (S) |

Runs: (S) `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
`83ed528` with an empty build folder and an empty HOME, which synthesized
both levels (RTL frozen at `ee56602`), laid them out, ran both whole sign-off
runs (recorded in `runs/signoff.csv`), the scan shift simulation on the
final netlists, the four-state check, flat timing, the level reports and the
IR-drop sum; the run took 1 hour 52 minutes (`runs/020-clean-signoff.rst`).
(A) the flow's own reports of the layout that (S) built. (R) `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of release 1.0, commit
`f80b24b`, which applied the release bars and compared every figure with the
record of (S). (R1) the same from a clean clone of release 1.0.1, commit
`c32a78a`: the same layout, bit for bit, and the same figures, every one.
The figures in the table are therefore those of (R1) as well. (H1) `make
handoff` after (R1) in the same clone, which also read the flat timing of
the whole block on the sign-off runs' extraction (setup +23.7 ps at SS, hold
+8.9 ps at FF; `doc/integration.rst`).

## Status

Closed:

- specification, interface, review table, bit-exact reference model and
  studies (`doc/`, `model/`);
- full RTL at `LANES = 2`, frozen at commit `ee56602` (`doc/plan.rst`);
- self-checking testbench, twelve runs, passing on the RTL, with coverage and
  mutants above their bars at both levels;
- constraints of both levels in both modes, approved cell list, synthesis and
  equivalence of the synthesized, placed and final netlists against the RTL;
- layout flow of both levels from floorplan to GDS, with both outlines pinned
  in the floorplan settings, scan chains stitched by location, clock trees,
  routing and an ECO stage, and no floorplan patch in a later stage
  (`runs/019-floorplan-patches.rst`);
- the partition's final utilization, 62.09% against the band of 60.5 to 63.5%
  (`runs/018-partition-utilization.rst`);
- one `make signoff` from a clean checkout, both levels SIGNOFF PASS with the
  outline goals, and every project check passing (S);
- hand-off views of both levels and the integration notes
  (`doc/integration.rst`, `make handoff`);
- release 1.0.1: Liberty views of `func` and `shift` for each level and
  corner, each set checked against its abstract and its mode's arcs; the
  hand-off SPEF equal, net by net, to the sign-off runs' extraction; the
  top timed in both modes with the partition's views against flat timing,
  every difference over 5 ps traced to its cause on measured paths, and the
  residue on selected bus slots traced to the view's free `part_index`
  (`doc/integration.rst`, `runs/021-handoff-views.rst`);
- the locked files now hold release 1.0's RTL, testbench, reference model,
  design files and bench vectors as the frozen design, copied unchanged;
  `signoff lock` passes;
- release 1.1, `TRK_STEP.HOLD`: specified in the interface and the reference
  model, patched into a copy of the frozen sources (`eco/`), made as an ECO
  on release 1.0's routed partition (43 cells added, 2 removed, none moved),
  the top's layout unchanged, with sign-off configurations of its own for
  both levels, frozen tables against release 1.0, goals derived from the
  change, the new run `hold`, mutants of every changed line, and its record
  (`doc/eco.rst`, `runs/022-tracker-hold-eco.rst`); signed off with the
  release bars at both levels in both configurations, release 1.0 and the
  ECO, by one `make signoff` from a clean clone of commit `d7a3471` (R11),
  with the hand-off views of release 1.1 in `build/handoff-1.1` beside those
  of release 1.0 (H11).

Open:

- release 1.1: `make handoff` ran as its two parts in (H11), `handoff-1.0`
  beside the end of the release run and `handoff-eco` after it, and not
  again as one command; `handoff-eco` prints make's warnings that the
  ECO's layout targets override the flow's, since it points the flow's
  folder at the ECO's;
- release 1.1: the top's `[frozen]` table starts from release 1.0's final
  netlist and keeps netlist, clock tree and ports, because the sign-off
  command refuses a start layout equal to the final one; placement and
  wiring rest on `make eco-top-unchanged`, which compares the DEFs byte for
  byte, and the top has no `cells_moved` or `nets_rerouted` figure;
- release 1.1: the copied cones repeat the address decode of the register
  slice (about twenty cells), both new flops went into chain 0 (1,018 flops
  against 1,015 to 1,016), and the sign-off command's twelve-run limit joins
  `regs` and `test_mode` in one run of the release 1.1 bench;
- release 1.1: run `hold` rests on its seed, whose properties the generator
  checks, and a release of `HOLD` always has block boundaries whose read
  falls while the write lands, where the generator requires the kept and a
  new matrix to be equal;
- the sign-off command's DRC deck ran on the windows that it draws: 44 of
  the partition's 216 and 285 of the top's 1,425;
- figures that rest on the SRAM (`fakeram7_128x64`) are estimates, because
  its timing model is typical-only and its power is the specification's
  3 mW; the GDS holds it as an empty cell for the chip's merge;
- one timing view serves all six copies of the partition, so it leaves
  `part_index` free: a bus input's setup arc is up to 11.5 ps pessimistic
  on a slot that the copy selects and up to 79.4 ps on one that it never
  selects, and each partition pin is a lumped load (2.1 to 3.4 ps on each
  top driver of a partition's `scan_en`); views of each copy were not made
  (`doc/integration.rst`, "Timing views against flat timing");
- the layout flow closes timing on its own extraction, which reads 11.9%
  more capacitance than the sign-off runs' in the partition and 5.6% more
  at the top; the top's sign-off runs time the partitions with the flow's
  views, and `make flat-timing` reads the flow's extraction too (on the
  sign-off runs' extraction the whole block has +23.7 ps of setup and
  +8.9 ps of hold slack, against +13.5 and +10.1 ps); closing on the
  sign-off extractor is left to a later release
  (`runs/021-handoff-views.rst`);
- two further hold savings were measured on an earlier layout and not
  taken: stitching the chains again by clock leaf after the tree, and
  splitting the port hold budget between the two ends of a channel
  (`runs/018-partition-utilization.rst`);
- the layout tool's options in the flow scripts were checked against
  OpenROAD's help by script; options of commands that the check could not
  parse (for example those inside other commands' arguments) were not.

## Using the repository

The test command is

    make ci

which `.ci/run` calls after installing what it needs. CI runs on a clean
checkout with an empty HOME. `.ci/run` removes `build/` (a link is removed,
not the folder that it points to) and runs `make ci` into an empty folder,
so every level is built afresh on every run. `make ci` runs its parts side
by side in one `make -j 12 --keep-going`: the sign-off command's source
checks (`lock`, `design`, `bench`, `coverage`) and mutants of each level
start with the unit tests, the model checks, the four-state check, the
cell-list report and synthesis; each level's early sign-off checks start
once it is placed, and its routed groups (routing, grid, macros and timing)
and the equivalence proof of its final netlist start once its final stage is
written. The layout flow, the floorplan and scan check, the scan shift
simulation and the hand-off checks' own cases run beside them. CI also
builds release 1.1: it applies the patches, runs the source checks of both
ECO configurations, the unit tests, model checks, testbench and four-state
check of the patched copy, builds the ECO on the layout that it has just
made, and runs both frozen checks, the top's DEF comparison and the scan
shift simulation through the new partition. Every part
runs at a fixed thread count (the `CI_*` variables of the Makefile), and
synthesis and layout keep those of `make signoff`, so that CI builds the
layout whose figures the record holds. A failure in any part fails CI once
the other parts have ended, and the end of the log names the failed parts
and checks. On a clean clone of commit `97a2c88` (release 1.1's sources)
with an empty HOME, CI passed in 45 minutes alone on the machine (25 GB of
memory at the peak of 30-second samples); on commit `c32a78a` (release 1.0.1), without the
parts of release 1.1, it had passed in 34 minutes.

For your own builds, make `build/` a link to a folder of your choice (for
example under /var/cache); every stage then reruns only when the content of
its inputs changes.

| target | result |
|---|---|
| `make unit` | unit tests of the tracker, the lane and the top-level smoke test |
| `make bench` | the top-level testbench, twelve runs |
| `make synth-partition synth-top` | netlists in `build/syn/LEVEL/` |
| `make layout` | both levels from the netlists to GDS, with the partition's views, in `build/pnr/LEVEL/` |
| `make check-floorplan` | floorplan and scan check of both placed levels |
| `make stage-area` | standard-cell area that each layout stage adds to the partition, by class |
| `make signoff-function signoff-early` | sign-off command, source and early checks |
| `make eq-final` | equivalence of both final netlists against the RTL |
| `make scan-sim xprop-sim flat-timing level-report ir-sum` | the project's own checks |
| `make signoff` | the whole sign-off runs of both levels of releases 1.0 and 1.1, one after the other, and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make handoff` | the hand-off views of both levels of release 1.0 in `build/handoff/` and of release 1.1 in `build/handoff-1.1/`, after `make signoff` |
| `make handoff-index-study` | the partition's view with `part_index` held at one copy's tie, read against the delivered view |
| `make eco-src` | release 1.1: the patches of `eco/` applied to a copy of the sources in `build/eco/src`, with the `hold` vectors |
| `make eco-unit eco-model-test eco-bench` | release 1.1: unit tests, model checks and testbench on the patched copy |
| `make eco-layout` | release 1.1: the partition's ECO on release 1.0's final database, its GDS and views, and the top's GDS, in `build/eco/pnr/LEVEL/` |
| `make eco-mutants` | release 1.1: mutants of every changed line against the testbench |
| `make scan-sim-eco xprop-sim-eco flat-timing-eco ir-sum-eco eco-top-unchanged` | release 1.1: the project's own checks |
| `make handoff-eco` | the hand-off views of release 1.1 alone, in `build/handoff-1.1/` |

The project needs the machine's sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Verilator, OpenROAD (pictures and
the hand-off SPEF), KLayout (the GDS merge), Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are used as installed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: structure, arithmetic, timing, constraints, floorplan, clocking and power |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and chain formats, resets and the outcome of requests that meet |
| [doc/integration.rst](doc/integration.rst) | for the chip's integration: outlines, pins, budgets, clocks, supply, scan and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each checks |
| [doc/eco.rst](doc/eco.rst) | release 1.1: the change, its patches, the layout ECO and its checks |
| [runs/table.rst](runs/table.rst) | the layout runs and the records of those that decided something |
