Functional ECO for release 1.2
==============================

Release 1.2 fixes the t-PollRetransmit fault of release 1.1 by ECO on the signed-off layouts and adds a bench run for the design review's DR-08. The RTL, benches and flow of release 1.1 stay as they are, so ``make signoff-base`` still rebuilds it. The fix is ``eco/poll_timer.patch``, which ``make`` applies to a copy of the sources in ``build/eco/src``. The copy is synthesized with the frozen synthesis script, the changed registers' cones are copied from that netlist into the released routed partition, and the top's GDS is streamed again with the ECO'd partition.

The two faults
--------------

**t-PollRetransmit restarted after the ACK.** Release 1.1 stopped the timer on a pulse that a good ACK_SN above POLL_SN raised when its STATUS left the wait for the previous one, and only while the timer ran. A poll retransmission's restart in or after that cycle won, so the timer ran on for a poll that was already answered and expired again. Release 1.2 keeps the last good ACK_SN in the update pipeline and compares it with POLL_SN in the poll timer in every cycle, and a poll retransmission's restart makes the retransmitted SN POLL_SN, unless a notification with the poll bit came after the retransmission entered the pipeline. The interface specification (Poll, and the ordering table) gives the rule and the cycle in which it takes effect.

The partition bench's ``window`` run ends with three poll cases. ``pollcancel`` places the ACK of a good ACK_SN above the retransmitted SN at 25 offsets from 7 cycles before the expiring tick to 17 after it. They reach an ACK before the expiry (7 offsets), between the expiry and the restart (6), in the cycle of the restart (1) and 1 to 11 cycles after it (11). ``pollstands`` gives an ACK_SN at the retransmitted SN, one below it, and at it with the poll bit on the SN before, at the same offsets. ``pollrace`` sweeps the expiry across the walker's release of the last SN. The same bench on release 1.1's RTL, with the patched benches (a copy of the partition's configuration on ``build/eco/base-src``, outside the repository), fails ``window`` with 20 errors, the first ones:

.. code-block:: text

   ERROR cycle 13670: timer runs on behind an ACK_SN above the retransmitted SN, offset -2
   ERROR cycle 13691: POLL_EXPIRED is 8 after further ticks at offset -2, expected 7
   ERROR cycle 13765: register 0000001a reads 0008, expected 0007
   ERROR cycle 13865: timer ran on for 40 cycles at offset -1 and 40 at the offset before

A Verilator build of the cases alone on release 1.1's RTL gave 20 errors in ``pollcancel``, 11 in ``pollstands``, all in its third pass, where release 1.1 kept the poll PDU's SN as POLL_SN, and 8 in ``pollrace``. With the patch, every partition and top run passes.

Under the new rule an ACK stops the timer one cycle after it takes effect, and the walker releases the last SN at least 8 cycles later, so a poll expiry can no longer meet that release from the ports. ``pollrace`` keeps its acceptance rule but no longer reaches the cycle that the fourth model fault needed. The closest expiring tick came 16 cycles before the release word. That hazard is now covered only by the update-pipeline model's ``options`` run.

The update-pipeline model holds the poll claim, the injection, the walker stop and the drop, which the patch does not change. It leaves out the timer, its stop and its restart, so the model was not changed and ``make model`` was not run again.

**DR-08 had no run that could fail.** The top bench's ``resets`` run now writes ``POLL_PDU`` of a random partition to a value between 0x0100 and 0xFEFF, and cuts a read of it with the core reset alone, the ring reset alone and both, each at its 40 ns minimum, in every ring cycle of the 14-cycle transfer and the two after it. A good answer must carry the value before the reset, or 16 (the reset value) after a core reset, and an answer with the error bit is accepted. Release 1.1 passes it, so DR-08 needs no fix and the run stays in the main bench. With the core reset, 6 cut reads were answered with the error bit and 10 with the held value. With the ring reset alone and with both, 4 were answered with the held value and 12 had no answer. A copy of the RTL whose bridge clears its read-data hold on a core reset failed the run, and only that run:

.. code-block:: text

   good answer 0000 to a read of bearer 7 POLL_PDU (holding a9e4) cut by the core reset in ring cycle 6 (62.47 ns)
   good answer 0000 to a read of bearer 4 POLL_PDU (holding 6f69) cut by the core reset in ring cycle 7 (70.29 ns)

With the ring reset alone or both resets, only the held value came back, so those cuts cannot show this fault. Verilator runs of the top bench from random register starts showed that a ring frame left in the node's random start state was taken as the answer to the first access. The bench now forgets frames seen before the power-up ring reset acts.

The patch
---------

``eco/poll_timer.patch`` changes three RTL files and the partition's bench and reference model.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/rlc_window/poll_timer.sv``
     - Compares ``ack_sn`` with POLL_SN in every cycle. The timer's output ``active`` is ``running`` while not answered, and the expiry uses it. A restart loads ``restart_sn`` into POLL_SN unless ``poll_newer`` is set.
   * - ``rtl/rlc_window/update_pipe.sv``
     - Keeps ``ack_sn``, loaded when a good ACK starts the walker, and drives ``poll_inject`` out. The stop pulse ``ack_stop`` and its ``d1_poll_diff`` and ``poll_taken_q`` are gone.
   * - ``rtl/rlc_window/rlc_window.sv``
     - Wiring, with ``queue_sn`` as the restart SN
   * - ``tb/model/rlc_model_pkg.sv``, ``tb/rlc_window_tb.sv``
     - The new rule in the reference model, and the cases ``pollcancel``, ``pollstands`` and the reworked ``pollrace``

The cones
---------

``eco/rlc_window.registers`` names the registers whose next state the patch changes: 38 changed (``u_poll.running``, ``remaining``, ``poll_sn``, ``expired``, ``pdu_poll`` and ``u_cfg.read_data[0]``, which now reads the timer's combinational output), 19 new (``u_poll.poll_newer`` and ``u_update.ack_sn``) and 20 removed (``u_update.ack_stop``, ``poll_taken_q`` and ``d1_poll_diff``). Synthesis maps the whole partition afresh, so no gate of the new netlist matches the released one by name, and the stage copies each listed register's whole fan-in cone back to registers, ports behind their input buffers, macro outputs and ties.

.. list-table::
   :header-rows: 1

   * - Netlist stage (``5_1_eco_netlist``)
     - Count
   * - Gates copied from the new netlist
     - 864, reading 355 boundary nets
   * - Cells added
     - 884 (864 gates, 19 scan flops, 1 scan inverter)
   * - Cells removed
     - 357 (336 gates, 20 flops, 1 buffer)
   * - Nets whose pins change
     - 1,723

The 19 new flops are scan twins (``SDFHx``) with SE on ``scan_en``, each in the chain place of a removed flop. The twentieth removed flop's place in chain 1 takes an inverter, so every chain keeps its inversion count. The copy reuses no unchanged gate, so logic that the cones share with unchanged registers is duplicated.

The stages place the new cells at the centroid of their pins with one site of padding while every unchanged cell is locked, hang each new flop on the clock leaf net of the nearest flop, and build every marked net anew inside an incremental global route before detailed routing. Route repair then runs as in the released flow, with sign-off's setup bar as its aim.

Rounds
------

The stages were developed on a copy of the release 1.1 build at 8 threads. These rounds failed or were changed:

.. list-table::
   :header-rows: 1

   * - Round
     - Result
     - Change
   * - Route, marked nets' wires destroyed
     - 884 new nets left unrouted, because the global router kept the old guides and gave the new nets none
     - Each marked net is built anew inside the incremental session
   * - Route, first attempts
     - Stopped three times with DRT-1231 at ``u_store.buffer_valid[14]/SI`` (net ``net9132``) in the second iteration, about 13 minutes in
     - The pin's net is put on the retry list and the stage runs again in a new session. A second ``detailed_route`` in the same session rerouted the whole block and stalled at 67 violations. The retry list now starts with that net (``eco/rlc_window.reroute``)
   * - Route with the retry list
     - 1,367 nets routed, violations 1,816, 278, 258, 8 and 0 by iteration, 12 minutes
     -
   * - Route repair with the released flow's 10 ps setup aim
     - Extracted setup +8.6 ps on ``u_walker.read_ptr[0]`` to ``u_walker.slot_pending[7]``, which the ECO does not touch. The repair round inserted 73 hold buffers and 6 others, moved 106 unchanged cells and rerouted 369 nets, to setup +19.3 ps and hold +14.8 ps. ``frozen`` failed on the 106 moved cells
     - The ECO's route repair aims at sign-off's bar (``ROUTE_REPAIR_SETUP_PS=0``)

The placed database of that development run passed ``signoff run --only equiv`` (5,395 registers, 151 outputs and 738 macro inputs, no point left), and its ``scan_shift.sh`` run passed on 8 whole chains with 527 bits checked.

The release run
---------------

Release 1.2 was made by one ``make signoff SIGNOFF_RECORD=--record`` at commit ``84e6efa``, started at 15:08 and ended with exit 0 after 6,846 s. It ran in a clone whose ``build/`` held only the partition's release 1.1 stages, built by ``make rlc_window-final`` in the same clone at commit ``2fa205d`` from the same frozen sources. ``make signoff`` found them up to date and only streamed the partition's GDS again. That partition database equals the one of the release 1.1 runs byte for byte, and so does the top's DEF. The top's database file differs from release 1.1's in its bytes but not in the DEF written from it.

A second ``make signoff SIGNOFF_RECORD=--record`` at commit ``84e6efa``, from a clean clone with an empty ``build/``, started at 16:07 while the release run's last sign-off runs went on, and ended with exit 0 after 10,073 s. It gave SIGNOFF PASS for ``rlc_window_eco`` (29 checks passed) and ``lectoure_rlc_eco`` (30), and the own checks passed. Its ECO'd partition database and DEF equal the release run's byte for byte, as do the released partition's database and the top's DEF, and the ``runs/signoff.csv`` that it wrote equals the committed one.

Four earlier starts of the release run were stopped, each within ten minutes, and each fault was mended in the commit named:

.. list-table::
   :header-rows: 1

   * - Start at
     - Fault
     - Mended in
   * - ``5974a3a``
     - A trial of the top's GDS stream on the release 1.1 build failed, because the eco variant's log folder did not exist
     - ``9c070fc``
   * - ``9c070fc``
     - The ECO synthesis stopped at once: a shell listing put line breaks into ``VERILOG_FILES``
     - ``b7f842b``
   * - ``b7f842b``
     - A trial showed that the ECO'd partition's views would read the released partition's SDC and SPEF, which belong to the base variant
     - ``6bc7b80``
   * - ``6bc7b80``
     - A trial of the top's ``frozen`` check stopped with "frozen.start is the final layout itself", because the unchanged top's database equals the released one
     - ``84e6efa``, where the start is the released DEF

.. list-table:: Partition ECO stages in the release run (7 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis of the patched copy
     - 2 min
     - 44,919 cells (44,541 at release 1.1)
   * - ``5_1_eco_netlist``
     - 4 s
     - 884 cells added, 357 removed, 1,723 nets touched
   * - ``5_2_eco_place``
     - 15 s
     - 0 unchanged cells moved, new cells moved 1.17 um on average and 4.79 um at most
   * - ``5_3_eco_route``
     - 16 min
     - 1,367 nets built anew (483 had wires), first attempt, violations 1,816, 278, 258, 8 and 0
   * - ``5_4_route_repair``
     - 1.5 min
     - Extracted setup +8.6 ps, hold +14.7 ps, no slew or capacitance miss, so no repair round
   * - Final report and GDS
     - 3 min
     -

The floorplan and scan check on the placed ECO database passed all 10 items, with 8 chains of 672 to 674 flops, no flop off a chain, and 5,395 scan flops and clock gates on ``scan_en``.

.. list-table:: Timing before and after, sign-off of each level and flat timing in the own checks
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition setup at SS
     - +19.8 ps
     - +8.6 ps (``u_walker.read_ptr[0]`` to ``u_walker.slot_pending[7]``)
   * - Partition hold at FF
     - +10.2 ps
     - +10.6 ps (``pdu_data[43]`` to ``u_update.p_data[43]``)
   * - Top setup at SS, hold at FF
     - +78.3 ps, +10.1 ps
     - +78.3 ps, +10.1 ps
   * - Flat ``func`` setup at SS, hold at FF
     - +19.6 ps, +10.1 ps
     - +8.4 ps, +11.0 ps

The partition's setup path is unchanged logic. Its start register's output now also drives two gates of the copied cones (``eco__55009_`` and ``eco__55032_``), so the register's clock-to-output rose from 117.3 to 127.2 ps and the path's slack from +24.8 to +8.6 ps. The copy taps the existing register outputs rather than a buffered copy, which a later ECO could change.

The partition's ECO configuration gave SIGNOFF PASS with 29 checks passed. ``frozen`` passed its 7 items, with the 357 removed cells and 39 clock-tree changes (19 added and 20 removed flops) under ``except``. Its figures are 884 cells added, 357 removed, 0 resized, 0 moved and 1,858 nets rerouted, inside the goals of 900, 357, 0, 0 and 2,300. ``equiv`` proved all 6 items against the patched synthesis netlist, and ``rtl`` passed against the patched RTL. The top's ECO configuration gave SIGNOFF PASS with 30 checks passed. Its ``frozen`` passed 27 items (every kept kind, and wires, vias and fill on M1 to M9) with nothing added, removed, moved or rerouted, and ``levels`` read the ECO'd partition's run. The mutant draws caught 26 of 30 (86.7%) and 20 of 20 at the partition, and 27 of 30 and 17 of 20 at the top.

.. list-table:: Own checks on the ECO'd hierarchy (``scripts/ownchecks.sh``, variant ``eco``)
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass; ``func`` setup +8.4 ps at SS, hold +11.0 ps at FF; ``shift`` setup +596.9 ps at SS
   * - Clock insertion and skew
     - pass; latest 473.3 ps from the top's port, 225.5 ps in a partition; skew 74.8 ps across the block, 26.8 ps in each partition
   * - Partition utilization
     - pass; 54.5%
   * - Channel widths
     - pass; 11.968 um, spine 20.230 um
   * - SLVT share
     - pass; partition 12.4%, top 5.9%
   * - Four-state reset simulation of the patched RTL
     - pass; no unknown control or data
   * - Scan shift
     - pass; 8 chains, 47,200 flops, longest 6,110, 2,200 bits checked without error

Release runs, hand-off and CI
-----------------------------

``signoff run --release`` on the release run's build gave SIGNOFF PASS for ``rlc_window_eco`` with 30 checks passed and for ``lectoure_rlc_eco`` with 31, ``record`` among them. ``make handoff`` on that build at commit ``c79f800`` wrote and read back the 26 views of release 1.2. ``make handoff-check`` at commit ``fd8c5ca``, which only words the manifest's release line anew, read them back again and wrote the manifest, which names release 1.2 and the patch's checksum. The first start of ``make handoff`` failed at the copy of the netlists, because the recipe read the level's name as part of a longer shell variable, and was mended in commit ``c79f800``.

``make ci`` in a clean clone at commit ``5974a3a``, with an empty ``build/`` and HOME, passed in 15 min 57 s while the release run's first start was loading the machine. It ran the function checks on the ECO configurations (partition mutants 86.7% and 100%, top 90.0% and 85.0%) and the benches of release 1.1. Later commits change the ECO stages, the top's GDS stream, the views and the records, none of which CI runs.

Not run
-------

- ``make model``, because the patch does not change what the update-pipeline model holds.
- Gate-level runs of the new poll cases at release 1.1, which were run on its RTL only.
- A proof that the survivor ``poll_newer``'s reset value is equivalent, which rests on reading the RTL.
- The ECO route's retry after a DRT-1231 stop, in the release run, because the seeded retry list let the first attempt pass.
