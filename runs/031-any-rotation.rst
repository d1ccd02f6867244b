031: arbitrary polarization rotations from reset
================================================

Every bench run drew its random rotations within 0.1 rad of the identity or
a swap, so no RTL run showed the tracker, the matrix unit, the rotators and
the carrier recovery demultiplexing an arbitrary rotation together. A model
study from reset came first (tracker document, "Acquisition from reset"),
then run ``any_rotation`` (verification, "Runs"). The RTL is release 1.3's,
unchanged. The study's figures are from ``python3 model/study_rotations.py
--jobs 3`` in release 1.3's sources with the patches of commit ``7285c16``;
the bench figures from ``make r13-bench`` with those of commit ``d2ea523``,
which gave partition 5 its 89-degree normal, in a working build.

Study
-----

Over 60 random unitary rotations at the reset step ``E = 4``, two clean
channels were not free of errors within 256 blocks at any weight. Their
normals lie about 89 degrees from the reset normal, where the update has no
mean turn. Traced further:

.. code-block:: text

   channel 1036, clean, E = 4, 450 blocks, normal (+0.016, -0.953, +0.303), offsets +0.00099 -0.00083
   W = 0: first clean block 409, no error from block 409, 0 errors after the first clean block
   W = 8: first clean block 402, no error from block 402, 0 errors after the first clean block
   W = 16: first clean block 403, no error from block 403, 0 errors after the first clean block
   channel 1053, clean, E = 4, 320 blocks, normal (-0.011, +0.867, -0.498), offsets +0.00160 +0.00150
   W = 0: first clean block 262, no error from block 262, 0 errors after the first clean block

``E = 3`` was free of errors from block 127 at the latest on every clean
channel, at ``W`` = 0, 8 and 16, so the run uses it.

Run any_rotation
----------------

Clean 16QAM for 192 blocks, every partition group through its own random
unitary rotation (37 to 73 degrees from the reset normal, seed 1330) but
partition 5, whose normal lies 89 degrees from it, as the study's slowest
channels do. ``E = 3`` in every partition, ``W = 8`` on lane 0 and 16 on lane 1. The generator
refuses the case if the model gives a symbol error from block 160 on, at
``W = 0`` or at the run's weights, or if a partition gives none from the
start. The testbench compares every output with the model bit for bit.
The design files pair it after ``converge``, which keeps the bench at
twelve runs, and the vector memories grow to 16,384 cycles.

.. code-block:: text

   any_rotation, W = 0: output 8 (partition 4, W = 0, 73 degrees from the reset normal, offset -0.00128 turn a symbol), error free from block 37, 2048 symbols from block 160, errors X 0 Y 0
   any_rotation, W = 0: output 11 (partition 5, W = 0, 89 degrees from the reset normal, offset -0.00147 turn a symbol), error free from block 140, 2048 symbols from block 160, errors X 0 Y 0, polarizations swapped
   any_rotation, run's W: output 11 (partition 5, W = 16, 89 degrees from the reset normal, offset -0.00147 turn a symbol), error free from block 142, 2048 symbols from block 160, errors X 0 Y 0, polarizations swapped
   any_rotation    pass    1833 ms  FIGURE cycles 14004
   converge+any_rotation pass    2321 ms  FIGURE cycles 19004
   22 passed, 0 failed

Partition 5 is free of errors from block 142 at the latest, 18 blocks
before the judged block and later than any channel of the study at ``E =
3`` (127). The first version of the run, with a random rotation in
partition 5 as well, was free of errors from block 65 at the latest.

Every older case's vectors are unchanged byte for byte.

Bad inputs
----------

They were made on the first version of the run.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - generator judging from block 8
     - refused, hundreds of errors an output (output 0: X 245, Y 66)
   * - model with the tracker's update held
     - refused, 1,600 to 1,850 errors a polarization on every output
   * - model with the sign of ``s3`` turned
     - refused, about 1,700 errors on every output
   * - rotations near the identity (the older draw)
     - refused: partitions 0, 2, 3, 4 and 5 give no error from the start
   * - RTL with the sign of ``s3`` turned, in a throw-away copy
     - ``any_rotation`` fails on 12,288 output cycles; the older bit-exact
       runs fail as well

Not checked
-----------

No run acquires at ``E = 4``, which would need about 450 blocks.
Partition 5's normal lies 89 degrees from the reset normal, not exactly at
right angles, where the update has no mean turn at all. The study is not
part of CI (it took 30 minutes on three cores). With the
sign of ``s3`` turned in the model, ``rotated_16qam`` stops with a message
that blames the channel rather than the model.

Sign-off checks
---------------

The whole sign-off runs of release 1.3 (run records 029 and 032) were made
before this run joined the design files. Its function group (``design``,
``bench``, ``coverage``, ``mutants`` and ``gatesim``, with ``--only``) ran
again at both levels in a working build with the same layouts, on the
sources of commit ``7285c16`` and again on those of ``d2ea523``, and passed
both times with the figures of the whole runs: 12.000 symbols a cycle, lines and branches 99.78% and 96.33% for the
partition and 99.46% and 96.82% for the top, mutants 29 of 30 and 17 of 20,
and 30 of 30 and 19 of 20, with the survivors that the verification
document explains.

.. code-block:: text

   SIGNOFF PARTIAL pdm_partition_r13 (not signed off): 5 passed; not run: lock, size, equiv, rtl, ...
   SIGNOFF PARTIAL pdm_top_r13 (not signed off): 5 passed; not run: lock, size, equiv, rtl, ...

A run with ``--only`` is no sign-off, so the whole runs' verdicts stand for
the layout and every other check, and the function group stands for the
added run.
