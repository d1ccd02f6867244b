018: partition utilization after the tree and repairs
======================================================

The level report failed the partition's final layout of commit ``e4af5f4``:

.. code-block:: text

   FAIL utilization: 63.82% (60.5 to 63.5%, the floorplan check's band around 62%)

The outline held the synthesized cell area, with scan flops, times 1.035 at
62%, so the placed design landed at 62.06% and every later stage added to
it. ``scripts/stage_area.py`` reads each stage's DEF and sorts every cell
into a class by its name and master. On the layout of ``e4af5f4`` the
stages after placement added 1.76 points:

.. code-block:: text

   class                      clock           route           eco
   clock tree              +103.4  +0.54
   hold buffers, clock      +65.8  +0.34
   resizing, route                         +28.8  +0.15
   hold buffers, route                     +79.7  +0.41
   hold buffers, eco                                      +67.0  +0.35

Antenna repair and tie cells after placement added nothing. Of the 3,567
hold buffers, the chains end on these pins:

.. code-block:: text

   sink                                  clock            route            eco
   scan input (SI) from a port        16      1.5       1      0.1       8      0.5
   scan input (SI) from a flop       295     17.4     536     31.3     785     45.8
   flop data (D) from a port         561     33.8     684     39.9     257     15.0
   flop data (D) from a flop or logic 27      1.6     105      6.1      85      5.0
   SRAM input                        100      8.1      15      0.9       7      0.4

Cause
-----

The hold repair pads ends that already meet its margin. The ECO's log shows
it plainly: one end was under the 10 ps margin, at 9.948 ps, and the repair
added 1,149 buffers and took the worst end to 12.37 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   9.948 |   0.000 | u_tracker.near_4\[1\]\[5\]$_DFF_P_/SI
    final |      10 |    1149 |            0 |    +0.5% |  12.370 |   0.000 | u_matrix.u_rows.bits_re\[0\]$_DFFE_PP_/SI

Repeated on the same databases with padding off, the three repairs needed
960, 285 and 2 buffers to reach 10 ps, against 1,051, 1,367 and 1,149:
about 2,300 of the 3,567 buffers, 0.7 points, were padding. The ends that
really need delay are of three kinds, all at FF:

* Register inputs behind a port, whose hold budget is 0 ps at the mean
  clock arrival. With the 5% derate on the whole clock latency and no
  common path between the reference pin and the capture flop, 15 of the
  19 ps of apparent skew are derate.
* Scan links between flops whose clock paths part high in the tree, most of
  them from an ungated flop into one behind the tracker's or the matrix's
  clock gate. The tree is balanced at SS, but at FF the gated flops arrive
  10 to 12 ps after the others. Links within one leaf never fail: the common
  path takes 21 ps of derate back. A direct QN to SI link meets 10 ps while
  the effective skew stays under about 13 ps.
* SRAM inputs, which the typical-only model gives a flat 50 ps of hold
  (an estimate).

The first scan flop of each chain starts from a 0 ps budget at its port as
well, which gave the worst ends before repair (-31.4 ps at FF).

Fix
---

Two changes, each at its own cause:

* The partition's hold repair now aims for 10 ps at the ends that miss it
  and pads no others, at the clock, route and ECO stages (a flow hook,
  ``hold_padding`` in ``flow/pdm_partition/setup.tcl``). The margin stays
  10 ps, because flat timing reads hold inside a partition 4 to 6 ps worse.
* The outline is derived for the specification's 62% on the final layout
  rather than after placement, and pinned (``doc/floorplan.rst``,
  "Partition outline"): 110.376 x 177.93 um. The top's end regions then come
  to 26.352 um, and the partition pitch of 115.776 um is a whole number of
  M5 pitches (``runs/019-floorplan-patches.rst``).

Results
-------

.. list-table:: Partition, flow figures on extracted wires, SS and FF, both modes
   :header-rows: 1

   * - run
     - outline
     - placed
     - after the ECO
     - hold buffers
     - setup WNS
     - hold WNS
   * - ``e4af5f4``
     - 109.566 x 176.040 um
     - 62.06%
     - 63.82%
     - 3,567
     - 14.8 ps
     - 12.4 ps
   * - pinned outline, padding on (``7b2e5f6``)
     - 110.376 x 177.930 um
     - 60.97%
     - 62.6%
     - not counted
     - 16.1 ps
     - 14.3 ps
   * - pinned outline, no padding (``e267830``)
     - 110.376 x 177.930 um
     - 60.97%
     - 62.09%
     - 1,667
     - 17.9 ps
     - 10.0 ps

With padding off, the stages after placement add 1.12 points: the tree
0.60, hold buffers 0.54 (0.36 at the clock stage, 0.15 at the route stage,
0.03 in the ECO) and resizing nothing. Sign-off figures of the final layout
are in ``runs/signoff.csv`` and the README.

Not done: two further savings were tried only on the layout of ``e4af5f4``
and were not taken. Stitching the chains again by clock leaf after the tree,
gated flops first, took 346 more hold buffers out (0.11 points). Splitting
the port hold budget between the two ends of a channel (15 ps of minimum
input delay, 15 ps of required output hold) took 800 out (0.25 points), but
changes the specification's port budgets and needs flat timing across the
channels to back it.
