Revised floorplan on the seventh pass
=====================================

The ECO stage ran on the seventh pass's final database as part of the same ``make signoff SIGNOFF_ARGS=--record``
(``runs/seventh_pass.rst``): ``make eco``, then the revision's checks, views and sign-off. Its detailed routing is
now the repair stage's plain routing (``flow/route_plain.tcl``), which runs here on the revision for the first time.
``eco-checks`` stops at its first failing check, the skew at SS, so its other checks ran afterwards with ``make -k``
on the same databases.

Stage
-----

.. code-block:: text

   revised_floorplan: 66 memory command pins on the north-facing edge
   revised_floorplan: before repair mem_cmd_ready slow min slack -7.0 ps
   revised_floorplan: repair scope 183 cells, 65101 cells held
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -7.027 |  -7.027 | u_memory_queue.out_valid$_SDFF_PP0_/D
       final |       0 |       0 |            0 |    +0.0% |   3.228 |   0.000 | gen_bank[3].u_bank.u_ram_hi.u_macro/wd_in[76]
   revised_floorplan: 0 instances added or resized, 0 nets of changed cells routed again
   route_plain: 0 nets freed at pins without access, 66 nets to route

As in the third and fourth passes, the hold miss on ``mem_cmd_ready`` is read with global-route estimates on the
moved port's net, and hold repair reads it as met without a change. The extraction of the routed revision gives that
path +30.2 ps at SS and +26.1 ps at FF (below), so no buffer was needed. The plain router routed the 66 port nets
with every other wire kept and was clean after 4 iterations (836, 743, 739, 0), in 27 minutes at a peak of 32.5 GB.
No pin was without access, so the DRT-1231 retry did not run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells added or moved (``eco-changes``)
     - 0 of 59,948 standard cells, none resized or removed; the bad case (every twentieth cell moved) fails
   * - clock tree against the base (``eco-clock-tree``)
     - 2,470 clock cells, none added, removed, resized or moved; 9,413 sinks, none with another driver; largest
       arrival change 1.2 ps at SS and 1.0 ps at FF
   * - core skew (``eco-skew``, ``eco-clock-tree``)
     - 93.8 ps at SS (base 93.4 ps), 63.4 ps at FF (base 63.3 ps): fails the 80 ps limit at SS, as the base does
   * - revised budgets (``eco-budgets``)
     - 144 port delays, request inputs and snoop outputs at 556 ps; the 500 ps bad case fails
   * - views (``eco-views``)
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode written

From ``eco-clock-tree``:

.. code-block:: text

   clock cells: base 2470, revision 2470, 0 added, removed, resized or moved
   clock sinks: base 9413, revision 9413, 0 with another driver, 0 in one revision only
   SS: largest arrival change 1.2 ps (gen_bank\[5\].u_bank.data_row\[106\]$_DFF_P_/CLK)
   SS: core skew base 93.4 ps, revision 93.8 ps over 9228 sinks
   FF: largest arrival change 1.0 ps (u_ingress.covered_bits\[0\]$_DFF_P_/CLK)
   FF: core skew base 63.3 ps, revision 63.4 ps over 9228 sinks

Slack by port group, timed with the revision's SDC on each database's own extraction (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Setup, base
     - Setup, revision
     - Hold, base
     - Hold, revision
   * - request
     - SS
     - 98.6
     - 99.1
     - 59.3
     - 59.2
   * - snoop
     - SS
     - 225.9
     - 225.8
     - 66.0
     - 65.9
   * - memory command out
     - SS
     - 489.0
     - 470.8
     - 140.2
     - 142.3
   * - ``mem_cmd_ready``
     - SS
     - 245.8
     - 259.4
     - 40.7
     - 30.2
   * - ``mem_cmd_ready``
     - FF
     - 417.1
     - 430.5
     - 36.4
     - 26.1
   * - all paths
     - SS
     - 0.3
     - 0.0
     - 11.1
     - 11.2
   * - all paths
     - FF
     - 260.1
     - 260.2
     - 3.2
     - 3.1

The worst setup path of the revision is the base's (``gen_bank[6].u_bank.result[135]``), at +0.042 ps against the
base's +0.308 ps. The router reroutes neighbours of the nets it routes, and that took 0.27 ps from a path that the
repair had left with 0.3 ps. No repair ran after the revision's routing, so that margin is what it is.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 140 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  routing      6 of 6 items passed, 720 s
   PASS  sdc          21 of 21 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1502 s
   SIGNOFF PASS kalij_dir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was renewed for the revision. Sign-off's slack is +0.042 ps setup at SS and +3.147 ps hold at
FF. The ``sdc`` class passing says nothing about the 556 ps budgets, because the locked ``req_*`` and ``snp*`` entries
bind first (``signoff/pending``, ``kalij_dir_eco:sdc``); ``eco-budgets`` stands in for it and passed. The revision is
not signed off, because our own skew check fails at SS, as it does for the base.

.. image:: img/revised_floorplan_seventh_pass.png
   :width: 600
