023: power of release 1.1 by cell class
========================================

Release 1.1 signs off at 63.72 mW for each partition and 388.82 mW for the
block, at TT with the activity of the testbench's workload run. A later
release is to take 5% off both, to 60.53 mW per partition and 369.4 mW for
the block. This record sorts the sign-off power into cell classes, reads the
slack of every SLVT cell and the cause of every hold cell, and derives what
each planned change can give.

Every figure below was read on the signed-off build of release 1.1 (commit
``8a8cfef``, ``runs/022-tracker-hold-eco.rst``), whose final DEFs have the
hashes ``52b47aea789d243f...`` (partition, release 1.0), ``50b1ba5c87a74c53...``
(top, both releases) and ``375d5c574f8f99a2...`` (partition, release 1.1).
The power is the sign-off runs' own, ``power/instances.tsv`` of
``build/signoff/pdm_partition_eco`` and ``build/signoff/pdm_top_eco``. The
commands are listed at the end.

Where the power goes
--------------------

``scripts/power_breakdown.py`` reads a run's power table and final DEF and
puts every instance into one class. Clock tree cells are the buffers fed from
a clock port or a clock gate through buffers alone. Hold cells, port buffers
and the repair's buffers are known by the names that the repairs give them,
as in ``scripts/stage_area.py``, and the scan enable tree is the buffers in
the fanout of ``scan_en``. The column "fixed" is what sign-off adds beyond
Liberty, the specification's 3 mW for each SRAM and, at the top, each
partition's own run. The script fails unless its sums give the report's
figures:

.. code-block:: text

   power_breakdown: pdm_partition sums to 63.721 mW, the report gives 63.721 mW

   class                                   cells   internal  switching   leakage     fixed     total   share
   clock tree                                430      4.402      7.276    0.0185     0.000    11.697   18.4%
   clock gates                                 2      0.004      0.003    0.0000     0.000     0.007    0.0%
   registers                               16252     28.654      1.931    0.0054     0.000    30.590   48.0%
   combinational logic                     51868      2.478      3.977    0.0670     0.000     6.523   10.2%
   setup repair buffers                     1405      0.081      0.316    0.0086     0.000     0.406    0.6%
   design repair buffers                       5      0.001      0.004    0.0000     0.000     0.005    0.0%
   scan enable tree                          807      0.000      0.000    0.0002     0.000     0.000    0.0%
   hold cells                               1667      0.062      0.069    0.0001     0.000     0.131    0.2%
   port buffers                             1354      0.185      0.345    0.0002     0.000     0.530    0.8%
   SRAMs                                       2      7.570      0.005    0.2578     6.000    13.833   21.7%
   taps, tie cells and fill                72044      0.000      0.000    0.0000     0.000     0.000    0.0%
   total                                  145836     43.438     13.926    0.3578     6.000    63.721  100.0%

   power_breakdown: pdm_top sums to 388.820 mW, the report gives 388.820 mW

   class                                   cells   internal  switching   leakage     fixed     total   share
   clock tree                                130      0.689      0.961    0.0016     0.000     1.652    0.4%
   registers                                1601      2.952      0.259    0.0005     0.000     3.212    0.8%
   combinational logic                      8310      0.144      0.326    0.0032     0.000     0.473    0.1%
   setup repair buffers                      938      0.061      0.333    0.0006     0.000     0.395    0.1%
   design repair buffers                     207      0.039      0.178    0.0001     0.000     0.217    0.1%
   scan enable tree                           76      0.000      0.000    0.0000     0.000     0.000    0.0%
   hold cells                               3029      0.128      0.137    0.0001     0.000     0.265    0.1%
   port buffers                              892      0.097      0.179    0.0001     0.000     0.276    0.1%
   partitions                                  6      0.000      0.000    0.0000   382.329   382.329   98.3%
   taps, tie cells and fill                43453      0.000      0.000    0.0000     0.000     0.000    0.0%
   total                                   58642      4.112      2.373    0.0062   382.329   388.820  100.0%

The top's report counts each partition with its own run's 63.72 mW, and its
figure is the top's own 6.49 mW plus six of those. With each partition
expanded into its classes, the block reads:

.. code-block:: text

   class                                   cells   internal  switching   leakage     fixed     total   share
   clock tree                               2710     27.100     44.620    0.1128     0.000    71.833   18.5%
   clock gates                                12      0.025      0.016    0.0000     0.000     0.041    0.0%
   registers                               99113    174.877     11.844    0.0331     0.000   186.754   48.0%
   combinational logic                    319518     15.015     24.190    0.4050     0.000    39.610   10.2%
   setup repair buffers                     9368      0.549      2.229    0.0522     0.000     2.831    0.7%
   design repair buffers                     237      0.045      0.201    0.0002     0.000     0.246    0.1%
   scan enable tree                         4918      0.000      0.000    0.0012     0.000     0.001    0.0%
   hold cells                              13031      0.501      0.551    0.0005     0.000     1.052    0.3%
   port buffers                             9016      1.207      2.246    0.0015     0.000     3.455    0.9%
   SRAMs                                      12     45.421      0.028    1.5468    36.000    82.996   21.3%
   total                                  933652    264.740     85.926    2.1533    36.000   388.820  100.0%

Two thirds of the power is spent on the clock. The registers take 30.6 mW,
almost all of it internal power of their clock pins, and the tree 11.7 mW,
of which 7.3 mW charges the wires and the 16,254 clock pins. The SRAMs' 13.8 mW
rests on the typical-only model and the specification's figure (an
estimate) and is fixed for this purpose. Hold cells, repair buffers and
leakage together are under 1.1 mW per partition. Release 1.0's runs give
63.717 mW and 388.795 mW. The ECO's two flops and 41 gates, less the two
cells that it removed, add 4 uW to each partition and 25 uW to the block.

Registers and their clock
-------------------------

The registers were sorted by whether their clock is gated and by how often
their output changes on the workload (the activity that the power was
computed with, ``activity/activity.tcl`` of the run):

.. code-block:: text

   clock, output changes in                        cells   internal     total  uW each
   free-running, under 0.1% of cycles               1534      2.492     2.493     1.63
   free-running, 0.1 to 1%                          1059      1.706     1.711     1.62
   free-running, 1 to 10%                           2868      4.944     5.085     1.77
   free-running, 10% and more                       8520     16.506    17.929     2.10
   gated, under 0.1% of cycles                       445      0.557     0.557     1.25
   gated, 0.1 to 1%                                  334      0.459     0.460     1.38
   gated, 1 to 10%                                   227      0.292     0.307     1.35
   gated, 10% and more                              1265      1.698     2.048     1.62
   Largest groups of free-running registers whose output changes in under 1% of cycles
     g_lane.u_lane.u_rotator.coef                                          384    0.612 mW
     g_lane.u_lane.u_delay.valid_line                                      394    0.611 mW
     g_lane.u_lane.u_estimator.g_pol.u_window.total_re                     208    0.334 mW
     g_lane.u_lane.u_estimator.g_pol.u_window.total_im                     192    0.305 mW
     g_lane.u_lane.u_estimator.g_phase.u_vector.turn                       104    0.176 mW
     u_mtx_select.east_matrix                                               96    0.154 mW
     u_mtx_select.west_matrix                                               96    0.153 mW
     u_mtx_select.mtx_east_out                                              96    0.153 mW
     u_mtx_select.mtx_west_out                                              96    0.153 mW

A flop whose output barely changes still takes 1.6 uW, nearly all of it on
its clock pin. 2,593 free-running flops hold their value in more than 99% of
cycles and take 4.20 mW. The largest groups are the rotators' coefficients
and the matrix-sharing network's four matrices, 768 flops and 1.23 mW, whose
value changes only with a new matrix, at most once in 64 cycles. Only the
tracker and the matrix unit have clock gates today.

The tree's leaves are 373 ``BUFx12f_ASAP7_75t_SL`` and 3
``BUFx16f_ASAP7_75t_SL``, about 43 clock pins each. The clock-pin slew is
42.0 ps at TT against the sign-off limit of 60 ps, because the tree was
built for 40 ps (``tree_slew`` in ``flow/pdm_partition/clock.tcl``).

SLVT cells and their slack
--------------------------

``scripts/cell_slack.tcl`` reads a final DEF, the sign-off run's SPEF and the
level's constraints in OpenROAD, with propagated clocks and
``::clock_tree_built`` set, and writes the worst slack over each instance's
pins. Its worst paths equal the sign-off figures: 23.94 ps of setup at SS and
8.84 ps of hold at FF in the partition, 32.02 ps and 19.90 ps at the top.
``scripts/vt_report.py`` bins the cells. SLVT counts leave out fill, decaps
and taps, as the sign-off share does:

.. code-block:: text

   pdm_partition
   class                             RVT      LVT     SLVT   SLVT %
   clock tree                          4        6      420    97.7%
   clock gates                         0        2        0     0.0%
   registers                       15833      419        0     0.0%
   combinational logic             28005    14557     9306    17.9%
   setup repair buffers              600       22      783    55.7%
   design repair buffers               4        0        1    20.0%
   scan enable tree                  805        2        0     0.0%
   hold cells                       1667        0        0     0.0%
   port buffers                     1347        3        4     0.3%
   taps, tie cells and fill            0      232        0     0.0%
   all, fill and taps aside        48265    15243    10514    14.2%

   SLVT by worst setup slack at SS (ps)
   class                            under 10     10 to 25     25 to 50    50 to 100 100 and more      untimed     all
   clock tree                              0           12          115          195           98            0     420
   combinational logic                     0           38         1521         5952         1795            0    9306
   setup repair buffers                    0            0           13          258          512            0     783
   design repair buffers                   0            0            0            1            0            0       1
   port buffers                            0            0            0            4            0            0       4
   all                                     0           50         1649         6410         2405            0   10514

   pdm_top
   class                             RVT      LVT     SLVT   SLVT %
   clock tree                         45       26       59    45.4%
   registers                        1589       12        0     0.0%
   combinational logic              6925     1207      178     2.1%
   setup repair buffers              825      107        6     0.6%
   design repair buffers             196        9        2     1.0%
   scan enable tree                   75        0        1     1.3%
   hold cells                       3017       10        2     0.1%
   port buffers                      887        5        0     0.0%
   taps, tie cells and fill            0       18        0     0.0%
   all, fill and taps aside        13559     1394      248     1.6%

   SLVT by worst setup slack at SS (ps)
   class                            under 10     10 to 25     25 to 50    50 to 100 100 and more      untimed     all
   clock tree                              0            0           10           10           39            0      59
   combinational logic                     0            0           11          142           25            0     178
   setup repair buffers                    0            0            0            5            1            0       6
   design repair buffers                   0            0            0            0            2            0       2
   scan enable tree                        0            0            0            0            0            1       1
   hold cells                              0            0            2            0            0            0       2
   all                                     0            0           23          157           67            1     248

The shares are the sign-off ones (14.2% and 1.6%). Of the partition's
10,514 SLVT cells, 10,464 lie on paths with more than 25 ps of slack. The
10,056 of them on data paths take 0.648 mW of internal power and 0.063 mW of
leakage. Synthesis chose 9,439 of the SLVT cells, placement's repair brought
the count to 10,131, the clock tree to 10,507 and the ECO of release 1.1 to
10,514.

Setting those cells to LVT at once was timed with the same script
(``SLACK_SWAP``) and its power summed at TT on the workload
(``SLACK_ACTIVITY``). The slack of a cell does not survive the swap of its
neighbours on the same path:

.. list-table:: SLVT data cells of the partition set to LVT, sign-off extraction
   :header-rows: 1

   * - cells above
     - cells
     - setup WNS at SS
     - power at TT, Liberty part
     - saving
   * - none (as signed off)
     - 0
     - 23.94 ps
     - 57.715 mW
     -
   * - 100 ps
     - 2,307
     - 23.84 ps
     - 57.668 mW
     - 0.047 mW
   * - 50 ps
     - 8,522
     - -38.02 ps
     - not run
     - 0.276 mW (Liberty ratio)
   * - 25 ps
     - 10,056
     - -84.72 ps
     - 57.429 mW
     - 0.286 mW

The summed power without swaps is 6.6 uW under the run's 57.722 mW (its
63.722 mW less the SRAMs' 6 mW), so differences between these sums are
sound to a few uW. The Liberty ratio of each master pair (leakage and mean
internal power table, ``vt_report.py``) gave 0.056 mW for the 100 ps row and
0.327 mW for the 25 ps row, 15 to 20% above the summed figures.

Hold cells by cause
-------------------

``scripts/power_breakdown.py`` follows every hold cell's chain to the pins
that it ends at and back through buffers to what drives it, and names the
stage that added it from the first stage DEF that holds its name. Release
1.0 and release 1.1 give the same table at both levels (the ECO added no
hold cell, and the top's layout is release 1.0's):

.. code-block:: text

   pdm_partition, 1,667 hold cells
   cause                                                clock   route     eco     all       mW
   scan input (SI) from a port                             16       0       0      16    0.000
   scan input (SI) from a flop                            254      45      19     318    0.019
   flop data (D) from a port                              650     411      82    1143    0.062
   flop data (D) from logic                                18      35       4      57    0.005
   SRAM input from logic                                   93       0       1      94    0.041
   scan enable (SE) from a port                             1       2       0       3    0.000
   logic gate input from a port                             6       0       1       7    0.001
   logic gate input from a flop                            27       0       0      27    0.002
   mixed from a port                                        2       0       0       2    0.000

   pdm_top, 3,029 hold cells
   scan input (SI) from a port                             13      29      13      55    0.000
   scan input (SI) from a partition pin                     0       3       1       4    0.000
   scan input (SI) from a flop                              0       4     377     381    0.028
   flop data (D) from a port                              784     167      99    1050    0.107
   flop data (D) from logic                               149     300      44     493    0.001
   output port from a flop                                  0      15       2      17    0.003
   output port from logic                                  77     347      11     435    0.091
   scan enable (SE) from a port                             0       1       1       2    0.000
   logic gate input from a port                             2       1       3       6    0.000
   logic gate input from a flop                            80      70       0     150    0.002
   logic gate input from logic                             44     379      13     436    0.035

No chain at the top ends on a partition pin. In the partition, 70% of the
hold cells sit behind a port, whose hold budget is 0 ps at the mean clock
arrival. A hold cell costs 0.08 uW on average, and the ones behind the
SRAMs' inputs 0.44 uW.

The top repairs hold to 5 ps with padding at the clock stage
(``flow/pdm_top/clock.tcl``) and at the route stage on the global routes
(``flow/pdm_top/route.tcl``), and to 20 ps with padding in the ECO on
extracted wires (``repair_extracted_timing 20 20 1`` in
``flow/pdm_top/eco.tcl``). The logs show how much of the count each step
needed (``build/pnr/pdm_top/clock.log``, ``route.log``, ``eco.log``):

.. code-block:: text

   clock  [INFO RSZ-0046] Found 509 endpoints with hold violations.
              0 |       0 |       0 |            0 |    +0.0% | -66.106 | -20188.576 | u_in_xbar.chn_data_q\[175\]$_DFF_P_/D
          final |       0 |    1149 |            0 |    +0.1% |   8.388 |   0.000 | u_csr_frontend.held_addr\[1\]$_DFFE_PP_/D
   route  [INFO RSZ-0046] Found 3 endpoints with hold violations.
              0 |       0 |       0 |            0 |    +0.0% |   0.412 |   0.000 | u_csr_frontend.held_addr\[1\]$_DFFE_PP_/D
          final |      93 |    1301 |            0 |    +0.1% |   8.885 |   0.000 | u_csr_frontend.held_wdata\[0\]$_DFFE_PP_/D
   eco    [INFO RSZ-0046] Found 92 endpoints with hold violations.
              0 |       0 |       0 |            0 |    +0.0% |   9.054 |   0.000 | u_csr_frontend.held_wdata\[7\]$_DFFE_PP_/D
          final |      51 |     563 |            0 |    +0.0% |  21.006 |   0.000 | u_out_xbar.dmp_data\[356\]$_SDFF_PP0_/SI

The clock stage met real misses, mostly the channelizer's inputs, with 1,149
cells. The route stage added 1,301 cells for three ends that were at most
4.6 ps short, which is padding. The ECO added 563 to bring 92 ends, the worst
at 9.05 ps, to the 20 ps aim, and 377 of its cells sit on scan links. At
sign-off the top's worst hold path has 19.90 ps.

To count what could go, ``vt_report.py`` takes each chain's worst hold slack
at FF over ``func`` and ``shift`` on the sign-off extraction and drops its
cells, smallest delay first, while the chain keeps a target. With 10 ps kept,
2,158 of the top's 3,029 hold cells could go (0.183 mW), and 295 of the
partition's 1,667 (0.014 mW), 275 of them behind ports. A cell's delay at FF
is 15.6 ps (partition) and 16.7 ps (top) at the median.

Where 5% can come from
----------------------

The partition must lose 3.19 mW and the block 19.4 mW. Six partitions give
19.1 mW of that, and the top's own 6.49 mW must give the other 0.3 mW.

.. list-table:: Expected saving of each change, at TT on the workload
   :header-rows: 1

   * - change
     - basis
     - per partition
     - block
   * - (a) port hold budget 15 ps in, 15 ps out at the channel ports
     - 699 hold cells could go with 15 ps more on chains from a port, 404 of
       them for the budget alone; no output buffer would fall short
     - 0.02 to 0.04 mW
     - 0.1 to 0.2 mW
   * - (b) scan chains stitched again by clock leaf
     - at most the 318 hold cells on scan links (0.019 mW); the links'
       wires switch 0.17 mW in all
     - under 0.05 mW
     - under 0.3 mW
   * - (c) top hold repair at 10 ps without padding
     - 2,158 of 3,029 top hold cells could go at 10 ps on sign-off timing
     - none
     - up to 0.18 mW
   * - (d) closing on the sign-off extraction
     - setup repair on extracted wires added no buffer; hold would need more
       cells, not fewer
     - about 0
     - about 0
   * - (e) SLVT to LVT and downsizing on positive slack
     - 2,307 swaps above 100 ps keep timing, 0.047 mW; all 10,056 above
       25 ps give 0.286 mW but fail by 84.7 ps
     - 0.05 to 0.15 mW
     - 0.3 to 0.9 mW
   * - (f) the clock tree's leaf drive
     - every leaf as ``BUFx8_ASAP7_75t_SL``: 1.778 mW, clock slew 56.4 ps at
       TT, setup 21.07 ps, hold 8.54 ps
     - about 1.8 mW
     - about 10.7 mW
   * - clock gates on the matrix registers (not yet planned)
     - 768 coefficient and matrix flops take 1.23 mW, and their share of the
       tree up to 0.55 mW
     - 1.2 to 1.8 mW
     - 7 to 11 mW

Changes (a) to (e) act on hold cells, repair buffers and the SLVT cells'
leakage and internal power, which hold under 1.1 mW per partition. Their sum
is under 0.25 mW per partition and under 1.7 mW for the block, under half a
percent. They free area and make the closure cleaner, but they do not lower
the power by 5%.

(a) The chains from the channel inputs to flop data are 1,143 cells and
0.062 mW. ``runs/018-partition-utilization.rst`` counted 800 fewer on a
layout with padding. On the present one the credit frees 699 cells, of which
295 could go already without it. The 676 outputs all have 15 ps of hold
slack to spare at FF, so the output half costs no cell in the partition.
Flat timing across the channels was not read here.

(b) The 346 cells of ``runs/018-partition-utilization.rst`` were counted
with padding on. The present layout has 318 hold cells on scan links, and
the links are short already (16,236 links, 1.81 um from cell to cell on
average), so the wiring that a new order could save is a part of 0.17 mW.
That figure takes the sign-off extraction's mean of 0.1416 fF/um (43.68 pF
over 308,494 um, from ``doc/integration.rst``, "Extraction", and
``runs/signoff.csv``).

(c) The top's hold cells are 0.265 mW in all, so even all 2,158 give
0.18 mW. The 20 ps aim covers the sign-off reading of the top's port
paths, 11 to 16 ps worse than the flow's (the comment in
``flow/pdm_top/eco.tcl``). A 10 ps aim needs that gap closed first, or the
flow must time hold as sign-off does.

(d) The setup repair buffers came at placement (1,383 of 1,405,
``scripts/stage_area.py``), on placement estimates, and the repair on
extracted wires added none in the partition and resized 29 cells. The
flow's extraction reads more capacitance than sign-off's, so hold paths look
slower in the flow and it repairs fewer hold cells than sign-off's
extraction would ask for (the partition's hold slack is 10.0 ps in the flow
and 8.8 ps at sign-off). Closing on the sign-off extraction makes the timing
agree with sign-off, and would add hold cells rather than remove them.

(e) The 10,056 SLVT data cells above 25 ps take 0.71 mW of internal power
and leakage, and swapping all of them took 0.286 mW off. A recovery that
swaps one cell at a time against its path's slack lands between the
0.047 mW of the swap above 100 ps, which keeps timing, and those 0.286 mW,
which fail it. Downsizing was not measured. The top's 188 SLVT data cells
give 3 uW.

(f) The leaves carry about 43 clock pins each with a slew of 42 ps, 18 ps
inside the limit. With every leaf one size down the power at TT fell by
1.778 mW, setup fell to 21.07 ps and hold to 8.54 ps (``func`` at FF),
and the clock latency at the registers moved by 2.8 ps at TT and 4.5 ps at
SS, little enough for the top's balance to the partitions' flops. The clock
slew is then 56.4 ps at TT, 3.6 ps inside the limit, so the tree must be
built for it (a ``tree_slew`` near 55 ps, or the leaf buffers limited)
rather than sized after the fact. Setting the tree's 420 SLVT buffers to LVT
gave 0.898 mW, and with LVT ``BUFx10`` leaves as well 1.790 mW. That moves
the latency by 18.9 ps at TT and 31.4 ps at SS and leaves hold at 7.26 ps,
so the top's tree would have to follow. LVT ``BUFx8`` leaves gave 2.373 mW with
a slew of 62.2 ps, over the limit.

Only (f) and clock gates on the registers that idle reach the figure. (f)
gives about 1.8 mW per partition, and gating the coefficient and matrix
registers by their refresh gives 1.2 to 1.8 mW more, 3.0 to 3.6 mW in all
against 3.19 mW. For the block, six times that and the top's 0.2 mW
from (c) give 18 to 22 mW against 19.4 mW. Gating needs an RTL change: the
coefficients already have an enable, which synthesis builds as a
multiplexer ahead of each flop, and the matrix-sharing network's registers
would need one from the refresh. The remaining 1,825 idle free-running
flops (2.98 mW) are the margin if either falls short, although some of them,
such as the valid lines, hold steady only because the workload never pauses.

How the figures were made
-------------------------

``build`` is the release 1.1 build. The constraints are release 1.1's, which
the present files equal while ``CHANNEL_HOLD_PS`` is unset.

.. code-block:: text

   python3 scripts/power_breakdown.py --run build/signoff/pdm_partition_eco --wire-cap 0.1416 \
       --stage clock=build/pnr/pdm_partition/clock.def --stage route=build/pnr/pdm_partition/route.def \
       --stage eco=build/pnr/pdm_partition/eco.def --stage eco11=build/eco/pnr/pdm_partition/eco.def
   python3 scripts/power_breakdown.py --run build/signoff/pdm_top_eco \
       --lef build/eco/pnr/pdm_partition/pdm_partition.lef --partition-run build/signoff/pdm_partition_eco \
       --stage clock=build/pnr/pdm_top/clock.def --stage route=build/pnr/pdm_top/route.def \
       --stage eco=build/pnr/pdm_top/eco.def
   (the same with build/signoff/pdm_partition and build/signoff/pdm_top for release 1.0)

   PNR_HOOKS=tools/pnr_hooks.tcl PNR_BLOCK=pdm_partition PNR_OUT=OUT SLACK_CORNER=ss SLACK_CHECK=setup \
   SLACK_DEF=build/signoff/pdm_partition_eco/layout/final.def \
   SLACK_SPEF=build/signoff/pdm_partition_eco/parasitics/SS.spef \
   SLACK_SDC=constraints/pdm_partition_func.sdc SLACK_TABLE=OUT/setup_ss.tsv \
   openroad -no_splash -no_init -threads 1 -exit scripts/cell_slack.tcl
   (hold: SLACK_CORNER=ff SLACK_CHECK=hold with FF.spef, once with the func and once with
   the shift constraints; the top adds PNR_PARTITION_LEF=build/eco/pnr/pdm_partition/pdm_partition.lef
   and PNR_PARTITION_LIB=build/eco/pnr/pdm_partition/pdm_partition_CORNER.lib with PNR_BLOCK=pdm_top; a what-if adds
   SLACK_SWAP=LIST, and at SLACK_CORNER=tt with TT.spef, SLACK_ACTIVITY=build/signoff/pdm_partition_eco/activity/activity.tcl;
   the LVT tree with BUFx10 leaves swaps the list of --clock-lvt-out followed by that of --leaf-out)

   python3 scripts/vt_report.py --run build/signoff/pdm_partition_eco --setup OUT/setup_ss.tsv \
       --hold OUT/hold_ff_func.tsv --hold OUT/hold_ff_shift.tsv [--port-credit 15 --output-hold 15] \
       [--threshold 100 --swap-out LIST] [--clock-lvt-out LIST] [--leaf-out LIST --leaf-master BUFx8_ASAP7_75t_SL]
   (the top with --lef and --partition-run as for power_breakdown.py)
   python3 scripts/stage_area.py --dir build/pnr/pdm_partition

   grep -cE '^\s*\w+_ASAP7_75t_SL ' build/syn/pdm_partition/synth.v
   sed -n '/^COMPONENTS/,/^END COMPONENTS/p' build/pnr/pdm_partition/STAGE.def \
       | grep -v 'FILLER\|DECAP\|TAPCELL' | grep -c '_ASAP7_75t_SL '

Both Python scripts have a ``--self-test`` on the cases in
``tests/cases/power_breakdown``: a good case passes, and a report total off
by 0.1 mW, an instance of a master that fits no class and a power table that
misses an instance each fail with a reason, as does a slack table that
misses an instance.

What was not measured
---------------------

* The what-ifs swap masters in place on the signed-off layout and extraction.
  They do not move, legalize or route anything, and a rebuilt tree would
  cluster its sinks differently.
* Hold under the what-ifs was read in ``func`` only, apart from the LVT tree
  with ``BUFx10`` leaves (7.26 ps in ``shift`` too), and no what-if was timed
  flat across the partitions and the top, or at the top with the partitions'
  changed latency.
* Clock gating was not tried. Its figure is the registers' own power plus at
  most their share of the tree (0.72 uW per clock pin, the tree's 11.70 mW
  over 16,254 pins), less the gates' own power (3.5 uW each today).
* The hold cells that "could go" come from each chain's worst slack and each
  cell's delay at FF. The wire that a removed cell leaves behind was not
  timed again.
* Downsizing on positive slack, and the top's own clock tree (1.65 mW), were
  not studied.
* The activity comes from a run without cell delays, so glitch power is left
  out, and the SRAMs' power is the specification's figure on a typical-only
  model (estimates).
