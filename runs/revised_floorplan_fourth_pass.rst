Revised floorplan on the fourth pass
====================================

The ECO stage ran on the fourth pass's final database as part of ``make signoff SIGNOFF_ARGS=--record`` at commit
839d61a (``runs/fourth_pass.rst``), in the base's own build folder: ``make eco``, then the revision's checks, views and
sign-off side by side. ``eco-checks`` stops at its first failing check, the skew at SS, so the rest of its checks ran
afterwards with ``make -k`` on the same databases.

Stage
-----

.. code-block:: text

   revised_floorplan: 66 memory command pins on the north-facing edge
   revised_floorplan: before repair mem_cmd_ready slow min slack -4.9 ps
   revised_floorplan: repair scope 183 cells, 65071 cells held
   revised_floorplan: 0 instances added or resized, 0 nets of changed cells routed again
   route_changed: 61141 nets held, 30 freed, 96 to route
   route_changed: clean

As in the third pass, the hold miss on ``mem_cmd_ready`` was read with global-route estimates on the moved port's net,
and hold repair added no cell. The 66 port nets and 30 nets over the new pins were routed in one round with the rest
held (4 router passes). The round's check of its new wires ran in the router's own session, the version that missed
the base's violations (``runs/routed_repair.rst``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells added or moved (``eco-changes``)
     - 0 of 59,918 standard cells, none resized or removed; the bad case (every twentieth cell moved) fails
   * - clock tree against the base (``eco-clock-tree``)
     - 2,470 clock cells, none added, removed, resized or moved; 9,413 sinks, none with another driver; largest
       arrival change 3.5 ps at SS and 2.8 ps at FF (``gen_bank[3].u_bank.u_ram_hi.u_macro/clk``)
   * - core skew (``eco-skew``, ``eco-clock-tree``)
     - 86.3 ps at SS (base 88.2 ps), 57.9 ps at FF (base 60.5 ps): fails the 80 ps limit at SS, as the base does
   * - revised budgets (``eco-budgets``)
     - 144 port delays, request inputs and snoop outputs at 556 ps; the 500 ps bad case fails
   * - views (``eco-views``)
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode written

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
     - 98.1
     - 98.1
     - 60.6
     - 60.8
   * - snoop
     - SS
     - 224.8
     - 225.1
     - 64.6
     - 64.6
   * - memory command out
     - SS
     - 469.3
     - 475.7
     - 134.7
     - 135.3
   * - ``mem_cmd_ready``
     - SS
     - 245.5
     - 239.5
     - 41.5
     - 46.9
   * - ``mem_cmd_ready``
     - FF
     - 417.8
     - 412.5
     - 36.2
     - 40.4
   * - all paths
     - SS
     - 9.5
     - 9.3
     - 11.0
     - 11.0
   * - all paths
     - FF
     - 256.4
     - 256.4
     - 2.5
     - 2.6

The request paths keep 98.1 ps at 556 ps, so the base at 444 ps has 210.1 ps, and the snoop paths 224.8 ps at 556 ps,
313.8 ps at 467 ps, both above the 120 ps that the plan reserves.

Sign-off
--------

The revision's sign-off command (``signoff/kalij_dir_eco.toml``, ``--record``) was stopped by a machine stop
before it printed a verdict, so the revision has none from this pass and ``runs/signoff.csv`` was not renewed for it.
Before the stop it had reported these classes, each as passed: frozen, lvs, macros, power, clocks, sdc, bench, ir,
coverage, gatesim and rtl. The routing, drc, mutants and record checks had not reported. Routing and DRC are expected
to fail as in the base, because the ECO's round ran the same in-session check of its new wires, but that was not
measured.

The ``sdc`` class passing says nothing about the 556 ps budgets, because the locked ``req_*`` and ``snp*`` entries bind
first (``signoff/pending``, ``kalij_dir_eco:sdc``); ``eco-budgets`` stands in for it and passed.
