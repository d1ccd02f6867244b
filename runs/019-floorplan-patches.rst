019: floorplan patches moved into the floorplan
================================================

Two later stages mended the floorplan after the fact. The top's clock stage
moved each partition by up to 0.024 um onto the top's M5 tracks
(``runs/011-partition-pins-off-track.rst``), and the partition's routing
stage took 2,672 supply shapes out of its west and east pin bands
(``runs/012-east-pin-band-straps.rst``). Both fixes now stand in the
floorplan and grid scripts, and the patches are gone from the clock and
routing stages.

Partition grid
--------------

The M5 strap pairs started 1.2 um from the west edge at a 5.4 um pitch, so
the width decided where the last pair stood. The grid now centres the pairs
between the two edges with at least 0.5 um to either side, and the
floorplan stops if any supply via or short supply shape lies within the pin
length and 0.1 um of the west or east edge. That test, run on the
floorplan database of ``e4af5f4``, finds what the routing stage used to
take out:

.. code-block:: text

   flow: 2672 supply shapes within 0.4 um of the west and east edges

and on the new floorplan:

.. code-block:: text

   pdn: M5 strap pairs from 1.032 um, the last ending 1.032 um from the east edge
   flow: 0 supply shapes within 0.4 um of the west and east edges
   [INFO PSM-0040] All shapes on net VDD are connected.

Top placement
-------------

The partition outline is now pinned (``runs/018-partition-utilization.rst``),
and so are the top's die, 741.96 x 185.49 um, and the partition positions.
With a partition of 110.376 um and channels of 5.4 um the pitch is
115.776 um, 2,412 M5 pitches, and the end regions of 26.352 um are 549, so
every partition stands on the top's M5 tracks as placed. The floorplan still
runs the alignment after placing the partitions, which moves nothing here
and would take up any future offset before the grid is built. The floorplan
check now fails a partition off the M5 pitch and an outline that differs from
the pinned one. Run on the placed DEFs of ``e4af5f4``, it fails both levels:

.. code-block:: text

   FAIL pdm_partition pinned outline: 109.566 x 176.040 um, pinned at 110.376 x 177.930 um
   FAIL pdm_top pinned outline: 734.400 x 183.600 um, pinned at 741.960 x 185.490 um
   FAIL pdm_top partition tracks: off the M5 pitch: u_part_0 u_part_2 u_part_3 u_part_4 u_part_5

Results
-------

.. list-table:: Routed results, flow figures on extracted wires
   :header-rows: 1

   * - run
     - supply shapes cleared at routing
     - partitions moved at the clock stage
     - router violations, partition / top
     - partition setup / hold
     - top setup / hold
   * - ``e4af5f4``, patched
     - 2,672
     - 5, by 0.006 to 0.024 um
     - 0 / 0
     - 14.8 / 12.4 ps
     - 20.4 / 16.7 ps
   * - ``7b2e5f6``, in the floorplan
     - none, none found
     - none, all on track
     - 0 / 0
     - 16.1 / 14.3 ps
     - 32.3 / 21.7 ps

The outline changed in the same run, so the slack figures compare two
layouts rather than the patches alone. The routed results are unchanged or
better on every count. The partition's static IR drop with the centred
straps is in the sign-off figures of the final layout
(``runs/signoff.csv``).
