011: partition clock pins off the top's M5 tracks
=================================================

The first detailed route of the top stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part_5/core_rst_n (pdm_partition). 21 pins have none
   (pdm_partition/core_clk N: 3, pdm_partition/core_rst_n N: 3, ...). 21 pins of blocks lie on no
   track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The partitions' north pins (``core_clk``, ``core_rst_n``, ``scan_en``,
``scan_mode``, ``part_index``) are on M5, on the partition's own M5 tracks,
which run at 0.012 um plus multiples of 0.048 um from its origin. The top's
tracks follow the same rule from the die's origin, so a pin is on a top track
only where the partition stands at a multiple of 0.048 um. The floorplan
places the partitions 114.264 um apart (108.864 um of partition and 5.4 um of
channel), which is 2,380.5 M5 pitches, so every second partition stood half a
pitch off.

A second M5 track pattern at the odd partitions' offset let that netlist
route with no violation. The next netlist gave a partition 0.054 um narrower,
and five of the six partitions then stood at five different offsets:

.. code-block:: text

   flow: M5 tracks added at 0.018 um for pins of blocks
   flow: M5 tracks added at 0.036 um for pins of blocks
   ...
   [ERROR DRT-0073] No access point for u_part_2/core_rst_n (pdm_partition). 35 pins have none

The top's clock stage now moves each partition by less than one M5 pitch, in
the direction of the nearer track, before it builds the trunk, and checks the
power grid afterwards. The M6 to M7 vias over the partitions stay on the
partitions' M6 straps, which cross the whole partition.

.. code-block:: text

   flow: u_part_0 moved by 0.006 um onto the M5 tracks
   flow: u_part_2 moved by -0.006 um onto the M5 tracks
   ...
   [INFO PSM-0040] All shapes on net VDD are connected.

.. list-table::
   :header-rows: 1

   * - top (partition of 66,405 cells, then 68,205)
     - partitions off the M5 tracks
     - detailed route
   * - as floorplanned
     - 3, then 5
     - DRT-0073, no route
   * - extra M5 track pattern
     - 3
     - 0 violations
   * - extra M5 track patterns
     - 5
     - DRT-0073, no route
   * - partitions moved onto the tracks
     - 0
     - 0 violations

The move belongs in the floorplan. A first partition at a multiple of
0.048 um and a partition pitch that is a multiple of 0.432 um (8 sites and
9 M5 pitches) keep every partition on the tracks, so the channel width would
follow the partition width (5.67 um for the present 108.81 um). Until then
the channels are up to 0.048 um wider or narrower than 5.4 um.
