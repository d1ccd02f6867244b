013: hold in scan shift
=======================

The first routed partition was repaired in ``func`` alone. The sign-off
slack group passed, but with 0.5 ps of hold in ``shift`` at FF, on the
paths from ``scan_en`` to the SE pins, which are held by case analysis in
``func``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_tracker.grad_8[2][21]$_DFF_P_
   0.1590   data required time
   0.1595   data arrival time
   0.0005   slack (MET)

Every stage behind the clock tree now loads ``shift`` as a second mode
beside ``func``, with scenes at SS and FF, so that the repairs see both. At
the top this showed at once how far apart the two clocks were:

.. code-block:: text

   flow: clock  instances 16598  utilization 87.3%  WNS 0.1 ps  TNS 0.0 ps  hold -424.3 ps

In ``shift`` both clocks come from the tester in phase, and the paths
between ``reg_clk`` and ``core_clk`` are timed. The register port's tree
had 100 ps of latency against about 600 ps for ``core_clk``, and repair at
global route added 1,700 hold buffers without closing it. The top's clock
stage now delays ``reg_clk`` at its port to the latency of the partitions'
flops (16 buffers), which leaves the crossings to ordinary hold repair.

.. list-table::
   :header-rows: 1

   * - level
     - repair
     - hold WNS in ``shift`` at FF
   * - partition
     - ``func`` only
     - 0.5 ps (sign-off)
   * - partition
     - ``func`` and ``shift``
     - 14.6 ps (sign-off)
   * - top, clock stage
     - ``func`` and ``shift``, ``reg_clk`` on its own tree
     - -424.3 ps
   * - top, clock stage
     - ``func`` and ``shift``, ``reg_clk`` delayed
     - 5.7 ps

The flow's figures give the worst slack over both modes. The delay chain on
``reg_clk`` is made of cells, which run faster at FF than the trunk's wires,
so on the routed top ``reg_clk`` arrives 12 ps before the partitions' flops
at FF and 66 ps after them at SS, and hold repair covers the difference.
