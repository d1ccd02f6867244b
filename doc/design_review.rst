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
name. No case is left uncovered.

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
     - serious
     - Four-phase level handshake with held address and data. Each domain
       sees the other's reset state through a synchronizer, either reset
       clears both sides, and ``csr_ack`` stays low while either domain is in
       reset.
     - runs ``core_reset`` and ``reg_reset``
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
