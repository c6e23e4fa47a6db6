Release run
===========

``make signoff SIGNOFF_RECORD=--record`` ran once in a clean clone with an empty ``build/``. It was started at commit ``e59327f``. During the partition's flow the clone was fast-forwarded to ``7c1c8a2``, whose only flow change is the top's M7 strap width (0.816 um broke M7.W.2 on the trial top, see the top's record). The partition reads neither changed file, and the views and the top's flow started after the fast-forward. It ran from 03:47 to 06:50 on a machine of 15 cores and ended with exit status 2, from the partition's failed run and the failed flat timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition flow (8 threads)
     - 56 min
     - GDS, no router violation, -5.3 ps setup in the flow's final report
   * - partition views, one corner a session
     - 2 min
     - slow, fast and typical Liberty, LEF, mean register arrival
   * - top flow (8 threads), beside the partition's sign-off (4 cores)
     - 59 min
     - GDS, no router violation, +52.0 ps setup in the flow's final report
   * - partition sign-off
     - 20 min
     - SIGNOFF FAIL, 24 checks passed
   * - top sign-off (8 cores)
     - 43 min
     - SIGNOFF OPEN, 28 checks passed, open: levels
   * - own checks
     - 23 min
     - flat timing fails on the partition's -5.3 ps path in all eight copies; clock insertion and skew, utilization, channels, SLVT share, the four-state reset simulation and the scan shift (8 chains, 47,896 flops, 0 bit errors) pass

The partition's run failed on four checks:

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 41 pins over; worst _57260_/B 0.3744 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.005294 ns (at least 0), u_update.post_index[0]$_DFF_P_/QN to
           u_store.buffer_data[10][45]$_DFFE_PP_/D; 3 of 11615 endpoints miss, by 0.01228 ns in all
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed2: BENCH FAIL, after: ERROR cycle 1: cfg_rvalid
           without a read two cycles before
   FAIL  rtl          4 of 6 items passed
           fail macros: 593 of 738 macro inputs differ from the RTL
           fail registers: 2531 of 5078 registers' next states differ from the RTL

This was the first routed partition of the frozen RTL. The partition of the earlier sign-off (+27.8 ps) was synthesized before the freeze commit, which removed two self-checks and the write buffer's ``held`` count that only they read. The synthesized logic was not meant to change, but synthesis now packs the hole table's ``hole_end`` array into wide words as well, and placement differs. The slew misses are all on one net, ``net8348``, with 93 loads behind the placement buffer ``place8349``. Both the slew and the setup misses appeared after detailed routing, where the flow does no more repair.

The gate-level misses were a bench fault. From one of the random starts, the register answer flop was set until the first reset edge, and the bench judged an unrequested answer at cycle 1. The check now applies only outside reset. ``signoff run signoff/rlc_window.toml --only lock,design,bench,gatesim`` on the same netlists (a clone at the corrected commit, 4 cores, 4 minutes) then passed 24 of 24.

The top passed every check but ``levels``, which waits on the partition: setup +51.2 ps at SS, hold +15.6 ps at FF, clock slew 44.9 ps at TT, static IR drop 1.05% (VDD) and 0.82% (VSS), no DRC marker beyond the stock classes on 331 windows, the RTL comparison and the partitions' inputs equal to the RTL, and every bench run on both netlists.
