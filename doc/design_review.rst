Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who received only the requirements and the plan. Each finding below was
shown with a failing case. A second reading of the plan and the requirements
gave the cases S1 to S5. The table gives the fix now in the design and the
test or run that covers it. Runs are those of the top-level testbench
(``tb/pdm_tb.sv``, ``+test=NAME``), described in ``doc/verification.rst``.

Release 1.0 covers every finding. Its ``make signoff`` run from a clean
checkout (commit ``83ed528``) passed the sign-off command's bench check,
which runs every testbench run named below, and the scan shift simulation,
the floorplan check, flat timing and the IR-drop sum that the other rows
name, except run ``core_reset_access`` of row R1, which release 1.3 added.
No case is left uncovered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A toggle handshake loses its state on a reset of one domain. A
       ``core_rst_n`` pulse after a write makes the next read return stale
       data without being performed, or an idle port replays the last write.
       A ``core_rst_n`` reset that clears the acknowledge of an access already
       performed makes ``csr_ack`` rise with a cleared ``csr_rdata``, or makes
       a ``COMMIT`` whose crossbars have switched run a second time.
     - serious
     - Four-phase level handshake with held address and data. Each domain
       sees the other's reset state through a synchronizer. The access state,
       the acknowledge level and its data have no ``core_clk`` reset, so an
       access performed before a ``core_clk`` reset is acknowledged once with
       its own data and never performed again, and a request not yet begun
       waits for the end of the reset. A ``reg_clk`` reset clears the port and
       drops the answer of the access in progress.
     - runs ``core_reset``, ``core_reset_access`` and ``reg_reset``
   * - R2
     - ``scan_en`` registered inside the partitions makes their flops leave
       shift one cycle after the top's, so every capture is wrong.
     - serious
     - ``scan_en`` reaches every scan flop and clock gate through buffers
       alone and is timed in the shift mode.
     - scan shift simulation with a capture between two loads
       (``tests/scan/``, ``make scan-sim``)
   * - R3
     - A renormalization of gain 1 from a normal 13 cycles old diverges
       (``|n|^2 - 1`` grows from 0.02 to 2.46 in 46 cycles), per-component
       saturation then turns the normal, and a zero reset value is a fixed
       point.
     - serious
     - Renormalization gain 1/16, saturation that halves all three
       components together, reset to the unit vector of the identity matrix.
     - ``model/study_tracker.py`` and run ``converge``
   * - R4
     - The input map switched at once while the output map followed later
       over the chain, so another subcarrier left with valid high for 50 to
       100 cycles. A map written as two words passed through a mixed map.
     - serious
     - Shadow maps and one commit, applied by the input crossbar at a block
       start and carried with the data to the output crossbar.
     - run ``swap``
   * - R5
     - Partition ``k+1`` sees each block two cycles later, so its matrix
       arrives after a latch point sized for the own or west case, and block
       ``b`` was rotated by the matrix of block ``b-1``. A tied-off neighbor
       input at the ends rotated by zeros.
     - serious
     - Delay line sized for the east case, all three sources latched at one
       point, end inputs looped back from the partition's own output.
     - run ``share``
   * - R6
     - A symbol delay that followed the window made partitions with
       different windows leave at different times under one valid.
     - minor
     - The symbol delay is fixed for the largest window, and the register
       only selects taps.
     - run ``windows``
   * - R7
     - The output map was listed in the west register block but acts in the
       east end region, where no top wire can reach.
     - minor
     - The output map lives in the east end region, on the configuration
       chain, and reads back over the response chain.
     - run ``regs``
   * - R8
     - The 320 ps output budget, counted from the clock pin, left the east
       end registers 2 to 260 ps late.
     - none as stated
     - Port budgets count from the mean clock arrival at the registers. The
       top's tree balances its end-region registers to the partitions' flop
       latency.
     - flat timing across both levels (``make flat-timing``) and the
       sign-off ``clocks`` group of the top (``runs/014-signoff-groups.rst``)
   * - R9
     - 385 pins at two-track spacing on M5 and M7 do not fit a 20 um east
       end region.
     - minor
     - Both end regions are at least 25 um wide.
     - ``scripts/check_floorplan.py``
   * - R10
     - The first floorplan's strips did not add up to a 4:1 die, and the
       partition height was not a whole number of rows.
     - minor
     - Every strip is listed, the die is exactly 4:1 and every figure lies on
       the site and row grid.
     - ``scripts/check_floorplan.py``
   * - R11
     - The top's IR drop was thought to be computed without the partitions'
       current.
     - none as stated
     - Sign-off counts each hardened partition at the power of its own run,
       SRAMs included, and the bumps are given as pad-shaped sources.
     - sign-off ``ir`` of the top and ``make ir-sum``, both run in
       ``make signoff``
   * - S1
     - The commit bit travelled beside the block start of the input stream
       and reached the output crossbar about 77 cycles before the first
       symbol of the new map, so over 900 symbols left by the wrong map.
     - serious
     - The commit bit is on the bus, and each partition delays it by its
       processing latency, so it reaches the output crossbar with the first
       output symbol of its block.
     - run ``swap``
   * - S2
     - The matrix rows take their phase from ``q = atan2(n3, n2)``, which is
       undefined near the reset normal. Noise moving ``(n2, n3)`` from
       ``(0.01, 0.002)`` to ``(-0.01, 0.002)`` turns X and Y by 79 degrees
       in opposite senses, which the fourth-power estimator reads as a
       lasting quarter-turn error.
     - serious
     - Each row uses the form that is continuous at the reset normal, and is
       then turned by the unit phase that brings it closest to the same row
       of the previous matrix.
     - ``tests/test_model.py`` (row continuity) and the tracker unit test
   * - S3
     - The phase estimator's behaviour in cycles without a valid symbol was
       open, so a model and the RTL could count windows differently and a
       false phase step could move the unwrap by a quarter turn.
     - serious
     - The window spans ``2N+1`` cycles, invalid cycles add zero, and the
       unwrap holds while the centre symbol is invalid.
     - run ``gaps``
   * - S4
     - After a ``reg_clk`` reset alone, the response to a chain read still
       in flight could answer the next read, and every later read would be
       off by one.
     - serious
     - The register block finishes and discards an access that it has
       started and starts no new one until its response has returned.
     - run ``reg_reset``
   * - S5
     - A map write soon after a commit could overwrite a shadow map before
       the crossbars used it, so the two crossbars could load different
       mixtures of the old and new maps.
     - serious
     - The ``COMMIT`` write is acknowledged only after the output crossbar
       has switched, so no later write reaches a shadow map first.
     - run ``swap``

Release 1.2
-----------

Release 1.2 splits each channel's hold budget between its two ends, closes
the routed stages on the sign-off extraction with wire estimates fitted to
it, lowers the top's hold margin to 10 ps without padding and stitches the
partition's chains again by clock leaf. It was reviewed before its layout by
readers who had no part in the change, on the change as it stood in the
working tree. Each case was worked through release 1.1's signed-off
layouts, whose partition release 1.2 lays out again: the partition alone in
OpenROAD at FF on the sign-off extraction, in both modes, with
``CHANNEL_HOLD_PS`` (the single variable of the first draft) at 0 and at 15; release 1.1's flat timing; the top's
netlist; and the partition's FF timing view written with and without the
split. Figures are in ps at FF unless a corner is named.

Nothing of release 1.2 has been laid out yet, so every figure rests on
release 1.1's layout, and each row names the run of release 1.2 that must
confirm it. Not checked: what restitching, the fitted wire values and power
recovery do to a real layout; crosstalk, which neither extraction hands to
static timing; the top's wires over the partitions, which neither level's
extraction sees beside the partition's own; the SS and TT corners.

Two rows asked for a change before the layout started. H1 was taken: the
partition's output hold budget is 30 ps and its input budget 15 ps, because a
channel that misses hold cannot be repaired at the top. H9 was not: the top
is still laid out and signed off with the partition's ``func`` views, and
flat timing of both levels in ``shift`` at FF, which reads the partition's
netlist, is the check that covers the two pins.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - A channel path, in ``func`` (``bus_east_out_data`` into
       ``bus_west_in_data``) and in ``shift`` (``scan_out`` into
       ``scan_in``). Its flat hold slack is the launching output's hold
       slack plus the capturing input's, plus one 8 ps uncertainty and the
       output budget less the input budget, less the neighbours' skew with
       launch early and capture late: ``scan_out[14]`` of ``u_part_4`` into
       ``scan_in[14]`` of ``u_part_5`` reads 61.0 = 48.4 + 15.9 + 8 - 11.3
       in release 1.1. With both ends at their budgets the channel misses by
       about 3.3 ps, with the split as without it. The table in "Hold
       budgets" reaches +22.5 ps only through a 17 ps channel buffer. The
       table point is right (17.9 ps at 5 ps and 2.88 fF, 17.0 ps derated),
       but the top's 3,370 channel bits are plain wires, the channels have
       no rows, and the partition's own check adds only the load-dependent
       part of its driving cell (0.4 ps on ``bus_west_in_data[5]``). The
       second 8 ps uncertainty is spent by the flat check itself. Flat
       timing passes today only because every output holds 48.4 ps beyond a
       0 ps budget (33.4 ps beyond -15 ps), in both modes.
     - serious
     - Make the output budget exceed the input budget by the skew: output
       ``-min`` -30 ps with input ``-min`` 15 ps leaves about +11.7 ps at
       the budgets. Release 1.1's outputs meet -30 ps with 18.4 ps to
       spare, so it costs no buffer. Rewrite the table without the buffer
       and with the measured skew, and the sign-off ports file to match.
     - sign-off of ``pdm_partition_r12``, port hold at FF in both modes;
       flat timing of release 1.2 (``make flat-timing-1.2``), partition to
       partition, ``func`` and ``shift`` at FF
   * - H2
     - Ports whose launching registers are the top's, with no output
       budget: the west end into ``u_part_0``, the east end into
       ``rsp_east_in`` of ``u_part_5``, the north margin's ``part_rst_n``
       into each ``core_rst_n``, and the top's ``scan_en`` tree in
       ``shift``. In release 1.1's flat timing the east end's registers
       launch 25.1 ps and ``part_rst_n[2]`` 33.6 ps before the capturing
       flops (the table's 9.5 ps is the top's own estimate). Hold slack
       there is 48.7 ps (``rsp_data[31]``), 43.0 ps (``core_rst_n`` into
       ``rst_edge``) and 36.3 ps in ``shift`` (through the scan bypass into
       ``rst``). The partition's FF view is identical with the split and
       without it, so the top sees only the delay that the partition stops
       adding, which can exceed 15 ps because buffers come in steps:
       ``core_rst_n`` carries a 41.2 ps ``HB4`` where 24.7 ps is needed,
       and 9.7 ps with the split. ``part_index`` is tied and has no hold
       check, and ``scan_en`` holds 31.3 ps in the partition with the split.
     - minor
     - None in the budgets. The top repairs these paths in the end regions
       and the north margin, where it has rows. "Hold budgets" should name
       them apart from the channels rather than count the east end in the
       channel table. H9 covers ``core_rst_n`` and ``scan_en`` in
       ``shift``.
     - sign-off of ``pdm_top_r12``, hold at FF; flat timing of release 1.2,
       top to partition, ``func`` and ``shift`` at FF
   * - H3
     - A scan link in ``shift`` from an ungated flop into one behind the
       tracker's or the matrix's clock gate. The run record "Partition
       utilization after the tree and repairs" puts gated flops 10 to 12 ps
       late, but on release 1.1's partition they arrive 2.1 ps (tracker) and
       2.8 ps (matrix) after the mean. Its 165 such links have at most
       7.0 ps of skew and 9.1 ps of slack, and carry 66 buffers. Of all
       16,252 links, the 11,717 within one leaf carry 10 buffers and the
       4,519 across leaves 324. Restitched with gated leaves first, a chain
       keeps no link from ungated to gated: it passes once from gated to
       ungated, which launches later and is safe for hold, and it starts on
       a gated flop (H4).
     - none as stated
     - No change. Restitching can save at most about 320 buffers. It runs
       in the clock stage ahead of the hold repair, which then sees the new
       links.
     - scan shift simulation of release 1.2 (``make scan-sim-1.2``);
       sign-off of ``pdm_partition_r12``, hold at FF in ``shift``
   * - H4
     - The ends of a chain in ``shift`` with the split. From ``scan_in`` to
       the first SI the 16 chains hold 29.4 to 40.5 ps, each through the
       port buffer and one hold buffer (14.4 to 25.5 ps without the split).
       Restitched, every chain starts on a gated flop, whose clock arrives
       at up to 137.1 ps against 127.2 to 133.5 ps for today's first flops,
       up to 9.9 ps later. From the last flop to ``scan_out`` the worst
       chain holds 33.4 ps at -15 ps and would hold 18.4 ps at -30 ps
       (H1), without a buffer.
     - none as stated
     - None. Both ends lie inside the partition, which repairs them.
     - sign-off of ``pdm_partition_r12``, port hold at FF in ``shift``
   * - H5
     - An SRAM input. The worst are ``wd_in`` of lane 1 at 9.9 ps and of
       lane 0 at 10.0 ps: the repair stops at its 10 ps margin against the
       model's flat 50.0 ps, after 18.8 ps of reconvergence credit. The 10%
       derate acts on the macro's delays alone (``rd_out`` 196.2 ps early
       against 218 ps typical), never on its hold check, while the ASAP7
       cells run at 0.72 to 0.76 of their typical delay at FF and 1.41 to
       1.47 at SS. Release 1.2 leaves these paths as they are, but with no
       padding anywhere the 10 ps margin is the only cover for a hold time
       known at TT alone.
     - minor
     - Give the macro's hold check the same 10%, by a check derate on its
       library cell in both partition files that a report is seen to apply
       to the 50 ps, or repair SRAM inputs to 15 ps. The figures stay
       estimates.
     - sign-off of ``pdm_partition_r12``, hold at FF on the SRAM inputs
       (an estimate)
   * - H6
     - Timing on OpenROAD's extraction through DEF. Release 1.1's final DEFs
       carry the router's patches (61,895 in the partition, 31,216 at the
       top, the same count in the ECO's DEF as in the final one) and the
       clock's non-default rule. Both extractions hold the same nets
       (80,897 and 19,697), and the child session gives the cuts the kit's
       via resistances, as sign-off does. Couplings, two fifths of the
       partition's capacitance in the sign-off extraction, are grounded by
       static timing in sign-off as in the flow.
     - none as stated
     - None. The flow gives up only the layout tool's 11.9% and 5.6% of
       extra capacitance, which was margin that sign-off found again.
     - the ECO's last extraction against the sign-off run's parasitics
       (``scripts/compare_spef.py``)
   * - H7
     - The partition's views that the top's flow and sign-off read. They
       come from the stage's own SPEF, which release 1.2 writes from the
       sign-off extraction, as flat timing reads it. On release 1.1 the
       flow's FF view, written on the layout tool's extraction, differs from
       one on the sign-off extraction by -2.1 to +4.6 ps on hold arcs and
       -3.3 to +4.8 ps on clock-to-output arcs (first table points), so it
       could be 4.8 ps optimistic for hold across a boundary.
     - none as stated
     - None. The change removes a difference that a 10 ps margin at the top
       could not carry. The views are still written in ``func`` alone
       (H9).
     - the partition's view of release 1.2 against one written on the
       sign-off run's SPEF (``make handoff-1.2``)
   * - H8
     - The tolerance of the fitted wire values. ``make
       extraction-agreement-1.2`` passes a level within 5% and 80% of the
       sampled nets within 25%. At SS a ``BUFx4`` slows by about 2 ps for
       each fF, so 25% on a 10 fF net is about 5 ps a stage, half the 10 ps
       to which power recovery gives setup slack away at global route. The
       sample also takes the nets of the worst FF hold paths, short nets
       whose capacitance lies mostly in pins and vias that the estimate
       cannot hold, and it compares the global-route netlist with the final
       one without ``--same-pins``. Vias hold 21% of the top's capacitance
       in the sign-off extraction (179,837 of them at 0.035 fF) and 0.7% of
       the partition's, so the top's per-layer values absorb them.
     - minor
     - Keep the values per level, as the settings do. Hold each level
       within 3%, and 90% of the nets of the worst setup paths at SS within
       10%, on nets with the same pins. Report the hold paths' nets without
       a bar.
     - ``make extraction-agreement-1.2`` with those bars, seen to fail
       once on the platform's own values
   * - H9
     - The top's hold repair at 10 ps without padding. Of the two reasons
       that the settings give for 20 ps, the extraction (11 ps on the west
       branch of the trunk) goes once the ECO extracts as sign-off does. The
       reference stays: the flow times SS and FF in one session and takes
       one register near the mean for both, sign-off one for each corner
       (2.5 ps). Two causes go unnamed. The top reads the partition's
       ``func`` views in ``shift`` too, where the first hold point of
       ``core_rst_n`` is 93.6 ps against 85.3 ps in ``func`` (release 1.1's
       hand-off views) and ``scan_en`` has no arc. Flat timing moves the
       budgets' reference into a partition (1.4 ps at FF, 12.5 ps on
       ``scan_in[14]`` in ``shift`` at SS). On release 1.0's top the flow
       read 21.0 ps and sign-off 19.9 ps, with padding. At 10 ps sign-off
       keeps about 7.5 ps, but a ``core_rst_n`` path closed at 10 ps on the
       ``func`` view keeps about 1.7 ps in ``shift``.
     - minor
     - Keep 10 ps with the 2.5 ps inside it, and give the partitions'
       ``core_rst_n`` and ``scan_en`` their ``shift`` arcs: write the flow's
       views from the worse of both modes, or keep 20 ps on those pins.
     - sign-off of ``pdm_top_r12``, hold at FF in both modes; flat timing
       of release 1.2 in ``shift`` at FF, ``part_rst_n`` into each
       ``core_rst_n``

Release 1.3
-----------

Release 1.3 aligns the Y fourth-power sum to the X sum before the coupling
and keeps a register access's acknowledge through a ``core_clk`` reset. The
change was reviewed after its RTL stood, by a reader who had no part in it,
from the lane document, the interface, the reference model and the RTL. The
review worked each case through the model, through Verilator runs of the
coupling and of the register port with synchronizers that are always one
edge late, and through the RTL by hand. The first two rows are the faults
that led to the change, J3 and J4 what the review found, J5 what the cases that close J4 found, and J6 what a run with arbitrary rotations and its study found.

Cases that did not fail: the lag of 19 windows between a measurement and
its use, in the RTL and the model; the coupling datapath bit for bit over
69,618 windows with every index and sums up to ``15 * 2047``; the widths of
``R``, ``Sx'`` and ``Sy'`` at the largest sums and ``W = 16``; the wrap of
``delta``; a 45-degree row difference at 18 dB over 40 seeds, where
``W = 16`` made fewer errors than ``W = 0`` in every block; a first window
with no ring symbol and gaps longer than a block; 9,360 runs of a partition
write or ``COMMIT`` cut by a ``core_clk`` reset with the slowest
synchronizers (at most 10 ``reg_clk`` edges after ``core_rst_n`` rose,
against 12), 15,600 runs of an access answered just before the reset acts
(at most 4 edges, against 4), and 8,000 power-ons from random register
contents. Not checked by the review: the full testbenches, area and timing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - The coupling adds the other polarization's sum as it stands. The
       Stokes normal does not fix the phase between the rows of the matrix,
       so the outputs keep a static difference ``D`` and the sums ``4D``.
       Clean 16QAM through ``diag(1, exp(j pi/4))`` at 0.001 turn a symbol
       gave symbol error rates of 0.30, 0.75 and 0.83 at ``W`` = 4, 8 and
       16, and 0 at ``W = 0``.
     - serious
     - Turn the Y sum into X's frame by the measured difference before the
       sums are added (lane document, "Alignment"). The same channels give
       no error at every ``W``.
     - runs ``rotated_16qam`` and ``rotated_16qam_w16``, lane case
       ``row_difference``, ``tests/test_model.py``
   * - J2
     - A difference measured on the coupled sums cannot converge at
       ``W = 16``: ``Sx + Sy exp(-jd)`` and ``Sy + Sx exp(jd)`` point the
       same way up to ``d``, whatever the true difference.
     - serious
     - Measure on the window centred on each block's first symbol, which is
       never coupled, and couple nothing before the first measurement.
     - lane case ``row_difference`` at ``W = 16``
   * - J3
     - The unwrap skip of a block's first window was stated at the edge at
       which the window's angles are registered, 14 edges after the RTL
       decides it. A change of ``W`` between 0 and 16 within those edges
       gives a model built from the text a different skip from the RTL.
     - minor
     - The text now decides it with the window's sums, as the RTL and the
       reference model do.
     - lane case ``first_window_weight``
   * - J4
     - The reference model and the lane and top-level testbenches took one
       ``N`` and ``W`` for a whole stream, so no test changed a setting
       while windows were in flight. The per-window weight, turn vector and
       skip at such a change were unverified.
     - moderate
     - The reference model takes ``N`` and ``W`` for every input cycle, and
       five lane cases change them in flight, among them ``W`` at every
       offset around a block's first window (lane document,
       "Verification"). The RTL needed no change.
     - lane cases ``first_window_weight``, ``window_change``,
       ``both_change``, ``heavy_weight``, ``random_settings``;
       ``tests/test_model.py``
   * - J5
     - The settings rule said that a new ``N`` is used from "the second
       edge after the register changed" without naming the register. Read
       as the lane's own input register, it gives every change one edge
       later than the RTL applies it. The cases of J4, generated from a
       model built on that reading, failed on the RTL at the first window
       after each change.
     - minor
     - The text now names the edge at which a window takes its settings,
       the one that registers its sums, as the rest of the lane document
       does for ``W``. The RTL and the present model agree with it.
     - lane cases of J4
   * - J6
     - No testbench run demultiplexed an arbitrary polarization rotation:
       the random rotations stayed within 0.1 rad of the identity or a swap.
       A model study from reset over 60 arbitrary rotations then showed that
       at the reset step ``E = 4`` a normal at about right angles to the
       reset normal takes 260 to 410 blocks to acquire, since the update
       has no mean turn there.
     - moderate
     - Run ``any_rotation`` (arbitrary rotations at ``E = 3``, judged from
       block 160). The acquisition time at ``E = 4`` is stated in the
       tracker document, "Acquisition from reset". Partition 5 of the run
       takes a normal 89 degrees from the reset normal. The design is
       unchanged, and no run acquires at ``E = 4``.
     - run ``any_rotation``, ``model/study_rotations.py``
