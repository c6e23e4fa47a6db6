Uninterrupted closure run for release 1.1
=========================================

The closure run for release 1.1 (``runs/release_1_1.rst``) was fast-forwarded while it went on, and its ``make signoff`` was stopped after two fixes, so its sign-off runs and own checks were made again on the same build. This run repeats it without a break: one ``make signoff SIGNOFF_RECORD=--record`` in a clean clone at ``a4b9907`` with an empty ``build/``, started at 04:30 on 8 threads for each flow, with no fast-forward and no stop. The commit carries every fix of release 1.1. Its sign-off inputs differ from ``025b9d2`` only in the SRAM models' scan-shift switch, and the rest is documents, records and the own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Partition flow (8 threads)
     - 05:36
     - GDS, setup +19.8 ps and hold +14.1 ps on the extracted routed partition (route repair: aims met before round 1)
   * - Partition sign-off (4 cores, beside the top's flow)
     - 05:58
     - SIGNOFF PASS, 28 checks passed
   * - Top flow (8 threads), on the partition views written one corner a session
     - 06:37
     - GDS, setup +14.1 ps in the flow's final report
   * - Top sign-off (8 cores)
     - 07:20
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``scripts/ownchecks.sh``
     - 07:36
     - all 9 checks pass
   * - ``make signoff`` as a whole
     - 07:36
     - exit status 0, about 3 hours 6 minutes after the start

Beside it, on the same build and each with its own ``--out``, ``signoff run --release`` gave SIGNOFF PASS at the partition with 29 checks (``-j 3``, ended 06:09) and at the top with 30 checks (``-j 6``, ended 07:35).

Every figure equals that of the earlier closure run. ``runs/signoff.csv``, written by both runs, came out byte for byte as committed. Both levels' synthesis netlists differ from the earlier run's build only in the clone's path in their source attributes. The partition's placed, clock-tree and final databases and the top's final database have the same checksums as there, so the flows repeat exactly at 8 threads.

::

   rlc_window    setup/func/SS        0.019751 ns, u_walker.top_pos[5]$_DFFE_PP_/QN to u_store.buffer_data[2][55]$_DFFE_PP_/D
   rlc_window    hold/func/FF         0.010217 ns, pdu_data[43] to u_update.p_data[43]$_DFFE_PP_/D
   rlc_window    mutants all          86.667 % (at least 85), 26 of 30 caught
   lectoure_rlc  setup/func/SS        0.078299 ns, status_tkeep[12] to u_status_parser.port_beat[140]$_DFFE_PP_/D
   lectoure_rlc  hold/func/FF         0.010139 ns, status_tdata[115] to u_status_parser.skid_beat[115]$_DFFE_PP_/D
   lectoure_rlc  slew/func/SS         0 pins over; worst _26650_/B 0.2846 ns (at most 0.32)
   lectoure_rlc  slew/func/TT (clock)  52.701 ps (at most 60), u_status_parser.slot_data[30]$_DFFE_PN_/CLK; 0 of 4122 pins over

The own checks gave the figures of the earlier run line for line: flat ``func`` setup +19.6 ps at SS and hold +10.1 ps at FF, ``shift`` setup +601.9 ps, the scan inputs' multicycle reason met for all 8, latest insertion 473.3 ps and 74.8 ps of skew over the block, 223.7 ps and 24.6 ps in a partition, utilization 54.2%, channels 11.968 um, SLVT 12.2% and 5.9%, no unknown output after reset, and 8 chains of 47,208 flops shifted with no bit error.

Causes of the two narrowed margins
----------------------------------

Both were read from this build's reports and database.

The partition's worst hold path is an input. Its budget launches ``pdu_data[43]`` at the arrival of the reference register ``u_store.buffer_bank[2][2]``, 110.9 ps at FF, and the capturing register ``u_update.p_data[43]`` is clocked 15.1 ps later, at 126.0 ps. The data path is only the port buffer and one AO21 (39.8 ps), so 10 ps of uncertainty and 4.5 ps of hold time leave +10.2 ps. The flow read +14.1 ps on its own extraction after routing, above the route repair's aim of 10 ps, so no hold buffer was added. The margin therefore rests on the route repair's aim, and on where the tree placed the two registers' leaves.

The top's clock slew at TT is set by one leaf net. ``clkbuf_leaf_129_clk`` stands at x = 219.2 um, 9 um west of its 21 sinks, which spread from x = 228.0 to 256.3 um along the spine. The farthest sink, ``u_status_parser.slot_data[30]``, lies 37 um from the buffer and sees 52.7 ps. The flow asks the tree builder for clusters of 25 um (``CTS_CLUSTER_DIAMETER``), and this one spans 28 um of sinks with its buffer beyond one end.

Reserved-bit check after the run
--------------------------------

After this run the bank model took back its check of the reserved bits 63:56, with each bank's first 16 writes left unchecked, because from a random start a bank takes at most four writes of its start state before the reset reaches the partition (``runs/rtl_changes.rst``). On this build, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Run, at ``a09aa5f``
     - Result
   * - ``signoff run signoff/rlc_window.toml --only lock,design,bench,gatesim,coverage,mutants -j 3``
     - 6 checks passed; gate-level 24 of 24; mutants 27 of 30 (90.0%) and 20 of 20 in control
   * - ``signoff run signoff/lectoure_rlc.toml --only lock,design,bench,gatesim,coverage,mutants -j 4``
     - 6 checks passed; gate-level 24 of 24; mutants 27 of 30 (90.0%) and 17 of 20 in control, as before

The partition now keeps three survivors, none of which changes a port in a way that the interface specification fixes. The queue's read enable held at 1 at the macro's ``ren_in`` pin leaves the read clock on the real enable, so the macro reads in the same cycles. The idle value of ``older_front`` (2031 instead of 2047) is only compared with positions below ``end_pos`` or ``top_pos``, which stay below about 1,024. ``occupancy != 11'd0`` held at 1 in ``poll_claim`` shows at the ports only on a timer expiry with an empty window and a notification one or two cycles after the tick, where the interface allows either outcome.

The layouts and the sign-off runs of the whole run above are at ``a4b9907``, before this change. With the new model, ``scripts/scan_shift.sh`` on this build's netlists of both levels passed (8 chains, 2,192 bits checked, no error). The other own checks do not read the model and were not run again.

CI, ``make ci`` in a clean clone at ``a09aa5f`` with an empty ``build/`` and an empty home folder, passed in 801 s, on an otherwise idle machine.
