025: an SRAM clock hung on a gated leaf
=======================================

The first layout of release 1.1's netlist with release 1.2's hold budgets
(experiment A below) passed setup and hold at sign-off, but its workload run
on the final netlist failed, from 2,370 ns on, in the sign-off command's
power check:

.. code-block:: text

   2370.48 ns ERROR vector 1348 (edge e0+3278) output 6: expected valid 1 data 171119f0, got valid 1 data 171119ef
   2371.19 ns ERROR vector 1349 (edge e0+3279) output 0: expected valid 1 data 3ff24236, got valid 1 data 3ff14336

and its equivalence check named the cause:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 231 s
         fail macros: 1 of 148 macro inputs differ from the synthesised netlist: g_lane[0].u_lane.u_delay.u_sram.u_ram/clk

Cause
-----

The clock stage takes the SRAMs off ``core_clk`` while the tree is built and
then hangs each one on the leaf net whose driver stands nearest to it. Leaf
nets behind the tracker's and the matrix's clock gates were candidates too.
In this placement the nearest leaf to lane 0's SRAM was
``clknet_leaf_31__016382_``, a branch of a gated clock, so the SRAM stopped
whenever that gate was off. Releases 1.0 and 1.1 were not affected: their
nearest leaves were ungated, which their equivalence runs and workload runs
had shown.

Fix
---

``register_leaves`` in ``flow/lib/stages.tcl`` now offers only leaves that
reach the clock port through buffers and inverters alone. Building releases
1.0 and 1.1 at head gives the same final DEFs as before, since their SRAMs
already hung on ungated leaves. In release 1.2 the SRAMs hang on
``clknet_leaf_204_core_clk`` and ``clknet_leaf_255_core_clk``, and the
sign-off equivalence check passes (6 of 6 items).

The flow's own checks could not see this fault before the layout reached
sign-off, because ``make ci`` ran the equivalence proof of release 1.0's
netlists only. CI now proves release 1.2's final netlists against release
1.1's RTL (``make eq-1.2``).
