008: partition outline for the placed utilization
=================================================

The outline held the synthesized cells, counted with their scan twins, and
both SRAMs at 62% of the core. Port buffers, timing repair and the scan
enable tree then added about 3.5% of cell area, and the placed partition sat
at 64.3%, which the floorplan check accepted only because its band was 58 to
70%.

The floorplan now sizes the core for the placed area (``placement_growth``
1.035 in ``flow/pdm_partition/setup.tcl``), and the check holds the placed
utilization to 62% within 1.5 points.

.. list-table::
   :header-rows: 1

   * - outline
     - utilization
     - end regions of the 4:1 top
     - partition WNS
   * - 102.006 x 164.970 um
     - 64.3%
     - 25.54 um
     - -41.5 ps
   * - 103.788 x 167.400 um
     - 62.3%
     - 25.06 um
     - -46.1 ps

The slack difference lies within the 30 ps that a change of placement seed
gives (run 005).
