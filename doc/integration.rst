Integration notes
=================

Shakuhachi-PDM is delivered as one hard macro, ``pdm_top``, which holds six
copies of the hardened partition ``pdm_partition`` in one row. You place
``pdm_top`` in the chip between the channelizer to the south and the
demapper to the north, connect its clocks, resets, register port and scan
pins at the west end, and feed its supply from above on M9. The partition's
views are delivered as well, because the top's GDS and netlist refer to it.

``make handoff`` writes every view into ``build/handoff/LEVEL/``. The
figures in this document come from the release build of commit ``83ed528``,
that is the ``make signoff`` run recorded in ``runs/signoff.csv`` and
``make handoff`` on its layout, unless a table names another source. Figures
that rest on the SRAM's timing or power model are estimates (see `SRAM`_).

Outline and placement
---------------------

.. list-table:: Outlines (abstract LEF, commit ``83ed528``)
   :header-rows: 1

   * - level
     - width x height
     - origin
     - aspect
   * - ``pdm_top``
     - 741.960 x 185.490 um
     - lower left corner at 0 0
     - exactly 4:1, long side east to west
   * - ``pdm_partition``
     - 110.376 x 177.930 um
     - lower left corner at 0 0
     - 1:1.61

Place ``pdm_top`` unmirrored (R0), so that the channelizer pins face south
and the demapper pins face north. The outline must stay as it is, because the
two neighbours set the width and the height.

Inside the top the six partitions stand in one row on a south strip of
1.08 um, with a north margin of 6.48 um above them. They are placed in the
order of their index, unmirrored and fixed.

.. list-table:: Partitions in the top (final DEF of the top, commit ``83ed528``)
   :header-rows: 1

   * - instance
     - lower left corner
   * - ``u_part_0``
     - 26.352, 1.080 um
   * - ``u_part_1``
     - 142.128, 1.080 um
   * - ``u_part_2``
     - 257.904, 1.080 um
   * - ``u_part_3``
     - 373.680, 1.080 um
   * - ``u_part_4``
     - 489.456, 1.080 um
   * - ``u_part_5``
     - 605.232, 1.080 um

The partition pitch is 115.776 um, so the five channels between partitions
are 5.400 um wide, and both end regions are 26.352 um wide. The top's own
cells stand only in the two end regions and in the north margin. A placement
blockage covers the partitions and the channels (x from 26.352 to
715.608 um, y up to 179.550 um).

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layers
     - partition
     - top
     - left to the chip
   * - M1
     - pin access, rails
     - pin access, rails
     - nothing over the block
   * - M2 to M6
     - signals, M5 and M6 supply straps
     - signals
     - nothing over the block
   * - M7
     - not used
     - signals, the only layer that crosses the partitions, and supply straps
     - nothing over the block
   * - M8, M9
     - not used
     - supply grid
     - nothing over the block
   * - above M9
     - not used
     - not used
     - bumps or the chip's own supply

The abstract of the top obstructs M1 to M9 over its whole outline, so the
chip routes no wire across the block and reaches it only at its pins. The
partition's abstract obstructs M1 to M6 and leaves M7 to M9 to the top.

Pins
----

Every signal pin of the top is a rectangle that touches the outline, 0.3 um
deep. The table counts the pins of each group by edge and layer, as the
abstract shows them. Positions are along the edge, from the south end of the
west and east edges and from the west end of the south and north edges.

.. list-table:: Top pins (abstract LEF, commit ``83ed528``)
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position
   * - south, west end region
     - ``chn_data`` (384), ``chn_valid``
     - M3 168, M5 124, M7 93
     - 1.089 to 25.260 um
   * - north, east end region
     - ``dmp_data`` (384), ``dmp_valid`` (12)
     - M3 172, M5 128, M7 96
     - 716.697 to 740.880 um
   * - west, north margin
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - M4
     - 180.132 to 184.404 um
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``csr_ack``, ``csr_addr`` (12), ``csr_rdata`` (32),
       ``csr_req``, ``csr_wdata`` (32), ``csr_write``
     - M4 78, M6 3
     - 1.092 to 149.988 um
   * - west
     - ``scan_in`` (16)
     - M4 15, M6 1
     - 151.908 to 178.980 um
   * - east
     - ``scan_out`` (16)
     - M4
     - 1.092 to 184.404 um
   * - M9 straps, M8 at the west and east edges
     - ``VDD``, ``VSS``
     - see `Supply`_
     -

``chn_data`` and ``dmp_data`` go bit by bit, with the twelve subcarriers of
one bit side by side, and the three layers take turns. The exact place of
every pin is in the abstract LEF.

Timing budgets
~~~~~~~~~~~~~~

.. list-table:: Budgets of the top's ports
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``chn_data``, ``chn_valid``
     - ``core_clk``
     - input 290 ps
     - input 2.5 ns
   * - ``dmp_data``, ``dmp_valid``
     - ``core_clk``
     - output 320 ps
     - output 2.5 ns
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - input 2.5 ns
     - input 2.5 ns
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - output 2.5 ns
     - output 2.5 ns
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - input 2.5 ns
   * - ``scan_mode``
     -
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``reg_rst_n``, ``scan_in``
     - own clock
     - asynchronous, 714 ps from the pin
     - input 2.5 ns
   * - ``scan_out``
     - ``core_clk``
     - asynchronous, 714 ps to the pin
     - output 2.5 ns

Every ``-min`` budget is 0. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and
outputs carry 4 fF, or 10 fF on ``csr_ack`` and ``csr_rdata``.

A budget counts from the mean clock arrival at the top's own registers, not
from the clock pin. An input budget of 290 ps means that the data must
settle 290 ps after the clock edge reaches a register of mean latency inside
the block, and an output budget of 320 ps leaves the outside 320 ps before
the next such edge. The project's constraints name this reference as a
register clock pin near the mean, chosen on the final layout.

The hand-off constraints ``LEVEL_MODE_CORNER.sdc`` count from the clock edge
at the clock pin instead, so that any timing tool reads them. Each input
budget is the project's figure plus the late (``-max``) or early (``-min``)
clock arrival of the reference register at that corner. Each output budget
is the project's figure less the reference register's early (``-max``) or
late (``-min``) arrival. The timer credits the pessimism of the clock path
that the output's own register shares with the reference register, so that
credit is folded into the figure as well, taken from ``-max`` and added to
``-min``. The head of each file lists the reference registers and their
arrivals.

.. list-table:: Reference registers of the top's budgets in ``func``, clock arrival early and late (hand-off constraints of commit ``83ed528``)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``reg_clk``
   * - SS
     - 499.6 and 573.5 ps
     - 587.3 and 663.7 ps
   * - TT
     - 378.2 and 432.1 ps
     - 413.5 and 466.8 ps
   * - FF
     - 309.8 and 356.7 ps
     - 314.6 and 354.7 ps

At SS, for example, ``chn_data`` has ``-max`` 863.5 ps and ``-min`` 499.6 ps
from the ``core_clk`` pin, and ``dmp_data[0]`` has ``-max`` -210.1 ps and
``-min`` -543.0 ps, with 30.5 ps of credit for the clock path that its
register shares with the reference register.

Clocks
------

Both clocks enter at the west end on M4: ``core_clk`` at 180.132 um, in the
north margin, and ``reg_clk`` at 1.092 um. ``core_clk`` runs east along the
north margin on a trunk of repeaters to a tap above the clock pin of each
partition and to the register groups of both end regions. ``reg_clk`` is
delayed at its port to about the latency of ``core_clk``, because both
clocks run in phase in ``shift``.

.. list-table:: Mean clock latency from the clock pin of each level
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
     - source
   * - top registers on ``core_clk``
     - 536.9 ps
     - 406.4 ps
     - 332.1 ps
     - sign-off run of the top
   * - top registers on ``reg_clk``
     - 634.2 ps
     - 444.9 ps
     - 337.6 ps
     - sign-off run of the top
   * - partition flops, from the top's ``core_clk`` pin
     - 529.1 to 540.1 ps
     - 405.1 to 408.9 ps
     - 332.3 to 339.4 ps
     - ``make flat-timing``, commit ``83ed528``
   * - partition flops, from the partition's ``core_clk`` pin
     - 194.9 ps
     - 153.6 ps
     - 132.0 ps
     - sign-off run of the partition

The registers on port paths stand within 22.1 ps of the mean at the top and
within 11.1 ps at the partition, against the specification's 30 ps (sign-off
runs, check ``clocks``). The top's timing views carry the insertion delay of
each clock pin as clock tree path arcs.

The chip's tree must treat each clock pin of the block as a sink with the
insertion delay above, and balance it against the channelizer's launching
and the demapper's capturing registers. The budgets assume that those
registers see the clock edge at the same time as a register of mean latency
inside the block. In ``shift`` both pins come from the tester at 100 MHz and
must arrive in phase, because scan chains pass between the two clock
domains.

Supply
------

The top's grid runs M7 straps over the whole die, and M8 and M9 carry
supply only.

.. list-table:: Top supply grid (final layout, commit ``83ed528``)
   :header-rows: 1

   * - layer
     - shape
     - pins
   * - M7
     - 0.544 um VDD and VSS straps, 10.8 um pitch
     - none
   * - M8
     - 1.6 um VDD and VSS straps, 1.0 um apart, 5.4 um pitch, east to west
     - 40 nm stubs at the west and east edges, 68 VDD and 68 VSS
   * - M9
     - 1.6 um VDD and VSS straps, 1.0 um apart, 5.4 um pitch, south to north
     - every strap over its length (y from 0.261 to 185.229 um), 137 VDD and 137 VSS

Connect the chip's supply to the M9 straps from above. The top's own
analysis placed bumps of 10.8 um on a 21.6 um grid with VDD and VSS on a
checkerboard, and its IR-drop figures rest on that pattern. The end rails
on M1 and M2 at the west and east edges are pins as well, but they are
not meant as connections.

.. list-table:: Power of the workload run and static IR drop at 0.7 V
   :header-rows: 1

   * - level
     - power
     - IR drop
     - share of the 3% limit
     - source
   * - ``pdm_partition``
     - 63.7 mW
     - 0.58% (4.05 mV)
     - 0.8%
     - sign-off run of the partition
   * - ``pdm_top``, partitions included
     - 388.8 mW
     - 0.89% (6.24 mV)
     - 2.2%
     - sign-off run of the top
   * - both levels, VSS
     -
     - 1.32% (9.21 mV)
     - 3%
     - ``make ir-sum``, commit ``83ed528``
   * - both levels, VDD
     -
     - 1.47% (10.29 mV)
     - 3%
     - ``make ir-sum``, commit ``83ed528``

Power is that of the testbench's sustained workload (2,961 ns), and each
SRAM counts at 3 mW. The drops of the two levels add, so the 3% of each rail
is shared as 0.8% inside the partition and 2.2% from the M9 pins to the
partition pins. The drop in the chip's grid above M9 is not included.

Resets, scan and the register port
----------------------------------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer of its own clock, and the logic behind
it is in reset from the fourth rising edge after the pin falls. Hold each
low for at least four cycles of its clock. With ``scan_mode`` at 1 each
synchronizer is bypassed, so the tester controls the resets directly.

.. list-table:: Scan (floorplan check and scan shift simulation of the final layout, commit ``83ed528``)
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge
   * - order of a chain
     - ``scan_in[i]``, the west end region's flops, chain ``i`` of ``u_part_0``
       to ``u_part_5`` in index order, the east end region's flops, ``scan_out[i]``
   * - flops of a chain
     - 99 to 101 of the top's own and 1,015 or 1,016 in each partition, so
       6,190 to 6,196 in all
   * - shift
     - 100 MHz on both clocks, in phase, ``scan_en`` at 1
   * - capture
     - ``scan_en`` at 0, timed by the ``func`` constraints
   * - test mode
     - ``scan_mode`` at 1 for the whole test, 0 in operation

Where a chain passes from ``reg_clk`` flops to ``core_clk`` flops a lockup
latch stands between them. A full load of the longest chain takes 62 us at
100 MHz.

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with a 12-bit address and 32-bit data. Its behaviour, the
register map and what each reset does to a pending access are specified in
``doc/interface.rst``.

SRAM
----

Each partition holds two ``fakeram7_128x64`` of the ASAP7 platform, 12 in the
block. The kit gives the SRAM a typical Liberty view only, so every timing
figure of a path through it is an estimate, and the constraints give its
arcs a derate of 10% instead of 5%. Its LEF and Liberty are named in the
manifest with their hashes and are not copied. The kit has no layout of the
SRAM, so the GDS holds it as an empty cell of that name, which your GDS
merge must fill.

``part_index`` of each partition is tied inside the top, and its timing is
bounded to one ``core_clk`` period from the pin.

Views
-----

``make handoff`` rebuilds every view from the final layouts and runs the
checks below. It stops at the first check that fails, and every check also
fails when it cannot run. ``make handoff-self-test`` shows each of the
project's checks failing on its bad cases in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - checked by
   * - ``LEVEL.gds``
     - the layout flow's GDS merge of the final DEF with the kit's cell
       layouts, the partition as a cell of the top
     - the sign-off command's DRC and LVS at each level
   * - ``LEVEL.lef``
     - the final stage's abstract, obstructions over every layer used
     - ``scripts/check_abstract.py`` against the final DEF: outline, origin,
       every pin's name, direction, layer, shape and edge, obstructions on
       exactly the routing layers used; the top's 4:1 outline and pin edges
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the final stage's timing model, one session a corner, on the flow's
       extracted wires and the ``func`` constraints
     - the top's sign-off run, which times the top with the partition's views;
       the comparison with flat timing below
   * - ``LEVEL.v``
     - the final stage's netlist, fill and taps left out
     - equivalence with the RTL (``make eq-final``)
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``scripts/extract_corners.tcl`` on the final database, with the
       platform's extraction rules and the kit's via resistances
     - none beyond the extraction's own checks
   * - ``LEVEL_MODE_CORNER.sdc``
     - ``scripts/handoff_sdc.tcl`` from the project's constraints on the final
       layout, budgets resolved to figures
     - ``scripts/check_handoff_sdc.py``: no command but constraints and object
       queries, and the same slack at every port path endpoint as the
       project's constraints, within 0.05 ps
   * - ``LEVEL_cells.rpt``
     - ``scripts/cell_report.py`` on the final DEF
     - its own limits: 0 off-list instances, SLVT at most 28%, 0 clock-tree
       cells under x4
   * - ``pdm_top_timing_views.txt``
     - ``scripts/compare_views.py``
     - see `Timing views against flat timing`_
   * - ``MANIFEST``
     - ``scripts/handoff_manifest.py``
     - every file's hash, and no file equal to a file of the platform

The platform's extraction rules hold one model, so the three SPEF files of a
level are identical, as are the three extractions of the sign-off run.
They hold the same capacitance on every net as the flow's own
``final.spef``, from which the timing views were made. The two differ only
in the node of the neighbouring net at which some coupling capacitances
attach (563 entries at the top and 1,488 in the partition). On the top's nets
they read on average 15% more capacitance than the sign-off command's own
extraction, which timed the sign-off runs (the mean of the ratio over the
19,697 nets, 5.6% in total).

Cell list and Vt
~~~~~~~~~~~~~~~~

.. list-table:: Final layout (cell reports, commit ``83ed528``)
   :header-rows: 1

   * - item
     - ``pdm_partition``
     - ``pdm_top``
   * - standard cell instances
     - 73,981
     - 15,201
   * - RVT, LVT, SLVT
     - 48,235, 15,239, 10,507
     - 13,559, 1,394, 248
   * - SLVT share (at most 28%)
     - 14.2%
     - 1.6%
   * - off-list instances (target 0)
     - 0
     - 0
   * - clock-tree cells under x4 (target 0)
     - 0
     - 0
   * - hold buffers
     - 1,667
     - 3,029

The counts include every cell that clock tree synthesis, hold repair and the
ECO stage added. Each report lists those cells by group, with their SLVT and
off-list counts.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times the top twice in each mode at SS and FF: once with
each partition as its timing view, as the chip will, and once flat with the
partition's netlist and wires in each instance. Both read the hand-off SPEF
of the corner and the project's constraints.

.. list-table:: Worst slack of the top's paths (``pdm_top_timing_views.txt``, commit ``83ed528``)
   :header-rows: 1

   * - mode and corner
     - setup, views
     - setup, flat
     - hold, views
     - hold, flat
   * - ``func`` SS
     - 18.3 ps
     - 13.5 ps
     - 53.4 ps
     - 53.4 ps
   * - ``func`` FF
     - 218.3 ps
     - 220.6 ps
     - 21.0 ps
     - 21.0 ps
   * - ``shift`` SS
     - 4,563.2 ps
     - 4,563.2 ps
     - 53.4 ps
     - 53.4 ps
   * - ``shift`` FF
     - 4,852.4 ps
     - 4,852.4 ps
     - 21.0 ps
     - 21.0 ps

The flat figures cover the same paths, that is every path with at least one
end at the top. The worst paths inside the partitions, which the views do
not show, have 17.9 ps of setup slack at SS and 10.1 ps of hold slack at FF.

The comparison file also gives the worst path of each kind: into the top's
registers from its inputs, to its outputs, between its registers, into the
partitions, between them and out of them. Where the two readings of one kind
differ by more than 5 ps, the path reports in ``build/handoff_work/views/``
and the same pins timed again one by one show these causes:

- The reference of the port budgets. With timing views the mean clock
  arrival is that of the top's 1,595 registers, as in the sign-off run and
  the hand-off constraints. Flat, it also counts the partitions' flops, and
  the reference register moves into a partition. At FF it arrives 5.1 ps
  later (361.8 against 356.7 ps late), so flat timing reads 5.1 ps less
  setup slack on ``chn_data[11]`` (222.3 against 227.4 ps), on ``scan_en``
  in ``shift`` (6,638.9 against 6,644.0 ps) and 5.1 ps less hold slack on
  ``dmp_data[356]`` (32.2 against 37.3 ps). At SS the flat reference
  register's clock arrives 4.8 ps earlier on its early edge and 0.8 ps
  earlier on its late one, so the setup of the demapper outputs reads
  13.5 ps flat against 18.3 ps with views.
- The bus slot that ``part_index`` selects. Each copy takes its lanes'
  symbols from the slots of the bus that its tied ``part_index`` selects.
  Flat, the ties hold, so bit 160 of the bus reaches
  ``u_bus_stage.own_sym[32]`` in ``u_part_2`` alone and bit 193 reaches
  ``own_sym[1]`` in ``u_part_3`` alone. The timing view is written for the
  partition on its own, with ``part_index`` free, so in every copy the setup
  arc of a bus input holds the path into ``own_sym`` (62.4 ps on
  ``bus_west_in_data[160]`` at SS). The worst partition-to-partition path
  with views, ``u_part_2/bus_east_out_data[160]`` to ``u_part_3``
  (193.0 ps at SS, 438.8 ps at FF), therefore does not exist flat. In
  ``u_part_3`` that pin reaches only ``west_data[160]``, with 273.3 ps of
  slack at SS. The worst flat paths run into a selected slot, where the two
  readings are close: ``u_part_1`` to ``u_part_2`` on bit 160 reads
  197.6 ps with views and 199.7 ps flat at SS, and ``u_part_2`` to
  ``u_part_3`` on bit 193 reads 448.5 and 450.5 ps at FF. On this kind of
  path the views are thus 6.7 ps pessimistic at SS and 11.7 ps at FF, in
  both modes.
- Arcs of ``shift`` alone. The partition's views are written with the
  ``func`` constraints, which hold ``scan_en`` and ``scan_mode`` at 0. They
  hold no arc from ``scan_en``, and none from ``core_rst_n`` to the register
  ``rst``, which takes the pin directly when ``scan_mode`` is 1. Flat, the
  ``scan_en`` paths into the partitions' flops have 4,683.8 ps of setup
  slack at SS and 6,135.2 ps at FF. The views find no path into a partition
  worse than 9,440.7 and 9,722.9 ps. The bypass from ``part_rst_n[2]`` to
  ``u_part_2/rst`` has 36.1 ps of hold slack at FF, where the views see only
  the path to ``rst_edge``, with 43.5 ps.

Where a path between partitions runs into a selected slot, the views and
flat timing differ by at most 5.1 ps on the pins measured. The largest
difference is on bit 193 from ``u_part_2`` to ``u_part_3`` at SS (226.3
against 231.4 ps). The view reads 3.5 ps more in the launching partition's
clock-to-output arc, 2.1 ps more in the capturing partition's setup arc and
0.5 ps less on the channel wire. The cause inside the timing model was not
isolated further.

The partition's views are written with the partition's constraints loaded,
which derate every cell by 5%, and the top's constraints derate the
partition's cell once more. The derate is nevertheless counted once. Written
again from a copy of the partition's constraints without the derate, the
views hold the same clock-to-output tables to the last digit, and only the
setup and hold tables change (at SS the first point of the setup table of
``bus_west_in_data[160]`` goes from 60.0 to 40.8 ps). The top's derate
therefore acts on delay arcs that hold none, as in flat timing. The
clock-to-output arc from the ``core_clk`` pin of ``u_part_1`` to
``bus_east_out_data[160]`` reads 420.1 ps with views and 419.8 ps flat, up
to the partition's output buffer. With a copy of
``constraints/pdm_top_func.sdc`` that sets the derate of the partition's
cell to 1.0, the same arc reads 400.1 ps, and the views turn 9 to 18 ps
optimistic on every kind of path out of a partition. The path from
``u_part_1`` above then reads 217.6 ps at SS against 199.7 ps flat, and the
worst path from a partition to the top 57.0 ps against 39.8 ps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The views are ``func`` views. Timing of ``shift`` through a partition's
  ``scan_en`` or its reset bypass needs flat timing or the partition's
  hand-off constraints.
- The top's timing model leaves out path exceptions that are given with
  ``-through`` or ``-to``, as the tool warns when it writes the model, so the
  model can be tighter than the layout.
- The SPEF files are not compared with another extractor beyond the
  average above, and the three corners share one model.
- The GDS has not been checked in a chip context. The SRAM cells are empty
  in it, and the sign-off command's DRC ran on the windows that it draws.
- Figures through the SRAM rest on its typical-only model and are estimates.
