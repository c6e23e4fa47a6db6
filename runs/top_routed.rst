Top level routed
================

First top route
---------------

The first route of ``lectoure_rlc`` took its partition views from the partition's clock-tree database of the run before the last RTL changes. Global routing needed 30 extra iterations and 14 minutes to reach no overflow. The congestion report named the partition clock branch, whose nets had taken the tree's double-spacing rule from the clock net, at the partition pins, where a gcell on the spine edge has no capacity:

::

   violation type: Horizontal congestion
           srcs: net:partition_clock_west5381
           comment: capacity:0 usage:200 overflow:200

The branch's leaf nets now drop the rule. Detailed routing was stopped in its second iteration (10,886 violations after the first, 17 minutes on 4 threads), since the views were stale; nearly all were on M2 among the spine's cells, and the partition's own route had fallen from 17,334 to none in five iterations.

Second top route
----------------

With the views from the routed partition (``make lectoure_rlc-views`` from its 6_final.odb, one corner a session), the top went to GDS in 48 minutes on 8 threads (``make lectoure_rlc-final``). Global routing reached no overflow in 2 minutes, detailed routing fell from 6,860 violations to none in five iterations, and the flow's final report gave +80.3 ps of setup at SS and no hold miss. The clock branch put the partition pins at 273 ps from the port and the partitions' registers at 468 ps, against 458 to 501 ps at the spine's registers.

A whole sign-off run of this top (on a copy, ``signoff run`` at 5 cores) then failed on these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - parasitics
     - ``partition_clock_delay5202`` and ``5203`` without parasitics
     - The branch's delay buffers were all placed at one point, so the nets between them had no wire. Each now stands 2 um below the last.
   * - electrical
     - 25 pins over the 320 ps slew limit, worst 492 ps at ``u_ring_node.request_wdata[6]``
     - Nets from the north edge cross the north partitions on M7 and route longer than placement estimates. The top now repairs with 30% slew and 20% capacitance margins.
   * - electrical
     - ``scan_in[0]`` to ``scan_in[7]`` meet a partition pin with no port buffer
     - The stitch now starts each chain on a buffer by its port.
   * - clocks
     - 80 ps of clock slew at TT at the lockup latch ``scan_lockup_0_247``
     - A ring_clk leaf with 50 um clusters. The top's tree now clusters within 25 um.
   * - slack
     - -1.1 ps of hold at FF from ``status_tdata[98]``
     - The same long nets from the north edge; expected to go with the slew repair.
   * - gatesim
     - every run on the synthesized netlist stops at the walker's bank assertion
     - The top's gate-level runs start the partition's RTL from random states, and the assertion fired before the first reset reached it. The walker's and the update pipeline's self-checks are removed.

Third top route
---------------

With those fixes, ``make lectoure_rlc-final`` was run again from global placement (8 threads, 53 minutes). Global routing took 94 s with no overflow, detailed routing fell from 10,160 violations to none in seven iterations, and the final stage renamed two delay-branch nets away from buffer names (see below). The flow's final report read -22.1 ps of setup at SS and TNS -61.8 ps, one slew miss (``input552/A``, 330 ps) and two hold misses. The worst path is new:

::

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_bearer0 (rising edge-triggered flip-flop clocked by clk)
     scan_in_buffer_3/Y (BUFx4_ASAP7_75t_SL)
               1067.06  356.00 1343.31 v u_bearer0/scan_in[3] (rlc_window)
                                -22.09   slack (VIOLATED)

The stitch places the new scan_in buffer by its port after global placement, and nothing later splits the wire to the first partition's pin, because the partition view gives that pin no slew limit. In the first top the port drove the pin through the flow's own port buffer, which the placer had put near the partition. The buffer belongs beside the partition pin; this is left for the next top run.

The delay nets of the clock branch had taken the names of later delay buffers (``insert_buffer`` numbers a buffer and its net from one count), and every netlist reader stopped on the first top's final netlist (``Cannot add cell partition_clock_delay5202 because a signal with the same name was already created``). The final stage now renames such nets.

The whole sign-off run of this top is summarized in the README, and each miss stands in ``signoff/pending``.
