Constraints
-----------

Each level has one SDC file for each mode in ``constraints/``. Every file is
complete on its own and names only objects of its own level, and it is read
from the project's root. Times are in ps and capacitances in fF, as in the
ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``constraints/pdm_partition_func.sdc``
     - ``pdm_partition``
     - ``func``
   * - ``constraints/pdm_partition_shift.sdc``
     - ``pdm_partition``
     - ``shift``
   * - ``constraints/pdm_top_func.sdc``
     - ``pdm_top``
     - ``func``
   * - ``constraints/pdm_top_shift.sdc``
     - ``pdm_top``
     - ``shift``

The clocks and their uncertainties are those of `Clocks and modes`_. Each
file creates its clocks on their own pins. In ``shift`` both clocks of the top
come from the tester in phase, so paths between ``reg_clk`` and ``core_clk``
are timed like any other path. Scan chains can then pass from one domain to
the other, and the flow repairs hold on them.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0 by case analysis
     - free, timed at the tester budget
   * - ``scan_mode``
     - 0 by case analysis
     - 1 by case analysis

``scan_en`` is 1 during shift, but it is not fixed by case analysis there.
Sign-off requires the inserted shift enable to take more than one value over
the modes, and the flow repairs hold on shift paths only where ``scan_en`` is
timed. In ``shift`` it is an input of ``core_clk`` with the 2.5 ns budget, and
its path to every scan flop is timed.

With ``scan_mode`` at 1, each reset pin drives its flip-flops directly. The
tester changes the resets between clock edges, so in ``shift`` the resets are
ordinary inputs at the tester budget. In ``func`` they are asynchronous (see
`Asynchronous inputs and crossings`_).

Derates
~~~~~~~

Every cell and net has a derate of 5% early and late (0.95 and 1.05). The
SRAM ``fakeram7_128x64`` has a typical view only, so its cell delays take 10%
(0.90 and 1.10). Slack that rests on the SRAM's arcs is an estimate.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - driving cell on every input
     - load on every output
   * - ``pdm_top``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF, 10 fF on ``csr_ack`` and ``csr_rdata``
   * - ``pdm_partition``
     - ``BUFx4_ASAP7_75t_R``, the channel buffer
     - 4 fF, the channel wire and one buffer

The partition's timing views must be written from a session in which the Tcl
variable ``timing_view`` is 1. The SDC then leaves out the driver of
``core_clk``, which ``write_timing_model`` would otherwise add to every arc of
the view.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers of its
level. Each file sources ``/opt/signoff/sdc.tcl`` after its clocks, case
analysis, drivers and loads, and gives each delay the clock and reference pin
of ``at_mean_arrival``. Before the clock tree is built this is the clock
alone. After it, the flow must read the SDC again, with
``clock_tree_built`` set to 1, before it repairs timing. Every ``-min`` delay
is 0, except on the partition's ports from release 1.2 (see `Hold
budgets`_).

.. list-table:: Top-level budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``chn_data``, ``chn_valid``
     - ``core_clk``
     - input 290 ps
     - input 2.5 ns
   * - ``dmp_data``, ``dmp_valid``
     - ``core_clk``
     - output 320 ps
     - output 2.5 ns
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - input 2.5 ns
     - input 2.5 ns
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - output 2.5 ns
     - output 2.5 ns
   * - ``scan_en``
     - ``core_clk``
     - 0 by case analysis
     - input 2.5 ns
   * - ``scan_in``, ``core_rst_n``
     - ``core_clk``
     - asynchronous, bounded
     - input 2.5 ns
   * - ``scan_out``
     - ``core_clk``
     - asynchronous, bounded
     - output 2.5 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - asynchronous, bounded
     - input 2.5 ns

.. list-table:: Partition budgets
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``bus_west_in_*``, ``mtx_west_in``, ``mtx_east_in``,
       ``cfg_west_in_*``, ``rsp_east_in_*``, ``core_rst_n``, ``scan_in``
     - input 385 ps
     - input 2.5 ns
   * - ``bus_east_out_*``, ``mtx_west_out``, ``mtx_east_out``,
       ``cfg_east_out_*``, ``rsp_west_out_*``, ``scan_out``
     - output 385 ps
     - output 2.5 ns
   * - ``scan_en``
     - 0 by case analysis
     - input 2.5 ns
   * - ``part_index``
     - static, bounded to 714 ps
     - static, bounded to 714 ps

The partition's budgets are written for sign-off in
``signoff/partition_ports.toml.part``.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition input goes to a flip-flop and every output comes from one,
so each port path holds one flip-flop and the pin's buffer. A value that
leaves partition ``k`` on an output crosses one channel and enters partition
``k+1`` (or ``k-1``) on an input. Both partitions' checks count from their own
mean clock arrival. With an output budget ``O`` and an input budget ``I``,
the output path may take up to 714 - 21 - ``O`` ps and the input path up to
714 - 21 - ``I`` ps. The whole path must fit into 714 - 21 = 693 ps, so the
channel may take up to ``O`` + ``I`` - 693 ps.

The channel holds at most 10 um of top-level wire and one buffer.

.. list-table:: Channel delay at SS
   :header-rows: 1

   * - part
     - delay
     - basis
   * - buffer
     - 55 ps
     - ``BUFx4_ASAP7_75t_R``, 40 ps input slew, 2.9 fF load, worst edge
       52.3 ps, with the 5% late derate
   * - wire
     - 2 ps
     - 10 um at 32 ohm/um and 0.17 fF/um, on both sides of the buffer
   * - clock trunk
     - 20 ps
     - largest difference of the mean arrivals of two neighbours
   * - sum
     - 77 ps
     -

Equal budgets give ``O`` = ``I`` = (693 + 77) / 2 = 385 ps, and each port path
inside a partition keeps 308 ps, more than twice what one flip-flop and a
buffer need. Two partitions and a channel then add up exactly.

.. list-table:: One channel at 714 ps
   :header-rows: 1

   * - part
     - ps
   * - output path in partition ``k``, at most
     - 308
   * - channel, at most
     - 77
   * - input path in partition ``k+1``, setup included, at most
     - 308
   * - setup uncertainty
     - 21
   * - sum
     - 714

Hold works the same way. Releases 1.0 and 1.1 set every ``-min`` to 0, so
the input path alone covers the capturing flip-flop's hold time, and the
channel's own delay at FF covers the difference of the neighbours' mean
arrivals.

Hold budgets
~~~~~~~~~~~~

From release 1.2 the hold budget of each channel is split between its two
ends. Every partition input has ``-min`` 15 ps and every partition output
``-min`` -30 ps, in both modes. An input path therefore only has to cover the
capturing flip-flop's hold time for data that changes 15 ps after its
partition's mean clock arrival, and an output must hold its old value for
30 ps after its own partition's mean arrival. The split applies to every
port that the budget tables above list with an input or output budget. The
SDC files read the two values from the environment variables
``CHANNEL_INPUT_HOLD_PS`` and ``CHANNEL_OUTPUT_HOLD_PS``, which the release's
flow settings, sign-off modes and make targets set. Without them both are 0,
as in releases 1.0 and 1.1.

A channel between two partitions is a plain wire of the top, with no buffer
and no rows beside it, so the top cannot repair it. Across a channel the
flat hold slack is the sum of the two partitions' own slacks, plus the
launching side's 8 ps hold uncertainty, plus the output budget less the
input budget, less the skew between the launching partition's early clock
arrival and the capturing partition's late one. Only one of the two 8 ps
uncertainties is spare, because the capturing side's stands for a real
effect.

.. list-table:: Channel hold at FF with both partitions exactly at their budgets
   :header-rows: 1

   * - part
     - ps
     - basis
   * - output budget less input budget
     - +15.0
     - 30 ps against 15 ps
   * - launching side's hold uncertainty
     - +8.0
     - checked in the launching partition, not needed across the wire
   * - skew of the neighbours' clock arrivals, at most
     - -11.3
     - release 1.1, ``u_part_4`` ``scan_out[14]`` into ``u_part_5``
       ``scan_in[14]``, early launch against late capture, derates included
   * - slack, at least
     - +11.7
     -

With 15 ps at both ends the same sum would be -3.3 ps, which is why the
output side takes the larger share. Release 1.1's outputs already hold for
48.4 ps or more, so the output budget costs no buffers. Ports that the top's
own registers drive or read (``core_rst_n``, ``scan_en``, the end regions'
paths into partition 0 and out of partition 5) are not channels: the top
repairs them in its end regions and north margin against the partition's
timing views, whose hold arcs now ask for up to 15 ps more. Flat timing of
both levels at FF in both modes must show every channel with positive hold
slack, because the skew above is measured on one layout and the top's tree
can change it.

Without the split, the run record "Partition utilization after the tree and
repairs" found that about 800 of the partition's hold buffers padded input
paths for data that could not change before the neighbour's clock had
passed.

Static inputs
~~~~~~~~~~~~~

``part_index`` is tied at the top and differs from copy to copy, so it cannot
take case analysis. Both partition files bound it from the pin with
``set_max_delay -ignore_clock_latency`` to one ``core_clk`` period and remove
its hold check. Sign-off then holds it to no port budget. ``scan_mode`` takes
case analysis in both modes at both levels.

Asynchronous inputs and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every asynchronous path keeps a bound by ``set_max_delay
-ignore_clock_latency`` and loses only its hold check by ``set_false_path
-hold``. No file holds a clock group or a full false path. All of these are in
the top's ``func`` file.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - reason
   * - from ``core_rst_n``
     - 714 ps
     - asynchronous pin into its synchronizer
   * - from ``reg_rst_n``
     - 714 ps
     - asynchronous pin into its synchronizer
   * - from ``reg_clk`` to ``core_clk``
     - 714 ps
     - request, reset state and held address and data, which must settle
       before the synchronized request is seen
   * - from ``core_clk`` to ``reg_clk``
     - 714 ps
     - acknowledge, reset state and read data, read two ``reg_clk`` edges
       after the synchronizer
   * - from ``scan_in``
     - 714 ps
     - held by the tester in ``func``
   * - to ``scan_out``
     - 714 ps
     - read by nothing in ``func``

The scan ports need a bound in ``func`` because the ASAP7 scan flops have an
SI setup arc that does not depend on SE, so case analysis on ``scan_en``
does not cut the path from ``scan_in``. The limits give the top's scan ports
no ``func`` budget, so they are bounded as asynchronous pins. Between
partitions the same paths are real ``core_clk`` paths through a channel, and
the partition's scan ports keep the 385 ps budgets.
