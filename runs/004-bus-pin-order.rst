004: through-bus pins by bit
============================

Each lane of a partition takes its symbol from one of six bus slots, chosen by
``part_index``. With the bus pins in slot order, the six candidates of one
symbol bit lay up to 150 um apart on the west edge, and the placed partition
(71,427 cells) missed on the tracker's products behind that select:

.. code-block:: text

   register               start_register  slack   logic  buffer  wire   distance  length
   u_tracker.cross_iq_1   part_index      -83.0   570.1  74.4    108.5  153.99    164.55
   u_tracker.cross_ii_1   part_index      -83.0   573.7  74.4    105.0  151.86    160.58

The bus pins now go bit by bit, the twelve slots of one bit side by side
(``bus_west_in_data[32 s + b]`` for all ``s`` before bit ``b + 1``), so each
select gathers its inputs from a few microns of edge. The top orders
``chn_data`` and ``dmp_data`` the same way. The bus flags moved to the north
end of the edge, which also brought ``bus_east_out_ocommit`` of partition 5
within 39 um of the demapper registers at the top.

.. list-table::
   :header-rows: 1

   * - partition pins (same netlist, same placement seed)
     - WNS
     - TNS
     - worst tracker product
   * - slot by slot
     - -87.9 ps
     - -11,576 ps
     - -83.0 ps
   * - bit by bit
     - -77.0 ps
     - -7,222 ps
     - -63.6 ps

The remaining misses have 590 to 646 ps of logic in one stage (the phase
estimator's fourth-power squares, its derotation and the tracker's products)
against about 590 ps that a 714 ps cycle leaves after uncertainty, setup and
clock-to-output. Those need timing repair or another pipeline stage, not
placement.
