006: test-mode reset bypass ahead of a register
===============================================

With the bus-stage fix in place, the placed top still missed setup on 14
registers, all reached from ``core_rst_n``:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_out_xbar.map_hi[12]$_DFFE_PP_
   _14526_/C1 (OA222x2_ASAP7_75t_SL)   170.8 ps
   u_out_xbar.map_hi[12]$_DFFE_PP_/D    719.0 ps arrival, 677.6 required
   -41.4   slack (VIOLATED)

The reset synchronizer's scan-mode bypass was a multiplexer after the
synchronizer, ``rst = scan_mode ? !rst_n : !synchronized``. Synthesis merged
it into an ``OA222`` cell, and the timer does not cut an arc through a
complex cell whose side input is held by case analysis. The pin therefore
reached the whole reset fan-out in one cycle in ``func``, which the
constraints bound to 714 ps because the pin is asynchronous.

The bypass now feeds a register in both ``pdm_reset_sync`` and
``pdm_partition``. In ``func`` the pin reaches only that register, and in
scan mode the tester still controls the reset from the pin, one edge later.
The input crossbar's block count starts one edge later to keep block 0 at
``e0 + RST_BLOCK0``, and the specification's quiet edge after a core reset
moved by one.

This left the top with one remaining failure, the crossing of the east end's
reset (run 007).
