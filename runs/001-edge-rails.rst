001: partition rails at the outline
===================================

With the rows filling the partition outline from edge to edge, the first and
last M1 and M2 rails are centred on the south and north edges, so half of
each lies outside the die, and the grid builder cannot put its rail vias
there:

.. code-block:: text

   NEW M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 32238 0 )
   NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 32238 0 )

In the first floorplan, made with the rows counted from the die corner, the
grid builder also reported vias removed above these rails (PDN-0195) and
rails without a via (PDN-0242).

The floorplan now keeps one row height free at the south and north edges of
the partition, so every rail lies inside the outline. The outline sizing
counts both free rows. The SRAMs still sit on the die edge, below the first
row.

.. list-table::
   :header-rows: 1

   * - floorplan
     - rows
     - outline
     - rails outside the die
   * - rows to the edges
     - 613
     - 102.222 x 165.510 um
     - 2 rails on each of M1 and M2
   * - one free row height at each edge
     - 611
     - 102.546 x 165.510 um
     - none

Not checked: the grid with the partition in the top, once routed, for
spacing between the partition's outer rails and the top's wires in the south
strip.
