Floorplan and power grid
------------------------

The block is one row of six identical partitions between the channelizer to
the south and the demapper to the north. The through-bus enters the row at
the west end region, crosses every partition and every channel on straight
wires, and leaves at the east end region. The floorplan follows that data
flow: every partition port sits on the edge that faces its neighbour, west and
east pins of one signal stand at one height, and the top keeps its own logic
in the two end regions and the north margin.

The figures below come from the flow on the netlists of the RTL frozen at
commit ``ee56602``: 68,205 partition cells (16,250 flip-flops, two SRAMs)
and 9,913 top cells. Both outlines are pinned in the flow's settings
(``pinned_outline`` in ``flow/pdm_partition/setup.tcl``, ``die_outline`` in
``flow/pdm_top/setup.tcl``), so that a later synthesis cannot move what the
chip's floorplan takes, and the floorplan check holds each placed layout to
them. Timing that involves the SRAM rests on its typical-only model and is
an estimate.

Partition outline
~~~~~~~~~~~~~~~~~

The outline holds the final layout at the specification's 62% utilization.
Utilization counts every cell over the core, the SRAMs and taps included,
and leaves fill and decaps out. The area that layout adds was measured
stage by stage with ``scripts/stage_area.py`` on the flow of commit
``e267830`` (``runs/018-partition-utilization.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - cells of the frozen netlist, every flop as its scan twin
     - 10,817 um2
   * - SRAMs
     - 722 um2
   * - taps
     - 79 um2
   * - added at placement: port buffers, scan enable tree, setup repair, ties
     - 319 um2 (2.9%)
   * - added after placement: clock tree, hold buffers
     - 220 um2 (2.0%)
   * - final
     - 12,158 um2
   * - core at 62%
     - 19,609 um2

The height is then the least whole number of rows for which the top, at
exactly 4:1, still leaves both end regions at least 25 um wide, so every
micron of width costs 1.5 um of height. Each partition must also stand at a
multiple of the 0.048 um M5 pitch, where the top's tracks meet its north
pins, which holds when the partition pitch and the end region are whole
multiples of it. The outline below meets all three, with one row height free
at the south and north edges, so that the outer rails lie inside it.

.. list-table::
   :header-rows: 1

   * - item
     - first figure
     - pinned
   * - outline
     - 91.8 x 150.12 um
     - 110.376 x 177.930 um, 19,639 um2 (at most 19,900)
   * - sites and rows
     - 1,700 by 556
     - 2,044 by 657, plus one free row height at each of the south and north edges
   * - core
     -
     - 19,580 um2
   * - aspect
     - about 1:1.6
     - 1:1.61
   * - utilization after placement
     -
     - 60.97% (60.5 to 63.5% allowed)
   * - utilization of the final layout
     -
     - 62.09% (60.5 to 63.5% allowed)

The netlist alone, at 62% after placement as the flow sized it before,
would take 109.566 x 176.040 um. That outline ended at 63.82%, above the
band, because the tree and the hold repair came on top
(``runs/018-partition-utilization.rst``).

Memories
^^^^^^^^

Both SRAMs sit on the south edge at the middle of the partition, back to
back. The lane 0 memory is the western one, unmirrored, with its pin edge
facing west. The lane 1 memory is mirrored about its vertical axis and faces
east. Each pin edge therefore looks at the logic of its own lane, and the
west and east edges stay free for the bus registers. The flow finds them by
their cell (``fakeram7_128x64``) and orders them by instance name.

Rows end 2.16 um from each pin edge, which leaves room for the pin access and
the hold buffers that the SRAM inputs need, and 1.08 um north of the SRAMs.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``bus_west_in*``, ``mtx_west_in``, ``mtx_west_out``, ``cfg_west_in*``, ``rsp_west_out*``, ``scan_in``
     - M4 and M6
   * - east
     - ``bus_east_out*``, ``mtx_east_in``, ``mtx_east_out``, ``cfg_east_out*``, ``rsp_east_in*``, ``scan_out``
     - M4 and M6
   * - north
     - ``core_clk`` at the middle, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``part_index`` beside it
     - M5

Each west port and the east port that it meets in the next partition are one
pair, placed at the same height on the same layer (``bus_west_in_data[i]``
with ``bus_east_out_data[i]``, ``mtx_west_in`` with ``mtx_east_out``,
``mtx_west_out`` with ``mtx_east_in``, ``scan_in[i]`` with ``scan_out[i]``,
and so on). The 676 pairs, two of them east pins alone
(``bus_east_out_ovalid`` and ``bus_east_out_ocommit``), are spread from north
to south over the edge. Every pin is at least two tracks from the next one on
its layer, and no pin shares a height with an M6 supply strap.

The order from north to south is: the bus flags, the configuration and
response chains, both matrices, then the bus data. The bus data go bit by bit,
with the twelve slots of one symbol bit side by side, because each lane takes
its symbol from one of six slots that ``part_index`` selects. Ordered slot by
slot, the six candidates of one bit lay up to 150 um apart. The sixteen scan
pairs are spread evenly over the edge, one to each chain's band of flops, so
that each chain starts and ends beside its own flops. ``runs/004-bus-pin-order.rst``
and ``runs/005-scan-pin-spread.rst`` give the effect of both.

Partition power grid
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - use
   * - M1, M2
     - 0.018 um rails along the rows
     - cell supply
   * - M5
     - 0.12 um VDD and VSS straps, 5.4 um pitch, centred between the west and east edges (first pair at 1.032 um)
     - joins the rails to M6
   * - M5 over the SRAMs
     - 0.12 um straps at 2.16 um pitch
     - crosses the SRAMs' M4 supply bars
   * - M6
     - 0.288 um VDD and VSS straps, 5.4 um pitch
     - supply pins of the partition

The M6 straps are the only supply pins. The grid builder also pins every rail
and strap that touches the outline, and the flow removes those pins, so that
the top feeds the partition on M6 alone. The M5 strap pairs are centred between
the west and east edges with at least 0.5 um to spare at each, so that no
strap and no via stack stands in a pin band, and the floorplan stops if any
supply via or short supply shape lies within 0.4 um of either edge
(``runs/019-floorplan-patches.rst``). Taps stand every 25 um
in each row and at every row end, which keeps every cell within 24.9 um of a
tap, the rows beside the SRAMs included.

The partition's share of the IR drop is 0.8%. It is fed at all its M6 pins,
so its drop is that of the M1 and M2 rails between M5 straps (about 0.4 mV)
and of the M5 straps between M6 straps (about 1.2 mV), at the placed power
estimate below. The total of 0.2% is a quarter of the share. The sign-off
analysis of the final layout, with the centred straps and the SRAMs at 3 mW,
reads 0.58% (4.1 mV at 63.7 mW, commit ``83ed528``), so the pinned outline
keeps the partition within its share.

Top outline
~~~~~~~~~~~

The die height is the partition height plus the south strip and the north
margin. The width is four times the height, and the two end regions take what
is left after six partitions and five channels.

.. list-table::
   :header-rows: 1

   * - item
     - first figure
     - pinned
   * - partition height
     - 150.12 um
     - 177.93 um
   * - south strip
     - 1.08 um
     - 1.08 um
   * - north margin
     - 6.48 um
     - 6.48 um
   * - die
     - 630.72 x 157.68 um
     - 741.96 x 185.49 um, exactly 4:1, 137,626 um2 (at most 139,000)
   * - channels
     - five of 5.4 um
     - five of 5.4 um
   * - end regions
     - 26.46 um each
     - 26.352 um each

The partitions are found by their cell and placed in the order of the index
in their instance names, ``u_part_0`` at the west end, at x = 26.352 +
115.776 k um and y = 1.08 um, unmirrored and fixed. Both 26.352 um and
115.776 um are whole multiples of the 0.048 um M5 pitch (549 and 2,412), so
every partition's north pins lie on the top's M5 tracks as placed. The
floorplan then aligns every partition to those tracks, which moves nothing
with these figures, and the floorplan check fails a partition off the pitch.
The floorplan stops if the partition's outline gives a die other than the
pinned one.

The top's rows cover the two end regions to their full height and the north
margin across the whole die. The channels and the south strip have no rows,
so no cell and no rail stands in them, and a placement blockage lies over the
partitions and channels. A channel carries only the straight wires between
facing partition pins, and the flow keeps those nets as they are, because a
repeater on one of them would have to stand outside the channel. The M4 and M6
tracks of the top are shifted to run on the partitions' own, so that these
wires meet the pins on track.

Top pins
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west, within the north margin
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - M4 and M6
   * - west, below
     - ``reg_clk``, ``reg_rst_n``, ``csr_*``, ``scan_in``
     - M4 and M6
   * - east
     - ``scan_out``
     - M4 and M6
   * - south, west end region
     - ``chn_valid``, ``chn_data``
     - M3, M5 and M7
   * - north, east end region
     - ``dmp_valid``, ``dmp_data``
     - M3, M5 and M7

The ``core_clk`` trunk, the reset and the scan enable enter where the north
margin starts, so they run east along the margin to each partition's north
pins. ``dmp_`` has 396 pins, 384 data and 12 valids. At two-track spacing on
M5 and M7 alone they need 25.3 um before corner keep-outs and the M7 straps,
more than the end region holds, so M3 takes a third of them. ``chn_data`` and
``dmp_data`` go bit by bit, like the partition's bus pins.

Top power grid and bumps
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - use
   * - M1, M2
     - 0.018 um rails along the rows
     - cell supply in the end regions and north margin
   * - M7
     - 0.544 um VDD and VSS straps, 10.8 um pitch, over the whole die
     - joins the rails and the partitions' M6 pins to M8
   * - M8
     - 1.6 um VDD and VSS straps, 1.0 um apart, 5.4 um pitch
     - power only
   * - M9
     - 1.6 um VDD and VSS straps, 1.0 um apart, 5.4 um pitch
     - power only, supply pins, bumps

The M6 to M7 vias over the partitions and in the rail stacks use a cut pitch
of 0.078 um, and the M8 to M9 vias one of 0.114 um, because the grid builder's
default cut spacing breaks the kit's via rules there. M7 is the only layer on
which top signals cross a partition, north to south, and the straps take a
sixth of its tracks. The platform gives M8 and M9 no resistance, so the flow
sets 8.4e-3 and 8.9e-3 on them for its own analysis.

The top's share of the IR drop is 2.2%, from the bumps to the partition pins.
A placed partition draws about 0.18 W at the typical corner with the default
switching activity, before its clock tree, and the top's own cells 0.01 W.
Counting 0.2 W a partition, the block draws 1.2 W over 0.12 mm2, or 14 A/mm2
at 0.7 V. The bumps are 10.8 um square pads on a 21.6 um grid, VDD and VSS on
a checkerboard, so that each rail's bumps stand 30.5 um apart on the diagonal
and each feeds 933 um2 (about 13 mA). Each rail has 30% of M8 and of M9, which at
0.4 ohm a square gives 1.35 ohm a square per rail. Spreading from a pad of
5.4 um radius over the 17.2 um radius that it feeds costs
I R / 2 pi (ln(17.2 / 5.4) - 0.45), about 2.1 mV, and the M7 straps and
their vias add about 0.5 mV. The total of 0.4% leaves room for the sign-off
analysis to read several times the estimate and stay within 2.2%.

The floorplan writes the bumps to ``build/pnr/pdm_top/bumps.toml`` as source
points on the M9 straps under each pad (256 pads, three points along each
strap of the pad's net), under ``[power.sources]``, where the sign-off
configuration can include them.

Scan chains
~~~~~~~~~~~

Synthesis maps every flip-flop to ``DFFHQNx*``. After the floorplan each one
becomes the ``SDFHx*`` of the same drive and Vt. After the first, timed global
placement every SE pin, those of the clock gates included, joins
``scan_en``, and the chains are stitched by location. Repair then builds a
tree of buffers for ``scan_en``. The enable joins only after that first
placement, because timing repair during placement buffered it with inverters
(``runs/002-scan-enable-tree.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - order
   * - partition
     - 16 of 1,015 or 1,016 flops
     - ``scan_in[i]`` to ``scan_out[i]``, one horizontal band of flops each, west to east in columns
   * - top
     - 16, each through all partitions
     - ``scan_in[i]``, the west end's flops, ``u_part_0`` to ``u_part_5`` in index order, the east end's flops, ``scan_out[i]``

At the top each flop goes to the end region nearer to it. Where a chain
changes clock domain, a ``DLLx1`` lockup latch, open while the source clock is
low, stands between the domains, and ``core_clk`` flops come next to the
partitions. The flops of each synchronizer (names that match ``*sync*``) stay
together in stage order, so that no chain ends on a first stage.

Checks
~~~~~~

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF
of each level and the flow's settings, and fails on any miss. It holds each
level to the outline, the end regions, utilization, keep-outs, pin edges and
pairs, SRAM placement and orientation, routing layers (partition M1 to M6, top
M1 to M7 with M8 and M9 for supply only), complete and balanced scan chains
and a ``scan_en`` that reaches every SE pin through buffers alone.

Placed results
~~~~~~~~~~~~~~

.. list-table:: After the placement stage, commit ``83ed528``
   :header-rows: 1

   * - level
     - instances
     - utilization
     - WNS at SS
     - TNS at SS
     - hold WNS at FF
   * - partition
     - 74,620
     - 60.97%
     - 24.7 ps
     - 0
     - 26.3 ps
   * - top
     - 15,060
     - 13.2% of its own rows
     - 60.6 ps
     - 0
     - 28.8 ps

Timing is read with ideal clocks, the 5% derates and the setup uncertainty,
after the placement stage's own repair and before the clock tree. Before
the RTL was pipelined and the reset bypass was moved, the placed partition
missed on 13 registers in the Stokes tracker, the rotators' sums and one
estimator stage, and the top on 14 registers reached from ``core_rst_n``
(``runs/table.rst``).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

Each level goes from placement through four more stages, each with a
script in ``flow/LEVEL/``: ``clock``, ``route``, ``eco`` and ``final``. You
build them one by one with ``make cts-partition``, ``route-partition``,
``eco-partition``, ``final-partition`` and ``gds-partition`` (and the same
for ``-top``), or all at once with ``make layout``, which takes both levels
from their netlists to GDS with the partition's abstract, its three timing
views and the pictures. Every stage
after the tree reads the constraints with ``clock_tree_built`` set, so the
port budgets count from the registers' mean clock arrival, and it times
``func`` and ``shift`` together at SS and FF.

The partition has one tree from the approved tree cells, with a skew bound
of 20 ps and a slew aim of 40 ps on wires estimated on M5. Both SRAM clock
pins stay off the clock while the tree is built and are then hung on the
nearest leaf, because the tree builder would otherwise clock them well
before the registers. Hold is repaired with 10 ps in hand, since hold inside
a partition reads 4 to 6 ps worse in flat timing than alone. At both levels
the repairs after the tree use no inverters, so that the scan chains and
the scan enable still pass through buffers alone
(``runs/015-inverters-in-scan-links.rst``).

The top's ``core_clk`` runs on a trunk of ``BUFx16f`` repeaters along the
middle of the north margin, from the west port to the middle of the row and
then evenly to the middle of each half. Each half feeds a tap above the
clock pin of each of its partitions and a feed to each register group: the
end region beyond the outer partition's clock pin, and the north margin
between. The tree builder builds the groups' trees below their feeds. Each
tap is then sized so that the six clock pins meet at both corners, and each
group is delayed at its feed until its mean latency meets the mean latency
of the partitions' flops, which is the pin's arrival plus the midpoint of
the clock tree paths in the partition's timing view. The ECO stage measures
the groups again on extracted wires and adds buffers at the root of a group
that falls more than 10 ps short, then routes, extracts and measures again,
for up to three rounds, and sizes the first buffer of each group for the
nearest match at SS and FF (``runs/017-top-signoff.rst``). ``reg_clk`` is delayed at its port
to about the same latency, because both clocks run in phase in ``shift``.
``runs/010-top-clock-trunk.rst`` gives the derivation.

.. list-table:: Mean clock latency on the final top, extracted (commit ``83ed528``)
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - flops of partitions 0 to 5
     - 534.0 to 544.8 ps
     - 334.1 to 340.8 ps
   * - west end registers
     - 541.0 ps
     - 338.7 ps
   * - east end registers
     - 528.4 ps
     - 315.6 ps
   * - ``reg_clk`` registers
     - 625.5 ps
     - 334.7 ps

Partitions route signals on M2 to M6 with pin access on M1, and the top on
M2 to M7, with the clock nets above the leaves on M4 and higher. Each level
is routed globally, repaired on the global routes and routed in detail. The ECO stage
extracts the routed wires with the platform's rules, with the kit's via
resistances on the cut layers, and repairs what they still miss. The
partition's ECO aims for 10 ps of hold at the ends that miss it and pads
no others (``runs/018-partition-utilization.rst``); the top's aims for 20 ps of setup
and hold, because at FF the sign-off timing read the top's port paths 11 to
16 ps worse than the flow does, and flat timing, which counts the
partitions' flops into the ports' reference, read its demapper outputs up
to 14 ps worse (``runs/017-top-signoff.rst``). The final stage fills every row with decaps and fillers, checks
the routes, the wiring and antennas, and writes ``final.odb``, ``final.def``
and ``final.v`` before any extraction, then ``final.sdc`` and
``final.spef``. ``scripts/merge_gds.py`` streams each final DEF with the
platform's KLayout layer map and the kit's cell GDS into ``final.gds``,
draws the level's pin shapes as metal as well, keeps the SRAM as a black
box and, at the top, takes the partition's GDS as its cell. The
abstract LEF and the timing views at SS, TT and FF of each level come from
its final stage, one session a corner, with the clock ports' driving cells
left out (``make abstract-partition abstract-top``). ``make handoff``
collects each level's GDS, LEF, Liberty views, final netlist, SPEF,
constraints and cell report into ``build/handoff``.

.. list-table:: Routed results
   :header-rows: 1

   * - level
     - instances before fill
     - utilization
     - WNS at SS
     - hold WNS at FF
     - global route overflow
     - router violations
   * - partition
     - 76,699
     - 62.09%
     - 17.9 ps
     - 10.0 ps
     - none
     - 0
   * - top
     - 18,223
     - 87.2% with the partitions
     - 20.1 ps
     - 21.0 ps
     - 10 gcell edges, in the end regions; routed clean
     - 0

The slacks are the flow's, on extracted wires over both modes, on the
netlists of 68,205 partition cells and 9,913 top cells, from ``make layout``
at commit ``83ed528``. The sign-off command's whole runs on these layouts are
recorded in ``runs/signoff.csv``. Slack that rests on the SRAM's typical-only
model is an estimate.

On 8 threads ``make layout`` took 9 minutes 26 seconds of wall time with
the netlists in place, of which the two GDS merges took 115 seconds.

.. list-table:: Wall time of each stage
   :header-rows: 1

   * - stage
     - partition
     - top
   * - clock
     - 48 s
     - 102 s
   * - route
     - 42 s
     - 42 s
   * - eco
     - 36 s
     - 54 s
   * - final
     - 18 s
     - 12 s
   * - GDS
     - 53 s
     - 62 s
