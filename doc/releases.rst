Releases
========

The block has been released three times. Release 1.0 is the first layout of
both levels, signed off from a clean checkout. Release 1.0.1 keeps that
layout and delivers timing views of both chip modes. Release 1.1 adds a
tracker hold as a functional ECO on release 1.0's routed partition.
Release 1.2 (a new layout for power) is built and checked but not signed
off. Release 1.3 (two repairs of the function) is signed off at both levels
from a clean checkout. Each
section below gives the release commit, what changed, the sign-off verdicts
and main figures with the runs that produced them, and what stayed open.

The runs are named by a letter in brackets, which the tables use. The figures
of the whole sign-off runs are kept in ``runs/signoff.csv``, the record that
the release bars compare with. Figures that involve the SRAM
(``fakeram7_128x64``) rest on its typical-only timing model and the
specification's 3 mW, so they are estimates.

Release 1.0
-----------

Release 1.0 is commit ``f80b24b``. Its RTL was frozen at commit ``ee56602``
with ``LANES = 2``, and its constraints and flow are those of commit
``83ed528``. The release commit adds only the record of the sign-off run of
``83ed528``, and the layout that it builds is the same, bit for bit.

The release holds the full RTL, the self-checking testbench with its twelve
runs, the constraints of both levels in both modes, the approved cell list,
synthesis and equivalence of the synthesized, placed and final netlists
against the RTL, and the layout flow of both levels from floorplan to GDS.
Both outlines are pinned in the floorplan settings, the scan chains are
stitched by location, and no later stage patches the floorplan. The
partition's final utilization is 62.09%, inside the band of 60.5 to 63.5%.

Runs
~~~~

.. list-table:: Runs of release 1.0
   :header-rows: 1

   * - run
     - what was run
   * - (S)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
       ``83ed528`` with an empty build folder and an empty HOME. It synthesized
       both levels, laid them out, ran both whole sign-off runs and recorded
       them, then ran the scan shift simulation on the final netlists, the
       four-state check, flat timing, the level reports and the IR-drop sum. It
       took 1 hour 52 minutes.
   * - (A)
     - The layout flow's own reports of the layout that (S) built.
   * - (R)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
       ``f80b24b``, which applied the release bars and compared every figure
       with the record of (S).

A first attempt at (S) asked for the release bars and the record in one
run. The sign-off command refused both levels before any check, because
the release bars compare with a record that a run of its own must write
first. No design or flow change followed.

.. list-table:: Sign-off verdicts of release 1.0
   :header-rows: 1

   * - level
     - ``make signoff`` (S), commit ``83ed528``
     - release bars (R), commit ``f80b24b``
   * - ``pdm_partition``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` included
   * - ``pdm_top``
     - SIGNOFF PASS, 28 checks with ``levels`` and ``goals``
     - SIGNOFF PASS, 30 checks, ``lock`` and ``record`` included
   * - scan shift, four-state, flat timing, level reports, IR sum
     - all pass
     - all pass

Figures
~~~~~~~

Timing is read with the 5% derate and the uncertainties of the
specification.

.. list-table:: Targets and results of release 1.0
   :header-rows: 1

   * - target
     - specification
     - ``pdm_partition``
     - ``pdm_top``
     - source
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 21 ps
     - met at 714 ps
     - +17.9 ps (sign-off +23.9 ps)
     - +20.1 ps (sign-off +32.0 ps)
     - flow, final stage (A); sign-off (S)
   * - hold at FF, 5% OCV, 8 ps
     - met
     - +10.0 ps (sign-off +8.8 ps)
     - +21.0 ps (sign-off +19.9 ps)
     - flow, final stage (A); sign-off (S)
   * - flat timing of both levels together, both modes, SS, FF and TT
     - met
     - setup +13.5 ps, hold +10.1 ps
     - (same run)
     - ``make flat-timing`` (S)
   * - router violations
     - 0
     - 0
     - 0
     - flow, final stage (A)
   * - throughput
     - 12 symbols per cycle
     - 12.000
     - 12.000
     - testbench run ``workload`` (S)
   * - cells (estimate 52,000 and 25,000)
     - at most 104,000 and 50,000
     - 68,205
     - 9,913 own; 418,733 at all levels, fill included
     - synthesis (S); sign-off (S)
   * - off-list instances
     - 0
     - 0
     - 0
     - cell report, synthesis and final (S)
   * - SLVT share of instances
     - at most 28%
     - 13.8% synthesized, 14.2% final
     - 2.7% synthesized, 1.6% final
     - cell report, level report (S)
   * - partition utilization
     - 62%
     - 60.97% placed, 62.09% final (60.5 to 63.5% allowed)
     -
     - floorplan check, level report (S)
   * - outline
     - 4:1, east-west; at most 19,900 and 139,000 um2
     - 110.376 x 177.930 um, 19,639 um2
     - 741.960 x 185.490 um, 4.0000:1, 137,626 um2
     - floorplan check (S); sign-off goals (S)
   * - channels between partitions
     - at most 10 um
     -
     - 5.40 um
     - level report (S)
   * - end regions
     - at least 25 um
     -
     - 26.352 um each
     - floorplan check (S)
   * - port registers off the mean clock arrival
     - at most 30 ps
     - 11.1 ps
     - 22.1 ps
     - sign-off ``clocks`` (S)
   * - clock-pin slew at TT
     - at most 60 ps
     - 42.0 ps
     - 29.8 ps
     - sign-off ``clocks`` (S)
   * - tracking loop
     - at most 13 cycles to the updated normal
     - 11 edges from the west pins
     -
     - ``rtl/pdm_pkg.sv``, tracker unit test
   * - static IR drop, SRAMs at 3 mW
     - 0.8% partition, 2.2% top, 3% in all
     - 0.58% (4.1 mV at 63.7 mW)
     - 0.89% (6.2 mV at 388.8 mW); both levels 1.47% on VDD, 1.32% on VSS
     - sign-off ``ir`` (S); ``make ir-sum`` (S)
   * - DRC, LVS
     - no error beyond a stock block's
     - pass
     - pass
     - sign-off ``drc``, ``lvs`` (S)
   * - whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks with levels and goals
     - sign-off (S)
   * - mutants
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - sign-off ``mutants`` (S)
   * - coverage
     - 90% of lines and branches
     - 99.8% lines, 95.9% branches
     - 99.6% lines, 96.8% branches
     - sign-off ``coverage`` (S)

The layout of the later commit ``e45a7d9``, which moves three of the layout
tool's options into its hooks, is the same bit for bit: both levels' final
DEF, netlist and SPEF and the partition's LEF have the same hashes.

Release 1.0 delivered hand-off views of ``func`` alone, written on the
layout flow's own extraction. The run record "make signoff from a clean
checkout" gives the sign-off reports' lines and the wall time of each
level's run, and the run table lists the layout runs that led to it.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

* The sign-off command's DRC deck ran on the windows that it draws: 44 of
  the partition's 216 and 285 of the top's 1,425.
* Figures that rest on the SRAM are estimates, and the GDS holds the SRAM as
  an empty cell for the chip's merge.
* The timing views covered ``func`` alone and were written on the flow's
  extraction. Release 1.0.1 replaced them.
* Two further hold savings were measured on an earlier layout and not
  taken: stitching the chains again by clock leaf after the tree, and
  splitting the port hold budget between the two ends of a channel (run
  record "partition utilization after the tree and repairs").

Release 1.0.1
-------------

Release 1.0.1 is commit ``c32a78a``. It keeps the layout of release 1.0 bit
for bit and delivers timing views of both chip modes, ``func`` and
``shift``, on the extraction that timed the sign-off runs. RTL, testbench,
reference model, design files and bench vectors are those of release 1.0,
held by the lock. The commits after it change documents only.

Runs
~~~~

.. list-table:: Runs of release 1.0.1
   :header-rows: 1

   * - run
     - what was run
   * - (R1)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
       ``c32a78a`` with an empty build folder and an empty HOME. It passed
       every part in 1 hour 44 minutes (6,262 s). The final DEFs of both levels
       have release 1.0's hashes (SHA-256 ``52b47aea789d243f...`` for the
       partition, ``50b1ba5c87a74c53...`` for the top), and every figure of its
       sign-off reports equals the record of release 1.0. Only the simulators'
       run times differ.
   * - (H1)
     - ``make handoff`` at the same commit, after (R1) in the same clone. It
       built every view of both modes in 8.5 minutes (512 s) and passed each of
       its checks. It also read the flat timing of the whole block on the
       sign-off runs' extraction: setup +23.7 ps at SS, hold +8.9 ps at FF.
       ``make handoff-index-study`` there wrote the study of ``part_index``.

A first release run, from a clean clone of commit ``9c4f0f9``, passed every
part (partition 29 checks, top 30, in 6,217 s), and ``make handoff`` there
passed every check in 460 s. That commit lacked the code that measures the
named paths of the top's timing comparison, so its comparison file had no
measured paths, and the release was made again at ``c32a78a``.

.. list-table:: Verdicts of release 1.0.1
   :header-rows: 1

   * - level
     - release bars (R1), commit ``c32a78a``
     - ``make handoff`` (H1), commit ``c32a78a``
   * - ``pdm_partition``
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` included
     - SPEF equal to sign-off's at SS, TT and FF; views of ``func`` and
       ``shift`` pass their check; 6 constraint files pass; abstract matches
       the DEF
   * - ``pdm_top``
     - SIGNOFF PASS, 30 checks, ``lock``, ``record``, ``levels`` and
       ``goals`` included
     - the same checks pass; top timed in both modes with the partition's
       views against flat timing
   * - scan shift, four-state, flat timing, level reports, IR sum
     - all pass
     - manifest of 41 files passes

The figures of release 1.0 stand unchanged, since (R1) gave the same
figures, every one.

What changed
~~~~~~~~~~~~

``make handoff`` rebuilds the views that chip integration takes into
``build/handoff/LEVEL/``: the GDS, the abstract LEF, Liberty views for each
mode at SS, TT and FF, the final netlist, SPEF at SS, TT and FF, stand-alone
constraints for each mode and corner, the cell-list and Vt report, the
top's timing read with the partition's views against flat timing in both
modes, and a manifest of hashes. It checks each abstract against its
layout, each set of views against the abstract and the arcs that its mode
must hold, each SPEF against the sign-off run's extraction net by net, and
each constraint file against the project's constraints. The integration
notes say which view serves which chip mode.

Every difference over 5 ps between the top timed with the partition's views
and flat timing was traced to its cause on measured paths, and the residue
on selected bus slots to the view's free ``part_index`` (integration notes,
"Timing views against flat timing"). The run record "hand-off views of both
modes on the sign-off runs' extraction" gives the extraction study and the
checks' own failing cases.

Open at release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

* One timing view serves all six copies of the partition, so it leaves
  ``part_index`` free. A bus input's setup arc is up to 11.5 ps pessimistic
  on a slot that the copy selects and up to 79.4 ps on one that it never
  selects, and each partition pin is a lumped load (2.1 to 3.4 ps on each
  top driver of a partition's ``scan_en``). Views of each copy were not
  made.
* The layout flow closes timing on its own extraction, which reads 11.9%
  more capacitance than the sign-off runs' in the partition and 5.6% more at
  the top. The top's sign-off runs time the partitions with the flow's
  views, and ``make flat-timing`` reads the flow's extraction too. On the
  sign-off runs' extraction the whole block has +23.7 ps of setup and
  +8.9 ps of hold slack, against +13.5 and +10.1 ps. Closing on the sign-off
  extractor was left to a later release.
* The layout tool's options in the flow scripts were checked against
  OpenROAD's help by script. Options of commands that the check could not
  parse, for example those inside other commands' arguments, were not.
* The DRC windows, the SRAM estimates and the two hold savings of release
  1.0 stayed as they were.

Release 1.1
-----------

Release 1.1 adds ``TRK_STEP.HOLD``, which holds a partition's polarization
estimate. While it is set the Stokes tracker takes no update and, at a
block boundary that no update has reached, the matrix unit keeps its
matrix, so the rotation stays fixed (see "Tracker hold" in the interface
document). It is a
functional ECO on the routed partition of release 1.0. The top keeps its
layout and takes the new partition's GDS and views. Release 1.0 stays as it
is and is signed off beside it. The change stands in ``eco/`` as patches to
a copy of the frozen sources, and the document "Release 1.1 ECO" describes
how the ECO is built and checked.

Release 1.1 is signed off at commit ``d7a3471``. Commit ``8a8cfef``, which
follows it, changes documents only.

Runs
~~~~

.. list-table:: Runs of release 1.1
   :header-rows: 1

   * - run
     - what was run
   * - (E)
     - The whole sign-off runs of both release 1.1 configurations, with
       ``--record``, on the same ECO built in a working folder (commits up to
       ``1d299d9``), with the first version of run ``hold``.
   * - (R11)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
       ``d7a3471`` with an empty build folder and an empty HOME. It built both
       releases' layouts and ran release 1.0's checks and then release 1.1's,
       and every part of both passed, in 5 hours 5 minutes (18,321 s). The
       final DEFs have the hashes of the earlier builds (SHA-256
       ``52b47aea789d243f...`` for release 1.0's partition,
       ``50b1ba5c87a74c53...`` for the top, ``375d5c574f8f99a2...`` for the
       ECO's partition), and every figure that the record holds lies within
       rounding of ``runs/signoff.csv``. It repeated each figure of (E), and
       its mutants of the partition are those of the present run ``hold``.
   * - (H11)
     - The two parts of ``make handoff`` in the same clone,
       ``make handoff-1.0`` (727 s, started while release 1.1's top run was under
       way) and ``make handoff-eco`` (691 s, after the release run), each
       passing every check of its own.

.. list-table:: Verdicts of release 1.1
   :header-rows: 1

   * - level
     - release 1.0 (R11)
     - release 1.1 (R11)
   * - ``pdm_partition``
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` included
     - ``pdm_partition_eco``: SIGNOFF PASS, 30 checks, ``lock``,
       ``record``, ``frozen`` and ``goals`` included
   * - ``pdm_top``
     - SIGNOFF PASS, 30 checks, ``lock``, ``record``, ``levels`` and
       ``goals`` included
     - ``pdm_top_eco``: SIGNOFF PASS, 31 checks, ``lock``, ``record``,
       ``frozen``, ``levels`` and ``goals`` included
   * - project checks
     - scan shift, four-state, flat timing, level reports, IR sum: all pass
     - top DEF unchanged, scan shift through the ECO's partition,
       four-state, flat timing, IR sum, mutants of the changed lines: all
       pass; the mutants 12 of 12
   * - ``make handoff`` (H11)
     - ``build/handoff``: SPEF equal to sign-off's at SS, TT and FF; views
       of ``func`` and ``shift`` pass their check; 12 constraint files,
       both abstracts and the manifest of 41 files pass
     - ``build/handoff-1.1``: the same checks pass against the ECO
       configurations' runs

Figures
~~~~~~~

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (E, R11)
   * - partition cells added, removed, moved, resized
     -
     - 43, 2, 0, 0 (bounds 86, 5, 0, 0)
   * - partition nets routed again
     -
     - 79 (bound 110)
   * - top cells added, removed, resized; top DEF
     -
     - 0, 0, 0; release 1.0's, byte for byte
   * - partition setup at SS, func and shift (sign-off)
     - +23.9 ps, +148.1 ps
     - +23.9 ps, +140.8 ps
   * - partition hold at FF (sign-off)
     - +8.8 ps
     - +8.8 ps
   * - flat timing of both levels, setup and hold
     - +13.5 ps, +10.1 ps
     - +12.9 ps, +10.1 ps
   * - partition placed cells, SLVT share, off-list
     - 73,981, 14.2%, 0
     - 74,022, 14.2%, 0
   * - longest scan chain in a partition
     - 1,016 flops
     - 1,018 flops
   * - mutants of the partition, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20 (E); 29 of 30, 17 of 20 (R11)
   * - mutants of the changed lines (``make eco-mutants``)
     -
     - 12 of 12, 11 of them by run ``hold`` (commit ``9720c64``)

The bounds follow from the change: the copied cones and at most one repair
buffer for each cell, at most the last gate of each of the five old cones
falling idle, no start cell moved or resized, and half as many rerouted
nets again as the 74 whose pins change. The flat timing's setup fell from
+13.5 to +12.9 ps on an output of the east end region, because its budget
counts from the mean clock arrival at the partitions' registers, which the
two new flops moved. The run record "the tracker hold ECO of release 1.1"
gives the patch's lines, the two builds that were discarded and the
release run's report lines.

CI on a clean clone of commit ``97a2c88`` (release 1.1's sources) with an
empty HOME passed in 45 minutes alone on the machine, with 25 GB of memory
at the peak of 30-second samples.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* ``make handoff`` ran as its two parts in (H11), ``handoff-1.0`` beside the
  end of the release run and ``handoff-eco`` after it, and not again as one
  command. ``handoff-eco`` prints make's warnings that the ECO's layout
  targets override the flow's, since it points the flow's folder at the
  ECO's.
* The top's ``[frozen]`` table starts from release 1.0's final netlist and
  keeps netlist, clock tree and ports, because the sign-off command refuses
  a start layout equal to the final one. Placement and wiring rest on
  ``make eco-top-unchanged``, which compares the DEFs byte for byte, and the
  top has no ``cells_moved`` or ``nets_rerouted`` figure.
* The copied cones repeat the address decode of the register slice (about
  twenty cells), both new flops went into chain 0 (1,018 flops against
  1,015 to 1,016), and the sign-off command's twelve-run limit joins
  ``regs`` and ``test_mode`` in one run of the release 1.1 bench.
* Run ``hold`` rests on its seed, whose properties the generator checks,
  and a release of ``HOLD`` always has block boundaries whose read falls
  while the write lands, where the generator requires the kept and a new
  matrix to be equal.
* The open items of release 1.0.1 stayed as they were.

Release 1.2
-----------

Release 1.2 is a new layout of both levels with the function of release 1.1
exactly, in release 1.1's outlines with the same pins, pin order and ports,
to recover power and margin. The RTL, model and testbench are release 1.1's
(the frozen sources with the patches of ``eco/``). The flow of release 1.2
is that of releases 1.0 and 1.1 with the settings of ``flow/release-1.2/``:

* the routed stages are timed and repaired on the sign-off extraction, and
  the global-route estimates use wire values fitted to it
  (``runs/024-signoff-extraction.rst``);
* each channel's hold budget is split between its two ends, 15 ps at the
  input and 30 ps at the output (the constraints document, "Hold budgets");
* the partition's scan chains are stitched again by clock leaf after the
  tree, and the top's hold repair aims for 10 ps without padding;
* the partition's clock leaves are driven one size down, except the two
  that carry the SRAMs, and setup slack beyond 10 ps is given back as power
  at global route (``runs/026-release-1.2-layout.rst``).

Releases 1.0 and 1.1 build at head with their own settings and give their
final DEFs' recorded hashes, which ``make signoff`` checks. A latent fault
of the flow was found and mended on the way: the clock stage could hang an
SRAM's clock on a gated leaf (``runs/025-sram-clock-on-gated-leaf.rst``).

Release 1.2 is not yet signed off. Its layout is that of commit
``eb93747``, and run (P12) of ``runs/027-release-1.2-signoff.rst`` gave its
figures: the whole sign-off runs of both configurations with ``--record``,
and every other part of ``make signoff-1.2`` beside them, in a working build
whose layouts of all three releases were made at that commit.

.. list-table:: Release 1.2 against release 1.1 (P12)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition setup at SS, hold at FF (sign-off)
     - +23.9 ps, +8.8 ps
     - +17.1 ps, +8.3 ps
   * - top setup at SS, hold at FF (sign-off)
     - +32.0 ps, +19.9 ps
     - +16.2 ps, +9.0 ps
   * - flat timing of both levels, setup and hold
     - +12.9 ps, +10.1 ps
     - +16.4 ps, +5.9 ps
   * - workload power at TT, partition and block
     - 63.72 mW, 388.82 mW
     - 61.47 mW, 375.32 mW (goals 60.53 and 369.4 missed)
   * - hold cells, partition and top
     - 1,667, 3,029
     - 648, 1,094
   * - SLVT share, partition and top
     - 14.2%, 1.6%
     - 7.1%, 0.3%
   * - partition utilization
     - 62.1%
     - 61.26%
   * - IR drop of both levels, VDD and VSS
     - 1.47%, 1.32%
     - 1.29%, 1.24%

The partition's run ends SIGNOFF OPEN, 28 checks passing and its power goal
open. The top's whole run passed every check but ``electrical``, which fails
on the slew of ``scan_mode`` into the partitions (1.0 ns at SS against
0.32 ns): release 1.1's repair on extracted wires mended it with a design
repair that the repair on the sign-off extraction lacks. Its power, IR,
levels and goals checks were run again once the partition's report stood:
IR passes, the power goal misses, and levels is open because the partition
is. The equivalence of both final netlists with release 1.1's RTL, flat
timing, scan shift, four-state, level reports, the hold and SLVT goals and
the IR sum pass. The top's global-route estimate misses its net-by-net
tolerance and stands in ``signoff/pending``.

Commit ``39a9405`` adds a design repair to the repair on the sign-off
extraction. On the top's routed database of ``eb93747`` its first round adds
three buffers on ``scan_mode`` and leaves no pin over a limit, with setup
and hold as before, and the sign-off command's ``electrical`` check passes
on it. The partition built at ``39a9405`` is ``eb93747``'s byte for byte.

Open: the whole sign-off of both levels laid out at ``39a9405``; a release run from
a clean clone and ``make handoff`` of release 1.2; the power goals, which
four layouts missed (``runs/026-release-1.2-layout.rst``); the earlier
releases' open items that concern the layout flow.

Release 1.3
-----------

Release 1.3 repairs two faults of release 1.1's function and lays both
levels out anew, in the same outlines, pins, pin order and ports. Its
sources are the frozen sources with release 1.1's patches of ``eco/`` and
release 1.3's of ``eco/release-1.3/``, applied to a copy that ``make
r13-src`` writes with every bench case generated again from the copy's
reference model. Both levels are synthesized from the copy and laid out
with release 1.2's layout settings (``flow/release-1.2/``).

* A register access that a ``core_clk`` reset meets after its effect is
  acknowledged once, with the data read before the reset, and is not
  performed again. The access state, the acknowledge and its data have no
  ``core_clk`` reset, and ``csr_ack`` stays up until ``csr_req`` falls
  (interface, "Register access at a ``core_clk`` reset").
* The coupling turns the Y fourth-power sum by the measured phase difference
  between the two sums before adding it, so it holds for any static phase
  difference between the outputs (lane document, "Alignment"). The
  latency is unchanged: ``PART_LAT`` = 245, ``TOTAL_LAT`` = 258.

The faults, the checks before and after and the layout (L13) are in
``runs/028-release-1.3.rst``, the sign-off runs (S13) in
``runs/029-release-1.3-signoff.rst``. ``make signoff`` now builds release
1.2's layout, which release 1.3's frozen tables start from, beside release
1.3's. Releases 1.0, 1.1 and 1.2 build with their own targets
(``make layout``, ``eco-layout``, ``layout-1.2``), outside ``make signoff``
and CI. Release 1.1's layout ECO script (``eco/pdm_partition.tcl``), which
release 1.3's layout does not need, runs there, and at commit ``b8f8587``
it and release 1.0 gave their final DEFs' recorded hashes.

.. list-table:: Release 1.3 against release 1.2 (S13 and P12)
   :header-rows: 1

   * - figure
     - release 1.2 (P12)
     - release 1.3 (S13)
   * - sign-off verdicts
     - partition SIGNOFF OPEN (power goal), top failed ``electrical``
     - partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks
   * - partition setup at SS, hold at FF (sign-off)
     - +17.1 ps, +8.3 ps
     - +11.1 ps, +10.4 ps
   * - top setup at SS, hold at FF (sign-off)
     - +16.2 ps, +9.0 ps
     - +20.2 ps, +10.3 ps
   * - flat timing of both levels, setup and hold
     - +16.4 ps, +5.9 ps
     - +10.8 ps, +10.3 ps
   * - workload power at TT, partition and block
     - 61.47 mW, 375.32 mW
     - 62.21 mW, 379.68 mW
   * - partition cells after synthesis
     - 67,768
     - 69,488
   * - partition utilization
     - 61.26%
     - 62.46%
   * - hold cells, partition and top
     - 648, 1,094
     - 624, 1,072
   * - SLVT share, partition and top
     - 7.1%, 0.3%
     - 9.2%, 0.1%
   * - IR drop, partition and top
     - 0.43%, 0.87%
     - 0.53%, 1.02% (both levels 1.48% and 1.42%)

Scan shift, the four-state check, flat timing, the level reports and the
equivalence of both final netlists with release 1.3's RTL pass. The top's
global-route estimate again misses its net-by-net tolerance (90.1% of the
nets of its worst paths, 95% asked) and stands in ``signoff/pending``.

``make handoff`` wrote and checked the hand-off views of release 1.3 in the
same build (run record 029).

.. list-table:: Release run of release 1.3
   :header-rows: 1

   * - run
     - what
     - result
   * - (R13)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
       ``7af0984`` (the sources, constraints and layout scripts of (S13)),
       empty build folder and HOME, 6,914 s
     - partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks;
       every project check passes, the estimate agreement through its
       pending row; final DEFs, figures and record as (S13)
       (``runs/032-release-1.3-release-run.rst``)

After the sign-off, the reference model came to take the lane settings for
every input cycle, and five lane cases change them while windows are in
flight (review rows J4 and J5). They pass on release 1.3's RTL unchanged,
and the lane document now names the edge at which a window takes its
settings. Run ``any_rotation`` then joined the bench: every partition group
acquires an arbitrary rotation from reset at ``E = 3`` and must be free of
symbol errors from block 160 (review row J6, run record 031). It passes on
the same RTL, and the sign-off command's function group passes with it at
both levels with the coverage and mutants of (S13).
