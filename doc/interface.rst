Interface
=========

This document gives everything that is seen at the ports and registers of
``pdm_top`` and of its hardened partition ``pdm_partition``. You can verify the
block from it alone. Constants in capitals are those of the package
``rtl/pdm_pkg.sv``, and their values are listed at the end.

Symbols and formats
-------------------

A subcarrier symbol is 32 bits wide and holds one dual-polarization complex
sample with four signed 8-bit components.

.. list-table::
   :header-rows: 1

   * - bits
     - component
   * - [7:0]
     - X in-phase (``xi``)
   * - [15:8]
     - X quadrature (``xq``)
   * - [23:16]
     - Y in-phase (``yi``)
   * - [31:24]
     - Y quadrature (``yq``)

A 384-bit data bus holds twelve symbols. Symbol ``j`` (subcarrier, slot or
demapper output ``j``) is at bits ``[32*j+31 : 32*j]``.

The channelizer scales its output so that the 16QAM levels -3, -1, +1 and +3
arrive as -60, -20, +20 and +60. A polarization rotation then keeps every
component within the 8-bit range, since no component can exceed the magnitude
of the whole dual-polarization symbol (at most 120). The phase estimator's ring
thresholds assume this scale.

A rotation matrix is 96 bits wide and holds four complex coefficients, each
component a signed 12-bit number with 1.0 at 1024.

.. list-table::
   :header-rows: 1

   * - bits
     - coefficient
   * - [11:0], [23:12]
     - f11 real, imaginary
   * - [35:24], [47:36]
     - f12 real, imaginary
   * - [59:48], [71:60]
     - f21 real, imaginary
   * - [83:72], [95:84]
     - f22 real, imaginary

The rotated symbol is ``x' = f11 x + f12 y`` and ``y' = f21 x + f22 y``. The
identity matrix has f11 and f22 real parts at 1024 and every other component
at 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - processing clock, 1.4 GHz
   * - ``reg_clk``
     - 1
     - in
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``chn_data``
     - 384
     - in
     - ``core_clk``
     - twelve subcarrier symbols from the channelizer
   * - ``chn_valid``
     - 1
     - in
     - ``core_clk``
     - all twelve symbols are valid
   * - ``dmp_data``
     - 384
     - out
     - ``core_clk``
     - twelve symbols to the demapper, zero where not valid
   * - ``dmp_valid``
     - 12
     - out
     - ``core_clk``
     - one valid for each demapper output
   * - ``csr_req``
     - 1
     - in
     - ``reg_clk``
     - register request
   * - ``csr_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - 12
     - in
     - ``reg_clk``
     - register address
   * - ``csr_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - 1
     - out
     - ``reg_clk``
     - register acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     - shift
     - scan chain inputs, west edge
   * - ``scan_out``
     - 16
     - out
     - shift
     - scan chain outputs, east edge

Data path
---------

In every ``core_clk`` cycle the block samples ``chn_data`` and ``chn_valid``.
The input crossbar steers subcarrier ``IN_MAP[i]`` into lane slot ``i``. Slot
``i`` belongs to partition ``i / LANES``, lane ``i % LANES``. At ``LANES = 1``
slots 6 to 11 belong to no partition. The output crossbar drives demapper
output ``j`` from slot ``OUT_MAP[j]``.

A symbol sampled at a rising edge appears on ``dmp_data`` after the rising edge
``TOTAL_LAT`` edges later, with its valid. The latency is the same for every
lane, map and register setting. ``dmp_valid[j]`` is the delayed ``chn_valid``
where ``OUT_MAP[j]`` names a slot of a partition, and 0 where it names no
partition (values 12 to 15, and 6 to 11 at ``LANES = 1``). ``dmp_data`` is zero
for every output whose valid is low. A map entry of 12 to 15 in ``IN_MAP``
feeds its slot with zeros.

Nothing ever stalls. A low ``chn_valid`` marks a cycle without symbols. The
Stokes tracker makes no update in it, the phase estimator adds nothing from
it to its sums, and the phase unwrap holds while the centre symbol of its
window is not valid. The unwrap also holds while the window contains no
inner-ring or outer-ring symbol, because its sum is then zero and has no
angle.

The block is cut into blocks of ``BLOCK_LEN`` (64) cycles. Let edge ``e0`` be
the first rising edge of ``core_clk`` that samples ``core_rst_n`` high. The
symbol sampled at edge ``e0 + RST_BLOCK0`` is the first of block 0, and every
64th edge after it starts a new block, whether or not ``chn_valid`` is high.
Symbols sampled before edge ``e0 + RST_BLOCK0`` are dropped, because the
logic behind the port is still leaving reset.

Processing of one lane
----------------------

The full arithmetic is in the plan and in the reference model
(``model/``). In short:

1. Lane 0 of each partition is its reference subcarrier. Its Stokes tracker
   updates a normal vector once for every valid symbol.
2. After the last symbol of block ``b`` has entered the normal, the matrix
   unit takes a snapshot of it and computes the rotation matrix ``M_k(b)`` of
   partition ``k``. Each row of the matrix is turned by the unit phase that
   brings it closest to the same row of ``M_k(b-1)``. ``M_k(-1)`` is the
   identity.
3. Every symbol of block ``b`` in every lane of partition ``k`` is rotated by
   ``M_s(b)``, where ``s`` is ``k``, ``k-1`` or ``k+1`` as ``MTX_SEL`` of
   partition ``k`` selects. Partition 0 has no west neighbor and partition 5
   no east neighbor: selecting it gives the partition's own matrix.
4. The phase estimator of each lane and polarization sums the fourth powers of
   the inner-ring and outer-ring symbols in a window of ``2N+1`` cycles
   centred on the symbol, adds the other polarization's sum weighted by
   ``W/16``, and takes a quarter of its angle. The other sum is first turned
   by the static phase difference between the two sums, which the lane
   measures once a block on the window centred on the block's first symbol.
   That window is never coupled, and nothing is coupled before the first
   measurement after reset or while ``W`` is 0. The estimate is unwrapped
   in quarter turns against the previous one and removed from the symbol.
   The lane document ("Phase estimator" and "Alignment") gives the
   arithmetic bit for bit.

After reset the normal is the unit vector that gives the identity matrix, and
block 0 is rotated by the matrix estimated from block 0.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. You drive ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raise
   ``csr_req``. Hold all four until ``csr_ack`` is high.
2. The block performs the access and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is high. ``csr_rdata`` is zero
   while ``csr_ack`` is low.
3. You lower ``csr_req``. The block lowers ``csr_ack`` after it has seen
   ``csr_req`` low. A ``core_clk`` reset does not lower it earlier, and only
   a ``reg_clk`` reset does.
4. You may raise ``csr_req`` again once ``csr_ack`` is low.

Exactly one access is in progress at a time, and the block performs accesses
in the order in which they are requested. The ``core_clk`` side begins an
access at the third or fourth rising edge of ``core_clk`` after the rising
edge of ``reg_clk`` that takes the request. That is the first ``reg_clk``
edge that samples ``csr_req`` high once the previous access has returned to
zero on both sides. An access is complete, with all its
effects in place in the ``core_clk`` domain, when ``csr_ack`` rises. A read
returns the value after every earlier access. A typical access takes about
eight ``reg_clk`` cycles. A write of ``COMMIT`` takes until the output
crossbar has switched: up to one block and ``TOTAL_LAT`` more ``core_clk``
cycles, 64 + 258 = 322 cycles or about 230 ns at 1.4 GHz, plus the
handshake, so allow 300 ns.

Register map
------------

An address is ``csr_addr[11:8]`` for the region and ``csr_addr[7:0]`` for the
register. Each register is 32 bits wide. A read of an unmapped address, or of
unused bits, returns 0. A write to an unmapped address or a read-only
register has no effect. Every register is reset by ``core_rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - location
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_000L
     - west end
     - block identity, ``L`` is ``LANES``
   * - 0x001
     - ``IN_MAP_LO``
     - RW
     - 0x7654_3210
     - west end
     - shadow input map, slot ``i`` (0 to 7) at bits ``[4i+3:4i]``
   * - 0x002
     - ``IN_MAP_HI``
     - RW
     - 0x0000_BA98
     - west end
     - shadow input map, slot ``8+i`` at bits ``[4i+3:4i]``
   * - 0x003
     - ``COMMIT``
     - WO
     - 0
     - west end
     - a write of any value makes both shadow maps active; reads 0
   * - 0x004
     - ``IN_ACTIVE_LO``
     - RO
     - 0x7654_3210
     - west end
     - active input map, slots 0 to 7
   * - 0x005
     - ``IN_ACTIVE_HI``
     - RO
     - 0x0000_BA98
     - west end
     - active input map, slots 8 to 11
   * - 0xk00
     - ``TRK_STEP``
     - RW
     - 4
     - partition ``k-1``
     - bits [3:0] ``E``, tracker step size ``2^-(E+4)``; bit 4 ``HOLD``
       (from release 1.1), 1 holds the tracker's normal
   * - 0xk01
     - ``MTX_SEL``
     - RW
     - 0
     - partition ``k-1``
     - bits [1:0]: 0 own matrix, 1 west neighbor's, 2 east neighbor's, 3 own
   * - 0xk02
     - ``CPE_LANE0``
     - RW
     - 0x0000_0804
     - partition ``k-1``
     - lane 0: bits [2:0] ``N`` (window ``2N+1``), bits [12:8] ``W`` (weight ``W/16``, 17 to 31 act as 16)
   * - 0xk03
     - ``CPE_LANE1``
     - RW
     - 0x0000_0804
     - partition ``k-1``
     - lane 1, as ``CPE_LANE0``; unmapped at ``LANES = 1``
   * - 0xF01
     - ``OUT_MAP_LO``
     - RW
     - 0x7654_3210
     - east end
     - shadow output map, output ``j`` (0 to 7) at bits ``[4j+3:4j]``
   * - 0xF02
     - ``OUT_MAP_HI``
     - RW
     - 0x0000_BA98
     - east end
     - shadow output map, output ``8+j`` at bits ``[4j+3:4j]``
   * - 0xF04
     - ``OUT_ACTIVE_LO``
     - RO
     - 0x7654_3210
     - east end
     - active output map, outputs 0 to 7
   * - 0xF05
     - ``OUT_ACTIVE_HI``
     - RO
     - 0x0000_BA98
     - east end
     - active output map, outputs 8 to 11

Here ``k`` is 1 to 6 for partitions 0 to 5.

A register setting takes effect as follows.

* ``TRK_STEP`` acts on the next symbol that enters the tracker.
* ``TRK_STEP.HOLD`` (from release 1.1) acts like the step size, on the next
  symbol that enters the tracker. See the next section.
* ``MTX_SEL`` acts from the next block boundary of the delayed stream, so a
  whole block is always rotated by one matrix.
* ``CPE_LANEn`` acts from the next cycle, on whole windows: a window's sum is
  formed with one setting. The latency does not change.
* The shadow maps act only through ``COMMIT``.

Tracker hold (from release 1.1)
-------------------------------

Release 1.1 adds bit 4 of ``TRK_STEP``, ``HOLD``: read-write, reset 0 by
``core_rst_n`` like every register. Bits [3:0] keep their meaning, and bits
[31:5] still read 0. Release 1.0 reads bit 4 as 0 and ignores a write of it.
Firmware sets ``HOLD`` to keep a partition's polarization estimate while it
changes the crossbar maps or measures the output with a fixed rotation.

* A valid symbol that enters partition ``k-1``'s Stokes tracker while its
  ``HOLD`` is 1 makes no update: the normal keeps its value. Like the step
  size, the bit is taken with the symbol as it enters the tracker, so a
  symbol that entered before the write still makes its update, at most
  ``TRK_SNAP_LAT`` cycles later.
* Everything else runs as before: block boundaries, the matrix unit, the
  lanes and the latency. Each block is rotated by the matrix of the held
  normal.
* While ``HOLD`` is 1, a block boundary at which no update has reached the
  normal since the previous snapshot starts no new matrix, and the matrix unit
  keeps the one it has. An update here is any valid symbol with ``s0`` not 0
  that entered the tracker while ``HOLD`` was 0, even one whose update is
  zero. So every block after the first held one is rotated by exactly the
  same matrix. Turning a matrix of the same normal to the previous
  one again can change its last bit from block to block, which a fixed
  rotation must not do. ``HOLD`` is read at the edge at which the block's
  first symbol reaches the normal.
* Writing ``HOLD`` back to 0 resumes updates from the next symbol that enters
  the tracker, starting from the held normal.
* A ``core_clk`` reset clears ``HOLD`` and returns the normal to its reset
  value, as for every register.
* The other partitions are not affected: each has its own ``HOLD``. A
  partition whose ``MTX_SEL`` selects a held neighbor's matrix gets that
  held matrix.
* The tracking loop keeps its bound: at most 13 cycles from a sample's arrival
  to the updated normal, with the normal's accumulate-and-saturate in one
  cycle.

Crossbar commit
---------------

A write of ``COMMIT`` arms the input crossbar. At the next block start, the
input crossbar takes the shadow input map as its active map and sends a
commit bit beside the first symbol of that block. The bit passes through the
partitions with the processing latency, so it reaches the output crossbar
together with the first output symbol of that block. The output crossbar then
takes the shadow output map as its active map, for that symbol and every later
one. Every symbol therefore leaves by the output map that belongs to the input
map that steered it in.

``csr_ack`` for the ``COMMIT`` write rises only after the output crossbar has
switched. No later write can change a shadow map before both crossbars have
used it, and no read can see an active map that is about to change.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two register accesses
     - they never overlap: the handshake admits one at a time, in request order
   * - a map write against a commit
     - the commit acknowledges only once both crossbars have switched, so the
       write lands after it and waits for the next commit
   * - a request raised while the ``core_clk`` domain is in reset
     - ``csr_ack`` stays low until the reset has ended, and the access is
       then performed on the reset registers; for an access already under
       way when the reset acts, see "Register access at a ``core_clk``
       reset"
   * - a write during a ``reg_clk`` reset
     - the port is in reset and accepts nothing; an access that the
       ``core_clk`` side had already started completes there and is not
       acknowledged
   * - ``MTX_SEL`` west at partition 0, east at partition 5
     - the partition's own matrix is used, because the missing neighbor's
       input is looped back from the partition's own output
   * - ``MTX_SEL`` pointing at a neighbor whose own select points back
     - no effect on either: each partition sends its own estimate, never the
       matrix that it selected

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous at the pins and active low.
Each is synchronized in its own clock domain. Hold each low for at least four
cycles of its clock, and assert both at power-on.

A reset of ``core_clk`` alone clears every register of the data path and of
the register map to its reset value, empties the pipelines and the
configuration chain, and restarts the block count. ``dmp_valid`` is low and
``dmp_data`` is zero from the eleventh edge after ``core_rst_n`` falls until the
first output of the new block 0.

Each reset passes two synchronizer stages and one register before it acts, so
the logic behind it is in reset from the fourth rising edge of its clock after
the pin falls. A request raised in the first three ``reg_clk`` cycles of a
``reg_clk`` reset may still be performed.

A reset of ``reg_clk`` alone clears the register port. It does not touch the
data path or any register of the map. While it lasts, ``csr_ack`` and
``csr_rdata`` are low and ``csr_req`` is ignored. An access that the
``core_clk`` side had started completes there, and its answer is dropped. The
``core_clk`` side starts no new access until the answer of that one has
returned. The first request after the reset ends is performed as usual.

No access is lost, repeated or invented by a reset of one domain alone: every
acknowledged access was performed exactly once, and no access is performed that
was not requested.

Register access at a ``core_clk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` side begins no access while its domain is in reset. The
reset clears whatever an earlier access wrote, including maps that a
``COMMIT`` switched, and it empties the configuration and response chains.
An access counts as performed before the reset when the ``core_clk`` side
has taken its step before the edge at which the reset acts:

* a read or write of a west register (region 0) other than ``COMMIT`` is
  performed as it begins;
* a write to a partition or to the east end is performed as it is sent down
  the configuration chain, whether or not it reaches its register before the
  reset does;
* a ``COMMIT`` is performed as it arms the input crossbar, whether or not
  either crossbar has switched;
* a read of a partition or of the east end is performed when its value
  returns to the west end on the response chain.

An access performed before the reset is acknowledged once and never performed
again. Every other request is held and performed once, after the reset. The
outcome depends only on how far the access had come when the reset acted.

.. list-table::
   :header-rows: 1

   * - access when the reset acts
     - outcome
   * - acknowledged, with ``csr_req`` still high
     - ``csr_ack`` and ``csr_rdata`` stay until you lower ``csr_req``, as in
       step 3 of the handshake
   * - performed, and its answer has reached the west end, but ``csr_ack``
       is still low (every west access, and a partition or east end access
       whose response has returned)
     - ``csr_ack`` rises no later than the fourth rising edge of ``reg_clk``
       after the reset acts, with the value read before the reset (0 for a
       write)
   * - a write to a partition or to the east end, or a ``COMMIT``, begun
       but not yet answered
     - ``csr_ack`` rises after ``core_rst_n`` rises, no later than 12
       ``reg_clk`` cycles after it, with ``csr_rdata`` at 0
   * - a read of a partition or of the east end whose value has not
       returned, a request not yet begun, or a request raised during the
       reset
     - performed after the reset, as a request raised in the cycle in which
       the reset ends, with the value after the reset

A ``COMMIT`` that the reset cuts after the input crossbar has switched, or
after both crossbars have switched while the response is still on its way, is
therefore acknowledged once after the reset. No second commit is made, and
both crossbars use the reset maps from the new block 0. While ``core_rst_n``
is low, ``csr_ack`` rises only for an access performed before the reset acted,
and no later than the fourth rising edge of ``reg_clk`` after it acted.
``csr_rdata`` under ``csr_ack`` is always a value that the register held.

Partition ports
---------------

The partition ``pdm_partition`` is hardened once and placed six times. All
copies are identical and are told apart by the strap ``part_index``. Every
input goes to a flip-flop and every output comes from one, except the static
``part_index`` and ``scan_mode`` and the scan shift enable ``scan_en``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``core_clk``
     - 1
     - in
     - north
     - clock
   * - ``core_rst_n``
     - 1
     - in
     - north
     - synchronous reset, active low, registered at the edge
   * - ``scan_en``
     - 1
     - in
     - north
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - north
     - test mode
   * - ``part_index``
     - 3
     - in
     - north
     - partition number 0 to 5, tied at the top
   * - ``bus_west_in_data``
     - 384
     - in
     - west
     - through-bus data
   * - ``bus_west_in_valid``
     - 1
     - in
     - west
     - input symbols valid
   * - ``bus_west_in_start``
     - 1
     - in
     - west
     - first symbol of a block
   * - ``bus_west_in_commit``
     - 1
     - in
     - west
     - crossbar commit beside the block start
   * - ``bus_east_out_data``
     - 384
     - out
     - east
     - through-bus data
   * - ``bus_east_out_valid``
     - 1
     - out
     - east
     - input symbols valid, passed on
   * - ``bus_east_out_start``
     - 1
     - out
     - east
     - block start, passed on
   * - ``bus_east_out_commit``
     - 1
     - out
     - east
     - commit, passed on
   * - ``bus_east_out_ovalid``
     - 1
     - out
     - east
     - output symbols valid
   * - ``bus_east_out_ocommit``
     - 1
     - out
     - east
     - commit beside the first output symbol of its block
   * - ``mtx_west_in``
     - 96
     - in
     - west
     - west neighbor's matrix
   * - ``mtx_west_out``
     - 96
     - out
     - west
     - own matrix, to the west neighbor
   * - ``mtx_east_in``
     - 96
     - in
     - east
     - east neighbor's matrix
   * - ``mtx_east_out``
     - 96
     - out
     - east
     - own matrix, to the east neighbor
   * - ``cfg_west_in_valid``
     - 1
     - in
     - west
     - configuration chain access
   * - ``cfg_west_in_write``
     - 1
     - in
     - west
     - 1 for a write
   * - ``cfg_west_in_addr``
     - 12
     - in
     - west
     - address
   * - ``cfg_west_in_data``
     - 32
     - in
     - west
     - write data, or read data so far
   * - ``cfg_east_out_valid``, ``_write``, ``_addr``, ``_data``
     - 1, 1, 12, 32
     - out
     - east
     - the chain, passed on
   * - ``rsp_east_in_valid``
     - 1
     - in
     - east
     - response chain
   * - ``rsp_east_in_data``
     - 32
     - in
     - east
     - response data
   * - ``rsp_west_out_valid``, ``_data``
     - 1, 32
     - out
     - west
     - the response chain, passed on
   * - ``scan_in``
     - 16
     - in
     - west
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - east
     - scan chain outputs

Through-bus
~~~~~~~~~~~

The partition registers the bus at its west edge and again at its east edge.
A slot of another partition and the three input flags pass unchanged, one edge
from register to register. In its own slots, ``part_index * LANES`` onward,
the partition takes the symbol from the west register and writes its output
to the east register ``PART_LAT`` edges after the west register took the
input. ``bus_east_out_ovalid`` and ``bus_east_out_ocommit`` are the west
register's valid and commit delayed by ``PART_LAT`` edges. All partitions see
a block two edges after their west neighbor, so the outputs of every lane are
aligned again at the east end.

Configuration and response chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's register block sends every access to a partition or to the east end
down the configuration chain, one at a time. A partition registers the chain
at its west and its east edge. Where the address region is ``part_index + 1``,
a write updates the register and a read replaces the data field with the
register's value. The east end performs its own accesses in the same way and
returns every access on the response chain with its data field. The response
chain passes each partition through two registers back to the west end.

The east end also sends one response, with data 0, when the output crossbar
switches after a commit. The register block waits for this response before it
acknowledges the ``COMMIT`` write.

Matrix sharing
~~~~~~~~~~~~~~

``mtx_west_out`` and ``mtx_east_out`` carry the partition's own matrix, from
registers next to each edge. The partition selects its matrix from its own
and the two inputs and latches the selection at the block boundary of the
delayed stream, ``MTX_LATCH`` edges after the west register took the first
symbol of the block. That point lies after the east neighbor's matrix of the
same block has arrived and before the west neighbor's matrix of the next one.

Constants
---------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 2
     - subcarrier lanes in a partition
   * - ``BLOCK_LEN``
     - 64
     - cycles in a block
   * - ``RST_BLOCK0``
     - 8
     - edges from ``e0`` to the first symbol of block 0
   * - ``PART_LAT``
     - 245, at both values of ``LANES``
     - edges from the partition's west register to its east register
   * - ``TOTAL_LAT``
     - ``PART_LAT + 13`` = 258
     - edges from ``chn_`` to ``dmp_``
