009: partition clock tree with the SRAMs hung on its leaves
===========================================================

The clock stage builds one tree for the partition's 16,250 registers from
the approved tree cells (``build/cells/tree_cells.txt``), estimating its
wires on M5, with a skew bound of 20 ps. Left to itself, the tree builder
puts the two ``fakeram7_128x64`` clock pins on a tree of their own, which
runs well ahead of the registers. The stage therefore takes both SRAM clock
pins off ``core_clk`` before the tree is built and hangs each on the leaf
net whose driver stands nearest to it afterwards:

.. code-block:: text

   flow: g_lane\[0\].u_lane.u_delay.u_sram.u_ram/clk on clknet_leaf_53_core_clk, driver 4.9 um away
   flow: g_lane\[1\].u_lane.u_delay.u_sram.u_ram/clk on clknet_leaf_164_core_clk, driver 5.5 um away
   [INFO CTS-0901]  Latency 194.6 - 206.5 ps, skew 11.9 ps, largest slew at a register 40.5 ps, wire 16938 um

The SRAMs' clock pins then sit among the latest sinks of the tree (a late
arrival of 209.9 ps at SS, against an early arrival of 160.0 ps at the
earliest register), which eases hold at their inputs. The constraints are read again with
``clock_tree_built`` set, so the port budgets count from the registers'
mean arrival, and setup and hold are repaired in both modes, ``func`` and
``shift``, at SS and FF together.

The first tree aimed at 50 ps of slew on the estimated M5 wires. The
sign-off clocks group then read 56.0 ps at TT on the routed partition,
against its limit of 60 ps, because the routed leaf wires run on M2 and M3.
The flow's own timing at TT on the extracted wires put the highest slews
on ordinary registers:

.. code-block:: text

   56.377647 {u_bus_stage.own_sym[17]$_DFF_P_/CLK}
   56.360119 {u_bus_stage.own_sym[18]$_DFF_P_/CLK}

The aim is now 40 ps.

.. list-table::
   :header-rows: 1

   * - tree (partition of 66,405 cells, then 68,205)
     - buffers
     - latency at SS, estimated
     - skew, estimated
     - clock-pin slew at TT, sign-off
   * - slew aim 50 ps
     - 435
     - 244.1 to 249.0 ps
     - 4.9 ps
     - 56.0 ps
   * - slew aim 40 ps
     - 389
     - 194.6 to 206.5 ps
     - 11.9 ps
     - 47.8 ps

The netlist changed between the two rows, so the buffer counts and
latencies do not compare. Not checked: the 40 ps aim on the first netlist.
