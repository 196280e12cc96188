Routing of the repair on the routed database
============================================

The repair stage (``make repair``, between detailed routing and the finish) extracts the router's database, repairs
setup and hold on the extracted parasitics, and must then route the nets of the changed cells. In the closing run
that routing was a plain ``detailed_route`` in a fresh session, and it never finished. The same routing serves the
revised floorplan's ECO, whose trial on the second pass never finished either.

What the plain router did
-------------------------

With 58 changed cells and their 139 nets, the router read the whole die again: track assignment over every net, then
17 and 19 minutes for its first two passes at 12 threads and 31 to 34 GB, and DRT-1231 in the third:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1936.
   [INFO DRT-0199]   Number of violations = 1260.
   [ERROR DRT-1231] Pin gen_bank\[3\].u_bank.data_row\[117\]$_DFF_P_/D does not have access point

A second version that also routed the nets of every cell within 0.5 um of a changed one (806 nets) had 3,032
violations 60% through its first pass when it was stopped. On an unchanged copy of the router's database the first
pass had covered only 10% after 5.5 minutes at 7 threads, so most of the time goes into checking the whole die again.

Held wiring
-----------

``flow/route_changed.tcl`` routes only the changed nets. Every other routed net is held while the router runs: its
wire is detached and its shapes are copied as special wiring, which the router treats as fixed, its global routes
are dropped and its cell pins are taken off it. After the router, the wires are attached again unchanged. Nets with
wires on M4 or below within 0.5 um of a changed cell are not held but routed again, and after a round with
violations the nets of each violation and every held wire within 1 um of it are routed again in the next round,
each round in a session of its own, four at most.

Each of these steps was forced by a failure on the third pass's router database (15 hold buffers, 30 nets):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - held nets kept their guides
     - DRT-0218, guide not connected to design, on held nets
     - the router rejects guides of a special net; held nets drop them
   * - held nets kept their cell pins
     - routing clean after 7 passes, then a crash in ``io::Writer::updateDbAccessPoints``
     - the router writes an access point back to every connected cell pin and has none for a special net's; the
       pins are taken off the held nets while it runs
   * - keep-out 0.1 um up to M3
     - 3 violations against one held M2 wire after 10 passes
     - the held wire could not move; the keep-out is now 0.5 um up to M4
   * - second round in the same session
     - DRT-0218 on every net held in the first round and freed in the second, also with all access points cleared
     - each round now runs in a session of its own (``flow/route_again.tcl``)

With the keep-out of 0.5 um, 411 nets were freed besides the 30, and the first round was clean:

.. code-block:: text

   route_changed: round 1, 60024 nets held, 411 freed, 441 to route
   [INFO DRT-0199]   Number of violations = 1712.
   [INFO DRT-0199]   Number of violations = 331.
   [INFO DRT-0199]   Number of violations = 201.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:31:29, elapsed time = 00:09:40, memory = 20311.77 (MB), peak = 23033.51 (MB)

.. list-table::
   :header-rows: 1

   * - Routing of the repair
     - Nets routed
     - Time at 12 threads
     - Peak memory
     - Result
   * - plain ``detailed_route`` (closing run)
     - 139 changed, every other net read again
     - over 40 minutes
     - 34 GB
     - DRT-1231 in the third pass
   * - held wiring, one round (third pass)
     - 441
     - 9.7 minutes
     - 23 GB
     - no violation

The clean run used the in-session rounds of commit d58cf42, of which only the first ran. The rounds in sessions of
their own (3e81141) have not yet met a round with violations, so that path has not run.

Sign-off on the result
----------------------

Sign-off of the third pass (``runs/third_pass.rst``) found 172 violations of the router's rules in its routing check
and 68 markers of the deck, each marker within 1 um of one of the 172. We compared every net's wire between the
router's database and the repaired one: each of the 172 pairs one of the 362 nets whose wire changed with one that
was held. The router reads held wiring as special nets and checks no corner or line-end rule against them, so the
first round's "no violation" covers only the rules that it checks against special wiring.

.. code-block:: text

   FAIL  routing      5 of 15 items passed, 1362 s
           fail rules/Corner_Spacing/M2: 37 in .../routing/violations.txt: _02787_ and clknet_leaf_5_gen_bank[3].u_bank.data_clk at 175.278 133.587 um, ...
           fail rules/Corner_Spacing/M3: 83 ...
           fail rules/Lef58EolKeepOut/M4: 27 ...

A trial held the nets near the changes as regular wiring coded FIXED instead (37,843 nets, each wire coded again with
its patches read from the wire's raw data). It needed 33.5 GB at 6 threads, had 731 violations 30% through its first
pass after 10 minutes, and was stopped.

Held wiring at the wrong length
------------------------------

The router's checker does apply corner and line-end rules to special wiring, but the router reads a special shape of the
default shape type as a centre line extended by half its width at each end. Our copies used the default type, so every
held wire reached half a width past its real end, and the router placed new wires against ends that were not there. We
showed it with the router's checker (``check_drc``) on a 20 um box of the third pass's repaired database, round the
first violation of the list above:

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_5_gen_bank[3].u_bank.data_clk`` held as
     - Markers in the box
     - Corner spacing with ``_02787_``
   * - regular wiring (as repaired)
     - 11
     - reported
   * - special wiring, default shape type (the flow of the third pass)
     - 10
     - missed
   * - special wiring, stripes
     - 11
     - reported
   * - regular wiring coded FIXED
     - 11
     - reported

``flow/route_changed.tcl`` now copies held wires as stripes, which the router reads at their true length. The
fourth pass (below) shows that this alone does not remove the violations. After the
router, a round also runs ``check_drc`` in 10 um bins round every new wire, once the held wires are regular again, and
the next round routes the nets of each marker. On the third pass's repaired database that check found 591 markers
round its 362 changed wires (against sign-off's 172 in the tiles that it read). Read from the database, the checker
also marks single nets where the router reported none (40 of 43 markers in a 50 um by 40 um box of the fourth pass's
untouched router output were on one net), so only markers between two objects, one of them newly routed, count, and a
round that leaves markers on the same nets alone ends the rounds and leaves them to sign-off.

Fourth pass
-----------

The fourth pass's repair (``runs/fourth_pass.rst``) added 118 cells (105 hold buffers, 12 slew buffers and 1 setup
buffer), resized 5 and swapped 11 to a faster threshold, so 282 nets were routed again and 2,388 more were freed by the
keep-out round the changed cells:

.. code-block:: text

   route_changed: 58567 nets held, 2388 freed, 2670 to route
   [INFO DRT-0199]   Number of violations = 7364.
   [INFO DRT-0199]   Number of violations = 1602.
   [INFO DRT-0199]   Number of violations = 1101.
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   route_changed: 7 markers in 33 checked places round 2670 routed nets, 82 more on one object or on held wires alone
   route_changed: 61226 nets held, 11 freed, 11 to route
   route_changed: 1 markers in 10 checked places round 11 routed nets, 0 more on one object or on held wires alone
   route_again: markers left on 2 nets routed again without change: _34726_ _43648_

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router time at 12 threads
     - Peak memory
     - Counted markers after the round
   * - 1
     - 2,670
     - 27.5 minutes
     - 30.4 GB
     - 7 (82 more on one object)
   * - 2
     - 11
     - 1.4 minutes
     - 7.1 GB
     - 1, left to sign-off

Before the fix, with its first version of the check and every held wire within 1 um of a marker freed, a second
round on the third pass's database freed 9,935 nets and had 11,394 violations 60% through its first pass, and a
fourth pass run that counted single-net markers routed the same 9 nets in three rounds for the same 32 markers. Both
were stopped.

Sign-off on the fourth pass
---------------------------

Sign-off's routing check still found 170 violations and the deck 12 markers, each pairing one of the 2,016 nets whose
wire the repair changed with a held one. Copying held wires as stripes did not remove them, and the check after the
first round had counted only 7. That check ran in the router's session, where the checker reuses the design that the
router loaded (its set-up only updates a design that is already loaded) and so saw the held wires as the router did.
In a fresh session on the repaired database, with the same nets, it found the pairs that sign-off lists:

.. code-block:: text

   route_changed: 172 markers in 33 checked places round 2016 routed nets, 548 more on one object or on held wires alone
   route_changed: 172 markers, 184 nets in them

The check now runs in a session of its own (``flow/route_again.tcl``) after each round, and the next round routes the
nets that it names. The make loop runs up to seven such steps. The check step above is that code run on a copy of the
fourth pass's repaired database; a repair stage with it has not run.

Plain routing (sixth pass)
--------------------------

The held wiring never gave a router that checks every rule against its neighbours, so the sixth pass drops it.
``flow/route_plain.tcl`` reads the repaired database in a session of its own, in which only the nets of added, moved
or resized cells have lost their wires. An incremental global route gives those nets routes (each is taken off one
of its pins and put back, which marks it changed), and a plain ``detailed_route`` follows, in which every other net
keeps its wire as regular wiring that the router checks against every rule and may rip up. A stop on DRT-1231 lists
the pin, frees its net too, and routes again, four attempts at most. Threshold swaps keep their wires, because the L
and SL views of a cell differ only in their threshold layers. On a small stock block (one buffer added, two nets) the
router kept 424 of 441 wires and ended clean.

On the sixth pass's repair (117 cells added, one resized, 237 nets) the router was clean after six iterations, in
a router time of 40.5 minutes at 14 threads and a peak of 33.2 GB:

.. code-block:: text

   route_plain: 0 nets freed at pins without access, 237 nets to route
   [INFO DRT-0199]   Number of violations = 2158.
   [INFO DRT-0199]   Number of violations = 1716.
   [INFO DRT-0199]   Number of violations = 1699.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route_plain: written

No pin lost its access point, so no second attempt ran. The violations that the repair's nets brought fell from 467
to 16 in the first two iterations. 1,096 M1 and 587 M2 spacing violations stood unchanged through the first three
iterations and went in the fourth. Of the 1,716 markers after the first iteration, 1,598 name a clock net, most of
them a skew-trim buffer's net beside VDD or VSS, in places that the repair did not touch. The router that built the
database had ended with none there, so they come from the wiring read back into a new router session; they were not
traced further. That run had a bound of six iterations and reached no violation at the sixth. The bound is ten since
(``ROUTED_REPAIR_END_ITERATION``), and sign-off's routing check and the deck judge whatever a router leaves.


What is left
------------

- The held wiring and its checks (``flow/route_changed.tcl`` and ``flow/route_again.tcl`` up to commit 7d039e6) are
  gone. Their findings above stand as the record of why.
- Each plain routing reads the whole die again, so even a small repair costs about 40 minutes of router time.
- The spacing violations that a new router session finds at untouched clock nets are not explained. The router removed
  them in its fourth iteration here, but a bound of ten iterations may not always suffice.
- The finish's extraction of the sixth pass's repaired and routed database misses setup by 11.4 ps and hold by 2.5 ps
  again (``runs/sixth_pass.rst``). The stage now extracts and repairs its routed result again, three rounds at most;
  no full pass has run that.
- A pin without access point (DRT-1231) did not occur in the sixth pass, so the loop that frees its net has run only
  on a small stock block, with a pin list written by hand.
