Kalij-DIR design review
=======================

The plan was reviewed against the requirements alone, before design work, by reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show. Fifteen faults were reported, three of them twice, so
twelve stand below. Each was checked, and the plan was changed before the RTL was written. The last column names the bench
run or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A misses in a full set and evicts V, which has sharers. C for V reaches issue 6 cycles after A. A 5-deep same-set
       history has dropped A, and V enters the TSB only at A's edge 7, so C issues, reads after A's write, misses V and is
       granted V while its old sharers still hold it.
     - The same-set history is 6 cycles deep.
     - bench run ``test=directed`` (the line of the victim arrives 1 to 8 cycles after the evicting miss); the pipeline
       model, whose 5-deep variant fails
   * - DR-2
     - high
     - B takes Y from Shared {3,5} to Exclusive {7} and waits for acknowledgments. A later miss in the same set picks Y's way
       as victim and back-invalidates socket 7, which has no copy yet. B then grants Y to 7, and Y has no directory entry,
       so a later read for ownership makes a second owner.
     - TSB entries record bank, set and way. Issue sends a busy-way mask, the bank never picks a busy way, and a request
       waits while all four ways of its set are busy.
     - bench run ``test=directed``; the pipeline model with 3 lines in a 2-way set, whose variant without the busy mask
       fails
   * - DR-3
     - high
     - Way 1 has a 2-bit error. A hit on way 0 rewrites the row, and way 1 goes back as uncorrected bits with fresh check
       bits, so the error turns into a clean but wrong sharer map.
     - An uncorrectable partner way is written back as its raw code word with its original check bits. An uncorrectable
       way is never matched or victimized, and is logged.
     - bench runs ``test=ecc`` and ``test=ecc_sweep``, with 1-bit and 2-bit errors injected through ECC_INJECT
   * - DR-4
     - high
     - The SRAM rows draw about 2.2 W/mm2 from the macros. With one feed point per bump at a 50 um pitch, a measured ASAP7
       case scales to about 3.8% static drop, over the 3% limit.
     - Bumps are modelled as feed points across each pad on the M9 straps, the M8 and M9 mesh is denser over the SRAM rows,
       SRAM clocks are gated, and the drop budget is written per layer group.
     - the sign-off ``ir`` check with the bump sources; a drop estimate at placement (neither run yet)
   * - DR-5
     - medium
     - "Any N consecutive lines in N banks" and "every bank sees every set" contradict each other with set = ``line[7:0]``.
       The first hash collided at tag steps, giving about 998 requests per kilocycle on consecutive lines.
     - The bank is ``(set + c * tag) mod N``, c = 1 for 6 to 9 banks and 3 for 10.
     - bench run ``test=workload`` (its window crosses a tag step and prints the throughput figure)
   * - DR-6
     - medium
     - With 2 TSB entries and 2 lines in a 4-way set, the model never has two requests in the pipeline and never evicts, so
       DR-1 and DR-2 cannot show.
     - At least 4 TSB entries, 3 sockets, and more lines than ways in one set, with the ways cut and the cut stated.
     - ``make model``
   * - DR-7
     - medium
     - Once evictions with sharers start, each holds a TSB entry for the acknowledgment round trip R, so the rate falls to
       about 30 / (13 + R), 0.14 a cycle at R = 200.
     - The throughput target is defined on interleaved traffic that needs no back-invalidation, with a fixed acknowledgment
       latency, and the eviction rate is stated as an estimate and measured once.
     - bench runs ``test=workload`` and ``test=evict``
   * - DR-8
     - medium
     - Acknowledgments had no ready, so they were accepted during a core reset. ``req_ready`` stayed high for the
       synchronizer's latency after ``rst_n`` fell, and requests taken then were lost.
     - Every input channel has a ready. It was first forced low by the raw reset pin, and is now driven by a register that
       the synchronized reset clears one cycle before the logic behind it (DR-16).
     - bench runs ``test=core_reset`` and ``test=ring_reset``, each with a transfer in the first cycle after the reset
   * - DR-9
     - medium
     - Channels of 8 to 9 um must hold about 510 um2 of bank logic (75 to 109% full after growth), and ASAP7 rows under 14 um
       beside a macro get no taps.
     - Channels are at least 15 um wide. Width follows from the rows, height from 52% utilization.
     - the floorplan check in CI (channel widths, taps); the placement density map
   * - DR-10
     - medium
     - The plan's cell breakdown reached 50,000 only by overstating the small units. A recount gives about 42,000 at 8 banks,
       so the sizing rule may choose 10 banks.
     - Recount at first synthesis, set ``NUM_BANKS`` from the synthesized cell count, and size the floorplan for it.
     - the first synthesis run record, which set ``NUM_BANKS`` to 7 (50,361 logic cells)
   * - DR-11
     - medium
     - Sign-off adds ``macro_mw`` to each macro's Liberty power, which is already about 2.5 mW for an ungated 256x128 SRAM,
       so entering 4 mW counts about 6.5 mW.
     - ``macro_mw`` is set to the estimate less the workload's Liberty figure. SRAM clocks are gated.
     - the sign-off power report, per instance, against the estimate (not run yet)
   * - DR-12
     - medium
     - With the bounding box as the die, sign-off's core area and utilization are the box's (about 39%), not the L's.
     - The die is a true L, proven on a trial floorplan through global routing and an early sign-off. Utilization is
       measured by our own script over the L.
     - the trial floorplan run record (a true L through global routing and the early sign-off); the floorplan check in
       CI

Second review
-------------

A second reading of the plan against the requirements, with nothing run, gave four more cases. Each got a directed bench
run on the design as it stood. The table gives what we found and what changed. DR-17 came later, when the interface was
given minimum reset pulse widths, and was worked through the RTL in the same way. It was fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - DR-13
     - high
     - Line L is Shared by socket 3 alone. Socket 3's Upgrade is served and its entry freed, but ``rsp_ready`` is low, so the
       GntUpgrade waits in the response queue. Socket 4's RdExcl then snoops socket 3 before the grant arrives. Answering at
       once seems to make two owners, and holding the snoop seems to hang the opposite order.
     - Already handled. Socket 3 answers at once in both orders. A GntUpgrade for a dropped copy grants nothing, and an
       Upgrade from a socket that is no longer listed is served as RdExcl, so both orders end with one owner. The message
       model checks this with responses and snoops unordered. A socket that sent RdExcl while holding a shared copy would
       get two owners from a late GntExcl, so the interface now rules that request out.
     - bench run ``test=snoop_order`` (both orders); ``make model``
   * - DR-14
     - high
     - After a core reset alone, an acknowledgment delayed in the link arrives once new requests have reused its TSB entry,
       and is counted for them. A line still owned dirty in a socket is served from stale memory.
     - Fixed. ``CONTROL.hold`` is set by core reset, and software clears it only after flushing the remote copies and
       draining the links. Acknowledgments that arrive meanwhile find no entry waiting and are logged as protocol errors.
     - bench run ``test=core_reset_acks``
   * - DR-15
     - medium
     - Hits to other lines arrive every cycle and ``rsp_ready`` is low one cycle in four, so the response queue stays full.
       Every freed slot is reserved at issue, and a completion that needs an unreserved slot waits for as long as the
       stream lasts.
     - Fixed. A completion that has waited 16 cycles stops issue until it is queued (issue rule 8).
     - bench run ``test=completion_starve``
   * - DR-16
     - medium
     - The raw reset pin forced the readies low between clock edges, so a neighbour that keeps running could sample a
       changing ``ready``. From the north edge to the south edge the path could not be timed.
     - Fixed. Readies come from registers cleared by the synchronized reset, and the logic behind them enters reset one
       cycle later.
     - bench run ``test=reset_ready``; the four-state simulation (``make xcheck``)

   * - DR-17
     - medium
     - A core reset of 20 ``clk`` periods meets a CONTROL write of 0 that the ring node holds in its handshake. The node sees
       the reset through its own synchronizer too late to drop the write, which lands after the reset and clears the hold
       that the reset set.
     - Fixed in release 1.2 by a functional ECO (specification, Reset-hold ECO). The core stays in reset until its
       synchronizer of the ring request reads low, and the minimum low time of ``rst_n`` falls from 38 to 22 ``clk``
       periods. That covers an access that the ring node took before the reset, and one that it takes in the first two
       ``ring_clk`` periods of the reset, before its synchronizer reads the core's reset register high, for ``ring_clk``
       periods up to 10.55 ns. Release 1.1 gave 38 periods, with what a shorter pulse does.
     - bench runs ``test=core_reset_min`` and ``test=ring_reset_min`` at exactly the minimum in mid-traffic, the core run
       with writes taken before the fall and in the first two ring periods after it, at ``ring_clk`` periods of 10 and
       10.55 ns; with ``+core_reset_periods=20`` the core run fails; the reset sweeps of release 1.2 (specification,
       Verification); sign-off's ``faults`` puts release 1.1's reset back and the bench must fail
