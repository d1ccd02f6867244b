014: sign-off timing and layout groups on both routed levels
=============================================================

The sign-off command's timing groups (``slack``, ``electrical``,
``clocks``) and layout groups (``routing``, ``placement``, ``macros``,
``grid``) were run on each level's ``final.def``, one run at a time, on the
netlists of 68,205 partition cells and 9,913 top cells. Every group passed
at both levels:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 169 s
   PASS  clocks       10 of 10 items passed, 1186 s
   figures: period_ns=0.714 setup_slack_ns=0.022091 hold_slack_ns=0.014797

   PASS  routing      6 of 6 items passed, 330 s
   figures: die_area_um2=19288 core_area_um2=19229 cell_area_um2=11404 wire_length_um=3.0963e+05

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, ``func`` at SS
     - 22.1 ps
     - 47.0 ps
   * - hold slack, worst mode at FF
     - 14.8 ps (``func`` and ``shift``)
     - 11.7 ps (``shift``)
   * - mean clock latency at SS
     - 178.7 ps
     - 537.5 ps (``core_clk``), 606.0 ps (``reg_clk``)
   * - clock skew
     - 16.4 ps
     - 118.4 ps
   * - port registers off the mean, worst corner
     - 10.8 ps (limit 30)
     - 20.6 ps (limit 30)
   * - clock-pin slew at TT
     - 48.0 ps (limit 60)
     - 31.0 ps (limit 60)
   * - router violations
     - 0
     - 0
   * - utilization
     - 63.5%
     - 87.4% with the partitions
   * - signal wire
     - 309,626 um
     - 182,032 um

The flow's own figures read 7.3 ps less setup slack and 0.2 ps more hold
at the partition, and 14.0 ps less setup and 1.5 ps less hold at the top.
The first partition, built with a slew aim of 50 ps and repaired in
``func`` alone, had passed these groups too, with 56.0 ps of clock-pin slew
and 0.5 ps of hold in ``shift`` at FF (``009-partition-clock-tree.rst``,
``013-shift-mode-hold.rst``). An earlier top read 24.3 ps of
port-register offset. In ``shift`` every scan flop is on a path from
``scan_en``, so the five reset pipeline registers of the north margin
count too, and by the flow's extraction their delay chains of cells put
them 22 to 27 ps ahead of the mean at FF there. On the final top the ECO
gave both margin groups a sized buffer at their roots, and the figure is
20.6 ps. The top's slack is read through the partition's timing views, not
flat.

Not run here: ``drc``, ``lvs``, ``antenna``, ``power``, ``ir``,
``levels`` and the checks of the sources. The IR drop of the partition
without its east strap pair (``012-east-pin-band-straps.rst``) and the
GDS against the kit's deck are therefore unchecked. The final netlists of
both levels were proved equal to the RTL by the equivalence check
(``make eq-partition`` and ``make eq-top`` with ``NETLIST`` set to each
``final.v``), and the cell report found no off-list instance and no clock
buffer under x4 at either level, with an SLVT share of 13.5% in the
partition and 2.4% at the top. The floorplan check's scan tests pass on
the top's final layout and fail on the partition's, whose placement
already breaks the chains (``015-inverters-in-scan-links.rst``).
