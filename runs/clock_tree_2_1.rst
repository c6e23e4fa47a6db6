Clock tree of release 2.1
=========================

Release 2.0 put clock gates on the partition's register arrays and took their hold multiplexers out, and its clock tree was built as before. Its release run gave 4,635 hold buffers in the routed partition (1,252 in release 1.2), 59.2 ps of skew inside a partition (26.8 ps), a partition clock slew of 47.0 ps at TT (17.7 ps) and 83.2 ps of skew across the block (74.8 ps). Release 2.1 builds the partition's tree for the gated design. This record gives the measurement of release 2.0's routed partition, the goals derived from it, the trials of the tree on release 2.0's placement, the plan and its review, and the layout runs.

Measurement
-----------

The routed partition of the release run of release 2.0 (a clean clone at ``44da3fa``, ``make signoff``) was measured as that run left it. The scripts in ``scripts/clock_tree/`` read the flow's ``6_final.odb``, the sign-off's extracted parasitics of the corner and the mode's constraints (``rlc_window.func.sdc`` or ``rlc_window.shift.sdc``, unchanged since ``44da3fa``), one corner a session. Hold is measured at FF in both modes, the arrivals at SS and FF with the derates removed as the clock insertion script does, and the slew at TT. The sequential Liberty is read from the sign-off's own copies. In the kit's copies the clock gates' CLK to GCLK arc carries a condition, and OpenSTA then stops the clock at every gate once ``scan_en`` is held high, which left 3,752 register clock pins without a clock in ``shift``. Each session fails if a register has no clock arrival, on a missing file, or on a driver that has loads and no parasitics.

.. list-table:: Commands, with ``BUILD`` set to the release run's build folder and ``OUT`` to an output folder
   :header-rows: 1
   :widths: 85 15

   * - Command
     - Time
   * - ``CORNER=FF MODE=func openroad -threads 3 -no_init -no_splash -exit scripts/clock_tree/hold_paths.tcl``
     - 42 s
   * - ``CORNER=FF MODE=shift openroad -threads 3 -no_init -no_splash -exit scripts/clock_tree/hold_paths.tcl``
     - 38 s
   * - ``CORNER=SS openroad -threads 3 -no_init -no_splash -exit scripts/clock_tree/clock_sinks.tcl``
     - 30 s
   * - ``CORNER=FF openroad -threads 3 -no_init -no_splash -exit scripts/clock_tree/clock_sinks.tcl``
     - 29 s
   * - ``CORNER=TT openroad -threads 3 -no_init -no_splash -exit scripts/clock_tree/clock_sinks.tcl``
     - 31 s
   * - ``python3 scripts/clock_tree/summary.py $OUT --build $BUILD --cell-area 5491.8``
     - 8 s

The sessions give back the sign-off's worst hold (+12.18 ps at FF in both modes) and worst register clock slew (47.0 ps at TT on ``u_queue.g_out[3].above[25]``), and the clock insertion script's 59.2 ps of register skew at SS.

Hold paths without the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths without the hold buffers are timed on the same database with a zero delay assigned to each buffer's cell arc and to the wires that it drives (``set_assigned_delay``). This keeps the sign-off's parasitics on every other net, keeps the wire from the original driver, and lets the tool find each endpoint's worst path again, including paths that never passed a buffer. A copy with the buffers removed would join each buffer's nets, which then have no extracted parasitics. The driver's load and the slew at the endpoint stay those of the buffered netlist, an error well under 1 ps at FF. Without the buffers 4,851 endpoints have less than the flow's 20 ps, against the 4,803 that the flow's repair found after the tree (placement parasitics) and the 43 more at global routing:

::

   [INFO RSZ-0046] Found 4803 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4635 hold buffers.

With the buffers zeroed the worst hold slack at FF is -53.36 ps, on ``scan_in[7]`` to ``u_queue.stored[5]``.

Buffers by endpoint pin and mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer is traced forward to the timing endpoints it reaches. The routed partition has 4,679 hold buffers (4,635 ``HB4xp67`` from the repair after the tree and 44 ``BUFx2`` from the repair after global routing). 4,351 drive a single pin, and 125 are driven by another hold buffer. They reach 5,937 endpoints (4,286 SI, 1,380 D, 248 macro pins, 22 gate enables and one SE pin).

.. list-table:: Hold buffers by the endpoints they reach (FF, slack without the buffers)
   :header-rows: 1

   * - Endpoints reached
     - Buffers
     - Under 20 ps in both modes
     - Under 0 ps
     - Not needed
   * - SI only
     - 4,052
     - 4,045
     - 550
     - 7
   * - D and SI
     - 292
     - 292
     - 191
     - 0
   * - D only
     - 232
     - 227
     - 183
     - 5
   * - Macro pins, alone or with D and SI
     - 96
     - 96
     - 32
     - 0
   * - Gate enables with D and SI
     - 6
     - 6
     - 6
     - 0
   * - SE only
     - 1
     - 0
     - 0
     - 1, timed in neither mode
   * - Total
     - 4,679
     - 4,666
     - 962
     - 13

The ``func`` and ``shift`` sessions give identical hold slacks at every one of the 11,237 endpoints, with and without the buffers. The Liberty gives D and SI unconditional hold checks beside the conditional ones, and ``scan_en`` reaches only the SE pins and the gates' test enables. Both modes therefore time the SI hops and the D paths alike, although an SI hop carries data only in shift and a D path only in ``func``. The one SE buffer sits behind ``scan_en``, which the flow leaves free and both modes hold constant.

Classes of the endpoints
~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint needs a buffer here when its slack without buffers is under 20 ps. The nominal skew is the capture arrival less the launch arrival at FF without derates. The timed skew adds the derates less the removed pessimism, as the hold check sees it. The data path runs from the launch clock pin to the endpoint without the buffers.

.. list-table:: Endpoints needing buffers by launch and capture register, FF
   :header-rows: 1

   * - Launch
     - Capture
     - Pin
     - Endpoints
     - Need
     - Buffers
     - Nominal skew
     - Timed skew
     - Data path
   * - gated
     - gated
     - SI
     - 3,461
     - 3,160
     - 3,095
     - 0.0 ps
     - 8.8 ps
     - 32.4 ps
   * - ungated
     - ungated
     - SI
     - 1,185
     - 695
     - 647
     - 0.0 ps
     - 3.1 ps
     - 31.6 ps
   * - gated
     - ungated
     - SI
     - 278
     - 278
     - 400
     - 19.2 ps
     - 40.5 ps
     - 32.0 ps
   * - ungated
     - gated
     - SI
     - 278
     - 169
     - 161
     - -15.8 ps
     - 5.5 ps
     - 33.4 ps
   * - gated
     - ungated
     - D
     - 458
     - 117
     - 65
     - 21.8 ps
     - 42.6 ps
     - 61.0 ps
   * - gated
     - gated
     - D
     - 1,030
     - 87
     - 24
     - 14.0 ps
     - 27.5 ps
     - 46.7 ps
   * - input port
     - gated or ungated
     - D
     - 224
     - 207
     - 187
     - -9.0 and 14.2 ps
     - 11.8 and 36.2 ps
     - 22.9 and 34.6 ps
   * - ungated
     - macro
     - pin
     - 252
     - 65
     - 62
     - -13.1 ps
     - -0.6 ps
     - 63.0 ps

Ungated registers feeding gated ones (2,591 D endpoints) need 3 buffers, because the gated registers are clocked earlier. By unit the endpoints that need buffers are ``u_holes`` 1,057, ``u_update`` 905, ``u_store`` 814, ``u_walker`` 726, ``u_queue`` 485, ``u_release`` 347, ``u_nack_skid`` 217, ``u_cfg`` 198, ``u_poll`` 64 and the partition's own registers 38. Every unit's need is mostly SI pins, apart from ``u_nack_skid`` (125 D) and ``u_update`` (235 D).

The scan chains are stitched at placement in position order, across the clock gates. Of the 5,202 hops in the 8 chains, 2,270 join registers under different gates and 556 join a gated to an ungated register.

.. list-table:: Scan hops by the clock branch of their two flops, slack without the buffers at FF
   :header-rows: 1

   * - Branch
     - Hops
     - Under 20 ps
     - Under 0 ps
     - Median slack
     - Median at zero skew
   * - other gate
     - 2,270
     - 2,205
     - 314
     - 5.9 ps
     - 16.7 ps
   * - same leaf buffer
     - 1,606
     - 1,068
     - 0
     - 16.6 ps
     - 17.2 ps
   * - gated and ungated
     - 556
     - 447
     - 275
     - 0.9 ps
     - 17.8 ps
   * - ungated, other leaf
     - 528
     - 375
     - 4
     - 14.4 ps
     - 19.4 ps
   * - same gate, other leaf
     - 242
     - 207
     - 1
     - 12.9 ps
     - 15.7 ps

Zero skew
~~~~~~~~~

With launch and capture clocked together the hold slack without buffers is the data path less the hold time and the 10 ps of hold uncertainty. This is the slack without buffers plus the timed skew, and it also drops the clock derates, which ordering the chains by clock branch would leave to the pessimism removal. An SI hop is a QN to SI wire, with a median data path of 32.8 ps and a median hold time of 5.1 ps, so its median slack at zero skew is 17.1 ps. The same-leaf hops of this tree show it as timed:

::

   151.43  151.43   clock network delay (propagated)
    31.67  183.09 v u_cfg.t_poll_retransmit[10]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    45.47  228.57 v hold10663/Y (HB4xp67_ASAP7_75t_R)
   174.41  174.41   clock network delay (propagated)
    10.00  184.41   clock uncertainty
   -22.99  161.43   clock reconvergence pessimism
     4.97  166.40   library hold time
            62.22   slack (MET)

Without ``hold10663`` that hop has 16.8 ps. At zero skew 3,797 endpoints stay under 20 ps (3,574 SI, 158 D and 65 macro pins), against 4,851 as timed now. The shortfall has a median of 4.7 ps and a 90th percentile of 7.2 ps, and it reaches 33.6 ps at the chains' first flops behind ``scan_in``, whose budget has a 0 ps minimum delay. One stage at FF, with a 20 ps input slew, a 1.44 fF load and the 0.95 early derate, delays by 42.8 ps for ``HB4xp67`` (39.0 ps median in the design) and 19.4 ps for ``HB1xp67``.

.. list-table:: Hold buffers a zero-skew tree would still need at FF
   :header-rows: 1

   * - Margin
     - Endpoints under it
     - ``HB4xp67`` stages
     - ``HB1xp67`` stages
   * - 20 ps (the flow's)
     - 3,797
     - 3,797 (387.5 um2)
     - 3,905, 108 endpoints taking two (227.7 um2)
   * - 25 ps
     - 4,890
     -
     -
   * - 10 ps
     - 141
     -
     -
   * - 0 ps
     - 93
     -
     -

Each endpoint's stages are its shortfall divided by the stage delay, rounded up. Shared buffers are not credited, so the counts are an upper bound, although today 4,351 of the 4,679 buffers drive a single pin. As timed now the shortfall has a median of 11.5 ps and exceeds one ``HB1xp67`` stage at 901 endpoints.

Skew by group
~~~~~~~~~~~~~

The tree builder put the 87 register gates on the macros' tree and the 1,467 ungated registers on a tree of their own, and then delayed the register tree to balance the two:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 87 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1467 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 6 delay buffers

Every gate got two levels below it (path depth 2 for all 87 gate nets). Three of the delay buffers lead the register tree, whose registers sit 8 buffers from the port against 5 or 6 for the gated ones. In this run the gated registers are clocked earlier than the ungated ones, not later as in the first placed trial. The flow's own lines after the tree (slow corner, placement parasitics) already show it:

::

   macro_clocks: mean register arrival 282.5 ps over 5210 registers
   macro_clocks: 3743 registers behind register gates, mean 277.4 ps

.. list-table:: Clock arrival by group, derates removed
   :header-rows: 1

   * - Group
     - Pins
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - All registers
     - 5,210
     - 255.9 ps
     - 225.9 to 285.1 ps
     - 150.3 ps
     - 132.2 to 171.3 ps
   * - Behind register gates
     - 3,743
     - 248.8 ps
     - 225.9 to 266.3 ps
     - 145.5 ps
     - 132.2 to 154.0 ps
   * - Ungated
     - 1,467
     - 273.9 ps
     - 265.0 to 285.1 ps
     - 162.6 ps
     - 155.7 to 171.3 ps
   * - Macro clock pins
     - 10
     -
     - 245.7 to 286.0 ps
     -
     - 134.8 to 166.9 ps

The 59.2 ps of skew is thus the gap between the two groups and the spread of the gates' means, and no single gate is wide. At SS the macro pins lie 28.2 ps before (``u_store.g_bank[0]``) to 12.1 ps after (``u_store.g_bank[4]``) the ungated mean, and -10.2 to +30.1 ps from the mean of all registers, which the macro gates were hung to meet.

.. list-table:: Register gates by unit at SS, distances in um (Manhattan)
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Gate means
     - Widest spread
     - Gate to centroid, mean and worst
     - Registers to centroid, mean and worst
   * - ``u_holes``
     - 16
     - 896
     - 228.8 to 252.2 ps
     - 7.2 ps
     - 5.7 and 9.5
     - 25.9 and 55.4
   * - ``u_store``
     - 14
     - 924
     - 250.7 to 256.2 ps
     - 11.0 ps
     - 1.9 and 4.4
     - 25.5 and 46.2
   * - ``u_walker``
     - 16
     - 544
     - 250.5 to 257.8 ps
     - 5.8 ps
     - 1.9 and 3.4
     - 11.5 and 31.0
   * - ``u_update``
     - 6
     - 385
     - 229.7 to 264.6 ps
     - 4.6 ps
     - 2.2 and 2.9
     - 8.5 and 20.1
   * - ``u_queue``
     - 5
     - 360
     - 231.0 to 240.8 ps
     - 15.4 ps
     - 5.3 and 6.6
     - 15.7 and 39.3
   * - ``u_release``
     - 16
     - 320
     - 252.9 to 259.3 ps
     - 3.2 ps
     - 1.6 and 3.3
     - 6.6 and 13.2
   * - ``u_cfg``
     - 12
     - 192
     - 232.9 to 255.9 ps
     - 1.7 ps
     - 0.7 and 2.0
     - 2.9 and 6.3
   * - ``u_nack_skid``
     - 2
     - 122
     - 243.2 to 244.1 ps
     - 1.6 ps
     - 1.4 and 1.8
     - 7.2 and 16.0

The earliest gates are ``u_holes.g_entry[5]`` (56 registers at 228.8 ps) and ``u_update.u_d1_clock_gate`` (127 at 229.7 ps), the latest ``u_update.u_run1_clock_gate`` (79 at 264.6 ps). The gates' own clock pins arrive at 126.4 to 175.1 ps, 78.1 to 107.0 ps ahead of their registers. The hole-table entries spread over 26 um around their centroid on average, and their gates sit up to 9.5 um from it.

.. list-table:: Clock slew at TT at the loads of each net, by driver
   :header-rows: 1

   * - Driver
     - Nets
     - Loads
     - Worst
     - Mean of each net's worst
   * - Macro clock gates
     - 10
     - 10
     - 74.1 ps
     - 48.7 ps
   * - Trunk buffers
     - 152
     - 687
     - 58.7 ps
     - 17.3 ps
   * - Leaf buffers below register gates
     - 378
     - 3,743
     - 47.0 ps
     - 17.4 ps
   * - Clock port
     - 1
     - 2
     - 30.1 ps
     - 30.1 ps
   * - Leaf buffers of ungated registers
     - 149
     - 1,467
     - 23.2 ps
     - 13.4 ps
   * - Register gates
     - 87
     - 87
     - 9.5 ps
     - 8.8 ps

The worst loads are ``u_store.g_bank[0]``'s macro clock pin (74.1 ps), ``u_store.g_bank[4]``'s (66.1 ps), ``clkbuf_leaf_12_clk/A`` on the trunk (58.7 ps) and ``u_queue.g_out[3].above[25]`` (47.0 ps). The two bank clocks over 60 ps have their gates 30.7 and 25.1 um from the macro pin, where the other eight are within 7.6 um. The sign-off's clock slew figure covers the 5,210 register clock pins only, so it does not show them.

Hold buffer area
~~~~~~~~~~~~~~~~

The Liberty gives 0.10206 um2 for ``HB4xp67``, 0.05832 um2 for ``HB1xp67`` and 0.0729 um2 for ``BUFx2``. The 4,635 ``HB4xp67`` take 473.05 um2 and the 44 ``BUFx2`` 3.21 um2, in all 476.26 um2 or 8.67% of the partition's 5,491.8 um2 of standard cells.

Not checked
~~~~~~~~~~~

- Release 1.2's routed database is not on this machine, so its 1,252 buffers could not be measured the same way. Its SI hops would meet the same 17 ps at zero skew unless its clock-to-QN was longer.
- The zero-skew counts take no clock derate on the branches that launch and capture do not share, and they keep today's scan wires. Ordered chains would change both. The stage delays come from the Liberty at one assumed slew and load.
- Hold was measured at FF only. The sign-off's worst hold at SS and TT is +38.7 and +23.6 ps.
- The macro pins' 50 ps hold requirement dominates their rows, and those paths were not examined.

Goals
-----

The hold-buffer goal of this release is 2,500 buffers in the routed partition with the flow's hold margin of 20 ps, unless the short data paths alone need more at a zero-skew tree. They do. At zero skew 3,797 endpoints stay under the margin, each needing one ``HB4xp67`` stage, so the goal is that count plus 10%, 4,177 hold buffers. It was set before the first layout run of this release. The cap on the partition's cell area follows by the same sum as the first goal, release 2.0's 5,492 um2 less 0.058 um2 for each of the 4,635 - 4,177 = 458 buffers that it removes, which is 5,465 um2. The buffers of release 2.0 are ``HB4xp67`` of 0.102 um2, so the same count removed as those cells would allow 5,445 um2.

.. list-table:: Goals of release 2.1
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Goal
     - Release 2.0
   * - Skew inside a partition (``scripts/clock_insertion.tcl``)
     - at most 40 ps
     - 59.2 ps
   * - Skew across the block (``scripts/clock_insertion.tcl``)
     - at most 75 ps
     - 83.2 ps
   * - Partition clock slew at TT (sign-off, ``clock_slew_ps`` under ``[limits]``)
     - at most 30 ps
     - 47.0 ps
   * - Hold buffers in the routed partition, hold margin 20 ps (``scripts/hold_buffers.tcl``)
     - at most 4,177
     - 4,679
   * - Partition cell area (goal ``cell_area_um2``)
     - at most 5,465 um2
     - 5,491.8 um2
   * - Power (goals ``power_mw``)
     - at most 18.97 and 161.9 mW
     - 18.97 and 161.9 mW

The synthesis goal (35,000 cells) and both die-area goals stay, and so does every target of the specification at both levels and flat, in both modes.
Trials at the tree
------------------

Each trial ran the flow's clock tree stage again on release 2.0's placement (``scripts/clock_tree/tree_trial.sh``, 4 to 6 threads), with hooks and settings of the flow given on its command line, and was read at global routing by ``scripts/clock_tree/route_probe.tcl``, which routes the database globally as the flow does and times the register clock pins on its estimated parasitics with the derates removed. On release 2.0's own tree the probe reads 70.7 ps of skew at SS and 52.7 ps of clock slew at TT, where the routed and extracted partition reads 59.2 and 47.0 ps, so its figures are for comparing trials. Hold buffers are counted in the tree stage's database. The tree stage's hold repair reports (``RSZ-0032``) missed some of them.

.. list-table:: Trials on release 2.0's placement, read at global routing
   :header-rows: 1
   :widths: 8 40 10 14 14 14

   * - Trial
     - Flow
     - Hold buffers
     - Skew at SS, latest
     - Clock slew at TT
     - Cell area
   * - base
     - release 2.0's tree
     - 4,635
     - 70.7, 319.7 ps
     - 52.7 ps
     - 5,486.5 um2
   * - so1
     - chains ordered after the tree
     - 3,735
     - 67.7, 316.8 ps
     - 52.0 ps
     - 5,394.7 um2
   * - t1
     - so1, macro gates at their pins, root chain cut and early gates delayed (``scripts/clock_tree/gate_balance.tcl``)
     - 3,683
     - 45.4, 302.9 ps on the flow's own global route, 114.4 ps when the probe routes the tree database
     - 62.2 ps
     - 5,387.4 um2
   * - t3
     - t1 with ``HB1xp67`` as the only hold cell
     - 4,093
     - as t1
     - as t1
     - 5,250.3 um2
   * - t4
     - t1 with clusters of 10 sinks and 50 um
     - 3,721
     - 85.0, 356.6 ps
     - 40.6 ps
     - 5,386.1 um2
   * - t5
     - so1 with clusters of 10 sinks and 20 um
     - 3,752
     - 99.3, 341.2 ps
     - 49.4 ps
     -
   * - t6
     - t5 with the root chain cut and early gates delayed
     - 3,704
     - 93.1, 363.5 ps
     - 48.8 ps
     -
   * - c1
     - so1, gate copies of at most 16 registers and 20 um
     - 3,707
     - 51.7, 263.2 ps
     - 50.1 ps
     - 5,345.2 um2
   * - c2
     - c4 with one delay cell at the register tree's root and 305 ahead of early copies
     - 3,662
     - 31.5, 285.5 ps
     - 29.0 ps
     - 5,433.3 um2
   * - c3
     - so1, gate copies of at most 18 fF with a tree below each
     - 3,693
     - 61.6, 317.1 ps
     - 22.0 ps
     - 5,531.9 um2
   * - c4
     - so1, macro gates at their pins, gate copies of at most 10 fF driving their registers
     - 3,625
     - 42.8, 275.2 ps
     - 28.5 ps
     - 5,405.2 um2
   * - c5
     - c4 with a delay cell at the register tree's root
     - 3,657
     - 54.1, 296.9 ps
     - 28.9 ps
     -

Ordering the chains after the tree (so1) took a quarter of the hold buffers out without touching the tree. Each chain keeps its flops and its ends and is ordered by clock leaf, from the leaf of the latest mean arrival to the earliest, so that no bit passes to a flop clocked later than the one that launched it, and by a nearest-neighbour path inside a leaf. The tree stage's repair then found 3,930 endpoints under the margin against 4,803, close to the 3,797 that the measurement gives at zero skew.

The registers behind one gate are spread over up to 50 um, and the tree that the builder grows below each gate carried the worst arrivals and slews. When the probe routed t1's tree database, one write-buffer entry's registers spread over 78 ps, behind a level-0 buffer that drives eight buffers over long wires with an 88 ps stage. Smaller clusters (t4, t5) cut the slew but widened the spread further. Copying each gate once for every group of nearby registers, so that each copy drives its group directly (c4, ``flow/rlc_window/gate_clones.tcl``), removes those trees. A group is limited by its load, pin capacitance and 0.18 fF per um of wire along a spanning tree through the registers, fitted to 331 globally routed copy nets of c1. An ``ICGx5`` gives about 24 ps of edge into the 10 fF limit at TT. The 87 gates became 494, and the tree builder balances the copies' clock pins on the gates' tree and leaves their nets alone.

In c4 the gated registers arrive 11.6 ps after the ungated ones on average at SS, because the builder does not count the copies' own delay. A delay cell at the register tree's root, chosen on the placement estimate (c5, ``scripts/clock_tree/root_balance.tcl``), brought the placement skew from 38.7 to 34.7 ps but the global-route skew from 42.8 to 54.1 ps, so it is not taken. The ungated registers' own spread of 29.4 ps at SS is now the floor of the skew. Delaying each early copy as well (c2, a scratch script) reached 31.5 ps, at the cost of 306 delay cells, and stays the fallback if the routed skew misses its goal.

The copies lengthen the gates' enable nets, which reach up to 16 copies across about 50 um. Before timing repair the worst setup of c4 was -232.4 ps at a copy's enable against -84.4 ps in release 2.0, and after repair +20.4 ps against +22.1 ps (placement parasitics). The c4 tree database passed the sign-off's ``equiv`` check in a run of its own, so the copies are proved as enables. No trial was routed in detail before the plan.

Plan
----

The tree of release 2.1 is built in these steps, each a hook of the flow:

#. Before the tree, each macro clock gate is taken off the clock, as before, and moved beside its macro's clock pin, outside the halo. Two bank gates stood 25 and 31 um from their pins and gave those pins 66 and 74 ps of slew at TT (``flow/rlc_window/cts_pre.tcl``).
#. Before the tree, each register gate is copied once for every group of its registers whose load reaches 10 fF, each copy at its group's centroid with the gate's clock, enable and test enable, and the copies' output nets are left out of the tree (``flow/rlc_window/gate_clones.tcl``). No clock gate of the RTL changes. A copy of a gate is a cloned enable for the sign-off's equivalence checks. The review withdrew this step (T-1).
#. The tree builder runs with the flow's options (``-sink_clustering_enable`` and ``-repair_clock_nets``) and ``BUFx12_ASAP7_75t_L``. The cluster size and diameter stay automatic, because the fixed settings of t4 and t5 widened the spread. ``-balance_levels`` left release 2.0's tree unchanged in its trial. The builder's own latency balancing between the gate tree and the register tree stays, and no delay is added at the register tree's root (c5).
#. After the tree, the macro gates are hung on the register tree by their delay, as in release 2.0 (``flow/rlc_window/macro_clocks.tcl``).
#. After the tree, the scan chains are ordered by clock leaf, latest leaf first (``flow/common/scan_order.tcl``), before timing repair, with the hold margin kept at 20 ps and ``HB1xp67`` to ``HB4xp67`` as hold cells. ``HB1xp67`` alone took 4,093 buffers against 3,683 (t3), above the goal's margin.
#. The top follows unchanged. Its views carry the partition's new mean register arrival, and its tree is balanced against it.

Each layout run is read against the insertion limit of 350 ps as well (c4's latest register at 275.2 ps at global routing), and against the setup of the enable paths. The goals stand in the configurations and the own checks before the first layout run.

The trials are made again from the repository with ``scripts/clock_tree/tree_trial.sh``, for example c4 with ``MACRO_GATES_AT_PINS=1 GATE_LEAVES_TCL=flow/rlc_window/gate_clones.tcl SCAN_ORDER_TCL=flow/common/scan_order.tcl`` (absolute paths). The flow of the configuration uses none of these hooks until a layout run has shown the tree.

Review of the plan
------------------

The plan was reviewed against the requirements, the specification and the integration notes, with sessions on copies of c4's tree database and of release 2.0's build. The review found five faults.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - T-1
     - The 407 copies and the gates' tree that they need (494 sinks and 153 buffers against 87 and 25) run on the free-running clock. At TT with placement parasitics the always-toggling clock power rises from 1.97 to 3.72 mW, and the gated part open in every cycle falls from 4.28 to 1.42 mW. Release 2.0's clock power on the workload (2.27 mW) puts the gates open in about 7% of the cycles, so c4 costs about 1.5 mW a partition, against 0.32 mW at most from the hold buffers it saves. The power goals of both levels would fail.
     - high
     - Copies are not taken. A gate that drives one buffer for each group (``flow/rlc_window/gate_leaves.tcl``, trials d1 and d2) keeps the buffers behind the gate, but the gate's long output net spread the registers over 102.9 ps at placement, and no delay at the register tree's root narrowed it, so it is not taken either. The tree for the gates stays open, and the next trials are read for their clock power as well.
     - Clock power of each trial at TT, then ``power_mw`` at both levels in the first layout run
   * - T-2
     - ``scan_order.tcl`` read the chains from ``scan_chains.txt`` and wrote the new order over it, so a second tree stage on the same placement failed (``scan_order: chain 0 ends on 0 scan output cells``).
     - medium
     - The chains are traced from each ``scan_in`` port through the database, and the file is only written. The tree stage of d1 ran twice and gave the same chains.
     - d1, run twice
   * - T-3
     - Every copy hangs on its gate's own enable and ``scan_en`` nets, which leaves 16 nets over the fanout limit of 32 (up to 117 loads) until global routing, where repair met 357 setup endpoints against 103, the worst an SE pin at -106.7 ps.
     - low
     - Falls with the copies. A later form with copies must repair those nets in the tree stage.
     -
   * - T-4
     - The reordered chains left a placement buffer on an old shift wire driving nothing, and every chain changed its first and last flop, so the last flops stand 65 to 120 um from ``scan_out`` against 9 to 59 um. The port slacks still pass.
     - low
     - Loose shift wires and their buffers are removed after the order (one buffer in d1). The plan says that each chain keeps its ports, not its ends.
     - d1
   * - T-5
     - The specification's sections Register clock gates and Floorplan still describe release 2.0's tree, and the plan had no step to change them.
     - low
     - The specification follows the tree that the release takes.
     - Release 2.1's records

The cases that the review worked through and found holding are these. After the flow's own repair at global routing the enables of c4 had +13.5 ps of setup, with 13 inside the 20 ps margin, against -11.9 ps in release 2.0's equivalent database, which signed off at +23.4 ps. Hold at FF had no negative endpoint (+17.4 ps at worst), because the gated registers lie only 3.8 ps after the ungated ones at FF. Chain lengths and parity are unchanged, the partition has no synchronizer, and the scan port slacks and the top's stitching hold. The macro clock pins arrive at 244.5 to 265.1 ps, against the 350 ps limit, with at least +20.3 ps of hold. The copies are not registers, so they stay out of the mean register arrival that the views give the top. Cell area after global routing was 5,422.7 um2, against the goal of 5,465 um2.

Trials after the review
-----------------------

The review withdrew the copies (T-1), so the trials that followed keep one gate per entry and put the grouping below it, where the buffers switch only while the gate is open. Each ran the tree stage on release 2.0's placement (``scripts/clock_tree/tree_trial.sh``, 3 to 6 threads) and was read at global routing by ``route_probe.tcl`` and for clock power at TT on the tree stage's database with every data input idle, so that each gate is closed: the free-running part is what toggles in every cycle, and the gated part is what would toggle if every gate were open. Release 2.0's tree gives 1.97 mW free-running and 4.28 mW gated on the same script, and its workload puts the gates open in about 7% of the cycles. Hold buffers and cell area are counted in the tree stage's database.

.. list-table:: Trials of a gate per entry with buffers below it, on release 2.0's placement
   :header-rows: 1
   :widths: 7 43 10 10 10 10 10

   * - Trial
     - Flow
     - Skew at SS, latest (global route)
     - Clock slew at TT (global route)
     - Clock power at TT, free-running and gated
     - Hold buffers
     - Cell area
   * - e1
     - a leaf ``BUFx6f`` for each group of up to 10 fF of registers below every gate, a middle level of ``BUFx12f`` (groups of up to 20 fF of leaves) where the leaves would load the gate over 10 fF (``flow/rlc_window/gate_leaves.tcl``), and delay stages ahead of each early gate's clock pin against the ungated mean (``flow/rlc_window/gate_delay.tcl``, first form)
     - 71.4, 324.6 ps
     - 21.9 ps
     - 2.00, 3.72 mW
     - 3,671
     - 5,349.9 um2
   * - e2
     - e1 with leaves of up to 8 fF and middle buffers of up to 16 fF
     -
     -
     - 2.00, 4.25 mW
     - 3,743
     - 5,383.4 um2
   * - e3
     - e1 with an ``ICGx8DC`` for each gate that drives a middle level
     -
     -
     - 2.15, 3.71 mW
     - 3,674
     - 5,374.2 um2
   * - e6, e7
     - e1 and e3 with each late gate hung one level up its tree, twice
     - placement only: registers up to 346.3 and 407.8 ps
     -
     -
     -
     -
   * - e8
     - e1 with one stage a round, taken out again where it overshoots
     - 57.6, 306.3 ps
     - 21.5 ps
     - 1.99, 3.72 mW
     - 3,597
     - 5,342.6 um2
   * - e9
     - e8 with the one cell of four at the register tree's root that leaves the least skew foreseen (``BUFx2_ASAP7_75t_R``)
     - 81.8, 348.0 ps
     - 21.9 ps
     - 2.08, 3.72 mW
     - 3,660
     - 5,356.3 um2
   * - e11
     - e9 with a faster cell for the next stage where one overshoots, and no macro gate hung on a delay stage
     - 33.5, 319.5 ps
     - 21.5 ps
     - 2.11, 3.72 mW
     - 3,629
     - 5,354.8 um2
   * - e12
     - e11 without the root cell
     - 47.6, 306.3 ps
     - 21.5 ps
     - 2.01, 3.72 mW
     - 3,627
     - 5,347.3 um2
   * - e14
     - e11 with the stages behind each gate, between its output and its leaves
     - 38.0, 320.9 ps
     - 20.6 ps
     - 1.93, 3.91 mW
     - 3,630
     - 5,355.7 um2

What the trials showed, in order:

- **A gate driving its leaves over a long net.** In the first form of the leaves (trial d1 before the review) a gate drove up to 13 leaves directly, and its own edge reached 124 to 140 ps at SS on the write buffer's gates, whose registers then arrived up to 315 ps. A middle level where the leaves load the gate over 10 fF (e1) took the write buffer's registers to 286.8 to 300.1 ps, but their gates still drive about 14 fF with an edge of about 59 ps at SS, and they arrive up to 28 ps after the ungated mean.
- **Early gates.** Below a gate that drives one or two leaves the registers arrive up to 41 ps before the ungated mean. Delay stages of one ``BUFx2_ASAP7_75t_R`` each, about 27 ps at SS ahead of an ``ICGx5`` clock pin, brought them level, but the first form counted 20 ps a stage and overshot (``u_cfg.g_counter[2]`` at 324.6 ps in e1). One stage a round, taken out where it leaves the gate later than it was early, and then tried with the next faster cell (``BUFx2`` in R, L and SL, ``BUFx4f`` in SL), left each gate within about half a stage of the target.
- **Late gates.** A stronger gate on the write buffer (``ICGx8DC``, 5.9 fF of clock pin against 2.2 fF) took 16.6 ps off its registers alone, but the heavier pins made the gates' own tree later as a whole and cost 0.15 mW free-running (e3). Hanging the late gates one level up their tree loaded the upper nets and made every gate on them later (e6, e7), as the earlier trial that hung gates by delay had found. Neither is taken. The ungated registers are made later instead: one ``BUFx2_ASAP7_75t_R`` at the root of their tree (net ``clk_regs``) moved their mean from 272.1 to 299.6 ps at SS and the skew foreseen from 47.9 to 24.7 ps (e9), and the early gates are then brought to that mean.
- **A macro gate on a delay stage.** In e9 the macro clock step (``macro_clocks.tcl``) hung the queue macro's read and write gates on a delay stage ahead of the NACK skid buffer's spare gate, whose registers then arrived at 348.0 ps. The delay stages are no taps for macro gates since e11.
- **Power of the stages.** Ahead of the gates, on the free-running clock, 153 stages cost about 0.1 mW (e11, 2.11 against 2.01 mW without the root cell in e12). Behind the gates (e14) they switch only while a gate is open, and the free-running part falls to 1.93 mW, below release 2.0's 1.97 mW, because each gate now drives one stage instead of its leaves. At the workload's 7% the gated part adds about 0.27 mW, against 0.30 mW in release 2.0.

Trials e4 (e3 with middle buffers of up to 14 fF) and e5 (e3 with one stage a round) were read at placement only, and e10 was stopped when e9's macro gate on a delay stage was found. Trial e13 put the stages behind the gates with the loads' names handed to ``insert_buffer`` as one list, whose escaped brackets matched no pin, so no stage went in (``RSZ-3015``, a warning); the script now stops where a stage is missing. e14's tree database passed the sign-off's ``equiv`` check in a run of its own (6 of 6 items), with the stages and leaves in it.

The tree as taken
-----------------

The configuration of release 2.1 (``flow/rlc_window/config.mk``) builds e14's tree:

#. Before the tree, each macro clock gate is taken off the clock and moved beside its macro's clock pin, outside the halo (``flow/rlc_window/cts_pre.tcl``).
#. Before the tree, each register gate gets a leaf ``BUFx6f_ASAP7_75t_L`` for each group of its registers whose load, pins and wire at 0.18 fF per um along a spanning tree, reaches 10 fF, at the group's centroid, and where the leaves would load the gate over 10 fF, a middle level of ``BUFx12f_ASAP7_75t_L`` for each group of up to 20 fF of leaves. The gate stands at the centre of what it drives, and the nets below it are left out of the tree (``flow/rlc_window/gate_leaves.tcl``). No clock gate of the RTL changes.
#. The tree builder runs with the flow's options and ``BUFx12_ASAP7_75t_L``, and balances the gates' own clock pins.
#. After the tree, the register tree's root takes the one cell of four that leaves the least skew foreseen, and each gate whose registers arrive early against the ungated registers' mean gets delay stages behind it, one a round (``flow/rlc_window/gate_delay.tcl``).
#. After the tree, the macro gates are hung on the register tree by their delay, on no delay stage (``flow/rlc_window/macro_clocks.tcl``).
#. After the tree, the scan chains are ordered by clock leaf, latest leaf first (``flow/common/scan_order.tcl``), and timing repair keeps the hold margin of 20 ps.
#. The top follows unchanged, and its views carry the partition's new mean register arrival.

Layout runs
-----------

None of release 2.1's own yet. Before the review had ended, the trial c4 was taken on through routing, the flow's route repair and the final stage (r1, 6 threads, 61 min), to see how the probe's figures carry over to routing, and the sign-off's ``power``, ``clocks``, ``slack`` and ``electrical`` checks ran on it with a configuration of its own outside the repository. It confirms T-1:

::

   PASS  clocks       10 of 10 items passed, 174 s
   PASS  power        3 of 3 items passed, 190 s
   FAIL  slack        35 of 36 items passed, 66 s
           fail setup/func/SS: -0.000321 ns (at least 0), u_update.tx_next[2]$_SDFFE_PN0P_/QN to u_store.g_buffer[10].u_slot_clock_gate.u_icg_clone7/ENA; 2 of 11521 endpoints miss, by 0.000573 ns in all
   figures: power_mw=19.939 period_ns=1.25 setup_slack_ns=-0.000321 hold_slack_ns=0.009667

.. list-table:: The routed trial of c4 against release 2.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - r1 (c4 routed)
     - Goal
   * - Skew inside the partition at SS (``scripts/clock_insertion.tcl``, extracted)
     - 59.2 ps
     - 37.6 ps
     - 40 ps
   * - Latest register clock at SS
     - 286.0 ps
     - 251.2 ps
     - 350 ps
   * - Clock slew at TT (sign-off)
     - 47.0 ps
     - 29.0 ps
     - 30 ps
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 4,679
     - 3,649
     - 4,177
   * - Cell area after routing
     - 5,491.8 um2
     - 5,422.7 um2
     - 5,465 um2
   * - Power on the workload (sign-off)
     - 18.97 mW (clock 2.27 mW)
     - 19.94 mW (clock 3.22 mW)
     - 18.97 mW
   * - Setup at SS, hold (sign-off)
     - +23.4 ps, +12.2 ps
     - -0.3 ps, +9.7 ps
     - 0 ps
   * - Setup and hold after the flow's route repair
     - 
     - +15.9 ps, +14.5 ps
     - 

The sign-off's power figures of r1 against the release run are 3.22 against 2.27 mW in the clock network, 1.91 against 1.90 mW sequential, 1.49 against 1.48 mW combinational, 1.21 mW of leakage in both and 13.32 mW in the macros in both. The copies meet the skew, slew, hold-buffer and area goals after routing, and the probe's figures carried over with about 5 ps less skew and the same slew. They miss the power goal by 0.97 mW, all of it in the clock network (3.22 against 2.27 mW), and the enables of two copies miss setup by 0.3 ps in the sign-off's timing. The next attempt keeps the tree below one gate per entry so that its buffers stay gated, with leaves close to their registers, or copies only where a gate's registers spread widest, and is judged on clock power at the tree stage.

Layout runs of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

**Run 1, commit** ``739794f`` **(tree e14 in the configuration).** ``make signoff SIGNOFF_RECORD=--record`` from a clean clone with an empty ``build/``, 8 threads. The partition's tree stage repeated e14 exactly (the same 588 buffers below the gates, root cell, 142 delay stages and arrivals), and global routing ended with no overflow and the flow's repair at +20.1 ps of setup. The route repair's first round took the extracted partition from -12.8 to +18.7 ps of setup, with hold at +9.6 ps against its aim of 10 ps, and its second round put in 11 hold buffers and 2 slew buffers. The incremental router then stopped after 62 minutes of the run:

::

   [ERROR DRT-1231] Pin u_update.tx_next\[11\]$_SDFFE_PN0P_/SI does not have access point
   Error: route_repair.tcl, 115 DRT-1231

The pin stands at (56.4, 99.9) um. From ``54019ea`` the route repair gives the nets on such a pin's cell new wires and runs the router again in the same session. Run on the same build, the second run of the router routed round 2, and round 3's extraction met both aims (+18.7 and +20.1 ps), but the router left 6 violations among five nets (a short and a spacing on M3, end-of-line rules on M2), which the sign-off's ``drc`` and ``routing`` checks would fail. From ``e71c21c`` a run of the router that ends with violations in its report has those nets routed again as well, up to four runs in all, and the stage fails beyond that.

That second change did not clear them: on the same build, three more runs of the router left the same six violations on the same five nets, within 14 um of that pin, so new wires do not mend what the router reads as the pin's access. The stop came only after the second round's changes, and the first round had already left +9.6 ps of hold against the sign-off's 0 ps. From ``ead1ea4`` the partition's route repair aims at 5 ps of hold (``ROUTE_REPAIR_HOLD_PS`` in the configuration), which is above the 4 to 6 ps that flat timing costs a partition, and the stage stops after the first round here.

**Run 2, the same build from its routed partition at** ``ead1ea4``. ``make signoff`` without ``--record`` in run 1's clone, brought to ``ead1ea4``, so that the stages from synthesis to detailed routing are run 1's (their sources are the same at both commits) and the route repair and all that follows are new. The route repair met its aims before its second round (setup +18.7 ps, hold +9.6 ps on its own extraction). The partition's sign-off ran beside the top's flow:

::

   FAIL  clocks       10 of 11 items passed, 452 s
           fail pending/slew/*: nothing fails under the pending row rlc_window:clocks:slew/*: remove the row
   PASS  power        3 of 3 items passed, 489 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row rlc_window:goals:cell_area_um2: remove the row
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 5374.4, recorded as 5491.8 (within 110)
           fail wire_length_um: 2.8982e+05, recorded as 2.6432e+05 (within 5.29e+03)
   SIGNOFF FAIL rlc_window (not signed off): 26 passed; failed: clocks, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``drc``, ``routing``, ``equiv``, ``slack`` and ``electrical`` among them. The three failures are of the bookkeeping that a release run settles: the clock slew and the cell area now meet release 2.1's targets, so their pending rows had to go (they are removed since), and ``record`` compares with release 2.0's table, which only ``--record`` rewrites. The partition's figures against release 2.0:

.. list-table:: Layout run 2 of release 2.1 against release 2.0, partition
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Run 2
     - Goal
   * - Skew inside the partition at SS (``scripts/clock_insertion.tcl``, extracted)
     - 59.2 ps
     - 47.9 ps
     - 40 ps
   * - Latest register clock at SS (same script)
     - 286.0 ps
     - 309.8 ps
     - 350 ps
   * - Mean register clock arrival at SS (sign-off)
     - 250.1 ps
     - 276.1 ps
     -
   * - Clock slew at TT (sign-off)
     - 47.0 ps
     - 22.6 ps
     - 30 ps
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 4,679
     - 3,727
     - 4,177
   * - Cell area (sign-off)
     - 5,491.8 um2
     - 5,374.4 um2
     - 5,465 um2
   * - Power on the workload (sign-off), of it the clock network
     - 18.97 mW, 2.27 mW
     - 18.84 mW, 2.12 mW
     - 18.9688 mW
   * - Setup at SS, hold (sign-off)
     - +23.4 ps, +12.2 ps
     - +18.7 ps, +9.6 ps
     - 0 ps
   * - Port register skew (sign-off)
     - 28.6 ps
     - 21.6 ps
     - 62.5 ps
   * - Utilization (``scripts/utilization.tcl``)
     - 54.2%
     - 53.0%
     - 50% to 58%

The tree meets the clock slew, the hold buffers, the cell area and the power, and misses the skew by 7.9 ps. The ungated registers lie within 13.1 ps of each other (276.9 to 290.0 ps), but the groups behind the gates, set level on placement parasitics by ``gate_delay.tcl``, spread once routed: the hole table's entry 13 arrives from 261.9 ps, and the write buffer's entries 1, 12 and 13 reach 303.6 to 309.8 ps. Global routing had read 38.0 ps for the same tree (trial e14), with the same earliest register. The top of run 2 was stopped in its detailed routing, so the skew across the block, the top's power and its sign-off are not yet read.

The next step is a scripted stage on the routed partition that reads each gate's group on the extracted parasitics and moves it towards the ungated mean by swapping the gate, its middle and leaf buffers and its delay stages between the threshold-voltage flavours of the same cell: the same footprint and pins, so no wire changes and the extraction stays valid. A first trial of it, ``scripts/clock_tree/vt_balance.tcl``, ran on a copy of run 2's routed partition with the sign-off's SS parasitics of that run, which the swaps leave valid:

::

   vt_balance: before, ungated mean 283.1 ps, registers 261.9 to 309.8 ps, skew 47.9 ps
   vt_balance: round 0, 231 swaps in all, registers 271.4 to 294.9 ps, skew 23.5 ps
   vt_balance: round 1, 235 swaps in all, registers 271.4 to 294.9 ps, skew 23.5 ps

In a session of its own on both databases with the sign-off's parasitics at SS, FF and TT and ``scan_en`` held at 0, the worst setup went from +18.7 to +24.1 ps and the worst hold between registers stayed at +9.6 ps. Power, clock slew, the port budgets and the sign-off were not run on the swapped database, and the stage is not yet in the flow. It is to run inside the route repair, after each round's extraction and before its repair, so that the repair and the next extraction see the balanced clock. Then a release run from a clean clone.

The sign-off's ``clocks``, ``timing`` and ``power`` groups then ran on the swapped copy, with a configuration of its own outside the repository that names that database, beside run 2's figures from the same checks:

.. list-table:: Run 2's routed partition with the flavour balance, sign-off figures
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 2
     - Run 2 balanced
   * - Power on the workload, of it the clock network
     - 18.835 mW, 2.12 mW
     - 18.840 mW, 2.123 mW
   * - Clock slew at TT
     - 22.6 ps
     - 23.5 ps
   * - Clock skew (the sign-off's), mean register arrival at SS
     - 
     - 23.9 ps, 276.3 ps
   * - Port register skew
     - 21.6 ps
     - 14.4 ps
   * - Setup at SS, hold at FF
     - +18.7 ps, +9.6 ps
     - +24.1 ps, +9.6 ps

All of the nine checks run passed, and the skew script read 23.5 ps on the same database and parasitics. The balance costs 0.005 mW and 0.9 ps of clock slew, and it halves the port register skew, since the port registers behind gates move to the mean as well.

From ``34ec0c8`` the route repair runs the balance after each round's extraction (``flow/rlc_window/gate_vt_balance.tcl``, named by ``ROUTE_REPAIR_BALANCE_TCL`` in the partition's configuration; ``scripts/clock_tree/vt_balance.tcl`` runs the same procedures alone). On a copy of run 2's detailed-routed partition, with both corners and the derates loaded as the route repair has them, its first round read:

::

   gate_vt_balance 5_4_route_repair_1: before, ungated mean 298.2 ps, registers 276.8 to 327.8 ps, skew 51.1 ps
   gate_vt_balance 5_4_route_repair_1: round 0, 237 swaps in all, registers 286.2 to 310.6 ps, skew 24.4 ps
   route_repair 5_4_route_repair_1: setup -12.8 ps, hold 11.9 ps, 0 slew and 0 capacitance misses

The figures are larger than the skew script's by the 5% late derate of the sign-off's constraints, which the script removes.

The same stage then ran on to its end (4 threads, 47 minutes): round 1 repaired setup and routed 551 nets again, and round 2's extraction met both aims after 3 more swaps:

::

   gate_vt_balance 5_4_route_repair_2: before, ungated mean 298.2 ps, registers 286.2 to 310.9 ps, skew 24.7 ps
   gate_vt_balance 5_4_route_repair_2: round 0, 3 swaps in all, registers 286.2 to 310.9 ps, skew 24.7 ps
   route_repair 5_4_route_repair_2: setup 30.1 ps, hold 9.6 ps, 0 slew and 0 capacitance misses
   route_repair: aims met before round 2

On that database and the stage's own round-2 extraction, the skew script read 23.5 ps (latest register 296.1 ps) and ``scripts/hold_buffers.tcl`` 3,737 hold buffers. The router stopped on no pin.
