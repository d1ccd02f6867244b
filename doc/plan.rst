Shakuhachi-PDM plan
===================

Shakuhachi-PDM removes the polarization rotation and the carrier phase of
twelve subcarriers of dual-polarization 16QAM. It sits between the
channelizer, which abuts its south edge, and the demapper and FEC to the
north. It runs at 1.4 GHz on ASAP7 and handles one symbol per subcarrier per
cycle, twelve symbols per cycle in all.

The algorithms follow two reference documents. Stokes-space normal-vector
tracking (Adaptive Stokes-Based Polarization Demultiplexing for Long-Haul
Multi-Subcarrier Systems, Section II) runs on one reference subcarrier of each
group, and its rotation matrix is applied to every subcarrier of the group.
Joint-polarization fourth-power phase estimation with cross-polarization
weighting (Polarization coupled carrier phase estimation for coherent
polarization multiplexed QPSK with OOK-neighbours, Section 2) follows in each
lane.

The ports and registers are specified in ``doc/interface.rst``. This document
gives the structure, the arithmetic, the timing and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - contents
     - cells planned
   * - ``pdm_top``
     - top level
     - register port, crossbars, east and west end regions, matrix-sharing
       wires, reset and scan distribution, six partitions
     - 25,000 own cells
   * - ``pdm_partition``
     - hardened partition, placed six times
     - one group of ``LANES`` subcarrier lanes: bus stage, Stokes tracker,
       matrix unit, per lane a delay line on one SRAM, a rotator and a phase
       estimator, register slice
     - 52,000 at two lanes

The sizing parameter ``LANES`` (subcarrier lanes per partition) is a constant
of the package ``rtl/pdm_pkg.sv``, because a hardened partition is
instantiated without parameter overrides. It is 2, and 1 is accepted, in
which case the block carries six subcarriers. The cell counts at synthesis
are given under `Size`_.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - levels
   * - ``core_clk``
     - 714 ps (1.4 GHz)
     - 10 ns
     - both
   * - ``reg_clk``
     - 5 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns
     - top only

Setup is met at SS (0.63 V, 100 C) and hold at FF, both with 5% on-chip
variation. The uncertainty is 21 ps for setup and 8 ps for hold on every
clock in both modes. In ``shift`` both clocks come from their own pins at
100 MHz and ``scan_en`` and ``scan_mode`` are 1. In ``func`` both are held at
0. Capture cycles are timed by the ``func`` constraints, since the limits
hold no capture mode.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two flip-flops in its own domain, and every flip-flop
behind it uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The top sends the synchronized ``core_clk`` reset to the
partitions through a short register pipeline in the north margin, and each
partition registers it again at its edge. In ``scan_mode`` each synchronizer
is bypassed by its pin, so that the tester controls the reset.

The behaviour of each domain's reset alone is given in ``doc/interface.rst``.

Data flow
---------

The top's strip is one partition high, and M7, the only layer that the top
routes over a partition, runs north to south. No top-level wire can therefore
run east to west over a partition, and every east-west signal passes through
the partitions on ports of their own.

1. The channelizer delivers twelve 32-bit subcarriers and one common
   ``chn_valid`` on the south edge of the west end region.
2. The input crossbar in the west end region maps any subcarrier to any of
   the twelve lane slots of the through-bus and marks the first cycle of
   every 64-cycle block.
3. The through-bus runs west to east through all six partitions. Each
   partition registers it at its west and at its east edge, takes the input
   of its own slots (``part_index * LANES`` onward) and writes its output
   into the same slots. The other slots pass unchanged. A slot holds input
   symbols until its partition and output symbols after it, so 384 data bits
   are enough. The bus also carries the input valid, the block start and the
   commit bit from west to east, and each partition drives an output valid
   and an output commit that are its input flags delayed by its processing
   latency.
4. The output crossbar in the east end region maps any lane slot to any of
   the twelve demapper outputs on the north edge of the east end region.

Every lane sees the same latency: partition ``k`` sees a block two edges
after partition ``k-1``, and its output reaches the east end two edges
sooner. The latency in edges from ``chn_`` to ``dmp_`` is

.. math::

   T = 1 + 1 + 2 \cdot 6 - 1 + L_p = L_p + 13

for one input register, one crossbar register, the west and east registers
of the six partitions (one of which is counted in ``L_p``) and the output
register, where ``L_p`` (``PART_LAT``) is the partition's latency from its
west to its east register.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - bus stage
     - ``pdm_bus_stage``
     - west and east registers of the through-bus, slot extract and insert,
       flag delay
   * - Stokes tracker
     - ``pdm_stokes_tracker``
     - Stokes vector of lane 0, normal update with the step size from
       ``TRK_STEP`` and a renormalization term, accumulate and saturate in
       one cycle, snapshot at each block boundary
   * - matrix unit
     - ``pdm_matrix_unit``
     - CORDIC arctangents, sines and cosines of the snapshot, the 2x2
       complex matrix, row phase continuity
   * - matrix select
     - ``pdm_mtx_select``
     - own, west or east matrix, with registers at the neighbor inputs and
       outputs
   * - lane
     - ``pdm_lane``
     - delay line on one ``fakeram7_128x64``, rotator, phase estimator
   * - register slice
     - ``pdm_part_regs``
     - partition registers on the configuration chain and the response
       chain
   * - clock gates
     - ``pdm_clock_gate``
     - tracker and matrix unit, and inferred ones for enabled registers

The tracking loop is fixed by the requirements: at most 13 cycles from a
sample's arrival at the partition's west pins to the updated normal, with the
accumulate and saturate in one cycle. The gradient is therefore computed from
a delayed normal (delayed LMS), and the renormalization is a first-order
correction computed in the same delayed pipeline. Because that correction
acts on an old normal, its gain is 1/16, where the loop is stable. The
arithmetic of the tracker and the matrix unit is given in `Tracker and
matrix unit`_, and that of the lane in `Lane`_.

Matrix timing
~~~~~~~~~~~~~

Block ``b`` of every lane must be rotated by the matrix estimated from block
``b``. Let the west register take the first symbol of block ``b`` at edge
``m``. The tracker takes its snapshot after the last symbol of the block and
the matrix unit presents the matrix at edge ``m + 64 + MTX_READY``. The east
neighbor sees the block two edges later, its output copy register adds one
edge and our input register another, so the east matrix is in place at
``m + 64 + MTX_READY + 4``. The lane latches the selected matrix one edge
after that, at ``MTX_LATCH = 64 + MTX_READY + 5``. The west neighbor's matrix
of the next block does not arrive before ``m + 128 + MTX_READY``, so one
latch point serves all three sources. The delay line holds each symbol until
its block's latch point has passed.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - CSR front end
     - ``pdm_csr_frontend``
     - ``reg_clk`` side of the register port, four-phase level handshake
       into ``core_clk`` with held address and data
   * - register block
     - ``pdm_reg_block``
     - ``core_clk`` side, west registers, accesses on the configuration
       chain one at a time, commit
   * - input crossbar
     - ``pdm_in_xbar``
     - 12 x 12 selection of 32-bit subcarriers, block start and commit
   * - output crossbar
     - ``pdm_out_xbar``
     - 12 x 12 selection in the east end region, output map registers, end
       of the configuration chain
   * - matrix sharing
     - wiring in ``pdm_top``
     - each partition's matrix to its neighbors across the channels, loop
       back at the ends
   * - reset and scan
     - ``pdm_reset_sync``, ``pdm_sync``
     - synchronizers, reset pipeline, ``scan_en`` distribution

Size
----

The cell counts below come from synthesis of the full-size RTL at the SS
corner, with register names and polarity kept for the sign-off checks (about
one inverter for each register, because the kit's flip-flops have only a QN
output) and before scan insertion. Both values of ``LANES`` were synthesized
on the first complete RTL.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANES = 1``, first RTL
     - ``LANES = 2``, first RTL
     - ``LANES = 2``, frozen RTL
     - planned
     - limit
   * - ``pdm_partition``
     - 39,116 cells, 8,579 flip-flops
     - 63,711 cells, 14,175 flip-flops
     - 68,205 cells, 16,250 flip-flops
     - 52,000 (30,000 at one lane)
     - 104,000
   * - ``pdm_top``, own cells
     - 8,407 cells, 1,595 flip-flops
     - 9,937 cells, 1,592 flip-flops
     - 9,913 cells, 1,595 flip-flops
     - 25,000
     - 50,000

``LANES = 2`` comes nearest the planned 52,000 cells per partition (11,700
over, against 12,900 under at one lane), and only two lanes carry the twelve
subcarriers that the throughput target asks for. ``LANES`` is therefore 2.
The planned sizes are corrected to the synthesized ones: about 68,000 cells
per partition, 31% over the first estimate, and about 10,000 own cells at
the top, which holds little beyond the crossbar registers and the register
block. The whole block is about 420,000 cells.

The partition's growth over the estimate lies in the lanes (about 20,000
cells each, of which about 4,300 are the rotator's Booth multipliers and
their pipeline), in the registers that the fixed tracking loop and the
CORDIC engines need, and in the pipeline stages that closing 714 ps at SS
added (2,075 flip-flops between the first and the frozen RTL). The netlist
stays well inside the limit, and the outline is sized from it (see
`Floorplan and power grid`_).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``ee56602`` ("Pipeline the partition's long
paths without changing any result"). A later RTL change needs a reason from
a report, a review or a failing test, and the same review as the plan.

.. include:: tracker.rst

.. include:: lane.rst

.. include:: constraints.rst

.. include:: floorplan.rst

Clock plan
----------

Port budgets count from the mean clock arrival at the registers of each
level. The top's tree therefore balances its own registers in both end
regions to the latency of the partitions' flip-flops (the trunk plus the
partition's insertion delay from its timing view), so that registers on port
paths stay within 30 ps of the mean and the hops between the end regions and
partitions 0 and 5 see little skew. Adjacent partitions take their clocks
from the trunk in the north margin with matched delay. The trunk, the
partition's tree and their figures are given at the end of `Floorplan and
power grid`_.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 0.8%
inside the partition and 2.2% from the bumps to the partition pins. Each SRAM
counts at 3 mW. At the top, each partition counts at the power of its own
sign-off run, SRAMs included. The bumps are the top's power sources, given as
pad-shaped areas on M9.

Approved cells
--------------

``scripts/approved_cells.py`` derives the approved list from the installed
Liberty files without changing them. It removes the xp33 cells and the SLVT
flip-flops, latches and clock gates, and it restricts clock-tree buffers and
inverters to x4 and stronger. Synthesis, repair, hold fixing, the clock tree
and ECOs use only that list. ``scripts/cell_report.py`` counts off-list
instances (target 0) and the SLVT share of instances (target at most 28%)
for each level.
