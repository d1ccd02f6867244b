016: whole sign-off run of the partition
========================================

The sign-off command ran every check on the partition built by ``make
layout`` at commit ``5c57e00`` (RTL ``ee56602``), with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2145 s
   PASS  slack        36 of 36 items passed, 998 s
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  rtl          7 of 7 items passed, 2618 s
   SIGNOFF PASS pdm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run, on the routed layout of the flow before its repairs
kept inverters out of the scan paths, had failed only ``crossings``, on
1,506 paths from the ``part_index`` strap, and ``record``. The strap is now
listed as a static crossing, and ``runs/signoff.csv`` holds this run's
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode at SS
     - 22.1 ps
   * - hold slack, worst mode at FF
     - 12.0 ps
   * - clock latency, skew
     - 228.8 ps, 23.0 ps
   * - port registers off the mean
     - 15.4 ps
   * - clock-pin slew at TT
     - 48.2 ps
   * - power, workload run
     - 62.5 mW
   * - static IR drop
     - 0.77% (5.4 mV), against the partition's share of 0.8%
   * - DRC markers in rules that stock blocks break (not judged)
     - 18,253
   * - coverage
     - 99.8% of lines, 95.9% of branches

The IR drop leaves 0.03 points of the partition's share. The run took 44
minutes with 4 cores while CI ran beside it.

The run was repeated, again with ``--record``, on a layout rebuilt from a
cleared build folder at commit ``e4af5f4``, which gave the same partition
GDS. It passed with the same figures in 66 minutes on 6 cores, and the
top's whole run then read it for its levels check
(``017-top-signoff.rst``).
