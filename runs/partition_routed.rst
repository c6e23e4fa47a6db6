First routed partition
======================

``make rlc_window-final`` on the RTL with the walker fixes (8 threads, about 63 minutes in all) took ``rlc_window`` from synthesis to GDS with the macro clock gates balanced on the register tree. Detailed routing took 2,169 s and ended with no violation, and the antenna check found none:

::

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report reads worst setup slack -8.25 ps and TNS -13.58 ps at SS, from ``u_walker.read_a_index[2]`` through the bank address compare to ``u_store.g_bank[1].u_bank.u_macro``, a 1,366 ps arrival against 1,358 ps required. This is the same path that led after the tree (+0.2 ps at global route), about 21 gate levels. The cause lies in the RTL: the walker's read index is compared with the bank choice in the same cycle that drives the macro's address. The fix is to register the walker's bank choice one cycle earlier, and it waits for the next RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global route
     - Routed
   * - Worst setup slack at SS
     - +0.2 ps
     - -8.3 ps
   * - TNS at SS
     - 0
     - -13.6 ps
   * - Worst hold slack (merged corners)
     - +20.1 ps
     - +17.5 ps
   * - Router violations
     -
     - 0
   * - Utilization
     - 54.7%
     - 54.7%
   * - SLVT share
     - 12.0%
     - 12.0%

The figures are the flow's, with its own extraction and the SRAMs' typical views, so they are estimates until the sign-off run has read the layout.

The first whole sign-off run on this database (``signoff run signoff/rlc_window.toml``, 4 cores, about 18 minutes) ended SIGNOFF FAIL with 20 checks passed. It agrees with the flow on setup (-8.2 ps at SS on 4 of 11,519 endpoints) and gives +16.9 ps of hold over all corners and modes, 203 ps of clock latency and 22 ps of skew at the registers, 25.8 mW on the sustained workload and 0.23% of static IR drop with the supplies fed over the partition's M6 pins. DRC (on 36 of the 169 windows), LVS, routing, grid, placement, macros, equivalence, crossings and the constraint checks passed. Besides setup it missed 75 slew limits (worst 341 ps against 320 ps, no repair after detailed routing), the output buffers of the eight scan outputs, the one-bank rate run in the bench and on both netlists, and 57 hole-table registers in the RTL comparison. Each stands in ``signoff/pending``. The structure check's constant outputs and unread inputs are the reserved and bearer bits of the partition's words, now listed with their reason.
