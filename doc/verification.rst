Verification
============

The top-level testbench ``tb/pdm_tb.sv`` drives ``pdm_top`` at its ports and
checks every demapper output in every ``core_clk`` cycle, valid or not, and
every register access. It is written from ``doc/interface.rst`` and looks at
nothing inside the design. Its expected outputs come from the reference model
``model/pdm_model.py``, which chains the unit models of the tracker, the
matrix unit and the lane with the input crossbar, the matrix sharing, the
output crossbar and the latency.

Running the testbench
---------------------

Run every test with::

    tests/run_bench.sh

The script builds the testbench with Verilator from ``rtl/``,
``rtl/macros/``, ``tb/models/`` and ``tb/pdm_tb.sv`` into ``build/tb/``,
runs each test and prints its result, its time and its figures. It ends with
a line ``N passed, M failed`` and exits with 1 on any failure or when the
build fails. A run passes when its last line is ``BENCH PASS``. You can run
one test by hand from the project's root::

    build/tb/obj/pdm_tb +test=swap +period_ns=0.714

``+period_ns`` sets the ``core_clk`` period and defaults to 0.714 ns, and
``+report=N`` prints the first ``N`` mismatching cycles instead of twelve.
``reg_clk`` runs at 5 ns and starts 1.3 ns after ``core_clk``. The ratio of
the two periods is not an integer, so the phase between the clocks drifts by
about 2 ps per ``reg_clk`` cycle. Every run has a watchdog of 60 us of
simulated time, 150 us where it contains ``core_reset_access``, and keeps
``scan_en`` and ``scan_in`` at 0. Only run ``test_mode`` sets
``scan_mode``.

The vectors of the bit-exact runs are generated, together with their
expected outputs, by::

    python3 tests/cases/gen_cases.py

Run it again after any change to the package constants, the models or the
channel settings. The testbench refuses vectors that were made for other
values of ``TOTAL_LAT``, ``RST_BLOCK0``, ``LANES``, ``BLOCK_LEN`` or
``PARTS``.

How the outputs are checked
---------------------------

The testbench counts rising edges of ``core_clk`` and finds ``e0``, the first
edge that samples ``core_rst_n`` high. It releases ``core_rst_n`` a tenth of a
period after a rising edge. The input driven for edge ``e0 + RST_BLOCK0 + i``
is input cycle ``i`` of block ``i / 64``, and its output is compared after
edge ``e0 + RST_BLOCK0 + i + TOTAL_LAT``. Inputs are driven and outputs
sampled on the falling edge.

Bit-exact runs
~~~~~~~~~~~~~~

A bit-exact run uses a configuration that stays fixed while symbols flow. The
testbench writes it during idle blocks after reset, with ``chn_valid`` low,
and starts the traffic at a block that the vectors give. The model runs from
block 0 on the same idle cycles. While ``chn_valid`` is low the tracker makes
no update and every matrix stays the identity, so the idle blocks cost
nothing but simulation time. If the configuration is not finished one edge
before the first block of traffic, the run fails and names the generator's
start block as the setting to raise.

A restart run pulls ``core_rst_n`` low in traffic, at an input cycle and
for a number of cycles that the vectors give, and then sends the second part
of its vectors from block 0 of the new count. The model runs that part from
reset as well. Both parts use the reset configuration, so that the second
part can start at block 0, and a read of ``TRK_STEP`` is issued in the first
cycle after the reset. From the fall until block 0 of the new count the
testbench sends random symbols with ``chn_valid`` high, and none of them may
appear.

The only setting that changes in a bit-exact run is ``MTX_SEL`` in run
``share``. It is written in a stretch of twelve blocks without a valid symbol,
after the last valid block before the stretch has been latched and at least
a block before traffic resumes. The block at which the new select takes
effect then cannot be seen, and the model applies it from the first block
after the stretch. The run fails if the writes land outside that window.

Each mismatch is counted once per cycle, and the first twelve cycles are
printed with the input cycle, the output, and the expected and received
valid and data. The closing count says how many of the mismatching cycles
fell in a ``core_rst_n`` reset.

Steering runs
~~~~~~~~~~~~~

Where the configuration changes in traffic (a commit or a reset), the exact
cycle of the change is not seen at the ports. These runs send a channel that
is the identity and has no phase error, with random 16QAM symbols whose Y
component has the same power as X (both on the inner, the middle or the
outer ring). Every Stokes vector then lies in the plane whose normal is the
reset normal, so the tracker makes no turn at any step size and every matrix
stays the identity. The phase estimator sees no phase error. Every output
symbol must therefore equal the symbol of the subcarrier that the maps steer
to it, within 2 LSB in each component, with its valid, and outputs that name
no partition must be invalid and zero. A slot whose input map entry is 12 to
15 must give a valid zero symbol.

Symbols with independent X and Y do not keep that promise. In the model the
normal wanders at the reset step size and the error reaches 3 LSB after about
twelve blocks. Symbols on one polarization only are worse, because their
Stokes vectors lie on the normal's own axis and the tracker turns the normal
away from it.

While a ``COMMIT`` is pending, every output cycle must match either the old
pair of maps or the committed pair. The switch may happen only at the first
output symbol of a block, after the ``COMMIT`` request was raised and before
it is acknowledged, and a block must not mix the two pairs.

Resets
~~~~~~

After ``core_rst_n`` falls, every output from the eleventh rising edge on must
be invalid and zero until the first output of the new block 0. The ten edges
before may carry either the outputs of earlier symbols or zeros. Symbols sent
between the fall and ``e0 + RST_BLOCK0`` of the new count must never appear.
After the reset the maps are back at their reset values, and the checker
expects them from the new block 0 on.

Test mode
~~~~~~~~~

With ``scan_mode`` at 1 and ``scan_en`` at 0 the design captures with its
functional logic, but each reset pin bypasses its synchronizer, so block 0
starts earlier than ``e0 + RST_BLOCK0``. The interface does not give that
offset. Run ``test_mode`` therefore uses the steering checks and keeps
``chn_valid`` low from each ``core_rst_n`` fall until a block after the
release, and it commits no maps.

Register port
~~~~~~~~~~~~~

The testbench keeps a model of every register and compares each read with
it. It follows the four-phase handshake and checks the port in every
``reg_clk`` cycle once both resets have been released at power-on:

* ``csr_rdata`` is zero while ``csr_ack`` is low, and it does not change
  while ``csr_ack`` stays high.
* ``csr_ack`` never rises without a request.
* ``csr_ack`` is low from the third ``reg_clk`` cycle of a ``reg_rst_n``
  reset on. Outside a ``reg_rst_n`` reset it falls only after a rising edge
  of ``reg_clk`` has sampled ``csr_req`` low, so a ``core_rst_n`` reset does
  not lower it.
* While ``core_rst_n`` is low, ``csr_ack`` rises no later than the fourth
  rising edge of ``reg_clk`` after the reset acts, which is the fourth rising
  edge of ``core_clk`` after the pin falls.
* Every access is acknowledged within 400 ``reg_clk`` cycles.

Where a test cuts an access with ``core_rst_n``, it works out from the
interface whether the access began before the reset acted. The
``core_clk`` side begins it at the third or fourth ``core_clk`` edge after
the ``reg_clk`` edge that first samples the request, so an access is taken
as begun before the reset when the later of the two comes before the edge at
which the reset acts, as begun after it when the earlier one does not, and
as either otherwise.

A ``reg_rst_n`` reset also resets the testbench's side of the port, so the
request in progress is dropped. ``core_rst_n`` does not, and the request is
held across the reset, as the specification allows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - run
     - check
     - what it does
     - review finding
   * - ``workload``
     - bit-exact
     - All twelve subcarriers, ``chn_valid`` high throughout, shuffled input
       and output maps, a different rotation, laser phase and frequency
       offset for every partition group, tracker steps 1 to 3. Measures the
       throughput and gives the activity for power.
     - R3 (partly)
   * - ``gaps``
     - bit-exact
     - Regular gaps (three on, one off, then every other cycle), a whole
       block without symbols, random single gaps, and gaps longer than the
       largest window that cross block boundaries. Invalid cycles carry
       random data. Windows ``N`` of 7, 1, 3 and 5 in alternating lanes.
     - S3
   * - ``share``
     - bit-exact
     - ``MTX_SEL`` west at partition 0, east at partition 5, a pair of
       neighbors that select each other, east and own elsewhere, then every
       select changed in traffic. Each partition group has its own slowly
       turning polarization, so a matrix from another partition or another
       block shows in every symbol.
     - R5
   * - ``windows``
     - bit-exact
     - Every window from ``N`` = 0 to 7 and weights 0, 1, 3, 8, 9, 12, 15,
       16, 17, 24 and 31 over the twelve lanes, select code 3, tracker steps
       from 0 to 15, a slot fed with zeros, a subcarrier on two slots, an
       unused output and an output repeated. The first two blocks carry
       words of any value, which saturate the rotator. One latency for all.
     - R6
   * - ``converge``
     - bit-exact
     - A fixed polarization at the largest tracker step (``E`` = 0) from
       reset. Over the last four blocks the outputs must lie within an rms
       distance of 9 LSB of the 16QAM levels. Unrotated symbols of a random
       polarization give about 11 LSB, and the model reaches about 7.
     - R3
   * - ``restart``
     - bit-exact
     - Reset configuration, and a polarization whose phase between X and Y
       turns by about 11 degrees a block in every group, so that each matrix
       row must be turned to follow the previous one. Traffic from block 0,
       ``core_rst_n`` low for four cycles in traffic while the matrix engines
       work, then fresh traffic from the new block 0 with the same channel.
     - S2
   * - ``estimator``
     - bit-exact
     - Reset configuration (window 9, weight 8). First, isolated symbols,
       every other one of which steps the phase estimates to within 16
       units (of 65536 a turn) of the unwrap decision, on either side of
       it. Then full-scale symbols whose fourth powers share one angle, so
       that the coupled sums reach bit 14 of their 17 bits, and smaller
       rings for every lower leading bit. Y is X turned by quarter turns,
       so the matrices stay the identity and the generator can choose each
       estimate.
     - S3
   * - ``regs``
     - registers
     - Every register at every location (west end, each partition, east
       end) after reset, after two write patterns that set every bit both
       ways, after writes to read-only and unmapped addresses, after a
       commit, after a ``reg_rst_n`` reset (kept) and after a ``core_rst_n``
       reset (restored). Unmapped addresses in every region read 0.
     - R7
   * - ``swap``
     - steering
     - Commits of swapped maps in traffic, a map write issued right after a
       commit is acknowledged, maps with zero slots, a subcarrier on two
       slots and unused outputs, two commits in a row, a commit of
       unchanged maps, and commits in traffic with 25% random gaps. Expects
       exactly four switches of the outputs.
     - R4, S1, S5
   * - ``core_reset``
     - steering
     - ``core_rst_n`` alone in traffic during a write, during a read, with an
       idle port followed by a read and by a write in the first cycle after
       the reset, while ``csr_ack`` is high and the request is still held,
       and while a ``COMMIT`` waits for the output crossbar. Maps committed
       before a reset must be gone after it, a held write must be performed
       once, before the reset if it began before the reset acted (the
       reset then clears it) and on the reset registers otherwise, a held
       read must return the reset value, and an acknowledged write must not
       be performed again after the reset.
     - R1
   * - ``reg_reset``
     - bit-exact and registers
     - Traffic with a fixed configuration while ``reg_rst_n`` is pulsed during
       a write, during reads of the east end and of partition 5 whose
       responses are still on their way, with a write request raised in the
       fourth cycle of the reset and dropped before its end (it must be
       ignored), and while a ``COMMIT`` waits. Each reset is followed by an
       access in the first cycle after it. A write cut by the reset may have
       been performed or not, but a later write must not be undone by it,
       and a read after the reset must get its own value.
     - R1, S4
   * - ``test_mode``
     - steering
     - ``scan_mode`` at 1 from power-on, so that both resets act through
       the pins' bypass. Traffic, a write and reads of registers, then
       ``core_rst_n`` in test mode. The written register must be back at
       its reset value and traffic must flow again.
     - none
   * - ``rotated_16qam``
     - bit-exact
     - Clean 16QAM (levels -60, -20, 20 and 60, no noise) for 20 blocks with
       ``chn_valid`` high and every register at reset (``E`` = 4, ``N`` = 4,
       ``W`` = 8). Partition 0 gets the Jones matrix diag(1, exp(j pi/4)), Y
       turned by 45 degrees against X, with carrier offsets of +0.001 and
       -0.001 turn a symbol. The other partitions get random unitary
       rotations with free phases and offsets of 0.0003 to 0.0018 turn a
       symbol. Their polarization angle stays within 0.1 rad of the identity
       or of a swap, because the tracker needs 100 to 400 blocks at ``E`` = 4
       to undo an arbitrary rotation from its reset normal (run
       ``any_rotation`` covers arbitrary rotations). The generator
       decides every output of the model from the second block of traffic on,
       takes the better order of the polarizations and the best quarter turn
       of each, and stops with an error on any symbol error. The same channel
       must give none at ``W`` = 0 either.
     - none
   * - ``rotated_16qam_w16``
     - bit-exact
     - As ``rotated_16qam`` with other random rotations and offsets, and
       ``W`` = 16 written to every ``CPE_LANEn``.
     - none
   * - ``core_reset_access``
     - registers and steering
     - ``core_rst_n`` cuts one access per trial, with ``chn_valid`` high
       throughout, 211 trials in all. 56 reads of ``IN_MAP_LO`` (reset value
       0x7654_3210) with the pin low 1 to 28 ``core_clk`` cycles after
       ``csr_req`` rose, for 8 or 40 cycles. 127 ``COMMIT`` writes that send
       outputs 0 to 5 to slot 15, raised at a fixed distance from a block
       start, with the pin low for 12 cycles from 250 to 360 cycles after
       ``csr_req`` rose (in steps of one, across the switch of both crossbars,
       the response and the acknowledge) and from 12 to 72 cycles (in steps
       of four, while the commit waits for a block start). 28 writes and
       reads of ``IN_MAP_LO`` acknowledged and held while the pin falls 0 to
       13 cycles later, for 8 or 40 cycles. Each trial is judged by the
       outcome that the interface gives for how far the access had come:
       ``csr_ack`` once, in its window after the reset acts or after the pin
       rises, with the value read before the reset or 0, a held
       acknowledge kept with its data until ``csr_req`` falls, no second
       commit, the reset maps active afterwards and in the outputs from the
       new block 0, and a held write not performed again. The run prints
       each trial and the count of failed trials.
     - R1
   * - ``any_rotation``
     - bit-exact
     - Clean 16QAM for 192 blocks with ``chn_valid`` high. Every partition
       group gets a random unitary Jones matrix, drawn uniformly over the
       Poincare sphere with random phases (37 to 73 degrees from the reset
       normal in this run), but partition 5, whose normal lies 89 degrees
       from the reset normal, the slowest case of the rotation study. Every
       subcarrier gets an offset of 0.0003 to 0.0018 turn a symbol. Every tracker starts from its reset normal at
       ``E`` = 3. Lane 0 keeps ``W`` = 8 and lane 1 gets ``W`` = 16. The
       generator decides every output of the model from block 160 on, at
       ``W`` = 0 and at the run's weights, takes the better order of the
       polarizations and the best quarter turn of each, and stops with an
       error on any symbol error. It also stops when a partition gives no
       symbol error from the first block on, because its tracker would then
       not have to turn.
     - none

The sign-off command allows twelve runs, so the design files pair five
tests with the test after which they run from power-on
(``+test=FIRST +then=SECOND``, see Release 1.1): ``regs`` with
``test_mode``, ``swap`` with ``reg_reset``, ``core_reset`` with
``core_reset_access``, ``rotated_16qam`` with ``rotated_16qam_w16`` and
``converge`` with ``any_rotation``. ``tests/run_bench.sh`` runs every test
alone and each pair. The vector memories hold 16,384 cycles.

Throughput
----------

Run ``workload`` counts the valid demapper symbols over the steady window,
from the first output cycle with a valid symbol to the last, and prints them
per cycle as ``FIGURE symbols_per_cycle``. It also prints the start and end of
that window in ns (``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``),
which you can use as the window for power.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``symbols_per_cycle``
     - 12
     - 12.000

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result on the RTL of this revision
   * - ``workload``, ``gaps``, ``share``, ``windows``, ``converge``,
       ``restart``, ``estimator``
     - pass, every output bit-exact
   * - ``rotated_16qam``, ``rotated_16qam_w16``
     - pass, every output bit-exact, and no symbol error in the model
   * - ``any_rotation``
     - pass, every output bit-exact, and no symbol error in the model from
       block 160 on (partitions 0 to 4 free of errors from block 47 on,
       partition 5 from block 142)
   * - ``regs``, ``swap``, ``core_reset``, ``reg_reset``, ``test_mode``,
       ``core_reset_access``
     - pass, 211 of 211 trials in ``core_reset_access``

The twelve runs of the design files take about 19 s together in Verilator,
10 s of it in the pair ``core_reset`` and ``core_reset_access``. Line
coverage of the RTL over all runs, measured with Verilator's line coverage,
leaves unreached only saturation branches of the matrix rows, the
derotation and the tracker's normal, and the default state of the register
block.

Mutants
-------

The sign-off command's mutant check runs all twelve runs against single
faults drawn from the RTL. On this revision it gives:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - required
   * - ``pdm_partition``
     - all modules
     - 29 of 30
     - 26
   * - ``pdm_partition``
     - control logic
     - 17 of 20
     - 14
   * - ``pdm_top``
     - all modules
     - 30 of 30
     - 26
   * - ``pdm_top``
     - control logic
     - 19 of 20
     - 14

The survivors change no output in any cycle, so no test can catch them.

.. list-table::
   :header-rows: 1

   * - fault
     - why no output changes
   * - matrix unit clock gate: ``SE`` inverted, or ``busy`` of the row
       engine stuck at 1
     - The engine clock then runs in every cycle. The engines are busy in
       every cycle anyway once snapshots arrive, since a matrix takes 119
       cycles and a block 64, and every engine register loads only under its
       state or repeats a value whose inputs hold still.
   * - tracker: reset of the block-start pipeline lost
     - A start left in the pipeline by a short reset only makes the tracker
       take a snapshot at block 0, of the reset normal. Its matrix is the
       identity, which is also the matrix that block 0's own is aligned to.
   * - row engine: ``start`` inverted where it loads ``coef_c``
     - The fault reaches only bits 19 to 17, which hold the sign of cos p.
       It loads them in every cycle instead of at the start, but cos p only
       changes for the next job after the last load of the pairs has read
       them.
   * - rotator: a bit of a reset coefficient inverted
     - Block 0's first symbol latches its own matrix, so the reset
       coefficients only multiply the zeros of cycles without a valid
       symbol.

Vector files
------------

``tests/cases/gen_cases.py`` writes three files for each bit-exact run, each
starting with a comment line that names the generator. All are read with
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - content
   * - ``NAME_cfg.hex``
     - 48 bits
     - kind (4 bits), address (12), data (32). Kind 1 is a write before
       traffic, 2 the start block, 3 a package constant that the vectors were
       made for, 4 a write in traffic and 5 the edges between which those
       writes must land. Kind 6 sets a restart: address 0 the input cycle
       whose edge first samples ``core_rst_n`` low, 1 the cycles it stays
       low and 2 the first word of the second part.
   * - ``NAME_stim.hex``
     - 388 bits
     - bit 385 marks an entry, bit 384 is ``chn_valid`` and bits 383 to 0
       are ``chn_data``, one word per cycle from the start block on.
   * - ``NAME_exp.hex``
     - 400 bits
     - bit 396 marks an entry, bits 395 to 384 are ``dmp_valid`` and bits 383
       to 0 are ``dmp_data``, one word per output cycle.

The channel of every partition group is a random unitary polarization
rotation, optionally turning slowly in angle or in the phase between X and
Y, then a laser phase with a random walk and a frequency offset for each
subcarrier, Gaussian noise of 1.5 to 2 LSB, and rounding to 8 bits with
saturation. Run ``estimator`` chooses its symbols directly instead. Its
generator prints how many estimate steps lie near the unwrap decision and
how many sums are led by bit 14 in each lane and polarization, and whether
the matrices stayed the identity.

Release 1.1
-----------

Release 1.1 runs the testbench of ``eco/bench.patch`` on the patched copy in
``build/eco/src`` (``make eco-bench``, ``make eco-unit``, ``make
eco-model-test``). It adds run ``hold`` and keeps every earlier run, so the
quick runner ``tests/run_bench.sh`` of the copy runs thirteen tests and the
pair ``regs+test_mode``. The sign-off command allows twelve runs, so the
design files of release 1.1 join ``regs`` and ``test_mode`` in one run,
``+test=regs +then=test_mode``. After the first test the testbench asserts
both resets, returns its checkers to their state at time zero, waits for
the clocks' phases of time zero and runs the second test, whose edges then
fall as in a run of its own. One verdict covers both. ``+cases=DIR`` reads
the vectors from ``DIR`` instead of ``tests/cases``.

Run ``hold`` is a bit-exact run under a polarization that drifts and turns
(6e-4 and 4e-3 rad a cycle). Partition 0 uses step size 3 and partition 1
selects partition 0's matrix. Each write of ``TRK_STEP`` falls in a gap of
``chn_valid``. An early write starts as soon as the written trackers have
taken the last symbol before the gap (3 edges after it is sampled, and 2
more for each partition to the east) and must be acknowledged before the
next block boundary reads ``HOLD`` (12 edges after that boundary's first
symbol is sampled, and 2 more a partition), so that boundary is held. The
testbench fails the run when a write is acknowledged after its limit.

.. list-table::
   :header-rows: 1

   * - input cycles (blocks)
     - what happens
   * - 0 to 255 (3 to 6)
     - traffic
   * - 256 (7)
     - the block's first symbol, the only valid one of the block
   * - 257 to 447, a gap
     - ``HOLD`` set in partition 0 (bits 31 to 5 written as ones), early, so
       the boundary of block 8 is held with an update since the last
       snapshot and takes block 7's matrix
   * - 448 to 768 (10 to 15)
     - partition 0 held, partition 1 rotated by its matrix, the others
       tracking
   * - 769 to 975, a gap
     - ``HOLD`` set in partition 4, early, then cleared in partition 0
   * - 976 to 1279 (18 to 22)
     - partition 0 tracks again, partition 4 held
   * - 1280 to 1282 (23)
     - the block's first cycle idle, then two free symbols
   * - 1283 to 1359, a gap
     - ``HOLD`` set in partition 0, early, so the boundary of block 24 is
       held with an update that only the block's later symbols made
   * - 1360 to 1799 (24 to 30)
     - partitions 0 and 4 held, and both read back with ``HOLD`` at 1 and
       bits 31 to 5 at 0
   * - 1800
     - ``core_rst_n`` low for five cycles, then a read of ``TRK_STEP`` of
       partition 0 in the first cycle after the reset (``HOLD`` 0), six
       blocks of traffic from the reset normal, and a read of partition 4

The generator checks the model before it writes a file. Each block whose
symbols are all held repeats the previous block's normal and matrix, each
block of free symbols changes both, in every partition, and both holds and
the release reach the outputs before the reset. Turning a held normal again
must give a different matrix in some held block, so that the run tells a
kept matrix from a new one, and at block 24 a kept matrix must change the
outputs of partitions 0 and 1. The model takes a ``HOLD`` change from the
gap's first idle cycle, while the register changes when the write lands. So
each boundary whose ``HOLD`` read falls between the two must either have an
update since the last snapshot or keep a matrix equal to a new one, and the
generator raises otherwise. A release always has such reads, since a write
takes 55 to 62 edges and boundaries are 64 apart. Every output cycle is
compared bit for bit, 3,017 cycles in all. The run depends on its seed:
the generator refuses a seed that loses one of these properties.

``make eco-mutants`` plants each mutant of ``tests/cases/eco_mutants.txt``,
one for every line that release 1.1 changes, in a copy of the patched
sources and runs the quick runner on it. A mutant is caught when a run
fails, and one that does not apply exactly once or does not build fails the
check.

Known gaps
----------

* ``TRK_STEP`` and ``CPE_LANEn`` are never written while symbols are in
  flight in the runs of this testbench, so the cycle at which a write
  reaches the tracker or the lanes (next symbol, next cycle) is not checked
  here. The lane's unit test changes ``N`` and ``W`` at the lane's inputs
  while windows are in flight and checks every output against the
  reference model (lane document, "Verification").
* A ``reg_rst_n`` reset that cuts a write cannot show whether the write was
  performed, and the testbench accepts either outcome. It does check that
  the write is not performed later.
* The steering runs tolerate 2 LSB in each component and check the matrices
  only for staying the identity. The arithmetic is checked by the bit-exact
  runs alone.
* The register port is checked against the specification's outcomes, not
  cycle by cycle. The interface bounds ``csr_ack`` only for an access that a
  ``core_clk`` reset cut after it began, so an uncut ``COMMIT`` and a request
  performed after the reset are held to the watchdog alone.
* The random rotations of ``rotated_16qam`` and ``rotated_16qam_w16`` stay
  near the identity or a swap. Run ``any_rotation`` covers arbitrary
  rotations at ``E`` = 3, one of them 89 degrees from the reset normal. At
  the reset value ``E`` = 4 the tracker needs up to about 400 blocks from
  reset (tracker document, "Acquisition from reset"), longer than a run of
  this testbench, so acquisition at ``E`` = 4 is not run.
* Scan shift (R2) is checked by the scan shift simulation, not by this
  testbench. Run ``test_mode`` checks capture with the resets through their
  bypass, but not the offset of block 0 in test mode, which the interface
  leaves open. ``LANES = 1`` has not been run.
