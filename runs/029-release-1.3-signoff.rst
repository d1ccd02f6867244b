029: sign-off of release 1.3
============================

Run (S13): the sign-off command's whole runs of ``pdm_partition_r13`` and
then ``pdm_top_r13``, with ``--record`` and 8 cores, on the layouts of run
(L13) (``runs/028-release-1.3.rst``), in a working build at commit
``02a2961``. The frozen tables compare with release 1.2's layout, built in
the same folder. CI on a clean clone of ``69acf1f`` built both levels byte
for byte the same (final DEF SHA-256 ``c91207146f58c2b4...`` for the
partition, ``70c3b063d437cd49...`` for the top). Beside the whole runs, the
project's own checks of ``make signoff-1.3`` ran at 4 threads or fewer.

Partition
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 304 s
   PASS  frozen       4 of 4 items passed, 311 s
   PASS  drc          3 of 3 items passed, 1999 s
   PASS  ir           2 of 2 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 2332 s
   SIGNOFF PASS pdm_partition_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (P12)
     - release 1.3 (S13)
   * - setup at SS, hold at FF
     - +17.1 ps, +8.3 ps
     - +11.1 ps, +10.4 ps
   * - workload power at TT
     - 61.47 mW
     - 62.21 mW (clock 9.82, registers 31.17, SRAMs 13.83)
   * - static IR drop
     - 0.43%
     - 0.53% (3.7 mV)
   * - cells after synthesis
     - 67,768
     - 69,488
   * - bench
     - 12.000 symbols a cycle
     - 12.000 symbols a cycle, 211 trials, 0 failed

The partition's global-route estimate against the run's extraction at SS
(``scripts/compare_parasitics.py``, as ``make extraction-agreement-1.3``
runs it): capacitance ratio 0.9858 over 81,205 nets, result PASS.

Top
---

The top's whole run started once the partition's report stood. A run of its
groups without ``levels``, ``goals``, ``power`` and ``ir``, started earlier
beside the partition's to see the long checks sooner, was stopped in its
DRC check when the whole run began; every check that it had ended passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        36 of 36 items passed, 62 s
   PASS  frozen       4 of 4 items passed, 83 s
   PASS  crossings    10 of 10 items passed, 87 s
   PASS  power        4 of 4 items passed, 535 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 2689 s
           note: the deck ran on 285 of the die's 1425 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pdm_top_r13: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (P12)
     - release 1.3 (S13)
   * - setup at SS, hold at FF
     - +16.2 ps, +9.0 ps
     - +20.2 ps, +10.3 ps
   * - workload power of the block at TT
     - 375.32 mW
     - 379.68 mW
   * - static IR drop of the top
     - 0.87%
     - 1.02% (7.1 mV)
   * - coverage, mutants
     - as release 1.1
     - 99.46% lines, 96.82% branches; 30 of 30, 19 of 20 control

``crossings`` passed with the new reason of the ``u_reg_block.ack_rdata``
waiver. ``make ir-sum-1.3`` on both reports: 1.484% of the supply on VDD
and 1.419% on VSS, at most 3%. The top's global-route estimate against the
run's extraction: level 1.0176, but 90.1% of the sampled nets of the worst
paths within 25% or 0.1 fF against 95%, which stands in ``signoff/pending``
as in release 1.2.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing-1.3``
     - pass: setup +10.8 ps (``func``, SS), hold +10.3 ps (``func`` and
       ``shift``, FF), all modes and corners
   * - ``make level-report-1.3``
     - pass, 8 of 8 and 9 of 9: partition utilization 62.46%, SLVT 9.2% and
       0.1%, clock-pin slew at TT 48.0 and 32.1 ps, port registers within
       10.7 and 12.9 ps of the mean, top outline 4.0000:1
   * - ``make scan-sim-1.3``
     - pass: 16 chains, 100,402 flops, shift, load, capture, unload, reload
   * - ``make r13-xprop-sim``
     - pass: no unknown control output after reset
   * - ``make eq-1.3``
     - pass: both final netlists EQUIVALENT to release 1.3's RTL
   * - ``make ir-sum-1.3``
     - pass: 1.484% on VDD, 1.419% on VSS
   * - ``make extraction-agreement-1.3``
     - partition pass (0.9858); top fail (90.1% of nets), pending

Hand-off
--------

``make handoff`` (commit ``903f0ca``, same build) wrote release 1.3's views
into ``build/handoff-1.3/``. Its first attempt stopped in the top's timing
comparison: the trace from ``scan_in[14]`` named the first flop of chain 14
in release 1.0's stitch (``u_csr_frontend.held_wdata[11]``), and release
1.3's chain starts at ``held_wdata[13]``, so no such hold path existed.
``903f0ca`` names the flop by a variable, and the second attempt passed
every check: the SPEF of each level and corner equals the sign-off runs'
extraction, the Liberty views hold the arcs of both modes, the constraints
reproduce every port path's slack within 0.05 ps, the abstracts match their
layouts, and the manifest lists 41 files with no copy of the kit. The
comparison of the top's timing through the partition's views with flat
timing (``pdm_top_timing_views.txt``) is written, not judged: the views read
less slack than flat timing wherever the two differ, by up to 9.5 ps on the
worst path of a kind (partition to partition, ``func`` at SS) and 75.1 ps on
a traced bus slot (``bus_east_out_data[160]`` of ``u_part_2``), as in the
earlier releases (integration notes, "Timing views against flat timing").

Not run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone.
