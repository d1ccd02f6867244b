028: release 1.3, the register port at a core_clk reset and the coupling's alignment
=====================================================================================

Release 1.3 mends two faults of release 1.1's function, which release 1.2
laid out again, and lays both levels out anew with release 1.2's layout
settings. This record gives the faults as they were measured, the checks
before and after the mends, and the layout. Its sign-off is in
``runs/029-release-1.3-signoff.rst``.

Register port at a core_clk reset
---------------------------------

A read of ``IN_MAP_LO`` (reset value ``0x7654_3210``) whose ``core_rst_n``
fell 11 to 28 ``core_clk`` cycles after ``csr_req`` rose, so that the
register block had performed it and raised its acknowledge before the
``reg_clk`` side saw it, got ``csr_ack`` with ``csr_rdata = 0``. The
reset branch of the access state machine cleared ``ack_level``,
``ack_rdata`` and the state in its first edge, and the front end loaded
``csr_rdata`` from the cleared word on its synchronized acknowledge. A
``COMMIT`` cut after the crossbars switched was forgotten and performed a
second time from the held request, 366 to 372 cycles after the reset.

The access state, the acknowledge level and its data lost their
``core_clk`` reset, and a state ``PERFORMED`` acknowledges a chain write or
``COMMIT`` sent before the reset once after it. The front end no longer
clears ``csr_ack`` on a core reset. A directed sweep in Verilator, outside
the project, on the sources before and after:

.. list-table::
   :header-rows: 1

   * - sweep
     - before
     - after
   * - case A, a read cut by the reset, held 8 or 40 cycles, four phases,
       ``LANES`` = 2 and 1
     - 85 of 144 trials failed at each
     - 0 of 144
   * - case B, a ``COMMIT`` cut 250 to 360 cycles after the request
     - 71 of 111, 16 of them a second commit
     - 0 of 111
   * - a ``COMMIT`` cut before the switch, resets 4 to 60 cycles
     - 112 of 112 (second commit)
     - 0 of 112
   * - an acknowledged write held across a 60-cycle reset
     - 8 of 8 (``csr_ack`` dropped)
     - 0 of 8

The testbench run ``core_reset_access`` (211 trials) then failed on the old
sources with 158 trials (``read of IN_MAP_LO returned 00000000, expected
76543210``; ``csr_ack rose at reg_clk edge 54 after the reset acted ... for
an access begun before the reset``; ``csr_ack fell while csr_req was still
high``) and passes on the new ones. The largest acknowledge delays it saw
were 3 ``reg_clk`` edges after the reset acted (limit 4) and 7 after
``core_rst_n`` rose (limit 12).

Coupling
--------

The coupling added the other polarization's window sum as it stood. The
outputs keep the static phase difference between the rows of the matrix,
so near a 45-degree difference the coupled sums cancelled. The reference
model, clean 16QAM at 0.001 turn a symbol, 20 blocks, symbol error rate of
X (``python3 model/study_coupling.py`` in the patched copy):

.. list-table::
   :header-rows: 1

   * - Y against X
     - W = 0
     - W = 4
     - W = 8
     - W = 16
   * - 22.5 degrees, before
     - 0
     - 0.0023
     - 0.0031
     - 0.0250
   * - 33.75 degrees, before
     - 0
     - 0.0203
     - 0.0766
     - 0.3703
   * - 45 degrees, before
     - 0
     - 0.2977
     - 0.7453
     - 0.8281
   * - all three, after
     - 0
     - 0
     - 0
     - 0

A first alignment at full precision, a turn vector of 8 bits on the whole
sum in a stage of its own, cost 2,910 cells a lane and took the
partition's final utilization to 63.8%, above the band of 60.5 to 63.5%.
The release turns the sum shifted right by 3 with a vector at scale 7, a
3-bit factor in radix-4 digits, in the coupling stage: 723 cells a lane in
a trial synthesis of the lane, and no added latency. The alignment costs at
most 6.9 degrees in the fourth-power domain. The phase-tracking study of
the lane document moved slightly (rms 0.0584 to 0.0593 rad at 18 dB with no
offset), and one slip now shows at 0.0005 turn a symbol and 18 dB.

The runs ``rotated_16qam`` and ``rotated_16qam_w16`` fail on the old model
in the generator (``the model gives symbol errors on clean 16QAM at W = 8:
output 0 X 689 Y 599 ...``) and, with the new vectors, on the old RTL
(``1280 output cycles mismatched``). The lane case ``row_difference``
(Y turned by 45 degrees, ``W = 16``) fails 1,898 of 1,898 checks on the old
RTL. All pass on the new sources.

Layout
------

Run (L13): ``make layout-1.3`` at commit ``02a2961``, 8 threads. Figures
are the flow's, read on the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition cells and registers after synthesis
     - 67,770, 16,252
     - 69,490, 16,468
   * - top cells and registers after synthesis
     - 9,913, 1,595
     - 9,907, 1,594
   * - partition final utilization
     - 61.26%
     - 62.5%
   * - partition setup at SS, hold at FF
     - +17.0 ps, +10.1 ps
     - +10.8 ps, +10.3 ps
   * - top setup at SS, hold at FF
     - +16.1 ps, +7.9 ps
     - +20.1 ps, +9.1 ps
   * - router violations
     - 0, 0
     - 0, 0
   * - hold cells, partition and top
     - 648, 1,094
     - 624, 1,072
   * - SLVT share, partition and top
     - 7.1%, 0.3%
     - 9.2%, 0.1%

A check of the build: with no patch of release 1.3 in place, the targets of
release 1.3 gave release 1.2's final DEFs byte for byte (partition
``1344efe2...``, top ``e7b8184f...``).

Not run here: the workload's power (the sign-off runs measure it),
flat timing, scan shift and the hand-off views, which the sign-off record
gives where they were run.
