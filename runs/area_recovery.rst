Area recovery for release 2.0
=============================

Release 1.2's partition synthesizes to 44,919 cells against the plan's 25,000, which makes the block about 382,000 cells (8 x 44,919 + 22,024 at the top) against the about 216,000 of the requirements. Release 2.0 takes area and power back out of the partition at unchanged function, latency and throughput. This record gives the measurement, the change plan and its review, each change with its saving, the runs that failed and the layout runs.

Measurement of release 1.2
--------------------------

``make area-report`` synthesizes both levels twice: flat, as the flow does, and with the hierarchy kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``). The flat run gives 44,919 cells at the partition and 22,024 at the top, the figures of release 1.2. Kept apart, the units cost 3,117 more cells at the partition (48,036), because optimization no longer crosses module boundaries. Cell counts leave out the nine macros.

.. list-table:: Partition by unit, release 1.2, hierarchical synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Share of area
   * - ``window_store``
     - 19,898
     - 1,286
     - 2,236.6
     - 37.9%
   * - ``window_walker``
     - 7,453
     - 894
     - 904.7
     - 15.3%
   * - ``hole_cam``
     - 5,252
     - 1,086
     - 844.9
     - 14.3%
   * - ``update_pipe``
     - 6,581
     - 1,060
     - 829.8
     - 14.1%
   * - ``retx_queue``
     - 2,759
     - 451
     - 332.4
     - 5.6%
   * - ``release_fifo``
     - 2,538
     - 361
     - 308.8
     - 5.2%
   * - ``cfg_regs``
     - 1,665
     - 265
     - 210.4
     - 3.6%
   * - ``poll_timer``, ``window_skid``, ``pending_check``, clock gates and glue
     - 1,890
     - 234
     - 238.0
     - 4.0%
   * - Total
     - 48,036
     - 5,637
     - 5,905.5
     - 100%

Inside ``window_store`` the write buffer's data words take 5,793 cells of write select for 896 flip-flops, its index, bank and valid bits 2,128 more, the bank inputs with the 16:1 drain read 4,705, and the forward to the three read ports 5,291. Inside ``hole_cam`` the entries take 1,790 cells of write select for 912 flip-flops beside 1,849 for the range compare. The release FIFO spends 1,306 cells on writing 320 flip-flops, because each of its 16 entries can take either of the two handles of a cycle. ASAP7 has no flip-flop with an enable, so every register that holds its value costs a multiplexer in front of it.

``make area-power`` splits the sign-off power of release 1.2's sustained workload (the ``power`` check at TT, on the ECO'd netlist with its extracted parasitics and the ``workload`` activity) by unit. Its totals equal sign-off's, 25.581 mW for the partition and 214.697 mW for the block. Flip-flops, clock gates and macros are assigned by name, and other cells to the units whose registers they feed, so the combinational column is an estimate.

.. list-table:: Partition power by unit, release 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Macros
     - Sequential
     - Clock
     - Combinational
     - Total
   * - ``window_store``
     - 10.854
     - 1.141
     - 1.059
     - 0.654
     - 13.708
   * - ``retx_queue``
     - 2.412
     - 0.457
     - 0.355
     - 0.043
     - 3.267
   * - ``update_pipe``
     - 0
     - 0.997
     - 0.980
     - 0.387
     - 2.364
   * - ``window_walker``
     - 0
     - 0.876
     - 0.825
     - 0.487
     - 2.188
   * - ``hole_cam``
     - 0
     - 1.092
     - 0.911
     - 0.037
     - 2.040
   * - Others and the tree's dummy loads
     - 0
     - 0.862
     - 1.034
     - 0.119
     - 2.015
   * - Total
     - 13.265
     - 5.425
     - 5.164
     - 1.727
     - 25.581

The macros' 13.3 mW include 5.6 mW that sign-off adds for each macro instance, and they do not change with the logic. The flip-flops and their clock, 10.6 mW, are where the saving lies. The top's own cells draw 10.0 mW of the block's 214.7 mW. Its largest units are ``retx_merge`` (7,349 cells) and ``status_parser`` (6,022), which this release leaves as they are.

Change plan
-----------

Each change has its reason in the measurement. The estimates were made before the change and the savings are those of the flat synthesis after it.

.. list-table::
   :header-rows: 1
   :widths: 5 55 20 20

   * - Change
     - What changes
     - Estimate
     - Flat synthesis after it
   * - C1
     - The release FIFO keeps even and odd positions apart (8 + 8). A pair of pushes fills one even and one odd position, so each entry is written from one handle only. Order, room and start rules stay.
     - -400 cells
     - 43,975 with C2 (-944)
   * - C2
     - The bank of a held write-buffer entry is computed from its index rather than stored.
     - -500 cells
     - (with C1)
   * - C3
     - Each entry of a register array that is written in few cycles gets a clock gate (the ``clock_gate`` wrapper, test enable on ``scan_en``) whose enable is the entry's old load condition: write-buffer entries, hole-table entries, release FIFO entries, and then walker slot fields and range-queue entries, the queue's five output entries and the twelve counters. The hold multiplexer goes, and idle entries draw no clock power.
     - -3,000 cells, and clock power
     - 39,447 with the first three arrays, 36,633 with all but the counters
   * - C4
     - The write buffer has 14 entries, and each write-buffer credit comes back at the edge that writes the bank, merges or drains (the returned count was registered and held each credit one cycle longer). Bank spacing and the scrub start below half the credits (7). The update-pipeline model returns its credits at the edge too.
     - -1,500 cells
     - 37,301 (with C1 to C3 on the first three arrays)

With every change a synthesis outside the flow gave 37,004 cells, and the flow's own synthesis in the layout run at commit ``b5bd9fc`` gave 36,686 (sign-off's ``synth_cells``), 18.3% below release 1.2. The two differ by the queue's output-gate enable, which was rewritten in between without changing its logic, and by the mapping's scatter. The counters' gates save 65 cells in ``cfg_regs``, but the total rose by 371 over the run without them, because the technology mapping of the other units moved by up to 220 cells each. Runs of one RTL with small changes elsewhere scatter by a few hundred cells, so the figures above are good to about that.

Write-buffer depth
~~~~~~~~~~~~~~~~~~

The write buffer is the largest unit, so its depth was tried first. Every write-buffer credit is taken in cycle 1 and held until the write leaves: about four cycles for a NACK, two for a notification, and the walker keeps two tokens. At one NACK and one notification a cycle the reservations alone hold about ten credits, and the NACK, token and notification thresholds (3, 4 and 5) keep more in hand. The reservations, not the entries in use, therefore set the depth. The partition bench's ``workload`` and ``bank`` runs gave these figures.

.. list-table::
   :header-rows: 1

   * - Entries
     - Credit return
     - Spacing and scrub
     - Descriptors and releases in 4,096 cycles
     - Bank run, 125 NACKs
   * - 8
     - registered
     - 4
     - 1,516 and 1,279, fail
     - 250 cycles, fail
   * - 12
     - registered
     - 6
     - 3,295 and 3,056, fail
     - 245 cycles
   * - 12
     - registered
     - 4
     - 3,308 and 3,071, fail
     - 243 cycles
   * - 14
     - registered
     - 7
     - 4,076 and 3,839, fail
     - 244 cycles
   * - 12
     - at the edge
     - 6
     - 4,067 and 3,821, fail
     - 245 cycles
   * - 13
     - at the edge
     - 6
     - 4,096 and 3,983, fail
     - 244 cycles
   * - 14
     - at the edge
     - 7
     - 4,096 and 4,096, pass
     - 244 cycles

Fourteen entries with the credit returned at the edge keep about the margin that sixteen had with the registered return. The run with 12 entries and the registered return also failed the random run of seed 2, where register 8 read ``0dc6`` against the model's ``0dc7``. Twelve entries were not taken, and that miss was not followed up. A smaller buffer would need the reservations themselves to shrink, for example by taking the credit later than cycle 1, which the plan leaves for a later release.

Walker read-ahead
~~~~~~~~~~~~~~~~~

The walker is the largest unit after the store, and its eight read-ahead slots with their loads, write-back updates and pending bits take about 3,000 cells. With four slots, as the update-pipeline model holds, the flat synthesis gave 34,735 cells on top of C1 to C4. The partition bench then failed its random runs of seeds 1 and 2, where ``TX_NEXT_ACK_LOW`` read ``0342`` against ``035f`` and ``07c0`` against ``07cb``. With half the read-ahead the walk ends later than the bench allows, so the slots stay at eight.

Checks of the changes
~~~~~~~~~~~~~~~~~~~~~

``signoff run --only lock,design,bench,coverage,mutants`` on the partition passed with all changes: 15 bench items, coverage, and 26 of 30 mutants with the same four survivors as release 1.2. The top's benches passed (16 items). The sustained workload still gives 4,096 descriptors and 4,096 releases in 4,096 cycles and the NACK latency is 5 cycles. The bank run takes 244 cycles for 125 NACKs, one more than before. ``make model`` passed its nine runs with the earlier credit return. ``scripts/reset_xsim.sh`` passed after the queue's output gates were written without a compare of the generate index in a port connection, which Icarus rejected. A bounded model check (SymbiYosys, ``abc bmc3``) of the new release FIFO against the old one, with the same inputs and the same reset, found no difference in any output up to depth 23, which covers more than two wraps of the FIFO at two pushes a cycle. It was stopped there and proves nothing beyond that depth.

Register clock gates at the clock tree
--------------------------------------

The first placed trial (the flow on 128 um with C1 to C3 on the first three arrays, 6 threads) showed how the tree builder treats the new gates. It puts their clock pins on a shallow tree of its own, with the macros' pins, and builds a tree of one or two levels below each gate. The registers behind the 48 gates then arrived 10 ps after the mean of the others (265 against 256 ps at the slow corner, placement parasitics), and the tree reported 164 ps of setup skew between a gated register and the clock pin of its gate, which only the gates' enables see.

Hold repair after that tree inserted 4,517 hold buffers, against 1,252 in release 1.2's flow. The gated registers' data paths lost their hold multiplexer and are now a multiplexer or less from the registers that feed them, so most need a delay cell to meet the flow's 20 ps hold margin. At 0.058 um2 for ``HB1xp67`` they add about 200 um2 more than release 1.2's, against about 450 um2 that the gates saved at the tree.

Two ways of hanging the register gates on the register tree were tried on the same placement. Moving each gate to the tree net whose arrival plus its measured delay met the registers' mean loaded the mid-level tree buffers with 48 more pins, and the mean itself moved from 246 to 302 ps in four rounds, with the gated registers between -8.5 and +52.5 ps from it. The tree builder's ``-balance_levels`` option left the tree as it was. The flow therefore leaves the register gates where the tree builder puts them. The macro gates are still hung on the register tree by their delay, but no longer on a buffer below a register gate, where a macro would be clocked only while that gate was enabled.

Review
------

The change plan was reviewed once, as the design review describes in its section on release 2.0. The review found no failing case. It ran the partition bench with a checker bound into the store, which checked about 300,000 reads and the credit balance in every cycle without an error, and three of the model's runs. Its five remarks are answered there.

Outline
-------

The partition's outline was derived again from the placement of this RTL in the old 128 um outline (flow run at ``b5bd9fc``'s RTL, 6 threads), as the first sizing did. The placed standard cells take 5,093 um2 (43.8% there). With 8% growth from the tree, hold repair and routing, 54% needs 10,186 um2 of free area, and the nine macros with their 2 um halos take 4,198 um2. The core is then 14,384 um2, 119.9 um on a side, and with the 1.08 um core margin the partition is 122 x 122 um (14,884 um2, 9.2% less than 128 x 128). The die follows as 4 x 122 + 3 x 12 + 20 = 544 um by 2 x 122 + 20 + 8 = 272 um (147,968 um2, 8.3% less).

First layout run
----------------

``make signoff`` ran at commit ``b5bd9fc`` on 8 threads, with the partition's sign-off on 4 cores beside the top's flow. It started from an empty ``build/`` in the working clone, at 00:29, and the partition reached its GDS without a router violation. Its sign-off gave SIGNOFF OPEN, with 27 checks passed and only the synthesis goal open (36,686 cells against 35,000). A second run of the partition's sign-off on the same build with ``--record`` wrote its figures to ``runs/signoff.csv`` and gave the same verdict.

The top's sign-off stopped at once with SIGNOFF ERROR, because the ``[power]`` sources that ``make lectoure_rlc-power-sources`` had written held the bump report's lines between the two lists (line 776). The script now takes only the lists' own lines, and the target validates the configuration it writes. Run again by hand, the top's sign-off failed on one pin:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_ring_node.request_wdata[2]$_DFF_P_/D 0.3238 ns (at most 0.32)

The pin is fed by a ``BUFx3`` about 128 um away, near the north edge. The partition's route repair stage, run on the routed top, rerouted 894 nets (798 with the hold margin at 10 ps) and stopped both times with DRT-1231 at scan inputs that it had not touched, ``u_status_parser.port_beat[11]`` and ``u_retx_merge.u_west_column3.skid_data[44]``. The top's flow now ends with a stage that swaps the driver of every net over the slew limit for its SLVT flavour of the same footprint (``flow/common/slew_swap.tcl``, commit ``ed6cab3``). It swapped ``place5133`` from ``BUFx3_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL`` and left no miss, and the top's final stage ran again on its result. Apart from the slew, the first top sign-off passed every check but ``record`` (the figures of release 1.2) and ``levels`` (open, because the partition is). After the stage the top's sign-off passed 28 checks, the same two apart, with the worst slew at 318.7 ps. A second top sign-off on that build with ``--record`` gave SIGNOFF OPEN, with 28 checks passed and only ``levels`` open, and wrote the top's figures to ``runs/signoff.csv``.

.. list-table:: Release 1.2 and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First layout run of 2.0
     - Release 2.0
   * - Partition cells at synthesis
     - 44,919
     - 36,686
     - 34,478
   * - Partition cells placed and routed (sign-off's ``placed_cells``)
     - 48,202
     - 41,085
     - 39,503
   * - Partition standard-cell area
     - 6,344 um2
     - 5,630 um2
     - 5,492 um2
   * - Partition outline
     - 128 x 128 um
     - 122 x 122 um
     - 122 x 122 um
   * - Block outline
     - 568 x 284 um
     - 544 x 272 um
     - 544 x 272 um
   * - Partition power, sustained workload
     - 25.6 mW (sequential 5.4, clock 5.2)
     - 19.8 mW (sequential 2.3, clock 2.6)
     - 19.0 mW (sequential 1.9, clock 2.3)
   * - Block power, sustained workload
     - 214.7 mW
     - 168.7 mW
     - 161.9 mW
   * - Setup at SS, partition and top
     - +8.6 and +78.3 ps
     - +23.2 and +65.0 ps
     - +23.4 and +59.5 ps
   * - Hold at FF, partition and top
     - +10.6 and +10.1 ps
     - +16.2 and +17.8 ps
     - +12.2 and +19.4 ps
   * - Flat timing, func setup at SS and hold at FF
     - +8.4 and +11.0 ps
     - +18.0 and +13.4 ps
     - +19.1 and +12.9 ps
   * - Partition insertion, mean at SS (sign-off) and latest (own script)
     - 203.3 and 225.5 ps
     - 238.9 and 270.5 ps
     - 250.1 and 286.0 ps
   * - Block insertion, mean at SS (sign-off) and latest (own script)
     - 425.5 and 473.3 ps
     - 416.6 ps and 490.3 ps
     - 434.6 and 501.8 ps
   * - Skew in a partition and across the block (own script)
     - 26.8 and 74.8 ps
     - 40.7 and 93.4 ps
     - 59.2 and 83.2 ps
   * - Partition utilization, routed
     - 54.5%
     - 55.6%
     - 54.2%
   * - Scan flip-flops of the block
     - 47,200
     - 45,720
     - 45,800

Selects and more clock gates
----------------------------

The first layout run left the synthesis goal open at 36,686 cells. A hierarchical synthesis of that RTL (``make area-report``) gave these units, and a count of the flip-flops whose D input is fed back from their own output through one or two cells found about 650 that still hold their value through a multiplexer.

.. list-table:: Largest units after C1 to C4, hierarchical synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Largest cone
   * - ``window_store``
     - 16,499
     - 1,085
     - 3,989 cells into the buffer's data words, 4,337 into the banks' inputs
   * - ``window_walker``
     - 7,024
     - 894
     - 1,547 cells into the slots' fields
   * - ``update_pipe``
     - 6,776
     - 1,060
     - about 1,100 cells into the run queue (``exp_run``, ``run0``, ``run1``)

Two changes followed from it, with function and timing at the ports unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - Change
     - What changes
     - Reason
   * - C5
     - A register behind a clock gate takes its new value through one AND-OR level, with one term for each source in the old priority order, and a source's term can be the zero that an idle gate never loads. This applies to the write-buffer entries (the walker's term uses its registered write valid), the walker's slot fields (the held value stays only for the pending bit) and the queue's output entries (the last entry's gate no longer opens on a pop alone, which reloaded its own value). The banks' row address is one AND-OR of their accesses in the arbitration's order, and an idle bank gets row 0.
     - The priority chains kept a multiplexer level for a choice that the gate already makes
   * - C6
     - Clock gates with the old load condition as the enable on the skid buffer's two data registers, the command registers of cycle 0b, the ACK base with its offsets, the last NACK's SN, the named range and the two queued runs of ``update_pipe``. ``update_pipe`` and ``window_skid`` take ``test_enable`` from ``scan_en``.
     - About 450 of the flip-flops that still held their value through a multiplexer

The flat synthesis of each form, outside the flow at 2 to 4 threads, gave these counts (``synth_stat``, which counts the nine macros too). The mapping moves by a few hundred cells between forms that differ little, so each was synthesized rather than estimated.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Form
     - Cells
     - Placed worst setup
   * - Commit ``5c5a7e2`` (the first layout run's RTL)
     - 36,695
     - 63.3 ps
   * - C5 with the walker's term on its slot and the bank data also as AND-OR
     - 35,461
     -
   * - The same with C6
     - 34,778
     - 14.4 ps
   * - C5 as a plain priority chain for every array (terms taken when the others are not)
     - 36,014
     -
   * - C5 on the write buffer only (walker's term on its slot), bank inputs as before
     - 35,348
     -
   * - The same with C5 on the walker slots and the bank address
     - 34,639
     -
   * - Taken: the same with the walker's term on its registered write valid, with C6
     - 34,487
     - 4.6 ps

The forms with a term for each source, which may be zero when no gate opens, map smaller than the priority chains, although both give the same loaded value. Placed in the 122 um outline (flow to ``3_place``, 4 threads), the first full form lost setup margin at two places. The bank write data had the drain's late grant in every bit's select (18 ps at ``wd_in``), and the write buffer's gate enables, which share the walker's slot choice, reached 14.4 ps because that choice now also drove 74 data terms. The bank data went back to its chain, and the walker's term now takes ``walker_write``, a register output, since the gate opens for the walker only when the walker writes. With that form every clock-gate enable has more than 120 ps and the bank inputs about 70 ps at placement. The worst path, 4.6 ps at placement with ideal clocks, ends at ``u_update.count_wrap`` through ``s3_forward``, a flip-flop of drive 1 with 12 loads and 161 ps of slew. Placement does no setup repair in this flow, and every other path had more than 60 ps.

The taken form placed 4,864 um2 of standard cells in the 122 um outline, against 5,038 um2 for the first layout run's RTL there (design area less the 3,170 um2 of the nine macros). With the sizing rule's 8% growth this gives 120.2 um on a side. Both routed partitions of release 2.0 grew by more than 8% from placement to route, 11.8% in the first layout run and 12.9% in the release run below, because the registers behind clock gates take about 4,600 hold buffers. With the 12.9% of the release run the rule gives 122.0 um, and that run's routed partition is at 54.2% utilization. The outline therefore stays at 122 um. A 120 um outline would put the routed utilization near 57%, inside the window but 3 points above the target. The decision to keep 122 um was first taken on a wrong figure, with too small a macro area subtracted (5,007 um2 and 121.4 um), and the release run's growth was measured after it.

Checks of C5 and C6
~~~~~~~~~~~~~~~~~~~

- ``signoff run --only lock,design,bench,coverage,mutants`` on the partition passed: 15 bench items with the same figures (4,096 descriptors and releases in 4,096 cycles, NACK latency 5 cycles, 125 bank NACKs in 244 cycles), coverage, and 27 of 30 mutants. The survivors are the queue's read enable held at 1 at its macro, a constant bit of the idle ``older_front`` value, and the value that clears ``poll_newer``. In the run of the first full form, ``!pdu_slot[7]`` stuck at 0 in the walker's term survived. It would show only if the PDU write and the walker's write chose one entry in one cycle, which the free-entry choice (highest against lowest) and the credits do not allow, so no test can catch it. The taken form keeps that term, and its draw did not pick it.
- The top's ``lock``, ``design``, ``bench`` (16 items) and ``coverage`` passed.
- ``scripts/reset_xsim.sh`` passed.
- ``make lockstep`` (``scripts/lockstep/``) simulates the partition of commit ``5c5a7e2`` and the working tree side by side with the same inputs and compares every output port in every cycle. It runs legal traffic after the interface specification with random back-pressure, random values on every input, and random values with SNs steered into the window, from all-zero, all-one and random start values, in Verilator and Icarus. On the taken form it compared 31.7 million cycles in 33 runs without a difference. ``make lockstep-selftest`` inverts one select in a copy and the mismatch is reported at cycle 78 on ``retx_data``. With ``scan_en`` toggling the two versions differ, because an open gate loads where the old enable held. That is expected and is not compared. The comparison is random simulation, not a proof, and no run had two of the write buffer's writers choosing one entry in one cycle.
- C5 and C6 came after the plan's review and were not reviewed. The lockstep runs stand in for that.

Release run
-----------

One ``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone at commit ``44da3fa``, with an empty ``build/``, on 8 threads, and exited 0 after 9,507 s (2 h 38 min). The flow's synthesis gave 34,478 cells, as the trial outside the flow had, and the placement repeated the trial's 4.6 ps. After the clock tree (no setup repair there) the worst setup was -72.1 ps, at the write buffer's gate enables from ``u_update.exp_valid``, against -125.5 ps in the first layout run, and the repair after global routing brought it to +21.1 ps. The hold repair at the clock tree inserted 4,635 buffers. The route repair stage met its aims before its first round (setup +23.4 ps, hold +11.9 ps), and the top's slew stage swapped no driver.

::

   SIGNOFF PASS rlc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lectoure_rlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ownchecks: PASS
   exit 0 after 9507 s

Every goal passed: ``synth_cells`` 34,478 (at most 35,000), the partition's ``die_area_um2`` 14,884 (at most 14,884) and ``power_mw`` 18.969 (at most 25.6), and the top's ``die_area_um2`` 147,968 (at most 147,968) and ``power_mw`` 161.9 (at most 214.7). The run wrote ``runs/signoff.csv``. The own checks gave flat ``func`` setup +19.1 ps at SS and hold +12.9 ps at FF, ``shift`` hold +12.6 ps at FF, the latest register clock 501.8 ps from the top port with 83.2 ps of skew across the block, 286.0 ps and 59.2 ps inside a partition, 54.2% routed utilization, channels of 11.968 um and a spine of 20.02 um, SLVT shares of 6.4% and 5.9%, and a scan shift of 8 chains and 45,800 flops (longest 5,934) with no error in 2,192 checked bits. The partition's mutants were 27 of 30 (90.0%) and 100% in control, the top's 86.7% and 90.0%, and the top's worst slew at SS 282.8 ps.

The partition's sustained-workload power falls from 25.6 to 19.0 mW (-26%), with 1.9 mW sequential and 2.3 mW clock against 5.4 and 5.2 mW in release 1.2, and the block's from 214.7 to 161.9 mW (-25%). On the same build ``signoff run --release`` gave SIGNOFF PASS at both levels, with 29 checks passed at the partition and 30 at the top. ``make handoff`` on that build wrote, read back and listed the 26 views of release 2.0 in ``build/handoff/MANIFEST``, which names commit ``44da3fa`` with one changed file in the tree, ``runs/signoff.csv``, as the run's ``--record`` had rewritten it. The committed ``runs/signoff.csv`` equals that file. ``make ci`` in a clean clone at ``1df07b4``, whose sources equal the release commit's, passed in 14 min 18 s.
