Last RTL changes before freeze
==============================

Two failing bench runs and the partition's worst routed path called for the last changes to the RTL. Each is in its own commit, with the bench figures before and after.

Hole-table entries held by covered ranges
-----------------------------------------

The top bench's ``holes`` run gives a bearer 15 held segment descriptors and one free hole-table entry, with ``retx_ready`` low. A STATUS then NACKs SN 4 bytes 120 to 180, which SN 4's existing entry covers, SN 4 bytes 160 to 260, which it does not, and a segment of SN 22. The first error came at cycle 629:

::

   expected sn 4 ... so 160..260, seen sn 20

The covered lookup had reserved the last free entry in cycle 1 and kept it until cycle 3, so the uncovered range one cycle behind found the table full and went to ``HOLE_FULL`` with nothing queued, while SN 22 took the entry. The interface specification takes a range whole only when the table is full, and a second NACK of one SN sees the table as the first left it.

The fix takes the reservation out of cycle 1. Cycle 2 finds the two lowest free entries, and cycle 3 takes the first, or the second when the lookup one cycle ahead has just committed to the first. An entry is used only by a range that queues a descriptor.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before
     - After
   * - Top, 12 runs
     - 11 pass, ``holes`` fails (4 errors)
     - 12 pass
   * - Partition, 11 runs
     - 10 pass (``bank`` fails)
     - unchanged by this fix

One-bank NACK rate
------------------

The partition bench's ``bank`` run sends a STATUS that acknowledges 1,000 SNs and NACKs the 125 of them whose bank is 0. It took 1,279 cycles from the first descriptor to the last, against 249 for one NACK every two cycles:

::

   ERROR cycle 2439: one-bank NACKs at 1279 cycles for 125, slower than one every two cycles

NACK intake waited for the walker. Each NACK pushed its range into an eight-entry FIFO that the walker emptied only as it passed the range, and a walker held below a NACKed SN writes each of the seven acknowledged SNs between two NACKs back in the acknowledged state, one a cycle, and dropped its read-ahead at each jump.

Each NACKed SN now carries a mark in its window entry (state 1 or 3, the low bit being the STATUS parity), posted also when the NACK queues nothing, and the update pipeline sends the walker the lowest SN of the STATUS still to be marked. The walker decides an SN from that front and the mark, and passes a marked SN without a jump. The range FIFO stays for long ranges, which the walker still jumps over, and a range that finds it full is left out. A mark two STATUS PDUs old would look current, so marks are trusted only while the previous walk reached the highest ACK_SN of every earlier STATUS; otherwise the STATUS runs from the FIFO as before and intake waits when it is full. While fewer than eight write-buffer credits are free, a NACK read waits a cycle after a read of the same bank and the walker keeps off that bank, so each write-back drains into the gap. About 60 flops were added.

The walker also registers the bank of each read address with the address. The routed partition's worst path (-8.2 ps at SS) ran from the walker's read index through the bank decode into the arbiter's write choice and a macro's data pins, and that decode now comes from a register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``FIGURE bank_cycles`` for 125 NACKs
     - 1,279
     - 243
   * - Partition bench
     - 10 of 11 runs
     - 11 of 11 runs
   * - Top bench
     - 12 of 12 runs
     - 12 of 12 runs
   * - Sustained workload, both levels
     - 4,096 retransmissions and releases in 4,096 cycles
     - unchanged
   * - ``FIGURE nack_latency``
     - 5 cycles
     - 5 cycles

The Murphi model of the update pipeline (``model/update_pipe.m``) describes a walker that clears a mark with a write and matches neither the FIFO walker nor this one. It was not changed or run for this release.

Release-merge bearer bits after the freeze
------------------------------------------

This change was made after RTL freeze. Its reason is the RTL comparison of the top's whole sign-off run, which found 12 of 4,173 registers unmatched. Six of them are in ``u_release_merge``:

::

   unmatched registers u_release_merge.u_east.u_output.out_data[20]
   unmatched registers u_release_merge.u_root.u_output.out_data[21]
   unmatched registers u_release_merge.u_west.u_output.out_data[20]

with the ``skid_data`` bit of each. The column nodes wrote the constant bearer number of each input into bits 22 to 20, so 24 registers held a constant once loaded (bits 21 and 20 of the four column nodes, bit 21 of the west and east nodes and of both east skid buffers). These registers have no reset, and Yosys's ``opt_dff`` replaced each one by its constant. The data input of the registers after them then became the node's own ``grant_b`` in the netlist, while in the RTL it stays a select of two registers that the comparison could not pair. A proof on the RTL finds the difference in one step, with ``g_column[2]`` holding bit 20 at 1, ``g_column[3]`` at 0 and ``u_east.grant_b`` low. The same equality holds unconditionally in the synthesized release merge.

Each node now adds the one bearer bit that its own grant decides, above the data it passes on: bit 2 at a column node, bit 0 at the west and east nodes and bit 1 at the root. The root reorders the three bits into bits 31 to 29 of ``rel_data``. No bearer register holds a constant, and synthesis keeps every register of the RTL. The skid buffers and ``merge_node`` are unchanged.

The old and new ``release_merge`` were compared in a Yosys miter of their ports, with every register starting at 0 and reset free, as an AIGER model in ABC. ``dprove`` reports the networks equivalent, ``pdr`` proves the property with an inductive invariant, and ``bmc3`` finds no difference in 60 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Registers of ``release_merge``, RTL
     - 448
     - 424
   * - Registers after synthesis (``synth -flatten -noabc``)
     - 424
     - 424, the same names
   * - Bearer registers replaced by constants
     - 24
     - 0
   * - Top bench (``signoff run --only lock,design,bench,coverage,mutants``)
     - 16 of 16 items
     - 16 of 16 items
   * - Top coverage, lines and branches
     - not recorded
     - 99.0% and 97.9%
   * - Top mutants, all and control
     - both draws met
     - 90% of 30 and 85% of 20

The RTL comparison of the fourth routed top (``signoff run --only``, on a netlist synthesized from the RTL before this change) proved all 4,123 registers and 1,624 partition inputs equal to the changed RTL, those of ``u_retx_merge`` included. Its bits 72 and 73 have the same cause, and a matching recoding of ``retx_merge`` was proven equal to it in the same way, but it was not taken, since the comparison no longer fails there.

Hole-table recoding, not taken
------------------------------

The partition's RTL comparison pairs the hole table's registers wrongly (``signoff/pending``). A recoding was tried: each entry's fields held as registers in the generate block, and the update pipeline's copies of the lookup registers (``s2_start`` to ``s3_end`` and the SN) passed to ``hole_cam`` instead of kept twice. Yosys proofs (``equiv_make``, ``equiv_simple``, ``equiv_induct``) found ``hole_cam`` and ``update_pipe`` equal to the frozen modules, and a synthesis kept 942 hole-table flops one to one with the RTL, for 1.0% more cells. The partition's mutant draw, which follows the text of the changed expressions, then fell to 25 of 30 against a bar of 26. The five survivors were judged, by reading the RTL and without a proof, to be unreachable or without effect at any output: a bank clock gate and the queue's read enable held on, an SN bit of the window entry that is written and never read, the idle value of ``older_front`` (2031 for 2047) and a write-buffer slot that the credit reserve keeps free. The recoding was therefore left out, and the RTL comparison of the hole table stays open. The ``holes`` run and the write-buffer phase of the ``bank`` run, written for it, were kept, and pass on the frozen RTL.

After the release run, the partition was built again with this recoding alone (``runs/hole_table_recoding.patch`` on commit ``f85b878``, ``make rlc_window-final`` on 8 threads beside the release run's sign-off, 66 minutes) and checked with ``signoff run signoff/rlc_window.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,slack,electrical`` on 4 cores:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL (release run)
     - Recoded hole table
   * - RTL comparison
     - 2,531 registers and 593 macro inputs differ
     - passes (5,598 of 5,630 registers proved, the rest over random cycles; 738 of 738 macro inputs)
   * - setup at SS
     - -5.3 ps
     - +15.8 ps
   * - hold at FF
     - +13.9 ps
     - +8.1 ps
   * - slew
     - 41 pins over, 374 ps
     - none over, 309 ps
   * - gate-level runs
     - 12 of 24 (bench fault, corrected since)
     - 24 of 24
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30 (bar 26), 20 of 20

The recoded partition fails only the mutation bar, by one mutant, on survivors that are judged above to have no effect at any output. Its setup and slew differ from the release run's through placement, not through the recoding. The top was not rebuilt on it, and DRC, LVS, IR and the clock checks were not run on it.

Reserved window-entry bits after the freeze
-------------------------------------------

This change was made after RTL freeze. Bits 63:56 of a window entry held SN[17:10] on the new-PDU write and the NACK write-back, and 0 on the walker's write. Nothing read them, because the SN is rebuilt from TX_Next_Ack and the window index, so they were carried through the write buffer and into the banks for no function. The specification now gives them as reserved, and every path writes them as zero (``update_pipe.sv``, ``post_data`` and ``pdu_write_data``). Synthesis then drops the write buffer's flip-flops for these bits.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Partition bench, coverage, mutants (``signoff run --only lock,design,bench,coverage,mutants``)
     - pass, 86.7% and 100% of mutants
     - pass, 86.7% and 100% of mutants
   * - Partition registers at synthesis
     - 5,472
     - 5,325

Update-pipeline model faults after the freeze
---------------------------------------------

These changes were made after RTL freeze. Their reason is the update-pipeline model, brought to the frozen walker and pipeline, which gave three counterexamples against its atomic reference (the specification, section Models and checks), and a fourth once every run kept the reference strict. Two of them were replayed on the partition bench as the ``marks`` and ``freed`` cases, which end the ``release`` and ``segments`` runs and failed there. The third has a model trace only, and the fourth is given at the end of this section.

Stale mark
~~~~~~~~~~

A STATUS whose NACK run waits in the expander for queue room still finishes its walk by jumping that run's range, so the marks of the STATUS two before stay in the window for a while. The next STATUS has their parity, trusts marks and skipped the lowest SN by ``head_skip``, which compared neither the older front nor the SNs in cycles 2 to 4. Its walk then ended without the release that it acknowledged, and the handle leaked:

::

   ERROR cycle 24128: not settled after 3000 cycles: 0 descriptors, 1 releases (first SN 5120) and 0 retx_done pulses outstanding

The walker now skips an SN by its mark only under the same condition that a release needs (``head_clear``), so the older STATUS's run has written its own mark first.

Freed hole entry
~~~~~~~~~~~~~~~~

A whole-PDU NACK and a segment NACK of one SN follow each other while a segment descriptor of that SN is outstanding. When its ``retx_done`` lands after the segment NACK's hole-table lookup (cycle 1) and before the whole-PDU NACK reads the SN (cycle 3), the whole PDU is queued, and the segment NACK still took the freed entry as seen and not covering. Both descriptors left:

::

   ERROR cycle 6617: retx_valid with no descriptor expected: sn 2000 handle 2001 so 200..65535 ... segment 1

The hole table now carries the entries that a lookup saw and hit to cycle 3 as one bit each, and only those still valid count. The table then agrees with the pending state that cycle 3 reads, and a pending SN without a valid entry waits for a whole PDU, which covers any range. The bench model of the ``freed`` case takes the pulse ahead of its STATUS, since the pin pulse lands inside that window, and it expects the whole PDU alone.

Passed repeat
~~~~~~~~~~~~~

An SN that an earlier STATUS acknowledged can lie inside a NACK's range. The walker passed it with the lower edge (``head_cover_pass``) as soon as nothing older was in flight, while a segment NACK repeating the range's last SN was still kept, because clipping works from the lower edge at ACK time. Cycle 3 then read an index outside the window, which with a full window holds the SN 1,024 above. The walker now passes such an SN only below the front, and while the STATUS is open the front stays on the last SN already named (``named_end - 1``), which a segment NACK may still repeat. The walker therefore waits at most until the next NACK or the END for that SN.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Partition bench (12 runs)
     - ``release`` and ``segments`` fail on the ``marks`` and ``freed`` cases
     - 12 of 12 pass
   * - Partition coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``, 4 cores)
     - not run with the two cases
     - pass, 86.7% and 100% of mutants, the same four survivors as before
   * - New bench on the old hole table, and on the old walker and update pipeline
     - -
     - ``segments`` fails with 3 errors, and ``release`` with the error above, so both cases still catch their fault
   * - Sustained workload (``FIGURE sustained_*``)
     - 4,096 each per 4,096 cycles
     - unchanged

Poll retransmission over a released SN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once every run of the update-pipeline model kept its reference strict, the ``options`` run failed at depth 16 with ``cycle 3 reads an entry outside the window``. With one SN in the window and a STATUS that acknowledges it, the walker released that SN by ``head_release`` in the cycle in which ``poll_inject`` put a run for TX_Next - 1, the same SN, into the expander. ``poll_busy`` rose only a cycle later, and the compares against cycles 2 to 4 do not reach the expander. The entry still read as sent and not pending, since an unblocked release writes nothing back, so cycle 3 would have queued a descriptor carrying the released handle. An injection in the cycle after the release took the same path, because the occupancy falls only when the lower edge moves. The fault was there before the three fixes above, and the tolerant reference had hidden it.

The expiry is now claimed first (``poll_claim``), which raises ``poll_busy`` and stops the walker from the next cycle. The run is injected only while no release is still on its way into TX_Next_Ack (``walker_advance`` of 0), and the claim is dropped if the window has emptied. The first version claimed the pending request one cycle after the expiry, and the top bench's ``poll`` run then failed:

::

   ERROR ring cycle 589: bearer 2 register (target 2 address 1a) read 0002, expected 0001

At a tick divider of 7, the retransmission restarted the timer one cycle later, after the next tick, and the run's register check met a second expiry. The expiry is now claimed in its own cycle, so the retransmission enters the pipeline and restarts the timer in the same cycle as before, and the run passes with the same ``FIGURE poll_expiry_cycles`` (75). The partition bench passes 12 of 12 runs.

The partition bench's ``pollrace`` case, at the end of the ``window`` run, gives the expiry at 35 offsets around the release. On the update pipeline before the fix it failed at one offset:

::

   ERROR cycle 12816: descriptor sn 4960 handle 4961 so 0..65535 poll 1 segment 0 bearer 0 reserved 000000 carries a released handle

With the fix every run passes. The partition's mutant draw then has a fifth survivor, ``occupancy != 11'd0`` stuck at 1 in ``poll_claim``, and the bar is missed with 25 of 30 (``signoff run --only lock,design,bench,coverage,mutants``, 3 cores). That mutant claims an expiry while the window is empty. The claim is then dropped a cycle later, unless a notification accepted in the expiry's cycle has filled the window, and in that case the retransmission enters one cycle earlier. The interface leaves that cycle free, so no bench run can tell the mutant apart at the ports, and the miss stands in the pending list.

Checks at the macro pins
------------------------

The macro models now check their own pins in every bench that uses them, so the RTL is unchanged. The single-port model is instantiated only as a window bank, and it gives an ``$error`` when a write carries a one in bits 63:56, which the window entry reserves and writes as zero. Both models give an ``$error`` when a clock edge reaches a port in a cycle that does not use it, because each macro clock passes through ``clock_gate`` on its enable to keep the clock to the cycles that access the macro. The message names the macro instance (the bank is ``g_bank[N]`` in the path), the row and the bits. A first version bound checkers into the models from the partition bench, and sign-off's design check rejected it:

::

   fail bench/inside: 2 places where the bench reaches inside the design: tb/rlc_window_tb.sv:93 bind fakeram7_128x64, tb/rlc_window_tb.sv:101 bind fakeregfile_128x64

Each check was shown to fail once with the partition bench on a copy of the RTL outside the repository. The copy set the reserved field of the update pipeline's posted write to 20 hex, or held the enable of the bank clock gate or of the queue's write clock gate high, each behind its own plusarg. The ``holes`` run passes with no fault and stops at the first error with each fault:

::

   [227000] %Error: fakeram7_128x64.sv:40: Assertion failed in rlc_window_tb.dut.u_store.g_bank[0].u_bank.u_macro: ... row 0 written with reserved bits 61 set (63:56 = 00100000)
   [1000] %Error: fakeram7_128x64.sv:37: Assertion failed in rlc_window_tb.dut.u_store.g_bank[0].u_bank.u_macro: ... bank clocked in a cycle with no access (row 0)
   [1000] %Error: fakeregfile_128x64.sv:33: Assertion failed in rlc_window_tb.dut.u_queue.u_queue.u_macro: ... write clock ran with no write (word 0)

Both columns below come from ``signoff run signoff/rlc_window.toml --only lock,design,bench,coverage,mutants -j 3``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Partition bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Coverage, lines and branches
     - 100% and 99.0%
     - 100% and 99.0%
   * - Mutants, all
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20

The bank clock gate's enable held at 1 (mutant 8) and bit 61 of a bank's write data held at 1 (mutant 13) are now caught by the ``holes`` run. Three survivors remain. The queue's read clock gate enable held at 1 at the macro's ``ren_in`` pin (mutant 12) leaves the read clock on the real enable, so the macro reads in the same cycles as before, and the level of ``ren_in`` while its clock is stopped is not specified. The idle value of ``older_front`` (mutant 18) and ``occupancy != 11'd0`` held at 1 in ``poll_claim`` (mutant 27) change no port, as before. Sign-off then reported that nothing failed under the pending row of the partition's mutant bar, and the row was removed, with the top's ``levels`` row that followed it. The top bench passed its 16 items with the new models (``signoff run signoff/lectoure_rlc.toml --only lock,design,bench -j 3``). Gate-level simulation was not run with them before the next whole run.

The reserved-bit check was taken out again in the closure run for release 1.1. The top's gate-level runs start from random register values and simulate the partition from its RTL, whose write buffer drains its random state into the banks before the reset reaches it, so every run failed on that check. The model has no reset from which to tell those writes apart. The clock check stays, and stands down when the scan shift simulation passes ``+scan_shift``, because ``scan_en`` holds every clock gate open in shift. The partition then catches 26 of 30 mutants, with bit 61 of the write data a survivor again (``runs/release_1_1.rst``).

The reserved-bit check is back in the bank model, and a bank now leaves its first 16 writes unchecked. In the top, ``rst_n`` reaches the partition's registers at the sixth ``clk`` edge after it falls (two synchronizer stages, two stages of ``reset_pipe`` and the partition's own register), so a bank takes at most six writes from its start state, and in the partition bench at most two. Every later write must carry zeros in bits 63:56. The check stands down under ``+scan_shift`` with the clock check.

Both benches were run from the RTL with Verilator's random start (``+verilator+rand+reset+1`` and ``+verilator+rand+reset+2`` with seeds 1 to 3), which fills the partition's registers as the top's gate-level runs do. A copy of the model that printed every write with a reserved bit set found such writes in all 48 top runs and all 48 partition runs, in the first four writes of a bank and by 7 ns in the top, and in the first two writes of a bank by 2 ns in the partition. Without its allowance the check would have failed every one of these runs, as it failed the gate-level runs of release 1.1. The survivor with bit 61 of bank 3's write data held at 1 was applied to a copy of the RTL outside the repository, and every partition run then stops at its first write to that bank after the allowance, for example in ``workload``:

::

   [197000] %Error: fakeram7_128x64.sv:44: Assertion failed in rlc_window_tb.dut.u_store.g_bank[3].u_bank.u_macro: ... row 16 written with reserved bits 63:56 = 00100000

.. list-table::
   :header-rows: 1

   * - Run, one core, Verilator 5.046 on the bench files of each design
     - Result
   * - Partition bench, 12 runs
     - 12 pass, 1.4 s together
   * - Partition bench on the RTL copy with bit 61 of bank 3 held at 1
     - 12 fail on the check
   * - Partition bench from all ones and from three random starts, 48 runs
     - 48 pass
   * - Top bench, 12 runs
     - 12 pass, 20 s together
   * - Top bench from all ones and from three random starts, 48 runs
     - 48 pass
   * - ``scripts/scan_shift.sh`` on the partition's final netlist of release 1.1
     - pass, 526 bits checked, no error from the models
   * - ``scripts/reset_xsim.sh``
     - pass

Sign-off ran with the new model on the build of the uninterrupted closure run, at ``a09aa5f`` (``signoff run --only lock,design,bench,gatesim,coverage,mutants`` at each level). The partition passed its benches and 24 of 24 gate-level runs and caught 27 of 30 mutants (90.0%) and 20 of 20 in control. The top passed its benches and 24 of 24 gate-level runs, with 27 of 30 and 17 of 20 as before. ``scripts/scan_shift.sh`` on the netlists of both levels passed with the new model. The three other survivors stay as described above. A copy of the partition bench outside the repository gave a tick on an empty window with the timer running, and notifications one and two cycles after it, which shows the ``poll_claim`` survivor at the ports. With one notification the poll retransmission leaves one cycle earlier, and with two it carries the first SN instead of the second. The interface allows both, because a notification accepted later than the cycle after the tick may or may not be included.

Poll timer stop of release 1.2
------------------------------

The RTL of release 1.1 stays as it is. Release 1.2 changes ``poll_timer``, ``update_pipe`` and ``rlc_window`` through ``eco/poll_timer.patch``, which ``make`` applies to a copy of the sources, so that the released layout could be changed by ECO. The partition bench's ``pollcancel`` case failed on the released RTL, and the timer ran on for 40 cycles behind a good ACK_SN above the retransmitted SN. The cause, the patch and the bench figures before and after are in the record of the functional ECO for release 1.2.

Release 1.2's patch applied to the sources
------------------------------------------

The patch of release 1.2 now stands applied in ``rtl/`` and ``tb/``, so that the sources hold the signed-off function and later releases start from it. Nothing else changed. ``signoff run --only lock,design,bench,coverage,mutants`` on both levels at the commit that applied it passed: the partition 15 bench items and 26 of 30 mutants with the same four survivors as release 1.2, the top 16 bench items.

Area recovery of release 2.0
----------------------------

Release 2.0 changes the partition's RTL to take area and power back out at unchanged function. Each change has its reason in the measurement of release 1.2 by unit, and the run record Area recovery for release 2.0 gives each saving and the trials that were not taken.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Change
     - Reason
   * - ``release_fifo``
     - Even and odd positions are kept apart, so each entry is written from one handle only.
     - 1,306 cells of write select for 320 flip-flops
   * - ``window_store``
     - The bank of a held entry is computed from its index. The buffer has 14 entries, and the returned count is no longer registered, so a credit comes back at the edge of its write.
     - The write buffer is the largest unit (19,898 cells kept apart). Its depth is set by the credits' reservations, and 14 entries sustain the workload once credits come back a cycle earlier.
   * - ``update_pipe``
     - The buffer depth is a parameter, and bank spacing and the scrub start at half of it.
     - Follows the store
   * - ``window_store``, ``hole_cam``, ``release_fifo``, ``window_walker``, ``retx_queue``, ``cfg_regs``
     - Register arrays written in few cycles have a clock gate on each entry (``clock_gate``, test enable on ``scan_en``), whose enable is the entry's old load condition.
     - Hold multiplexers on about 3,200 flip-flops, and the clock power of idle entries
   * - ``rlc_window``
     - Passes ``scan_en`` to the units that now hold clock gates, and sets the buffer depth.
     - Follows the units
   * - ``window_store``, ``window_walker``, ``retx_queue``
     - A gated register takes its new value through one AND-OR term for each source, in the old priority order, and the banks' row address is one AND-OR of their accesses.
     - 3,989 cells of write select into the write buffer's data words and 1,547 into the walker's slot fields after the first layout run
   * - ``window_skid``, ``update_pipe``
     - Clock gates on the skid's data registers, the command registers of cycle 0b, the ACK base, the last NACK's SN, the named range and the two queued runs, each with its old load condition as enable.
     - About 450 flip-flops that still held their value through a multiplexer

The partition bench, coverage and mutants (26 of 30, the same four survivors) and the top bench passed at commit ``b5bd9fc``, and ``make model`` passed its nine runs with the model's credits returned at the edge. The last two rows came after the first layout run, to meet the synthesis goal. At commit ``44da3fa`` the partition bench, coverage and 27 of 30 mutants and the top bench passed, and ``make lockstep`` found no difference at the partition's ports against commit ``5c5a7e2`` in 31.7 million cycles. The run record Area recovery for release 2.0 gives each form's synthesis and placement.

Segment repeats of an acknowledged SN after a late STATUS
---------------------------------------------------------

A STATUS whose NACKs name one SN that an earlier STATUS had acknowledged, once whole and then nine times as a segment, stopped the partition for good when an older STATUS had arrived late before it. The extra partition bench's ``repeats`` run (``tests/extra/README.rst``) sends that input. On the RTL of ``573a3f7`` all twelve commands were accepted, and then ``nack_ready`` stayed low:

::

   ERROR cycle 415: STATUS C: nack_ready still low 64 cycles after the last command was accepted
   ERROR cycle 438: STATUS C: TX_NEXT_ACK reads 15, expected 30
   ERROR cycle 503: STATUS D: command 1 of 2 (ACK sn 40) not accepted within 64 cycles, nack_ready low since cycle 439, 0 of 2 commands accepted

The late STATUS left the walker without trust in its marks, so every range had to go into its eight-entry range queue, and every segment repeat pushed a range of the one SN. The walker stood on that SN, which was acknowledged and covered by the head range, and could pass it only below the posted front, which stays at ``named_end - 1`` while the STATUS is open. The ninth range waited in cycle 0b for room and the walker waited for the END behind it.

A kept NACK whose last SN lies below ``named_end`` now offers no range (``update_pipe``, ``range_push``). Only a segment repeat can be such a NACK. An earlier range of the same STATUS ends at or above its SN, the walker pops ranges in order and only once its position has passed them, and its position never falls, so such a range always reached the head behind the walker and was popped there as stale. The walk is the same apart from that cycle.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before (``573a3f7``)
     - After (``39364b6``)
   * - Partition extra bench, ``repeats``
     - fails (7 errors, STATUS D never taken)
     - passes, ``nack_ready`` never low in STATUS C, ``NACK_STALE`` 10, TX_Next_Ack 30
   * - Partition extra bench, ``depth`` seeds 1 and 2
     - pass
     - pass, the same RUN lines
   * - Locked benches of both levels (``signoff run --only lock,design,bench``)
     - pass
     - pass, 15 and 16 items, with the same figures

``make lockstep`` against ``5c5a7e2``, the RTL that the last comparison had used, found a first mismatch in 13 of its 33 runs, all of them ``traffic`` runs, which send segment repeats: ``retx_data``, ``rel_valid`` or ``nack_ready`` differ from cycle 251 (Verilator, seed 3) to cycle 48,010 (Icarus, seed 1). The ``uniform`` and ``steered`` runs passed. A copy of the new RTL that prints every kept NACK below ``named_end`` put the first such NACK before the first mismatch in each of the four Verilator seeds (cycle 245 against 251 in seed 3, 347 against 8,082 in seed 1), as expected from a walk that no longer spends a cycle on each stale range. The comparison stops at a first mismatch, so it does not show the two forms equal after it. The benches with the reference model pass on the new form. ``LOCKSTEP_BASE`` now defaults to ``39364b6``, so that later changes are compared against the repaired RTL.

Segment repeats below the highest named SN
------------------------------------------

A segment NACK of the last SN that the previous NACK named was kept as a repeat wherever that SN lay. A NACK dropped because earlier NACKs of its STATUS had named its SNs still loads ``prev_last_sn``, so the next segment NACK could repeat an SN below ``named_end - 1``. Two parts of ``update_pipe`` take a repeat to lie at ``named_end - 1``, and both went wrong. Clipping is off for a repeat, so the NACK kept every SN from its own up to its last SN, those that earlier NACKs had named included. The walker's front, which waits at ``named_end - 1`` while the STATUS is open, did not cover the lower SN, so the walker could pass it and TX_Next_Ack move beyond it, and the pipeline then read a window entry that a new PDU could hold. The extra partition bench's ``overlap`` and ``reuse`` runs send the two inputs (``tests/extra/README.rst``). On the RTL of ``2f8f314``:

::

   ERROR cycle 412: descriptor sn 10 handle 110 so 100..65535 poll 0 segment 1 bearer 0 reserved 000000, expected sn 12 handle 112 so 0..200 poll 0 segment 1 bearer 0 reserved 000000
   ERROR cycle 533: END: MAX_RETX_REACHED reads 1, expected 0
   ERROR cycle 3747: retx_valid with no descriptor expected: sn 10 handle 1134 so 0..5 poll 0 segment 1 bearer 0 reserved 000000

A segment NACK is now a repeat only while the previous NACK's last SN is also the highest SN named so far (``prev_top``, loaded with ``prev_last_sn``). It is set when that NACK moved ``named_end`` to one above its last SN, or when its last SN already was ``named_end - 1``. Any other segment NACK is clipped to ``named_end``. The other repair, a repeat that keeps only its own SN and a front that follows the previous NACK wherever it ended, was not taken. The walker can pass an acknowledged SN before the dropped NACK that names it arrives, so the front cannot guard it, and a NACK that keeps two separate SNs would need a second run from cycle 0b. The reference model of the locked partition bench still keeps the previous NACK's last SN wherever it lies. Its tests send no NACK below an earlier one of the same STATUS, so they do not reach the difference. The two new runs therefore check values written in the bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before (``2f8f314``)
     - After (``b31fd2a``)
   * - Partition extra bench, ``overlap``
     - fails (10 errors): SN 10 as a segment, SN 11 a second time, ``MAX_RETX_REACHED`` 1
     - passes: SN 12 alone, ``NACK_CLIPPED`` 1, ``MAX_RETX_REACHED`` 0
   * - Partition extra bench, ``reuse``
     - fails (5 errors): a descriptor of SN 10 with the handle of SN 1,034
     - passes: no descriptor, ``NACK_DROPPED`` 2
   * - Partition extra bench, ``depth`` seeds 1 and 2, ``repeats``
     - pass
     - pass, the same RUN lines
   * - Locked partition bench (``signoff run --only lock,design,bench``)
     - pass
     - pass, 15 items, with the same figures
   * - ``make model``
     - pass, 9 of 9
     - pass, 9 of 9

``make lockstep`` against ``39364b6`` passed 31 of its 33 runs. The two Verilator ``steered`` runs of seed 23 that start from all zeros and all ones differ in ``retx_data`` at cycle 462,088, while ``retx_valid`` is low (a copy of the bench that prints ``retx_valid`` at a mismatch showed 0). Those starts compare data ports in every cycle, and the hold register of cycle 0b still held a NACK that had just been processed, so the run that the expander loads and does not take differs. The same seed from a random start, which compares data only while its valid is asserted, passes. A copy of the RTL that printed every processed NACK that the two forms take differently found none in these runs before the mismatch. In the ``traffic`` runs it printed 25 to 2,451 segment NACKs a run that the new form no longer takes as repeats. Every one of them lay at or above ``named_end - 1`` and was dropped, and those runs pass. ``LOCKSTEP_BASE`` now defaults to ``b31fd2a``.

The interface first stated the exception for the highest SN that the STATUS had named so far. The design takes the highest SN kept after clipping to ACK_SN - 1: ``prev_top`` compares the previous NACK's last SN with ``named_end - 1``, and ``named_end`` follows the kept range. The two differ when a NACK is clipped at ACK_SN - 1 and a segment NACK of its highest kept SN follows, for example ACK 30 and NACK 25 with range 7 (SNs 25 to 31 named, 25 to 29 kept), NACK 29 (dropped) and a segment NACK of SN 29. The design sends the segment of SN 29 without raising its count, which is safe because the walker's front waits at that SN. From commit ``9b77f6d`` the interface, the specification, the README and the extra bench's notes state the rule for the highest SN kept. The RTL comment in ``update_pipe.sv`` uses "named" in the sense of ``named_end`` and was left, so that the RTL stays that of run 6.

From the same commit the repository's copy of the locked reference model follows the narrowed rule too: it keeps the offset of the highest SN kept in the STATUS (``highest_kept``, -1 after each ACK), and the exception and the held count need the NACK's first offset to equal it. It still moves TX_Next_Ack only at END, so the ``reuse`` run keeps its values written in the bench. A scratch copy of the extra bench, not kept, ran two inputs against the model as well as with values written in it, on Verilator, seed 1:

.. list-table::
   :header-rows: 1

   * - Input
     - RTL of ``b31fd2a``, model of ``9b77f6d``
     - RTL of ``b31fd2a``, model of ``a4029bc``
     - RTL of ``2f8f314``, model of ``9b77f6d``
   * - ``overlap``, checked against the model
     - passes: 3 descriptors, 27 releases
     - fails (2 errors): the model expects a segment of SN 10, the design sends SN 12
     - fails (13 errors)
   * - The clipped input above, with values written in the bench (segment of SN 29, bytes 100 to 200, ``NACK_DROPPED`` 1, ``NACK_CLIPPED`` 1, ``MAX_RETX_REACHED`` 0 with ``MAX_RETX`` 2)
     - passes
     - passes
     - passes
   * - The clipped input, checked against the model
     - passes
     - passes
     - passes

On run 6's build at ``9b77f6d``, ``signoff run signoff/rlc_window.toml -j 4 --release`` and ``signoff run signoff/lectoure_rlc.toml -j 8 --release``, side by side, gave SIGNOFF PASS with 29 and 30 checks passed in 821 s and 1,879 s. Every item's text and note equals that of the ``--release`` runs at ``b5122e1`` but for the paths of the output folders, the locked benches (``bench``, 15 and 16 items), the coverage (99.8% of lines and 98.4% of branches at the partition) and the mutant draws (27 of 30 and 26 of 30) among them.
