005: scan pins spread over the edge
===================================

With the sixteen scan pairs together at the north end of the partition's west
and east edges, the chains, cut into horizontal bands of flops, ended up to
160 um from their ``scan_out`` pins. The constraints time ``scan_out`` like
any partition output (385 ps to the neighbour), so the chain ends missed:

.. code-block:: text

   scan_out[15] (output)                 308.00  363.64  -55.64 (VIOLATED)
   scan_out[14] (output)                 308.00  317.79   -9.79 (VIOLATED)

The scan pairs are now spread evenly over the edge, one beside each chain's
band, each placed after the last slot of a bus bit so that no bit's slots are
parted. Three placement seeds of each floorplan, on one netlist of 63,347
cells:

.. list-table::
   :header-rows: 1

   * - scan pins
     - seed
     - WNS
     - TNS
     - worst ``scan_out``
   * - together at the north
     - 1, 2, 3
     - -63.4, -91.9, -91.1 ps
     - -1,852, -6,653, -9,379 ps
     - -55.6 ps (seed 3)
   * - spread
     - 1, 2, 3
     - -114.3, -110.7, -80.7 ps
     - -8,834, -9,519, -8,994 ps
     - +119 ps (seed 3)

The seeds move WNS by up to 30 ps on either floorplan, and the spread one is
about 20 ps worse on average, on paths that are limited by logic
(``004-bus-pin-order.rst``). The spread is kept because the chain ends then
meet their budget in every case, while their miss with the pins together
comes from the geometry. Not checked: the seeds' effect after timing repair,
which the flow does not run before the clock tree.
