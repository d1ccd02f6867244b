021: hand-off views of both modes on the sign-off runs' extraction
====================================================================

Release 1.0 delivered timing views of ``func`` alone, written on the layout
flow's own extraction, which reads more capacitance than the extraction that
timed the sign-off runs. This record covers release 1.0.1, which keeps the
layout of release 1.0 bit for bit and changes the views, their scripts and
the documents. Every figure below was read on the final layouts of release
1.0.1 (commit ``c32a78a``), whose DEFs have the hashes of release 1.0's, in
``make handoff`` at that commit unless a command is named.

Extraction
----------

Both extractions read the platform's rules (``rcx_patterns.rules``, one
model) and the kit's via resistances. The sign-off runs extract in OpenROAD
from the final DEF; the flow extracts in the layout tool, whose engine is
its own. OpenROAD's ``extract_parasitics`` on the same DEF, with the
technology and cell LEF of the flow and the cut resistances of
``setRC.tcl``, wrote the sign-off runs' SPEF again, equal on every net of
both levels, with only the date line different. ``scripts/extract_corners.tcl``
is that extraction, and ``make handoff`` now compares its output with the
sign-off runs' at each corner (``scripts/compare_spef.py``, PASS on both
levels at SS, TT and FF, largest difference 0 on any net's capacitance and
resistance).

The layout tool's extraction was run again on the top's final database with
each option that could bear on the difference: ``-coupling_threshold 0.1``,
``-cc_model 10``, ``-context_depth 5`` and ``-lef_res`` left every net's
capacitance as it was (30.903 pF in all). Its older engine versions, which
a script of the tool can choose (``tools/README.rst``), read 30.577 pF with
three of them and 30.903 pF with the fourth, against 29.278 pF at sign-off. No setting brought it to the
sign-off figures.

Where the two differ, by the reference's capacitance of the net
(``LEVEL_extraction.txt``, ``make handoff``):

.. code-block:: text

   pdm_partition, 80856 nets
   figure                                 this      reference    ratio
   capacitance                      48866.6 fF     43678.0 fF  1.1188
     to ground                      41213.1 fF     26316.5 fF  1.5661
     coupling                        7653.5 fF     17361.5 fF  0.4408
   resistance                    17332145.9 ohm 17688158.0 ohm 0.9799
   mean of the nets' capacitance ratio 1.2269, median 1.1856
   0 to 0.25 fF             50736      1.2648     1.2344
   1 to 2 fF                 4159      1.1306     1.1304
   8 to 16 fF                 724      1.0124     1.0121

   pdm_top, 19697 nets
   capacitance                      30903.0 fF     29277.7 fF  1.0555
   mean of the nets' capacitance ratio 1.1498, median 1.1357
   0 to 0.25 fF              7755      1.2339     1.2044
   8 to 16 fF                1033      1.0321     1.0295

By layer and via, from a least-squares fit of each net's capacitance on its
wire length per layer and its via count in the final DEF
(``python3 scripts/extraction_study.py --def build/pnr/LEVEL/final.def
--spef build/pnr/LEVEL/final.spef --reference build/handoff/LEVEL/LEVEL_ss.spef``,
its output below; "reference" is the sign-off extraction and "studied" the
flow's):

.. code-block:: text

   pdm_partition
   item       amount    reference      studied   difference    share
            um, vias      fF each      fF each    fF in all
   M2          63482       0.1494       0.1842       2212.1    42.6%
   M3          85479       0.1364       0.1495       1123.0    21.6%
   M4          75669       0.1352       0.1431        603.1    11.6%
   M5          37610       0.1339       0.1420        304.7     5.9%
   M6          46254       0.1418       0.1321       -451.1    -8.7%
   via        602843       0.0005       0.0028       1442.8    27.8%
   difference over all nets 5188.6 fF, of which the fit holds 5234.6 fF

   pdm_top
   M2          14639       0.1032       0.1146        166.6    10.3%
   M3          47119       0.1209       0.1295        409.2    25.2%
   M4          32718       0.1151       0.1208        187.1    11.5%
   M5          47701       0.1402       0.1426        115.8     7.1%
   M6          17307       0.1021       0.1026          8.7     0.5%
   M7          27434       0.1713       0.1582       -359.1   -22.1%
   via        179837       0.0350       0.0410       1085.6    66.8%
   difference over all nets 1625.2 fF, of which the fit holds 1613.7 fF

The flow's extraction reads 23% more per um on M2 and 10% more on M3 in the
partition, where the cells' M1 and the rails lie below and neighbours are
close, 7% less on the top layers, and more at each via; so short nets,
which are mostly vias and lower metal, read 20 to 26% more, and nets of
8 fF and more 1 to 3%. It also keeps far fewer couplings (a sixth of the
partition's capacitance against two fifths), which static timing counts to
ground either way. Which engine is nearer the silicon cannot be told from
these files; the rules were made for OpenROAD's extractor, and that is the
one that signs the block off.

Finding for a later release: the flow closes timing on 12% more capacitance
in the partition than sign-off reads. That costs setup margin that sign-off
then finds (+17.9 ps in the flow, +23.9 ps at sign-off in the partition;
+20.1 and +32.0 ps at the top) and reads hold slightly optimistic (+10.0
and +8.8 ps in the partition). Extracting with the sign-off extractor in the
stage that repairs on extracted wires, through the DEF, would close on the
figures that sign-off reads. The layout does not change in this release.

Views of both modes
-------------------

``scripts/write_view.tcl`` writes each level's view for each mode and
corner in a session of its own, with the mode's constraints and without a
driving cell on the clock pins; the top's views read the partition's views
of the same mode and corner. ``scripts/check_views.py`` checks each mode's
three corners. The arcs that the two modes' views hold differ on the
partition only at ``scan_en`` (setup and hold in ``shift``, none in
``func``), and the tables of ``core_rst_n`` change: in ``shift`` its worst
hold path runs through the bypass past the edge register ``rst_edge`` into
the register ``rst`` (106.9 ps at the first point of the rising table,
against 76.0 ps into ``rst_edge`` in ``func``). The partition's ``scan_in`` pins hold setup and hold arcs in
both modes, because the scan flops' checks on SI hold whatever ``scan_en``
is, and its ``scan_out`` pins a clock-to-output arc in both. At the top,
``scan_in``, ``core_rst_n`` and ``reg_rst_n`` have setup arcs alone in
``func``, where the constraints bound them as asynchronous inputs, and setup
and hold in ``shift``; ``scan_en`` has setup and hold against both clocks
in ``shift``.

The first ``make handoff`` with the check failed it on the top's ``func``
views, whose ``scan_in`` pins have no hold arc, because the rule asked the
partition's arcs of every level; the rules now follow each level's
constraints (``HANDOFF_ARCS_LEVEL_MODE`` in the Makefile). A first run
before it stopped at the top's first view, whose session was handed the
partition's view of a mode named empty (a shell variable written without
braces in the Makefile).

Top timing in both modes
------------------------

``doc/integration.rst`` ("Timing views against flat timing") gives the
table and the three causes of the differences over 5 ps, each measured on
the paths of ``HANDOFF_TRACE``: the register that the port budgets count
from, which moves into a partition in the flat reading; the bus slot that
``part_index`` selects, which the view leaves free; and the partition pin
as a lumped load, which slows each top driver of a partition's ``scan_en``
by 2.1 to 3.4 ps with views. The top's ``scan_en`` tree was compared stage
by stage at SS in ``shift``: of its ten buffers before ``u_part_5``, the six
whose net ends on a partition's ``scan_en`` read 2.1 to 3.4 ps slower with
views and the four others 0.3 to 0.5 ps faster, 15.6 ps in all.

Residue on selected slots
-------------------------

The 5.1 ps of release 1.0 came from comparing the two readings' worst
paths, which run in different transitions. Measured per transition on bit
193 from ``u_part_2`` into ``u_part_3`` at SS, the views read 11.8 ps less
slack than flat timing when the data rises at the pin and 3.9 ps less when
it falls. Of that, 0.7 to 1.0 ps lies on the launching side (the lumped
loads) and the rest in the capturing view's setup arc: 28.9 against 17.6 ps
rising and 31.5 against 27.9 ps falling, net of the clock at the partition
pin. ``make handoff-index-study`` writes the partition's ``func`` view at SS
with ``part_index`` held at 3, the tie of ``u_part_3``, and the first point
of that pin's setup table falls by 11.4 ps rising and 3.7 ps falling. The
setup arc of a bus input therefore holds the worst over every index also on
a selected slot, through the state-dependent arcs of the slot selection's
gates. It stays as a measured limit of the view.

Checks seen to fail
-------------------

``make handoff-self-test`` runs each new check on its cases in
``tests/cases/``: ``scripts/compare_spef.py`` passes the reference case,
the same case in fF and with the name map numbered otherwise, and fails a
net 0.1% larger, a resistor 1% higher, a missing net, an unreadable line and
another design; ``scripts/check_views.py`` passes a ``shift`` view at two
corners and fails a ``func`` view where ``shift`` is asked, ``scan_en`` arcs
where ``func`` holds it, an output turned input, a pin that the abstract
lacks, a rule that names no pin, a table value that is no number, corners
with different arcs and another cell name. ``scripts/compare_views.py``
fails when a reading's reference or measured paths are missing or differ
between the readings.

Release runs
------------

A first ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``9c4f0f9`` passed every part (partition 29 checks, top 30, in
6,217 s), with final DEFs of release 1.0's hashes, and ``make handoff``
there passed every check in 460 s. That commit, however, lacked the code
that measures the named paths in ``scripts/view_timing.tcl`` and
``scripts/compare_views.py``, which had been left out of its commit, so its
comparison file had no measured paths. The release was made again at commit
``c32a78a``, which holds that code; the README gives the verdicts of that
run.
