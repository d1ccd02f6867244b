030: lane settings changed while windows are in flight
======================================================

Review row J4 listed that no model or test changed ``N`` or ``W`` while
windows were in flight. The reference model now takes both for every input
cycle, the lane testbench reads them from a file of one word a cycle
(``NAME_set.hex``, laid out as ``CPE_LANEn``), and five lane cases change
them (lane document, "Verification"). The RTL is release 1.3's, unchanged.
Results below are from ``make r13-unit`` and ``make r13-model-test`` at
commit ``46d386a``, in a working build.

The first reading of the rule
-----------------------------

The lane document said that a new ``N`` is used "from the second edge after
the register changed". A model that took the register to be the lane's own
input register applied every change one window later than the RTL does, and
all five new cases failed (29,102 checks passed, 2,699 failed). The first
difference was in ``first_window_weight``: the change of ``W`` from 16 to 0
at input cycle 308 acts in the RTL from the window centred on cycle 95
(``308 - MTX_LATCH - 15``), and in that model from the next one.

.. code-block:: text

   first_window_weight sample 95: RTL 70c248f2, model 71c348f2

The RTL's reading is the one that the rest of the lane document gives for
``W``: a window takes its settings on the edge at which its sums are
registered. The text now says that for both settings (row J5), and the
model follows it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - lane unit test
     - 5 cases, 7,894 checks passed
     - 10 cases, 37,040 checks passed, 0 failed
   * - ``tests/test_model.py``
     - 24 passed
     - 38 passed, 0 failed
   * - top-level vectors from ``gen_cases.py``
     - (release 1.3's)
     - unchanged, byte for byte

.. code-block:: text

   gen_lane: first_window_weight, W one cycle late or early changes 8919 outputs, next to 357 of 358 changes
   gen_lane: window_change, N one cycle late or early changes 1728 outputs, next to 133 of 139 changes
   gen_lane: both_change, N one cycle late or early changes 1680 outputs, next to 125 of 129 changes
   gen_lane: both_change, W one cycle late or early changes 1691 outputs, next to 132 of 149 changes
   gen_lane: heavy_weight, W one cycle late or early changes 160 outputs, next to 80 of 160 changes
   gen_lane: random_settings, N one cycle late or early changes 4328 outputs, next to 138 of 148 changes
   gen_lane: random_settings, W one cycle late or early changes 2240 outputs, next to 186 of 248 changes
   37040 passed, 0 failed

Half of the changes of ``heavy_weight`` are between weights of 16 and
above, which act alike, so no output can show them.

Bad inputs
----------

Each was made in a throw-away copy and run through the lane unit test.

.. list-table::
   :header-rows: 1

   * - bad input
     - lane unit test
   * - model applies ``W`` one edge late
     - 10,728 checks fail, all in the new cases
   * - model applies ``N`` one edge late
     - 3,441 fail (``window_change``, ``both_change``, ``random_settings``)
   * - model applies both one edge early
     - all five new cases fail
   * - RTL: weight register delayed one cycle
     - 10,728 fail
   * - RTL: ``half_select`` delayed one cycle
     - 3,441 fail
   * - RTL: only the first window's skip decided from the weight one cycle
       late (the fault of row J3)
     - 17 fail, all in the new cases
   * - RTL: no limit on weights above 16
     - 13,035 fail, ``wide_window`` among them
   * - ``heavy_weight`` with weights of 16 to 31 alone
     - the generator refuses the case
   * - ``NAME_set.hex`` missing or corrupted
     - the case fails with "no usable settings"

The new model checks fail on model mutants as well: settings one edge early
or late (6 checks), no weight limit (1), a skip from the previous window's
weight (1), a schedule of which only the first value is used (5), and
schedule values cut to 4 bits (8).

Not checked
-----------

No top-level run writes ``CPE_LANEn`` or ``TRK_STEP`` in traffic, so the
cycle at which a register write reaches the lanes is not checked
(verification, "Known gaps"). Settings that change during a lane reset are
driven in ``random_settings`` but cannot show at the outputs. The sign-off
runs of release 1.3 (run record 029) were made before these cases and do
not include them: the lane unit test is a project check, not one of the
bench's runs.
