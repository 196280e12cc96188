Kalij-DIR specification
=======================

Kalij-DIR is one of the four slices of the node controller's coherence directory. The node controller joins up to eight
four-socket chassis into one coherent system of 32 sockets, and each slice is the home directory for a quarter of local
memory, interleaved by line address. The directory is sparse and full-map: it tracks only the lines that remote sockets hold,
with one sharer bit per socket, and it counts acknowledgments instead of tracking them per sharer. The directory
organizations that this choice was made from are compared in "Architecture of the Massively Parallel Computer JUMP-1",
section 3.2. We do not use its pseudo full-map scheme.

The block is one flat level, ``kalij_dir``, implemented in ASAP7 at 900 MHz with OpenROAD-flow-scripts and our own Tcl hooks.
Everything seen at its ports and registers is given in the interface document (Kalij-DIR interface). This document gives the
organization behind it, the pipeline, clocking, floorplan and the budgets that the implementation is held to.

Directory organization
----------------------

- The line address is 30 bits, which covers 64 GiB of home memory with 64-byte lines. The link layer has already removed the
  slice-select bits.
- The set index is ``line[7:0]`` and the tag is ``line[29:8]``. Tag and set together give the whole line, so the bank choice
  needs no bits of its own.
- The bank is ``(set + c * tag) mod NUM_BANKS``, with ``c`` 1 for 6 to 9 banks and 3 for 10. Inside a block of 256 lines,
  consecutive lines take the banks in turn. Where the tag steps, no two lines 1 or 5 apart share a bank, and every bank sees
  all 256 sets.
- ``NUM_BANKS`` is the sizing parameter. It is set once, after the first synthesis, to the value from 6 to 10 whose
  synthesized cell count comes nearest 50,000. Each bank has two ``fakeram_256x128`` SRAMs.
- A bank is 4-way by 256 sets. SRAM 0 holds ways 0 and 1 of a set and SRAM 1 holds ways 2 and 3. A way is 64 bits: tag 22,
  state 3, sharer map 32 and SEC-DED check 7. The SRAM has no write mask, so a write rewrites both ways of the row, and the
  bank keeps the other way (the partner) of each lookup in flight for that merge.
- Stable states are Invalid, Shared and Exclusive. Transient states live only in the transaction buffer (TSB).
- After a core reset, an initialization pass writes every set of every bank as Invalid with correct check bits, which takes
  256 cycles with all banks in parallel. ``req_ready`` stays low until it ends. Nothing reads a set before it is written, so
  gate-level simulation may start the SRAMs with random contents.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``dir_ingress``, ``dir_hash``
     - skid-buffered request input register, message checks, bank hash, issue checks, busy-way mask, issue register
   * - Bank (``NUM_BANKS`` copies)
     - ``dir_bank``
     - bank address register, two SRAMs, 256-bit data register, SEC-DED correction of four ways, tag compare, victim choice,
       partner-way merge and ECC encode
   * - Protocol stage
     - ``dir_protocol``
     - next state and sharer update, response, memory command, invalidation set, TSB update, write-back
   * - Invalidation expander
     - ``dir_expander``
     - 8-entry queue of invalidation sets, at most two snoops a cycle on ``snp0`` and ``snp1``
   * - TSB
     - ``dir_tsb``
     - 32 entries, line, bank, way, transient state and acknowledgment counter in flip-flops, completion payload in two
       ``fakeregfile_32x46``
   * - Output queues
     - ``dir_queue``
     - response and memory command queues with issue credits
   * - Initialization
     - ``dir_init``
     - directory initialization after core reset
   * - Register ring
     - ``dir_ring_node``, ``dir_regs``
     - ring node on ``ring_clk``, registers, error counters and logs in the core domain, four-phase handshake between them
   * - Wrappers
     - ``dir_sram_256x128``, ``dir_regfile_32x46``, ``dir_clock_gate``, ``dir_sync``, ``dir_reset_sync``
     - SRAMs with their clock gates, the clock-gate cell, synchronizers

Pipeline
--------

A request captured in the request input register (RQ) at edge 0 writes the directory at edge 8 and reaches the response
queue at edge 7. This meets the 8-cycle bound with no cycle to spare. The two long wire crossings, the issue bus out to the
banks and the result bus back to the protocol stage, each get a whole cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Work in the cycle before it
   * - 0
     - request input (RQ)
     - ingress, west edge
     - port input, message checks
   * - 1
     - issue (IS), TSB entry written
     - ingress
     - same-line and same-set checks, bank port check, TSB and credit checks, bank hash
   * - 2
     - bank address (BA)
     - bank
     - issue bus crosses the block
   * - 3
     - SRAM address captured (read)
     - bank
     -
   * - 4
     - bank data (BD, 256 bits)
     - bank
     - SRAM access, 218 ps typical
   * - 5
     - bank result (BR)
     - bank
     - correct four ways, compare tags, pick the hit or victim way
   * - 6
     - protocol input (PI)
     - protocol stage
     - result bus crosses the block
   * - 7
     - protocol output (PW): queues, TSB update, write-back
     - protocol stage
     - next state, sharer update, acknowledgment count, message fields
   * - 8
     - SRAM write captured
     - bank
     - write-back bus crosses back, partner merge, ECC encode

Issue rules
~~~~~~~~~~~

A request waits in RQ, and every later request waits behind it, while any of these holds:

#. Same line. Its line equals the line of a valid TSB entry.
#. Same set. Its bank and set equal those of a request issued in the last 6 cycles. Five cycles cover the directory write,
   and the sixth covers a victim line, which enters the TSB only at edge 7.
#. Bank port. Its bank had a request issued 1 cycle ago or exactly 5 cycles ago. The read is at issue + 2 and the write at
   issue + 7, and since that distance is odd and a bank takes at most one lookup every two cycles, the read and write of two
   lookups never meet on the single port.
#. TSB. Fewer than 2 entries are free and unreserved. Each request in the pipeline holds its own entry and reserves a second
   one for a possible victim until edge 7.
#. Credits. The response queue, the memory command queue or the invalidation queue has no free slot. Each issued request
   reserves one slot of each until edge 7 and returns those it does not use.
#. Busy set. All four ways of its set are busy. Such a request cannot hit, because its line would then match a TSB entry,
   and it has no victim.
#. Reset, directory initialization or ``CONTROL.hold``.
#. Starved completion. TSB completions have waited 16 cycles in a row for room in the response or memory command queue,
   and none has been queued.

There are no bypasses. The same-set wait replaces forwarding of in-flight writes. At the response and memory command queues the
pipeline has priority over TSB completions, because its latency is fixed. Rule 8 bounds the cost of that priority. Without
it, a steady stream of hits with ``rsp_ready`` low one cycle in four keeps the response queue full, every slot that frees is
reserved at issue, and a completion waits for as long as the stream lasts. With issue stopped, the requests in the pipeline
return their reservations by edge 7, so the completion gets the next free slot and the pipeline latency is unchanged.

Throughput
~~~~~~~~~~

Interleaved traffic is one request a cycle on consecutive lines, so all banks in turn, with requests that need no snoops. It
meets none of the waits for 6 to 10 banks. The same set recurs only after 256 lines, a bank recurs after ``NUM_BANKS`` cycles
(never 1 or 5), and the TSB holds 13 entries at that rate (7 held from issue to the directory write and 6 reserved from issue
to edge 7), well under the 30 that issue allows. The queues need 6 reserved slots and one or two occupied ones, so 8 slots
are enough when every output is ready.

A request that evicts a line with sharers holds about 13 entry-cycles and the victim's entry for the acknowledgment round trip
``R`` as well, so under such traffic the rate is about ``30 / (13 + R)`` requests a cycle, 0.14 at ``R`` = 200. This is an
estimate and not a bound, because issue can keep all 32 entries in use, so the measured rate can lie above it.

Protocol
--------

The request table, the crossings that the protocol allows and the acknowledgment rules are in the interface document. The
message protocol and the pipeline were model-checked in Murphi before the protocol stage and the TSB were written. The models,
their sizes and cuts, and what they settled are in "Kalij-DIR protocol models".

Snoops to one socket always use the same channel (``snp0`` for even sockets, ``snp1`` for odd), so their order is kept.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - ring node and its side of the handshake

- ``clk`` is the DDR5-7200 memory controller's rate at 1:4, so there is no crossing to the memory controller.
- ``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a two-stage synchronizer in its own
  domain. Logic flip-flops use synchronous reset, because ASAP7 scan flip-flops have none.
- Every input channel has a ready, driven by a register that the synchronized reset clears. The logic behind it is reset
  by a copy of that reset one cycle later, so it enters reset after the ready has fallen and leaves it before the ready can
  rise. The raw pins reach only the synchronizers' first stages, so no path runs from a pin to a neighbour's flip-flop
  without a clock edge in between. ``req_ready`` also waits for the directory initialization.
- ``CONTROL.hold`` is set by a core reset. A core reset alone leaves copies in the sockets and snoops and acknowledgments
  in the links that the cleared directory and TSB no longer know, so software clears the hold only after flushing and
  draining them.
- Registers live in the core domain. The ring node reaches them by a four-phase request and acknowledge handshake with held
  data, so only one-bit signals pass synchronizers. The ring node also synchronizes the core's reset state, so that it can
  answer during a core reset.
- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns.
- Clock gates are instantiated through ``dir_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with the test enable on ``scan_en``.
  They gate the bank data registers, the TSB payload and queue entries, and the clocks of the SRAMs, which tick only in their
  access cycles. The flow sizes the 18 gates in front of SRAMs and register files to ``ICGx4_ASAP7_75t_L``, because each
  drives a 25 fF clock pin alone.
- Full scan. Core and ring flip-flops are on separate chains (chains 0 to 19 on ``clk``, chain 20 on ``ring_clk``), so no chain
  crosses a clock domain. A chain holds at most 700 flip-flops and never ends on a synchronizer's first stage. Scan ports stand
  in the RTL with outputs tied low and are stitched after placement.

Floorplan
---------

The outline is an L: the bounding box less its north-east quarter, which belongs to the memory controller's scheduler. The
die is a true six-vertex polygon, so rows, taps, the power grid and placement all stop at the L, and the LEF abstract shows
it. The notch has an east-facing edge, where the memory command pins are, and a north-facing edge, where they move in the
revised floorplan.

- One SRAM row a tip. The north-west quarter holds banks 0 to 3 as one row against the north edge, and the south-east quarter
  holds banks 4 to 6 against the south edge. In a row, the two SRAMs of a bank face each other across a channel (the left
  one mirrored, pins east, the right one pins west), and neighbouring banks abut back to back. SRAMs are never turned by 90
  degrees, because their pins are on M4, and bank buses cross them on M5 to M7 above their M1 to M4 blockage.
- Channels are 15.12 um wide (15.25 um between the SRAMs once their width is rounded to the 0.432 um grid), with 0.54 um
  halos, so the rows in a channel are 14.2 um long and keep their taps. A channel holds its bank's address, data and result
  registers and its ECC and compare logic.
- The south-west quarter holds the control. Ingress and the response queue sit at the west edge by their pins, the expander
  and the snoop and acknowledgment registers at the south edge, the protocol stage and memory command queue towards the inner
  corner of the L, and the TSB between them with its two register files beside it.
- Pins. Request and response are on the west edge, snoops and acknowledgments on the south edge of the south-west quarter,
  the memory command at the inner-corner end of the notch's east-facing edge, and ring, clocks, resets and scan on the north
  edge of the west arm. The north-facing notch edge stays clear for the revision. The placer pushes pins on the bounding
  box onto their layer's tracks, but places a notch pin where it is told, so the pin script centres each notch pin on a
  track itself. An off-track pin can only be reached by a via from the layer above.

Size
~~~~

Half the box width is the north-west row: four banks of two SRAM slots (16.85 um each) and a channel, plus a 2.16 um inset on
each side, which gives 4 x (2 x 16.848 + 15.12) + 2 x 2.16 = 199.584 um. The box is therefore 399.168 um wide. The first
synthesis at 7 banks gave 8,138 um2 of cells (flip-flops counted at the area of their scan twins) and 19,867 um2 of macros,
so 52% utilization asks for an L core of about 53,800 um2, which a box 188.2 um high would give. Each quarter must also hold
one SRAM (84 um), the insets and a strip of at least 6.48 um for the memory command pins and a few rows, which sets the
height to 190.080 um. The L core is 54,379 um2 and the utilization over it is 51.5% at the floorplan. The stock flow and
sign-off report 38% over the bounding box, so utilization is measured by our own floorplan check over the L.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 25b91a2, after the changes that the second review called for, with this outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 399.168 um wide, 190.080 um high
   * - L core (box less the north-east quarter, less the core insets)
     - 54,379 um2
   * - utilization over the L core
     - 52% set at the floorplan; 51.9% after global placement of the frozen RTL (8,382 um2 of cells with scan flops,
       19,867 um2 of macros)

Later RTL changes need a reason from a report, a review or a failing test, and each is recorded with that reason.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ee48b7c
     - A flip's done flag no longer clears an arm bit that ECC_INJECT was rewritten with in the same cycle, and the
       bank's flag that held off a second flip is removed, because a bank is never written in consecutive cycles
       (``write_spacing`` assertion).
     - The directed test ``test=inject_race`` failed at 2 of its 64 timings: a rewrite in the cycle of a flip was
       cleared by it, and one in the cycle after was never applied. The test now passes and is in the sign-off runs.
   * - f83cc04
     - The bank's schedule assertions wait for a first clock edge in reset, through a flag that drives nothing else
       and that synthesis removes, so the synthesized netlist is unchanged.
     - A simulation of ``test=workload`` with every register started at random (Verilator,
       ``+verilator+rand+reset+2``) stopped at 1 ns on ``write_follows_lookup`` in bank 0, before the first reset
       had reached the bank. The same run now passes.
   * - ``eco/reset_hold.patch`` (release 1.2)
     - The core stays in reset after ``rst_n`` is released while its synchronizer of the ring node's handshake request
       reads high, and the ring node watches the core's reset register instead of the synchronized pin.
     - DR-17. A CONTROL write of 0 that the ring node held in its handshake could land after a core reset of less than
       38 periods and clear the hold that the reset set. With ``+core_reset_periods=20``, the trials of
       ``test=core_reset_min`` whose write was taken before the reset failed on release 1.1 and pass with the change
       (section Reset-hold ECO).

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M7 straps run every 5.4 um and meet the rails through via stacks two cuts across, and an M8 and M9 mesh of 1.6 um straps on a 12.96 um pitch covers
the whole L. Over the SRAMs and register files a macro grid of M5 straps meets their M4 supply bars and reaches the M7 straps
over M6. The SRAM rows draw about 2.2 W/mm2 from the macros alone, so the mesh is denser over them. The grid script finds
each row as the bounding box of the 256x128 SRAMs that share a lower edge and adds a second VDD and VSS pair of 1.2 um M8
and M9 straps in the middle of every gap of the mesh, which halves its pitch over the rows to 6.48 um. Every strap stays
inside the L.

Static drop is judged with the supply fed at the chip's bumps, each rail on a 50 um pitch, and each bump is modelled as feed
points across its 16 um pad on the M9 straps of its net. The SRAMs count at 4 mW (256x128) and 1.5 mW (32x46) each. The 3%
limit per rail is shared with the chip, because their drops add. We give 1% to the chip above the bumps and 2% (12.6 mV at
0.63 V) to the block, split by layer group:

.. list-table::
   :header-rows: 1

   * - Layer group
     - Budget
   * - Mesh (M8, M9 and their vias down to M7)
     - 0.6% (3.8 mV)
   * - Straps (M3 to M7 and the via stacks down to M2)
     - 0.6% (3.8 mV)
   * - Rails (M1, M2 and the cells' vias)
     - 0.8% (5.0 mV)

The share of a group is the drop that goes away when that group is made ideal, and the estimate at placement checks it. Over
the SRAM rows the whole drop is within the block's 2%. In the control quarter single placement buffers on the rails still
exceed it (run record "Power grid at placement").

Budgets
-------

- Period 1,111 ps, setup uncertainty 33 ps, hold uncertainty 8 ps, 5% OCV, and 10% derate on the SRAMs, which have only a
  typical view.
- SRAM read stage. 218 ps plus 10% leaves about 838 ps for the wire to the data register and its setup, so the data register
  sits in the bank's channel beside its SRAMs.
- The ECC and tag compare stage has a whole cycle after the data register. The same-line check (32 compares of 30 bits, then
  the issue enable to every issue register bit) has a whole cycle and is placed at the ingress.
- The SRAMs need about 50 ps of hold on every input at every corner. It comes from clock arrival inside the 80 ps skew window
  and from hold buffers in the channels.
- Port budgets. With 444 ps outside, a request input has 634 ps inside the block after setup uncertainty, and 522 ps after
  the revised floorplan's 556 ps. Every port is registered next to its pins, and ``ready`` outputs come from registers.
- SLVT is at most 25% of cells. Flip-flops and clock buffers are LVT. The flow returns every cell of the clock tree to
  LVT once the tree is built, and keeps the tree's cells and nets from later repair.

Repair margins
~~~~~~~~~~~~~~

Placement, the clock tree step and global routing repair on estimated parasitics, so each margin below is the gap between
that estimate and the extraction of a routed run (run record "Closure of the base revision").

- Setup is repaired to 25 ps. On the second full pass the bank result paths read 0.0 ps after global routing and -25.0 ps
  extracted. On the worst of them the data path read 53 ps slower extracted than estimated and the capture clock 44 ps
  earlier against 18 ps for the launch clock, because the clock nets had been routed 60% on M2 and M3 while the tree was
  sized for M5. Clock nets are now held to M4 and above, and the margin covers the data part of the gap.
- Placement estimates signal wires at the extracted average of that run (38.2 ohm/um and 0.166 fF/um, vias included,
  against the kit's 32.3 ohm/um and 0.173 fF/um). The per-layer figures of the kit stay for global routing, because the
  extracted per-layer resistance came out at or below them once vias are counted apart.
- Slew is repaired to 20% under the limit (256 ps at SS). The extracted load pins of placement's high-fanout buffer nets
  read up to 0.367 ns against the 0.32 ns limit that the estimate had met, 15% over.
- Hold is repaired to 10 ps before routing and to 3 ps on the extracted database, where only the changed nets are
  estimated.
- Setup on the extracted database is repaired to 4 ps, which is what the revised floorplan's routing may take from a base
  path. We timed every endpoint of both revisions' final databases of the seventh pass with the revision's constraints and
  extracted parasitics (run record "Revised floorplan on the seventh pass"). Apart from the memory command ports and the
  memory queue registers next to them, which are rerouted and keep over 270 ps of setup slack, the largest loss was 3.4 ps
  at SS (a scan input) and 1.4 ps among endpoints within 100 ps of failing. The clock arrivals moved by up to 1.2 ps, which
  accounts for most of it. The ECO stage then repairs only what its own extraction shows negative, with threshold swaps
  and new buffers, so no cell of the base moves.

Skew budget
~~~~~~~~~~~

The specification allows 80 ps of skew in the core domain, and the revised floorplan's ECO must keep it with the tree frozen.
The ECO moves flops beside their own leaf buffers and reroutes the nets around the changed cells, which can lengthen a
leaf wire or move a clock wire off its track. A leaf wire 20 um longer on M2 adds about 5 ps at SS, and we allow the same
again for detours of rerouted clock wires, so the base is held to 70 ps at SS and FF after routing and the ECO keeps 10 ps.

Revised floorplan
-----------------

The base design ships first and stays buildable. The revision is an ECO script on the base routed database, with no RTL change
and the clock tree frozen. It moves the request input budget to 556 ps and the snoop output budget to 556 ps, and moves the
memory command pins to the notch's north-facing edge, adding or moving at most 3% of standard cells. The base layout is made for
it from the start. The memory command output registers sit at the inner corner of the L, the request input and snoop output
paths keep at least 120 ps of slack in the base sign-off, and the rows near the north-facing edge keep room for new buffers.

The 3% counts standard cells that the ECO adds, plus base cells that it moves, against the base's standard cells in its
final database (61,622 in the second pass). Physical-only cells (fill, decap, taps and end caps) are left out of both
counts, because fill is taken out and put back around every change. A cell that is only resized is listed but not
counted, since it keeps its place. ``make eco-changes`` writes the list and checks the bound.

Reset-hold ECO
--------------

Release 1.2 lowers the minimum low time of ``rst_n`` from 38 to 22 periods (DR-17) by a functional ECO on release 1.1's
routed databases. The RTL in ``rtl/`` stays release 1.1's, so that ``make`` still rebuilds release 1.1's routed base from
it without the repository's history, and the change is ``eco/reset_hold.patch``, which ``make reset-hold-rtl`` applies to
a copy in ``build/reset_hold/rtl``. Every function check, and sign-off's ``rtl`` and ``equiv`` checks, run on that copy
and on its synthesis. The 22 periods are set by the ring node, which starts handshakes until its synchronizer reads the
core's reset register high, and so can raise a request up to two ``ring_clk`` periods after that register rises, three
``clk`` periods after the fall (interface document, Resets). Removing that part too would need the
ring node's view of the core reset brought back into the core, a new crossing with two flip-flops, which this ECO does
not take on.

The change is one gate in the core reset synchronizer. The reset that drives the readies becomes
``~released | (reset & request_seen)``, where ``request_seen`` is the core's synchronizer of the ring request, so the
logic stays in reset while a request is held. The ring node's synchronizer of the core reset now takes the reset register,
because the new reset is a gate of three registers and a synchronizer must see one register. No flip-flop is added, so the
scan chains and the clock tree are unchanged.

``make reset-hold`` takes the change's cells from a synthesis of the changed RTL (``eco/reset_hold_cone.py`` follows the
changed nets back through buffers and inverters to flip-flop outputs), adds them to release 1.1's final database on free
sites beside the flip-flops that they join with every base cell locked, moves the functional loads of the old reset net to
the new gate and leaves its scan loads on the synchronizer, and routes only the nets that gained or lost a pin. The clock
nets carry the tree's non-default rules (double spacing, default widths). A new router session reads their kept wires as
some 700 spacing violations at their pins on M1 and M2, which sign-off's DRC does not find, and rewrote about 230 of them
in the first trial. ``eco/route_eco.tcl`` therefore sets the rules' spacing to the default while the router runs and puts
it back before the database is written, so the router keeps every wire but the change's own. The new nets may then pass a
clock wire at default spacing. Then
extraction, timing at SS and FF, and repair of misses alone with every base cell in place, as in the revised floorplan's
ECO. The revision is then made again from the changed base by its own ECO stage.

The change is bounded as follows, against release 1.1's final database of the same revision, and ``make
reset-hold-changes`` checks it:

- at most four standard cells added, the change's gate and the buffers of any repair of a path that the change made miss;
- no standard cell moved or removed (fill, taps and end caps are left out, since fill is taken out and put back);
- at most 12 signal nets routed again, the change's five and the nets of that repair. The revision's memory command nets,
  which its own ECO reroutes, are left out of its count.

Verification
------------

The block is one flat level, so sign-off times it whole and no script of ours times paths across levels. Our own checks
cover what the sign-off command does not measure: the scan shift simulation of every chain, a four-state simulation in
which no control output is unknown after reset (``make xcheck``, on the RTL and the final netlist), the core clock skew,
the SLVT share over the cells that carry logic (fill, taps and end caps left out), and the floorplan with the
utilization over the L. ``make signoff`` runs them beside the command, once the finished database is written.

The testbench (``tb/kalij_dir_tb.sv``) and its reference model (``model/kalij_dir_ref.sv``) were written from the interface
document alone, by an engineer who did not write the RTL. The model predicts every response, memory command and snoop set
and each line's directory state, and the bench's sockets keep their own cache state, answer every snoop as the interface
requires and check that no line ever has two owners or an owner beside sharers. Every output's lane parity is checked. A
monitor in every run fails when a ready changes between edges of its clock. The sign-off command runs twelve runs, its most, and a run
may chain several tests, each later one starting from a core reset:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - interleaved traffic, one request a cycle on consecutive lines across four tag steps; prints the throughput figure
   * - ``test=directed``
     - every register, ring forwarding, ``CONTROL.hold``, the DR-1 timing at gaps of 1 to 8 cycles, DR-2, victim choice
       and busy-way skips in every bank
   * - ``test=ecc``, ``test=ecc_sweep``
     - DR-3: 1-bit and 2-bit errors through ECC_INJECT, counters and logs, the partner of an uncorrectable way, status
       bit 3, Nack for no way; the sweep flips every bit of every way of every bank
   * - ``test=early_victim_ack``
     - after a core reset, an eviction that takes a TSB entry no request has used since the reset, and a copy of its
       back-invalidation's acknowledgment swept over 24 cycles ahead of the real one; exactly one of the two is counted
       and the other logged. Then such an eviction into each entry from 3 to 31, and again into each from 3 to 29
       after a core reset that falls while entries 0 to 29 each wait for a held acknowledgment
   * - ``test=stale_count_victim``
     - a core reset with the ring handshake at rest, falling once the first snoop of a stream of RdExcl that each
       snoop one sharer has left and while the stream is still taken, so that an acknowledgment count is on its way to
       the TSB when the logic enters reset; then evictions into TSB entries 5, 9 and 14 before each has been the lowest
       free entry, with the stray acknowledgment swept as in ``test=early_victim_ack``. The sweep runs with the
       minimum pulse of 22 ``clk`` periods and again with two periods, the shortest that resets the core domain
       completely. A trial fails unless the stream was taken at every edge until ``req_ready`` fell, the ring stayed
       at rest, and the entries below the target were still waiting when the eviction's snoop left
   * - ``test=inject_race``
     - an ECC_INJECT write swept over 64 cycles across a flip of the previous value, so that each lands either before
       the flip or after it and neither flip is lost or applied twice
   * - ``test=evict``
     - the rate under evictions with sharers against the estimate ``30 / (13 + R)``, which it must not exceed by more
       than 5% nor fall below by half
   * - ``test=core_reset``, ``test=ring_reset``
     - DR-8: each reset alone in mid-traffic, readies falling at the third or fourth edge, nothing taken in reset, a
       transfer in the first ready cycle, TSB entries and ring requests cleared, ``CONTROL.hold`` set by core reset
   * - ``test=core_reset_min``, ``test=ring_reset_min``
     - each reset alone in mid-traffic for exactly its minimum time in the interface document (22 and two periods),
       a request and an acknowledgment, or a ring packet, offered at the release and taken in the first ready cycle.
       For the core, a CONTROL write of 0 must leave the hold set in every trial: one still in the ring handshake at
       each of seven points when ``rst_n`` falls, and one that the node takes at the first, second or third ring edge
       of the reset, the first placed 1, 2, 3, 300 and 1,100 ps before the core's reset register rises, with
       ``ring_clk`` at 10 ns and at 10.55 ns (30 trials). Each of these trials places the ring clock's edges against
       ``clk`` and fails if they did not come out as placed. With ``+core_reset_periods=20`` this run fails
   * - ``test=core_reset_handshake`` (after ``core_reset_min``)
     - DR-17 at every phase of a held access: a CONTROL write of 0 and a CONTROL read taken by the ring node, with
       ``rst_n`` falling from 3 ns before the take to about 12 ns after the answer in 1.9 ns steps, for pulses of 22,
       24, 29 and 38 periods (316 trials). The hold must read 1 after every reset, a status must be 0 or 1, 1 where
       ``rst_n`` fell within 3 ns of the take, and a read answered with status 0 must return the value from before
       the reset. Both answers must occur for reads and writes, and at least one reset must be held open by the
       node's request. No port takes a transfer in reset, the extension included
   * - ``test=core_reset_ring_clock``
     - ``ring_clk`` stopped during a core reset: with the handshake at rest the reset completes and the readies rise at
       the fourth or fifth edge with no ring edge at all; with a write held, the readies stay low for 200 cycles while
       ``ring_clk`` is stopped and rise only after it runs again, and the write is not carried out
   * - ``test=core_reset_ring_reset``
     - ``ring_rst_n`` asserted inside a core reset and released before and after ``rst_n`` (five cases): the core
       leaves reset, ``ring_in_ready`` returns, any answer has status 1 and the hold reads 1
   * - ``test=core_reset_twice``
     - a held write of 0 and a 22-period reset, then a second one falling 1 to 30 edges after the first is released
       (18 trials), some of them inside the first one's extension; the hold must read 1 after both
   * - ``test=core_reset_acks`` (after ``core_reset``)
     - DR-14: an acknowledgment delayed across a core reset is dropped and logged while ``CONTROL.hold`` is 1, and nothing
       issues until the hold is cleared
   * - ``test=reset_ready`` (after ``ring_reset``)
     - DR-16: each reset pin falling and rising at five phases against its clock; readies change only after clock edges,
       at the edges the interface gives
   * - ``test=acks``
     - acknowledgment errors of each kind, two in one cycle, counter saturation
   * - ``test=protocol``
     - the counterexamples of the protocol models, with sockets that follow the interface's snoop rules
   * - ``test=snoop_order`` (after ``protocol``)
     - DR-13: an Upgrade whose grant waits in the response queue against a later RdExcl, in both orders
   * - ``test=completion_starve`` (after ``protocol``)
     - DR-15: a completion under a hit stream with ``rsp_ready`` high three cycles in four is queued within its bound
       (27 cycles against 39; 796 cycles before issue rule 8)
   * - ``test=backpressure``
     - random and long back-pressure on every output
   * - ``test=snoop_queue`` (after ``backpressure``)
     - 24 invalidations piled up on ``snp0`` while ``snp0_ready`` is low, so that every slot of its queue is used; all
       must leave, in order for each socket
   * - ``test=random`` (two seeds)
     - mixed traffic from several sockets on a few sets, so that lines collide, sets overflow and lines are evicted

Coverage over all runs is 100% of lines and 99.7% of branches, with no exclusions. Of the mutants that sign-off draws on
the present RTL, the bench catches 30 of 30 and 19 of 20 in control logic (one more proved equivalent). One survivor is
left:

- An inverted ``address_allocate`` in bank 1 flips the flag every cycle, so it is right again when the lookup samples it two
  edges after issue. Only lookups to one bank in consecutive cycles would show it, and the issue rules forbid those (the
  bank's ``lookup_spacing`` assertion checks it). It cannot be observed.

With release 1.2's RTL the default draw is unchanged in its outcome, and its one mutant in the changed logic (the
synchronized pin stuck at 0 in the readies' reset) is caught. Two more draws (``--seed 1`` and ``--seed 2``) drew four
more mutants in the reset logic, all caught, and left eleven survivors elsewhere. The bench gained a directed case for
each of the ten that the ports can show. Drawn again, seed 1 leaves none and seed 2 leaves two, neither of which a port
can show:

- ``data_valid`` of a bank without its reset is high for at most one cycle inside a core reset, while everything that
  reads it is held in reset, and the first lookup rewrites the partner data. It cannot be observed.
- A TSB count that is not cleared when its entry is allocated is already zero, because a count is zero whenever its
  entry is free. It cannot be observed.

Seed 2's mutant 106 keeps the decrement's enable on in reset in entry 17, so that the reset leaves that entry's count
as it was. It survived the first redraw, because the case ``fresh_victim_entries``, which aims an early acknowledgment at
an eviction into each entry that no request has used since the reset, entered each reset with every count at zero.
That case now runs a second pass in which entries 0 to 29 each hold a RdExcl waiting for one held acknowledgment when
the reset falls, so that each count is 1 then (issue stops with fewer than 2 entries free and unreserved, so 30 is the
most that can wait), and the eviction then goes into each entry from 3 to 29. The second draw of seed 2 catches it
there (``test=core_reset,core_reset_acks,early_victim_ack,stale_count_victim``).

One mutant is caught at a single point only. A TSB counter that leaves reset with the protocol stage's count (drawn on
entry 9) is caught by ``test=stale_count_victim`` with the two-period pulse, entry 9 and the copy of the acknowledgment
taken 7 cycles after the miss, and at no other point of that sweep. With the 22-period pulse it behaves as the design,
because the protocol stage's count is zero after about four cycles of reset, and the stale count matters only when the
copy arrives in the one cycle between the eviction taking the entry and its count being loaded.

The simulation has no metastability, so the ``clk`` period that the core reset's minimum adds for a late synchronizer is
not exercised, and ``test=core_reset_min`` passes at 21 periods as well. Other known gaps of the bench: random traffic
never sends a miss that needs a victim into a set with a busy way (only directed cases do), data values are checked as ordering (a read's memory command leaves after the acknowledgment of the dirty copy),
and the "served at once" checks after a reset are latency bounds of 40 cycles. Outputs in the few cycles before the readies
fall are tolerated, not predicted. Random traffic never reaches a GntUpgrade for a dropped copy (only ``snoop_order``
does), and it still sends RdExcl from a socket that holds a shared copy, which the interface now rules out for sockets but
which the directory still serves by its table.
