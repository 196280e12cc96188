Core reset minimum: 22 periods
==============================

The interface gave 20 ``clk`` periods as the minimum low time of ``rst_n``. That figure was derived for a register access
that the ring node took before ``rst_n`` fell. The node also starts accesses after the fall, for as long as its
synchronizer still reads the core's reset register low, which is up to two ``ring_clk`` periods after that register rises.
The request of such an access can come too late for a 20-period pulse, and the core then leaves reset without seeing it.
The RTL is unchanged. The documents now give 22 periods for ``ring_clk`` periods up to 10.55 ns, derived in the interface
document, section Resets, and the bench tests the new case.

Failing case
------------

With ``clk`` at 1.111 ns and ``ring_clk`` at 10.000 ns, ``rst_n`` falls just after ``clk`` edge e0 and the core's reset
register rises at e3. A ring edge r0 comes 1 ps before e3, so the node still samples the core out of reset, and takes a
CONTROL write of 0 at r1. It raises its request at r2, 1 ps after e21. The pin synchronizer reads the release of a
20-period pulse at e22, and the reset register falls at e23, the edge at which the core's synchronizer first reads the
request. The register block captures the request and clears the hold, and the node, which has seen the reset without an
acknowledge, answers with status 1.

Bench
-----

``test=core_reset_min`` keeps its seven trials with the write taken before the fall and gains 30 trials with the write
taken at r0, r1 or r2. The ring clock is moved before each trial by stretching one of its low phases while the ring is
idle, so that r0 falls 1, 2, 3, 300 or 1,100 ps before e3, and the trials run with ``ring_clk`` at 10 ns and again at
10.55 ns. Each trial checks that its edges came out where they were placed and that the write was taken at the
intended edge, so it cannot pass by missing its phase. Further changes were needed:

- The bench's ``clk`` toggled every half period, which at a 1 ps resolution made a period of 1.112 ns (sign-off's bench
  item: "period_ns is 1.111; the runs applied 1.112 ns"). At 1.112 ns two ring periods of 10 ns are under 18 ``clk``
  periods, and the case above cannot occur. Both clocks are now built from whole picoseconds, with exactly the periods
  asked for. A first version of the ring clock's generator set its phase in a declaration, which runs once, so each
  stretch carried into later phases until one went negative, and Verilator stopped with "Encountered process that
  should've been resumed at an earlier simulation time". The phase is now set on every half period.
- Each trial finds the edge at which its own write was taken from the packet's identifier, and fails if the write was
  not taken within six ring edges of being offered.
- An access that the node takes once it sees the reset raises no request, and its answer is offered from the second
  ring edge after the take. The bench read that answer as the end of a held request and expected the readies to wait for it. It now counts a
  request as held only where the answer was offered three or more ring edges after the take, as the interface gives.
- The tests that used 20 periods as the minimum (``core_reset_handshake``, ``core_reset_ring_clock``,
  ``core_reset_ring_reset``, ``core_reset_twice`` and ``stale_count_victim``) now use the bench's minimum, 22 periods.

Results
-------

``test=core_reset_min`` alone, from the sign-off bench's build, with ``+core_reset_periods=20``:

::

   core reset of 20 periods, ring_clk 10.00 ns, r0 1 ps before e3: write taken at r0, status 1
   ERROR cycle 10904: ack0_ready rose at edge 4 after rst_n rose, not from 14 to 15
   ERROR cycle 10904: ack1_ready rose at edge 4 after rst_n rose, not from 14 to 15
   ERROR cycle 10911: a request issued after core reset while CONTROL.hold was still 1
   ERROR cycle 11010: register 0x1: expected 0x1, seen 0x0
   core reset of 20 periods, ring_clk 10.00 ns, r0 1 ps before e3: write taken at r1, status 1
   ...
   CHECKS 108586 ERRORS 28
   BENCH FAIL

With ``+core_reset_periods=21`` and with the default of 22 the run passes (``CHECKS 106575 ERRORS 0`` and ``CHECKS
106602 ERRORS 0``, BENCH PASS). The simulation has no metastability, so the period that the derivation adds for a late
synchronizer does not show.

.. list-table::
   :header-rows: 1

   * - Pulse
     - ``ring_clk`` 10 ns, write at r1
     - ``ring_clk`` 10.55 ns, write at r1
     - Writes at r0 and r2, writes before the fall
   * - 20 periods
     - fails at leads of 1 and 2 ps (the 2 ps lead puts r2 on e21 itself); passes at 3, 300 and 1,100 ps
     - fails at every lead
     - pass
   * - 21 periods
     - passes
     - passes
     - pass
   * - 22 periods (the minimum)
     - passes
     - passes
     - pass

Every failing trial answers the write with status 1 and leaves CONTROL.hold at 0, so the request input register issues
a request while the hold should still be 1, and the readies rise at the fourth edge after the release while the node's
request was still open. The sign-off configurations gained a fault that sets the bench's pulse to 20 periods
(``tests/cases/reset_hold/core_reset_20_periods.patch``), which must fail the bench.

Other tests still reset the core for less than 22 periods with the ring at rest (the quiet reset between tests and
those of ``reset_full_tsb`` and ``test=core_reset_acks`` about 20.9 periods, ``core_reset_at_phase`` about 17, one reset
of the snoop back-pressure case about 4, and ``stale_count_victim``'s two-period sweep). With no register access in
flight, the interface defines such a pulse as a complete reset, so they were left as they are.

With the whole bench at 22 periods, sign-off's bench, coverage and mutant checks were run on the changed RTL
(``make function``); the figures are in the README. Not run: sign-off's netlist simulations (``gatesim``), which run
the bench on the synthesized and final netlists. They need the flow's databases, which were not built for this change
because the RTL and the netlists are those of release 1.2.
