026: release 1.2's layout, and the power it recovers
====================================================

Release 1.2 lays out release 1.1's netlists again in release 1.1's outlines,
to recover power and margin. ``runs/023-release-1.1-power.rst`` found two
thirds of the partition's 63.72 mW in the clock (tree 11.70 mW, registers
30.59 mW, mostly the flops' clock pins), 13.83 mW in the SRAMs, which no
layout change moves, and only 0.13 mW in the 1,667 hold cells. Each run
below is a whole layout of both levels, or of the partition, from release
1.1's synthesized netlist at 8 threads, with the settings named. The
partition's power is the sign-off command's ``power`` check, at TT on the
workload run, on the run's own final layout.

Runs
----

.. list-table:: Partition, release 1.1 against the runs of release 1.2
   :header-rows: 1

   * - run
     - settings
     - hold cells
     - clock tree cells
     - SLVT
     - flow setup / hold
     - power
   * - release 1.1
     - release 1.0's flow and the ECO
     - 1,667
     - 430
     - 14.2%
     - +17.9 / +10.0 ps (flow's extraction)
     - 63.72 mW
   * - A
     - hold budgets split (input 15, output 15 ps)
     - 977
     - 481
     - 7.1%
     - +18.2 / +10.1 ps (flow's extraction)
     - workload fails (run 025)
   * - D
     - all closure changes: hold split (input 15, output 30 ps), fitted
       wire values, sign-off extraction, restitching by leaf, power
       recovery at global route, the top's hold at 10 ps without padding
     - 560
     - 466
     - 7.1%
     - +18.7 / +10.2 ps
     - 62.42 mW
   * - E
     - D with a tree of RVT buffers alone
     - 898
     - 688
     - 7.0%
     - +13.5 / +10.1 ps
     - 62.99 mW
   * - G
     - D with the leaves one size down (``BUFx12`` and ``BUFx12f`` to
       ``BUFx8``)
     - 669
     - 466
     - 7.1%
     - +22.7 / +10.1 ps
     - 61.42 mW, clock-pin slew 63.5 ps at TT
   * - G2, release 1.2
     - G with the two leaves that the SRAMs hang on kept at ``BUFx12``
     - 648
     - 466
     - 7.1%
     - +17.0 / +10.1 ps
     - 61.47 mW, clock-pin slew 48.9 ps at TT
   * - H
     - G with the repairs barred from larger and LVT registers
     - 655
     - 495
     - 8.2%
     - +11.4 / +10.1 ps
     - 61.42 mW, clock-pin slew 64.6 ps at TT

From run D on, the flow's figures are read on the sign-off extraction.
Every run met setup and hold in the flow and left no router violation. The
SLVT share fell to half of release 1.0's because the layout of the new
netlist swapped most of synthesis's SLVT cells back (synthesis has 13.2%).

What each change gave
---------------------

The closure changes of run D took 1.30 mW, 2.0%, off the partition, more
than ``runs/023`` expected from the hold cells alone:

.. code-block:: text

   class                    release 1.1    run D      change
   clock tree                    11.697   10.425      -1.272
   registers                     30.590   31.006      +0.416
   combinational logic            6.523    6.368      -0.155
   setup repair buffers           0.406    0.318      -0.088
   hold cells                     0.131    0.080      -0.051
   port buffers                   0.530    0.378      -0.152
   SRAMs                         13.833   13.833       0.000
   total                         63.721   62.416      -1.305

The new tree drives its leaves with ``BUFx12_ASAP7_75t_L`` (303 of 466
cells) where release 1.0's used ``BUFx12f_ASAP7_75t_SL``, whose internal
energy is about 14% higher, and that gives most of the saving. The
registers cost 0.42 mW more: the setup repair at placement upsized or swapped
about 2,700 flops (2,420 ``SDFHx1_ASAP7_75t_L``, 375 ``SDFHx2``, 191
``SDFHx4`` against 347, 60 and 4 in release 1.1), and the power recovery at
global route does not take them back. Run H bars those masters from the
repairs and keeps 15,839 flops at ``SDFHx1_ASAP7_75t_R``.

A tree of RVT buffers alone (run E) needed 688 tree cells and more hold
cells and cost 0.58 mW more than run D, so it was not taken. Driving the
leaves one size down (run G) took another 1.00 mW off, but failed the
sign-off command's clock check at TT:

.. code-block:: text

   slew/func/TT  64.59 ps (at most 60), g_lane[1].u_lane.u_delay.newer_sym[27]$_DFF_P_/CLK; 76 of 16252 pins over

Only two of the 398 leaves were over the limit, at 63.5 and 63.3 ps, and they
were the two on which the clock stage hangs the SRAMs, whose clock pins load
them far more than a flop. Every other leaf read 38.5 ps or less. Run G2
keeps those two leaves at ``BUFx12`` and is release 1.2's layout.
Holding the registers at the smallest RVT flop (run H) moved the flops back
(15,839 ``SDFHx1_ASAP7_75t_R``) but gave no power: the registers' 0.42 mW in
run D did not come from their masters.

The top's own cells are a small part of the block. With the hold repair at
10 ps without padding and the routed stages on the sign-off extraction, its
hold cells fell from 3,029 to 1,094.

Not done
--------

Runs E, G and H were measured on the partition alone, with the sign-off
command's ``power``, ``clocks`` and ``slack`` checks; their tops and whole
sign-off runs were not made. Why the registers cost 0.42 mW more in run D
than in release 1.1 was not found. The power goals of release 1.2 are judged
on run G2 in the run record of its sign-off.
