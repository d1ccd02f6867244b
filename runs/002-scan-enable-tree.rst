002: scan enable buffered with inverters
========================================

The first flow joined every SE pin to ``scan_en`` at the scan swap, before
placement. Timing-driven global placement then buffered that net of 14,177
pins with inverters, and the floorplan check found the enable reaching the
scan flops through them:

.. code-block:: text

   FAIL pdm_partition scan enable: 1 enable pins reached through buffers alone,
   14176 not reached, also drives rebuffer1/A rebuffer2/A rebuffer282/A

Scan needs ``scan_en`` to reach every flop through buffers alone, so that all
flops leave shift on the same edge. The swap now leaves SE and SI open, the
pins join ``scan_en`` after the first global placement, and ``repair_design``
builds the tree afterwards. Because the constraints hold ``scan_en`` and
``scan_mode`` by case analysis, and repairs leave such nets alone, the flow
lifts the case analysis for that one repair and sets it again at once.

.. list-table::
   :header-rows: 1

   * - flow (partition, 63,711 cells)
     - scan enable check
     - WNS
     - TNS
   * - enable joined before placement
     - fail, inverters in the tree
     - -63.4 ps
     - -3,555 ps
   * - enable joined after the first placement
     - pass, 14,177 pins through buffers alone
     - -25.1 ps
     - -243 ps

The timing figures differ also by placement, which varies by some 30 ps
between runs on this netlist (``005-scan-pin-spread.rst``). Not checked yet:
whether clock tree synthesis and timing repair keep the tree free of
inverters. The floorplan check runs again on every placed level.
