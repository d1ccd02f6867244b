007: east end reset from the end of the reset pipeline
======================================================

After run 006 the top missed by 490 ps:

.. code-block:: text

   u_core_reset.rst$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)      47.0
   rebuffer1540/Y (BUFx12f_ASAP7_75t_SL)               1050.6
   u_out_xbar.map_hi[8]$_DFFE_PP_/D                    1159.3
   -490.6   slack (VIOLATED)

The output crossbar in the east end region took the top's reset from the
synchronizer at the west end, across about 690 um of die, in one cycle. Its
repair chain of 25 buffers took 1 ns.

The east end now takes its reset one register after the north-margin reset
pipeline of the partitions, so every reset wire runs one partition width at
most. The east end leaves reset one edge before partition 5 and enters it one
edge before partition 5 does. The demapper outputs go quiet from the eleventh
edge after ``core_rst_n`` falls, which the specification and both testbenches
now state.

.. list-table::
   :header-rows: 1

   * - top
     - WNS
     - TNS
   * - run 006
     - -490.6 ps
     - -160,253 ps
   * - east reset from the pipeline
     - +30.3 ps
     - 0
