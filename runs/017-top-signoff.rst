017: whole sign-off run of the top
==================================

This run closed the top's last timing miss, and made the top's first whole
sign-off run. Both levels were built with ``make layout`` from a cleared
build folder; the partition came out bit for bit as in run 016 (the same
GDS), and its whole run passed again.

Hold in ``shift`` at FF
-----------------------

The sign-off command's slack group read -1.1 ps on one endpoint, where the
flow's ECO stage read +15.2 ps:

.. code-block:: text

   sign-off   Startpoint: scan_en (input port clocked by core_clk)
              Endpoint: part_rst_n[0]$_DFF_P_
              ... part_rst_n[3]$_DFF_P_/CLK (reference)   0.3226
              ... part_rst_n[0]$_DFF_P_/CLK (capture)     0.3840
              -0.0011   slack (VIOLATED)
   flow       ... u_reg_block.ack_rdata[0]$_DFFE_PP_/CLK  325.1413
              ... part_rst_n[0]$_DFF_P_/CLK               372.6836
              15.1929   slack (MET)

The 16.3 ps lie in three places. The port budgets count from the register
nearest the mean clock arrival. The sign-off timing picks it for each
corner alone, and the flow, with SS and FF loaded together, picks the one
that is nearest at both (2.5 ps apart at FF here). The capture clock on
the trunk's west branch reads 11.4 ps later at sign-off. The rest is the
data path and the library hold time, which follow the slews.
The flow's extraction counted no via resistance, since the technology LEF
gives the cut layers none. It now takes the kit's, as the sign-off
extraction does, but that moved no figure: vias add about 4 ohm to a
1.2 kohm trunk net. The other port paths showed the same gap: the
channelizer inputs into the input crossbar read +11.1 ps in the flow and
+0.2 ps at sign-off.

The top's ECO now repairs hold to 20 ps in place of 5. It padded 163
endpoints, and the sign-off slack group read hold +6.2 ps and setup
+36.2 ps on that build.

Port registers off the mean
---------------------------

The first whole run then failed ``clocks`` on the east end region:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 543 s
     fail port_skew/func/SS/core_clk: 0.036419 ns (at most 0.0357),
     u_out_xbar.dmp_data[37]$_SDFF_PP0_/CLK at 0.5382, mean 0.5746; 10 of 781 port registers over

The ECO delays each register group at its root until its mean latency
meets that of the partitions' flops, about one buffer for every 25 ps
short. The east group was 45.0 ps short at SS, got two buffers, and still
ended 30 ps short: on the routed wires the two gave 4 ps. The ECO now
routes, extracts and measures the groups again after each round and adds
buffers to a group still short, for up to three rounds. The second round
gave the east group two more buffers, and it landed within 0.1 ps of the
target:

.. list-table:: Mean latency of the top's register groups, final stage
   :header-rows: 1

   * - group
     - SS before
     - SS after
     - FF after
   * - partitions' flops
     - 572.3 to 581.0 ps
     - 572.3 to 581.0 ps
     - 352.8 to 365.0 ps
   * - west end region
     - 585.5 ps
     - 585.5 ps
     - 350.3 ps
   * - east end region
     - 546.2 ps
     - 587.4 ps
     - 346.7 ps

The east registers now launch 41 ps later, which the demapper outputs
pay for: the flow's setup slack at SS fell from 27.5 ps to 2.5 ps, on
``u_out_xbar.dmp_valid[9]`` to its port. The sign-off slack group, which
takes the top's own registers for the reference, read +14.5 ps, but flat
timing, where the partitions' flops count into the mean, read -11.7 ps on
36 output ports:

.. code-block:: text

   mode   corner  setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func   ss          -11.7      -152.8       36       34.6         0.0        0

   u_out_xbar.dmp_valid[9]$_SDFF_PP0_/CLK   632.8 ^
   output2817/Y (HB1xp67_ASAP7_75t_R)       784.1 ^
   hold4599/Y (HB1xp67_ASAP7_75t_R)         816.6 ^
   hold5466/Y (HB1xp67_ASAP7_75t_R)         854.3 ^
   hold3498/Y (HB2xp67_ASAP7_75t_R)         946.2 ^
   dmp_valid[9] (out)                       946.8 ^

The routing stage had padded these output paths for hold while the east
registers were still 45 ps early. The ECO's setup repair now aims for
20 ps, which takes the padding out where hold allows it: the flow's final
setup slack rose to +20.4 ps and flat timing met every mode and corner.

Equivalence with inserted scan
------------------------------

The same run failed ``equiv`` and ``rtl`` on 16 inputs of the first
partition:

.. code-block:: text

   fail macros: 16 of 4086 macro inputs differ from the synthesised netlist:
   u_part_0/scan_in[0], u_part_0/scan_in[1], ... and 11 more

Scan stitching puts the west end region's scan flops between the
``scan_in`` pins and the first partition's scan inputs, so those inputs
carry other values in functional mode. The partition reads ``scan_in``
only at its flops' SI pins, and its own equivalence, compared with
``scan_en`` held at 0 and ``scan_in`` free, shows that nothing else reads
them. The top's scan entry now holds ``u_part_0/scan_in*`` at 0 beside
``scan_en``, with that reason, and both checks pass.

The whole run
-------------

With these three changes (commit ``e4af5f4``; the scan entry of the
top's sign-off configuration followed in the next commit) both levels were
rebuilt by ``make layout`` and the top's whole sign-off run was made with
``--record``, after the partition's whole run had passed again on the same
partition GDS and RTL:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  rtl          6 of 6 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 1065 s
   PASS  mutants      2 of 2 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 3248 s
           note: the deck ran on 282 of the die's 1406 windows; --seed draws others
           note: 292388 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pdm_top``
   * - setup slack, worst mode at SS
     - 26.5 ps
   * - hold slack, worst mode at FF
     - 13.0 ps
   * - mean clock latency of ``reg_clk``, clock skew
     - 667.1 ps, 128.7 ps
   * - port registers off the mean
     - 15.8 ps (limit 35.7)
   * - clock-pin slew at TT
     - 30.1 ps (limit 60)
   * - power, workload run, the six partitions included
     - 381.3 mW (374.8 mW in the partitions)
   * - static IR drop at the top
     - 1.855% (13.0 mV), against the top's share of 2.2%
   * - cells at all levels
     - 418,733
   * - coverage
     - 99.6% of lines, 96.8% of branches
   * - mutants killed
     - 100% (30 of 30), 95% of the control mutants (19 of 20)

The whole run took 59 minutes on 8 cores while CI ran beside it; DRC took
most of it. Its deck ran on 282 of the top's 1,406 windows, as the command
draws them, so the rest of the GDS was not checked against the deck in this
run; the partition's run checked 40 of its 198. The sum of both levels'
static drops (``make ir-sum``) passes: 2.01% on VDD and 2.63% on VSS,
against 3%. Flat timing of both levels on this layout met every mode and
corner (setup +14.8 ps at SS, hold +12.4 ps at FF). The level report passes
at the top and fails at the partition on one item, its final utilization
of 63.82% against the band of 60.5 to 63.5%, which is listed in
``signoff/pending``.

Hand-off views
--------------

``make handoff`` collects each level's GDS, LEF, Liberty at SS, TT and FF,
final netlist, extracted SPEF, both modes' constraints and the cell-list and
Vt report of the final layout into ``build/handoff/LEVEL``, with a
``MANIFEST`` of hashes and the commit. The top's own LEF and Liberty views
are new: ``flow/pdm_top/abstract.tcl`` writes them from the final layout, one
corner a session and without the clock ports' driving cells, as for the
partition. Clock-to-output of ``dmp_data[0]`` reads 778.7 to 996.5 ps at SS
and 428.1 to 518.9 ps at FF, across the view's input slews, so the fast view
does not carry the slow corner's delays.
