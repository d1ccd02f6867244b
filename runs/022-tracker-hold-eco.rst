022: the tracker hold ECO of release 1.1
=======================================

Release 1.1 adds ``TRK_STEP.HOLD`` as a functional ECO on release 1.0's
routed partition (``doc/eco.rst``). The figures below come from the ECO
built on the layout of release 1.0 (final DEFs of SHA-256
``52b47aea789d243f...`` and ``50b1ba5c87a74c53...``) and from the whole
sign-off runs of ``signoff/pdm_partition_eco.toml`` and
``signoff/pdm_top_eco.toml`` with ``--record`` on that build (E).

The change
----------

The first cut held the normal by clearing ``valid_pipe[1]`` alone. Its
bench showed that a held normal does not always give a fixed matrix: the
matrix unit turns each new matrix to the previous one, and for 177 of 2,000
random held normals that turn settled into a two-block cycle in the last bit
of a coefficient. With the normal held the snapshot does not change, so
while ``HOLD`` is set a block boundary that no update has reached now starts
no new matrix (register ``moved``). Release 1.0 behaviour is unchanged
where ``HOLD`` is 0, and the patched generator writes every vector file of
release 1.0 again byte for byte.

Five registers change their next state. Their cones in the patched netlist
hold 41 gates and 2 new flops. Two start cells fed only the old cones of
``valid_pipe[1]`` and ``snap_valid``, and the ECO removes them.

.. code-block:: text

   eco: 2 new flops, 41 new gates, 5 register pins rewired
   eco: 2 cells of the old cones removed
   eco: u_part_regs.trk_hold$_DFFE_PP_ on the clock, enable and chain of u_part_regs.west_addr\[11\]$_DFF_P_, 9.2 um away
   eco: u_tracker.moved$_DFFE_PP_ on the clock, enable and chain of u_tracker.near_6\[2\]\[2\]$_DFF_P_, 4.0 um away
   eco: 43 cells added, 74 nets to route again
   flow: eco_route  instances 76740  utilization 62.1%  WNS 18.0 ps  TNS 0.0 ps  hold 10.0 ps

The new cells stand between 52 and 85 um east and 155 and 177 um north,
beside the register slice and the north pins that they join. Both flops went
into chain 0, which is now 1,018 flops long against 1,015 to 1,016 for the
others. After routing the changed nets no path missed its margin, so the
repair added nothing.

Two earlier builds were discarded. In the first, the new cells were placed
at their centres in microns where the database counts nanometres, so they
were legalized into the south-west corner, and repair added 27 buffers to
reach them (setup -556 ps before repair). In the second, the copied cones
read ``part_index[0]`` and ``part_index[1]`` ahead of their port buffers,
which the sign-off command's ``electrical`` check failed (port_buffers). A
port reference now takes the port buffer's output, as the start's logic
does.

Goals
-----

The bounds of ``signoff/pdm_partition_eco.toml`` follow from the change:
43 cells from the cones and at most one repair buffer for each gives
``cells_added`` at most 86; at most the last gate of each of the five old
cones can fall idle, so ``cells_removed`` at most 5; the ECO locks every
start cell, so ``cells_moved`` and ``cells_resized`` are 0; 74 nets change
pins, and half as many again are allowed for neighbours that the router
moves, so ``nets_rerouted`` at most 110. At the top every bound is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - ``pdm_partition`` (E)
     - ``pdm_top`` (E)
   * - ``cells_added``
     - 86, 0
     - 43
     - 0
   * - ``cells_removed``
     - 5, 0
     - 2
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - not given from a netlist start
   * - ``cells_resized``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 110
     - 79
     - not given from a netlist start

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R1)
     - release 1.1 (E)
   * - partition setup at SS, func
     - +23.9 ps
     - +23.9 ps
   * - partition setup at SS, shift
     - +148.1 ps
     - +140.8 ps
   * - partition hold at FF, func and shift
     - +8.8 ps
     - +8.8 ps
   * - partition cells placed, fill aside
     - 73,981
     - 74,022
   * - SLVT share of the partition's cells
     - 14.2% (10,507)
     - 14.2% (10,514)
   * - off-list instances
     - 0
     - 0
   * - partition cell area
     - 11,356.1 um2
     - 11,359.7 um2
   * - partition wire length
     - 308,494 um
     - 308,893 um
   * - partition power at TT
     - 63.72 mW
     - 63.72 mW
   * - partition IR drop
     - 0.58%
     - 0.58%
   * - partition mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20 (first version of run ``hold``)
   * - partition coverage, lines and branches
     - 99.75%, 95.90%
     - 99.75%, 95.96%

Mutants of the change
---------------------

``make eco-mutants`` first left two of its twelve mutants: the update of a
block's first symbol forgotten by ``moved``, and the updates inside a block
forgotten (the sign-off command's draw at the partition found the second as
well, ``valid_pipe[9]`` stuck at 0 in ``moved <= 1'b1``). Each shows only
where the one update since the last snapshot is of that kind and the next
boundary is already held. Run ``hold`` now has both: block 7 holds only its
first symbol and block 23 has an idle first cycle and two free symbols, each
followed by a write that lands before the next boundary reads ``HOLD``.
With that run all twelve are caught, eleven of them by ``hold``, on the
sources of commit ``9720c64``:

.. code-block:: text

   mutants: 12 of 12 caught, 0 errors, bar 87%

A thirteenth mutant, the reset value of ``moved``, is not in the list: the
first block start writes ``moved`` before any snapshot can read it.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``d7a3471``, with an empty build folder and an empty HOME, alone on the
machine (R11). It built release 1.0's layout from the RTL and the ECO on it,
then ran release 1.0's checks and release 1.1's one after the other on 8
cores each. The final DEFs have the hashes of (E): ``52b47aea789d243f...``,
``50b1ba5c87a74c53...`` and, for the ECO's partition,
``375d5c574f8f99a2...``.

.. code-block:: text

   SIGNOFF PASS pdm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every part of release 1.0 passed
   SIGNOFF PASS pdm_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS top layout: build/eco/pnr/pdm_top/final.def is release 1.0's, 50b1ba5c87a74c53
   scan: 16 chains of 6207 flops at most, 99107 flops
   flat: setup WNS 12.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat: hold WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   PASS VDD: 1.47% of the supply, 0.579% in the partition and 0.8914% at the top (at most 3%)
   PASS VSS: 1.317% of the supply, 0.4791% in the partition and 0.8377% at the top (at most 3%)
   mutants: 12 of 12 caught, 0 errors, bar 87%
   signoff: every part of release 1.1 passed
   signoff: every part of both releases passed
   rc=0 wall=18321 s

Each figure that ``runs/signoff.csv`` holds for the four configurations
came out within rounding of its record (cell area 11,359.7154 against
11,359.7 um2, for example). The partition's mutants with the present run
``hold`` are 29 of 30 and 17 of 20 for control, as in release 1.0; the 16
of 20 of (E) came from its first version.

In the same clone, ``make handoff-1.0`` (727 s, started while release 1.1's
top run was under way, on its final files) and then ``make handoff-eco``
(691 s) wrote ``build/handoff`` and ``build/handoff-1.1``: in each, the SPEF
equals the sign-off runs' extraction at SS, TT and FF (the ECO's against
the ECO configurations' runs), the views of ``func`` and ``shift`` pass
their check, and the 12 constraint files, both abstracts and the manifest of
41 files pass. ``make handoff`` is these two parts; it was not run again as
one command. CI on a clean clone of commit ``97a2c88`` (the same sources
but for the hand-off targets) passed in 45 minutes.

What failed or went unchecked
-----------------------------

* The whole sign-off runs (E) ran the first version of run ``hold``; the
  release run (R11) ran the present one.
* The top's ``[frozen]`` table cannot compare placement and wiring, because
  the sign-off command refuses a start layout equal to the final one; ``make
  eco-top-unchanged`` compares the DEFs byte for byte instead. Its first
  whole run failed ``levels``, since the partition's own run was looked for
  under release 1.0's name; the configuration now names the ECO partition's
  report, and ``levels``, ``power`` and ``ir`` were run again with
  ``--record`` (388.82 mW, 0.89% at the top, 1.47% over both levels).
* The flat timing's setup fell from +13.5 to +12.9 ps on the same path, an
  output of the east end region: its budget counts from the mean clock
  arrival at the partitions' registers, which the two new flops moved.
