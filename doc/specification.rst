Specification
=============

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in the modem's uplink. It takes STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases the buffers of acknowledged PDUs to the buffer manager. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 SRAM macros and about 374,000 cells at the first synthesis.

The design has two levels. The top level, ``lectoure_rlc``, parses STATUS PDUs, dispatches their fields by bearer and merges what comes back. The window partition, ``rlc_window``, holds the transmit window of one bearer. It is hardened once and placed eight times (``u_bearer0`` to ``u_bearer7``), which gives 8,192 outstanding PDUs in all. What is seen at the ports and registers of both levels is given in the interface specification and is not repeated here. This document describes how the design meets it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Function
   * - top
     - ``status_parser``
     - Takes one STATUS field a cycle (ACK_SN, NACK_SN, SOstart and SOend, NACK range) from the 128-bit stream and sends it on as a command word
   * - top
     - ``nack_dispatch``
     - Carries each command to the partition of its bearer through a register pipeline along the spine
   * - top
     - ``pdu_dispatch``
     - Carries each new-PDU notification to its partition from the west end of the spine
   * - top
     - ``retx_merge``
     - Merges the eight descriptor streams onto the retransmission port at the east edge and returns ``retx_done``
   * - top
     - ``release_merge``
     - Merges the eight release streams onto the release port at the west edge
   * - top
     - ``ring_node``, ``reg_bridge``, ``reg_file``
     - Ring node in the ``ring_clk`` domain, the handshake into ``clk``, and the top registers, which forward partition accesses over ``cfg_*``
   * - top
     - ``tick_gen``, ``reset_pipe``
     - Timer base, and the reset synchronizers and pipeline
   * - partition
     - ``update_pipe``
     - Expands NACK runs, applies segment ranges, counts retransmissions, builds queue words, and walks the window to release acknowledged PDUs
   * - partition
     - ``window_store``
     - Eight single-port banks, their arbiter, the bank select and the write buffer
   * - partition
     - ``hole_cam``
     - Flip-flop CAM of the byte ranges of pending segment descriptors
   * - partition
     - ``poll_timer``
     - Poll counters and the t-PollRetransmit timer
   * - partition
     - ``retx_queue``
     - 128 queue words in the two-clock macro, with head and tail pointers
   * - partition
     - ``cfg_regs``
     - Registers and counters of the bearer
   * - both
     - ``sram_sp_128x64``, ``sram_2c_128x64``, ``clock_gate``, ``sync_2ff``
     - Wrappers around the macros, the clock gate and the synchronizer

The plan estimated 25,000 cells for each partition and 16,000 for the top outside the partitions. The first synthesis with the hole table at 16 entries gave 44,392 cells for the partition, as given in the run record Partition sizing at the first synthesis, and about 18,800 for the top. Most of the partition's excess lies in two units. The write buffer of ``window_store`` forwards to three read ports and takes three write ports, and every entry of ``hole_cam`` is compared with the NACKs in cycles 1, 2 and 3. At 32 entries the partition came to 49,582 cells, so the hole table was set to 16 entries, its lower accepted size, and nothing else was cut or padded to approach the estimate. That record covers the partition only and gives no breakdown of the top's excess. With the register clock gates, the 14-entry write buffer and the release FIFO in two halves, the flat synthesis of the release 2.0 partition gave 36,686 cells in the first layout run at commit ``b5bd9fc`` (44,919 at release 1.2). With the one-level selects of the gated registers and the further gates of commit ``44da3fa`` it gives 34,478 cells.

Top level
~~~~~~~~~

The parser holds two beats of the stream, so a field that crosses a beat boundary is assembled without a stall. The length of a field group depends on the bearer's SN length and on its E1, E2 and E3 bits. The parser computes the length of a group that could start at each of the 128 bit positions in parallel, so the recurrence on the field offset is a single 128-way select and one add per cycle. A beat that holds several fields is kept for several cycles with ``status_tready`` low.

``nack_dispatch`` and ``pdu_dispatch`` register their buses at each partition column. ``retx_merge`` and ``release_merge`` are trees of registered round-robin 2:1 nodes (three levels for eight partitions), each node with a skid buffer. The top writes the bearer field of each descriptor as it leaves the partition. In ``release_merge`` the bearer field is built on the way through the tree. Each node adds the one bit that its own grant decides: bit 2 (north or south) at a column node, bit 0 (odd or even column) at the west and east nodes, and bit 1 (east or west half) at the root. Every register of the bearer field therefore holds a choice and none holds a constant, which synthesis would remove. When a descriptor is accepted at the top's port, ``retx_merge`` sends a ``retx_done`` pulse back to the partition of its bearer through a register pipeline of at most three stages.

Update pipeline
---------------

Commands arrive in the partition through a two-entry skid buffer. ACK and END commands are handled in cycle 0 and use no slot in the expander. A NACK moves into cycle 1, where its run is expanded into one SN per cycle. When the expander is busy, the NACK waits in a one-entry hold register, and the commands behind it can still be taken in cycle 0. Each later cycle of the pipeline handles one SN.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 0
     - The command is taken from the skid buffer and registered. An ACK_SN is checked against the window. A NACK run is clipped to the window and its range is offered to the walker's range queue.
   * - 1
     - Run expansion, hole table compare, credit check, bank spacing and bank arbitration. The bank's address and enable are driven. The SN is compared with the 14 write-buffer entries and with the SNs in cycles 2 and 3, and the match vectors are registered.
   * - 2
     - SRAM read, 8:1 bank select and the select of the newest write-buffer copy, registered.
   * - 3
     - If the SN in cycle 3 one cycle earlier had the same entry, its result replaces the read word. The count, state and mark are updated, the hole table is written, the write-back is posted to the write buffer and the queue word is written.
   * - 4
     - The queue head is read.
   * - 5
     - The descriptor is built and registered. ``retx_valid`` is high in cycle 6.

A NACK accepted in cycle 0 therefore reaches ``retx_valid`` six cycles later when the queue is empty, one cycle inside the seven that the interface allows. Because the forward of the newest copy is resolved across cycles 2 and 3, two NACKs of one SN in consecutive cycles see each other's result.

Cycle 2 is the tightest stage because it carries the read of a macro at the far side of the partition. Its budget at the slow corner is as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Macro clock to read data, from the Liberty
     - 218
   * - 10% derate on the typical-only macro view
     - 22
   * - Wire from the farthest bank to the central column
     - 60
   * - 8:1 bank select and 14:1 write-buffer select
     - 180
   * - Setup of the capture flop
     - 30
   * - Setup uncertainty
     - 40
   * - Total, of the 1,250 ps period
     - 550

The compares that drive the selects are made in cycle 1, so cycle 2 holds only multiplexers. The clock gate in front of each macro is balanced by the clock tree and adds no term. The figure rests on the typical-only SRAM view and is an estimate.

Credits and stalls
~~~~~~~~~~~~~~~~~~

An SN enters cycle 1 only with a credit for a queue word and a credit for a write-buffer entry. Both are taken in cycle 1. The queue credit returns when the word is read at the queue head, or in cycle 3 when no word is written. New-PDU writes, walker writes and scrub writes take write-buffer credits in the same way. A write-buffer credit returns at the clock edge that completes its write, which is the edge that writes the word straight into its bank, merges it into an entry already held, or drains the held entry into its bank. The count of free credits is registered, so a credit that returns at one edge can be taken again in the next cycle. The free credits, the credits taken for writes still on their way and the held entries always add up to the 14 entries of the buffer.

A NACK's SN takes a credit only while at least three are free, the walker takes one for a write token only while four are free, and ``pdu_ready`` accepts a notification only while five were free a cycle earlier. The notification takes its credit in the cycle after it is accepted. The count can fall to 0 but not below. At five free credits a NACK, a walker token and a notification can take credits in one cycle, and the two notifications accepted before ``pdu_ready`` falls take theirs in the next two cycles. At 0 every entry is held or promised to a write already on its way, so no write finds the buffer without a free entry.

The expander waits in cycle 1 while it has no credit or while bank spacing holds it (see Window store), so nothing after cycle 1 stalls and a full queue or write buffer loses no SN. ``nack_ready`` is registered and follows the state of cycle 0. The skid buffer takes the command that arrives in the cycle after it falls.

Window store
------------

The window of 1,024 entries is spread over eight banks of 128 rows. The row of an SN is SN[9:3] and its bank is SN[2:0] xor SN[5:3] xor SN[8:6], so strides of 8 and 64 reach all eight banks. Each bank is a ``sram_sp_128x64``, which contains its clock gate.

.. list-table:: Window entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 19:0
     - Buffer handle
   * - 33:20
     - PDU length in bytes
   * - 39:34
     - Retransmission count
   * - 41:40
     - State (0 sent, 1 or 3 NACKed, 2 acknowledged)
   * - 55:42
     - Number of the latest descriptor of this SN
   * - 63:56
     - Reserved, written as zero

The entry holds no SN bits, because the SN is rebuilt from TX_Next_Ack and the window index.

The single-port macro reads or writes once a cycle. Each cycle the arbiter grants each bank to one of these, in order of priority:

#. the NACK read from cycle 1,
#. the walker's reads, at most two a cycle to different banks,
#. the drain of the oldest write-buffer entry for that bank,
#. the scrub read.

The walker registers the bank of each read address with the address, so the arbiter's write decisions depend on no bank decode of the walker's index.

The write buffer has 14 entries, each holding a window index and a 64-bit word. A write to an entry already held replaces the held word and takes no new entry. The bank of a held entry is not stored, and is computed from its index with the same xor. Reads are served from the newest held copy when one exists, which includes a write that drains between the read and the select in cycle 2. An entry's registers are clocked only in the cycles that write them (see Register clock gates).

NACKs whose SNs all fall in one bank need one read and one write of that bank each, so they run at one every two cycles. The walker's read of such an entry would be a third access and is kept out of the burst, as described below. The write-back of a NACK is posted three cycles after its read. When NACK reads of one bank come back to back, each write-back meets the next read and waits in the write buffer, which then has no free slot of that bank to drain into. To avoid filling the buffer, bank spacing applies while fewer than 7 write-buffer credits are free, half of the 14. A NACK read then waits one cycle after a read of the same bank, and its write-back, posted three cycles after the read, falls into the free cycle between two reads and goes straight to the bank. In the same condition the walker sends no read to the bank of the last NACK read, so the free cycle is left to the write. The writes held from before spacing began stay in the buffer until the burst ends.

A one-bank burst therefore starts at up to one NACK a cycle while the buffer fills, and then runs at one NACK every two cycles. The partition bench's ``bank`` run gives its 125 descriptors in 244 cycles. The sustained workload's runs and strides spread evenly over the banks and leave about four bank slots a cycle free for the drain and the scrub. A run meets two consecutive SNs in one bank once in 64 SNs, and spacing then costs at most one cycle.

Hole table
----------

The hole table keeps the byte range of each pending segment descriptor. It has ``HOLE_ENTRIES`` entries (16 in this release), each holding a valid bit, the window index, SOstart, SOend and the descriptor number. In cycle 1 every entry is compared with the SN, and so are the SNs in cycles 2 and 3, which have not yet written their entries. The entries that matched are carried to cycle 3 one bit each, and an entry freed since then no longer counts, so the table agrees with the pending state that cycle 3 reads. Cycle 2 finds the two lowest free entries. In cycle 3 a range that needs an entry takes the first of them, or the second when the SN one cycle ahead has just taken the first, so an entry is used only by a range that queues a descriptor and a covered range leaves the table unchanged. A range that a matching entry covers queues nothing. When no entry is free, the range is taken as the whole PDU. An entry is freed by the ``retx_done`` pulse whose count equals its descriptor number. The index, range and number of an entry are clocked only when cycle 3 writes a range into it, so a freed entry keeps its old fields, and every compare is qualified by the entry's valid bit.

Retransmission queue
--------------------

Queue words are kept in one ``sram_2c_128x64`` with both clocks on ``clk``. A read of the word written at the same edge returns the old word, and the design relies on nothing else because a word is read at the earliest one cycle after it is written.

.. list-table:: Queue word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - Window index
   * - 29:10
     - Buffer handle
   * - 45:30
     - SOstart
   * - 61:46
     - SOend
   * - 62
     - Poll
   * - 63
     - Segment

The queue word holds only the window index. A pending SN stays in the window, so the full SN is rebuilt at the head as TX_Next_Ack plus the index minus TX_Next_Ack[9:0], modulo 1,024.

Descriptors wait for the port in five output entries, and entry 0 drives ``retx_data``. When the queue is empty from the macro to the port, the descriptor of cycle 3 is loaded straight into entry 0. A word that finds the macro empty with no read in flight passes it by into the next free entry. Otherwise the macro is read while the output entries and the reads in flight leave room. An accepted descriptor moves every entry down by one, and each entry is clocked only in the cycles that load it.

Descriptor numbers
~~~~~~~~~~~~~~~~~~

Queue words are numbered in write order by a 14-bit count W. The partition counts ``retx_done`` pulses in a second 14-bit count D. A word is outstanding from its write until its ``retx_done``, and fewer than 256 words can be outstanding (the 128 in the queue plus those in the output entries and the top's merge). When a word is written, its number is stored in the entry of its SN. An SN with number N is pending when (N - D) mod 2\ :sup:`14` is less than (W - D) mod 2\ :sup:`14`. A new PDU is written with N = D - 1, which is not pending.

An entry that is not NACKed again keeps its number while D moves on. After 2\ :sup:`14` - 256 further pulses it would fall inside the outstanding range and read as pending, and a whole-PDU NACK of it would then queue nothing. To avoid this, a scrub walks the window in the background and rewrites the number of each entry that is not pending to D - 1. It reads through the walker's second read port in bank slots that nothing else uses, only while at least half of the write-buffer credits are free, and posts its write through the write buffer. The write is posted only when no write to that entry is held in the write buffer or is in cycles 2 or 3, because such a write carries a newer number. A skipped entry is visited again on the next pass. A pass covers the entries in the window, at most 1,024, with one read and one write each. When a pass has run for 8,192 cycles, the scrub read moves above the walker and the drain until the pass ends. NACK reads can then hold off a scrub of one bank only until the write buffer fills, so the rest of the pass takes at most about 4,100 cycles (four for each entry). D rises by at most one a cycle, so every entry is rewritten within about 12,300 pulses, inside the 16,128 after which it could alias. A 10-bit number without a scrub would wrap after 1,024 descriptors, four STATUS PDUs of the sustained workload.

Window and ARQ rules
--------------------

The rules seen at the ports are in the interface specification, section Window and ARQ rules. This section gives the mechanisms behind them.

ACK and NACK checks
~~~~~~~~~~~~~~~~~~~

An ACK_SN is checked in cycle 0 against TX_Next_Ack and TX_Next with a subtraction modulo the bearer's SN range. A STATUS with a bad ACK_SN sets a discard flag that drops its NACKs and END. NACK runs are clipped in cycle 0 to the SNs from TX_Next_Ack to ACK_SN - 1, and the segment offsets are applied per SN after expansion in cycle 1. SOstart belongs to the first SN of the original run and SOend to its last, so a legal run with SOstart above SOend is not dropped. A range that does not fit the PDU is taken as the whole PDU. Nothing outside the window is read, so the contents of the banks after a reset do not matter.

A NACK of an SN in the acknowledged state leaves the entry unchanged. Such entries exist only above the lowest SN that is not yet acknowledged, and they are what a late STATUS can name. Ignoring the NACK keeps a released handle from being queued again and freed a second time.

Walker
~~~~~~

The walker releases the SNs from TX_Next_Ack to ACK_SN - 1 that the current STATUS does not NACK. It reads ahead up to two entries a cycle into an eight-slot buffer, and each write-back posted in cycle 3 also updates a matching slot in that buffer, so a stale copy cannot be released. Release words go through a 16-entry FIFO to the release port, which takes one a cycle. The FIFO keeps its entries in an even and an odd half of eight. A pair of pushes fills one even and one odd position, so each entry is written from only one of the walker's two release handles, and the head reads from the half that its low bit names. Order, room and start level are those of a single 16-entry FIFO.

NACK intake does not wait for the walker. Every SN that a NACK names, unless it is acknowledged, is written back in cycle 3 with the mark of its STATUS, which is state 1 or 3 with the STATUS parity in bit 41. The parity changes with every good ACK_SN. A NACK that queues a descriptor writes the mark with the rest of the entry. A NACK of a pending SN queues nothing and posts the mark alone, unless the entry already carries it. Poll retransmissions and the scrub leave the state unchanged.

The update pipeline also gives the walker a front, the lowest window position that a NACK of the STATUS in flight still has to mark. It is the position of the oldest SN of the STATUS in the hold register, the expander or cycles 2 and 3. With no run in flight it is the highest SN already kept, since a segment NACK may still repeat that SN (interface specification, NACK command), and after the END it lies above the window. A segment NACK repeats no lower SN, because the walker may already have passed it and its entry may hold a new PDU. Runs leave in order and their positions never fall, so below the front every mark of the STATUS is in the walker's buffer and no later NACK can name the SN.

Each NACK also offers its clipped range (first and last SN) to an eight-entry range queue in cycle 0. The queue saves the walker the reads of long ranges. A segment NACK that repeats the highest kept SN alone offers no range. An earlier range of the STATUS ends at that SN, so the walker would already have passed the SN when such a range reached the head of the queue. The walker handles the SN at its pointer as follows:

* An SN inside the range at the head of the queue is skipped, and the walker jumps to the end of that range in one step.
* An acknowledged SN inside that range is passed once it lies below the front.
* An SN above the head range pops that range.
* An SN with the mark of the current STATUS is skipped in one step, without a new read-ahead, while marks are trusted (see below) and once the runs of earlier STATUS PDUs and the operations in cycles 2 to 4 are past it.
* Any other SN below the front is released.
* An SN that is pending stops the walker until its ``retx_done`` arrives.
* An SN in the acknowledged state is passed without a second release.

A released SN that stays in the window, above an SN that is not acknowledged, is written back in the acknowledged state. SNs that TX_Next_Ack passes need no write. While marks are trusted, a range that finds the queue full is left out, and the walker meets the marks of its SNs instead. While they are not, the queue must hold every range of the STATUS, and a NACK waits in cycle 0 while it is full.

A mark written two STATUS PDUs earlier carries the current parity. Such a stale mark lies below the ACK_SN of its own STATUS and above the position that every later walk reached, because a walk that reaches an SN releases it, marks it again or lets it leave the window. A walk that jumps a range leaves the marks to that range's run, which may still wait in the expander when the next STATUS starts, so a mark counts only once the runs of earlier STATUS PDUs are past it. The walker keeps the highest ACK_SN of the earlier STATUS PDUs as a window position, and marks are trusted in a STATUS only when the walk before it reached that position. A STATUS whose ACK_SN is lower than an earlier one, or whose walk was cut by an END with the error bit, therefore leaves the next STATUS without trust, and that STATUS works from the range queue alone.

After an END with the error bit, no release condition holds beyond the first SN of the last complete NACK, so the walker stops there and the fields before the cut keep their effect. The STATUS then ends at that point.

The ACK of the next STATUS waits in cycle 0 until the walker has finished the current one, because its checks need the final TX_Next_Ack. In the sustained workload the walker starts as soon as the first NACK of a STATUS is in cycle 0 and fills the release FIFO at up to two SNs a cycle. It therefore finishes about 16 cycles before the expander reaches the last NACK of the STATUS, and the next ACK, which waits in cycle 0 while the last NACK is held, is taken in time for the next run to follow without a gap.

Poll timer
~~~~~~~~~~

``poll_timer`` keeps the PDU and byte counters since the last poll and the t-PollRetransmit timer, which counts ``tick`` pulses from the top's ``tick_gen``. When the timer expires and the interface's conditions for a poll retransmission hold, a one-SN whole-PDU NACK of TX_Next - 1 with the poll flag is injected into cycle 1. The expiry is claimed in its own cycle, and from the next cycle the walker is stopped until the NACK has been written back. The injection also waits while a release of the walker is still on its way into TX_Next_Ack, and it is dropped if the window has emptied, so the poll never names an SN that has been released. The NACK is taken when the expander is free. It follows the ordinary NACK rules, including the count and the pending check.

The timer stops on its own compare, not on an event. ``update_pipe`` keeps the last good ACK_SN (``ack_sn``), loaded in the cycle in which the ACK starts the walker, and ``poll_timer`` compares it with POLL_SN in every cycle with the same distance rule as the window check. While ACK_SN lies above POLL_SN the timer output reads as stopped, cannot expire, and is cleared at the next edge. A poll retransmission that is handled in cycle 3 restarts the timer one cycle later and loads its SN (``queue_sn``) as POLL_SN, unless a notification with the poll bit was taken since the injection (``poll_newer``), whose higher SN stays. The order of the ACK and the restart therefore does not matter. Release 1.1 stopped the timer on a pulse from the ACK instead, and a restart in or after that cycle overrode it. Release 1.2 made the change by ECO on the released layout.

Memories
--------

The new SRAM release withdraws ``fakeram_256x64``, on which the window was first planned as four banks per partition. The window moves to eight ``fakeram7_128x64`` per partition. Each has the same read latency of one cycle, so the pipeline keeps its schedule.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 10 34

   * - Macro
     - Size (um)
     - Per partition
     - Total
     - Use
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 8
     - 64
     - Window banks
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1
     - 8
     - Retransmission queue, ``wclk`` and ``rclk`` on ``clk``

The PDK ships no usable simulation model for either macro. Its single-port model is an empty black box, and its register-file model has single-port pins that differ from the Liberty and ORs a write into the old word. The project therefore keeps its own models with the Liberty's pin names, used only in simulation. The kit setup script builds the list of macro views that the flow reads from the new release and leaves the withdrawn shape out. A check fails on any netlist that names ``fakeram_256x64``, and it is seen to fail on a small netlist that does.

Resets and crossings
--------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized by ``sync_2ff`` in its own domain. Every other flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. ``reset_pipe`` carries the core reset to the partitions' ``rst_n`` through two register stages, the second a single register that drives ``rst_n`` of all eight partitions, and each partition registers it once more before use. The window banks are not cleared. A core reset sets TX_Next_Ack, TX_Next, W and D to 0, and the window checks keep the old contents from being read.

A reset must stay asserted at the pin until each of its effects is in place, including the clearing of its side of the crossing in the other domain. The minimum lengths below sum the steps in series. This is pessimistic, because the synchronizer into the other domain is fed from the pin and runs in parallel with the steps before it.

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - ns
   * - Phase of the asynchronous edge against ``clk``
     - 1
     - 1.25
   * - ``sync_2ff`` in ``clk``
     - 2
     - 2.50
   * - ``reset_pipe`` to the partition pins
     - 2
     - 2.50
   * - Partition input register
     - 1
     - 1.25
   * - Partition ``rst_n`` low, minimum
     - 2
     - 2.50
   * - Phase and ``sync_2ff`` into ``ring_clk`` at 100 MHz
     - 3
     - 30.00
   * - Total
     -
     - 40.00

.. list-table:: Minimum length of ``ring_rst_n``
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - ns
   * - Phase and ``sync_2ff`` in ``ring_clk``
     - 3
     - 30.00
   * - Phase and ``sync_2ff`` into ``clk``
     - 3
     - 3.75
   * - Clear of the core side of the handshake
     - 1
     - 1.25
   * - Total
     -
     - 35.00

Both resets are specified at 40 ns. Each needs the clock of every domain that it clears to run during that time.

The register ring crosses into ``clk`` by a four-phase request and acknowledge handshake on ``sync_2ff``. The address, write data and read data of the crossing are held in registers without reset. They load only while the handshake is idle and are sampled only after the synchronized request or acknowledge is seen. A reset clears only the request, the acknowledge and their state machines. Each domain's reset is also synchronized into the other domain and clears that side of the handshake. The constraints give every crossing ``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns) and ``set_false_path -hold``. The held registers are stable for at least two cycles of the receiving clock before they are sampled, so one core period bounds the skew between the data and its request. These are the only timing exceptions.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Limit (ps)
     - Plan (ps)
   * - Insertion from the top's clock port to any sink
     - 595
     - 550
   * - Insertion from a partition's clock pin to any of its sinks, the 72 macro clock pins included
     - 350
     - 300
   * - Top's tree from the port to the partition clock pins
     -
     - 250
   * - Skew across the block
     - 100
     -
   * - Skew inside a partition
     - 80
     -

The clock enters at the centre of the north edge, runs down the centre channel to the spine and spreads along the spine as a balanced tree to the eight partition clock pins, which sit at the middle of each partition's spine edge.

The spine's registers are balanced against the partitions' registers, not against their clock pins. The top's tree takes the partition's insertion from its timing view and clocks the spine registers about 300 ps after the partition pins, near 550 ps from the port. Otherwise each path between the spine and a partition would carry the partition's whole insertion as skew, and the hold repair on the 1,600 or so partition inputs would need more buffers than the top has cells.

The flow builds this in two parts. The partition clock pins are taken off the clock before the tree builder runs, so that it balances the spine registers alone. After the tree, the pins get a branch of their own from the port: one buffer by the port, one at the spine's centre and one for each half of the spine, each of the last two driving four pins. The mean register arrival inside the partition, written with the partition's slow timing view, is added to each pin's arrival, and delay buffers go in front of whichever side is early until the two means agree within 10 ps.

Along the 20 um spine the tree builder's register clusters can stretch far past the diameter it is given. Each leaf is therefore cut, after the tree is built, into runs of registers no wider than the tree's cluster setting of 25 um on either axis, in equal slices first along the leaf's longer side and then across it. The leaf buffer moves to the centre of the run nearest to it, and every other run gets a copy of that buffer on the same parent net, placed at the centre of its run. The centre of a run is the middle of its registers' bounding box, which is nearest its farthest register.

Inside a partition the macro clock pins hang on the register tree rather than on a tree of their own. Each macro clock passes through ``clock_gate`` on its enable, which keeps the macros' clock energy to the cycles that access them. The flow hangs each macro gate on the net of the register tree whose arrival plus the gate's own delay is nearest the registers' mean arrival at the slow corner, and delay buffers make up the rest. The wrapper instantiates the x5 clock gate, which keeps the slew at a macro clock pin under the limit, because the platform marks every clock-gate cell as don't-use and the flow cannot resize it. Clock wires are routed on M5 and M6. Every clock gate has its test enable on ``scan_en``.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

ASAP7 has no flop with an enable, so a register that keeps its value needs a multiplexer from its own output and takes a clock edge in every cycle. The partition's register arrays that are written in few cycles have a clock gate on each entry instead, enabled by the entry's write condition, which removes the multiplexer and stops the clock of an idle entry. Each gate is a ``clock_gate`` with its test enable on ``scan_en``, so every gated register shifts in scan mode. None of these arrays is reset, and every enable is built from registers that are.

.. list-table:: Gated register arrays of the partition
   :header-rows: 1
   :widths: 34 12 54

   * - Array
     - Gates
     - Clocked in a cycle that
   * - Write-buffer entry, index and word
     - 14
     - takes the entry for a posted write-back, a notification or a walker write
   * - Hole-table entry, index, SOstart, SOend and number
     - 16
     - writes a range into the entry in cycle 3
   * - Release FIFO entry, even and odd halves
     - 8 + 8
     - pushes a handle into the position
   * - Walker read-ahead slot, number, state and handle
     - 8
     - returns a read into the slot or hits it with a write-back. The slot's index is loaded only by a returning read, and its pending bit follows the done count on the free clock.
   * - Walker range queue entry, first and last SN
     - 8
     - pushes a range into the entry
   * - Retransmission queue output entry
     - 5
     - loads a descriptor straight into entry 0, pushes one into the entry, or moves the entries down after an accepted descriptor
   * - Counter of ``cfg_regs``
     - 12
     - counts its event, takes a write to it, or is in reset
   * - Skid buffer of the NACK input, output and spare words
     - 2
     - moves the output word on, or has room to take a command into the spare word
   * - Command registers of cycle 0b in ``update_pipe``
     - 1
     - takes a command from the skid buffer
   * - ACK base with its offset, last offset and frame step
     - 1
     - starts a walk
   * - Last NACK's SN, and the named range's end, SN and full flag
     - 2
     - processes a NACK, or starts a walk or names a range
   * - Queued runs ``run0`` and ``run1``
     - 2
     - pops a run into the expander or pushes a decoded run into the register

A gated register with more than one source takes its new value through one AND-OR level, with one term for each source in priority order, because the gate already decides whether it loads. A term can therefore be zero in cycles in which no gate opens, and the write buffer's walker term takes the walker's registered write valid rather than the late choice of its entry.

Below each register gate the flow builds the gate's own small tree before the tree builder runs (``flow/rlc_window/gate_leaves.tcl``). The gate's registers are split into groups whose load, clock pins and wire along a spanning tree at 0.18 fF per um, reaches 10 fF, and each group gets a leaf ``BUFx6f_ASAP7_75t_L`` at its centroid. Where the leaves would load the gate over 10 fF, a level of ``BUFx12f_ASAP7_75t_L``, each driving up to 20 fF of leaves, stands between. The gate stands at the centre of what it drives, and the tree builder leaves the nets below it alone and balances the gates' own clock pins. After the tree the ungated registers' tree takes one delay cell at its root, the one of four that leaves the least skew foreseen, and each gate whose registers still arrive early against the ungated registers' mean gets delay buffers behind its output, one at a time, each measured (``flow/rlc_window/gate_delay.tcl``). Every buffer below a gate therefore switches only while the gate is open. Balanced on placement parasitics, the groups spread again by about 20 ps either way once routed, so the route repair, after each round's extraction, moves each gate's group to the ungated registers' mean by swapping the gate and the cells below it between the R, L and SL flavours of the same cell, which share footprint and pins (``flow/rlc_window/gate_vt_balance.tcl``). No wire changes, and the round's repair then sees the balanced tree. A gate whose registers arrive late is left where it is, so the root cell serves them: in the tree stage of release 2.1 it moved the ungated registers' mean from 272.1 to 299.6 ps at the slow corner (placement parasitics), and 142 delay stages went behind the early gates.

Each macro clock gate stands beside its macro's clock pin, outside the halo, and is hung on the register tree by its delay after the tree. The flow hangs no macro gate on a buffer below a register gate or on a delay stage, because the macro would then be clocked only while that register gate is enabled, or would load one gate's stage. After the tree the scan chains are ordered by clock leaf, from the leaf of the latest mean arrival to the earliest, so that no shift passes to a flop clocked later than the one that launched it, and each chain keeps its ports. The gated registers' data paths have lost the hold multiplexer, and hold repair adds buffers where a path is shorter than the flow's 20 ps margin.

Floorplan
---------

The partition's outline is derived from a placement of the release 2.0 RTL in the earlier 128 x 128 um outline, which held 5,093 um2 of standard cells, as given in the run record Area recovery for release 2.0. The one-level selects and further gates, placed in the 122 um outline, hold 4,864 um2, which gives 120.2 um with the rule's 8% growth. The registers behind clock gates took about 4,600 hold buffers in release 2.0, and its routed partition grew by 12.9% from placement, with which the rule gives 122.0 um. The outline stays at 122 um. Its routed utilization was 54.2% in release 2.0, and with release 2.1's tree, which takes 3,727 hold buffers, it is 53.0% (layout run 2 of release 2.1, run record Clock tree of release 2.1). Releases 1.0 to 1.2 used that outline, sized in the same way from the placement of the first synthesis (5,682 um2 of standard cells).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Placed standard cells of the release 2.0 RTL
     - 5,093 um2
   * - With 8% growth from the tree, hold repair and routing
     - about 5,500 um2
   * - Free area needed at 54% utilization
     - 10,186 um2
   * - Eight banks and the queue macro with 2 um halos, as the flow places them
     - 4,198 um2
   * - Core, 10,186 + 4,198 = 14,384 um2
     - 119.9 um on a side
   * - Partition, with a 1.08 um core margin on each side
     - 122 x 122 um
   * - Die width, 4 x 122 + 3 x 12 + 20
     - 544 um
   * - Die height, 2 x 122 + 20 + 8
     - 272 um

Utilization is the standard-cell area (fill, tap and decap cells aside) over the core area less the macros and their halos, and the flow uses the same 2 um halos. The outline is set for 54%, and a routed partition must reach between 50% and 58%. Below 50% part of the die that the outline was sized for is wasted. Above 58% the core has too little room left for repair, hold buffers and the tree, which add several points after placement (5.0 points in the release run of ``make signoff``, from 50.2% placed to 55.2% routed). ``scripts/utilization.tcl`` fails outside this window.

The top reads the partition's width and height from the SIZE of the partition LEF and derives the die from them. In the die width the 20 um is the edge margin at the west and east, and in the height the 20 um is the spine and the 8 um the margin at the north and south. The die is a 2:1 rectangle, and for a partition that is not square the edge margins take up the difference.

Two rows of four partitions face a horizontal spine about 20 um high that runs the width of the die. The partition has its pins on its north edge. The south row is placed R0 and the north row MX, so every partition's pins face the spine. Channels between neighbouring partitions are 12 um wide at most. The spine is the top's placement region and is not counted as a channel. It holds the top's logic and carries its horizontal buses on M2, M4 and M6, and the top crosses partitions only on M7.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Place
   * - STATUS, clocks and resets
     - North edge, centre. STATUS reaches the parser at the spine's centre on M7.
   * - Register ring
     - North edge
   * - New PDU, ``pdu_full``, ``pdu_poll``, release
     - West edge, at the spine's west end
   * - Retransmission
     - East edge, at the spine's east end
   * - Scan
     - South edge, centre

Inside a partition the eight banks stand in two columns of four at the east and west sides. The macro pins are on the macro's west edge, so the west column is placed MY and the east column R0, and both pin edges face the central column. The update pipeline, the bank select, the write buffer and the hole table sit in the central column. The queue macro sits in the central column against the spine edge, east of the clock pin and next to the retransmission pins. Along the spine edge the new-PDU and release pins are at the west, the command pins in the middle with the clock, and the retransmission pins at the east, matching the ends of the spine that they serve. Each macro input has room beside its pin for about five hold buffers.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - Partition
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6. Signals on M1 to M6.
   * - Top
     - M8 and M9 straps over the whole die, joined to the partitions' M6 pins through M7 straps (0.544 um, one of each net every 5.4 um). Signals on M1 to M7.

Sign-off power adds 0.6 mW for each single-port macro and 0.8 mW for each two-clock macro to what their Liberty states. The Liberty gives 1.345 pJ on each clock edge, which is 2.15 mW for each clock pin at 800 MHz. A partition has ten macro clock pins, so with ungated clocks its macros would draw about 27 mW, about 1.8 W/mm2 in 122 x 122 um. With the clock gates, the sustained workload touches about four banks and both queue ports a cycle, for an estimate of about 18 mW. The top's M8 and M9 mesh and its bump pitch of about 40 um, with the feed points on the straps under each bump, are sized for about 3 W/mm2.

Each supply bump covers a group of three M8 and three M9 straps of its net, 2 um wide and 5 um apart, and feeds them at their nine crossings. Along each axis the bump rows, or columns, of the two nets alternate 20 um apart, with VSS first, so the bumps of each net lie 40 um apart and the other net's bumps lie halfway between. As many rows and columns are placed as fit with every 16 um pad inside the die, and they are centred on it. The partitions draw nearly all of the power, so the worst drop is where a partition's current enters its M6 pins, and it falls with the number of M7 straps that cross them.

The static IR drop of 2% per rail is shared between the levels because their drops add. A partition is allowed 0.5% and the top 1.5%.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Conditions
     - Checks
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - FF
     - 0.77 V, 0 C
     - Hold
   * - TT
     - 0.70 V, 25 C
     - Power, and the only view of the macros

OCV is 5% at all corners. The macro views exist only at the typical corner, so they are used at the other corners with a 10% derate, and figures that depend on them are estimates. Setup uncertainty is 40 ps and hold uncertainty 10 ps in both modes. RVT, LVT and SLVT cells are loaded at every corner, and SLVT is at most 25% of the cells at each level.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

The top's port budgets are those of the interface specification. Each port is driven from or captured in a flop next to its pin, so each budget covers only the pin's wire and the flop. The minimum delays are 0 ps, the external driver is ``BUFx4_ASAP7_75t_R`` and the load is 5 fF. Every port name keeps its prefix, because the limits match on it. The partition's ports take 40% of the period as their outside budget, which leaves the spine register and its wire 500 ps in ``func``. The scan ports are the exception. They are driven from the block's own scan pins through a port buffer, a wire across the spine and a buffer beside the partition pin, so their outside budget is the block's 500 ps plus 150 ps for that route, 650 ps in all. Partition ports are registered inside the partition.

In ``func`` the scan inputs are timed as a multicycle path of eight core periods, with hold on the launching edge. A scan input reaches only the SI pins of its chain's first flops, and ``scan_en`` = 0 deselects SI in that mode, so its value is never captured. The flat timing script checks both facts on the netlists in every ``func`` run and fails otherwise. The single-cycle check was met by only 0.8 ps after global route, because the wire from the south-edge scan pins to ``u_bearer0`` takes about 390 ps. The flow keeps the single-cycle check, because it leaves ``scan_en`` free.

Each input of the top has a port buffer, and the flow places it beside its pin after global placement. Otherwise the placer draws it towards its loads, and the driver outside the block sees the whole wire. The STATUS pins are 136 um from the parser at the spine, and repair buffers that wire behind the port buffer.

Verification
------------

A transaction-level SystemVerilog reference model implements the interface specification and serves as the scoreboard of both benches. The benches are self-checking and are written from the interface specification, not from the RTL. Each run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bench
     - Run
     - Covers
   * - partition
     - ``workload``
     - The sustained workload of the interface specification, with its rate and latency figures
   * - partition
     - ``random``
     - Random commands, notifications and back-pressure against the reference model
   * - partition
     - ``stall``
     - ``retx_ready`` held low through long runs and at one word from a full queue
   * - partition
     - ``segments``
     - Several segment NACKs of one SN, and a hole table filled to one free entry
   * - partition
     - ``holes``
     - All 16 hole-table entries held at once, with the upper four matched, freed and taken again
   * - partition
     - ``release``
     - ACK before and after ``retx_done``, and NACKs just above the lower edge right after ACK_SN
   * - partition
     - ``window``
     - Bad and clipped NACKs, reversed and oversized ranges, late and truncated STATUS PDUs, poll expiry, and the poll timer against an ACK that races its expiry and restart
   * - partition
     - ``bank``
     - NACKs to one bank, with the rate measured, then NACK bursts that keep the write buffer deep while the walker writes back and notifications arrive
   * - partition
     - ``wrap``
     - More than 2\ :sup:`14` descriptors with long-lived entries, also with one bank kept busy
   * - partition
     - ``reset``
     - Reset in mid-traffic and a stale STATUS in the first cycle after it
   * - partition
     - ``regs``
     - Register access, counters and the write-against-increment order
   * - top
     - ``workload``
     - The sustained workload on all eight bearers, which also gives the activity for power
   * - top
     - ``random``
     - Random STATUS streams and notifications on all bearers
   * - top
     - ``parser``
     - Field formats, both SN lengths, fields across beats, truncated PDUs
   * - top
     - ``full``
     - One bearer's window filled while the others keep receiving notifications
   * - top
     - ``ring``
     - Ring frames, pass-through, errors and the outstanding-request rule
   * - top
     - ``poll``
     - Poll requests on ``pdu_poll`` and poll retransmissions on all bearers
   * - top
     - ``resets``
     - Each reset alone and both together, in mid-traffic, in each cycle of a ring transfer and from a random start state, at the minimum length, with an access in the first cycle after each. Partition reads of ``POLL_PDU``, set to neither 0 nor its reset value, are cut in each ring cycle of their transfer, and a good answer must carry the held value or, after a core reset, the reset value
   * - top
     - ``ordering``
     - Requests that meet on one SN or resource, in the orders that the interface specification states
   * - top
     - ``wrap``
     - Descriptor numbers across 2\ :sup:`14` at the top's ports
   * - top
     - ``holes``
     - A segment NACK covered by an existing entry ahead of an uncovered one of the same SN, with one free hole-table entry
   * - top
     - ``probes``
     - Repeated NACKs with ``retx_ready`` low, NACKs of pending SNs whose numbers straddle 2\ :sup:`14`, and walker reads in flight across a jump

The ``holes`` run holds descriptors back with ``retx_ready`` low and fills the hole table with segment NACKs of 16 distinct SNs, first spread out and then back to back. With the table full, it sends covered and uncovered ranges of the SNs in entries 12 to 15 and a segment of a new SN, which must be taken as the whole PDU and counted in ``HOLE_FULL``. It then lets the lower twelve descriptors through, gives the SN in entry 12 a new range that starts below its held one, and refills the table, and it finally frees entries 12 to 15 and takes them again with new SNs. After its rate figures, the ``bank`` run keeps the lowest SN NACKed, so the walker writes back every SN that it releases, and sends whole-PDU NACKs that fall in one bank, or in three banks in turn so that each write-back meets a read of its bank, while notifications arrive. The same NACKs are repeated while every descriptor is pending and must queue nothing.

The ``window`` run ends with three poll timer cases, which also run alone with ``+test=NAME``. Each round fills the window, sets ``T_POLL_RETRANSMIT`` to 1 and gives one expiring tick, with the ACK command placed from 7 cycles before the tick to 17 cycles after it (13 in ``pollrace``). Whether the tick expired the timer is read from ``pdu_poll``, and ``STATUS`` is read in every cycle around the tick, so bit 0 shows the restart and any cycles that the timer runs on.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Rounds and checks
   * - ``pollcancel``
     - Four SNs with the poll bit on the last, and ACK_SN = TX_Next, at 25 offsets. After an expiry, bit 0 may read 1 only until the ACK has taken effect, one cycle longer for each cycle that the ACK comes later. Once the round has settled, bit 0 must be 0, three more ticks must leave ``POLL_EXPIRED`` and ``pdu_poll`` as the first tick left them, and no other descriptor may leave.
   * - ``pollstands``
     - The same offsets in three passes: ACK_SN at the retransmitted SN, one below it, and at it with the poll bit on the second SN, so that the ACK passes the first POLL_SN but not the retransmitted one. After an expiry the retransmission must come, bit 0 must read 1, and the next tick must expire the timer and retransmit the SN again. In the third pass an ACK that takes effect before the tick stops the timer, and no expiry is expected.
   * - ``pollrace``
     - One SN with the poll bit, at 21 offsets, so that the expiry moves across the ACK that releases that SN. A retransmission of the SN is accepted only while its handle has not been released at the port.

A copy of the bench that prints the cycles of the expiry, the restart and the ACK's entry into the walk, kept outside the repository, shows the orders that ``pollcancel`` reaches. At 7 offsets the ACK takes effect before the expiry and nothing expires. At 6 it takes effect from the cycle of the expiry to one cycle before the restart, at 1 in the cycle of the restart, and at 11 from one to 11 cycles after it, where bit 0 reads 1 for as many cycles. Every expiry is retransmitted, because the claim stops the walker before it reaches the last SN.

On the RTL of release 1.1 (``git checkout main -- rtl/rlc_window``), ``pollcancel`` fails from the first offset at which the ACK falls between the expiry and the restart (``timer runs on behind an ACK_SN above the retransmitted SN, offset -2``, then ``POLL_EXPIRED is 2 after further ticks at offset -2, expected 1``). The first two passes of ``pollstands`` pass, and the third fails once the ACK comes after the restart (``restart cancelled by an ACK_SN at or below the retransmitted SN, offset 6, pass 2``), because release 1.1 kept the poll PDU's SN as POLL_SN. ``pollrace`` fails there at 8 offsets, where ``STATUS`` reads 1 once the round has settled (``register 0000000c reads 0001, expected 0000``).

The sustained workload prints ``FIGURE sustained_cycles``, ``FIGURE sustained_retx`` and ``FIGURE sustained_releases``, and the partition bench also prints ``FIGURE nack_latency``.

Two Murphi models are checked with rumur by ``make model`` (``model/run.sh``), outside CI. ``arq_messages.m`` follows the ARQ rules at message level, and any message that a state does not expect is an error. ``update_pipe.m`` follows the update pipeline, the window store and the walker register by register, with one rule for each clock cycle, and compares them with an atomic reference of the ARQ rules.

The pipeline model holds cycles 0b to 4, the run queue and the expander, and the credits with the thresholds of the RTL. It holds bank spacing and the walker's hot bank, the write buffer with its merges, direct writes and drain candidate, and the forwards into cycle 2, cycle 3 and the walker's return stage. It also holds the hole table with its lookups ahead and its entry choice, the scrub and the poll injection. On the walker side it holds the range queue, the read-ahead slots with their generations, marks and trust, the posted and older fronts, the compares against cycles 2 to 4, tokens and the acknowledged write, two SNs a cycle, and the room of the release FIFO. The partition is scaled down as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - RTL
     - Pipeline model
   * - SN space, window entries, banks
     - 2\ :sup:`12` or 2\ :sup:`18`, 1,024, 8
     - 8, 4, 2
   * - SNs in the window
     - up to 1,023
     - 2, or 1 in the drain run
   * - Read-ahead slots, range queue
     - 8, 8
     - 4, 1
   * - Write-buffer credits
     - 14, taken at 3, 4 and 5, spacing and scrub at 7
     - 8, taken at 3, 4 and 5, spacing and scrub at 6
   * - Queue words, descriptors at the MAC
     - 128, up to 256
     - 2, 1
   * - Release FIFO
     - 16, room for 1 at 3 free, for 2 at 4 free
     - 4, the same room rule
   * - Hole table
     - 16
     - 1, or 2 in the ``holes2`` run
   * - NACKs in a STATUS
     - any
     - 2, or 1 where the table of runs says so
   * - Descriptor numbers
     - 14 bits
     - kept relative to the done count

The RTL and the model both return a write-buffer credit at the clock edge that writes, merges or drains its word. The model keeps its write buffer by window index, one place for each of its four indices, so its buffer cannot fill or hold two entries of one index. The depth of 14 entries and the choice of a free entry are covered by the benches alone.

The pipeline model checks that no handle is released while a descriptor carries it, twice, with the handle of another SN, at or above ACK_SN or the END limit, or when a NACK of its STATUS names the SN. Releases must come in SN order, and every SN that the STATUS acknowledges must be released when the walk ends. TX_Next_Ack may pass only acknowledged SNs, and the MAC may accept no descriptor of a released SN. The clipping of each NACK, and the descriptor, count and pending state decided in cycle 3, must match the reference. Every SN must match the reference once the pipeline is empty. Hole entries must belong to pending segment descriptors, and one of the model's eight write-buffer credits must stay free. Where a ``retx_done`` comes between the cycles 1 and 3 of a NACK, the reference takes both answers that the interface allows.

At a window of two SNs the state space of the pipeline model passes 40 million states without an end (a run of 20 minutes with the simplest inputs), so the runs at that size are cut at a depth of rules. Each rule is one clock cycle or one input, and a depth of 30 holds about three STATUS PDUs with their NACKs. Only the ``drain`` run covers its whole state space, and only it checks that every run reaches quiescence once the STATUS PDUs stop and the MAC accepts. It has a window of one SN, whole-PDU NACKs, and notifications only before the first STATUS. The scrub, the poll injection and the END error bit appear only in the ``options`` run, segments only in the ``segments``, ``holes2``, ``freed`` and ``repeat`` runs, and stalls of the release port only in the ``drain`` run.

Every run keeps the reference strict. The constants ``STALE_MARK``, ``FREED_ENTRY`` and ``PASSED_REPEAT`` let the reference accept what the RTL did before the three fixes described below, and no run sets them. The ``marks``, ``freed`` and ``repeat`` runs keep the inputs under which the model found those faults. At commit ``1779ca4``, where the model still followed the unfixed RTL, the same inputs gave counterexamples of 33, 24 and 32 rules (at 165,898, 205,412 and 2,753,445 states), and the depths of the three runs lie beyond those lengths.

The table gives ``make model`` on the model of commit ``810be85``, whose write-buffer credits return at the edge of the write, whose segment repeats below ``named_end`` offer no range and whose segment NACKs repeat only the highest kept SN, with one thread and a limit of 300 s for each run. The other runs do not enable the poll. The ``options`` run is cut to depth 19, which holds about one STATUS PDU with its NACK and walk beside a poll or a scrub pass. At commit ``c790aca`` it failed at depth 16 on the poll fault described below, and it now passes.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 16 16

   * - Run
     - Inputs
     - Depth
     - States, time
     - Result
   * - ``arq_messages``
     - SN space 4, window 2, 3 handles, queue 2, 1 descriptor in flight, hole table 1, 2 NACKs a STATUS, STATUS contents from an earlier window
     - whole
     - 7,226,496 states, 85 s
     - pass
   * - ``update_pipe``
     - Whole-PDU NACKs and runs of two SNs, notifications at any time, COUNT_MAX 1
     - 31
     - 3,437,593 states, 58 s
     - pass
   * - ``update_pipe.segments``
     - Whole-PDU and segment NACKs of single SNs, hole table 1
     - 27
     - 3,269,075 states, 63 s
     - pass
   * - ``update_pipe.holes2``
     - As segments, hole table 2
     - 26
     - 4,150,977 states, 75 s
     - pass
   * - ``update_pipe.options``
     - Whole-PDU NACKs and runs, 1 NACK a STATUS, scrub, poll injection, END error bit, COUNT_MAX 1
     - 19
     - 8,128,811 states, 97 s
     - pass
   * - ``update_pipe.drain``
     - Window of 1 SN, whole-PDU NACKs and runs, release-port stalls, notifications before the first STATUS, liveness
     - whole
     - 736,276 states, 15 s
     - pass
   * - ``update_pipe.marks``
     - Whole-PDU NACKs and runs, 1 NACK a STATUS, COUNT_MAX 1, notifications before the first STATUS, no ACK_SN below the window and no NACK outside the ACK range
     - 34
     - 197,724 states, 3 s
     - pass
   * - ``update_pipe.freed``
     - Whole-PDU and segment NACKs of single SNs, notifications before the first STATUS, no ACK_SN below the window and no NACK outside the ACK range
     - 39
     - 7,585,813 states, 153 s
     - pass
   * - ``update_pipe.repeat``
     - As freed, with NACKs also one below the window and at ACK_SN
     - 36
     - 6,942,625 states, 136 s
     - pass

A copy of the ``options`` run with added error statements, outside ``make model``, shows how far depth 19 reaches on the poll path. The copies are not kept in the repository. The first trace to each point has the length given below, in rules, with the clock cycle that reaches the point counted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Point reached
     - Rules
   * - Poll in cycle 3
     - 10
   * - Walker release in the cycle of ``poll_claim``
     - 13
   * - ``poll_claim`` while ``walker_advance`` is not zero
     - 14
   * - ``poll_wait`` held by a nonzero ``walker_advance``
     - 14
   * - Poll dropped by ``poll_cancel``
     - 15
   * - Poll in cycle 3 after a release in the cycle of its ``poll_claim``
     - 19

The last point lies exactly at the bound, so the run holds nothing that follows such a poll. Before the credit change of release 2.0, a plain copy of the run at depth 20, also outside ``make model``, passed with 16,341,017 states in 256 s. That is too close to the limit of 300 s, so ``make model`` keeps depth 19.

The model found four faults in the RTL. Commit ``1779ca4`` fixes the first three and commits ``1eb455f`` and ``ae4602a`` the fourth, and the runs of ``make model`` check the fixed RTL. The partition bench replays the first two in its cases ``marks`` and ``freed``, which end its ``release`` and ``segments`` runs, and the fourth in its case ``pollrace``, which ends the ``window`` run. Each also runs alone with ``+test=NAME``. The first form of ``pollrace`` gave a second poll expiry at 35 offsets around the walker's release of the last SN, while the timer ran on behind the STATUS that acknowledged it, and accepted a retransmission of that SN only while its handle had not been released. On the RTL before the fix it failed at one offset, where the release came one cycle before the injection, and it never met the variant in which both fall in one cycle. Since release 1.2 that ACK stops the timer one cycle after it takes effect, and the walker reaches the SN later, so no expiry can meet the release. The case now sweeps the first expiry across the ACK instead and keeps its acceptance rule. Its closest expiring tick comes 16 cycles before the release word at the port, and the Murphi ``options`` run remains the only check of the release in the cycle of ``poll_claim``. The bench was not run for this table.

* Stale mark (``update_pipe.marks``). A STATUS whose run waits in the expander for queue room still finishes its walk by jumping the range of that run, so the marks of the STATUS two before stay in the window. The next STATUS has that parity and trusts marks. Its walker skipped the SN by ``head_skip``, which checked neither the older front nor the compares against cycles 2 to 4, and the walk ended without the release that this STATUS acknowledges. In the bench's ``marks`` case the release of SN 0 never came. ``head_skip`` now also requires ``head_clear``, so a mark counts only once the runs of earlier STATUS PDUs and the operations in cycles 2 to 4 are past the SN.
* Freed hole entry (``update_pipe.freed``). A whole-PDU NACK and a segment NACK of the same SN follow each other while a segment descriptor of that SN is outstanding. When its ``retx_done`` came after the segment NACK's cycle 1 and before the whole-PDU NACK's cycle 3, the whole-PDU NACK queued the whole PDU. The segment NACK still read the freed entry as seen and not covering, and it queued a segment that the pending whole PDU covers. In the bench's ``freed`` case both descriptors left. The lookup now keeps a seen bit and a hit bit for every entry through cycles 2 and 3, and cycle 3 counts only the entries that are still valid.
* Passed repeat (``update_pipe.repeat``). An SN acknowledged by an earlier STATUS lies inside the head range of a NACK, and the walker passed it with the lower edge (``head_cover_pass``) before the STATUS ended. A segment NACK that repeats the last SN of that NACK was still kept, because clipping works from the lower edge at ACK time, and the pipeline read an index outside the window. With a full window that index can hold the SN 1,024 above, which would have been retransmitted and counted in its place. ``head_cover_pass`` now also requires ``head_decided``. While the STATUS is open and no run of it is in flight, the posted front is ``named_end - 1`` when ``named_end`` is not zero, because a segment NACK may still repeat the last named SN. A segment NACK is taken as a repeat of no other SN.
* Poll over a released SN (``update_pipe.options``). The window held one SN, and a STATUS acknowledged it. In the cycle in which the walker released that SN by ``head_release``, a waiting poll request was injected as a run for TX_Next - 1, which is the same SN. Nothing held the release, because ``poll_busy`` rose only in the cycle after ``poll_inject`` and the poll run was still in the expander, where the compares against cycles 2 to 4 do not reach. The lower edge passed the SN in the next cycle, and the poll reached cycle 3 at an index outside the window. The entry still read as sent and not pending, because the walker had released it without a write, so cycle 3 would have queued a descriptor with the released handle and raised its count. An injection in the cycle after the release took the same path, because the occupancy falls only when the lower edge moves. The earlier runs let the reference accept every read outside the window, and that hid the fault until the ``options`` run was made strict. The expiry is now claimed in its own cycle. ``poll_claim`` sets ``poll_busy``, which stops the walker from the next cycle, and ``poll_wait``. The injection then waits until ``walker_advance`` is zero, and ``poll_cancel`` drops the poll if the window has emptied. At commit ``c790aca`` the strict run failed at depth 16 after 1,797,692 states in 24 s, and at commit ``12e6fa8`` it passes at depth 19.

``model/run.sh --bug NAME`` plants one fault in each run that the table below names for it. The seven older faults give a counterexample. The three newer ones (the walker without the compares against cycles 2 and 3, without the older front, and a full range queue always left out) give none within the depth of the ``update_pipe`` run, and these three stay in as misses. The first two give the stale-mark counterexample in the ``marks`` run, and the third gives a counterexample in the ``freed`` run. No planted bug touches the poll, and the ``options`` run has none. The table gives each planted run at commit ``69f514d``. At commit ``810be85`` every planted run gave the same outcome, with the three misses not caught at depth 31 after 3,433,488, 3,437,593 and 3,439,350 states.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bug
     - Run
     - Result
   * - ``release-pending``
     - ``arq_messages``
     - caught at 9,266 states in 0 s: handle released while a descriptor carrying it waits
   * - ``walk-ahead``
     - ``arq_messages``
     - caught at 940 states in 0 s: SN released before its NACK in the same STATUS
   * - ``count-guard``
     - ``arq_messages``
     - caught at 4,226 states in 0 s: retransmission count raised twice in one STATUS
   * - ``no-forward``
     - ``update_pipe``
     - caught at 215,187 states in 4 s: walker releases an SN that the STATUS NACKed
   * - ``walker-early``
     - ``update_pipe``
     - caught at 14,716 states in 0 s: SN released before a NACK of its STATUS named it
   * - ``rab-stale``
     - ``update_pipe``
     - caught at 3,600,725 states in 70 s: walker releases an SN that the STATUS NACKed
   * - ``no-in-flight``
     - ``update_pipe``
     - not caught at depth 31 (3,961,567 states, 76 s)
   * - ``no-in-flight``
     - ``update_pipe.marks``
     - caught at 165,945 states in 3 s: walker skips an SN by a mark that the STATUS did not write
   * - ``older-front``
     - ``update_pipe``
     - not caught at depth 31 (3,965,843 states, 76 s)
   * - ``older-front``
     - ``update_pipe.marks``
     - caught at 165,918 states in 3 s: walker skips an SN by a mark that the STATUS did not write
   * - ``trust-full``
     - ``update_pipe``
     - not caught at depth 31 (3,967,628 states, 73 s)
   * - ``trust-full``
     - ``update_pipe.freed``
     - caught at 4,263,418 states in 102 s: walker releases an SN that the STATUS NACKed
   * - ``no-hole-bypass``
     - ``update_pipe.holes2``
     - caught at 36,344 states in 1 s: cycle 3 and the reference disagree on the descriptor

The models settled these rules, now stated in the interface specification:

* A pending whole-PDU descriptor covers every later segment of its SN.
* The count of an SN rises at most once in one STATUS because a segment NACK that repeats the previous NACK's last SN, the highest kept so far, does not raise it. A rule based on the pending state alone raised it twice when the STATUS stream paused between the two NACKs.
* With the error bit on END, releases stop at the first kept SN of the last NACK that kept an SN.

Both models leave out the skid buffer in front of cycle 0, the poll timer and its counters, the other counters, invalid offsets, runs longer than two SNs, STATUS PDUs with more than two NACKs (so no run has a segment NACK behind a NACK dropped as named), and the order of words inside the retransmission queue and the release FIFO, which are taken as FIFOs. They also leave out the wrap of the descriptor numbers, which the partition bench's ``wrap`` run covers, and the reuse of a window index by a new PDU. The pipeline model picks the lowest eligible index as the drain candidate where the RTL picks the lowest buffer slot.

Short scripts of the project cover what the sign-off command does not measure:

* scan shift simulation through every chain,
* four-state reset simulation in Icarus, in which no control output is unknown after reset,
* flat timing across the hierarchy from each level's routed netlist and parasitics,
* insertion and skew across the block and inside a partition,
* utilization, channel widths, pin sides, macro orientation and routing layers of the placed design,
* SLVT share per level,
* the withdrawn-shape check on each netlist.

Sign-off configuration
----------------------

Each level has a sign-off configuration in ``signoff/`` that includes that level's locked limits and adds the paths that follow the implementation. The partition is signed off first. The top then takes it as a hardened block with its LEF, GDS and Liberty, keeps its RTL in the top's design, and needs the partition's own result on the same GDS and RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - ``rlc_window``
     - ``lectoure_rlc``
   * - Static IR drop
     - 0.5%
     - 1.5%
   * - Highest signal layer
     - M6
     - M7
   * - Highest supply layer
     - M6
     - M9
   * - Descriptors and releases per cycle, sustained
     - 1.0 each
     - 1.0 each
   * - NACK latency
     - 7 cycles
     -
   * - Macro power added
     - 0.6 mW and 0.8 mW
     - from the partition

Both macros are listed as ``[[macro]]`` entries with the project's models. The partition's timing view is written from constraints without a driving cell on ``clk``, one corner in each session, because the view writer otherwise counts that cell into every arc. The sign-off command does not judge flat timing, skew across levels or the match between the levels' budgets, and the project's checks above cover them. Misses stand in ``signoff/pending`` with their figures until the design signs off.

RTL freeze
----------

The RTL is frozen at commit ``a06eb8e``, after the last changes that the benches and the first routed runs called for (the hole-table entry choice, the one-bank NACK rate with the walker's registered bank, and the removal of two self-checks that fail from random start states). A later change to ``rtl/`` needs a reason from a report, a review or a failing test, given in its commit and in the run records. Release 2.0 changes the partition's RTL to save area and power, and its function is unchanged.
