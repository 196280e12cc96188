Clock arrivals: estimate against extraction
===========================================

Core skew on the sixth pass's final database is 93.7 ps at SS and 63.3 ps at FF by ``scripts/clock_skew.tcl``, where
the tree had been built to 68.9 ps and 40.5 ps on the placement estimate. This record compares, sink by sink and cell
by cell, the arrivals that the flow's estimates give with those that the final extraction gives, to find where the
tree's balance is lost. It is the comparison that the sixth pass's record left open.

How it was made
---------------

``make clock-arrivals`` (``flow/Makefile.inc``) runs ``scripts/clock_skew.tcl`` four times on the final database,
at SS and FF, once on the session's own estimate and once on the final SPEF, with ``CLOCK_SKEW_ARRIVALS`` set. Each
run writes every core sink's arrival with its driver and the arrival at the driver's clock input, and a second table
of every buffer, inverter and gate of the tree with its input and output arrivals. ``scripts/compare_arrivals.py``
then splits each sink's difference into the tree above its driver, the driver cell and the leaf wire, and compares
the tree cells stage by stage. A sink table with one line removed must make the comparison fail, and it does
(``compare_bad.txt``).

The finished database keeps the global router's routes, so the script's estimate on it comes from the global routes
(``estimate_parasitics -global_routing``, each guide at its own layer's resistance and capacitance), not from the
placement. The figures below were made by the scripts of the commit that adds this record, on the sixth pass's final
database (flow of commit 49c2eed).

Sinks
-----

.. code-block:: text

   compare_arrivals: 9228 sinks behind 959 drivers
   compare_arrivals: skew 86.7 ps on the estimate, 93.7 ps extracted            (SS)
     tree above the driver  min  -67.3  mean  -48.1  max  -27.9  sd   9.0
     driver cell            min   -4.1  mean   -1.0  max    1.2  sd   0.7
     leaf wire              min   -3.6  mean   -0.3  max    2.2  sd   0.4
     total                  min  -72.1  mean  -49.4  max  -27.7  sd   9.4
   compare_arrivals: skew 51.0 ps on the estimate, 63.3 ps extracted            (FF)
     tree above the driver  min  -37.9  mean  -27.8  max  -15.2  sd   5.4
     total                  min  -40.3  mean  -28.5  max  -14.9  sd   5.6

Extraction puts every sink earlier than the estimate, by 28 to 72 ps at SS. The leaf drivers and the leaf wires
account for at most 4 ps of it; the rest lies in the tree above the leaf drivers. The change is largest at the
leaves of the register tree (``clkbuf_leaf_140_clk_regs`` and its neighbours, -72 ps at SS) and smallest at the SRAM
clock gates (-28 ps), so the SRAM clock pins come out late against the registers that feed them. That is also where
the router database misses hold: every hold miss at FF in the sixth pass is an SRAM input of banks 3 and 4.

Tree cells
----------

Cell by cell, the estimate overstates the delay of the buffers that drive the register tree's long branch nets
(50 to 100 um between their pins) by 4 to 8 ps at SS each, and of the first buffer behind the clock port by 12 ps,
while the cells of the SRAM gate branches and of the clock-gated slots are within 2.5 ps:

.. code-block:: text

   compare_arrivals: tree cells with the largest change (input pin, master, extracted and estimated delay)
     _95120_/CLK                     ICGx1_ASAP7_75t_L      41.6   51.1   -9.5
     clkbuf_1_0_1_clk_regs/A         BUFx8_ASAP7_75t_L      31.9   39.7   -7.7
     clkbuf_5_1_0_clk_regs/A         BUFx8_ASAP7_75t_L      43.3   50.4   -7.1
     clkbuf_5_2_0_clk_regs/A         BUFx8_ASAP7_75t_L      50.5   57.4   -7.0
     clkbuf_5_21_0_clk_regs/A        BUFx8_ASAP7_75t_L      39.8   45.8   -6.0

Along the path to ``clkbuf_leaf_140_clk_regs`` at SS the arrival at the first buffer's input is 18.5 ps extracted
against 30.2 ps estimated, and each of the next ten stages adds 1 to 6 ps of difference, 67 ps in all. The
estimate's wire delays into the tree cells differ from the extracted ones by at most 7 ps and 0.7 ps on average, so
the difference is in how hard the extracted branch nets load their drivers, not in their wire delay. Which part of
that is wire capacitance and which is the reduction of the distributed wire to the driver's load was not separated.

What follows for the skew class
-------------------------------

The tree is balanced on an estimate that overstates some branches' stage delays much more than others', and no
estimate that the flow makes before routing reproduces the extracted arrivals branch by branch (standard deviation
9.4 ps at SS over the leaf drivers, on the global routes' estimate). The skew that the base must meet is therefore
set after routing. A fourth attempt balances the tree on the router database's extraction, in the repair stage; its trial read
64.0 ps at SS and 48.5 ps at FF after routing (``runs/clock_skew_fourth_attempt.rst``).

The clock wire estimate that ``flow/wire_rc.tcl`` fits (50.1 ohm/um, 0.158 fF/um) does not help here: set in the same
session for a placement estimate, it put the input of ``clkbuf_leaf_140_clk_regs`` at 458.7 ps at SS, against 414.0 ps
with the M5 wire, 428.0 ps on the global routes and 360.7 ps extracted (a probe outside the make targets, run once
on the same database).
