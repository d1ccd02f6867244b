003: partition outputs without port buffers
===========================================

On the first synthesized netlists (32,206 partition cells, 9,963 top cells),
the placed top missed by 140 ps on every wire between two partitions, though
the facing pins stood 5.7 um apart:

.. code-block:: text

   register                  start_register            slack   buffer  wire   distance  length  detour
   u_part_4/bus_west_in_data u_part_3/bus_east_out_data -140.0  122.8   249.2  5.70      126.95  22.271

The partition drove its output pins straight from flops placed well inside
it, so the timing model showed a slow, weak output (632 ps to the pin). The
top's repair then put a buffer on the channel wire, and since the channels
have no rows, the buffer landed in the north margin, 60 um away.

The partition now puts a ``BUFx4`` on every port after the first placement,
the cell that its constraints assume as the driver of its inputs. The top
does the same, and it keeps the wires between facing partition pins as they
are (``set_dont_touch``), because a repeater on them cannot stand in the
channel.

.. list-table::
   :header-rows: 1

   * - flow
     - partition WNS
     - partition hold
     - top WNS
     - top TNS
   * - outputs from flops
     - 42.4 ps
     - -6.9 ps
     - -140.0 ps
     - -8,383 ps
   * - port buffers, channel nets kept
     - 15.5 ps
     - 29.3 ps
     - -65.3 ps
     - -4,943 ps

After the change no partition-to-partition path fails at the top. The top's
remaining misses all start at ``core_rst_n`` (``pnr`` table in
``runs/table.rst``). Hold is read with ideal clocks and shows only that no
port path is left without delay.
