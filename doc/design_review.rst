Design review
=============

The plan was checked against the requirements by working concrete cases through it and recomputing its budgets. Each row gives a failing case that the plan allowed, its severity, the change made and the run that covers it. DR-01 to DR-12 came from that review. DR-13 to DR-17 were found afterwards, when the window and ARQ rules were worked through against the requirements. R-1 to R-3 were found at closure, after the release run. E-1 to E-5 came from the review of the plan for the functional ECO of release 1.2. The review of the area recovery plan for release 2.0 found no failing case, and the later review of its selects and further clock gates found no fault in the change. Both are described after the table, with C-1 and C-2 from the later review.

Bench runs are named as the partition bench (P) or the top bench (T) selects them with ``+test=NAME``, and a run is named only where its checks judge the row's case. The two Murphi models run with ``make model``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With ``retx_ready`` low, a 20-SN NACK run is accepted while the queue has three free words. SNs already in cycles 1 and 2 and the rest of the run are still written, so the tail overtakes the head and descriptors are lost. Stride-8 NACKs overflow the write buffer the same way.
     - high
     - Credits for a queue word and a write-buffer entry are taken in cycle 1, and the expander waits there without them. The write buffer has 16 entries.
     - P ``stall`` (505 descriptors held with ``retx_ready`` low, and single NACKs that meet a full queue in every pipeline phase), P ``bank`` (NACK bursts that keep the write buffer deep)
   * - DR-02
     - Two segment NACKs of SN 300 in one STATUS raise its count twice, and a repeat in the next STATUS, while the first descriptor still waits, raises it again and queues a second full copy.
     - high
     - The count rises at most once per SN in one STATUS and not while the SN is pending. A pending range queues no second word.
     - P ``segments``, which judges the count through ``MAX_RETX_REACHED`` with ``MAX_RETX`` at 2. Message model
   * - DR-03
     - SN 150 is NACKed, then acknowledged. ``retx_done`` carries no SN, so the walker either waits for a pulse that has already come and hangs, or frees a handle whose descriptor is still queued.
     - high
     - Queue words are numbered in write order, the entry keeps its latest number and the partition counts ``retx_done``. A pending SN is not released.
     - P ``release`` (acknowledged while the descriptor waits at the port, and while its ``retx_done`` is on its way), judged by the bench's check that no handle leaves while a descriptor carrying it is pending. Message model
   * - DR-04
     - ACK_SN 120 with NACKs of 101 and 106. The walker has read 100 to 103 ahead as sent and releases 101 before the NACK of 101 is written back, so the queued descriptor of 101 carries a freed handle.
     - high
     - Releases are decided from the NACK-range FIFO, and every write-back also updates the walker's read-ahead buffer.
     - P ``release`` (ACK_SN followed at once by NACKs just above the lower edge, 24 rounds). Pipeline model
   * - DR-05
     - With one free hole entry, two segment NACKs of different SNs in consecutive cycles both see it free. Two segment NACKs of one SN in consecutive cycles take two entries with one key.
     - medium
     - A free entry is reserved in cycle 1, and cycle 1 also compares the SNs in cycles 2 and 3.
     - P ``segments`` (one free entry, then two segment NACKs of different SNs or of one SN), P ``holes`` (table filled by back-to-back lookups), T ``ordering``, T ``holes`` (covered range ahead of an uncovered one with one free entry)
   * - DR-06
     - After a core reset alone, an old STATUS with ACK_SN 1,700 releases stale handles and moves TX_Next_Ack past TX_Next. A NACK outside the window queues a handle that the bearer does not own.
     - high
     - ACK_SN and every NACK are checked against the window before any read. Bad fields are discarded and counted, and a core reset empties the window.
     - P ``window`` and P ``reset``, each with a stale STATUS in the first cycle after a core reset
   * - DR-07
     - Bearer 5's window fills while its lower edge is NACKed again and again. Its next notification holds the shared new-PDU link and the other seven bearers stop.
     - high
     - One ``pdu_full`` bit per bearer, set while the window cannot take the notifications in flight. The buffer manager holds back that bearer only.
     - T ``full``
   * - DR-08
     - A ring read of a partition register is cut by a core reset while the ring side still synchronizes the acknowledge. The read data are cleared under it and returned as a good response.
     - medium
     - Crossing data sit in registers without reset that load only while the handshake is idle. A reset clears only the handshake, and a cut read answers with the error bit.
     - T ``resets``, which cuts reads of ``POLL_PDU`` in random partitions with each reset kind in each ring cycle of the transfer and the two after it. The register holds neither 0 nor its reset value of 16, and a good answer must carry the held value, or 16 after a core reset. A copy of the RTL whose read-data hold register clears on a core reset fails the run in ring cycles 6 and 7 of the transfer
   * - DR-09
     - NACKs of SN 8, 16, 24 and on all map to bank 0 with the bank taken as SN[2:0]. NACK reads win the bank, the write buffer fills and the rate halves.
     - medium
     - Bank hash SN[2:0] xor SN[5:3] xor SN[8:6], a merging write buffer, and a stated rate of one every two cycles for NACKs that still share a bank.
     - P ``bank`` and T ``holes`` (one-bank bursts at one NACK every two cycles). No bench run measures the rate of stride-8 NACKs, because the stride phases of P ``workload`` and T ``workload`` check only the descriptors
   * - DR-10
     - The spine registers were clocked with the partition pins, so each spine-to-partition path carried the partition's insertion of about 270 ps as skew and needed hold repair on some 1,600 inputs.
     - high
     - The spine registers are balanced against the partitions' registers using the partition's timing view, near 550 ps from the port.
     - ``scripts/clock_insertion.tcl`` on both routed netlists of the release run with the sign-off's SS parasitics: 62.4 ps of skew over the spine's and all partitions' registers, 446.5 ps latest insertion from the port. ``scripts/flat_timing.sh`` on the same netlists, both modes at SS and FF: hold +34.3 ps (SS) and +15.0 ps (FF)
   * - DR-11
     - The macro clocks were ungated. At 2.15 mW a clock pin plus the added estimates, a partition's macros draw about 27 mW (over 2 W/mm2), and the top's 1.5% drop share reads 2% to 4% at a 50 um bump pitch.
     - high
     - Each macro clock goes through ``clock_gate``. The M8 and M9 mesh and a bump pitch of about 40 um are sized for 3 W/mm2.
     - Sign-off power and IR on the sustained workload (release run): the partition draws 25.9 mW and drops 0.24% over its M6 pins. With three M8 and three M9 straps under each bump and M7 straps every 5.4 um, the top drops 1.05% on VDD and 0.82% on VSS, within the 1.5% share
   * - DR-12
     - The planned 106 x 106 um partition held 4,000 um2 of cells at 54.5% with 1 um halos. The flow's 2 um halos give 61%, and the 8% to 24% growth to routing gives 66% to 76%.
     - medium
     - The partition is sized from the first synthesis, 5,682 um2 of placed cells plus 8% growth at 54% with 2 um halos, which gives 128 x 128 um in a 568 x 284 um die.
     - Floorplan check of the placed partition in CI (``scripts/check_floorplan.sh``). ``scripts/utilization.tcl`` on the routed partition of the release run: 55.2%
   * - DR-13
     - A legal run NACKed with SOstart above SOend (the offsets apply to different SNs) was dropped, and its SNs were then released as acknowledged. A run starting below TX_Next_Ack was dropped whole.
     - high
     - Offsets are applied per SN after expansion, runs are clipped to the window, and an offset that does not fit is taken as the whole PDU and counted.
     - P ``window``
   * - DR-14
     - The 10-bit descriptor number wraps after 1,024 words. An SN finished long ago then reads as pending, so its release waits and a whole-PDU NACK of it queues nothing.
     - high
     - 14-bit numbers in the entry's reserved bits, and a background scrub that renumbers entries that are not pending in idle bank slots.
     - P ``wrap``, T ``wrap``, T ``probes`` (pending SNs whose numbers straddle 2\ :sup:`14`)
   * - DR-15
     - A late STATUS NACKs an SN that an earlier STATUS acknowledged and released. Its handle is queued again and later freed a second time.
     - high
     - A NACK of an acknowledged SN is ignored and counted, and the walker passes acknowledged entries without a release.
     - P ``window`` (a late STATUS that NACKs an acknowledged SN and a released one). Message model
   * - DR-16
     - A STATUS cut short after some NACKs cannot be discarded whole, because those NACKs have already queued descriptors and raised counts.
     - medium
     - Fields before the cut take effect. END with the error bit stops releases below the last complete NACK, and the PDU is counted.
     - T ``parser`` (a PDU cut at every byte, E1 left set after the last NACK), P ``window``
   * - DR-17
     - The poll counters and timer drove no output. A lost poll was never repeated and the bearer stopped.
     - high
     - ``pdu_poll`` per bearer. On expiry TX_Next - 1 is retransmitted with the poll bit.
     - P ``window`` (its poll phase), T ``poll``
   * - R-1
     - The utilization check (``scripts/utilization.tcl``) printed that the 54% target is a goal, not a limit, and failed only on a bad input. No utilization figure could make it fail.
     - medium
     - The specification states the window around 54% that a routed partition must reach, and why. The script fails outside it, and its self-test sees it fail on a shrunk partition.
     - The own checks (``scripts/ownchecks.sh``), and the self-test in CI (``scripts/selftest_ownchecks.sh``)
   * - R-2
     - Window entry bits 63:56 (SN[17:10]) were written and never read, because the SN is rebuilt from TX_Next_Ack and the window index. They were carried through the write buffer for no function, and the paths disagreed, since the walker wrote them as zero while the new-PDU path and the NACK write-back wrote SN bits.
     - low
     - The bits are reserved and written as zero on every path (``post_data`` and ``pdu_write_data`` in ``update_pipe.sv``).
     - The partition's RTL comparison and gate-level runs of the rebuilt partition
   * - R-3
     - CI ran for 27 to 30 minutes against an aim of 20.
     - low
     - CI's function checks run beside the partition's flow.
     - The CI run's time
   * - E-1
     - A poll retransmission restarts t-PollRetransmit in or after the cycle in which a good ACK_SN above its SN takes effect. The timer runs on for a poll that is already answered and expires again, counting ``POLL_EXPIRED`` and setting ``pdu_poll`` with nothing to poll for. TS 38.322 stops the timer on a STATUS that acknowledges POLL_SN whatever the order inside the block.
     - high
     - The partition keeps the last good ACK_SN and compares it with POLL_SN in every cycle, and the restart makes the retransmitted SN POLL_SN. A good ACK_SN above it keeps the timer stopped in every cycle order, and one at or below it leaves the restart standing (DR-17).
     - P ``window``, whose cases ``pollcancel`` (an ACK_SN above the retransmitted SN at 25 offsets around the expiry and the restart) and ``pollstands`` (an ACK_SN at and below it) fail on release 1.1's RTL. ``pollstands`` fails there only where the ACK_SN lies above the poll PDU's SN, which release 1.1 kept as POLL_SN
   * - E-2
     - DR-08 had no run that could fail. The top bench accepted a good answer with data 0 for a read cut by a core reset, which is DR-08's failing case, because a request that reaches the node after the reset is answered with the reset value and SCRATCH resets to 0.
     - medium
     - The ``resets`` run reads ``POLL_PDU`` written to a value that is neither 0 nor its reset value, cuts the read with each reset kind in every ring cycle of the transfer, and rejects a good answer with data 0. It runs in the main bench, because it judges the released design, which passes it.
     - T ``resets``, seen to fail once on a bridge whose read-data hold clears on a core reset
   * - E-3
     - Flip-flops that the ECO adds are plain flops from synthesis. Left so, they sit outside every scan chain, and a chain that loses a removed flop changes its polarity, because the scan flop has only QN.
     - medium
     - Each new flop is swapped for its scan twin and takes the chain place of a removed flop, and an inverter stands in for a removed flop that no new one replaces, so each chain keeps its length parity.
     - The floorplan and scan check on the ECO'd partition (``make signoff``) and the scan shift in the own checks
   * - E-4
     - The top's sign-off, left as configured, would judge the released partition: its ``levels`` check would read the release 1.1 run, and its GDS, DRC, LVS and hand-off would carry the released partition in all eight places.
     - high
     - The top's ECO configuration names the ECO'd partition's run, views and GDS, and the top's GDS is streamed again from its unchanged DEF with the ECO'd partition. ``[frozen]`` holds the top's own layout unchanged.
     - The top's ECO sign-off (``levels``, ``frozen``, ``drc``, ``lvs``)
   * - E-5
     - The own checks read fixed paths of the released build, so after the ECO they would still time and shift the released partition.
     - medium
     - ``scripts/ownchecks.sh`` takes a variant, and for release 1.2 reads the ECO configurations' netlists and parasitics, the ECO'd databases and the patched RTL.
     - The own checks in ``make signoff``

Review of the release 2.0 change plan
-------------------------------------

The change plan for release 2.0 (the run record Area recovery for release 2.0) was reviewed against the requirements, the specification and the changed RTL. The review worked through forwarding from the 14-entry write buffer into cycle 2 and into the walker, the write-buffer credits with the return at the edge of the write, the enables of the clock-gated register arrays, the hole table against lookups in flight and frees, scrub and walker writes against NACK write-backs, and throughput under bank conflicts. It found no case that fails at the partition's ports.

Besides reading the RTL, the review ran the partition bench with a checker of its own bound into ``window_store``. In every cycle the checker required that every write that needs an entry gets one, that no two entries hold one index, that free credits, held entries and credits taken but not yet written add up to 14, and that every NACK and walker read returns the newest value of its index in cycle 2. No error was found in the 12 bench runs, with about 300,000 reads checked. The checker is not part of the repository. The review also ran three of the model's runs (``update_pipe.drain``, ``update_pipe`` and ``update_pipe.options``), which passed. The equality of each clock gate's enable with the old load condition was shown by reading only.

The review made five remarks without a failing case. The pipeline model keeps 8 credits over 4 entries kept by index, so a full buffer or two entries of one index cannot occur in it, and only the earlier credit return is checked there. The specification still gave the old sizes, which it no longer does. The plan said the flow would hang each register clock gate on the register tree, which was tried and dropped, as the run record describes. The drain decision now reaches the credit counter in the same cycle, and the write buffer's gate enables end at clock gates clocked early, so both paths are read in the timing reports of the layout runs. In the random bench runs ``pdu_ready`` was low for more cycles than before (413 against 188 cycles in one run), while the sustained workload and the bank run were level or better. The interface lets a ready output fall without a transfer, and every throughput figure passes.


Review of the selects and further clock gates
---------------------------------------------

The select and clock-gate changes made after the first layout run of release 2.0 (C5 and C6 in the run record Area recovery for release 2.0) came after the reviewed plan. They were reviewed afterwards against the requirements, the specification, the interface specification and the change of ``rtl/`` from ``5c5a7e2`` to ``44da3fa``, by reading every changed register and by Verilator runs outside the repository. The review found no fault in the change.

With ``scan_en`` at 0, each changed register loads the value that it loaded at ``5c5a7e2`` in every cycle in which its gate opens, from any state. The AND terms of a register are one-hot in the old priority order, and at least one of them is active whenever its gate is open, so the value of no active term is never taken. The walker's term in a write-buffer entry is qualified by ``walker_write``, and the entry's walker slot is 0 unless ``walker_write`` is set. A bank's enable is exactly the OR of its six access terms, so only a bank that is not clocked sees row 0 as its address. The queue's last output entry opens only on a push, and a pop at a count of five leaves it beyond the count. Every new gate enable equals the old load condition.

The review worked these cases through, and each holds in functional operation:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two writers of the write buffer in one cycle (posted write-back, PDU write, walker write, merge)
     - The posted write takes the lowest free entry, the PDU write the highest and the walker the lowest but the posted one, and the credits keep at least as many entries free as writers need. In the review's runs two writers wrote in one cycle over 22,000 times and all three in 558 cycles, with the fewest free entries at 4, and no entry was chosen twice.
   * - The walker's term on ``walker_write`` rather than on its slot
     - Equal at the ports in 936,637 compared cycles. The term's qualifiers act in normal traffic, and the locked bench fails both mutants that drop one (32 and 40 of 45 runs).
   * - A gate enable and its data terms at one edge after a stall
     - Both come from signals of the same cycle. Stalls of cycle 0b and of the skid buffer were covered in over 400,000 cycles.
   * - ``scan_en`` toggling with every gate open, then a capture
     - See C-1.
   * - A reset in the middle of a gated write
     - Every enable is masked by a reset register, and a write at the reset edge lands in an entry whose valid bit that edge clears.
   * - The queue's last output entry, which no longer reloads on a pop alone
     - 4,316 pops at a count of five and 4,317 pushes into the entry, without a difference.
   * - An idle bank at row 0 beside a scrub or walker read
     - Reads and writes never share a bank in a cycle, and an idle bank's gate is shut, so its address is not sampled.

The review ran the partition of ``44da3fa`` beside that of ``5c5a7e2`` under the locked partition bench, 45 runs (the twelve sign-off runs, three named cases and random seeds 1 to 30) and 936,637 compared cycles, with checks of the write buffer bound into the store. It found no difference at the ports, no entry chosen by two writers, no index held twice and a credit sum of 14 in every cycle. Ten runs from random start values and 3.6 million cycles of the lockstep bench with resets inside the traffic gave no difference, and ``scripts/reset_xsim.sh`` passed. Gate-level, scan shift and capture simulation, formal equivalence and ``make model`` were not run by the review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - ``scan_en`` high for single cycles during functional traffic (0.2% of cycles) opens every gate, and a register whose terms are all inactive then loads 0 where ``5c5a7e2`` held it. The walker's slot fields and the queue's last output entry are cleared, and ``retx_data`` first differs in cycle 407 of seed 1.
     - low
     - None. The interface holds ``scan_en`` at 0 in functional operation, in shift every flop takes its scan input, and at capture each gate follows its functional enable again.
     - No capture simulation exists. The sign-off's equivalence checks compare with ``scan_en`` at 0, and ``scripts/scan_shift.sh`` shifts the chains
   * - C-2
     - The locked partition bench's random run fails on seeds 15 and 22, which the sign-off does not run: ``TX_NEXT_ACK_LOW`` is read while a walk that started late still moves TX_Next_Ack (``reads 04d7, expected 0505`` in cycle 4,161). The ports equal those of ``5c5a7e2``, and seed 15 fails on release 1.2's function as well.
     - low
     - None in the design. The bench's settling allowance of 16 cycles does not wait for the walker, and the interface gives no bound for that settling. The bench is locked.
     - ``tests/extra/depth12.sh``, which passes both seeds with a settling of 200 cycles

The review's checks of the write buffer now stand in the repository as the project's own. ``make checkers`` binds a one-writer check, the credit balance and a store checker against a shadow of the window into every ``window_store`` of both benches, ``make checkers-selftest`` sees each fail on a planted fault, and ``make store-proof`` proves one writer per entry on ``window_store`` (``scripts/checkers/``). They do not count at a release.


Review of the clock tree of release 2.1
---------------------------------------

The plan for the partition's gated tree (run record Clock tree of release 2.1, sections Plan and Review of the plan) was reviewed against the requirements, the specification and the integration notes, with sessions on copies of a tree trial's database and of release 2.0's build. The review worked through, on the trial c4's database, a gate's enable path for setup after the tree, hold from ungated into gated registers and the reverse, the scan chains and their port slacks, and the macro clock pins under their gates, and by reading the top's balance against the partition's mean arrival, whose flow it did not run. These cases held, and it found the five faults below. Their fixes are in the tree that the release takes (run record, section The tree as taken).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - The plan copied each register gate once for each group of its registers. The 407 copies and the tree that they need (494 sinks and 153 buffers against 87 and 25) run on the free-running clock: on the tree estimate at TT the always-toggling clock power rose from 1.97 to 3.72 mW, and the routed trial r1 drew 19.94 mW against release 2.0's 18.97 mW, all of it in the clock network.
     - high
     - No copies. Each gate keeps its registers and drives one leaf buffer for each group of them, through a middle level where the leaves are many, and the delay stages that set its arrival stand behind it, so that all of these switch only while the gate is open (``gate_leaves.tcl``, ``gate_delay.tcl``). On the tree estimate the free-running part is 1.93 mW (trial e14).
     - Clock power of each trial at TT (run record, Trials after the review), and ``power_mw`` at both levels in the release run
   * - T-2
     - ``scan_order.tcl`` read the chains from ``scan_chains.txt`` and wrote the new order over it, so a second tree stage on the same placement failed (``scan_order: chain 0 ends on 0 scan output cells``).
     - medium
     - The chains are traced from each ``scan_in`` port through the database, and the file is only written.
     - Trial d1, whose tree stage ran twice and gave the same chains
   * - T-3
     - Every copy hung on its gate's own enable and ``scan_en`` nets, which left 16 nets over the fanout limit of 32 until global routing, where the worst setup endpoint was an SE pin at -106.7 ps.
     - low
     - Falls with the copies: each gate keeps its one enable pin.
     - The tree stage's repair of trial e14 and the release run's ``electrical`` check
   * - T-4
     - The reordered chains left a placement buffer on an old shift wire driving nothing, and every chain changed its first and last flop.
     - low
     - Loose shift wires and their buffers are removed after the order. Each chain keeps its ports, not its ends.
     - Trial d1, and the release run's ``structure`` check and ``scripts/scan_shift.sh``
   * - T-5
     - The specification's sections Register clock gates and Floorplan still described release 2.0's tree.
     - low
     - Both sections describe the tree that the release takes.
     - The specification of release 2.1
