015: repairs that put inverters into the scan chains
====================================================

The floorplan check traces every scan chain from ``scan_in`` to
``scan_out`` through buffers alone, and ``scan_en`` to every SE pin the
same way. Run on the routed partition, from a placement whose chains were
whole, it failed:

.. code-block:: text

   FAIL pdm_partition scan chains: 16 chains, 8428 of 16250 flops on them; chain 0 stops after 63 flops (no next element); ...
   FAIL pdm_partition scan enable: 1143 enable pins reached through buffers alone, 15109 not reached,
   also drives rebuffer3975/A rebuffer3985/A rebuffer4196/A

Setup and hold repair rebuffer a flop's QN net, which feeds functional
logic and the next flop's SI, with inverters as well as buffers, and a
chain then passes an inverter. They treat the ``scan_en`` tree the same
way. Barring ``INV*`` from the repairs left three chains broken at an
existing data inverter that repair had sized up to a ``CKINVDCx8``:

.. code-block:: text

   stop after 536 at net _000717_:
     _084011_ CKINVDCx8_ASAP7_75t_R A
     u_matrix.u_rows.index\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R QN

The clock, routing and ECO stages now bar ``INV*`` and ``CKINV*`` from
every repair after the tree. The tree itself takes its cells from the
approved tree list and is not affected.

.. list-table::
   :header-rows: 1

   * - repairs after the tree (partition, 68,205 cells)
     - flops on whole chains
     - SE pins through buffers alone
     - final WNS
     - final hold
   * - inverters allowed
     - 8,428 of 16,250
     - 1,143 of 16,252
     - 19.6 ps
     - 15.1 ps
   * - ``INV*`` barred
     - 14,392 of 16,250
     - 16,252 of 16,252
     - 15.8 ps
     - 10.8 ps
   * - ``INV*`` and ``CKINV*`` barred
     - 16,250 of 16,250
     - 16,252 of 16,252
     - 18.8 ps
     - 11.1 ps

The rows come from a placement made without the setup repair that the
placement stage now runs. That repair does the same, so the placed
partition already fails the check, with 4,004 of 16,250 flops on whole
chains and ``scan_en`` reaching no SE pin through buffers alone
(``rebuffer3961``). The stages after it carry the chains as they get them:
the routed partition shows the same 4,004. The top passes both checks on
its final layout.
