024: closing the routed stages on the sign-off extraction
==========================================================

Until release 1.1 the flow timed and repaired from global route on with the
platform's wire values, and after detailed routing on the layout tool's own
extraction. Both read more capacitance than the extraction that times
sign-off (``runs/021-handoff-views.rst``), so the repairs sized for load that
sign-off does not see. Release 1.2 closes on the sign-off extraction at both
points. Every figure below was read on release 1.1's signed-off layouts
(final DEFs ``52b47aea789d243f...``, ``50b1ba5c87a74c53...``) against the SS
SPEF of their sign-off runs, in sessions of 4 threads.

Global route
------------

The estimate of a net is the sum over layers of its global-route length on
each layer times that layer's capacitance per um, which the session rebuilt
within 7e-5 fF on every net. Each net's sign-off capacitance was fitted by
least squares on those lengths, with the level's total held equal, on the
global routes of the final layouts, and checked on the clock stage. The
resistances are the extraction rules' own per-layer values, which the fit
recovers within 10% on the partition. The two levels need their own values,
because the top's wires run in sparse surroundings:

.. code-block:: text

   layer  resistance   partition   top          platform value
          kohm/um      fF/um       fF/um        fF/um (partition's effective sign-off value)
   M2     0.0297       0.1218      0.1565       0.185 (0.149)
   M3     0.0313       0.1405      0.1545       0.154 (0.136)
   M4     0.0180       0.1522      0.1428       0.189 (0.135)
   M5     0.0190       0.1448      0.1569       0.172 (0.134)
   M6     0.0119       0.1444      0.1496       0.176 (0.142)
   M7     0.0125                   0.1523

The values stand in ``flow/release-1.2/LEVEL.tcl`` and are set by
``set_signoff_layer_rc`` (``flow/lib/wire_rc.tcl``) in the route stage.
Compared on the clock stage's global routes (``scripts/compare_parasitics.py``;
the sample is the nets of the 20 worst setup paths at SS and the 20 worst
hold paths at SS and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - partition, platform values
     - partition, fitted
     - top, platform values
     - top, fitted
   * - level capacitance, estimate over sign-off
     - 1.227
     - 0.995
     - 1.081
     - 0.994
   * - median net ratio
     - 1.275
     - 1.015
     - 1.142
     - 1.021
   * - sampled nets within 25% or 0.1 fF
     - 88.9%
     - 98.6%
     - 84.5%
     - 92.7%
   * - setup slack at SS, estimate less sign-off, worst 20 ends
     - -11.9 ps
     - -1.8 ps
     - -16.1 ps
     - -16.5 ps

The tolerance is 3% on the level's capacitance and, on the sampled nets, 25%
or 0.1 fF for at least 95% of them. A uniform 1% error moves the 20 worst
setup paths by 0.28 ps at SS in the partition and 0.97 ps at the top, so 3%
stays inside the route stage's 5 ps setup margin; 0.1 fF on a net of a worst
path is about 1 ps. The partition passes. The top fails the net share: its
worst paths are port paths in the north margin and the channels, where
sign-off reads about 0.10 fF/um against the level's 0.15, and a per-layer
value cannot follow them without breaking the level's total. That error is
pessimistic for setup. ``make extraction-agreement-1.2`` repeats the
comparison on release 1.2's own global routes and final extraction.

After detailed routing
----------------------

The routed stages now write the layout as DEF and extract it with OpenROAD's
extractor, rules and via resistances in a child session, as sign-off does
(``read_signoff_parasitics`` in ``flow/lib/extraction.tcl``), and repair in
rounds on that extraction, each round routed again and taken back where it
loses (``repair_on_signoff_extraction``). On release 1.0's final partition
the session's slacks equal those of the sign-off run's own SPEF. One
extraction takes 44 to 50 s in the partition and 14 to 16 s at the top.

On release 1.0's routed partition, with a setup margin of 0 and a hold
margin of 10 ps, one round of 115 hold buffers met both margins, 232 nets
were routed again and the router left no violation:

.. code-block:: text

   reading                               setup SS   hold FF
   start, sign-off extraction            23.7 ps     5.2 ps
   after round 1, sign-off extraction    23.7 ps    10.0 ps
   same design, layout tool's extraction 18.0 ps     8.5 ps

The partition's timing views and flat timing read the final stage's SPEF,
which is now this extraction as well.

Not checked here: the repair on a layout laid out with the fitted values;
``runs/026-release-1.2-layout.rst`` has those runs.
