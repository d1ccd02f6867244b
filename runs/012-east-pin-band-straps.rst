012: M5 straps in the partition's east pin band
===============================================

With the netlist of 68,205 cells the partition outline became 109.566 um
wide, and its detailed route reached no violation in its optimization
passes, then ended with 379 on M4, all at the east edge:

.. code-block:: text

   Violations left: 131 Lef58EolKeepOut on M4, 88 Metal Spacing on M4, 76 Lef58SpacingEndOfLine on M4,
   42 Corner Spacing on M4, 42 Short on M4.
     6 at ( 109.25 3.23 ) - ( 109.44 4.06 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 379 violations are left after 8 rounds; this layout does not close.

Extraction in the ECO stage then refused the layout (``RCX-0577 42 faults of
the layout``, nets such as ``bus_east_out_data[114]`` touching metal of
another net). The M5 straps start 1.2 um in from the west edge and repeat
every 5.4 um, so where the last pair ends depends on the width. At
109.566 um it stood at 109.200 and 109.392 um, inside the 0.3 um band of
east pins, and the M4 landing pads of its via stacks from the rails lay on
the M4 pins.

The routing stage now clears both pin bands before the global route: every
supply via and every short supply shape within the pin length and 0.1 um of
the west or east edge is taken out, while the rails, their own vias and the
M6 straps that run along the band stay. The grid is checked again at once.

.. code-block:: text

   flow: 2672 supply shapes taken out within 0.4 um of the west and east edges
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - partition, 68,205 cells
     - router violations
     - setup WNS after the ECO
     - hold WNS after the ECO
   * - straps in the east pin band
     - 379
     - no extraction
     - no extraction
   * - pin bands cleared
     - 0
     - 14.6 ps
     - 14.7 ps

The pair that is taken out leaves the rails along the east edge fed from
the next pair, 5.4 um to the west. The same fix belongs in the floorplan's
power grid, where the strap count can stop the last pair 1.2 um short of
the east edge as the offset does at the west. Not checked: the static IR
drop of the partition with the east pair missing, which the sign-off ``ir``
check measures.
