Lane
----

A lane holds each symbol of its subcarrier until the matrix estimated from
the symbol's block is known, rotates it by that matrix and removes the
carrier phase. It is ``pdm_lane``, and the partition contains ``LANES`` of
them. All arithmetic below is exact integer arithmetic, and the reference
model ``model/pdm_lane.py`` follows it bit for bit. A right shift is
arithmetic, so it rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - ``core_clk`` and the partition's synchronous reset, active high
   * - ``test_enable``
     - 1
     - in
     - ``scan_en``, not used (see below)
   * - ``in_valid``, ``in_start``, ``in_sym``
     - 1, 1, 32
     - in
     - symbol from the partition's west register, first cycle of a block
   * - ``mtx``
     - 96
     - in
     - selected matrix, Q1.10 components in the layout of the interface
   * - ``cpe_half``, ``cpe_weight``
     - 3, 5
     - in
     - window half-width ``N`` and coupling weight ``W`` from ``CPE_LANEn``
   * - ``out_valid``, ``out_sym``
     - 1, 32
     - out
     - derotated symbol from the lane's last register

The lane has no clock gate of its own. Its enabled registers (the matrix and
the unwrap state) use data enables, which synthesis may turn into clock
gates, so ``test_enable`` is left unconnected inside.

Timing
~~~~~~

Let the west register take a symbol at edge ``m``. The lane's registers
then hold that symbol, or values computed from it, at the following edges.

.. list-table::
   :header-rows: 1

   * - point
     - edge
   * - delay line output
     - ``m + MTX_LATCH - 1``
   * - decoded symbol, matrix register for the first symbol of a block
     - ``m + MTX_LATCH``
   * - rotated symbol
     - ``m + MTX_LATCH + 3``
   * - fourth power
     - ``m + MTX_LATCH + 8``
   * - window sum of the symbol's own window, the window's alignment
     - ``m + MTX_LATCH + 17``
   * - aligned Y sum ``R``
     - ``m + MTX_LATCH + 18``
   * - coupled sum, normalized sum
     - ``m + MTX_LATCH + 19``, ``+ 21``
   * - angle, unwrapped phase
     - ``m + MTX_LATCH + 31``, ``+ 33``
   * - measured error, step, ``delta``, alignment registers
     - ``m + MTX_LATCH + 32``, ``+ 33``, ``+ 34``, ``+ 35``
   * - ``out_valid``, ``out_sym``
     - ``m + LANE_LAT``

``LANE_LAT = MTX_LATCH + 46`` and ``PART_LAT = LANE_LAT + 1``. No setting
changes them.

Delay line
~~~~~~~~~~

The kit has no two-port 128x64 memory, so the delay line runs the
single-port ``fakeram7_128x64`` behind ``pdm_sram_128x64`` on a fixed cycle
phase. A phase bit alternates from reset. On a write edge the SRAM stores
the last two symbols as one word, the older one in bits [31:0]. On a read
edge it reads the word written ``G`` edges before, where ``G`` is odd. The
register after the SRAM takes the older half on the edge after the read and
the newer half one edge later, so every symbol is delayed by ``G + 4`` edges,
whichever phase it arrived in. The symbol leaves the delay line at
``MTX_LATCH - 1``, one edge before its matrix is latched, and an odd
``MTX_LATCH`` gets one more register after the read stage.

.. math::

   G = \mathrm{MTX\_LATCH} - 5 - (1 \text{ if MTX\_LATCH is odd})

The read address trails the write address by ``(G + 1) / 2`` words. A word is
overwritten 256 edges after it was written, so ``G`` must stay below 256 and
``MTX_LATCH`` at or below 261. The RTL stops at elaboration otherwise. For
example, ``MTX_LATCH = 170`` gives ``G = 165``, a read address 83 words
behind and ``LANE_LAT = 216``.

The valid and start flags do not fit in the word. They travel in flip-flops
beside it for ``MTX_LATCH - 1`` edges, and the last stage of the start flag
is kept in eight copies, one for each coefficient. The delayed start enables
the matrix register, which therefore takes ``mtx`` at edge
``m_b + MTX_LATCH`` of the interface, together with the decoded first symbol
of block ``b``, and holds it for the whole block. It resets to the identity.
The matrix register is part of the rotator, where each of the four output
parts keeps its own copy of the matrix row that it reads.

An invalid symbol leaves the delay line as zero. Unwritten SRAM words never
reach the datapath after reset, and an invalid cycle adds nothing to the
phase estimate.

Rotator
~~~~~~~

Each rotated part is the exact sum of four products, for example
``f11re*xi - f11im*xq + f12re*yi - f12im*yq`` for the X in-phase part, in 22
bits. The part is ``(sum + 512) >> 10`` saturated to signed 8 bits, so the
rotated symbol has the layout of the input. A unitary matrix keeps a 16QAM
component within 120, and saturation acts only on noise peaks and on
matrices that are not unitary.

The first stage decodes the symbol's components into radix-4 Booth digits,
on the edge at which the matrix register takes the block's matrix. The second
forms four Booth rows of the coefficient for each product, 16 rows for each
part, and compresses them to four rows in carry-save form. A negative row is
taken as its ones' complement. The third stage adds the missing ones and the
rounding half, reduces the sum to two rows and resolves only the carry out of
their low ten bits. The fourth adds the upper twelve bits and saturates.

Phase estimator
~~~~~~~~~~~~~~~

The estimator follows the joint-polarization structure of Polarization
coupled carrier phase estimation for coherent polarization multiplexed QPSK
with OOK-neighbours, Section 2 and Fig. 1, which forms a Viterbi-Viterbi
fourth-power estimate in each polarization and adds the other
polarization's sum at a weight. Only the inner and outer rings of 16QAM are
QPSK-like, so only they contribute. The two rotated outputs share the
carrier phase but keep a static phase difference, because the Stokes normal
does not fix the phase between the rows of the matrix. The Y sum is
therefore turned into the frame of the X sum before the two are added (see
`Alignment`_). Each polarization is processed as follows, with ``re`` and
``im`` the rotated parts.

.. list-table::
   :header-rows: 1

   * - step
     - rule
     - width
   * - ring selection
     - With ``m = re^2 + im^2``, an inner symbol (``m < 2048``) gives
       ``u = ((re^2 - im^2) >> 2, (2 re im) >> 2)`` and an outer symbol
       (``5440 < m < 16384``) the same with ``>> 5``. Any other symbol and
       an invalid cycle give ``u = 0``.
     - 10 bits
   * - fourth power
     - ``p = ((ur^2 - ui^2) >> 7, (2 ur ui) >> 7)``
     - 13 bits
   * - window
     - ``S(c)`` is the sum of ``p`` over the cycles ``c - N`` to ``c + N``,
       with ``p = 0`` before the first and after the last cycle.
     - 16 bits
   * - alignment
     - ``R = (yr Ur + yi Ui, yi Ur - yr Ui)`` with ``yr = Sy_re >> 3``,
       ``yi = Sy_im >> 3`` and the window's turn vector ``U``, or
       ``R = Sy`` for a window that is not coupled
     - 16 bits
   * - coupling
     - ``Sx' = Sx + ((W R) >> 4)`` and ``Sy' = R + ((W Sx) >> 4)``, with the
       window's weight ``W``
     - 17 bits
   * - normalization
     - Both parts of ``S'`` are multiplied by ``2^9`` and shifted right by
       ``L``, the position of the leading one of ``a | b``. Here ``a`` and
       ``b`` are the parts with negative values complemented, and ``L`` is 0
       when ``a | b`` is at most 1.
     - 11 bits
   * - vectoring
     - ten CORDIC steps, below, giving ``t``. Y starts from ``t = 256 a``
       instead of 0, with the window's index ``a``.
     - 13 bits, ``t`` modulo ``2^14``
   * - phase
     - ``phi`` is ``t XOR 2^13`` read as a signed 14-bit number.
     - 16 bits
   * - unwrap
     - If the centre symbol is valid, ``S'`` is not zero and the window is
       not skipped, ``k = ((u - phi + 2^13) mod 2^16) >> 14`` and
       ``u = (phi + k 2^14) mod 2^16``. Otherwise ``u`` holds.
     - 16 bits
   * - derotation
     - ten CORDIC steps, below, turning ``(re, im)`` by ``-u``
     - 13 bits
   * - output
     - ``(x 311 + 2^11) >> 12`` and the same for ``y``, saturated to signed
       8 bits
     - 8 bits

The vectoring steps start from the normalized parts ``(x, y)``. Each step
uses the values from before it.

.. code-block:: text

   if x < 0 then (x, y, t) = (~x, ~y, t + 2^13)
   for i = 0 to 9
     if y >= 0 then (x, y, t) = (x + (y >> i), y - (x >> i), t + A14[i])
     else           (x, y, t) = (x - (y >> i), y + (x >> i), t - A14[i])

The derotation steps start from ``a = 8 re`` and ``b = 8 im``, turned back by
``q`` quarter turns.

.. code-block:: text

   q = ((u >> 14) + u[13]) mod 4,  r = u[13:0] as a signed number
   (x, y) = (a, b), (b, ~a), (~a, ~b) or (~b, a) for q = 0, 1, 2 or 3
   for i = 0 to 9
     if r >= 0 then (x, y, r) = (x + (y >> i), y - (x >> i), r - A16[i])
     else           (x, y, r) = (x - (y >> i), y + (x >> i), r + A16[i])

The arctangent tables are ``round(atan(2^-i) 2^b / (2 pi))``, with ``b = 14``
for the estimate and ``b = 16`` for the derotation.

.. list-table::
   :header-rows: 1

   * - table
     - values for ``i = 0`` to 9
   * - ``A14``
     - 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5
   * - ``A16``
     - 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20

The rings of 16QAM lie at ``|z|^2`` of 800, 4000 and 7200, and the limits
2048 and 5440 fall between them. Shifting the outer ring's ``z^2`` by three
more bits makes an outer symbol weigh ``(900 / 800)^2``, about 1.27 times an
inner one. A symbol beyond 16384 belongs to no ring, and that limit keeps
``u`` within 10 bits.

``t`` is ``arg(S')`` with a full turn of ``2^14``, and for Y the index
``a`` turns it back into Y's own frame. Adding half a turn gives
``arg(-S')``, which removes the pi/4 offset of 16QAM, and a quarter of that
angle in units of ``2^-16`` turn is the same integer. A clean symbol with no
phase error therefore gives ``phi = 0``. The estimate repeats every quarter
turn, and the unwrap picks the multiple of a quarter turn that lies nearest
the last unwrapped phase. ``S'`` is zero when no ring symbol fell into the
window, for example after a gap longer than ``2N + 1`` cycles, and then there
is no angle to follow. The factor 311 is ``2^9`` divided by the CORDIC gain
of 1.6468.

The ones' complements stand in for negations and keep adders out of the
stages that fold or turn the vector. They cost at most one LSB of the
11-bit estimate input and 1/8 LSB before the output rounding. Compared with
floating point on 20,000 random inputs, the estimate is within 1.88 mrad of
``arg(-S') / 4`` (0.41 mrad rms), and the derotated parts are within 1.10 LSB
of an exact rotation (0.42 LSB rms), rounding included. ``model/study_phase.py``
prints these figures.

The window is a line of 16 running totals of ``p`` modulo ``2^16``, and
``S(c)`` is the difference of the totals after cycles ``c + N`` and
``c - N - 1``, which ``N`` selects. A window sum never exceeds
``15 * 2048``, so the difference is exact whatever the totals held before.
The latency does not depend on ``N``, and a change of ``N`` or an upset of a
total affects only the windows that contain it.

Alignment
~~~~~~~~~

The register ``delta`` (14 bits, a full turn of ``2^14`` as for ``t``)
holds the estimated ``arg(Sy) - arg(Sx)`` of the fourth-power sums. It is
measured on sums that are not coupled, because once both coupled sums
contain the other polarization at a high weight their angles differ by the
alignment alone and carry no information about the true difference.

A measurement is made on the window centred on the first cycle of a block
(the cycle with ``in_start``). That window is never coupled, whatever the
other settings. If its centre symbol is valid and both of its sums are not
zero, the vectoring gives ``t(Sx)`` and ``t(Sy)`` with ``a = 0``. With ``e``
equal to ``(t(Sy) - t(Sx) - delta) mod 2^14`` read as a signed 14-bit
number, the first such measurement after reset sets ``delta = e`` (which is
the difference itself, since ``delta`` is still 0) and ``locked = 1``. Each
later one sets ``delta = (delta + (e >> 4)) mod 2^14``.

From ``delta`` the estimator derives the index
``a = ((delta + 128) >> 8) mod 64``, the difference rounded to 1/64 turn, and
the turn vector ``U = (Ur, Ui) = (round(7 cos(2 pi a / 64)), round(7 sin(2 pi
a / 64)))``. With ``a = 16 q + k`` and ``C(k)`` from the table below, ``U`` is
``(C(k), C(16 - k))``, ``(-C(16 - k), C(k))``, ``(-C(k), -C(16 - k))`` or
``(C(16 - k), -C(k))`` for ``q = 0``, 1, 2 or 3.

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - ``C(k)``
     - 7
     - 7
     - 7
     - 7
     - 6
     - 6
     - 6
     - 5
     - 5
     - 4
     - 4
     - 3
     - 3
     - 2
     - 1
     - 1
     - 0

Every window takes its own ``U``, ``a`` and weight on the edge at which its
sums are registered (``m + MTX_LATCH + 17`` for the symbol at its centre).
The window is coupled with ``U``, ``a`` and the registered ``W`` (a weight
above 16 counts as 16) when the lock seen by the windows is set before that
edge, its centre cycle is not the first of a block and ``W`` is not 0.
Otherwise the window is not coupled: it takes ``R = Sy``, ``a = 0`` and
weight 0, so that ``Sx' = Sx``, ``Sy' = Sy`` and ``t`` is the plain angle of
each sum. Without a measurement, or at ``W = 0``, the estimator therefore
couples nothing, and its outputs are those of plain fourth-power estimation
in each polarization.

The unwrap skips the window centred on the first cycle of a block when, at
the edge at which that window's sums are registered (``m + MTX_LATCH +
17``), the lock seen by the windows is set and ``W`` is not 0. The decision
travels with the window to the unwrap. The symbol is then derotated by the
phase of the cycle before, so that a lone uncoupled estimate never enters
the unwrapped phase while the other windows are coupled.

The ``U`` that turned a window's Y sum and the ``a`` that its vectoring adds
back travel with the window, so a change of ``delta`` never splits a window.
For a measurement on the window centred on the symbol taken at edge ``m``,
``e`` is registered at ``m + MTX_LATCH + 32``, the step (``e`` or ``e >> 4``)
at ``+ 33``, ``delta`` and ``locked`` at ``+ 34``, and ``a``, ``U`` and the
lock seen by the windows at ``+ 35``. The window centred on the cycle 19 or
more cycles later is the first to use them, and every earlier window uses
the alignment from before.

The sum is shifted right by 3 before it is turned, which keeps the four
products small, and ``|U|`` lies between 6.4 and 7.3, so ``R`` is the
turned sum scaled by about 7/8. Every fourth power ``p`` is below 2048 in
magnitude, so ``|Sy >> 3|`` stays below 3,845 and ``|R|`` below 28,000,
which fits 16 bits. The angle of ``U`` lies within 4.1 degrees of ``a`` and ``a``
within 1/128 turn (2.8 degrees) of ``delta``, so the two sums are aligned to
within 6.9 degrees in the fourth-power domain, 1.7 degrees of carrier phase.
A coupled estimate is pulled by a part of that, about half where both sums
are equal at ``W = 16``.

Settings and reset
~~~~~~~~~~~~~~~~~~

``cpe_half`` and ``cpe_weight`` are registered at the lane's input, where a
weight above 16 becomes 16. A window uses the ``N`` and ``W`` that this
input register holds at the edge at which its sums are registered
(``m + MTX_LATCH + 17`` for the symbol at its centre). A setting that
reaches the lane's inputs after edge ``e`` is therefore used, whole, by
every window whose sums are registered from edge ``e + 2`` on, and by none
before. The window needs no flush, since it selects running totals and
holds no partial sums.

``rst`` clears the flags, the SRAM phase and address, the running totals,
the unwrap state (to 0), ``delta``, ``locked`` and the alignment registers,
and sets the matrix to the identity. The coupling is therefore off until the
first measurement after reset. The other data registers are not reset. The delay line releases only zeros for
``MTX_LATCH - 1`` edges after a reset, which flushes them before the first valid
symbol arrives. ``out_sym`` is zero for every invalid cycle from ``LANE_LAT``
edges after the end of a reset. Before that its value is undefined.

Verification
~~~~~~~~~~~~

``tests/unit/run_lane.sh`` generates the vectors in ``tests/cases/lane/``
with the reference model, builds ``tests/unit/lane_tb.sv`` with ``pdm_lane``
and the SRAM model ``rtl/macros/fakeram7_128x64.sv`` in Verilator, and runs
every case. The bench checks ``out_valid`` in every cycle, ``out_sym`` of
every valid output bit for bit at exactly ``LANE_LAT`` edges, and a zero
``out_sym`` for invalid cycles once the pipeline has settled. It drives each
block's matrix on ``mtx`` only in the cycle before its latch edge and random
values in all others. Every case has a random Jones matrix per block, with
any 12-bit coefficients in about one block in seven, the identity in block
1 together with symbol pairs on and next to the ring limits, a random
frequency offset and phase walk, 3% random words, single invalid cycles and
bursts of 5 to 30.

.. list-table::
   :header-rows: 1

   * - case
     - ``N``
     - ``W``
     - blocks
     - valid outputs checked
   * - ``reset_settings``
     - 4
     - 8
     - 40
     - 1962
   * - ``wide_window``
     - 7
     - 31
     - 40
     - 1944
   * - ``no_window``
     - 0
     - 0
     - 24
     - 1132
   * - ``mid_reset``
     - 3
     - 12
     - 14, reset 40 cycles before the end, then 10
     - 958
   * - ``row_difference``
     - 4
     - 16
     - 40, Y turned by 45 degrees against X
     - 1898
   * - ``first_window_weight``
     - 4
     - steps 0 to 16, 16 to 0, 0 to 5, 11 to 0, 3 to 16, 16 to 9, 0 to 23
       and 31 to 0, each at every offset from 6 cycles before to 6 after
       the edge that registers a block's first window, twice
     - 210
     - 10203
   * - ``window_change``
     - steps at first windows and at random cycles
     - 16
     - 60
     - 2908
   * - ``both_change``
     - changes in the same cycle as ``W``
     - changes in the same cycle as ``N``
     - 60
     - 2957
   * - ``heavy_weight``
     - 4
     - switches among 16 to 31, 0 and 8
     - 50
     - 2538
   * - ``random_settings``
     - changes at random intervals, some in consecutive cycles
     - changes at random intervals
     - 200, reset in traffic, then 20
     - 10540

All 37040 checks pass. ``mid_reset`` asserts ``rst`` with outputs in flight.
The outputs due at or after the first reset edge must not appear, and the
lane must then process a new block 0 as after power-up.
In ``row_difference`` the Y symbols are sent turned by 45 degrees against X,
so that the two outputs of the lane keep that phase difference, as in plain
birefringence. The last five cases send Y turned against X in the same way
(by 33.75 degrees in ``random_settings``) with noise, so that the coupling
and the alignment act.

The last five cases change ``cpe_half`` and ``cpe_weight`` while windows
are in flight. Their ``NAME_set.hex`` holds the settings of every input
cycle, laid out as ``CPE_LANEn``, and the reference model applies each
window's settings by the rule of "Settings and reset". The generator
refuses such a case when applying its changes one cycle earlier or one
cycle later changes no output, and prints next to how many changes such a
shift is seen. In ``first_window_weight`` it is seen next to 357 of the
358 changes. A change between two
weights of 16 and above changes nothing, and half of the changes of
``heavy_weight`` are of that kind on purpose.

Phase tracking
~~~~~~~~~~~~~~

``model/study_phase.py`` runs the model on clean 16QAM with a frequency
offset and Gaussian noise, at the reset settings ``N = 4`` and ``W = 8`` and
the identity matrix. SNR is ``Es/N0`` per polarization. A slip is a change of
the estimate's quarter-turn offset from the true phase, counted in both
polarizations, and ``rms`` is the remaining phase error. You get the
following with ``python3 model/study_phase.py``.

.. code-block:: text

   symbols per run 12800, N = 4, W = 8, offset in turns per symbol
   symbol error rates of both polarizations without and with derotation
   offset     SNR dB  turns   slips  rms rad  SER before SER after
   0          18      0.0     0      0.0593   4.30e-04   3.20e-03
   0          22      0.0     0      0.0327   0.00e+00   0.00e+00
   0.0005     18      6.4     1      0.0602   8.58e-01   1.89e-01
   0.0005     22      6.4     0      0.0334   8.57e-01   0.00e+00
   0.001      18      12.8    0      0.0605   8.62e-01   4.38e-03
   0.001      22      12.8    0      0.0331   8.61e-01   0.00e+00
   0.002      18      25.6    0      0.0621   8.60e-01   4.22e-03
   0.002      22      25.6    0      0.0353   8.60e-01   0.00e+00
   0.005      18      64.0    0      0.0669   8.60e-01   4.77e-03
   0.005      22      64.0    0      0.0421   8.58e-01   3.91e-05
   0.01       18      128.0   1542   0.0920   8.58e-01   4.72e-01
   0.01       22      128.0   0      0.0645   8.58e-01   3.91e-04
   estimate against arg(-S)/4: worst 1.88 mrad, rms 0.41 mrad
   derotation against exact rotation: worst 1.10 LSB, rms 0.42 LSB

The estimator follows offsets up to 0.005 turn per symbol (7 MHz at
1.4 GBd) through 64 turns. At 18 dB a slip can occur at any offset, as it
does once at 0.0005 turn per symbol in this run, and the polarization that
slipped is then decided a quarter turn off for the rest of the run. At 0.01
turn per symbol and 18 dB it slips often. With no offset at 18 dB the symbol
error rate rises from ``4.3e-4`` to ``3.2e-3``, which is the cost of the
estimate's phase noise with a window of nine symbols.

``model/study_coupling.py`` checks the coupling where the two outputs keep a
phase difference. It feeds the lane with the matrix that the matrix unit
derives from the channel's own Stokes normal, as after the tracker has
converged, so the outputs keep the phase difference that the rows of that
matrix leave. The symbols are clean 16QAM, and the error rate is counted over
20 blocks from the first cycle at which the windows of both polarizations
hold a ring symbol, against the sent polarization and quarter turn that fit
best. You get the following with ``python3 model/study_coupling.py``.

.. code-block:: text

   clean 16QAM, 20 blocks, N = 4, matrix of the channel's own normal
   symbol error rate of X through diag(1, exp(j a)), offset 0.001 turn per symbol
   a deg    W = 0      W = 4      W = 8      W = 16
   22.5     0.0000     0.0000     0.0000     0.0000
   33.75    0.0000     0.0000     0.0000     0.0000
   45       0.0000     0.0000     0.0000     0.0000
   diag(1, exp(j k pi/16)), k = -16 to 16, W = 8 and 16: worst rate 0.0000
   20 random unitary channels, offsets 0.0003 to 0.0018 turn per symbol
   W    channels with errors worst rate of either polarization
   0    0                    0.0000
   1    0                    0.0000
   2    0                    0.0000
   3    0                    0.0000
   4    0                    0.0000
   5    0                    0.0000
   6    0                    0.0000
   7    0                    0.0000
   8    0                    0.0000
   9    0                    0.0000
   10   0                    0.0000
   11   0                    0.0000
   12   0                    0.0000
   13   0                    0.0000
   14   0                    0.0000
   15   0                    0.0000
   16   0                    0.0000

No channel gives a symbol error at any weight, as at ``W = 0``. The
measurement gain of 1/16 keeps most of the noise of ``delta`` out of the
estimate, and ``delta`` still follows a change of the rows' phase difference
with a time constant of 16 blocks.

Lane size
~~~~~~~~~

A trial synthesis of ``pdm_lane`` alone at 714 ps with the slow RVT and LVT
libraries, the SRAM as its macro, gave the following counts. They are
estimates before layout, and the approved cell list was not applied.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - delay line
     - 946
     - 475
   * - rotator
     - 4,324
     - 412
   * - fourth power, two
     - 2,486
     - 460
   * - window, two
     - 2,887
     - 1,088
   * - coupling
     - 1,136
     - 196
   * - normalization and vectoring, two
     - 2,708
     - 696
   * - unwrap, two
     - 265
     - 84
   * - derotation, two
     - 3,450
     - 796
   * - symbol and valid delay of the estimator
     - 1,047
     - 969
   * - settings and matrix registers
     - 246
     - 104
   * - total
     - 19,497
     - 5,280

This is about 4,500 cells above the plan's 15,000 for a lane. The counts
are those of the first pipeline, whose Booth decoding, normalization and first
derotation step missed 714 ps by up to 250 ps in the partition's synthesis.
Each of these got a register stage of its own, high fan-out registers got
copies, and wide sums were split, which added about 600 registers to a lane.

The table does not include the alignment of the coupling. Two trial
syntheses of ``pdm_lane`` with the same settings (the SS RVT and LVT
libraries, the SRAM as its macro, 714 ps, the approved list applied) give
the following, so the alignment costs 723 cells per lane, 93 of them
registers, and 2.4% of the lane's cell area.

.. list-table::
   :header-rows: 1

   * - lane
     - cells
     - registers
     - cell area
   * - without the alignment
     - 24,366
     - 6,290
     - 3,912
   * - with the alignment
     - 25,089
     - 6,383
     - 4,006

The turn of the Y sum shares its stage with the coupling's weighting, so
the alignment adds no latency. Its slowest path, into the coupled sum, has
2.5 ps of slack in this estimate before any repair.
