# Shakuhachi-PDM

Shakuhachi-PDM is the polarization demultiplexer and carrier recovery block of
a 100G coherent DSP. It takes twelve subcarriers of dual-polarization 16QAM
from the channelizer, removes the polarization rotation with Stokes-space
normal-vector tracking and the carrier phase with joint-polarization
fourth-power estimation, and hands one symbol per subcarrier per cycle to the
demapper. It runs at 1.4 GHz on ASAP7 as a top level, `pdm_top`, and six
copies of one hardened partition, `pdm_partition`, in a single row.

![Floorplan of the top level: six partitions in a row between the west and east end regions, each with its two SRAMs at the south edge and its pin bands on the west and east edges](doc/images/pdm_top.png)

The picture is drawn from the final DEFs of release 1.2 by `make
doc-picture`. The top's own cells stand in the two end regions and the north
margin, and the bus crosses each 5.4 um channel between facing pin bands.

## Present release

The present release is 1.2, a new layout of both levels with the function of
release 1.1 exactly, in release 1.1's outlines with the same pins and ports.
It closes the routed stages on the sign-off extraction, splits each
channel's hold budget between its two ends, stitches the partition's scan
chains again by clock leaf and drives the partition's clock leaves one size
down, to recover power. Its layout is that of commit `eb93747`, and the
figures below come from the sign-off runs and checks of that layout (run
(P12) below). The partition passes every check of the sign-off command but
its power goal, which misses and stands in `signoff/pending`: SIGNOFF OPEN,
28 checks passing. The top's whole run passed every check but `electrical`,
on the slew of `scan_mode` into the partitions, which commit `39a9405` mends
in the flow (see Open); its power, IR, levels and goals were judged in a
second run once the partition's report stood, where the power goal misses
too. A release run from a clean clone and the hand-off views of release 1.2
have not been made yet. The commits, verdicts and figures of every
release are in [Releases](doc/releases.rst).

## Targets of release 1.2

Timing is read with the 5% derate and the uncertainties of the
specification. Figures that involve the SRAM rest on its typical-only
timing and power model and are estimates.

| target | specification | `pdm_partition` | `pdm_top` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps | met at 714 ps | +17.1 ps (flow +17.0 ps) | +16.2 ps (flow +16.1 ps) | sign-off `slack` (P12) |
| hold at FF, 5% OCV, 8 ps | met | +8.3 ps (flow +10.1 ps) | +9.0 ps (flow +7.9 ps) | sign-off `slack` (P12) |
| flat timing of both levels, both modes, SS, FF and TT | met | setup +16.4 ps, hold +5.9 ps | (same run) | `make flat-timing-1.2` (P12) |
| workload power at TT | goal: 60.53 and 369.4 mW, 5% below release 1.1 | 61.47 mW, -3.5% (release 1.1: 63.72) | 375.32 mW for the block, -3.5% (release 1.1: 388.82) | sign-off `power`, `goals` (P12); missed, pending |
| hold cells | at most 833 and 1,514, half of release 1.0's | 648 (release 1.0: 1,667) | 1,094 (release 1.0: 3,029) | `make goals-1.2` (P12) |
| SLVT share of instances | not above release 1.0's 14.2% and 1.63% | 7.1% | 0.3% | `make goals-1.2` (P12) |
| partition utilization | 62%, 60.5 to 63.5% | 61.26% | | `make level-report-1.2` (P12) |
| outline, pins, pin order, ports | as release 1.1 | kept | kept | sign-off `frozen` (P12) |
| clock-pin slew at TT | at most 60 ps | 48.9 ps | 31.0 ps | `make level-report-1.2` (P12) |
| port registers off the mean clock arrival | at most 30 ps | 11.1 ps | 8.9 ps | `make level-report-1.2` (P12) |
| static IR drop, SRAMs at 3 mW | 0.8% partition, 2.2% top, 3% in all | 0.43% (3.0 mV at 61.5 mW) | 0.87% (6.1 mV at 375.3 mW); both levels 1.29% on VDD, 1.24% on VSS | sign-off `ir`, `make ir-sum-1.2` (P12) |
| DRC, LVS, router violations | no error beyond a stock block's, 0 | pass, pass, 0 | DRC not finished in this session, LVS pass, 0 | sign-off `drc`, `lvs`, flow (P12) |
| equivalence with release 1.1's RTL | proved | proved (eqcheck; sign-off `equiv`, `rtl`) | proved (eqcheck; sign-off `equiv`, `rtl`) | `make eq-1.2` (P12) |
| scan chains, four states | shift and capture through all 16 chains | pass | pass | `make scan-sim-1.2`, `xprop-sim-eco` (P12) |
| global-route estimate against sign-off extraction | level within 3%; 95% of the worst paths' nets within 25% or 0.1 fF | 0.987; pass | 1.020; 88.8% of nets, pending | `make extraction-agreement-1.2` (P12) |
| throughput, coverage, mutants | as release 1.1 | 12.000 symbols a cycle; 99.75% lines, 95.96% branches; 29 of 30, 17 of 20 | pass | sign-off `bench`, `coverage`, `mutants` (P12) |

Runs: (P12) at commit `eb93747` in a working build, whose layouts of
releases 1.0, 1.1 and 1.2 were all made at that commit: the sign-off
command's whole runs of `pdm_partition_r12` and `pdm_top_r12` with
`--record`, and every other part of `make signoff-1.2` beside them
([run record 027](runs/027-release-1.2-signoff.rst)). Building releases 1.0
and 1.1 there gave their final DEFs' recorded hashes. The flow's figures are
read on the sign-off extraction.

## Status

Closed:

- specification, interface, review tables, bit-exact reference model and
  studies; full RTL at `LANES = 2` and a self-checking testbench of twelve
  runs with coverage and mutants above their bars;
- releases 1.0, 1.0.1 and 1.1, each signed off from a clean clone
  ([Releases](doc/releases.rst)); building them at `eb93747` gave their
  final DEFs' recorded hashes, which `make signoff` checks;
- release 1.2's flow: routed stages timed and repaired on the sign-off
  extraction, global-route wire values fitted to it, the channel hold budget
  split (input 15 ps, output 30 ps) and derived in the constraints document,
  the chains stitched again by clock leaf, the top's hold repair at 10 ps
  without padding, smaller clock leaves and power recovery on positive
  slack;
- the review of the budget split and the extraction change through concrete
  cases ([Design review](doc/design_review.rst), "Release 1.2"), and the
  power breakdown that the changes were chosen from (run record "power of
  release 1.1 by cell class");
- CI builds release 1.2 through routing at both levels with its early checks
  and equivalence, and runs the source checks of every configuration.

Open:

- the top of release 1.2 at `eb93747` fails the sign-off command's
  `electrical` check: `scan_mode` reached the six partitions unbuffered,
  with 1.0 ns of slew against 0.32 ns at SS, because the repair on the
  sign-off extraction ran no design repair. Commit `39a9405` adds it: on the
  top's routed database its first round adds three buffers, and the
  sign-off command's `electrical` check then passes (13 of 13). The top laid
  out from its floorplan at that commit has not been signed off. The
  partition that CI built at that commit is byte for byte the one signed
  off (final DEF SHA-256 `1344efe2c92636af...`);
- the top's DRC check had not ended when this was written, and its whole
  run has no verdict line;
- the power goals of release 1.2: the partition draws 61.47 mW against
  60.53 (release 1.1: 63.72) and the block 375.32 mW against 369.4
  (release 1.1: 388.82), after four layouts were tried; both rows stand in
  `signoff/pending` with what limits them, and the next saving needs clock
  gates on idle registers, an RTL change;
- release 1.2 is not yet signed off from a clean clone with
  `SIGNOFF_FLAGS=--release`, nor has `make handoff` been run for it (see
  "Present release");
- the top's global-route estimate misses the net-by-net tolerance on its
  worst paths, port paths in sparse areas that one value a layer cannot
  follow (`make extraction-agreement-1.2`); the error is pessimistic for
  setup;
- the top is laid out and signed off with the partition's `func` views
  alone; flat timing in `shift` covers `core_rst_n` and `scan_en`, whose
  `shift` arcs are larger (review row H9);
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
KLayout (the GDS merge and the floorplan pictures), Python 3 with NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` are used as
installed.

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs on a clean
checkout with an empty HOME and builds from an empty folder. Its parts run
side by side in one `make -j 12 --keep-going`: the sign-off command's source
checks of all six configurations and the mutants, unit tests, model checks,
the four-state checks, release 1.1's patched sources and their checks, the
scripts' own cases, synthesis, release 1.2's layout through detailed routing
to GDS, its early sign-off checks and the equivalence of both final
netlists. Every part runs at a fixed thread count (the `CI_*` variables of
the Makefile), and synthesis and layout keep those of `make signoff`.
On a clean clone of commit `39a9405`, with other runs beside it, CI passed
in 30 minutes (28 minutes on `7971ae2`); the later commits change documents
only.

For your own builds, make `build/` a link to a folder of your choice (for
example under /var/cache); every stage then reruns only when the content of
its inputs changes.

| target | result |
|---|---|
| `make unit`, `make bench` | unit tests; the top-level testbench, twelve runs |
| `make layout-1.2` | both levels of release 1.2 from the netlists to GDS, in `build/r12/pnr/LEVEL/` |
| `make signoff` | release 1.2: the layouts of releases 1.0 and 1.1 beside it and their hash check, the whole sign-off runs of both levels, then the project's checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make signoff-1.2` | the same on layouts that stand |
| `make goals-1.2 extraction-agreement-1.2 flat-timing-1.2 level-report-1.2 scan-sim-1.2 eq-1.2` | release 1.2's own checks |
| `make handoff` | release 1.2's hand-off views in `build/handoff-1.2/`, after `make signoff` |
| `make layout`, `make signoff-1.0`, `make handoff-1.0` | release 1.0 in `build/pnr/` and `build/handoff/` |
| `make eco-layout`, `make signoff-1.1`, `make handoff-eco` | release 1.1 in `build/eco/` and `build/handoff-1.1/` |
| `make doc-picture` | the floorplan pictures in `doc/images/` |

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
