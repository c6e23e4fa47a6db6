Runs
====

Each row is one flow run of a level. Slack is the worst setup slack at SS (WNS and TNS) and the worst hold slack at FF, from the flow's own reports unless a record says otherwise. Figures before the clock tree use ideal clocks and are estimates, and every figure rests on the typical-only SRAM views with their 10% derate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, 32 hole entries, 115 um
     - rlc_window
     - detailed placement
     - +46
     - 0
     - not run
     - not run
     - not run
     - 6,472 (76.1%)
     - Partition sizing
   * - 16 hole entries, 115 um
     - rlc_window
     - detailed placement
     - +45
     - 0
     - not run
     - not run
     - not run
     - 5,682 (66.8%)
     - Partition sizing
   * - 16 hole entries, 128 um
     - rlc_window
     - detailed placement
     - +44
     - 0
     - not run
     - not run
     - not run
     - 5,759 (49.5%)
     - Partition sizing
   * - stock tree
     - rlc_window
     - clock tree
     - -80 (before repair)
     - -295
     - not read
     - not run
     - not run
     - not read
     - Partition clock tree
   * - macro clock gates balanced
     - rlc_window
     - global route, detailed route stopped
     - +2.6
     - 0
     - +20.0
     - 0
     - 2,135 (router, iteration 2, falling)
     - not read
     - Partition clock tree
   * - partition views at 115 um
     - lectoure_rlc
     - detailed placement
     - +207
     - 0
     - +11.8
     - not run
     - not run
     - 2,970
     - none
   * - partition views at 128 um
     - lectoure_rlc
     - detailed placement
     - +237
     - 0
     - not read
     - not run
     - not run
     - not read
     - none
   * - walker fixes, gates balanced
     - rlc_window
     - GDS
     - -8.3
     - -13.6
     - +17.5
     - 0
     - 0
     - 54.7%
     - First routed partition
   * - last RTL changes, repair margins 20 ps and 20% slew
     - rlc_window
     - GDS, whole sign-off
     - +27.8
     - 0
     - +17.4
     - 0
     - 0
     - 6,515 (61.5% of the core less macros, sign-off's measure)
     - Last RTL changes
   * - top, views from the partition's first tree
     - lectoure_rlc
     - detailed route stopped at iteration 1
     - +104 (after the tree)
     - 0
     - -63 (before repair)
     - 0 after 14 minutes of extra iterations
     - 10,886 (router, iteration 0)
     - not read
     - Top routed
   * - top, views from the routed partition
     - lectoure_rlc
     - GDS, sign-off on a copy
     - +80.3
     - 0
     - -1.1 (sign-off, FF)
     - 0
     - 0
     - not read
     - Top routed
   * - top, repair margins, scan_in buffers, 25 um clusters
     - lectoure_rlc
     - GDS, whole sign-off
     - -23.2 (sign-off)
     - -65 (sign-off)
     - -0.5 (sign-off, FF)
     - 0
     - 0
     - not read
     - Top routed
   * - top, partition-order stitch, leaf cuts, three straps a bump, M7 0.816 um
     - lectoure_rlc
     - GDS, sign-off without bench, coverage and mutants, DRC apart
     - +12.6 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (router); 209 M7.W.2 markers
     - not read
     - Top routed
   * - release run, ``make signoff``
     - rlc_window
     - GDS, whole sign-off
     - -5.3 (sign-off)
     - -12.3 (sign-off)
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 6,424
     - Release run
   * - release run, ``make signoff``, M7 0.544 um
     - lectoure_rlc
     - GDS, whole sign-off
     - +51.2 (sign-off)
     - 0
     - +15.6 (sign-off, FF)
     - 0
     - 0
     - 3,733
     - Release run
   * - repair stage trial on the release partition, one round
     - rlc_window
     - routed and extracted, not written
     - +15.0 (extracted)
     - 0
     - +19.9 (extracted)
     - not run
     - not run
     - not run
     - Partition closure
   * - closure partition, synthesis, fanout and repair-stage fixes
     - rlc_window
     - GDS, whole sign-off
     - +24.0 (sign-off)
     - 0 (sign-off)
     - +18.3 (sign-off, FF)
     - 0
     - 0
     - 6,300
     - Partition closure
   * - whole run at ``1206cc2``, ``make signoff``
     - rlc_window
     - GDS, whole sign-off
     - +14.8 (sign-off)
     - 0 (sign-off)
     - +16.3 (sign-off, FF)
     - 0
     - 0
     - 6,354
     - Whole runs for release 1.0
   * - whole run at ``1206cc2``, ``make signoff``
     - lectoure_rlc
     - GDS, whole sign-off
     - +1.9 (sign-off)
     - 0 (sign-off)
     - -10.2 (sign-off, FF)
     - 0
     - 0
     - 3,745
     - Whole runs for release 1.0
   * - release 1.0 run at ``48d0404``, ``make signoff``
     - rlc_window
     - GDS, whole sign-off
     - +19.1 (sign-off)
     - 0 (sign-off)
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 6,307
     - Whole runs for release 1.0
   * - release 1.0 run at ``48d0404``, ``make signoff``
     - lectoure_rlc
     - GDS, whole sign-off
     - +1.0 (sign-off)
     - 0 (sign-off)
     - +0.6 (sign-off, FF)
     - 0
     - 0
     - 3,756
     - Whole runs for release 1.0
   * - closure run for release 1.1, ``make signoff`` and sign-off at ``025b9d2``
     - rlc_window
     - GDS, whole sign-off
     - +19.8 (sign-off)
     - 0 (sign-off)
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 6,301
     - Closure run for release 1.1
   * - closure run for release 1.1, ``make signoff`` and sign-off at ``025b9d2``
     - lectoure_rlc
     - GDS, whole sign-off
     - +78.3 (sign-off)
     - 0 (sign-off)
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 3,770
     - Closure run for release 1.1
   * - uninterrupted closure run at ``a4b9907``, ``make signoff``
     - rlc_window
     - GDS, whole sign-off
     - +19.8 (sign-off)
     - 0 (sign-off)
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 6,301
     - Uninterrupted closure run for release 1.1
   * - uninterrupted closure run at ``a4b9907``, ``make signoff``
     - lectoure_rlc
     - GDS, whole sign-off
     - +78.3 (sign-off)
     - 0 (sign-off)
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 3,770
     - Uninterrupted closure run for release 1.1
   * - release 1.2 at ``84e6efa``, ``make signoff``, ECO on the released partition
     - rlc_window
     - ECO to GDS, whole sign-off
     - +8.6 (sign-off)
     - 0 (sign-off)
     - +10.6 (sign-off, FF)
     - 0
     - 0
     - 6,344
     - Functional ECO for release 1.2
   * - release 1.2 at ``84e6efa``, ``make signoff``, GDS streamed again with the ECO'd partition
     - lectoure_rlc
     - GDS, whole sign-off
     - +78.3 (sign-off)
     - 0 (sign-off)
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 3,770
     - Functional ECO for release 1.2
   * - release 2.0 RTL at 128 um, trial for the outline (6 threads)
     - rlc_window
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 5,093 (43.8%)
     - Area recovery for release 2.0
   * - first three arrays gated at 128 um, trial of the clock gates (6 threads)
     - rlc_window
     - clock tree
     - +28.7 (after repair)
     - not read
     - -44.4 (before repair, 4,517 hold buffers)
     - not run
     - not run
     - 8,673 (with macros)
     - Area recovery for release 2.0
   * - release 2.0 at ``b5bd9fc``, ``make signoff``, 122 um
     - rlc_window
     - GDS, whole sign-off
     - +23.2 (sign-off)
     - 0 (sign-off)
     - +16.2 (sign-off, FF)
     - 0
     - 0
     - 5,630
     - Area recovery for release 2.0
   * - release 2.0 at ``b5bd9fc``, ``make signoff``, 544 x 272 um, before the slew stage
     - lectoure_rlc
     - GDS, whole sign-off
     - +65.0 (sign-off)
     - 0 (sign-off)
     - +17.8 (sign-off, FF)
     - 0
     - 0
     - 3,755
     - Area recovery for release 2.0
   * - the same top after the slew stage of ``ed6cab3``
     - lectoure_rlc
     - GDS, whole sign-off
     - +65.0 (sign-off)
     - 0 (sign-off)
     - +17.8 (sign-off, FF)
     - 0
     - 0
     - 3,755
     - Area recovery for release 2.0
   * - selects and gates, first full form, at 122 um (4 threads)
     - rlc_window
     - detailed placement
     - +14.4 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 4,894
     - Area recovery for release 2.0
   * - selects and gates as taken, at 122 um (4 threads)
     - rlc_window
     - detailed placement
     - +4.6 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 4,864
     - Area recovery for release 2.0
   * - release 2.0 at ``44da3fa``, ``make signoff`` from a clean clone, 122 um
     - rlc_window
     - GDS, whole sign-off
     - +23.4 (sign-off)
     - 0 (sign-off)
     - +12.2 (sign-off, FF)
     - 0
     - 0
     - 5,492
     - Area recovery for release 2.0
   * - release 2.0 at ``44da3fa``, ``make signoff`` from a clean clone, 544 x 272 um
     - lectoure_rlc
     - GDS, whole sign-off
     - +59.5 (sign-off)
     - 0 (sign-off)
     - +19.4 (sign-off, FF)
     - 0
     - 0
     - 3,741
     - Area recovery for release 2.0
   * - tree trials so1, t1 to t6, c1 to c5, d1 and d2 on release 2.0's placement (4 to 6 threads)
     - rlc_window
     - clock tree, read at global routing
     - +20.4 (c4, placement parasitics)
     - not read
     - not read
     - 0 (t1, the only one globally routed by the flow)
     - not run
     - 5,405 (c4)
     - Clock tree of release 2.1
   * - r1, the trial c4 routed (6 threads), sign-off power, clocks, slack and electrical only
     - rlc_window
     - GDS
     - -0.3 (sign-off)
     - -0.6 (sign-off, 2 endpoints)
     - +9.7 (sign-off)
     - 0
     - not run
     - 5,423
     - Clock tree of release 2.1
   * - tree trials e1 to e14 (e4, e5, e10 and e13 not read) on release 2.0's placement (3 to 6 threads)
     - rlc_window
     - clock tree, read at global routing
     - +21.0 (e8, the tree stage's repair, placement parasitics)
     - not read
     - not read
     - not read
     - not run
     - 5,356 (e14)
     - Clock tree of release 2.1
   * - release 2.1 run 1 at ``739794f``, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone (8 threads)
     - rlc_window
     - route repair, stopped at DRT-1231 in its second round
     - +18.7 (route repair's extraction, first round)
     - not read
     - +9.6 (same)
     - 0
     - not read
     - not read
     - Clock tree of release 2.1
   * - release 2.1 run 2, run 1's build from its routed partition at ``ead1ea4`` (``make signoff``, no record)
     - rlc_window
     - GDS, whole sign-off
     - +18.7 (sign-off)
     - 0 (sign-off)
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 5,374
     - Clock tree of release 2.1
   * - release 2.1 route-repair trial, the flavour balance on a copy of run 2's routed partition at ``34ec0c8`` (4 threads)
     - rlc_window
     - route repair
     - +30.1 (route repair's extraction, second round)
     - not read
     - +9.6 (same)
     - 0
     - 0 (router)
     - not read
     - Clock tree of release 2.1
   * - release 2.1 run 3 at ``89d94fa``, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone (8 threads)
     - rlc_window
     - GDS, whole sign-off, SIGNOFF PASS
     - +30.1 (sign-off)
     - 0 (sign-off)
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 5,375
     - Clock tree of release 2.1
   * - the same run
     - lectoure_rlc
     - slew stage after routing, stopped with one slew miss left after the flavour swap
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - Clock tree of release 2.1
   * - run 3's top, slew stage with ``1061e11``'s script and the rest of the flow and sign-off in run 3's clone (8 and 6 threads, no record)
     - lectoure_rlc
     - GDS, whole sign-off (all but ``record`` passed) and own checks (8 of 10)
     - +59.3 (sign-off)
     - 0 (sign-off)
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 3,732
     - Clock tree of release 2.1
   * - release 2.1 run 4 at ``1061e11``, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone (8 threads)
     - rlc_window
     - GDS, whole sign-off, SIGNOFF PASS (``--release`` too)
     - +30.1 (sign-off)
     - 0 (sign-off)
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 5,375
     - Clock tree of release 2.1
   * - the same run
     - lectoure_rlc
     - GDS, whole sign-off, SIGNOFF PASS
     - +59.3 (sign-off)
     - 0 (sign-off)
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 3,732
     - Clock tree of release 2.1
   * - release 2.1 run 5 at ``6d0443f``, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone (8 threads)
     - rlc_window
     - route repair, stopped with 55 nets left with violations after four router runs
     - -4.2 (route repair, first round)
     - not read
     - +8.2 (route repair, FF)
     - 0
     - 75
     - not read
     - Range queue repair and shift hold of release 2.1
   * - run 5 taken on in its build at ``8de1b6c``
     - rlc_window
     - route repair, stopped again after a full route of every signal net kept the same 75 violations
     - -4.2 (route repair, first round)
     - not read
     - +8.2 (route repair, FF)
     - 0
     - 75
     - not read
     - Range queue repair and shift hold of release 2.1
   * - run 5 taken on at ``ca5b9f5``
     - rlc_window
     - route repair, stopped with RSZ-0074 in the setup pass
     - -4.2 (route repair, first round)
     - not read
     - +8.2 (route repair, FF)
     - 0
     - not run
     - not read
     - Range queue repair and shift hold of release 2.1
   * - run 5 taken on at ``f32f870``
     - rlc_window
     - GDS, whole sign-off, SIGNOFF PASS (``--release`` too)
     - +11.1 (sign-off)
     - 0 (sign-off)
     - +16.5 (sign-off, FF)
     - 0
     - 0
     - 5,428
     - Range queue repair and shift hold of release 2.1
   * - the same run
     - lectoure_rlc
     - GDS, whole sign-off, SIGNOFF PASS
     - +56.5 (sign-off)
     - 0 (sign-off)
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 3,755
     - Range queue repair and shift hold of release 2.1
   * - release 2.1 run 6 at ``b31fd2a``, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone (8 threads)
     - rlc_window
     - GDS, whole sign-off, SIGNOFF PASS (``--release`` too, at ``b5122e1`` and ``9b77f6d``)
     - +18.4 (sign-off)
     - 0 (sign-off)
     - +13.5 (sign-off, FF)
     - 0
     - 0
     - 5,362
     - Segment repeat repair of release 2.1
   * - the same run
     - lectoure_rlc
     - GDS, whole sign-off, SIGNOFF PASS (``--release`` too, at ``b5122e1`` and ``9b77f6d``)
     - +29.0 (sign-off)
     - 0 (sign-off)
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 3,752
     - Segment repeat repair of release 2.1
