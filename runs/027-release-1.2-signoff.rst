027: sign-off of release 1.2
============================

Release 1.2's layout (run G2 of ``runs/026-release-1.2-layout.rst``, with the
top's SLVT swap of commit ``eb93747``) was signed off in a working build
whose layouts of releases 1.0, 1.1 and 1.2 were all made at commit
``eb93747``. The parts of ``make signoff-1.2`` ran as two chains side by side
to fit the session: the sign-off command's whole runs, partition then top,
with ``--record`` and 8 cores, and beside them the project's own checks at 4
threads or fewer. The top's whole run started
while the partition's was still in its ``rtl`` check, so its ``power`` and
``ir`` checks found no partition report and stopped; those checks, with
``levels`` and ``goals``, were run again once the partition's report stood
(``--only power,ir,levels,goals``, folder ``pdm_top_r12.power``).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN pdm_partition_r12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals  power_mw: 61.469 (at most 60.53)

   pdm_top_r12, whole run: every check that ended passed but
   FAIL  electrical   7 of 13 items passed, 156 s
         fail slew/func/SS: 10 pins over; worst u_part_5/scan_mode 1.008 ns (at most 0.3198), u_part_4/scan_mode 0.9923 ns (at most 0.3198)
   ERROR power, ir: no partition report yet (see above)

   pdm_top_r12, power, ir, levels and goals again:
   PASS  power        4 of 4 items passed, 262 s
   PASS  ir           2 of 2 items passed, 661 s
   OPEN  levels       pdm_partition_r12 says OPEN
   fail power_mw: 375.32 (at most 369.4)

``scan_mode`` is held by case analysis in both modes, so no timing repair
touches its net. Release 1.1's top reached the partitions through three
buffers that the layout tool's repair on extracted wires added in its
design pass; release 1.2's repair on the sign-off extraction repairs setup
and hold only, and the net stayed unbuffered. The top's DRC check had not
ended when this record was written.

The project's own checks on the same layouts:

.. code-block:: text

   release-hashes   PASS 52b47aea789d243f, 50b1ba5c87a74c53, 375d5c574f8f99a2
   goals-1.2        PASS hold buffers 648 (at most 833) and 1,094 (at most 1,514); SLVT 7.1% and 0.3%
   extraction-agreement-1.2  partition PASS (level 0.987); top level 1.020, 88.8% of sampled nets (95% asked), listed
   scan-sim-1.2     6 passed, 0 failed
   xprop-sim-eco    17 passed, 0 failed
   flat-timing-1.2  18 passed, 0 failed; setup +16.4 ps, hold +5.9 ps (shift at FF)
   level-report-1.2 8 passed (partition), 9 passed (top)
   eq-1.2           pdm_partition PASS, pdm_top PASS (EQUIVALENT)
   ir-sum           VDD 1.287%, VSS 1.24% (at most 3%), with the top's second run

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition power at TT
     - 63.72 mW
     - 61.47 mW (-3.5%)
   * - block power at TT
     - 388.82 mW
     - 375.32 mW (-3.5%)
   * - partition setup at SS, hold at FF
     - +23.9 ps, +8.8 ps
     - +17.1 ps, +8.3 ps
   * - top setup at SS, hold at FF
     - +32.0 ps, +19.9 ps
     - +16.2 ps, +9.0 ps
   * - hold cells, partition and top
     - 1,667, 3,029
     - 648, 1,094
   * - clock-pin slew at TT, partition
     - 42.0 ps
     - 49.1 ps
   * - partition IR drop
     - 0.58%
     - 0.43%

Fix
---

Commit ``39a9405`` makes the repair on the sign-off extraction run
``repair_design`` in each round while pins are over their slew,
capacitance or fanout limits, and keep a round that lowers their count.
Run again on the top's routed database of ``eb93747``:

.. code-block:: text

   flow: round 0 all       setup WNS    16.1 ps  TNS      0.0 ps  hold WNS    -1.9 ps
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   flow: round 1 all       setup WNS    16.1 ps  TNS      0.0 ps  hold WNS    10.1 ps
   flow: round 1 leaves 0 pins over their limits, against 10

The final stage run after it, and the sign-off command's ``electrical``
check on that layout (``--only electrical``), passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 319 s

That layout is the routed top of ``eb93747`` with the ECO and final stages
of ``39a9405``; the top laid out from its floorplan at ``39a9405`` has not
been signed off. The change reaches
the partition's repair too, where no pin was over a limit: the partition
that CI built from a clean clone of ``39a9405`` has the final DEF of
``eb93747`` byte for byte (SHA-256 ``1344efe2c92636af...``).

Not run
-------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, which the
release needs, and ``make handoff`` of release 1.2 were not run in this
session. The power goals of both configurations miss and stand in
``signoff/pending``, so a release run gives SIGNOFF FAIL at both levels
until they are met or the goals change.
