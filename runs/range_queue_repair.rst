Range queue repair and shift hold of release 2.1
================================================

Release 2.1's run 4 left two faults that its benches and sign-off did not see. A partition stopped for good on a STATUS whose NACKs repeat one acknowledged SN as segments more than seven times after a late STATUS, and the hold checks between ``clk`` and ``ring_clk`` were cut in shift, where scan chain 0 crosses between the clocks in every cycle. Both change a laid-out design, so they were repaired together and the design was laid out again in run 5.

Range queue
-----------

The walker's eight-entry range queue took a range for every kept NACK, a segment repeat of one SN included. Without trust in its marks, the walker waited at that SN for the STATUS to end while the ninth range waited for room, so ``nack_ready`` stayed low. A kept NACK whose last SN lies below ``named_end`` now offers no range. The run record Last RTL changes before freeze, section Segment repeats of an acknowledged SN after a late STATUS, gives the case, the proof that such a range was always popped as stale, the extra bench's ``repeats`` run that fails before the change and passes after it, and the lockstep comparison against the older RTL. The update-pipeline model follows the same rule and passes its nine runs.

Shift hold between the clocks
-----------------------------

The top's common constraints cut hold in both directions between ``clk`` and ``ring_clk``, and the shift constraints read them. Those cuts now stand in ``func`` alone. In ``shift`` the two clocks are taken as driven together from one source, so the lockup transfers of chain 0 are timed for hold at every corner, and only the crossings that end at a D pin keep a hold cut, because ``scan_en`` = 1 selects SI at every scan flop. The bound of one core period on every path between the clocks stays in both modes. The partition's constraints give ``rst_n`` its own reason for the 500 ps outside budget: one register of the top's reset pipeline drives all eight partitions, and the top's sign-off times that net.

On run 5's build the top's sign-off passes hold in ``shift`` at every corner (+8.8 ps at FF, at ``status_tdata[110]``), and the two lockup transfers, timed by ``scripts/handoff/lockup_slacks.tcl`` with the shift constraints, keep about half a shift period:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Hold, SS
     - Hold, FF
     - Setup against 10 ns, SS
     - Setup against 10 ns, FF
   * - ``scan_lockup_0_0``, ``clk`` to ``ring_clk`` (``u_ring_node.request_wdata[11]``)
     - +5,281.2 ps
     - +5,149.3 ps
     - +4,541.9 ps
     - +4,727.3 ps
   * - ``scan_lockup_0_1``, ``ring_clk`` to ``clk`` (``u_status_parser.port_beat[52]``)
     - +4,722.4 ps
     - +4,828.3 ps
     - +5,097.6 ps
     - +5,043.8 ps

``ring_clk`` later at its pin takes from the hold of the first and the setup of the second, and earlier from the other two, so the chain tolerates ``ring_clk`` up to 5.04 ns later or 4.54 ns earlier than ``clk``. The flat timing across the hierarchy reads the same constraints and passes in ``shift`` (hold +30.8 ps at SS and +2.6 ps at FF).

Layout run 5
------------

Run 5 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone at ``6d0443f`` with an empty ``build/``, on 8 threads. It stopped after 5,246 s in the partition's route repair. The first round met its hold aim and missed setup:

::

   route_repair 5_4_route_repair_1: setup -4.2 ps, hold 8.2 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 18 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   route_repair round 1: 39353 routed nets, 397 to route again
   Error: route_repair.tcl, 106 route_repair: 55 nets still have routing violations after 4 runs of the router

The incremental router stopped first with DRT-1231 at a scan input, and then kept the same 75 violations (43 of metal spacing, 18 shorts, the rest of end-of-line and cut spacing) through two runs, the second after the named nets had lost their wires. Some lay against the rails beside clock trunk nets, at places where no cell had changed. A database written before that round's first router run showed none of them.

Two changes followed, each run again in the same build, where ``make`` redid the route repair and every stage after it. The sources of the stages before it are the same at every commit below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Outcome
   * - ``8de1b6c``
     - A second router run with violations left routes every signal net again from its guides
     - The full route on 8 threads ended with the same 75 violations after 3,480 s of the resumed run. The same full route on a copy of the database written before the first router run, on 6 threads and outside the flow, ended with none.
   * - ``ca5b9f5``
     - Each pass of a round runs only where its aim is missed
     - The setup pass alone stopped with ``RSZ-0074`` (a global route that reaches one of the five pins of ``u_update.post_index[3]``'s net)
   * - ``f32f870``
     - The design and setup passes run in every round, and the hold pass only on a hold miss
     - Round 1: 18 slew buffers and 9 resized cells, 62 nets routed again, no violation. Round 2 (setup +4.4 ps, hold -0.9 ps): 80 hold buffers, 359 nets, no violation. Round 3: setup +11.1 ps and hold +18.5 ps, aims met

The hold buffers that the first form inserted at the flow's 20 ps margin, where hold already met its 5 ps aim, were the largest change of that round. The router's failure was not read further than its report, and why 8 threads keep the violations that 6 clear was not found.

Results
-------

The resumed run ended with ``make signoff`` exit 0 after 6,850 s of its last part. Both sign-off runs passed (28 checks at ``rlc_window`` and 29 at ``lectoure_rlc``), ``signoff run --release`` passed at ``rlc_window`` (29 checks) and at ``lectoure_rlc`` (30 checks, ``record`` among them), the own checks passed 10 of 10, and ``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 4
   * - Partition cells at synthesis
     - 34,857
     - 34,478
   * - Partition cell area, power (sign-off)
     - 5,427.9 um2, 18.92 mW
     - 5,375.4 um2, 18.842 mW
   * - Partition setup at SS, hold at FF (sign-off)
     - +11.1 ps, +16.5 ps
     - +30.1 ps, +9.6 ps
   * - Partition skew (own script), clock slew at TT (sign-off)
     - 21.5 ps, 22.1 ps
     - 23.5 ps, 22.6 ps
   * - Hold buffers in the routed partition
     - 3,743
     - 3,737
   * - Partition registers' mean clock arrival at SS (sign-off)
     - 270.9 ps
     - 277.4 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +56.5 ps, +8.8 ps
     - +59.3 ps, +6.3 ps
   * - Top power, cell area (sign-off)
     - 161.510 mW, 3,754.6 um2
     - 160.909 mW, 3,732.2 um2
   * - Top clock slew at TT, mean arrival at SS (sign-off)
     - 42.8 ps, 458.6 ps
     - 34.0 ps, 456.2 ps
   * - Skew across the block, latest register (own script)
     - 67.2 ps, 507.8 ps
     - 87.8 ps, 516.2 ps
   * - Flat timing, func setup at SS and hold at FF
     - +6.6 ps, +13.9 ps
     - +25.2 ps, +9.6 ps
   * - Flat timing, shift hold at SS and FF
     - +30.8 ps, +2.6 ps
     - not read, -6.4 ps

The skew across the block and the flat shift hold, which run 4 missed, pass here without a change to the top's tree, so their pending rows are gone. Both rest on this layout: the flat shift hold keeps 2.6 ps, at an input whose outside delay follows the mean register arrival, and the top's tree was built against a partition whose registers arrive 6.5 ps earlier than in run 4. The flat ``func`` setup fell from +25.2 to +6.6 ps.

Not done in this run: the hand-off of release 2.1 and its integration tables. ``make ci`` from a clean clone at ``58d47ca`` passed in 14 min 17 s. The full route that cleared the partition's violations on 6 threads ran outside the flow on a copy of the database, and was not used.
