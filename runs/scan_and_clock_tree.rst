Scan chains and the clock tree
==============================

The slice has 9,394 scan flops after the swap at the floorplan, 9,210 on ``clk`` and 184 on ``ring_clk``, and
127 clock gates on ``clk``, of which 18 clock the SRAMs and register files alone. This record covers the
stage after global placement: scan stitching, design repair, the clock tree and the repair after it
(``make cts``). Placement was rebuilt first with ``make place`` (20 min 42 s), because the content stamps no
longer matched the sources. It gave the same placed slack as before, -36.3 ps (TNS -515.0 ps) at SS.

.. image:: img/clock_tree.png
   :width: 600

Figure: the slice with its clock tree and skew trim, before the repair after the tree (experiment database).
SRAMs blue, cells green, M8 and M9 straps pale.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs before design repair (``PRE_RESIZE_TCL``). It sorts the flops of each clock
domain along a serpentine of 10.8 um bands and cuts the order into 20 core chains and one ring chain. The
first stage of every synchronizer is followed directly by its second stage, so its output feeds only that
stage and no chain ends on it. Every scan port gets a ``BUFx4`` next to its pin, and ``scan_en`` gets one too.
Because the functional SDC holds ``scan_en`` at 0, placement had left it unbuffered on 9,526 pins. The stitch
lifts that case analysis for the repair step, which then built its tree (299 buffers on 50 nets in all).

.. code-block:: text

   Scan stitch: 9210 core flops in 20 chains, 184 ring flops in 1 chain
   Scan stitch: chain lengths 461 460 461 460 ... 461 460 184

``scripts/scan_shift`` simulates a stitched netlist in Icarus. Logic cells are read from their Liberty
functions by Yosys, and the scan flops and clock gates are written by the script, with 1 ps of clock to
output so that flops behind deeper clock branches do not race. It shifts 525 random bits into every chain
and compares each ``scan_out`` with its ``scan_in``, delayed by the chain length and inverted once a stage
(SDFH has only QN). On the netlist stitched from the placed database all 21 chains passed in 61 s. With the
inputs of chains 5 and 6 crossed (``tests/cases/scan/crossed_inputs.sed``) it fails as it must:

.. code-block:: text

   scan_shift: chain 5 differs after edge 461: 1, expected 0
   scan_shift: chain 5, 460 flops, 38 wrong bits
   scan_shift: FAIL 1 of 21 chains broken

The crossings that the RTL has were listed in the sign-off configuration and checked by sign-off's crossing
check on that same netlist: 8 of 9 items passed. The ninth was an entry for the resets in shift mode, which
sign-off rejects as matching nothing, because it does not search the shift mode. That entry was dropped.

Clock tree
----------

The tree is built with ``set_wire_rc -clock -layer M5`` and ``BUFx12``, ``BUFx8`` and ``BUFx4`` in LVT.
The tree builder puts the clock gates on a tree of their own and the flops on another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 127 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2480 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 56 delay buffers

The SRAM gates each drive one clock pin, so the SRAMs themselves hang on the gate tree with no buffer of
their own (``CTS-0041 ... has 1 sinks. Skipping``). The balancing between the two trees is coarse.
``scripts/clock_skew`` measures the late arrival at every flop and macro clock pin that ``clk`` reaches,
9,228 in all, against the 80 ps limit. On the tree before repair at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay (ps)
     - SRAM and register file pins (ps)
     - Skew (ps)
   * - stock settings
     - 416.5 to 529.0
     - 452.7 to 525.6
     - 112.6 (FAIL)
   * - ``-no_insertion_delay``
     - 357.9 to 598.8
     - 521.1 to 558.4
     - 240.9 (FAIL)
   * - stock settings and skew trim
     - 458.8 to 529.0
     - 461.5 to 525.6
     - 70.2 (PASS)

``-balance_levels`` is obsolete in this OpenROAD (``CTS-0132``) and built the stock tree. The early sinks
are whole leaves, mostly below the gates of the bank data and partner registers (``gen_bank[0]``,
``gen_bank[3]``), whose leaves sit within 3 ps of each other. ``flow/clock_skew_trim.tcl`` therefore
delays each leaf that arrives more than 70 ps before the latest sink by one ``BUFx4`` in front of its
driver, but only where that cannot make it the new latest sink, and a sink hung on a buffer that also
drives the tree is delayed alone. Two rounds (266 and 59 buffers) brought the spread to 70.2 ps with the
latest sink unchanged. The first versions delayed drivers that also fed other buffers, or used ``BUFx2``
whose slow edge added more than the step, and raised the latest sink each round (529 to 592 ps).

The check fails as it must when one flop is moved from its leaf onto the clock port
(``tests/cases/clock/late_root_sink.tcl``).

Repair after the tree
---------------------

``flow/post_cts.tcl`` reads the project's SDC again with ``::clock_tree_built`` set, trims the skew, and
repairs setup and then hold at both corners with a 20 ps hold margin. A second hold repair with the
``scan_en`` case analysis lifted reaches the QN to SI paths of the chains, which the functional mode hides.

The case analysis cannot be lifted for the whole repair. With it lifted, as in the design repair step,
``scan_en`` is a live input with 556 ps of input delay, and its paths to the ring flops fall under the
one-period bound between the clocks. The design repair step reported:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.response_data_q[19]$_DFFE_PP_
   Path Group: path delay
   worst slack max -1258.14

Only the shift mode times those paths, so the case analysis is now lifted for the hold repair alone.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Note
   * - after the tree, before repair, stock tree
     - -107.3
     - -86.8
     - first attempt
   * - after the tree, before repair, trimmed tree
     - -132.8
     - -86.8
     -
   * - after setup repair, trimmed tree
     - +0.2
     -
     - 31 buffers, 65 cells resized, 181 s

The first attempt's hold repair with the stock tree met 7,971 endpoints below the 20 ps margin and had
placed 6,400 buffers after 25 minutes with its worst endpoint stuck at -63.4 ps
(``u_ingress.skid_q[37]$_DFF_P_/SI``), so it was stopped.

On the trimmed tree the functional hold repair met 7,910 endpoints below the 20 ps margin. TNS fell from
-16.2 ns to -7.7 ns over the first 1,800 iterations and then stayed there, with the worst endpoint
(``u_tsb.ack_q[0][6]$_DFF_P_/D``, an acknowledgment input) at -49.9 ps throughout, while the repair went on
adding about one buffer an iteration (4,060 after 3,270 iterations). ``-max_iterations 2500`` did not stop
it, because that cap applies to setup repair only. The repair is now capped at 5% of the instances in hold
buffers for the functional paths and 2% for the shift paths, and the repair after global routing takes what
is left. The cap ends the repair with an error, which stopped the first capped run after 20 min 38 s and
3,209 hold buffers (TNS -7.7 ns, worst -49.9 ps), so the hook now catches it:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3209 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: cts.tcl, 90 RSZ-0060

The stuck endpoint is a port path. Port budgets count from the mean clock arrival, and the flop that the
SDC takes as its reference arrives at 242 ps at FF, while the acknowledgment registers sit on the register
tree behind four of the tree builder's delay buffers and arrive at 307 ps:

.. code-block:: text

   Startpoint: ack0_data[6] (input port clocked by clk)
   Endpoint: u_tsb.ack_q[0][6]$_DFF_P_
   Corner: fast
   242.2 ^ gen_bank[2].u_bank.data_row[215]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   242.2 v input external delay
   307.2 ^ u_tsb.ack_q[0][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -67.4   slack (VIOLATED)

The same path has 520.6 ps of setup slack, so hold buffers would fit, but the repair does not place them.
The port registers need their clock near the mean arrival instead, which the tree does not yet provide.

Scan outputs in functional mode
-------------------------------

Sign-off's workload, run on the stitched netlist to find the SRAMs' Liberty power, stopped at once:

.. code-block:: text

   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
   ERROR cycle 1: scan_out is 0x1fffff in functional operation

The testbench holds ``scan_out`` to 0 while ``scan_en`` is 0, as the RTL ties it low. Each chain's last QN
now reaches its port buffer through an AND with ``scan_en`` (``flow/scan_output_gate.tcl``, before global
routing, so that the tree run did not have to be repeated). With the gates in, the workload passed on the
placed netlist. The power check itself then stopped at ``extraction found no routed net``, as expected before
routing.

Macro power
-----------

Sign-off adds ``macro_mw`` to the Liberty power of each macro. The workload's activity on the placed netlist
gives these Liberty figures from the macro views' clock and input pin energies (1.345 pJ and 0.013 pJ a
transition) and their leakage (0.129 mW):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock edges
     - Liberty power
     - Estimate
     - ``macro_mw``
   * - ``fakeram_256x128``, low half of a bank
     - 257 M/s
     - 0.835 mW
     - 4 mW
     - 3.30 (4 less the mean of 0.70)
   * - ``fakeram_256x128``, high half of a bank
     - 157 M/s
     - 0.565 mW
     - 4 mW
     - 3.30
   * - ``fakeregfile_32x46``
     - none (no snoops in the workload)
     - 0.18 and 0.25 mW
     - 1.5 mW
     - 1.29 (1.5 less the mean of 0.21)

Not checked
-----------

- The skew figures are at SS on placement parasitics, before the repair after the tree. The capped tree run
  that catches RSZ-0060 was still running when this record was written, so ``make clock-skew`` (both
  corners on the repaired database), routing, the GDS and the full sign-off have not run yet.
- The cap on the shift hold repair (2%) may count the functional repair's buffers too. If so, the chains'
  QN to SI paths get no hold buffers here.
- The bench failure on ``scan_out`` was found on the placed netlist. The gate before global routing has not
  yet been through a full sign-off run.
- ``scripts/scan_shift`` ran on the netlist stitched from the placed database. It runs on the final netlist
  as part of ``make finish``.
- The Liberty power of the macros was computed by hand from the activity file of sign-off's workload, because
  its power check needs a routed database. The register files are idle in that workload, so their figure
  is leakage and input toggles only.
- Shift-mode crossings are not searched by sign-off, so no reset entry covers the shift mode.
