Release 1.1 ECO
===============

Release 1.1 adds ``TRK_STEP.HOLD``, which holds a partition's polarization
estimate (see "Tracker hold" in the interface document). The change came
after hand-off, so it is made as a functional ECO on the routed partition of
release 1.0. The top keeps its layout and takes the new partition's GDS and
views. Release 1.0 stays as it is: its RTL, testbench, model and vectors are
held by the lock, and ``make signoff-1.1-all`` builds and signs off both
releases.

Sources
-------

Everything that changes stands in ``eco/`` as patches. ``make eco-src``
applies them to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
``designs/`` in ``build/eco/src`` and writes the ``hold`` vectors there from
the patched model. The design files of the copy name the patched files, and
each of their runs reads the vectors of the copy (``+cases=``).

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco/rtl.patch``
     - ``pdm_part_regs``: the register ``trk_hold``, written and read as
       ``TRK_STEP[4]``. ``pdm_stokes_tracker``: input ``hold``, which clears
       ``valid_pipe[1]`` for a sample that enters while it is set, and the
       register ``moved``, which keeps ``snap_valid`` low at a held block
       boundary that no update has reached. ``pdm_partition`` joins the two.
   * - ``eco/model.patch``
     - ``Config.hold_changes``, the tracker's ``hold`` and ``kept`` flags, and
       ``matrices()`` keeping the previous matrix where the tracker keeps it
   * - ``eco/bench.patch``
     - run ``hold`` and its generator, ``TRK_STEP`` bit 4 in the register
       model and in run ``regs``, ``+then=`` for two tests in one run and
       ``+cases=``, the unit benches tied to the new input
   * - ``eco/designs.patch``
     - the bench's runs: ``hold`` added, ``regs`` and ``test_mode`` joined
       as ``+test=regs +then=test_mode``, since the sign-off command allows
       twelve runs

The change leaves every other vector file as it is: the patched generator
writes the release's vectors byte for byte, because no release 1.0 run sets
``HOLD``. The tracking loop is untouched: ``hold`` acts at the tracker's
first stage and ``moved`` beside the snapshot, so the normal's
accumulate-and-saturate stays one cycle and the loop 13 cycles.

Five registers change their next state, and ``eco/pdm_partition.registers``
names them: the new ``u_part_regs.trk_hold`` and ``u_tracker.moved``, and
``u_part_regs.cfg_east_out_data[4]`` (the read of bit 4),
``u_tracker.valid_pipe[1]`` and ``u_tracker.snap_valid``.

Layout
------

``make eco-layout`` builds release 1.1 from release 1.0's layout:

1. Synthesis of the patched RTL with the release's script and options, into
   ``build/eco/syn/pdm_partition``. Only the five registers' cones are taken
   from it, because synthesis restructures the rest (434 cells fewer than the
   release's netlist, with the same function).
2. ``scripts/eco_cones.py`` copies the fan-in cone of each listed register
   from that netlist. A cone ends at registers, the SRAMs and ports, which
   the patch names by instance and pin. Buffers of the netlist are left out.
   It refuses a register of the start that the new netlist lacks, and a new
   register that the list does not name.
3. ``eco/pdm_partition.tcl`` reads release 1.0's final database, takes out
   the fill and applies the patch. A port is joined behind its port buffer,
   as the start's logic is. A new flop is the scan flop of its drive and Vt.
   It takes the clock net, the scan enable and the chain link of the nearest
   scan flop on its clock net and goes into that chain just ahead of it, so
   that chain is one flop longer. The old cones' cells that drive nothing
   any more are removed. Each new cell is placed at the centre of the cells
   that it joins, in rounds from the start cells inwards, and legalized with
   every start cell locked. The stage destroys the wires of every net whose
   pins changed, routes them globally and in detail, extracts and repairs
   with the hold margin of the release's ECO stage, the start cells still
   locked.
4. The release's final stage fills the rows again and checks the routes. The
   partition's GDS, abstract and one timing view a corner follow, and the
   top's GDS is merged from release 1.0's top DEF, a copy of which is the
   ECO's top DEF, with the new partition.

A cone is copied whole. The new address decode of ``pdm_part_regs``
therefore repeats the start's (about twenty cells). Reusing the start's
gates would tie the patch to the start's gate structure, which repair and
resizing have changed since synthesis.

Checks
------

Each level has its own sign-off configuration, ``signoff/pdm_partition_eco.toml``
and ``signoff/pdm_top_eco.toml``. Both include the same locked limits and
the same shared settings as release 1.0 (``signoff/LEVEL.common.toml``).

* ``[frozen]`` of the partition compares its final layout with release 1.0's
  final DEF: outline, pins, pin order, ports, placement (no start cell moved
  or removed) and the clock tree. The two removed cells and the two new
  flops are named with their reason.
* The sign-off command refuses a start layout equal to the final one, and
  the top's DEF is release 1.0's byte for byte. The top's ``[frozen]``
  therefore starts from release 1.0's final netlist and keeps the netlist,
  the clock tree and the ports. ``make eco-top-unchanged`` checks that the
  top's DEF equals release 1.0's, which covers placement and wiring.
* Goals bound ``cells_added``, ``cells_removed``, ``cells_resized`` and
  ``cells_moved``. Their bounds follow from the change (see the run record).
  The top's goals are zero. The sign-off command gives the top no
  ``cells_moved`` or ``nets_rerouted`` from a netlist start.
* Equivalence: ``equiv`` compares the ECO's final netlist with the patched
  RTL's netlist and ``rtl`` with the patched RTL, at the partition. At the
  top both compare release 1.0's top netlist with the unchanged top RTL, the
  partition a black box with the new views.
* Every run of the patched bench passes on the RTL and, in ``gatesim``, on
  both levels' netlists. ``make eco-mutants`` plants each mutant of
  ``tests/cases/eco_mutants.txt`` (every changed line) in a copy and runs
  the bench on it.
* ``make scan-sim-eco``, ``xprop-sim-eco``, ``flat-timing-eco`` and
  ``ir-sum-eco`` run the project's own checks on release 1.1.

``make signoff-1.1-all`` builds both layouts and then runs release 1.0's
checks and release 1.1's one after the other, each on 8 cores, since two
whole sign-off runs side by side do not fit the machine's memory
(``SIGNOFF_RELEASE_JOBS`` sets it), and ``make handoff-eco`` writes the
hand-off views of release 1.1 into ``build/handoff-1.1``. Release 1.3 is
laid out from its own synthesized netlist, so this layout ECO is not part
of ``make signoff`` or CI of later releases.
