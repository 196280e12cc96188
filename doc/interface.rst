Kalij-DIR interface
===================

Kalij-DIR is the home directory for one quarter of the node controller's local memory. Requests from the coherent link
layer arrive on one channel, and the block answers with responses, memory commands for the memory controller, and snoops to
the sockets, which answer each snoop with an acknowledgment. Configuration, error counters and logs are reached through the
register ring. This document gives everything that is seen at the ports and in the registers. It is the reference for the
testbench and for the reference model.

Ports
-----

Every channel is valid/ready. A transfer happens on a rising edge of its clock where both valid and ready are high. Once
valid is high, the sender keeps valid and data unchanged until the transfer happens. All ports but the ring, ring clock and
ring reset are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns (900 MHz)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns (100 MHz), asynchronous to ``clk``; at most 10.55 ns (see Resets)
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``req_valid``, ``req_data``
     - in
     - 1, 112
     - request from the link layer
   * - ``req_ready``
     - out
     - 1
     - request accepted
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 80
     - response to the requesting socket
   * - ``rsp_ready``
     - in
     - 1
     -
   * - ``mem_cmd_valid``, ``mem_cmd_data``
     - out
     - 1, 64
     - command to the memory controller
   * - ``mem_cmd_ready``
     - in
     - 1
     -
   * - ``snp0_valid``, ``snp0_data``
     - out
     - 1, 72
     - snoops to even-numbered sockets
   * - ``snp0_ready``
     - in
     - 1
     -
   * - ``snp1_valid``, ``snp1_data``
     - out
     - 1, 72
     - snoops to odd-numbered sockets
   * - ``snp1_ready``
     - in
     - 1
     -
   * - ``ack0_valid``, ``ack0_data``
     - in
     - 1, 24
     - snoop acknowledgments, first channel
   * - ``ack0_ready``
     - out
     - 1
     - high except in core reset
   * - ``ack1_valid``, ``ack1_data``
     - in
     - 1, 24
     - snoop acknowledgments, second channel
   * - ``ack1_ready``
     - out
     - 1
     - high except in core reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring packets from the upstream node, on ``ring_clk``
   * - ``ring_in_ready``
     - out
     - 1
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring packets to the downstream node, on ``ring_clk``
   * - ``ring_out_ready``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs (chains 0 to 19 on ``clk``, chain 20 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs, low until the chains are stitched in the layout

Message formats
---------------

Bit 0 is the least significant bit. Unused codes are listed with what the block does with them.

Request (``req_data``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - opcode
     - 0 RdShared, 1 RdExcl, 2 Upgrade, 3 WbDirty, 4 EvictClean; 5 to 15 are unsupported
   * - 8:4
     - socket
     - requesting socket, 0 to 31
   * - 20:9
     - tag
     - transaction tag, returned in the response and the memory command
   * - 50:21
     - line
     - line address; set is ``line[7:0]``, directory tag is ``line[29:8]``
   * - 52:51
     - vnet
     - virtual network, returned in the response
   * - 55:53
     - qos
     - QoS class, returned in the response
   * - 63:56
     - buffer
     - link-layer data buffer, passed to the memory command
   * - 75:64
     - context
     - requester context, returned in the response
   * - 103:76
     - reserved
     - must be zero
   * - 111:104
     - check
     - lane parity over bits 103:0

The check field is even parity in eight lanes: ``check[k]`` is the XOR of every bit ``i`` of 103:0 with ``i mod 8 == k``.
The same rule, with the number of lanes and the covered bits given in each table, protects every outgoing message.

Response (``rsp_data``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - opcode
     - 0 GntShared, 1 GntExcl, 2 GntUpgrade, 3 WbAck, 4 EvictAck, 5 Nack; 6 to 15 are never sent
   * - 8:4
     - socket
     - the request's socket
   * - 20:9
     - tag
     - the request's tag
   * - 50:21
     - line
     - the request's line
   * - 52:51
     - vnet
     - the request's vnet
   * - 55:53
     - qos
     - the request's qos
   * - 59:56
     - status
     - bit 0 check error, bit 1 format error, bit 2 no way, bit 3 directory error
   * - 71:60
     - context
     - the request's context
   * - 79:72
     - check
     - lane parity over bits 71:0, eight lanes

GntShared and GntExcl promise the line's data from memory (the block also sends a Read memory command for it). GntUpgrade
grants ownership of a copy that the socket already holds, with no data. A Nack changes nothing and has at least one of status
bits 0 to 2 set. Status bit 3 may accompany any opcode.

Memory command (``mem_cmd_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 1:0
     - command
     - 0 Read (memory sends the line to the data buffer named in ``buffer``), 1 Write (memory takes the dirty line from
       that buffer); 2 and 3 are never sent
   * - 31:2
     - line
     - the request's line
   * - 36:32
     - socket
     - the request's socket
   * - 48:37
     - tag
     - the request's tag
   * - 56:49
     - buffer
     - the request's buffer
   * - 63:57
     - check
     - lane parity over bits 56:0, seven lanes

The data buffer named in a memory command stays valid until memory has taken the command. The response to the socket may
arrive before that, because the two leave on independent outputs (a WbAck reaches the socket first while ``mem_cmd_ready``
holds its Write back).

Snoop (``snp0_data``, ``snp1_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 1:0
     - type
     - 0 SnpInv, 1 SnpDown, 2 SnpBackInv; 3 is never sent
   * - 6:2
     - target
     - socket that receives the snoop; even on ``snp0``, odd on ``snp1``
   * - 11:7
     - entry
     - transaction buffer entry, to be returned in the acknowledgment
   * - 41:12
     - line
     - snooped line
   * - 46:42
     - socket
     - socket of the request that caused the snoop
   * - 58:47
     - tag
     - tag of that request
   * - 60:59
     - vnet
     - vnet of that request
   * - 63:61
     - qos
     - qos of that request
   * - 71:64
     - check
     - lane parity over bits 63:0, eight lanes

SnpInv and SnpBackInv ask the target to drop its copy. SnpDown asks an owner to keep a shared copy. In every case the target
first writes any dirty data of the line to memory, and acknowledges only after that write is visible in memory. A socket that
has sent WbDirty for the line and not yet received WbAck answers the snoop from its writeback buffer in the same way. A
back-invalidation carries the socket, tag, vnet and qos of the request whose miss evicted the line.

Responses and snoops travel on different networks, so a snoop sent for a later request can reach a socket before the
socket's own grant. The sockets keep these rules, without which two holders or a stale read result:

- A socket that holds no copy of a line, and has sent RdShared or RdExcl for it and not yet received both the grant and the
  data, holds every snoop for that line until both have arrived, and answers it from the state that the grant gives.
- A socket that still holds a shared copy while its Upgrade is outstanding answers SnpInv or SnpBackInv at once and drops
  the copy. It holds SnpDown, and any snoop that arrives after its copy was dropped, until its response has arrived.
- A GntUpgrade for a copy that was dropped grants nothing, and the socket sends a new request for the line.
- A socket asks for ownership of a shared copy that it holds with Upgrade, never with RdExcl. It gives up a copy only by
  EvictClean or WbDirty or in answer to a snoop, and sends no new request for a line until the response to its previous
  one has arrived.

A snoop held this way was sent after the directory served the socket's own request, so the response is already on its way
and the wait always ends.

The socket cannot tell from an invalidation whether the directory served its Upgrade first. Both orders end with one owner:

- The Upgrade was served first, and its GntUpgrade still waits in the response queue (``rsp_ready`` low) when a later RdExcl
  from another socket snoops the upgrading socket as the owner. The socket answers at once and drops its copy, the
  requester becomes the owner, and the late GntUpgrade grants nothing.
- The RdExcl was served first and snoops the upgrading socket as a sharer. The socket answers at once, and its Upgrade,
  which waited at issue behind the RdExcl's TSB entry, finds it no longer listed and is served as RdExcl (GntExcl with data).

A socket that sent RdExcl while holding a shared copy could not keep both orders apart, since a late GntExcl carries data
and would make a second owner. That is why such a request is ruled out above.

Acknowledgment (``ack0_data``, ``ack1_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 4:0
     - entry
     - the snoop's entry field
   * - 9:5
     - socket
     - acknowledging socket, recorded in the protocol error log
   * - 23:10
     - line
     - bits 13:0 of the snooped line, compared with the entry's line

Either channel may carry any acknowledgment. A socket sends exactly one acknowledgment for each snoop.

Ring packet (``ring_in_data``, ``ring_out_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 1:0
     - kind
     - 0 read, 1 write, 2 response, 3 other
   * - 5:2
     - hops
     - nodes still to pass; a read or write with hops 0 is for this node
   * - 13:6
     - address
     - register address
   * - 45:14
     - data
     - write data, or read data in a response
   * - 47:46
     - status
     - in a response: 0 done, 1 core in reset, 2 unknown address; 3 is never sent

A read or write with hops other than 0 leaves on ``ring_out`` with hops less one and every other bit unchanged. Responses and
kind 3 packets leave unchanged. A read or write for this node is taken by the node and answered by one response on
``ring_out``, with hops 0, the request's address, status, and for a read the register's value (0 for a write or when the
status is not 0). Packets leave in the order in which they arrived. The node holds one request for itself at a time, and
``ring_in_ready`` stays low while it does and while ``ring_out`` is full.

Directory behaviour
-------------------

Each line is Invalid (not in the directory), Shared (one or more sockets hold read-only copies, listed in the sharer map) or
Exclusive (one socket, the owner, holds the line and may have written it). The directory is sparse: it holds at most four
lines of each set of each bank, and a new line that finds no free way evicts one, which first invalidates its copies.

A request is served in three parts: the directory lookup and update, the messages it sends at once, and, where sockets must
be snooped, a completion that is sent when every acknowledgment has arrived. A request that needs snoops gets its response
and memory command (if any) only at its completion. Its line stays held in the transaction buffer (TSB) until then, so every
later request to the line waits, and reads memory only after every dirty copy has been written back.

Requests
~~~~~~~~

``S`` is the sharer map (for Exclusive, only the owner's bit), ``r`` the requester's bit, and ``others = S & ~r``. ``n`` is the
number of bits in ``others``. Where ``n`` is 0 the response and memory command leave at once; otherwise the snoops leave at
once and the response and memory command at completion.

.. list-table::
   :header-rows: 1

   * - Request
     - Line state
     - New state
     - Snoops
     - Response
     - Memory
   * - RdShared
     - Invalid
     - Shared, {r}
     - none
     - GntShared
     - Read
   * - RdShared
     - Shared
     - Shared, S + r
     - none
     - GntShared
     - Read
   * - RdShared
     - Exclusive
     - Shared, S + r
     - SnpDown to the owner, if not r
     - GntShared
     - Read
   * - RdExcl
     - Invalid
     - Exclusive, {r}
     - none
     - GntExcl
     - Read
   * - RdExcl
     - Shared or Exclusive
     - Exclusive, {r}
     - SnpInv to others
     - GntExcl
     - Read
   * - Upgrade
     - Shared, r in S
     - Exclusive, {r}
     - SnpInv to others
     - GntUpgrade
     - none
   * - Upgrade
     - Exclusive, owner r
     - unchanged
     - none
     - GntUpgrade
     - none
   * - Upgrade
     - any other
     - as RdExcl
     - as RdExcl
     - GntExcl
     - Read
   * - WbDirty
     - Exclusive, owner r
     - Invalid
     - none
     - WbAck
     - Write
   * - WbDirty
     - Shared, r in S
     - S - r (Invalid if empty)
     - none
     - WbAck
     - none
   * - WbDirty
     - any other
     - unchanged
     - none
     - WbAck
     - none
   * - EvictClean
     - Shared, r in S
     - S - r (Invalid if empty)
     - none
     - EvictAck
     - none
   * - EvictClean
     - Exclusive, owner r
     - Invalid
     - none
     - EvictAck
     - none
   * - EvictClean
     - any other
     - unchanged
     - none
     - EvictAck
     - none

Notes on the table:

- The "any other" rows are the crossings that the protocol allows. A WbDirty or EvictClean from a socket that the directory no
  longer lists crossed a snoop that the socket has already answered, so the directory only acknowledges it. An Upgrade from a
  socket that is no longer a sharer crossed an invalidation, so it is served as a read for ownership.
- A WbDirty from a sharer of a Shared line crossed a SnpDown, which the socket answered from its writeback buffer, so memory
  already holds the data and only the sharer bit is cleared.
- A line becomes Invalid by WbDirty, by EvictClean of its last holder, or by eviction. Its way is then free.
- RdShared of a line that the requester owns, and RdExcl from a current sharer or owner, follow the table with ``others``
  leaving the requester out. Sockets are expected not to send them.
- A request that misses (line Invalid) with RdShared, RdExcl or Upgrade allocates a way. WbDirty and EvictClean never allocate.

Requests that are answered with Nack change nothing and send nothing else:

.. list-table::
   :header-rows: 1

   * - Condition
     - Status bit
   * - the check field does not match bits 103:0
     - 0, check error
   * - unsupported opcode, or a reserved bit set
     - 1, format error
   * - a miss that needs a way, and no way of the set can be allocated
     - 2, no way

A check error takes precedence. The Nack goes to the socket, tag and other fields as received, even when the check failed.
Every Nack with status bit 0 or 1 counts in REQ_ERR_COUNT. A request with a check or format error is not looked up, so it
counts no ECC error and its Nack never has status bit 3.

Allocation and eviction
~~~~~~~~~~~~~~~~~~~~~~~

A line maps to bank ``(line[7:0] + c * line[29:8]) mod NUM_BANKS``, with ``c`` 1 for 6 to 9 banks and 3 for 10, and to set
``line[7:0]`` of that bank. A miss takes the lowest-numbered invalid way of the set. With no invalid way, it takes the way
under the bank's victim pointer, or the next one after it (in the order 0, 1, 2, 3, 0), skipping busy ways and ways with an
uncorrectable error, and the pointer then moves to the way after the victim. Each bank has one 2-bit pointer for all its
sets, which is 0 after reset.

A way is busy while the request that last wrote it is waiting for acknowledgments. A request whose set has four busy ways
waits at issue. A set whose ways are all busy or unreadable has no way to give, and the request is answered with Nack (no
way).

The victim's sharers get SnpBackInv, and the victim's line is held in the TSB until all its acknowledgments have arrived.
Every valid way has at least one sharer, so every eviction sends at least one back-invalidation. The request that evicted
gets its own response at once.

Transaction buffer and acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TSB has 32 entries. Each request holds one from issue until its directory write, or, when it snoops, until its
completion has been queued. An eviction holds one from its directory write until its last acknowledgment. The snoop's entry
field names the entry, and an acknowledgment decrements that entry's counter.

- Two acknowledgments in one cycle to one entry are both counted.
- An acknowledgment for an entry that is not waiting for acknowledgments (free, still in the pipeline, or with its counter
  at zero and its completion waiting for queue room), or whose line bits differ from the entry's, is dropped and logged as a
  protocol error. Nothing else changes. An acknowledgment for an entry that is not waiting is logged as kind 0, whatever
  its line bits.
- Where two acknowledgments in one cycle would take a counter below zero, the one on ``ack0`` is counted and the one on
  ``ack1`` is dropped and logged.
- When an entry's counter reaches zero, its completion (response, and memory command where the table has one) is queued as
  soon as the queues that it uses have room, and the entry is freed. A completion without a memory command needs room in the
  response queue only. An eviction entry sends nothing.
- Requests in the pipeline have first claim on queue room, so a steady request stream could hold a completion off for as
  long as it lasts. Once completions have waited 16 cycles in a row with none queued, no request issues until one of them
  has been queued. Completions leave lowest entry first among those that can be queued, so with ``W`` waiting and the
  queues they use draining, the last is queued within ``W`` times 16 cycles plus the time the queues need to drain the
  requests issued ahead of it. A completion that needs a memory command
  stops issue for as long as ``mem_cmd_ready`` holds the memory command queue full.

Error checking of the directory
-------------------------------

Each way is 64 bits: data bits 56:0 are tag (21:0), state (24:22; 0 Invalid, 1 Shared, 2 Exclusive) and sharer map (56:25),
and bits 63:57 are the check bits of an extended Hamming code. Code positions 1 to 63 hold the check bits ``c[j]`` at position
``2**j`` (j = 0 to 5) and the data bits, in order from bit 0, at the other positions. ``c[j]`` is the XOR of the data bits
whose position has bit ``j`` set. Bit 63 is the XOR of the 57 data bits and the six check bits, and bits 62:57 are ``c[5:0]``.
An all-zero way is Invalid with correct check bits. A state code of 3 to 7 with correct check bits reads as Invalid.

The syndrome is seven bits: bit 6 is the overall parity error and bits 5:0 are the recomputed ``c`` XOR the stored ``c``.
With bit 6 set the error is correctable (one bit, at the position that bits 5:0 give, or the parity bit itself when they are
0). With bit 6 clear and bits 5:0 not zero the error is uncorrectable.

- A correctable error is corrected on every read and counted. The corrected value is used and, where the row is written, is
  written back with fresh check bits. Every request that is served writes its row, except an Upgrade by the owner and a
  WbDirty or EvictClean from a socket that is not listed. These, and a request answered with Nack, write nothing, so a
  correctable error beside such a line is counted again at every such lookup, and an injection waits for a request that
  writes the row.
- A way with an uncorrectable error is never matched and never chosen as a victim. Where the other way of its SRAM row is
  written, it is written back exactly as it was read, so the error stays detectable. The response of a request whose set held
  such a way has status bit 3 set.
- Each lookup counts at most one correctable and one uncorrectable error, in CE_COUNT and UE_COUNT, and logs the
  lowest-numbered way of each kind.

Error injection (ECC_INJECT) flips two bit positions of one way's 64-bit code word at the next directory write of the
selected bank whose SRAM row holds that way, whether that way is the one updated or its partner. Equal positions flip one
bit. The arm bit clears when the flip is applied. A bank number of ``NUM_BANKS`` or more is never applied, and the arm bit
stays set.

Registers
---------

Registers are 32 bits wide and sit in the core clock domain. Bits not listed read 0 and ignore writes. A write to a counter
or a log clears it, whatever the data. Core reset sets every register to 0, except ID and CONTROL.hold, which is set to 1. A read or write that reaches the block
while the core is in reset is answered with status 1 and data 0, whatever its address. An address not listed is answered
with status 2. A write to ID or STATUS is answered with status 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - read
     - 31:16 0x4B44, 15:8 1 (version), 3:0 NUM_BANKS
   * - 0x01
     - CONTROL
     - read, write
     - bit 0 hold: no request issues while it is 1; 1 after core reset
   * - 0x02
     - STATUS
     - read
     - bit 0 directory initialized, 6:1 TSB entries allocated (an entry reserved for a possible victim is not counted),
       bit 7 no request in the block (request input register, pipeline, TSB and queues empty)
   * - 0x03
     - ECC_INJECT
     - read, write
     - bit 0 arm, 4:1 bank, 6:5 way, 12:7 first bit, 18:13 second bit
   * - 0x04
     - CE_COUNT
     - read, write clears
     - 15:0 lookups with a correctable error, saturating at 0xFFFF
   * - 0x05
     - UE_COUNT
     - read, write clears
     - 15:0 lookups with an uncorrectable error, saturating
   * - 0x06
     - CE_LOG
     - read, write clears
     - bit 0 valid, 4:1 bank, 12:5 set, 14:13 way, 21:15 syndrome, bit 22 overflow
   * - 0x07
     - UE_LOG
     - read, write clears
     - as CE_LOG
   * - 0x08
     - PROTO_COUNT
     - read, write clears
     - 15:0 dropped acknowledgments, saturating
   * - 0x09
     - PROTO_LOG
     - read, write clears
     - bit 0 valid, 5:1 entry, 10:6 socket, 12:11 kind (0 entry not waiting, 1 line mismatch, 2 below zero), bit 13
       overflow
   * - 0x0A
     - REQ_ERR_COUNT
     - read, write clears
     - 15:0 requests answered with a check or format error, saturating

A log keeps its first event. A later event while it is valid sets the overflow bit and changes nothing else. Where both
acknowledgments of one cycle are dropped, PROTO_LOG keeps the one on ``ack0`` and sets the overflow bit, and PROTO_COUNT
counts both.

Ordering and shared resources
-----------------------------

Requests issue in the order in which they were accepted. A request that must wait holds every later request behind it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests to one line
     - the later waits until the earlier's TSB entry is freed, so it sees the earlier's directory update and, after a
       snoop, memory written back; their responses and memory commands leave in request order
   * - a request to a line held by an eviction
     - waits until every back-invalidation has been acknowledged
   * - two requests to one set of one bank within six cycles of issue
     - the later waits; no visible effect but time
   * - two requests to one bank one or five cycles apart at issue
     - the later waits; no visible effect but time
   * - fewer than two TSB entries free and not reserved
     - issue waits
   * - all four ways of the set busy
     - issue waits until one is freed
   * - an output held not ready
     - its queue fills, issue waits once its credits are used, and nothing is lost; the other outputs drain what they hold.
       The snoop channels drain independently: with one held, the other still sends its snoops of every queued
       invalidation set
   * - responses to different lines
     - those sent at once leave in acceptance order; a completion leaves when its last acknowledgment is counted, so the
       order between lines is free; the same holds for memory commands
   * - snoops
     - for one socket, in the order in which they were generated; between sockets the order is free; the snoops of one
       request leave lowest socket first on each channel
   * - two acknowledgments to one entry in one cycle
     - both are counted
   * - a completion and a new response in the same cycle
     - the pipeline's response goes first; the completion waits for room
   * - CONTROL.hold set
     - a request already issued completes; later ones wait in the request input register
   * - completions waiting 16 cycles for queue room
     - issue waits until one of them has been queued
   * - ring packets
     - leave in arrival order

Resets
------

Each reset is asynchronous at its pin and passes a two-stage synchronizer in its own domain. The synchronized reset first
clears the registers that drive the domain's readies, and the logic behind them enters reset one cycle later. On release,
the logic leaves reset one cycle before the readies may rise. A ready therefore never changes in answer to the pin alone,
and no port accepts a transfer while the logic behind it is in reset. A transfer accepted before the ready fell is lost
with everything else in flight.

Each pin must stay low for at least the time below, so that its synchronizer samples it cleanly at one edge at
least and every effect listed in this section takes place.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Shorter pulse
   * - ``rst_n``
     - 22 periods of ``clk`` (24.4 ns)
     - From two to 21 periods the core domain is reset completely, but a register write that the ring node took shortly
       before ``rst_n`` fell or in the first two ``ring_clk`` periods of the reset can be carried out after the reset,
       and be answered with status 0 or 1. Under two periods the pulse may be missed entirely.
   * - ``ring_rst_n``
     - two periods of ``ring_clk`` (20 ns)
     - may be missed entirely

A pulse that an edge has sampled low always has its whole effect in its own domain, because the logic behind the readies
is reset for as many cycles as the synchronizer saw the pin low, and one cycle clears it.

The core does not leave reset while the ring node's handshake request is high. After ``rst_n`` is released, the core stays
in reset for as long as its synchronizer of the request reads high. The node sees the core reset through a synchronizer
on ``ring_clk`` and answers the access that it holds with status 1, so the request falls. The node drops its request one
``ring_clk`` edge before it offers its answer on ``ring_out`` (later when ``ring_out`` is full). The readies then rise at
the fourth or fifth rising edge of ``clk`` after the request falls, as they do after ``rst_n`` is released. An access whose
request the core has seen while in reset is therefore never carried out. An access that the node takes once its
synchronizer reads the core reset raises no request. Its answer, with status 1, is offered from the second ``ring_clk``
edge after the take, and the readies rise as they do after the release.

The minimum low time of ``rst_n`` makes the core see every request that the node raises during the reset. The node starts
a handshake at a ``ring_clk`` edge only while its synchronizer still reads the core's reset register low. That register
rises at the third rising edge of ``clk`` after ``rst_n`` falls, and the synchronizer reads it high two ``ring_clk`` edges
later, so the last request rises less than two ``ring_clk`` periods after the register, before ``clk`` edge
``3 + 2 T_ring / T_clk``. The core's synchronizer of the request reads it high at the second ``clk`` edge after the request
rises, or the third where its first stage resolves late, which is edge ``ceil(2 T_ring / T_clk) + 5`` at the latest. The pin
synchronizer reads the release of a pulse of ``N`` periods at edge ``N + 2``, and the core leaves reset at the next edge
unless the request reads high by then. Hence ``N >= ceil(2 T_ring / T_clk) + 3``, which is 22 periods at a ``ring_clk`` of
10 ns. The same 22 periods hold for ``ring_clk`` periods up to 10.55 ns (two of them no longer than 19 ``clk`` periods),
the slowest ``ring_clk`` that the block allows. An access that the node took before ``rst_n`` fell raises its request
at most two ``ring_clk`` periods after the take, so it is covered as well.

Core reset (``rst_n`` low):

- ``req_ready``, ``ack0_ready`` and ``ack1_ready`` fall at the third or fourth rising edge of ``clk`` after ``rst_n``
  falls (one edge more where the synchronizer's first stage resolves late). With the ring handshake at rest, the
  acknowledgment readies rise again at the fourth or fifth rising edge after ``rst_n`` is released, and with a request
  held, at the fourth or fifth edge after the ring node drops it. ``req_ready`` then stays low until the
  directory has been initialized, which takes 256 cycles and writes every way of every bank as Invalid.
- The pipeline, the TSB, the queues and every register are cleared, and CONTROL.hold is set. Outputs of the core domain
  fall to not valid within five ``clk`` cycles of ``rst_n`` falling. Messages not yet sent are lost.
- Requests offered after the initialization are accepted into the request input register and wait there, because no request
  issues until CONTROL.hold is written to 0 over the ring.
- The ring node keeps running. Ring reads and writes of registers during the core reset are answered with status 1.
  A write that the core took before the reset was carried out before it, and may be answered with status 0 or 1.
- ``ring_clk`` must run from the fall of ``rst_n`` until the core has left reset whenever the ring node may hold a
  register access that it has taken and not yet answered. With ``ring_clk`` stopped and the node's request high, the core
  stays in reset until ``ring_clk`` runs again and the node drops the request. An access that the node has taken and not
  yet raised when ``ring_clk`` stops is carried out with status 0 once ``ring_clk`` runs again, after the core has left
  reset, and clears the hold that the reset set. With no access held, a core reset does not depend on ``ring_clk``.
- A ring reset during a core reset clears the node's request, and the core then leaves reset as soon as ``rst_n`` has
  been released and its synchronizer reads the request low.
- Acknowledgments that arrive after the reset find no entry waiting, and are dropped and logged as protocol errors.

A core reset alone leaves the sockets' caches, the snoops in flight and the acknowledgments in the links as they were, and
the directory then knows none of them. Before it clears CONTROL.hold, system software must flush and invalidate every line
of this slice in the remote caches and wait until every snoop and acknowledgment sent before the reset has drained. The
hold makes that a rule of the software and not a race: an old acknowledgment that arrived after new requests had issued
would be counted for a new TSB entry, and a line still owned dirty would be served from stale memory.

At power-up both resets are asserted, and ``rst_n`` is released no earlier than five ``ring_clk`` cycles after
``ring_rst_n`` was asserted. The ring node's handshake request is unknown until the node has been reset, and a request
that reads high keeps the core in reset.

Ring reset (``ring_rst_n`` low):

- ``ring_in_ready`` and ``ring_out_valid`` fall at the third or fourth rising edge of ``ring_clk`` after ``ring_rst_n``
  falls, and stay low until the ring node has left reset. A packet that was offered on ``ring_out`` and not taken before then is
  lost.
- The ring node and its side of the register handshake are reset, and a ring request in progress is lost. An access lost
  this way may already have been carried out. The core keeps running, and registers keep their values.

The first transfer after a reset ends is accepted normally: a request offered in the first cycle in which ``req_ready`` is
high is served once CONTROL.hold is 0, and an acknowledgment in the first cycle of ``ack0_ready`` or a ring packet in the
first cycle of ``ring_in_ready`` is taken.

Latency and throughput
----------------------

A response or memory command that is sent at once is offered from the eighth rising edge of ``clk`` after its request's
transfer, and with its ready high is taken at the ninth. This holds for every kind of immediate response and memory
command, where the request issues without waiting.

On interleaved traffic (one request a cycle on consecutive lines, with no request that needs snoops and every output ready)
the block accepts one request every cycle. A request that evicts a line with sharers holds TSB entries for about 13 cycles
plus the acknowledgment round trip ``R``, so under such traffic the rate is about ``30 / (13 + R)`` requests a cycle. This
is an estimate and not a bound. Issue can keep all 32 entries in use, so the measured rate can lie above it.
