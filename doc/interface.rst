Interface
=========

Lectoure-RLC has two levels. The top level, ``lectoure_rlc``, takes STATUS PDUs from the downlink L2, sends their fields to the window partition of the bearer, and merges what the partitions return onto the retransmission link to the MAC multiplexer and the release link to the buffer manager. The window partition, ``rlc_window``, is placed eight times (``u_bearer0`` to ``u_bearer7``), one for each acknowledged-mode bearer. This document gives everything that can be seen at the ports and registers of both levels.

Conventions
-----------

Every interface is synchronous to ``clk`` except the register ring, which is synchronous to ``ring_clk``. A valid/ready interface transfers one word on each rising edge at which both valid and ready are high. Valid, once high, stays high with the word unchanged until the word is transferred. Every output is driven from a register, and ready may fall without a transfer.

Sequence numbers (SN) are 12 or 18 bits long, as the bearer's SN length register says. Arithmetic on SNs is modulo 4,096 or 262,144. "A below B" means that B - A, modulo the SN range, lies between 1 and half the range. Bit 0 of a field is its least significant bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``status_tdata``
     - in
     - 128
     - STATUS PDU bytes, byte 0 in bits 7:0
   * - ``status_tkeep``
     - in
     - 16
     - Byte valid, one bit per byte
   * - ``status_tlast``
     - in
     - 1
     - Last beat of the PDU
   * - ``status_tdest``
     - in
     - 3
     - Bearer of the PDU, constant within it
   * - ``status_tvalid``
     - in
     - 1
     - Beat valid
   * - ``status_tready``
     - out
     - 1
     - Beat accepted
   * - ``pdu_data``
     - in
     - 96
     - New-PDU notification
   * - ``pdu_valid``
     - in
     - 1
     - Notification valid
   * - ``pdu_ready``
     - out
     - 1
     - Notification accepted
   * - ``pdu_full``
     - out
     - 8
     - Bit N set while bearer N can take no more notifications
   * - ``pdu_poll``
     - out
     - 8
     - Bit N set while bearer N asks for a poll in its next new PDU
   * - ``rel_data``
     - out
     - 32
     - Release word
   * - ``rel_valid``
     - out
     - 1
     - Release valid
   * - ``rel_ready``
     - in
     - 1
     - Release accepted
   * - ``retx_data``
     - out
     - 96
     - Retransmission descriptor
   * - ``retx_valid``
     - out
     - 1
     - Descriptor valid
   * - ``retx_ready``
     - in
     - 1
     - Descriptor accepted
   * - ``ring_in``
     - in
     - 16
     - Ring word in
   * - ``ring_in_valid``
     - in
     - 1
     - Ring word in is valid
   * - ``ring_in_sof``
     - in
     - 1
     - Ring word in is the first of a frame
   * - ``ring_out``
     - out
     - 16
     - Ring word out
   * - ``ring_out_valid``
     - out
     - 1
     - Ring word out is valid
   * - ``ring_out_sof``
     - out
     - 1
     - Ring word out is the first of a frame
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The port budgets against ``clk`` are 650 ps for STATUS, 450 ps for new PDUs, 550 ps for releases and 500 ps for retransmissions, in and out. Ring ports have 4 ns against ``ring_clk``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``nack_data``
     - in
     - 64
     - Command word
   * - ``nack_valid``
     - in
     - 1
     - Command valid
   * - ``nack_ready``
     - out
     - 1
     - Command accepted
   * - ``pdu_data``
     - in
     - 96
     - New-PDU notification, top-level format
   * - ``pdu_valid``
     - in
     - 1
     - Notification valid
   * - ``pdu_ready``
     - out
     - 1
     - Notification accepted
   * - ``pdu_full``
     - out
     - 1
     - Window can take no more notifications
   * - ``pdu_poll``
     - out
     - 1
     - Poll wanted in the next new PDU
   * - ``retx_data``
     - out
     - 96
     - Retransmission descriptor, bearer field 0
   * - ``retx_valid``
     - out
     - 1
     - Descriptor valid
   * - ``retx_ready``
     - in
     - 1
     - Descriptor accepted
   * - ``retx_done``
     - in
     - 1
     - One pulse for each descriptor of this partition accepted at the top's port, at least one cycle after the descriptor is accepted at this partition's ``retx_ready``
   * - ``rel_data``
     - out
     - 32
     - Release word, bearer field 0
   * - ``rel_valid``
     - out
     - 1
     - Release valid
   * - ``rel_ready``
     - in
     - 1
     - Release accepted
   * - ``cfg_valid``
     - in
     - 1
     - Register access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - Register address
   * - ``cfg_wdata``
     - in
     - 16
     - Write data
   * - ``cfg_rdata``
     - out
     - 16
     - Read data
   * - ``cfg_rvalid``
     - out
     - 1
     - Read data valid
   * - ``tick``
     - in
     - 1
     - Timer base, one-cycle pulse
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The partition does not know its bearer number. The bearer fields of its retransmission and release words are 0, and the top fills them in.

STATUS PDU format
-----------------

A STATUS PDU is sent as consecutive beats of ``status_tdata`` with ``status_tlast`` on the last. Byte 0 of the PDU is in bits 7:0 of the first beat, byte 1 in bits 15:8, and so on. Within a byte, the first bit of the PDU is bit 7. Every beat but the last has all ``status_tkeep`` bits set. The last beat keeps bytes 0 to K-1 for some K from 1 to 16. ``status_tdest`` gives the bearer and is the same on every beat of one PDU.

The fields are those of the STATUS PDU of TS 38.322 clause 6.2.2.5, packed in this order without gaps:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits (12-bit SN)
     - Bits (18-bit SN)
     - Meaning
   * - D/C
     - 1
     - 1
     - 0 for a control PDU
   * - CPT
     - 3
     - 3
     - 000 for STATUS
   * - ACK_SN
     - 12
     - 18
     - Next SN not received, and not reported as lost
   * - E1
     - 1
     - 1
     - A NACK_SN follows
   * - R
     - 7
     - 1
     - Reserved
   * - NACK_SN
     - 12
     - 18
     - A lost SN, repeated while E1 is 1
   * - E1, E2, E3
     - 3
     - 3
     - Another NACK follows, SOstart and SOend follow, NACK range follows
   * - R
     - 1
     - 3
     - Reserved
   * - SOstart, SOend
     - 16 + 16
     - 16 + 16
     - First and last lost byte, present when E2 is 1
   * - NACK range
     - 8
     - 8
     - Number of consecutive lost SNs from NACK_SN, present when E3 is 1

An SOend of 0xFFFF means the end of the PDU. With a NACK range, SOstart applies to the first SN of the range and SOend to the last. Every field group ends on a byte boundary. Bytes after the last NACK (E1 = 0) up to ``status_tlast`` are padding and are ignored.

The parser handles the PDU as follows:

* A PDU whose D/C is 1 or whose CPT is not 000 is dropped whole and counted in ``STATUS_FORMAT``.
* A PDU that ends before its ACK_SN is complete is dropped whole and counted in ``STATUS_TRUNCATED``.
* Otherwise the bearer's partition receives one ACK command, one NACK command for each complete NACK field in order, and one END command. The END command has its error bit set when the PDU ended inside a field, before the E1 bit that follows the ACK_SN, or while E1 called for another NACK. Such a PDU is counted in ``STATUS_TRUNCATED``. The fields before the cut take effect.

The parser sends at most one command a cycle over all bearers.

Command word
------------

``nack_data`` carries one command. The command type is in bits 63:62.

.. list-table::
   :header-rows: 1

   * - Command
     - Type
     - Fields
   * - NACK
     - 00
     - SN in 17:0, range in 25:18, segment flag in 26, SOstart in 42:27, SOend in 58:43
   * - ACK
     - 01
     - ACK_SN in 17:0
   * - END
     - 10
     - Error in bit 0
   * - reserved
     - 11
     - Accepted and ignored

A range of 0 or 1 means one SN. The segment flag is 1 when the STATUS carried SOstart and SOend for the NACK. Unused bits are 0. For a 12-bit bearer, SN bits 17:12 are 0. Every STATUS arrives as one ACK, its NACKs in increasing SN order and one END.

New-PDU notification
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - SN
   * - 37:18
     - Buffer handle
   * - 51:38
     - Length in bytes, 1 to 16,383
   * - 52
     - Poll, set when the PDU carries the poll bit
   * - 92:53
     - Reserved, 0
   * - 95:93
     - Bearer (ignored by the partition)

A notification is taken into the window when its SN equals TX_Next, its length is not 0 and the window holds fewer than 1,024 SNs. TX_Next then advances by one. Any other notification is accepted, dropped and counted in ``PDU_DROPPED``. The buffer manager sends no notification for a bearer whose ``pdu_full`` bit is set. A notification that arrives for a bearer while its window holds 1,024 SNs waits at that partition's input, and at the top it holds the shared link until the window has room.

``pdu_full`` is set while the window holds more than 1,008 SNs (fewer than 16 free entries), and cleared otherwise. It follows the window's occupancy with a delay of at most two cycles at the partition and four cycles at the top.

Retransmission descriptor
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - SN
   * - 37:18
     - Buffer handle
   * - 53:38
     - SOstart
   * - 69:54
     - SOend, 0xFFFF for the end of the PDU
   * - 70
     - Poll
   * - 71
     - Segment, 0 for a whole-PDU descriptor
   * - 92:72
     - Reserved, 0
   * - 95:93
     - Bearer

A whole-PDU descriptor has SOstart 0, SOend 0xFFFF and segment 0. Descriptors of one bearer leave in the order in which their NACKs were handled. The top merges the eight streams in round-robin order and returns one ``retx_done`` pulse to a partition for each of its descriptors accepted at ``retx_ready``.

Release word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Buffer handle
   * - 28:20
     - Reserved, 0
   * - 31:29
     - Bearer

Each handle is released exactly once, after its SN is acknowledged and while no descriptor carrying it waits to be accepted at the retransmission port. Releases of one bearer leave in increasing SN order within each STATUS.

Window and ARQ rules
--------------------

Each partition keeps the window of its bearer, the SNs from TX_Next_Ack up to but not including TX_Next, with an entry for each. An entry is in one of three states: sent, NACKed or acknowledged. A core reset empties the window and sets TX_Next_Ack and TX_Next to 0.

ACK command
~~~~~~~~~~~

The ACK_SN is good when it lies from TX_Next_Ack to TX_Next, both included. A STATUS whose ACK_SN is not good is discarded whole, its NACKs and END are ignored, and it is counted in ``STATUS_DISCARDED``.

NACK command
~~~~~~~~~~~~

A NACK of SN S with range R names the SNs S to S + R - 1. It is clipped to the SNs from TX_Next_Ack to ACK_SN - 1, and the SNs that earlier NACKs of the same STATUS named are removed from it. The one exception is a segment NACK of the last SN that the previous NACK named, when that SN is also the highest SN that the STATUS has kept so far, after clipping. It keeps that SN, so several segments of one SN can follow each other. A segment NACK of a lower SN, which can follow a NACK dropped because its SNs were named before, is clipped like any other. A NACK that keeps no SN is dropped and counted in ``NACK_DROPPED``, and one that loses some SNs is counted in ``NACK_CLIPPED``.

After clipping, each SN is taken in increasing order. Its byte range is:

* the whole PDU for an SN inside the range or for a NACK without the segment flag,
* SOstart to the end of the PDU for the first SN of the original range, when the range has more than one SN,
* byte 0 to SOend for its last SN, when the range has more than one SN,
* SOstart to SOend for a single SN.

A range whose SOstart is above its SOend, whose SOstart is not below the PDU length, or whose SOend is neither 0xFFFF nor below the length, is taken as the whole PDU and counted in ``SEGMENT_WHOLE``. The range of an acknowledged SN is not checked, and ``SEGMENT_WHOLE`` does not count it. A range from byte 0 to the end of the PDU is a whole-PDU range. Only an SOend of 0xFFFF marks the end of the PDU, so a range from byte 0 to the length - 1 is a segment range and gives a segment descriptor.

An SN is pending while a descriptor that carries it has been written to the queue and the partition has not yet seen its ``retx_done``. For each SN:

#. An acknowledged SN is left unchanged, and the NACK is counted in ``NACK_STALE``.
#. An SN that is not pending is set to NACKed, and a descriptor for its byte range is queued. Its retransmission count is raised by one, except for a segment NACK that keeps an SN by the exception above, so the count of an SN rises at most once in one STATUS, as TS 38.322 clause 5.3.2 requires. When the count reaches ``MAX_RETX``, ``MAX_RETX_REACHED`` is counted and the sticky status bit is set. The count stops at 63.
#. For a pending SN, a whole-PDU range queues nothing. A segment range queues a descriptor only when no pending descriptor of that SN, whole or segment, covers it, and the count is not raised. When the hole table is full, a segment range that no pending descriptor covers queues nothing and is counted in ``HOLE_FULL``.

A ``retx_done`` pulse that reaches the partition no later than the cycle after a NACK command is accepted at ``nack_ready`` is seen by every SN of that NACK. Whether a later pulse is seen is free, so a bench that returns ``retx_done`` while a NACK of the same SN is on its way must accept both outcomes. For a segment range there is a third outcome. When the pulse completes the SN's only pending descriptor, a segment one, and the hole table has no other free entry, the range can be taken as the whole PDU and counted in ``HOLE_FULL``, because the entry that the pulse frees is not yet free for it.

At the top, the pulse reaches the partition one to three cycles after its descriptor is accepted at ``retx_ready``, and a NACK command reaches its partition at least four cycles after the first beat of its STATUS is accepted at ``status_tready``. The pulse of a descriptor accepted no later than two cycles after that beat is therefore seen by every NACK of the STATUS.

The hole table keeps the byte range of each pending segment descriptor. It has 16 entries. When it is full, a new segment range is taken as the whole PDU and counted in ``HOLE_FULL``.

Releases
~~~~~~~~

After a good ACK_SN, every SN from TX_Next_Ack to ACK_SN - 1 that this STATUS does not NACK is acknowledged. Its handle is released, once it is not pending, and the SN is set to acknowledged. An SN is released only after every NACK of the same STATUS with a lower or equal SN has been handled. When the END command has its error bit set, only the SNs below the first SN of the last NACK before the cut are acknowledged, and none if there was no NACK. TX_Next_Ack then advances over acknowledged SNs. The ACK command of the next STATUS waits until the previous one has decided all its releases, which includes waiting for its pending SNs. The release words can still be waiting at ``rel_ready``.

Poll
~~~~

Each notification taken into the window adds one to a PDU counter and its length to a byte counter. ``pdu_poll`` is set when the PDU counter reaches ``POLL_PDU`` or the byte counter reaches 1,024 times ``POLL_BYTE`` (a threshold of 0 never triggers), and when the poll timer expires. ``pdu_poll`` follows with the same delays as ``pdu_full``, two cycles at the partition and four at the top. When a notification with the poll bit is taken into the window, both counters and ``pdu_poll`` are cleared, its SN becomes POLL_SN, and the poll timer starts with ``T_POLL_RETRANSMIT`` ticks.

When the timer expires, ``POLL_EXPIRED`` is counted and ``pdu_poll`` is set. When TX_Next - 1 is in the window, sent or NACKed, and not pending, it is then handled as a whole-PDU NACK whose descriptor has the poll bit set, and the timer restarts in the cycle after that NACK is handled. The retransmitted SN is TX_Next - 1 as it stands when the NACK enters the update pipeline, and it becomes POLL_SN when the timer restarts. A notification with the poll bit accepted in or after the cycle in which the NACK enters the pipeline has a higher SN, which stays POLL_SN. When the retransmission is not handled as a NACK, the timer stays stopped until the next poll.

The last good ACK_SN is compared with POLL_SN in every cycle. It lies above POLL_SN when the distance from POLL_SN up to ACK_SN is between 1 and half the SN range. While it does, the timer is stopped, cannot expire, and reads as stopped in ``STATUS``. A good ACK_SN takes part from the cycle after its STATUS leaves the wait for the previous STATUS (see Releases), and a new POLL_SN from the cycle after the notification or the restart that sets it. The timer therefore stops one cycle after the later of the two, in whichever order the ACK and a poll retransmission's restart fall. An ACK_SN at or below the retransmitted SN does not stop the restarted timer, because that poll is still outstanding.

Latency and rates
-----------------

A NACK accepted at a partition input reaches ``retx_valid`` within seven cycles when the queue is empty and ``retx_ready`` is high. A partition handles one NACKed SN and releases one SN per cycle on the sustained workload below. NACKs whose SNs all fall in one window bank are handled at one every two cycles. The bank of an SN is SN[2:0] xor SN[5:3] xor SN[8:6], so strides of 8 and 64 spread over all eight banks.

``nack_ready`` falls while the queue and the write buffer cannot take the SNs that are already accepted. ``retx_ready`` low for any time loses and duplicates no descriptor. Beyond these rates, the time from an ACK to its releases and to the move of TX_Next_Ack over acknowledged SNs is free.

Sustained workload
~~~~~~~~~~~~~~~~~~

Each bearer has 18-bit SNs and a window kept near 768 SNs by new PDUs. STATUS number k (from 0) has ACK_SN = 256 (k + 1) and NACKs SN 256 k with a range of 255 and SN 256 k + 255 alone, so each SN is NACKed once and acknowledged by the next STATUS. ``retx_done`` follows each accepted descriptor within four cycles. ``retx_ready`` is held low for the first 64 cycles after the first descriptor, as the MAC does before its first grant, and is high after that. Both rates are counted over the 4,096 cycles that start with the first release, and both must be one per cycle. A second phase NACKs single SNs with strides of 8 and then 64 for correctness only.

At the top, the same pattern runs on all eight bearers, with the STATUS PDUs of the bearers in turn on the STATUS stream, and the rates are those of the top's retransmission and release ports.

Registers
---------

The registers are reached over the register ring. Each is 16 bits wide. Reserved addresses read 0 and ignore writes, and so do the bits that a register does not define, except bits 15:8 of the top's ``SN_LENGTH``, which are kept and read back and have no effect. A counter counts up, wraps at 65,536 and is cleared by a write of any value. When a write and an increment of one counter fall in the same cycle, the write wins.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4C52
     - Block identifier
   * - 0x01
     - ``TICK_DIVIDER``
     - RW
     - 800
     - ``tick`` period in ``clk`` cycles, 0 stops the tick
   * - 0x02
     - ``SN_LENGTH``
     - RW
     - 0x00FF
     - Bit N is 1 when bearer N uses 18-bit SNs, as the parser reads them
   * - 0x03
     - ``STATUS_FORMAT``
     - counter
     - 0
     - STATUS PDUs dropped for D/C or CPT
   * - 0x04
     - ``STATUS_TRUNCATED``
     - counter
     - 0
     - STATUS PDUs cut short
   * - 0x05
     - ``SCRATCH``
     - RW
     - 0
     - Free for software

Partition registers (targets 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the registers at ``cfg_addr`` of each partition. A read answers on ``cfg_rdata`` with ``cfg_rvalid`` exactly two cycles after ``cfg_valid``. A write gives no answer. One access can start in every cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``SN_LENGTH``
     - RW
     - 1
     - Bit 0: 1 for 18-bit SNs, 0 for 12-bit. A write while the window holds an SN is ignored
   * - 0x01
     - ``POLL_PDU``
     - RW
     - 16
     - PDUs between polls
   * - 0x02
     - ``POLL_BYTE``
     - RW
     - 64
     - Bytes between polls, in units of 1,024
   * - 0x03
     - ``T_POLL_RETRANSMIT``
     - RW
     - 45
     - Poll timer, in ticks
   * - 0x04
     - ``MAX_RETX``
     - RW
     - 8
     - Retransmission count that is reported, bits 5:0. The count is 1 after the first retransmission, so ``MAX_RETX`` set to maxRetxThreshold + 1 gives the report of TS 38.322 clause 5.3.2, where RETX_COUNT is 0 after the first retransmission
   * - 0x08
     - ``TX_NEXT_ACK_LOW``
     - RO
     - 0
     - TX_Next_Ack bits 15:0
   * - 0x09
     - ``TX_NEXT_ACK_HIGH``
     - RO
     - 0
     - TX_Next_Ack bits 17:16
   * - 0x0A
     - ``TX_NEXT_LOW``
     - RO
     - 0
     - TX_Next bits 15:0. A notification counts in TX_Next from the second cycle after its acceptance at ``pdu_ready``
   * - 0x0B
     - ``TX_NEXT_HIGH``
     - RO
     - 0
     - TX_Next bits 17:16
   * - 0x0C
     - ``STATUS``
     - RO, bit 1 W1C
     - 0
     - Bit 0 poll timer running, bit 1 maximum count reached (sticky), bit 2 ``pdu_full``
   * - 0x10
     - ``STATUS_DISCARDED``
     - counter
     - 0
     - STATUS PDUs with a bad ACK_SN
   * - 0x11
     - ``NACK_DROPPED``
     - counter
     - 0
     - NACKs dropped whole
   * - 0x12
     - ``SEGMENT_WHOLE``
     - counter
     - 0
     - Byte ranges taken as the whole PDU
   * - 0x13
     - ``NACK_STALE``
     - counter
     - 0
     - NACKed SNs that were already acknowledged
   * - 0x14
     - ``STATUS_ERROR``
     - counter
     - 0
     - END commands with the error bit
   * - 0x15
     - ``HOLE_FULL``
     - counter
     - 0
     - Segment ranges taken whole, or dropped for a pending SN, for a full hole table
   * - 0x16
     - ``PDU_DROPPED``
     - counter
     - 0
     - Notifications dropped
   * - 0x17
     - ``MAX_RETX_REACHED``
     - counter
     - 0
     - SNs whose count reached ``MAX_RETX``
   * - 0x18
     - ``RETX_SENT``
     - counter
     - 0
     - Descriptors sent
   * - 0x19
     - ``RELEASED``
     - counter
     - 0
     - Handles released
   * - 0x1A
     - ``POLL_EXPIRED``
     - counter
     - 0
     - Poll timer expiries
   * - 0x1B
     - ``NACK_CLIPPED``
     - counter
     - 0
     - NACKs that lost some SNs to clipping

Register ring
-------------

The ring is a chain of nodes that passes 16-bit words. A frame is three consecutive words with ``ring_in_valid`` high and ``ring_in_sof`` high on the first.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0, header
     - 15
     - Response
   * -
     - 14
     - Write
   * -
     - 13
     - Error, in a response
   * -
     - 12:8
     - Reserved, 0
   * -
     - 7:0
     - Node, 0x01 for this block
   * - 1, address
     - 9:6
     - Target, 0 to 7 for a partition, 8 for the top
   * -
     - 5:0
     - Register address
   * - 2, data
     - 15:0
     - Write data, or 0 in a read request. Read data, or the write data, in a response

Each word that is not part of a request to this node leaves on ``ring_out`` with its valid and start-of-frame bits, one ``ring_clk`` cycle after it arrives, or up to three cycles after it when a response frame was leaving as it arrived. A request to this node (header bit 15 is 0 and the node is 0x01) is taken off the ring and answered by a response frame with bit 15 set, the node, the write bit and the address copied, and the read data or the write data. The response leaves in the first cycle in which no frame is passing through, and does not break a passing frame. A request to a target above 8, or to a partition address above 0x1B, is answered with the error bit set and data 0.

The ring master keeps at most one request to this node outstanding. A request that arrives while an earlier one is still being handled is discarded, and nothing answers it.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are synchronized in their own domains. Each must be held low for at least 40 ns, which covers the synchronizer, the reset pipeline to the partitions and the handshake with the other domain. A reset takes effect while the clock of its domain runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every window is emptied, TX_Next_Ack and TX_Next are 0, the queues, counters and registers return to their reset values, and partial STATUS PDUs are forgotten. A ring request in progress, or one that reaches the node until two to three ``ring_clk`` cycles after ``rst_n`` rises, is answered with the error bit set and data 0, unless the core finished it before the reset reached it, in which case it is answered normally with its own data. A write in it may or may not have taken effect.
   * - ``ring_rst_n`` alone
     - The ring node forgets any frame in progress and sends nothing from the fourth ``ring_clk`` edge after ``ring_rst_n`` falls. A request already passed to the core completes there, and its response is not sent. Core registers keep their values.
   * - Both
     - Both of the above.

The valid and ready outputs of each domain (``status_tready``, ``pdu_ready``, ``retx_valid`` and ``rel_valid`` on ``clk``, ``ring_out_valid`` on ``ring_clk``) are low from the fourth edge of its clock after its reset pin falls, and no transfer is accepted from then until the reset is released. A transfer accepted at an earlier edge is lost to the reset, and a response frame still leaving ``ring_out`` at the fourth ``ring_clk`` edge is cut short. Outputs start again at most 16 cycles of their clock after the reset is released. The partition registers ``rst_n`` before use, so its outputs are low from the second edge after ``rst_n`` falls until at most 16 cycles after it rises. A partition's ``rst_n`` must be low for at least two cycles.

Order where requests meet
-------------------------

Where two requests can meet on one SN, entry, register or link, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - STATUS and new PDU of one bearer
     - An ACK_SN is checked against the notifications accepted at the partition's ``pdu_ready`` before the cycle in which the ACK command is accepted at ``nack_ready``. One accepted in that cycle or later is not seen, even while the ACK waits. NACKs are clipped below the ACK_SN, so they cannot name a notification that it did not see. At the top the two paths differ in length and either can be held. A notification accepted at the top's ``pdu_ready`` no later than the cycle in which the first beat of the STATUS is accepted is seen when nothing holds it on its way, and otherwise the order is free.
   * - NACK and new PDU of one SN
     - They cannot meet. A NACK names only SNs below the ACK_SN of its STATUS, which is at most TX_Next as that ACK saw it, and a notification is taken only for TX_Next.
   * - Two NACKs of one SN in consecutive cycles
     - Handled in order. The second sees the state the first left, including its count, its pending descriptor and its hole-table entry.
   * - Segment ranges that need a hole-table entry while one is free
     - The first range in handling order that queues a descriptor takes the entry, and a covered range takes none. The next range that needs an entry is taken as the whole PDU and counted in ``HOLE_FULL``.
   * - NACK and release of one SN in one STATUS
     - A NACKed SN is not released by that STATUS.
   * - NACK of one STATUS still in the pipeline and a release of its SN by the next STATUS
     - The NACK is handled first, because a STATUS releases no SN that a NACK of the previous one has still to handle. The release then waits until the SN is not pending.
   * - ACK_SN and a NACK of an SN at or above it in one STATUS
     - The NACK is clipped at ACK_SN - 1, or dropped, and counted as such. The SN at ACK_SN is neither NACKed nor acknowledged by that STATUS.
   * - ACK of a pending SN
     - The release waits until the SN is not pending.
   * - NACK of an acknowledged or released SN
     - Inside the window, ignored and counted in ``NACK_STALE``. Below TX_Next_Ack, clipped or dropped as any NACK outside the window.
   * - ``retx_done`` and a NACK of the SN whose descriptor it completes
     - As given in NACK command above.
   * - ``retx_done`` and a segment range that takes a hole-table entry
     - An entry freed by a pulse is free for every NACK that sees the pulse. A pulse does not free an entry in the cycle in which a new range takes it.
   * - ``retx_done`` of a segment descriptor, a whole-PDU NACK of its SN and a segment NACK behind it
     - A whole-PDU NACK that sees the pulse queues the whole PDU, and the segment range then queues nothing, because the pending whole PDU covers it. Otherwise the segment range is handled against the SN's entries. One descriptor leaves either way.
   * - Poll retransmission and a NACK of TX_Next - 1
     - Handled in the order in which they enter the update pipeline, under the ordinary rules, so the later one finds the SN pending.
   * - Poll expiry and new notifications
     - The retransmitted SN is TX_Next - 1 as it stands when the retransmission enters the update pipeline. That is at the earliest three cycles after the expiring tick reaches the partition's ``tick`` pin, and later while NACKs hold the pipeline or a release is still moving TX_Next_Ack. Every notification accepted at ``pdu_ready`` up to the cycle after that tick is included, and whether a later one is included is free.
   * - Poll expiry and a notification with the poll bit, the expiring tick and the notification's acceptance at ``pdu_ready`` in one cycle
     - The notification wins for ``pdu_poll`` and the timer, which are cleared and restarted with its SN as POLL_SN. The expiry is still counted in ``POLL_EXPIRED``, and its retransmission goes to that new PDU with the poll bit and restarts the timer again.
   * - Poll expiry and a good ACK_SN above POLL_SN
     - The ACK stops the timer only once it leaves its wait for the previous STATUS, so the order is free at the ports. An expiry up to the cycle in which it leaves the wait is counted and acted on as usual, and its retransmission can still be sent.
   * - Poll retransmission and a good ACK_SN above the retransmitted SN
     - The timer does not run on. An ACK that leaves its wait before the restart keeps the timer stopped from the cycle after the restart, and one that leaves it in or after the cycle of the restart stops the timer one cycle after it leaves. The timer does not expire again for that poll, and ``pdu_poll`` is not set by it.
   * - Poll retransmission and a good ACK_SN at or below the retransmitted SN
     - The restart stands, with the retransmitted SN as POLL_SN, and the timer can expire again.
   * - Commands for different bearers
     - Each bearer's commands arrive in stream order. A command that its partition cannot take yet holds the commands behind it in its half of the spine (bearers 0, 1, 4 and 5, or 2, 3, 6 and 7), and once the parser's output waits, ``status_tready`` falls for every bearer.
   * - Notifications for different bearers
     - Taken in arrival order. One that its partition cannot take yet holds every later notification on the link.
   * - Eight partitions offering descriptors or releases at once
     - Round-robin order at each merge node. The order between bearers is free.
   * - Register write and counter increment in one cycle
     - The write wins and the increment is lost. This holds for the partition's counters and the top's.
   * - Write of 1 to ``STATUS`` bit 1 and a count reaching ``MAX_RETX`` in one cycle
     - The write wins and the bit stays clear. ``MAX_RETX_REACHED`` still counts.
   * - Write and read of one partition register in consecutive cycles
     - The read returns the written value.
   * - Read and hardware update of one partition register
     - The answer holds the register as it stands in the cycle after ``cfg_valid``, before any update at the end of that cycle.
   * - Reads of the two halves of TX_Next_Ack or TX_Next while it moves
     - Each half is read in its own access with no snapshot, so the pair can mix two values.
   * - Write of ``SN_LENGTH`` and the notification that brings the first SN into the window
     - The write takes effect when the window is empty in the cycle after ``cfg_valid``. It is ignored when a notification accepted at ``pdu_ready`` before the cycle of ``cfg_valid`` has been taken into the window, and one accepted in the same cycle as ``cfg_valid`` does not stop it.
   * - Write of ``POLL_PDU`` or ``POLL_BYTE``
     - The counters are compared at or above the threshold, so a threshold at or below the present count sets ``pdu_poll`` at once. No write clears ``pdu_poll``.
   * - Write of ``T_POLL_RETRANSMIT`` while the timer runs
     - The running timer keeps its count. The new value is loaded at the next start or restart.
   * - Write of ``MAX_RETX``
     - ``MAX_RETX_REACHED`` counts an SN when its count rises to exactly ``MAX_RETX``, so an SN whose count already lies above a new, lower value is not counted.
   * - Write of the top's ``SN_LENGTH`` during a STATUS PDU
     - Each PDU is parsed with the bit in force when its ACK_SN field is parsed.
   * - Write of ``TICK_DIVIDER``
     - The tick count runs on from its present value. A new value at or below it gives the next tick at once, and 0 stops the tick and clears the count.
   * - Request to this node while an earlier one is handled
     - Discarded, and nothing answers it. A request is handled until the last word of its response has left on ``ring_out``.
