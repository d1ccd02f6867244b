020: make signoff from a clean checkout
=======================================

``make signoff`` builds both levels from the RTL and runs, in this order,
the partition's whole sign-off run, the top's whole run with the levels
check, the scan shift simulation on the final netlists, the four-state
check, flat timing, the level reports and the IR-drop sum. Every part runs
even when an earlier one fails, and the target fails at the end, so that
one run lists every miss.

First attempt
-------------

The first run, from a clean clone of commit ``83ed528``, asked for the
release bars and the record at once (``SIGNOFF_FLAGS="--release --record"``).
The sign-off command refused both levels before any check:

.. code-block:: text

   signoff: pdm_partition
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare the figures with ``runs/signoff.csv``, so the
record must be written by a run of its own first. The run was stopped after
its layout and scan simulation, which had passed. No design or flow change
followed.

Passing run
-----------

The second run, again from a clean clone of commit ``83ed528`` with an empty
build folder and an empty HOME, took the figures for the record
(``make signoff SIGNOFF_FLAGS=--record``), at 8 threads for synthesis and
layout and 8 cores for the sign-off command:

.. code-block:: text

   SIGNOFF PASS pdm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS VDD: 1.47% of the supply, 0.579% in the partition and 0.8913% at the top (at most 3%)
   PASS VSS: 1.317% of the supply, 0.4791% in the partition and 0.8377% at the top (at most 3%)
   signoff: every part passed
   rc=0 wall=6739 s

The ``lock`` check had nothing to compare from a clone outside the
project's folder; ``signoff lock`` passes in the project's own checkout. The
top's ``levels`` check and both levels' ``goals`` (``die_area_um2``) passed.

.. list-table:: Sign-off figures, commit ``83ed528``
   :header-rows: 1

   * - figure
     - ``pdm_partition``
     - ``pdm_top``
   * - setup WNS, worst mode and corner
     - 23.9 ps
     - 32.0 ps
   * - hold WNS, worst mode and corner
     - 8.8 ps
     - 19.9 ps
   * - port registers off the mean clock arrival
     - 11.1 ps
     - 22.1 ps
   * - largest clock-pin slew
     - 42.0 ps
     - 29.8 ps
   * - die area
     - 19,639 um2 (at most 19,900)
     - 137,626 um2 (at most 139,000)
   * - utilization
     - 62.09%
     - 87.21% with the partitions
   * - static IR drop
     - 0.579%, 4.05 mV
     - 0.891%, 6.24 mV
   * - power of the workload
     - 63.7 mW
     - 388.8 mW
   * - DRC windows drawn
     - 44 of 216
     - 285 of 1,425
   * - wall time of the whole run
     - 44 min
     - 53 min

Flat timing of both levels together met every mode and corner (setup
+13.5 ps at SS, hold +10.1 ps at FF, both modes). The scan shift simulation
loaded, captured and unloaded every chain with no error. Both level reports
passed, the partition at 62.09% utilization.

The layout of the later commit ``e45a7d9``, which moves three of the layout
tool's options into its hooks, is the same bit for bit: both levels' final
DEF, netlist and SPEF and the partition's LEF have the same hashes.

Not checked: the sign-off command's DRC deck ran on the windows that it
draws, as listed above, not on the whole die. Figures that rest on the
SRAM's typical-only model are estimates.
