Kalij-DIR integration notes
===========================

These notes are for the chip team that places Kalij-DIR in the node controller. The block is delivered as a hard macro with
its GDS, netlist, LEF abstract, Liberty timing model and constraints. Ports and behaviour are in "Kalij-DIR interface".

Outline and pins
----------------

- The outline is an L: the bounding box less its north-east quarter, which the memory controller's scheduler occupies. The
  LEF abstract shows the L.
- Request and response pins are on the west edge, snoops and acknowledgments on the south edge of the south-west quarter,
  and the memory command pins at the inner-corner end of the notch's east-facing edge. Ring, clocks, resets and scan are on
  the north edge of the west arm.
- In the revised top-level floorplan the memory command pins move to the inner-corner end of the notch's north-facing edge.
  That revision is delivered as its own set of views.
- Signals use M1 to M7. M8 and M9 carry power only, and the block's supply pins are its M9 straps.

Pin map
~~~~~~~

Places are pin centres in um from the lower-left corner of the bounding box. Within a row the pins stand in the order
given, bus bits ascending, from the first place of the span to the last.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layers
   * - ``req_valid``, ``req_data``, ``req_ready``
     - west
     - y = 7.980 to 29.676
     - M4
   * - ``rsp_ready``, ``rsp_valid``, ``rsp_data``
     - west
     - y = 33.900 to 49.452
     - M4
   * - ``snp0_ready``, ``snp0_valid``, ``snp0_data``, then the same for ``snp1``
     - south
     - x = 7.980 to 92.652
     - M5
   * - ``ack0_ready``, ``ack0_valid``, ``ack0_data``, then the same for ``ack1``
     - south
     - x = 97.260 to 126.636
     - M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north of the west arm
     - x = 7.980 to 32.172
     - M5
   * - ``ring_in_ready``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``, ``ring_out_valid``,
       ``ring_out_data``
     - north of the west arm
     - x = 36.780 to 93.804
     - M5
   * - ``ring_rst_n``, ``ring_clk``, ``rst_n``, ``clk``
     - north of the west arm
     - x = 102.348 to 109.260
     - M5

The memory command pins (``mem_cmd_ready``, ``mem_cmd_valid``, then ``mem_cmd_data[0]`` to ``mem_cmd_data[63]``) start
next to the inner corner of the L and run away from it at a 0.096 um pitch. The layers alternate, and each pin is centred
on the nearest track of its layer, so the step between neighbours is 0.092 to 0.100 um in the revision.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Edge
     - Span
     - Layers
   * - base
     - notch, east-facing (x = 199.584)
     - y = 95.628 to 101.904
     - M4, M6
   * - revised
     - notch, north-facing (y = 95.040)
     - x = 200.172 to 206.416
     - M5, M7

Every other pin is in the same place in both floorplans.

Clocks and resets
-----------------

- ``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, with a period of at most 10.55 ns. The two are asynchronous, and
  every crossing between them is inside the block.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, each alone. Each passes its own two-stage
  synchronizer, and the readies fall from registers three or four clock edges after the pin, so they never change between
  clock edges.
- ``rst_n`` must stay low for at least 22 ``clk`` periods (24.4 ns) and ``ring_rst_n`` for two ``ring_clk`` periods.
  The ring node can take a register access and raise its handshake request up to two ``ring_clk`` periods after the
  core's reset register has risen, and the 22 periods let the core see that request before it leaves reset. With a
  shorter pulse, a register write taken in the first ring periods of the reset can be carried out after it, and still
  be answered with status 1. The derivation is in the Kalij-DIR interface, section Resets.
- The core does not leave reset while the ring node's handshake request is high, so ``ring_clk`` must run from the fall
  of ``rst_n`` until the core has left reset whenever the node may hold a register access that it has taken and not yet
  answered. With ``ring_clk`` stopped and the request high, the core stays in reset until ``ring_clk`` runs again; an
  access taken and not yet raised is carried out after the reset once ``ring_clk`` runs.
- At power-up both resets are asserted, and ``rst_n`` must be released no earlier than five ``ring_clk`` cycles after
  ``ring_rst_n`` was asserted. Until the ring node has been reset, its handshake request to the core is unknown, and a request
  that reads high keeps the core in reset.
- After ``rst_n`` is released, ``req_ready`` stays low for the 256 cycles of directory initialization. No request issues
  until CONTROL.hold has been written to 0 over the ring. After a core reset alone, software writes it only once every
  remote copy of this slice's lines has been flushed and invalidated and every snoop and acknowledgment from before the
  reset has drained (see Resets in the Kalij-DIR interface).

Timing at the ports
-------------------

Every port is registered inside the block next to its pins. The budgets below are the time outside the block, from the mean
clock arrival at the block's port registers, in functional mode. In scan shift mode every port has 5 ns at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Revised floorplan
   * - request
     - 444 ps
     - 556 ps
   * - response
     - 444 ps
     - 444 ps
   * - acknowledgments
     - 500 ps
     - 500 ps
   * - snoops
     - 467 ps
     - 556 ps
   * - memory command
     - 389 ps
     - 389 ps
   * - ring (on ``ring_clk``)
     - 5 ns
     - 5 ns

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

Power
-----

The static IR-drop limit is 3% per rail for the block and the chip together, and our sign-off counts the drop from bump feed
points on a 50 um pitch per rail down to the cells. The chip's share above the M9 straps must be agreed with the top level.
The macro power figures are estimates (4 mW per 256x128 SRAM and 1.5 mW per 32x46 register file).

Scan
----

There are 21 scan chains. Chains 0 to 19 are clocked by ``clk`` and chain 20 by ``ring_clk``. ``scan_en`` is 1 for shift. In
functional mode it must be held at 0.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 comes from the eighth pass, and both revisions are signed off in it. It keeps the ports, pin positions,
outline, constraints and RTL of release 1.0. What changes for the chip team:

- The core clock tree has six more buffers, placed after routing ahead of the branches that arrived earliest, so
  that core skew is within the specification (64.0 ps at SS on the base and 64.6 ps on the revised floorplan,
  from 93.4 and 93.8 ps). The registers behind those
  branches see the clock later, and the earliest sink moves from 387 ps to 417 ps at SS. The latest sink, an SRAM
  clock pin, stays at about 480 ps.
- Clock arrival at the port registers moves with it. Mean arrival from ``clk`` at the block's pin, in ps, measured
  with ``make port-latency`` on the eighth pass's final database and, for release 1.0's tree, on the router's
  database of the same placement before the trim:

  .. list-table::
     :header-rows: 1

     * - Interface
       - Release 1.0 tree, SS
       - Release 1.1, SS
       - Release 1.0 tree, FF
       - Release 1.1, FF
     * - request
       - 415.9
       - 444.1
       - 259.0
       - 275.2
     * - response
       - 395.8
       - 424.1
       - 246.8
       - 263.3
     * - memory command
       - 469.5
       - 475.1
       - 282.7
       - 285.5
     * - snoops
       - 423.7
       - 432.2
       - 258.1
       - 262.3
     * - acknowledgments
       - 420.3
       - 448.6
       - 250.9
       - 267.3

- The Liberty models at SS and FF carry these arrivals in their clock-to-output and setup and hold arcs, so the top
  level must read the new models with the new netlist. They are still written one corner a session from the block's
  SDC. Port budgets are unchanged, and sign-off measures port register skew of 37.3 ps at SS against 55.55 ps.
- The netlist has fewer repair cells (87 added after routing and 7 threshold swaps, against 148 and 36) and no
  source attributes. The outline and the pin positions are those of release 1.0.
- In the revised floorplan, the ECO stage now extracts its routed result and repairs any negative setup or hold with
  threshold swaps and new buffers, every base cell locked, and its change list names what it adds.
- The LEF abstract and the GDS have the outline and pin positions of release 1.0, because the floorplan database of
  the eighth pass is identical to the seventh pass's. The SPEF changes with the repair cells. Worst slack inside the block is +4.8 ps setup at SS and +3.0 ps hold at FF on the base (+4.7 and
  +2.8 ps on the revised floorplan), against +0.31 and +3.23 ps in release 1.0.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 is release 1.1 with one functional change, made by ECO on both revisions' routed databases (specification,
Reset-hold ECO). Ports, pin positions, outline, constraints and the clock tree are those of release 1.1. What changes
for the chip team:

- ``rst_n`` must stay low for 22 ``clk`` periods (24.4 ns), no longer 38. The core now stays in reset after ``rst_n``
  is released for as long as the ring node holds a register access in its handshake, so a register write that was in
  flight when the reset came is never carried out after it. The readies rise at the fourth or fifth ``clk`` edge
  after the later of the release and the node's dropping of its request.
- ``ring_clk`` must run from the fall of ``rst_n`` until the core has left reset if a register access may be in flight,
  and its period must be at most 10.55 ns.
- The abstract, the Liberty models at SS and FF and the SDC of both revisions are now kept in the repository under
  ``views/kalij_dir`` and ``views/kalij_dir_eco``, each marked as generated by ``make views`` or ``make eco-views``,
  and sign-off checks that they equal the ones that it builds. The GDS, netlist and SPEF stay build outputs, and
  their MD5 sums are in the release record. The repository keeps no netlist: the final netlist of each revision is
  7.6 MB and comes from ``make views`` or ``make eco-views``.
