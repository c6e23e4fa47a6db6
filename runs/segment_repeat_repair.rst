Segment repeat repair of release 2.1
====================================

Release 2.1's run 5 took a segment NACK of the previous NACK's last SN as a repeat wherever that SN lay. After a NACK dropped because earlier NACKs of its STATUS had named its SNs, such a NACK could send an SN a second time and raise its count twice in one STATUS, or send a descriptor with the handle of the PDU that had taken an acknowledged SN's window entry. A segment NACK is now a repeat only while that SN is also the highest SN named so far, from commit ``b31fd2a``. The run record Last RTL changes before freeze, section Segment repeats below the highest named SN, gives the cause, the choice between the two possible repairs, the extra bench's ``overlap`` and ``reuse`` runs that fail before the change and pass after it, and the lockstep comparison against the older RTL. The change is in the RTL of a laid-out design, so both levels were laid out again in run 6.

Layout run 6
------------

Run 6 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone at ``b31fd2a`` with an empty ``build/``, on 8 threads. It ran without a stop and exited 0 after 7,870 s. Synthesis gave 34,612 cells in the flow's report and 34,603 in the sign-off's count (34,857 in run 5). The partition's route repair met its aims before its first round, after the flavour balance:

::

   gate_vt_balance 5_4_route_repair_1: before, ungated mean 256.7 ps, registers 243.4 to 299.0 ps, skew 55.6 ps
   gate_vt_balance 5_4_route_repair_1: round 1, 418 swaps in all, registers 243.4 to 268.3 ps, skew 25.0 ps
   route_repair 5_4_route_repair_1: setup 18.4 ps, hold 13.8 ps, 0 slew and 0 capacitance misses
   route_repair: aims met before round 1

The top's slew stage swapped one driver (``BUFx3_ASAP7_75t_L`` to its SLVT flavour) and left no miss.

The sign-off of both levels passed inside the run: 28 checks at ``rlc_window`` and 29 at ``lectoure_rlc``, ``levels`` and ``goals`` among them. The own checks passed 10 of 10. The sources at ``b5122e1`` differ from ``b31fd2a`` in the sign-off configuration of the partition, which runs the extra bench's two new runs, and in documents, the model and the extra bench. On the same build at ``b5122e1``, ``signoff run signoff/rlc_window.toml --record`` gave SIGNOFF PASS with 28 checks and wrote the same partition rows to ``runs/signoff.csv``, and ``signoff run --release`` gave SIGNOFF PASS at ``rlc_window`` (29 checks) and at ``lectoure_rlc`` (30 checks, ``record`` among them). The partition's coverage is 99.8% of lines and 98.4% of branches, and its mutant draw catches 27 of 30 with the same three survivors as before. At ``9b77f6d``, whose repository copy of the locked reference model follows the narrowed rule, ``signoff run --release`` on the same build gave SIGNOFF PASS at ``rlc_window`` (29 checks) and at ``lectoure_rlc`` (30 checks) again, with every item's text and note as at ``b5122e1`` but for the paths of the output folders (run record Last RTL changes before freeze, section Segment repeats below the highest named SN).

Results
-------

Run 5 stays the reference for latency, throughput and the layout targets. The benches give the same rates and latency (4,096 retransmissions and releases in 4,096 cycles at both levels, 5 cycles from NACK to ``retx_valid`` at the partition and 17 through the top, 125 one-bank NACKs in 244 cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 5
     - Goal
   * - Partition cells at synthesis (sign-off)
     - 34,603
     - 34,857
     - 35,000
   * - Partition cell area, power (sign-off)
     - 5,362.1 um2, 18.891 mW
     - 5,427.9 um2, 18.92 mW
     - 5,465 um2, 18.9688 mW
   * - Partition setup at SS, hold at FF (sign-off)
     - +18.4 ps, +13.5 ps
     - +11.1 ps, +16.5 ps
     - 0 ps
   * - Partition skew (own script), clock slew at TT (sign-off)
     - 23.8 ps, 20.6 ps
     - 21.5 ps, 22.1 ps
     - 40 ps, 30 ps
   * - Hold buffers in the routed partition
     - 3,709
     - 3,743
     - 4,177
   * - Partition registers' mean clock arrival at SS (sign-off), latest (own script)
     - 239.0 ps, 262.2 ps
     - 270.9 ps, 290.7 ps
     - latest 350 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +29.0 ps, +13.4 ps
     - +56.5 ps, +8.8 ps
     - 0 ps
   * - Top power, cell area (sign-off)
     - 161.302 mW, 3,751.8 um2
     - 161.510 mW, 3,754.6 um2
     - 161.9004 mW
   * - Top clock slew at TT, mean arrival at SS (sign-off)
     - 45.0 ps, 418.5 ps
     - 42.8 ps, 458.6 ps
     - 60 ps
   * - Skew across the block, latest register (own script)
     - 72.6 ps, 480.2 ps
     - 67.2 ps, 507.8 ps
     - 75 ps
   * - Flat timing, func setup at SS and hold at FF
     - +4.7 ps, +9.1 ps
     - +6.6 ps, +13.9 ps
     - 0 ps
   * - Flat timing, shift hold at SS and FF
     - +29.3 ps, +10.3 ps
     - +30.8 ps, +2.6 ps
     - 0 ps

The partition's registers arrive 31.9 ps earlier than in run 5, and the top's own registers, on a tree built again against them, 40.1 ps earlier. The skew across the block grew from 67.2 to 72.6 ps and keeps 2.4 ps of its 75 ps target, and the top's setup fell from +56.5 to +29.0 ps, at ``status_tdata[38]``. The flat shift hold at FF rose from +2.6 to +10.3 ps.

On run 6's build ``scripts/handoff/lockup_slacks.tcl`` (one corner a session, 3 threads) gives the lockup transfers of chain 0 in shift:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Hold, SS
     - Hold, FF
     - Setup against 10 ns, SS
     - Setup against 10 ns, FF
   * - ``scan_lockup_0_0``, ``clk`` to ``ring_clk`` (``u_ring_node.request_wdata[8]``)
     - +5,267.3 ps
     - +5,147.4 ps
     - +4,558.6 ps
     - +4,730.4 ps
   * - ``scan_lockup_0_1``, ``ring_clk`` to ``clk`` (``u_pdu_dispatch.g_column[2].u_stage.u_buffer.out_data[34]``)
     - +4,782.6 ps
     - +4,871.2 ps
     - +5,044.7 ps
     - +5,006.1 ps

The chain tolerates ``ring_clk`` up to 5.01 ns later or 4.56 ns earlier than ``clk`` at the pins (5.04 and 4.54 ns in run 5), and the integration notes give these figures.

``make ci`` from a clean clone at ``8c9aa3f`` passed in 12 min 11 s.

Not done in this run: the hand-off of release 2.1 and its integration tables.
