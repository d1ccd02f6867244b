Tracker and matrix unit
-----------------------

The Stokes tracker ``pdm_stokes_tracker`` follows the normal of the plane in
which the Stokes vectors of the reference lane lie, and the matrix unit
``pdm_matrix_unit`` turns a snapshot of that normal into the 2x2 complex
matrix that the lanes apply. The algorithm is that of *Adaptive Stokes-Based
Polarization Demultiplexing for Long-Haul Multi-Subcarrier Systems*, Section
II, equations (1) to (3). All arithmetic below is exact integer arithmetic,
a right shift is arithmetic and so rounds towards minus infinity, and the
reference models ``model/pdm_tracker.py`` and ``model/pdm_matrix.py`` follow
it bit for bit.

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
     - ``scan_en``, holds the clock gate open in shift
   * - ``in_valid``, ``in_start``, ``in_sym``
     - 1, 1, 32
     - in (tracker)
     - lane 0 symbol straight from the partition's west register
   * - ``step_exp``
     - 4
     - in (tracker)
     - ``E``, bits [3:0] of ``TRK_STEP``
   * - ``snap_valid``
     - 1
     - out (tracker), in (matrix unit)
     - one-cycle pulse when a new snapshot is in ``snap_n1`` to ``snap_n3``
   * - ``snap_n1``, ``snap_n2``, ``snap_n3``
     - 18 each
     - out (tracker), in (matrix unit)
     - snapshot of the normal, Q3.14, held until the next pulse
   * - ``mtx``
     - 96
     - out (matrix unit)
     - matrix in the layout of the interface, held until the next matrix

Stokes vector
~~~~~~~~~~~~~

For a symbol with ``X = xi + j xq`` and ``Y = yi + j yq`` the tracker forms

.. math::

   s_0 = |X|^2 + |Y|^2,\quad s_1 = |X|^2 - |Y|^2,\quad
   s_2 = 2\,\mathrm{Re}(X Y^*),\quad s_3 = 2\,\mathrm{Im}(X^* Y)

The sign of ``s3`` matters. With ``s3 = 2 Im(X* Y)`` the matrix below
separates every random unitary Jones rotation of the study, and with the
opposite sign it separates none (see `Study`_).

The vector is normalized by a power of two first. With ``L`` the position
of the leading one of ``s0`` (0 to 16), ``t_k = (s_k << (16 - L)) >> 6``
holds ``s_k`` in Q1.10 with ``t_0`` in [1024, 2048), and bits [9:6] of
``t_0`` are the mantissa index ``i``. The rest of the division by ``s0`` is
the factor ``r = 1/m`` of the mantissa ``m = t_0 / 1024``. A table holds
``r^3`` for the middle of each of the 16 mantissa steps:

.. math::

   R[i] = \mathrm{round}\left(256 / (1 + (i + 0.5)/16)^3\right)
   = 233, 196, 166, 141, 122, 106, 92, 81, 71, 63, 56, 50, 45, 41, 37, 34

A symbol with ``s0 = 0`` has no polarization and makes no update at all.

Normal update
~~~~~~~~~~~~~

The normal ``n`` is kept in Q3.14 (1.0 = 16384) and is reset to
``(16384, 0, 0)``, which gives the identity matrix. For a unit Stokes vector
``s`` the update of equation (2) is

.. math::

   \Gamma = \mu A\,[(\hat s \times n) \times \hat s]
   = \mu\,|\hat s\cdot n|\,n - \mu\,(\hat s\cdot n)\,|\hat s\cdot n|\,\hat s,
   \qquad \mu = 2^{-(E+4)}

plus the renormalization ``R = g (1 - |n|^2) n`` with ``g = 1/16``. The
second term of ``Gamma`` turns the normal, and the first only stretches it
along ``n`` together with ``R``. The tracker computes the two parts from
different quantities, as follows, with ``n`` the delayed normal of `Pipeline
and timing`_, ``nu_k = n_k >> 4`` (Q1.10) and ``c_k = n_k >> 8`` (Q1.6).

.. list-table::
   :header-rows: 1

   * - quantity
     - integer rule
     - meaning
   * - projection ``d``
     - ``(sum_k (2 (t_k >> 4) + 1)(2 c_k + 1) + 32) >> 6``, Q.8
     - ``m (s^ . n)``
   * - weight ``W``
     - ``(16 min(d^2 >> 8, 4095)) >> E``, negated when ``d >= 0``
     - ``-mu m^2 (s^ . n)|s^ . n|``, F16
   * - turning vector ``v_k``
     - ``(t_k R[i]) >> 12``, Q1.6
     - ``r^3 t_k``, which is ``s^_k / m^2``
   * - residual ``rho``
     - ``4096 - sum_k c_k^2``
     - ``1 - |n|^2`` in Q.12
   * - stretch ``alpha``
     - ``(((16 |d|) >> E) + rho) >> 4``, F12
     - ``mu m |s^ . n| + g (1 - |n|^2)``
   * - update ``Delta_k``
     - ``(8 W (2 v_k + 1) + 16 alpha nu_k + 2048) >> 12``, Q3.14
     - ``Gamma_k + R_k``

The mantissa factor cancels in the turning term, ``m^2`` against ``r^3 m``,
so that term is exactly that of equation (2). The stretch carries a factor
``m`` between 1 and 2, which only moves the length at which the
renormalization holds ``|n|``. The two operands of the projection are cut
to 8 bits and given a one as their last bit, which places them in the
middle of their step, because a plain truncation biases the fitted normal.
The turning vector is cut in the same way. Both vary from symbol to symbol,
so their steps average out, while the normal of the stretch term, which
moves slowly, keeps its 12 bits. The saturation of ``d^2`` at 15.99 only acts when
``|n|`` is far above 1.

Accumulate and saturate
~~~~~~~~~~~~~~~~~~~~~~~

In one cycle the tracker forms ``u_k = n_k + Delta_k`` in 19 bits. If any
component lies outside [-2.0, 2.0), all three are halved
(``n_k = u_k >> 1``), else ``n_k = u_k``. Halving all three never turns the
normal, and one halving is always enough. With every ``|n_k| < 2`` at the
start, ``|n_k (1 + (1 - |n|^2)/16)|`` stays below 1.7 and
``|Gamma_k|`` below 1.8, so ``|u_k| < 4``. Note that -2.0 itself is kept, so
the range is that of a 16-bit Q1.14 number.

Pipeline and timing
~~~~~~~~~~~~~~~~~~~

The west register takes a symbol at edge ``m``. The tracker registers it at
``m + 1`` and accumulates it at ``m + 10``.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - ``m + 1``
     - squares of the symbol, cross products by 4-bit halves of Y
   * - ``m + 2``
     - Stokes vector, zero test
   * - ``m + 3``
     - leading one of ``s0``, shift, mantissa index
   * - ``m + 4``
     - normal read, projection products, ``R[i]``
   * - ``m + 5``
     - ``d``, ``t_k R[i]`` by 4-bit halves of ``R[i]``, squares of ``c_k``
   * - ``m + 6``
     - ``d^2`` by 6-bit halves of ``d``, ``|d|``, ``v``, ``rho``
   * - ``m + 7``
     - ``W`` and ``alpha`` with the step size, Booth digits of ``2 v_k + 1``
       and of ``nu_k``
   * - ``m + 8``
     - ``W (2 v_k + 1)``, and ``alpha nu_k`` in two 6-bit halves of ``nu_k``
   * - ``m + 9``
     - ``Delta``, rounded
   * - ``m + 10``
     - accumulate and saturate, snapshot

The stage at ``m + 4`` reads the normal as it stands after edge ``m + 3``.
With ``t = m + 9`` the loop is therefore

.. math::

   n(t+1) = \mathrm{sat}\big(n(t) + \Gamma(\hat s(t), n(t-6)) + R(n(t-6))\big)

so the gradient and the renormalization use a normal ``D = 6`` cycles old
(delayed LMS). A first-order correction with gain ``g`` on that normal gives
``e[k+1] = e[k] - 2g e[k-6]`` for ``e = |n|^2 - 1``, which is stable while
``2g < 2 sin(pi/26) = 0.24``. At ``g = 1/16`` the margin is almost a factor
of two. An invalid cycle, or a symbol with ``s0 = 0``, leaves the normal
unchanged, renormalization included. Each symbol uses the ``step_exp`` that
came with it, so a write of ``TRK_STEP`` acts on the next symbol that
enters.

When the first symbol of block ``b + 1`` (``in_start = 1``) reaches edge
``m + 10``, the snapshot register takes the normal before that symbol's
update, which includes exactly the valid symbols of blocks up to ``b``, and
``snap_valid`` is high for one cycle. The first block start after reset
takes no snapshot, because no block lies before it. So ``TRK_SNAP_LAT`` is
10, two edges earlier than the latest edge ``m + 12`` that the requirements
allow, and the snapshot is reset to ``(16384, 0, 0)``.

Large step exponents starve the update. At ``E = 8`` a typical turning step
is about one LSB of the normal, and above ``E = 10`` most updates round to
zero and the normal stays where it is.

Matrix
~~~~~~

From the snapshot ``(n1, n2, n3)`` the matrix unit computes

.. math::

   q = \mathrm{atan2}(n_3, n_2),\qquad
   2p = \mathrm{atan2}\big(\sqrt{n_2^2 + n_3^2},\, n_1\big),\qquad
   F' = \begin{bmatrix} \cos p & \sin p\, e^{-jq} \\
   -\sin p\, e^{jq} & \cos p \end{bmatrix}

``F'`` is equation (3) with each row multiplied by a unit phase, which
leaves the separation unchanged and makes the matrix continuous around the
reset normal, where ``n = (1, 0, 0)`` gives the identity. Each row ``r`` of
``F'`` is then turned by ``e^{-j theta_r}`` with

.. math::

   \theta_r = \arg\left(f_{r1} g_{r1}^* + f_{r2} g_{r2}^*\right)

where ``g`` is the previous output matrix of the unit (the identity after
reset). This keeps the phase of each output row continuous from block to
block, even where ``q`` jumps or wraps past 180 degrees, so the fourth-power
phase estimator never sees a quarter or half turn. A zero inner product
counts as 1.0, so that row is left as ``F'`` gives it.

Both engines are CORDIC engines with one micro-rotation per cycle (the
module ``pdm_cordic_iter``: a barrel shift and an add on each of ``x`` and
``y``). All values have 16 fractional bits in 20 bits, there are 14
micro-rotations ``i = 0..13``, angles are binary with a full turn of 65536,
and the arctangent table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3, 1. A vectoring step turns up when ``y < 0``, a rotation step
turns up when the remaining angle is not negative. The gain of 14 steps,
``K = 1.64676``, is compensated by the start values 1/K^3 (14675) and by
the constants K/2 (3373/4096) and K (6745/4096). A half turn of a vector is
done as the one's complement of both components, which is one unit of
2^-16 short of the negation.

.. list-table::
   :header-rows: 1

   * - edges after the snapshot
     - engine
     - step
   * - 1 to 15
     - angle
     - vectoring of ``(4 n2, 4 n3)``, turned by a half turn if ``n2 < 0``,
       recording its 14 directions (the angle ``-q``)
   * - 16 to 30
     - angle
     - vectoring of ``(n1 K/2, radius/2)``, turned by a quarter turn if
       ``n1 < 0``, accumulating ``2p``
   * - 31 to 45
     - angle
     - rotation of ``(1/K^3, 0)`` by ``p = 2p >> 1``, giving
       ``(cos p, sin p) / K^2``
   * - 46 to 60
     - angle
     - replay of the recorded directions on ``(sin p / K^2, 0)``, giving
       ``f12 / K``. The unit also forms ``c = (cos p / K^2) K``.
   * - 61 to 73
     - rows
     - inner product of the top row with the previous matrix, bit-serially
       over the 12 bits of ``c >> 5``, ``a >> 5`` and ``b >> 5``
       (``f12/K = a + jb``)
   * - 74 to 88
     - rows
     - vectoring of the top inner product with ``f11/K`` following, and the
       bottom inner product
   * - 89 to 103
     - rows
     - replay of the top turns on ``f12/K``, and vectoring of the bottom
       inner product
   * - 104 to 118
     - rows
     - replay of the bottom turns on ``f21/K = -a + jb`` and ``f22/K = c``
   * - 119
     - rows
     - ``mtx`` takes all eight coefficients

The inner products use 21 fractional bits and are cut to 16 (``>> 5``)
before the vectoring. Each coefficient leaves as ``(x + 32) >> 6``,
saturated to [-2048, 2047]. So ``MTX_LAT`` is 119 edges from the snapshot
register's update to the output register's update, the same for every
block. The delay line must cover ``64 + TRK_SNAP_LAT + MTX_LAT + 5 = 198``
symbols of its 256.

Each engine is busy for 60 cycles, less than the 64 between snapshots, so
one job per engine is in flight and the two engines overlap on consecutive
blocks. The inner products take their weights from the previous matrix at
edges 61 and 74, partly through sums that follow it one edge behind, and
that matrix was written 64 cycles after its own snapshot plus 119, at edge 55
of the current one. Snapshots must therefore come at least 64
cycles apart, which the block structure guarantees.

Clock gating
~~~~~~~~~~~~

Each unit has one ``pdm_clock_gate``. The tracker's gate is open while a
valid or start flag is at its input or in its pipeline, while
``snap_valid`` is high and in reset, and it clocks every register of the
tracker, the normal and the snapshot included. The matrix unit's gate is
open from ``snap_valid`` until ``mtx`` is written, and in reset. Both gates
are held open by ``test_enable`` in shift.

Study
~~~~~

The study runs the bit-exact model on 16QAM at the channelizer scale
(levels -60, -20, 20, 60), rotated by a random unitary Jones matrix and
with Gaussian noise of 4 units on every component, from reset, with a block
start every 64 symbols. It also checks the sign of ``s3`` and the matrix
unit against the exact rows, and compares the update with the same update
in floating point. You run it with ``python3 model/study_tracker.py``, and
it printed:

.. code-block:: text

   s3 sign check, 1000 random rotations
     s3 = 2 Im(X* Y)    worst crosstalk  -300.0 dB
     s3 = -2 Im(X* Y)   worst crosstalk    -0.0 dB
   matrix unit, 3000 random normals in a row
     worst coefficient error against the exact rows: 0.98 LSB
     worst phase left between a row and the previous row: 1.04 deg
   step exponent E = 0, mu = 2^-4, seed 7, noise sigma 4.0
     true normal (0.370, -0.433, 0.822)
     after   1000 samples: angle error   4.68 deg, |n| 1.1756
     after   2000 samples: angle error   8.50 deg, |n| 1.1640
     after   5000 samples: angle error  12.18 deg, |n| 1.0821
     after  20000 samples: angle error  10.32 deg, |n| 1.1255
     after  50000 samples: angle error   7.63 deg, |n| 1.1977
     after 200000 samples: angle error   3.38 deg, |n| 1.2395
     |n| over the run: min 0.8219, max 1.5742
     rms angle error over the second half: 8.56 deg, floating-point update 8.18 deg
     crosstalk of the last matrix: -34.4 dB
     largest row phase step between blocks: 0.062 deg
   step exponent E = 4, mu = 2^-8, seed 7, noise sigma 4.0
     true normal (0.370, -0.433, 0.822)
     after   1000 samples: angle error  58.95 deg, |n| 1.0207
     after   2000 samples: angle error  47.17 deg, |n| 1.0243
     after   5000 samples: angle error  17.35 deg, |n| 1.0260
     after  20000 samples: angle error   3.72 deg, |n| 1.0063
     after  50000 samples: angle error   2.24 deg, |n| 1.0141
     after 200000 samples: angle error   1.16 deg, |n| 1.0134
     |n| over the run: min 0.9997, max 1.0376
     rms angle error over the second half: 1.57 deg, floating-point update 1.57 deg
     crosstalk of the last matrix: -41.1 dB
     largest row phase step between blocks: 0.058 deg

At ``E = 0`` the normal is within 5 degrees after 1,000 symbols but then
wanders by about 8.6 degrees rms, as the floating-point update does (8.2),
so that setting is only for acquisition. At the reset value ``E = 4`` it
settles within 4 degrees after 20,000 symbols (about 15 us per subcarrier
at 1.4 GBd) and stays within 1.6 degrees rms, the same as in floating
point. ``|n|`` stays between 0.82 and 1.57, well inside the saturation
limit, so the saturation never acted in either run. The worst row phase error of 1.04 degrees occurs between
random, unrelated normals, where the inner product is small. Between the
blocks of a tracked channel the rows stay within 0.06 degrees.
The coefficient error of 0.98 LSB is the worst of the study's 3,000 random
normals. It is a measured figure, not a bound on every matrix that the unit
can produce.

Acquisition from reset
~~~~~~~~~~~~~~~~~~~~~~

``model/study_rotations.py`` runs the tracker, the matrix unit and both
lanes of a partition group from reset for 256 blocks (64 symbols each), on
60 random unitary rotations drawn uniformly over the Poincare sphere with
random phases, with carrier offsets of 0.0003 to 0.0018 turn a symbol and
``N = 4``. It counts symbol errors against the sent symbols, with the
better order of the polarizations and the best quarter turn of each, on
clean 16QAM and on noisy 16QAM (2 LSB, laser walk 2e-3 rad a symbol). You
run it with ``python3 model/study_rotations.py --jobs 4``, and
``--show CHANNEL --step E`` traces one channel. The table gives the block
from which the outputs stay free of errors to the end of the run (256 where
they never do) and the channels that still err after their first 16
error-free blocks.

.. list-table::
   :header-rows: 1

   * - signal
     - ``E``
     - ``W``
     - error-free from block, median / worst
     - channels with errors after a clean stretch
   * - clean
     - 0
     - 0, 8, 16
     - 252 / 256, 230 / 256, 222 / 253
     - 58, 58, 58
   * - clean
     - 1
     - 0, 8, 16
     - 174 / 256, 17 / 253, 18 / 253
     - 48, 7, 7
   * - clean
     - 2
     - 0, 8, 16
     - 23 / 173, 23 / 75, 26 / 75
     - 5, 0, 0
   * - clean
     - 3
     - 0, 8, 16
     - 45 / 127, 43 / 124, 45 / 126
     - 0, 0, 0
   * - clean
     - 4
     - 0, 8, 16
     - 95 / 256, 81 / 256, 81 / 256
     - 2, 1, 1
   * - noisy
     - 2
     - 0, 8, 16
     - 124 / 256, 26 / 173, 27 / 61
     - 41, 2, 0
   * - noisy
     - 3
     - 0, 8, 16
     - 69 / 256, 49 / 99, 49 / 101
     - 19, 1, 0
   * - noisy
     - 4
     - 0, 8, 16
     - 125 / 256, 92 / 222, 90 / 222
     - 28, 3, 0

At the reset value ``E = 4`` two clean channels are not free of errors
within 256 blocks at any ``W``. Their normals lie about 89 degrees from the
reset normal, so the reset normal lies in the plane of the Stokes vectors,
where the update has no mean turn, and the normal stays near right angles
for 100 to 250 blocks. Traced further at ``W = 0``, one is free of errors
from block 262 (``--show 1053 --step 4 --blocks 320``), the other from
block 409 (``--show 1036 --step 4 --blocks 450``), about 19 us at 1.4 GBd. ``E = 3`` was free of errors from block
127 at the latest on every clean channel and at every ``W``. ``E = 2``
converges sooner, but its normal wanders by up to about 12 degrees, which
leaves single symbol errors at ``W = 0`` on 5 of 60 clean channels. The
coupling at ``W = 8`` or 16 removes them. ``E = 0`` and 1 never settle.
With noise, ``W = 0`` gives occasional symbol errors at every step size,
and ``W = 16`` gives none from ``E = 2`` on.

In run ``any_rotation`` of the testbench, a normal 89 degrees from the
reset normal was free of errors from block 142 at ``E = 3``, later than any
channel of the study. Acquisition at ``E = 3`` followed by tracking at
``E = 4`` would therefore take about 150 blocks from reset for any
rotation. That sequence has not been run.

Verification
~~~~~~~~~~~~

``tests/unit/run_tracker.sh`` writes vectors with both models into
``tests/cases/tracker/``, builds ``tests/unit/tracker_tb.sv`` with the
simulator, and runs four cases. The testbench resets both units with
traffic at the input, drives the symbols one edge after the west register
would, and checks every snapshot at edge ``m + TRK_SNAP_LAT`` of its start
symbol and every matrix on every cycle that it is held, from edge
``TRK_SNAP_LAT + MTX_LAT`` after the start symbol. A second matrix unit
takes directed normals every 64 cycles.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``converge``
     - 60 blocks at ``E = 0``, 10% invalid cycles, 1% zero symbols
   * - ``steps``
     - 96 blocks with ``E`` changing every 6 blocks over 0 to 15, a slowly
       turning channel, 30% invalid cycles
   * - ``saturate``
     - 24 blocks at ``E = 0`` with the normal forced six times to the edge
       of its range, so that the sum leaves [-2.0, 2.0) and is halved
   * - ``matrix``
     - 74 directed normals: the six axes, zero, the corners of the range,
       ``q`` close to 180 degrees on both sides, alternating signs of
       ``n3`` at ``n2 < 0``, and random normals, with zero inner products
       among them

The saturation cannot be reached from the input in normal operation, so
the ``saturate`` case overwrites the normal register with a force and the
model does the same.
