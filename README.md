# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Floorplan of the top level: six partitions in a row between the west and east end regions, each with its two SRAMs at the south edge and its pin bands on the west and east edges](doc/images/pdm_top.png)

The top's own cells stand in the two end regions and the north margin, and
the bus crosses each 5.4 um channel between facing pin bands. The routed
pictures below show the metals of the final GDS of release 1.3, with a
magnified window in each: in the partition, a 6 um square of its
logic near the centre; at the top, the channel between `u_part_0` and `u_part_1`, which the
bus crosses on M4 and M6 between the pin bands.

![Routed layout of the top level: M2 to M7 over the six partitions and the end regions, and a 12 um window on the channel between the first two partitions](doc/images/pdm_top_routed.png)

![Routed layout of the partition: M1 to M6, and a 6 um window of its logic](doc/images/pdm_partition_routed.png)

`make doc-picture` draws these and the partition's floorplan from release 1.3's final DEFs and GDS, the
layout of commit `02a2961` (release 1.2's DEFs give the same floorplan
picture).

## Present release

The present release is 1.3. It repairs two faults of release 1.1's
function, which release 1.2 laid out again, and lays both levels out anew
in the same outlines, pins, pin order and ports:

- a register access that a `core_clk` reset meets after its effect is
  acknowledged once with the data read before the reset, and a `COMMIT` cut
  by the reset is never made twice ([Interface](doc/interface.rst),
  "Register access at a `core_clk` reset");
- the cross-polarization coupling turns the other polarization's
  fourth-power sum by the measured phase difference between the two sums
  before adding it, so clean 16QAM passes without a symbol error through any
  static phase difference at every weight (lane document, "Alignment").

Its sources are the frozen sources with the patches of `eco/` (release 1.1)
and `eco/release-1.3/`, applied to a copy by `make r13-src`. Its layout is
that of commit `02a2961`. Both levels are signed off on it from a clean
clone of commit `7af0984` with the release bars (run R13): SIGNOFF PASS,
29 checks for the partition and 30 for the top. Every project check passes
but the top's net-by-net estimate agreement, which stands in
`signoff/pending`. Its hand-off views are written and checked.
The commits, verdicts and figures of every release are in
[Releases](doc/releases.rst).

## Targets of release 1.3

Timing is read with the 5% derate and the uncertainties of the
specification. Figures that involve the SRAM rest on its typical-only
timing and power model and are estimates.

| target | specification | `pdm_partition` | `pdm_top` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps | met at 714 ps | +11.1 ps (flow +10.8 ps) | +20.2 ps (flow +20.1 ps) | sign-off `slack` (S13, R13) |
| hold at FF, 5% OCV, 8 ps | met | +10.4 ps (flow +10.3 ps) | +10.3 ps (flow +9.1 ps) | sign-off `slack` (S13, R13) |
| flat timing of both levels, both modes, SS, FF and TT | met | setup +10.8 ps, hold +10.3 ps | (same run) | `make flat-timing-1.3` (S13, R13) |
| throughput | 12 symbols a cycle | 12.000 | 12.000 | sign-off `bench` (S13, R13) |
| clean 16QAM through a static phase difference, every weight | no symbol error | none (runs `rotated_16qam`, `rotated_16qam_w16`) | (same runs) | sign-off `bench` (S13, R13) |
| register access at a `core_clk` reset | one stated outcome | 211 trials, 0 failed (run `core_reset_access`) | (same run) | sign-off `bench` (S13, R13) |
| partition utilization | 62%, 60.5 to 63.5% | 62.46% | | `make level-report-1.3` (S13, R13) |
| SLVT share of instances | at most 28% | 9.2% | 0.1% | `make level-report-1.3` (S13, R13) |
| outline, pins, pin order, ports | as releases 1.1 and 1.2 | kept | kept | sign-off `frozen` (S13, R13) |
| clock-pin slew at TT | at most 60 ps | 48.0 ps | 32.1 ps | `make level-report-1.3` (S13, R13) |
| port registers off the mean clock arrival | at most 30 ps | 10.7 ps | 12.9 ps | `make level-report-1.3` (S13, R13) |
| static IR drop, SRAMs at 3 mW | 0.8% partition, 2.2% top, 3% in all | 0.53% (3.7 mV at 62.2 mW) | 1.02% (7.1 mV at 379.7 mW); both levels 1.48% on VDD, 1.42% on VSS | sign-off `ir`, `make ir-sum-1.3` (S13, R13) |
| workload power at TT | reported | 62.21 mW | 379.68 mW for the block | sign-off `power` (S13, R13) |
| DRC, LVS, router violations | no error beyond a stock block's, 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, flow (S13, R13) |
| equivalence with release 1.3's RTL | proved | proved (equivalence checker; sign-off `equiv`, `rtl`) | proved (equivalence checker; sign-off `equiv`, `rtl`) | `make eq-1.3` (S13, R13) |
| scan chains, four states | shift and capture through all 16 chains | pass | pass | `make scan-sim-1.3`, `r13-xprop-sim` (S13, R13) |
| coverage, mutants | as release 1.1 | 99.78% lines, 96.33% branches; 29 of 30, 17 of 20 | 99.46% lines, 96.82% branches; 30 of 30, 19 of 20 | sign-off `coverage`, `mutants` (S13, R13) |

Runs: (S13) at commit `02a2961` in a working build: the sign-off command's
whole runs of `pdm_partition_r13` and `pdm_top_r13` with `--record`, and the
other parts of `make signoff-1.3` beside them
([run record 029](runs/029-release-1.3-signoff.rst)). (R13), `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit `7af0984` with an empty
build folder and HOME, built the same final DEFs and gave the same figures
([run record 032](runs/032-release-1.3-release-run.rst)). The faults, the
checks before and after the repairs, and the layout are in
[run record 028](runs/028-release-1.3.rst). The flow's figures are read on
the sign-off extraction.

## Status

Closed:

- specification, interface, review tables, bit-exact reference model and
  studies; full RTL at `LANES = 2` and a self-checking testbench with
  coverage and mutants above their bars;
- releases 1.0, 1.0.1 and 1.1, each signed off from a clean clone
  ([Releases](doc/releases.rst)); releases 1.0 and 1.1, with release 1.1's
  layout ECO script, build with their own targets outside `make signoff`
  and CI, and gave their final DEFs' recorded hashes at commit `b8f8587`;
- release 1.3's repairs, with the specification and the reference model
  first, testbench runs that fail before the repairs and pass after them,
  and a review of the change through concrete cases
  ([Design review](doc/design_review.rst), "Release 1.3");
- lane settings changed while windows are in flight: the reference model
  takes `N` and `W` for every input cycle, and five lane cases (37,040
  checks in all ten) pass on release 1.3's RTL (review rows J4 and J5);
- arbitrary polarization rotations: run `any_rotation` takes every
  partition group from reset through a random unitary rotation and checks
  every output bit for bit and free of symbol errors from block 160; the
  sign-off command's function group passes with it at both levels, with
  the same coverage and mutants ([run record 031](runs/031-any-rotation.rst));
- release 1.3 at both levels: SIGNOFF PASS with the release bars from a
  clean clone (R13, as S13), with scan shift, four states, flat timing,
  level reports, the IR sum and equivalence;
- `make handoff` of release 1.3 in the same working build: GDS, LEF,
  netlists, SPEF equal to the sign-off runs' extraction, Liberty views and
  constraints of both modes at SS, TT and FF, cell reports and a manifest of
  41 files, every check passing (run record 029);
- CI builds release 1.3 through routing at both levels with its early
  checks and equivalence, and the sign-off function group with run
  `any_rotation`; it passed in 19 minutes on a clean clone of `0aa571e`,
  with an empty HOME, and built the signed-off final DEFs byte for byte.

Open:

- the top's global-route estimate misses the net-by-net tolerance on its
  worst paths (90.1% of nets, 95% asked), port paths in sparse areas that
  one value a layer cannot follow; it stands in `signoff/pending`, and the
  error is pessimistic for setup;
- release 1.2 (a new layout of release 1.1's function for power) was never
  signed off, and its power goals stand in `signoff/pending`; release 1.3
  keeps its layout method, and its partition draws 62.21 mW
  ([Releases](doc/releases.rst), "Release 1.2");
- at the reset step size `E` = 4 the tracker takes up to about 400 blocks
  from reset to acquire a rotation at right angles to its reset normal
  (study in the [Tracker](doc/tracker.rst) document, "Acquisition from
  reset"); run `any_rotation` demultiplexes arbitrary rotations at `E` = 3,
  one of them 89 degrees from the reset normal, and no run covers
  acquisition at `E` = 4 (review row J6);
- no top-level run writes `CPE_LANEn` or `TRK_STEP` in traffic, so the
  cycle at which such a write reaches the lanes or the tracker is not
  checked ([Verification](doc/verification.rst), "Known gaps");
- the top is laid out and signed off with the partition's `func` views
  alone; flat timing in `shift` covers `core_rst_n` and `scan_en` (review
  row H9);
- the sign-off command's DRC deck runs on the windows that it draws;
- figures that rest on the SRAM (`fakeram7_128x64`) are estimates, and the
  GDS holds it as an empty cell for the chip's merge;
- one timing view serves all six partition copies and leaves `part_index`
  free ([Integration notes](doc/integration.rst), "Timing views against flat
  timing").

## Building

The project needs the machine's sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
[Tools](tools/README.rst), which also says which tool runs each step.
Verilator, OpenROAD (pictures and the sign-off extraction in the flow),
KLayout (the GDS merge and the layout pictures), Python 3 with NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` are used as
installed.

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs on a clean
checkout with an empty HOME and builds from an empty folder. Its parts run
side by side in one `make -j 12 --keep-going`: the sign-off command's source
checks of the frozen and release 1.3 configurations and the mutants, unit
tests, model checks, the four-state checks, release 1.3's patched sources
and their checks, the scripts' own cases, synthesis, release 1.3's layout
through detailed routing to GDS, its early sign-off checks and the
equivalence of both final netlists. Every part runs at a fixed thread count
(the `CI_*` variables of the Makefile), and synthesis and layout keep those
of `make signoff`. On a clean clone of commit `69acf1f`, with a sign-off
run beside it, CI passed in 22 minutes; the later commits change documents
and records only.

For your own builds, make `build/` a link to a folder of your choice (for
example under /var/cache); every stage then reruns only when the content of
its inputs changes.

| target | result |
|---|---|
| `make unit`, `make bench` | unit tests and the testbench of the frozen sources |
| `make r13-unit r13-model-test r13-bench` | the same on release 1.3's patched copy in `build/r13/src/` |
| `make layout-1.3` | both levels of release 1.3 from its RTL to GDS, in `build/r13/pnr/LEVEL/` |
| `make signoff` | release 1.3: release 1.2's layout beside it for the frozen tables, the whole sign-off runs of both levels, then the project's checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make signoff-1.3` | the same on layouts that stand |
| `make extraction-agreement-1.3 flat-timing-1.3 level-report-1.3 scan-sim-1.3 eq-1.3 ir-sum-1.3` | release 1.3's own checks |
| `make handoff` | release 1.3's hand-off views in `build/handoff-1.3/`, after `make signoff` |
| `make layout-1.2`, `make signoff-1.2`, `make handoff-1.2` | release 1.2 in `build/r12/` |
| `make layout`, `make signoff-1.0`, `make handoff-1.0` | release 1.0 in `build/pnr/` and `build/handoff/` |
| `make eco-layout`, `make signoff-1.1`, `make handoff-eco` | release 1.1, its layout ECO on release 1.0, in `build/eco/` |
| `make doc-picture` | the floorplan and routed pictures in `doc/images/` |

## Documents

| document | contents |
|---|---|
| [Plan](doc/plan.rst) | the specification: structure, arithmetic, timing, constraints, floorplan, clocking and power |
| [Interface](doc/interface.rst) | ports, registers, bus and chain formats, resets and the outcome of requests that meet |
| [Constraints](doc/constraints.rst) | clocks, modes, drivers, port budgets and the hold split of release 1.2 |
| [Integration notes](doc/integration.rst) | outlines, pins, budgets, clocks, supply, scan and the hand-off views |
| [Design review](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [Verification](doc/verification.rst) | the testbench runs and what each checks |
| [Release 1.1 ECO](doc/eco.rst) | the change, its patches, the layout ECO and its checks |
| [Releases](doc/releases.rst) | each release's commit, verdicts, figures and open items |
| [Runs](runs/table.rst) | the layout runs and the records of those that decided something |
