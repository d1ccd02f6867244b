010: top clock trunk with matched taps and balanced end regions
================================================================

The top's ``core_clk`` reaches six partition clock pins, each with about
180 ps of insertion delay inside the partition at SS, and about 1,500
registers of its own in the end regions and the north margin. The port is on
the west edge, 650 um from the clock pin of ``u_part_5``.

The tree builder alone, with the partitions' insertion delays from their
timing views, gave a deep and unbalanced tree:

.. code-block:: text

   [INFO CTS-0901]  Latency 333.4 - 561.5 ps, skew 228.1 ps, largest slew at a register 49.1 ps, wire 4166 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 96.5 ps apart, over all ways and edges, derates included.

Fed from a trunk to the middle of each half of the row, it still clocked the
west end's registers 118 ps after the partitions' flops at SS (683.3 against
565.1 ps). The tree builder does not balance the registers against the
insertion delay of the partition pins well enough for the hops between the
end regions and partitions 0 and 5.

The clock stage now builds the trunk itself. A chain of ``BUFx16f``
repeaters, one at least every 100 um, runs along the middle of the north
margin from the port to the middle of the row and splits there into two
equal chains to the middle of each half. Each half feeds one tap above the
clock pin of each of its three partitions and one feed to each register
group: the end region beyond the outer partition's clock pin, and the north
margin between. The tree builder then builds the groups' trees below their
feeds (``-clk_nets``) and the tree of ``reg_clk``. Two matching steps follow:

* Each tap takes the tree cell that brings its partition's clock pin nearest
  the mean of all six at both SS and FF. The taps above the middle partition
  of each half see no trunk wire, so they come out weaker.
* Each register group is delayed at its feed until its mean latency meets the
  mean latency of the partitions' flops, which is the clock pin's arrival plus
  the midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
  the partition's timing view at the pin's slew.

Placement estimates and extracted wires disagree on how much faster the
routed trunk and the routed register trees are, so the ECO stage measures
the groups again on the extracted design and adds a buffer at the root of a
group that falls more than 10 ps short, sized for the nearest match at both
corners.

.. list-table:: Mean clock latency of the partitions' flops and the end regions' registers
   :header-rows: 1

   * - step
     - corner
     - partitions 0 to 5
     - west end
     - east end
   * - clock stage, estimated
     - SS
     - 593.3 to 598.3 ps
     - 595.6 ps
     - 590.7 ps
   * - clock stage, estimated
     - FF
     - 370.2 to 381.4 ps
     - 377.6 ps
     - 361.1 ps
   * - routed, extracted
     - SS
     - 522.8 to 531.6 ps
     - 511.9 ps
     - 511.6 ps
   * - routed, extracted
     - FF
     - 324.8 to 336.5 ps
     - 319.9 ps
     - 308.4 ps
   * - after the ECO, extracted
     - SS
     - 523.0 to 531.7 ps
     - 528.4 ps
     - 530.1 ps
   * - after the ECO, extracted
     - FF
     - 324.9 to 336.6 ps
     - 330.1 ps
     - 322.2 ps

On the final top the west end's registers stand 4.1 ps after partition 0's
flops at SS and 1.3 ps before them at FF, and the east end's 6.9 ps after
and 9.5 ps before partition 5's. Neighbouring partitions differ by at most
7.4 ps at SS and 9.2 ps at FF, inside the 20 ps that the channel budget
allows for the trunk. Sizing the taps cannot match them better at both
corners, because the difference lies in trunk wire, which does not scale
with the corner, while the taps' cells do.

The register port's ``reg_clk`` is asynchronous in ``func`` but runs in
phase with ``core_clk`` in ``shift``, where the crossings between the two
are timed. With its own tree of 100 ps it missed hold by 424 ps there
(``013-shift-mode-hold.rst``), so the clock stage delays it to the
partitions' flops on estimates. Routed, it reads 592.9 ps at SS and
317.9 ps at FF, where its chain of delay cells runs faster than the trunk's
wires, and hold repair covers the difference.

Not checked: the top's timing against the flat netlist of all levels, where
hold inside a partition reads 4 to 6 ps worse than alone.
