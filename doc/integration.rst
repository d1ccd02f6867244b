Integration notes
=================

Shakuhachi-PDM is delivered as one hard macro, ``pdm_top``, which holds six
copies of the hardened partition ``pdm_partition`` in one row. You place
``pdm_top`` in the chip between the channelizer to the south and the
demapper to the north, connect its clocks, resets, register port and scan
pins at the west end, and feed its supply from above on M9. The partition's
views are delivered as well, because the top's GDS and netlist refer to it.

``make handoff`` writes every view into ``build/handoff/LEVEL/``. Release
1.0.1 (commit ``c32a78a``) delivers the layout of release 1.0 bit for bit
with views of both chip modes on the sign-off runs' extraction. Each table
names the run of the release commit that gave its figures: ``make signoff``
of release 1.0.1 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit ``c32a78a`` with an empty build folder, and ``make
handoff`` of release 1.0.1 is ``make handoff`` after it in the same clone.
Every figure of that ``make signoff`` equals the record of release 1.0
(``runs/signoff.csv``, commit ``83ed528``), and the final DEFs of both
levels have release 1.0's hashes. Figures that rest on the SRAM's timing or
power model are estimates (see `SRAM`_).

Release 1.3
-----------

Release 1.3 repairs the register port's behaviour at a ``core_clk`` reset
and the lane's cross-polarization coupling, and lays both levels out anew.
The chip's floorplan takes it in release 1.2's place unchanged: the frozen
tables of both release 1.3 sign-off configurations check the outline, every
pin, the pin order and the ports against release 1.2's layout.
``make handoff`` writes its views into ``build/handoff-1.3/``.

What changes for you:

* Replace the GDS, the abstract LEF, the netlist, the SPEF and the timing
  views of both levels, and take the clock insertion delays from the new
  views, as for release 1.2.
* Firmware sees the new outcomes of an access that meets a ``core_clk``
  reset (the interface, "Register access at a ``core_clk`` reset"). The
  main one: ``csr_ack`` now stays up until ``csr_req`` falls, also through
  a ``core_clk`` reset. Assert both resets at power-on.
* The latency is unchanged (``PART_LAT`` = 245, ``TOTAL_LAT`` = 258), and
  the output symbols differ from release 1.2's only where the coupling
  weight is not 0.

Release 1.2
-----------

Release 1.2 is a new layout of both levels with release 1.1's function, and
the chip's floorplan takes it in release 1.1's place unchanged: the outline,
every pin's shape, layer and place, the pin order along each edge and the
ports are those of release 1.1, which the frozen tables of both release 1.2
sign-off configurations check, and the partitions and SRAMs stand where
they stood. ``make handoff`` writes its views into ``build/handoff-1.2/``
with the same file names as before.

What changes for you:

* Replace the GDS, the abstract LEF, the netlist, the SPEF and the timing
  views of both levels. The abstracts keep their pins and blockages, but the
  cells inside differ.
* Take the clock insertion delays of ``core_clk`` and ``reg_clk`` from the
  new views. Both levels' clock trees were built again, so the latency that
  the chip's tree must balance against is not release 1.1's.
* The SPEF of each level is the extraction that the flow itself closed on,
  which is the sign-off runs' extraction. Release 1.1's flow closed on an
  extraction that read 11.9% more capacitance in the partition and 5.6% more
  at the top.
* The top's port budgets, drivers and loads are unchanged. The partition's
  hold budgets changed (see the constraints document, "Hold budgets"), but
  they lie inside the block and reach the chip only through the top's views.

Outline and placement
---------------------

.. list-table:: Outlines (abstract LEF, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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

.. list-table:: Partitions in the top (final DEF of the top, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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

.. list-table:: Layers (final layouts, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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

.. list-table:: Top pins (abstract LEF, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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

.. list-table:: Budgets of the top's ports (the project's constraints of release 1.0.1)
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

.. list-table:: Reference registers of the top's budgets, clock arrival early and late (hand-off constraints, ``make handoff`` of release 1.0.1, commit ``c32a78a``)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``reg_clk``
   * - SS
     - 503.2 and 577.7 ps
     - 588.6 and 664.7 ps
   * - TT
     - 377.7 and 431.8 ps
     - 415.1 and 468.4 ps
   * - FF
     - 313.2 and 360.8 ps
     - 316.3 and 356.6 ps

Both modes count from the same registers. At SS, for example, ``chn_data[0]``
has ``-max`` 867.7 ps and ``-min`` 503.2 ps from the ``core_clk`` pin, and
``dmp_data[0]`` has ``-max`` -213.5 ps and ``-min`` -547.3 ps, with 30.4 ps
of credit for the clock path that its register shares with the reference
register.

Clocks
------

Both clocks enter at the west end on M4: ``core_clk`` at 180.132 um, in the
north margin, and ``reg_clk`` at 1.092 um. ``core_clk`` runs east along the
north margin on a trunk of repeaters to a tap above the clock pin of each
partition and to the register groups of both end regions. ``reg_clk`` is
delayed at its port to about the latency of ``core_clk``, because both
clocks run in phase in ``shift``.

.. list-table:: Mean clock latency from the clock pin of each level (each row names its run of release 1.0.1)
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
     - sign-off run of the top in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - top registers on ``reg_clk``
     - 634.2 ps
     - 444.9 ps
     - 337.6 ps
     - sign-off run of the top in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - partition flops, from the top's ``core_clk`` pin
     - 529.1 to 540.1 ps
     - 405.1 to 408.9 ps
     - 332.3 to 339.4 ps
     - ``make flat-timing`` in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - partition flops, from the partition's ``core_clk`` pin
     - 194.9 ps
     - 153.6 ps
     - 132.0 ps
     - sign-off run of the partition in ``make signoff`` of release 1.0.1, commit ``c32a78a``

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

.. list-table:: Top supply grid (final layout, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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

.. list-table:: Power of the workload run and static IR drop at 0.7 V (each row names its run of release 1.0.1)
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
     - sign-off run of the partition in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - ``pdm_top``, partitions included
     - 388.8 mW
     - 0.89% (6.24 mV)
     - 2.2%
     - sign-off run of the top in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - both levels, VSS
     -
     - 1.32% (9.21 mV)
     - 3%
     - ``make ir-sum`` in ``make signoff`` of release 1.0.1, commit ``c32a78a``
   * - both levels, VDD
     -
     - 1.47% (10.29 mV)
     - 3%
     - ``make ir-sum`` in ``make signoff`` of release 1.0.1, commit ``c32a78a``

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

.. list-table:: Scan (floorplan check and scan shift simulation of the final layout, ``make signoff`` of release 1.0.1, commit ``c32a78a``)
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
project's checks failing on its bad cases in ``tests/cases/``. The SPEF
check reads the sign-off runs' extraction (``build/signoff/LEVEL/parasitics/``),
so ``make handoff`` follows ``make signoff``.

.. list-table:: Hand-off files, how each is made and checked (``make handoff`` of release 1.0.1, commit ``c32a78a``)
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
   * - ``LEVEL_MODE_CORNER.lib`` for ``func`` and ``shift`` at SS, TT and FF
     - ``scripts/write_view.tcl``, one session for each level, mode and
       corner, on the final layout with the hand-off SPEF and the mode's
       constraints, without a driving cell on the clock pins; the top's
       views on the partition's views of the same mode and corner
     - ``scripts/check_views.py``: one cell of the level's name, the
       abstract's signal pins with their directions, finite table values,
       the same pins and arcs at every corner, and the arcs that the mode
       must and must not hold (see `Views for each chip mode`_); the
       comparison with flat timing below
   * - ``LEVEL.v``
     - the final stage's netlist, fill and taps left out
     - equivalence with the RTL (``make eq-final``)
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``scripts/extract_corners.tcl``: OpenROAD's extraction of the final
       DEF with the platform's extraction rules and the kit's via
       resistances, as in the sign-off runs
     - ``scripts/compare_spef.py`` against the sign-off run of the level at
       the same corner: the same nets, and each net's capacitance and
       resistance within 1e-4 of the value (see `Extraction`_)
   * - ``LEVEL_extraction.txt``
     - ``scripts/compare_spef.py``: the flow's own extraction of the final
       layout read against the hand-off SPEF
     - figures only (see `Extraction`_)
   * - ``LEVEL_MODE_CORNER.sdc``
     - ``scripts/handoff_sdc.tcl`` from the project's constraints on the final
       layout and the hand-off SPEF, budgets resolved to figures; the top's
       on the partition's views of the mode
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

The layout flow writes timing views of its own (``build/pnr/LEVEL/``, on its
own extraction and the ``func`` constraints), with which the top was laid
out and with which the top's sign-off runs timed the partitions. They are
not delivered: the views above replace them for the chip.

Views for each chip mode
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Views and constraints for each chip mode (``make handoff`` of release 1.0.1, commit ``c32a78a``)
   :header-rows: 1

   * - chip mode
     - Liberty
     - constraints
     - what the mode holds
   * - operation, and the capture cycle of a scan test
     - ``LEVEL_func_CORNER.lib``
     - ``LEVEL_func_CORNER.sdc``
     - ``scan_en`` and ``scan_mode`` at 0
   * - scan shift
     - ``LEVEL_shift_CORNER.lib``
     - ``LEVEL_shift_CORNER.sdc``
     - ``scan_mode`` at 1, ``scan_en`` free

The SPEF of a corner serves both modes. The two modes' views differ in the
arcs below (``make handoff`` of release 1.0.1, commit ``c32a78a``, SS; TT and FF hold the same
arcs). Every view has the clock tree arcs of its clock pins and a
clock-to-output arc on every ``scan_out`` pin.

.. list-table:: Arcs of the scan and reset pins (``make handoff`` of release 1.0.1, commit ``c32a78a``, SS)
   :header-rows: 1

   * - level and pins
     - ``func``
     - ``shift``
   * - partition, ``scan_en``
     - none: held at 0
     - setup and hold against ``core_clk``
   * - partition, ``scan_in``
     - setup and hold (the scan flops' SI checks hold whatever ``scan_en`` is)
     - setup and hold
   * - partition, ``core_rst_n``
     - setup and hold into the edge register ``rst_edge``
     - setup and hold, the worst hold through the bypass that ``scan_mode``
       opens past ``rst_edge`` into the register ``rst`` (106.9 ps against
       76.0 ps in ``func`` at the first point of the rising table)
   * - top, ``scan_en``
     - none: held at 0
     - setup and hold against ``core_clk`` and ``reg_clk``
   * - top, ``scan_in``, ``core_rst_n``, ``reg_rst_n``
     - setup only: asynchronous in ``func``, bounded to 714 ps from the pin
     - setup and hold
   * - both levels, ``scan_mode``
     - none: held
     - none: held

A view of the partition holds 2,033 arcs in ``func`` and 2,035 in
``shift``, a view of the top 1,333 and 1,355.

The reset bypass is measured in both readings of the top
(``HANDOFF_TRACE``). From the top's reset register ``part_rst_n[2]`` to
``u_part_2/core_rst_n``, the hold slack in ``shift`` is 161.2 ps at SS and
31.5 ps at FF with views and flat alike, where flat timing ends on the
bypassed register ``u_part_2/rst``; in ``func`` both readings give 188.3
and 40.6 ps, flat timing ending on the edge register
``u_part_2/rst_edge``.

Extraction
~~~~~~~~~~

The hand-off SPEF comes from OpenROAD's extraction of the final DEF with
the platform's rules (one model, so the three corners' files are the same)
and the kit's via resistances. That is the extractor, rules and via
resistances of the sign-off runs, which timed both levels, and
``make handoff`` found the hand-off SPEF equal to theirs on every net of
both levels at every corner, to the last printed digit. The tolerance of the
check, 1e-4 of a net's capacitance or resistance, covers the rounding of six
printed digits and nothing that a change of the layout could cause: one
track of M2 on the shortest routed net moves its capacitance by more than 1%.

The layout flow extracts with the layout tool's own engine, which reads the
same rules and via resistances. On the same final layouts it reads more
capacitance, most of it on short nets, on the lower metals and at vias
(``LEVEL_extraction.txt`` and ``runs/021-handoff-views.rst``):

.. list-table:: The flow's extraction against the hand-off SPEF (``make handoff`` of release 1.0.1, commit ``c32a78a``)
   :header-rows: 1

   * - figure
     - ``pdm_partition``
     - ``pdm_top``
   * - nets
     - 80,856
     - 19,697
   * - capacitance in all
     - 48.87 against 43.68 pF, +11.9%
     - 30.90 against 29.28 pF, +5.6%
   * - mean of the nets' ratio
     - 1.227
     - 1.150
   * - nets under 0.25 fF
     - 50,736 nets, 1.265
     - 7,755 nets, 1.234
   * - nets of 8 to 16 fF
     - 724 nets, 1.012
     - 1,033 nets, 1.032
   * - part that is coupling
     - 16% against 40%
     - 33% against 51%
   * - resistance in all
     - 2.0% less
     - 1.6% less

Timing reads coupling as capacitance to ground, so only the totals move
delays. The flow thus times its closure on more capacitance than sign-off
reads: the partition's setup slack was +17.9 ps in the flow and +23.9 ps at
sign-off, the top's +20.1 and +32.0 ps, and the partition's hold slack
+10.0 and +8.8 ps. The views and SPEF of the chip are those of sign-off;
a later release could close on the sign-off extractor instead (see
``runs/021-handoff-views.rst``). The layout is unchanged here.

Cell list and Vt
~~~~~~~~~~~~~~~~

.. list-table:: Final layout (cell reports, ``make handoff`` of release 1.0.1, commit ``c32a78a``)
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
each partition as its timing view of that mode, as the chip will, and once
flat with the partition's netlist and wires in each instance. Both read the
hand-off SPEF of the corner and the project's constraints of the mode.

.. list-table:: Worst slack of the top's paths (``pdm_top_timing_views.txt``, ``make handoff`` of release 1.0.1, commit ``c32a78a``)
   :header-rows: 1

   * - mode and corner
     - setup, views
     - setup, flat
     - hold, views
     - hold, flat
     - whole block flat, setup and hold
   * - ``func`` SS
     - 31.6 ps
     - 31.5 ps
     - 52.8 ps
     - 52.8 ps
     - 23.7 and 30.2 ps
   * - ``func`` FF
     - 224.7 ps
     - 227.5 ps
     - 19.9 ps
     - 18.5 ps
     - 227.5 and 8.9 ps
   * - ``shift`` SS
     - 4,566.7 ps
     - 4,566.7 ps
     - 52.8 ps
     - 52.8 ps
     - 4,566.7 and 30.2 ps
   * - ``shift`` FF
     - 4,854.6 ps
     - 4,854.6 ps
     - 19.9 ps
     - 18.5 ps
     - 4,854.6 and 8.9 ps

The first four columns cover the same paths, that is every path with at
least one end at the top. The last column adds the paths inside the
partitions, which the views do not show.

The comparison file gives the worst path of each kind in each reading: into
the top's registers from its inputs, to its outputs, between its registers,
into the partitions, between them and out of them. It also names the
register that the port budgets count from in each reading, and times a list
of paths in both readings (``HANDOFF_TRACE`` in the Makefile), with full
reports in ``build/handoff_work/views/READING_MODE_CORNER/trace.rpt``. Every
difference of more than 5 ps between the two readings of one kind has one of
three causes, each measured on those paths:

- The reference of the port budgets. The constraints count each budget from
  a register near the mean clock arrival of the registers that the reading
  sees. With views that is the top's own registers, as in the sign-off run
  and in the hand-off constraints; flat, the partitions' flops count too and
  the reference moves into a partition. At SS it arrives 12.5 ps earlier on
  its early edge and 7.1 ps earlier on its late one
  (``u_part_4/g_lane[1].u_lane.u_estimator.sym_line[6][12]``, 490.7 and
  570.6 ps, against ``u_in_xbar.bus_commit``, 503.2 and 577.7 ps); at FF
  1.4 ps earlier and 0.2 ps later. An output's budget also credits the clock
  path that its register shares with the reference, and a reference in a
  partition shares more of the trunk with the east end region's output
  registers: 42.7 against 30.4 ps at SS and 25.9 against 18.3 ps at FF. So
  flat timing reads 7.1 ps more setup slack on ``chn_data[11]`` at SS
  (50.4 against 43.3 ps) and on ``scan_en`` into ``u_out_xbar`` in
  ``shift``; 12.5 ps less hold slack on ``scan_in[14]`` in ``shift``
  (69.6 against 82.1 ps), which becomes the worst top input there; 19.5 ps
  more hold slack on ``dmp_data[356]`` at SS (138.2 against 118.7 ps) and
  7.4 ps at FF (36.8 against 29.4 ps); and 6.2 ps more setup slack on
  ``dmp_data[87]`` at FF, and on ``scan_out[1]`` in ``shift``.
- The bus slot that ``part_index`` selects. Each copy takes its lanes'
  symbols from the slots of the bus that its tied ``part_index`` selects.
  Flat, the ties hold; the view is written for the partition on its own,
  with ``part_index`` free, so in every copy a bus input's setup arc holds
  the worst path over every setting of the index. The worst
  partition-to-partition path with views, bit 160 from ``u_part_2`` to
  ``u_part_3`` (188.1 ps at SS, 433.9 ps at FF), runs into ``own_sym`` in
  the view only; flat, that pin reaches ``west_data[160]`` alone, with
  267.5 and 475.5 ps. On the slots that a copy does select, the worst flat
  paths read close: bit 160 from ``u_part_1`` into ``u_part_2/own_sym[32]``
  203.0 ps flat and 201.0 ps with views at SS, bit 194 from ``u_part_2``
  into ``u_part_3/own_sym[2]`` 446.9 and 444.7 ps at FF.
- The partition pin as a lumped load. A view gives each input pin the
  capacitance of the partition's net behind it as one figure (12.07 fF on
  ``scan_en``); flat, the top's driver sees that wire behind its
  resistance. Each of the six top buffers of the ``scan_en`` tree whose net
  ends on a partition's ``scan_en`` is 2.1 to 3.4 ps slower with views, and
  the four others 0.3 to 0.5 ps faster. From the ``scan_en`` pin to the
  last buffer before ``u_part_5`` the views read 1,340.1 ps and flat
  1,324.6 ps at SS; from there to the setup of the flop
  (``u_part_5/u_bus_stage.west_data[286]``), net of the clock at the
  partition pin, both read 1,173.9 ps. With the 7.1 ps of the reference,
  the views read 22.7 ps less setup slack into the partitions in ``shift``
  at SS (4,689.7 against 4,712.4 ps) and 12.5 ps at FF.

Every difference leaves the views on the safe side, except those of the
reference register, which are a property of the flat reading: the chip
times the block as the views do.

Residue on selected bus slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 listed a difference of up to 5.1 ps between the readings on
selected slots that was not traced. Bit 193 from ``u_part_2`` into
``u_part_3``, a selected slot, was measured in both transitions at SS
(``HANDOFF_TRACE``):

.. list-table:: Bit 193 from ``u_part_2`` to ``u_part_3`` at SS, ``func`` (``make handoff`` of release 1.0.1, commit ``c32a78a``), ps
   :header-rows: 1

   * - item
     - views, rising at the pin
     - flat, rising
     - views, falling
     - flat, falling
   * - clock at the output of ``tap_u_part_2``
     - 366.9
     - 366.8
     - 366.9
     - 366.8
   * - data at ``u_part_2/bus_east_out_data[193]``
     - 782.2
     - 781.3
     - 779.2
     - 778.5
   * - setup at ``u_part_3/bus_west_in_data[193]``, net of the clock
       at ``u_part_3/core_clk``
     - 28.9
     - 17.6
     - 31.5
     - 27.9
   * - slack
     - 226.3
     - 238.2
     - 226.8
     - 230.6

The clock reaches the launching partition at the same time in both
readings, with 18.1 ps of slew at its pin. The output net holds 2.01 to
2.16 fF in both: the view splits it into its pin's own 1.19 fF (the
partition's wire from its output buffer, which is also the first point of
the arc's load axis), the channel's 0.42 fF and the receiving view's pin,
0.40 to 0.55 fF. The view's rising clock-to-output table gives 395.2 ps at
that slew and load, and the top's 1.05 derate makes it 414.9 ps, the arc
that the path reads; the table holds no derate of its own, so none is
counted twice. The launching side thus differs by 0.7 to 1.0 ps, the
lumped loads against the wire's resistance in flat timing. The rest is
the capturing view's setup arc: written again with ``part_index``
held at 3, the index that ``u_part_3`` is tied to
(``make handoff-index-study``), the first point of its setup table falls
from 25.3 to 13.9 ps when the data rises and from 28.4 to 24.7 ps when it
falls, 11.4 and 3.7 ps, as the 11.3 and 3.7 ps measured. The residue is therefore the same cause as
above: with ``part_index`` free, the view takes the worst of every index
setting for the gates of the slot selection, whose arcs depend on the
states of their other inputs, even on a slot that the copy selects. It is a
measured limit of the view, pessimistic by up to 11.5 ps on a bus input's
setup; the worst of the readings differ by 4.3 ps on this slot (226.3
against 230.6 ps), since each reading's worst is in another transition.

The setup and hold tables hold the partition's own derates, and the top
derates no check, so those too are counted once.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- One view serves all six copies of the partition, so it leaves
  ``part_index`` free: a bus input's setup arc holds the worst over every
  index, which is up to 11.5 ps pessimistic on a slot that the copy selects
  and up to 79.4 ps on one that it never selects (bit 160 into ``u_part_3``
  at SS). Each partition pin is a lumped load, 2.1 to 3.4 ps pessimistic on
  each top driver of a ``scan_en`` pin. Views of each copy with its index
  held were not made.
- The top's ``func`` views leave out the path exceptions that are given
  with ``-to`` (the bound on ``scan_out`` and those between the two clocks),
  as the tool warns when it writes them, so they can be tighter than the
  layout; the ``shift`` views and the partition's views lose none. Writing
  the top's views, the tool also warns that the model cannot know which
  partition pins one net drives together, nor how the tied ``part_index``
  pins hold gates inside the partitions, the cause above.
- The SPEF files equal the sign-off runs' extraction; neither was compared
  with a field solver or a third extractor, and the three corners share the
  rules' one model.
- The top's sign-off runs timed the partitions with the flow's own views
  (its extraction, ``func`` constraints), not with the delivered views,
  whose check is the comparison with flat timing above. ``make
  flat-timing``, one of the parts of ``make signoff``, also reads the
  flow's extraction (setup +13.5 ps, hold +10.1 ps); read on the sign-off
  runs' extraction in ``make handoff``, the whole block has +23.7 ps of
  setup slack at SS and +8.9 ps of hold slack at FF.
- The GDS has not been checked in a chip context. The SRAM cells are empty
  in it, and the sign-off command's DRC ran on the windows that it draws.
- Figures through the SRAM rest on its typical-only model and are estimates.
