032: release run of release 1.3 from a clean clone
===================================================

Run (R13): ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``7af0984``, with an empty build folder and an empty HOME, alone on
the machine but for simulations, sign-off function checks and a model study
of later commits on up to 7 other cores.
It built the cells, synthesis, release 1.2's layout and release 1.3's
layout from the committed files, then ran the sign-off command's whole runs
of ``pdm_partition_r13`` and ``pdm_top_r13`` with the release bars on 8
cores, then the project's checks of release 1.3. Commit ``7af0984`` holds
the same sources, constraints and layout scripts as the signed-off build
(S13, run record 029, commit ``02a2961``): the commits between change
documents, run records and the record of (S13), the wording of a pending
row and the hand-off's scan trace.

.. code-block:: text

   SIGNOFF PASS pdm_partition_r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdm_top_r13: 30 passed; not applicable: lock, antenna, rebuilt, faults
   extraction-agreement: failed, and listed in signoff/pending
   signoff: every part of release 1.3 passed
   rc=0 wall=6914 s

The final DEFs are byte for byte those of (S13): SHA-256
``c91207146f58c2b4...`` for the partition and ``70c3b063d437cd49...`` for
the top. Every figure of both runs lies within 2% of ``runs/signoff.csv``
(the ``record`` check passed at both levels), and the main ones are equal
to (S13)'s:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pdm_partition_r13``
     - ``pdm_top_r13``
   * - setup at SS, hold at FF
     - +11.1 ps, +10.4 ps
     - +20.2 ps, +10.3 ps
   * - workload power at TT
     - 62.21 mW
     - 379.68 mW for the block
   * - static IR drop
     - 0.53% (3.7 mV)
     - 1.02% (7.1 mV)
   * - utilization
     - 62.46%
     -
   * - lines, branches
     - 99.78%, 96.33%
     - 99.46%, 96.82%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20

The long checks, each from the start of its run:

.. code-block:: text

   pdm_partition_r13: PASS  drc          3 of 3 items passed, 1658 s
   pdm_partition_r13: PASS  mutants      2 of 2 items passed, 2035 s
   pdm_top_r13:       PASS  mutants      2 of 2 items passed, 1069 s
   pdm_top_r13:       PASS  drc          3 of 3 items passed, 2825 s

The project's checks gave the figures of (S13): flat timing of both levels
with setup +10.8 ps and hold +10.3 ps over both modes at SS, FF and TT; scan
shift, load, capture, unload and reload through 16 chains of at most 6,279
flops; no unknown value in the four-state runs; the level reports
(utilization 62.46%, SLVT 9.2% and 0.1%); the IR sum of both levels (1.484%
on VDD, 1.419% on VSS, at most 3%); and the equivalence checker's proofs of both final
netlists against release 1.3's RTL. The top's net-by-net estimate agreement
missed again (90.1% of the sampled nets, 95% asked) and passed only through
its row in ``signoff/pending``, as in (S13).

What was not run
----------------

``lock`` had nothing to compare in the clone, whose folder has no copy of
the locked limits beside it. It passed in (S13), and the configurations
include the locked limits unchanged. ``--release`` and ``--record`` cannot
be asked together, so this run wrote no record: the record of (S13)
stands. The lane cases of run record 030 and run ``any_rotation`` of run
record 031 came after commit ``7af0984``, so this run does not include
them. ``make handoff`` was not run in the clone.
