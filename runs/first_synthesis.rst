First synthesis and the bank count
==================================

The bank count ``NUM_BANKS`` is the one sizing parameter of the slice. It is set to the value, from 6 to 10,
whose synthesized netlist comes nearest 50,000 logic cells (sign-off's ``logic_cells``, which leaves buffers
and tie cells aside). We synthesized the RTL at several bank counts with the project's own synthesis script
and nothing else changed. The count reaches Yosys through the flow variable ``NUM_BANKS``, which becomes a
top-level parameter (``VERILOG_TOP_PARAMS``), so the RTL is never edited for it.

Setup
-----

- Yosys 0.69 with the slang front end, corner WC (SS, 0.63 V, 100 C), target period 1111 ps.
- ``ASAP7_USE_VT = LVT SLVT``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, so ABC maps with the
  stock speed script and the clock period.
- DFFHQx4 is excluded on make's command line, so every flop maps to DFFHQNx1, which has a scan twin.
- ``clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE`` runs ahead of flop mapping. The RTL's own gates
  (``dir_clock_gate``) are kept.
- One thread for Yosys. Each run took 5 to 7.5 minutes in all, most of it in ABC.

Results
-------

Counts are taken from ``1_2_yosys.v`` (standard-cell instances by master name). Cell area is Yosys's
chip area less the SRAMs' Liberty area. The SLVT share is from
``scripts/slvt_share.tcl`` on the same netlist.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - Standard cells
     - Buffers and ties
     - Logic cells
     - Distance from 50,000
     - Flops
     - Clock gates (RTL + Yosys)
     - SLVT share
     - Cell area (um2)
   * - 6
     - 50,371
     - 3,686
     - 46,685
     - -3,315
     - 8,758
     - 158
     - 18.5%
     - 6,879
   * - 7
     - 54,346
     - 3,985
     - 50,361
     - +361
     - 9,394
     - 164
     - 17.8%
     - 7,453
   * - 8
     - 57,646
     - 4,156
     - 53,490
     - +3,490
     - 9,880
     - 170 (100 + 70)
     - 18.6%
     - 7,957
   * - 10
     - 65,833
     - 4,718
     - 61,115
     - +11,115
     - 11,131
     - 182
     - 10.9%
     - 9,016

The architecture's estimate was about 42,000 cells at 8 banks and 48,000 at 10, with about 10,500 flops.
The netlist is larger: each bank adds about 3,400 logic cells and 560 flops, against the 2,900 cells a bank
of the estimate, and the shared units together are about 26,000 cells. The 10-bank figure the estimate
expected near 50,000 is 61,115.

Decision
--------

``NUM_BANKS`` is 7, the count nearest 50,000 (50,361 logic cells, 14 SRAMs). It is the default in
``flow/config.mk`` and ``flow/Makefile.inc``. Seven banks split 4 and 3 between the two SRAM rows, so the
south-east row is one bank shorter than the north-west row, which sets the box width.

Cell area grows from 7,453 um2 to 8,138 um2 once the flops are counted at the area of the scan flops that
replace them after the floorplan. With 19,867 um2 of macros, 52% utilization asks for 53,856 um2 of L core.

Not checked
-----------

- The counts come from the RTL as it stood at each synthesis. The RTL is still changing. Three syntheses at 7
  banks gave 50,212, 50,361 and 50,361 logic cells.
- 9 banks was not synthesized. By the trend it would be about 57,000 logic cells.
- Timing of the netlist was not judged here; the placed timing is in the trial floorplan record.
