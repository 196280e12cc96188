Release 1.2: the reset-hold ECO
===============================

Release 1.2 fixes DR-17 on both revisions by a functional ECO on release 1.1's routed databases. The core now stays in
reset after ``rst_n`` is released while its synchronizer of the ring node's handshake request reads high, and the
minimum low time of ``rst_n`` falls from 38 to 20 ``clk`` periods (specification, Reset-hold ECO; interface, Resets).
The 20 periods were derived again later for a write that the ring node takes after ``rst_n`` has fallen, and the
minimum of the same design is 22 periods (``core_reset_minimum.rst``).

The change
----------

``eco/reset_hold.patch`` changes three RTL files of release 1.1. In ``dir_reset_sync`` the readies' reset becomes
``~released | (reset & extend)``, ``dir_regs`` brings out its synchronized request as ``request_seen``, and the ring
node's synchronizer of the core reset takes the reset register. A synthesis of the changed RTL gave 54,481 cells against
54,179 for release 1.1, and it differs all over the netlist, because the mapper settles differently, so the ECO does not
take a netlist difference. ``eco/reset_hold_cone.py`` follows the two changed points of that synthesis back through
buffers and inverters to flip-flop outputs:

::

   reset_hold_cone: new cell _95611_ AO21x1_ASAP7_75t_L
   reset_hold_cone: net port_reset  from {'cell': '_95611_', 'pin': 'Y'}
   reset_hold_cone: pin u_ring.u_core_reset_sync.stage1_q$_DFF_P_ D from {'flop': 'u_core_reset.reset$_DFF_P_', 'pin': 'QN', 'invert': True}

``eco/reset_hold.tcl`` then works on release 1.1's final database:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Connections
   * - ``reset_hold__95611_`` (AO21x1, LVT), the one cell added
     - 117.18, 178.47 um, one row above ``u_core_reset.u_sync.q``, placed with every base cell locked (0.3 um)
     - A1 on ``_42017_`` (the core reset, a branch of its buffer tree), A2 on ``_49895_`` (the synchronized ring
       request), B on ``port_reset`` (the synchronizer's inverted output)
   * - ``reset_hold__95611__out``, the one net added
     - from the new cell to ``place10162``
     - ``place10162`` (BUFx5) heads the buffer tree of the readies' reset. The scan hop on the old net stays on the
       synchronizer, so the chain order and the chains are unchanged
   * - ``u_ring.u_core_reset_sync.stage1_q`` D
     - moved from ``port_reset`` to ``net9260``
     - the reset register's buffer tree branch nearest the ring node

No flip-flop is added, so no scan stitch and no new clock sink. The nets routed again are the five that gained or lost a
pin: ``_42017_``, ``_49895_``, ``port_reset``, ``net9260`` and ``reset_hold__95611__out``.

Stage times
-----------

The base's stages up to the finish are release 1.1's (``runs/release_1_1.rst``): their content stamps hash the same, so
``make signoff`` reuses those databases and runs only the stages below. Times are wall-clock on the 15-core build
machine, at 8 threads and 14 for routing, from the logs' write times where a stage's log gives no elapsed time. Peak
memory is the tool's own figure where its log gives one; the steps run by the flow's ``run`` target log none.

.. list-table::
   :header-rows: 1

   * - Stage (``make reset-hold``, then the revision's ``make eco``)
     - Base
     - Revision
   * - synthesis of the changed RTL (the cells' source)
     - 2 min 18 s, 0.45 GB
     - (the base's)
   * - cone tracing and cell placement (``eco/reset_hold_cone.py``, ``eco/reset_hold.tcl``; the revision's pin moves)
     - 20 s
     - 2 min 45 s
   * - incremental global and detailed routing (``eco/route_eco.tcl``)
     - 12 min 57 s, of which the router 7 min 17 s, 16.0 GB
     - 16 min 10 s, of which the router 12 min 34 s, 16.2 GB
   * - extraction
     - 32 s
     - 34 s
   * - timing in both modes at SS and FF, and repair (nothing to repair)
     - 3 min 29 s
     - 4 min 55 s
   * - fill and finish
     - 55 s
     - 41 s
   * - final report and GDS
     - 5 min 7 s, 4.2 GB
     - 4 min 53 s, 4.1 GB
   * - hand-off views, one corner a session
     - 3 min 3 s
     - about 1 min a corner
   * - reference netlist for equivalence (``eco/reset_hold_netlist.py``)
     - under 1 min
     - (the base's)

Routing only the changed nets
-----------------------------

The first trial routed the five nets with ``flow/route_plain.tcl``, as the repair stage does. The router took 35 min
45 s at 14 threads (32.9 GB) and found 721 violations after its first pass, 687 after the second and third, and none
after the fourth. None of them touched a changed net:

::

   5_9_route_drc.rpt-1.rpt 687 {'M2': 235, 'M1': 452} nets 231 {'clock': 662, 'signal': 37}

662 of the 699 net references were clock nets, 217 of the 237 nets whose wires it rewrote carry the clock tree's
non-default rules, and the pattern is the same in every plain routing of release 1.1's repair stage (660 violations in its
third round, 96% on clock nets). The rules double the spacing and keep the default widths. A new router session reads the
kept clock wires at their pins on M1 and M2 as spacing violations of those rules, which sign-off's DRC does not find, and
rewrites those nets to clear them. That is the trace of the 660 to 2,100 violations listed as untraced in release 1.1.

``eco/route_eco.tcl`` therefore sets every rule's spacing to the layer default while the router runs and puts it back
before the database is written. A second trial that took the rules off the nets instead routed clean in 12 min 22 s,
but the router then wrote 392 wires again without their rule items. With the spacing set aside the router keeps every
wire but the change's:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router time
     - Peak memory
     - Violations by pass
     - Nets routed again
   * - rules in force (``flow/route_plain.tcl``)
     - 35 min 45 s
     - 32.9 GB
     - 721, 687, 687, 0
     - about 238
   * - rules taken off the nets
     - 12 min 22 s
     - 31.5 GB
     - 33, 0
     - 392 (rule items lost)
   * - rules' spacing set to default (``eco/route_eco.tcl``), the release
     - 7 min 17 s
     - 16.0 GB
     - 33, 0
     - 5

The 33 violations after the first pass are the new nets' own (10 shorts and 3 spacing on M2, 9 end-of-line on M2,
11 shorts on M3 to M5). Each plain routing of release 1.1's repair took 32 to 40 minutes. The new nets may pass a clock
wire at default spacing, which no check of ours judges.

``make reset-hold-changes`` holds the change list to the specification's bound:

::

   compare_changes: cells added 1, removed 0, moved 0, resized 0
   compare_changes: nets added 1, removed 0, pins changed 4, routing changed 4, routed again 5, of which 0 excluded by no pattern
   compare_changes: PASS 1 cells added (at most 4), 0 removed or moved, 5 nets routed again (at most 12)

Its bad case (release 1.1's database with ten cells moved by one site and twenty nets' wires taken out) fails with
``10 cells removed or moved, not 0`` and ``20 nets routed again, over 12``. The first version of the listing read a
rule from every path of a wire, where the decoder gives one only at a rule item, and counted 224 nets after the
release routing, all with unchanged points and vias. It now counts a rule item only through the width that it gives.

Timing, skew and sign-off
-------------------------

Neither ECO needed a repair: the extraction after routing showed no negative setup or hold, and ``flow/timing_eco.tcl``
changed nothing. The change's paths are one gate on the readies' reset, far from the base's 4 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1
     - Base, release 1.2
     - Revision, release 1.1
     - Revision, release 1.2
   * - worst setup at SS (sign-off)
     - +4.81 ps
     - +4.81 ps
     - +4.72 ps
     - +4.72 ps
   * - worst hold at FF
     - +3.04 ps
     - +3.01 ps
     - +2.76 ps
     - +2.84 ps
   * - core skew at SS / FF
     - 64.0 / 48.4 ps
     - 64.0 / 48.4 ps
     - 64.6 / 48.4 ps
     - 64.3 / 48.4 ps
   * - largest clock arrival change against release 1.1's base
     -
     - 0.6 ps at SS, 0.4 ps at FF
     -
     -

The clock-tree comparison finds none of the 2,476 clock cells changed and no sink new, lost or driven by another buffer.
One ``make signoff SIGNOFF_ARGS=--record HEAVY_LOCK= SIGNOFF_THREADS=7`` at commit 837854e ran every step in 48 minutes.
The base's stages and both ECO stages were reused, their content stamps unchanged; the views, every own check and both
sign-off commands ran, the two commands side by side. ``build/signoff_steps.txt``:

::

   PASS finish            PASS eco                  PASS eco-budgets          PASS eco-budgets-cases
   PASS eco-slvt          PASS final-slvt           PASS eco-xcheck           PASS eco-floorplan
   PASS final-floorplan   PASS xcheck               PASS eco-changes          PASS eco-changes-cases
   PASS final-xcheck      PASS eco-scan-shift       PASS reset-hold-scan-shift
   PASS reset-hold-changes                          PASS reset-hold-changes-cases
   PASS eco-reset-hold-changes                      PASS final-skew           PASS eco-skew
   PASS reset-hold-clock-tree                       PASS eco-clock-tree
   PASS signoff-command   PASS eco-signoff-command

The base's sign-off command in it:

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 266 s
           note: logic: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 1242 s
   PASS  rtl          7 of 7 items passed, 1975 s
           note: not a full proof: 1758 of 30934 compare points rest on 20000 random cycles (gen_bank[0].u_bank...
   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  faults       1 of 1 items passed, 378 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=54180 ... cell_area_um2=8932 ... power_mw=69.752 period_ns=1.111 setup_slack_ns=0.00481 hold_slack_ns=0.003011
   SIGNOFF PASS kalij_dir: 31 passed; not applicable: antenna, levels, record

The revision's, beside it:

::

   figures: ... cell_area_um2=8932 wire_length_um=5.7207e+05 power_mw=69.756 period_ns=1.111 setup_slack_ns=0.00472 hold_slack_ns=0.002838
   SIGNOFF PASS kalij_dir_eco: 31 passed; not applicable: antenna, levels, record

The figures written to ``runs/signoff.csv`` were those of the record runs at 0d504af, so the file did not change. The
fault (release 1.1's reset as a patch) was caught by the run
``test=ring_reset,reset_ready,ring_reset_min,core_reset_min,core_reset_handshake,core_reset_ring_clock``
(``ack0_ready rose at edge 4 after rst_n rose``). The default mutant draw caught 30 of 30 and 19 of 20 in control logic,
its survivor the bank's ``address_allocate`` that the specification shows unobservable. Coverage reached 717 of 717 lines
and 288 of 289 branches.

Before that, the record runs had been made at 0d504af by the two sign-off targets on their own, side by side, with the
same verdicts and figures. The first sign-off run, at f7364a8 inside ``make signoff``, failed ``frozen`` (its except
named the new cell, where the check names the four registers whose next state changed: ``u_core_reset.reset``,
``u_ingress.req_ready_q``, ``u_tsb.ack0_ready_q`` and ``u_ring.u_core_reset_sync.stage1_q``) and ``equiv`` (1,725 of
9,413 registers undecided against the fresh synthesis of the changed RTL, all bank ``stored_partner`` registers).
Equivalence now takes release 1.1's synthesis with the change applied by ``eco/reset_hold_netlist.py``, so register
names are release 1.1's, and the rtl check compares the final netlist with the changed RTL. Every own step of that
``make signoff`` passed on both revisions: skew, SLVT share (12.6%), utilization (53.4%), four-state simulation, scan
shift, change lists, clock-tree comparisons, the 3% bound and the budgets.

The views were written at SS and FF one corner a session. GDS, netlist and SPEF stay build outputs:

::

   base      6_final.gds    ba6c9d16d40e008620d67137f9848ab8
   base      6_final.v      14b921d24cf6e39611e949d711dcc5fd
   base      6_final.spef   2c22c1c65e2653b4d141a23fafbfbbef
   revision  6_final.gds    07db0f4c6c2d874bd305f9a9eb96f8a5
   revision  6_final.v      14b921d24cf6e39611e949d711dcc5fd
   revision  6_final.spef   33e16d5b7d948e79833cd4d98b9614b5
   base      kalij_dir.lef        36b874b57ff93931a265eef964592aca  (committed)
   base      kalij_dir_slow.lib   93bf39ed066228f646f9ecbd4946c09c  (committed)
   base      kalij_dir_fast.lib   3c59fa068656592156b31d8f621e4bd7  (committed)
   base      kalij_dir_func.sdc   07a551164477aaeee34de4874ad9529f  (committed)
   base      kalij_dir_shift.sdc  e8ed32d62bf72d563581568f71eb6fbd  (committed)
   revision  kalij_dir.lef        30d73771eb2e0e761a73182edce9c1f4  (committed)
   revision  kalij_dir_slow.lib   c41b20b936135d4ea7ef97ce410c7d93  (committed)
   revision  kalij_dir_fast.lib   ef49cb451fb6f51fb8f7eb42fddde2e4  (committed)
   revision  kalij_dir_func.sdc   fdc2c0c27c2b29224b80921d5e6a46e2  (committed)
   revision  kalij_dir_shift.sdc  d4328560025a56064b984208e06917e8  (committed)

.. image:: img/release_1_2_routed.png
   :width: 900


Function
--------

``test=core_reset_min`` with ``+core_reset_periods=20`` on release 1.1's RTL (``rtl/``), kept as the failing run:

::

   ERROR cycle 1525: ack0_ready rose at edge 4 after rst_n rose, not from 6 to 7
   ERROR cycle 1532: a request issued after core reset while CONTROL.hold was still 1
   ERROR cycle 1632: register 0x1: expected 0x1, seen 0x0
   core reset of 20 periods 0 cycles after the node took a CONTROL write: write status 1
   ...
   CHECKS 35735 ERRORS 16
   BENCH FAIL

A write of 0 to CONTROL that the node held was answered with status 1 and still carried out after the reset, at four of
the seven points. The same run passes on release 1.2's RTL, and so do the four new reset tests (specification,
Verification), which all fail on release 1.1's RTL. ``core_reset_twice`` fails there only on its check that a second
reset fell inside an extension, because the second reset sets the hold again.

With the change and the new tests the default mutant draw keeps release 1.1's outcome (30 of 30, and 19 of 20 in
control logic with the one unobservable survivor), and its one mutant in the changed line is caught. Two more draws,
with ``--seed 1`` and ``--seed 2``, put four more mutants into the reset logic, all caught, and left eleven survivors
elsewhere. The bench gained a case for each of the ten that the ports can show, and drawn again seed 1 leaves none
and seed 2 leaves two that no port can show (specification, Verification). Seed 2's mutant 106, a TSB count that the
reset leaves standing in entry 17, survived the first redraw; ``test=early_victim_ack`` now runs its fresh-entry
evictions again after a core reset that falls with entries 0 to 29 each waiting for a held acknowledgment, and the
second redraw catches it there:

::

   106,control,caught,"test=core_reset,core_reset_acks,early_victim_ack,stale_count_victim","...dir_tsb.sv:335: bit 0 of a
   constant inverted in 'if (reset) begin', in the logic of u_tsb.count_q"
   PASS  mutants      2 of 2 items passed, 381 s
           note: survivor 92 (control): ...dir_bank.sv:140: u_core_reset.reset stuck at 0 as the condition of
           'data_valid <= 1'b0;', in the logic of gen_bank[2].u_bank.data_valid
           note: survivor 96 (control): ...dir_tsb.sv:374: u_tsb.alloc_onehot[19] stuck at 0 as the condition of
           'count_q[entry] <= '0;', in the logic of u_tsb.count_q

The four-state simulation of the changed RTL and of both final netlists shows no unknown control output after reset,
and every chain of both final netlists shifts (21 chains, 525 shift cycles). The first netlist written from the ECO's
database declared ``reset_hold__95611_`` as both the new cell and its output net, which Icarus refused in the scan
shift simulation, so the net is now ``reset_hold__95611__out`` and the stage ran again.

Release runs
------------

Both configurations ran with ``--release`` at commit 6baaaf8 on the same databases, side by side, each with its own
``--out``, after the ``make signoff`` above had renewed the record (the commits between 837854e and 6baaaf8 change only
this record). Every figure matched ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/kalij_dir.toml -j 8 --release --out build/release_base_12
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  frozen       10 of 10 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 1973 s
   PASS  mutants      2 of 2 items passed, 2270 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  faults       1 of 1 items passed, 388 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8932 ... power_mw=69.752 period_ns=1.111 setup_slack_ns=0.00481 hold_slack_ns=0.003011
   SIGNOFF PASS kalij_dir: 32 passed; not applicable: antenna, levels
   (46 min 25 s)

   signoff run signoff/kalij_dir_eco.toml -j 6 --release -D base=build/flow/results/asap7/kalij_dir/reset_hold \
       -D eco=build/flow/results/asap7/kalij_dir/eco --out build/release_eco_12
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  frozen       10 of 10 items passed, 249 s
   PASS  slack        36 of 36 items passed, 842 s
   PASS  sdc          21 of 21 items passed, 2314 s
           note: nothing fails under the pending row kalij_dir_eco:sdc in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 3015 s
   PASS  faults       1 of 1 items passed, 283 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8932 wire_length_um=5.7207e+05 power_mw=69.756 period_ns=1.111 setup_slack_ns=0.00472 hold_slack_ns=0.002838
   SIGNOFF PASS kalij_dir_eco: 32 passed; not applicable: antenna, levels
   (55 min 9 s)

The ``kalij_dir_eco:sdc`` row stays: its fault is not mended, since an SDC with a 500 ps request budget in place of
556 ps still passes ``sdc`` (21 of 21, 903 s, tried again on an idle machine in this release's work). ``make
eco-budgets`` stands in and fails that SDC.

What stays open
---------------

- ``make signoff`` ran as one command at 837854e with the base's stages and both ECO stages reused from the build
  folder, their content stamps unchanged. It did not run from an empty build folder for release 1.2: that takes about
  six hours (release 1.1's run from an empty folder, ``runs/release_1_1.rst``), and the base's stages are release 1.1's,
  whose inputs are unchanged since that run.
- The minimum core reset of 20 periods stays, set by the ring node (specification, Reset-hold ECO).
- The ``kalij_dir_eco:sdc`` tool row (``signoff/pending``).
- Seed 2 of the mutant draw leaves two survivors that no port can show (specification, Verification).
