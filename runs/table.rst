Runs
====

Every run below was made with the layout flow at 8 threads. Runs 001 to
008 stop at placement and are read at SS with ideal clocks, the 5% derates
and the setup uncertainty. Their overflow is that of a global route made
after placement as a probe, they have no DRC count, and their area is the
standard-cell area after placement, with the utilization of the partition
core or of the top's own rows. From run 009 on, the runs are routed; the
note below the table gives how those are read.

.. list-table::
   :header-rows: 1

   * - run
     - level and netlist
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001, rows to the edges
     - partition, 63,711 cells
     - floorplan
     -
     -
     -
     -
     - not routed
     - 62.4% at the floorplan
   * - 002, enable joined before placement
     - partition, 63,711 cells
     - placement
     - -63.4 ps
     - -3,555 ps
     - 26.6 ps
     - 2 edges, 2 tracks
     - not routed
     - 64.3%
   * - 003, outputs from flops
     - partition, 32,206 cells
     - placement
     - 42.4 ps
     - 0
     - -6.9 ps
     - none over 100%
     - not routed
     - 63.1%
   * - 003, outputs from flops
     - top, 9,963 cells
     - placement
     - -140.0 ps
     - -8,383 ps
     - -7.6 ps
     - 18 tracks over 115%
     - not routed
     - 83.7% with partitions
   * - 003, port buffers
     - partition, 32,206 cells
     - placement
     - 15.5 ps
     - 0
     - 29.3 ps
     - none over 100%
     - not routed
     - 64.2%
   * - 003, port buffers
     - top, 9,963 cells
     - placement
     - -65.3 ps
     - -4,943 ps
     - 28.7 ps
     - 12 tracks over 115%
     - not routed
     - 83.8% with partitions
   * - 004, bus pins slot by slot
     - partition, 71,427 cells
     - placement
     - -87.9 ps
     - -11,576 ps
     - 29.7 ps
     - none over 115%
     - not routed
     - 64.3%
   * - 004, bus pins bit by bit
     - partition, 71,427 cells
     - placement
     - -77.0 ps
     - -7,222 ps
     - 29.6 ps
     - 1 track over 115%
     - not routed
     - 64.3%
   * - 005, scan pins together, seeds 1 to 3
     - partition, 63,347 cells
     - placement
     - -63.4 to -91.9 ps
     - -1,852 to -9,379 ps
     - 28.4 ps
     - up to 1 edge
     - not routed
     - 64.3 to 64.5%
   * - 005, scan pins spread, seeds 1 to 3
     - partition, 63,347 cells
     - placement
     - -80.7 to -114.3 ps
     - -8,834 to -9,519 ps
     - 26.3 ps
     - up to 1 edge
     - not routed
     - 64.4 to 64.5%
   * - present flow
     - partition, 63,711 cells
     - placement
     - -25.1 ps
     - -243 ps
     - 26.3 ps
     - 2 edges, 2 tracks
     - not routed
     - 10,137 um2, 64.2%
   * - present flow
     - top, 9,937 cells
     - placement
     - -108.5 ps
     - -4,245 ps
     - 29.0 ps
     - 20 edges, 20 tracks
     - not routed
     - 1,565 um2, 14.8% of own rows
   * - 009, slew aim 50 ps, ``func`` repair only
     - partition, 66,405 cells
     - final
     - 12.8 ps
     - 0
     - 12.3 ps
     - not recorded
     - 0
     - 63.9%
   * - 011, extra M5 track pattern
     - top, 9,916 cells
     - final
     - 26.2 ps
     - 0
     - 9.9 ps
     - 13 edges, all with free tracks
     - 0
     - 87.2% with partitions
   * - 011 and 013, extra M5 track patterns, ``reg_clk`` on its own tree
     - top, 9,913 cells
     - global route
     - -5.9 ps
     - -33.3 ps
     - -337.3 ps
     - 12 edges, all with free tracks
     - no route, DRT-0073
     - 87.4% with partitions
   * - 012, straps in the east pin band
     - partition, 68,205 cells
     - detailed route
     - 11.2 ps at global route
     - 0
     - 10.6 ps at global route
     - not recorded
     - 379
     - 63.2%
   * - 015, inverters allowed in repairs after the tree
     - partition, 68,205 cells
     - final
     - 19.6 ps
     - 0
     - 15.1 ps
     - not recorded
     - 0
     - not recorded
   * - 017, top hold repaired to 5 ps
     - top, 9,913 cells
     - final
     - 30.7 ps
     - 0
     - 11.1 ps (sign-off -1.1 ps in ``shift``)
     - not recorded
     - 0
     - not recorded
   * - 017, top hold repaired to 20 ps
     - top, 9,913 cells
     - final
     - 27.5 ps (sign-off 36.2 ps)
     - 0
     - 17.5 ps (sign-off 6.2 ps)
     - not recorded
     - 0
     - not recorded
   * - 017, groups measured after each round
     - top, 9,913 cells
     - final
     - 2.5 ps (sign-off 14.5 ps, flat -11.7 ps)
     - 0
     - 16.7 ps (sign-off 13.1 ps)
     - 4 edges, one track each
     - 0
     - 87.4% with partitions
   * - 018, pinned outline, hold padding on (commit ``7b2e5f6``)
     - partition, 68,205 cells
     - final
     - 16.1 ps
     - 0
     - 14.3 ps
     - none
     - 0
     - 62.6% after the ECO
   * - 018 and 019, pinned outline, patches in the floorplan (commit ``7b2e5f6``)
     - top, 9,913 cells
     - final
     - 32.3 ps
     - 0
     - 21.7 ps
     - not recorded
     - 0
     - 87.2% with partitions
   * - present flow (commit ``83ed528``, ``make signoff`` from a clean clone)
     - partition, 68,205 cells
     - final
     - 17.9 ps (sign-off 23.9 ps)
     - 0
     - 10.0 ps (sign-off 8.8 ps)
     - none
     - 0
     - 11,356 um2, 62.09%
   * - present flow (commit ``83ed528``, ``make signoff`` from a clean clone)
     - top, 9,913 cells
     - final
     - 20.1 ps (sign-off 32.0 ps, flat 13.5 ps)
     - 0
     - 21.0 ps (sign-off 19.9 ps, flat 10.1 ps)
     - 10 edges
     - 0
     - 1,745 um2, 87.2% with partitions
   * - 022, release 1.1 ECO on the final database of ``83ed528`` (E; rebuilt the same from a clean clone of ``d7a3471``, R11)
     - partition, 43 cells added, 2 removed
     - final
     - 17.9 ps (sign-off 23.9 ps, flat 12.9 ps)
     - 0
     - 10.0 ps (sign-off 8.8 ps, flat 10.1 ps)
     - incremental, none
     - 0
     - 11,360 um2, 62.1%
   * - 026 G2, release 1.2 (P12, commit ``eb93747``)
     - partition, release 1.1's netlist, 67,768 cells
     - final
     - 17.0 ps (sign-off 17.1 ps, flat 16.4 ps)
     - 0
     - 10.1 ps (sign-off 8.3 ps, flat 5.9 ps)
     - not counted
     - 0
     - 11,194 um2, 61.26%
   * - 026 G2, release 1.2 (P12, commit ``eb93747``)
     - top
     - final
     - 16.1 ps (sign-off 16.2 ps)
     - 0
     - 7.9 ps (sign-off 9.0 ps)
     - not counted
     - 0
     - own rows 94.5% with fill
   * - 028, release 1.3 (L13, commit ``02a2961``)
     - partition, 69,490 cells
     - final
     - 10.8 ps (sign-off 11.1 ps, flat 10.8 ps)
     - 0
     - 10.3 ps (sign-off 10.4 ps, flat 10.3 ps)
     - none
     - 0
     - 11,507 um2, 62.5%
   * - 028, release 1.3 (L13, commit ``02a2961``)
     - top, 9,907 cells
     - final
     - 20.1 ps (sign-off 20.2 ps)
     - 0
     - 9.1 ps (sign-off 10.3 ps)
     - 3 edges
     - 0
     - own rows 94.5% with fill
   * - commit ``e4af5f4``, routed
     - partition, 68,205 cells
     - final
     - 14.8 ps (sign-off 22.1 ps)
     - 0
     - 12.4 ps (sign-off 12.0 ps)
     - none
     - 0
     - 11,470 um2, 63.8%
   * - commit ``e4af5f4``, routed
     - top, 9,913 cells
     - final
     - 20.4 ps (sign-off 26.5 ps, flat 14.8 ps)
     - 0
     - 16.7 ps (sign-off 13.0 ps, flat 12.4 ps)
     - 4 edges, one track each
     - 0
     - 1,719 um2, 87.4% with partitions

Until runs 006 and 007 the top missed only on paths from ``core_rst_n``. Its
scan-mode bypass of the reset synchronizer made a path from the west pin to registers
up to 680 um away, which the constraints bind to one cycle:

.. code-block:: text

   register               start_register  slack   logic  buffer  wire   distance  length
   u_reg_block.state      core_rst_n      -108.5  212.4  398.2   168.5  104.05    591.75
   u_out_xbar.map_lo      core_rst_n      -29.3   111.3  410.5   183.4  674.75    682.64

Until the RTL was pipelined (commit ``ee56602``) the partition missed on 13
registers in the Stokes tracker, the
rotators' sums and one estimator stage, with 450 to 540 ps of logic and 65 to
127 ps of wire in one cycle, before any timing repair.

From run 009 on, the runs are routed. Their slacks are the flow's, on
extracted wires, over ``func`` and ``shift`` at SS for setup and FF for
hold, with the sign-off figure beside it where the sign-off groups or whole
runs were made (``014-signoff-groups.rst``, ``016-partition-signoff.rst``,
``017-top-signoff.rst``, ``020-clean-signoff.rst``), and the flat timing
figure where it was run.
Overflow is that of the last global route before detailed routing, and the
DRC count is the router's. Area is the standard-cell area before fill, as
the sign-off command's placement check reads it.
