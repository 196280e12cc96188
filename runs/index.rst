Kalij-DIR runs
==============

One row a run that decided something. Slack is at the slow corner in ps, hold at the fast corner. Area is the standard-cell
area without fill, taps or macros. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis (7 banks chosen)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,444
   * - trial_floorplan
     - global placement, trial global route
     - -36.3
     - -515.0
     - -
     - 0
     - -
     - 8,785
   * - power_grid (denser mesh over the SRAM rows, drop estimate)
     - global placement
     - -36.3
     - -515.0
     - -
     - -
     - -
     - -
   * - scan_and_clock_tree
     - clock tree, post-tree repair (hold repair stopped by its buffer cap)
     - +0.2
     - -
     - -49.9
     - -
     - -
     - -
