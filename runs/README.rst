Runs
====

Each run below decided something about the flow or the floorplan, and has its
own record beside this file. Timing is at the SS corner with ideal clocks, 5%
derates and 27 ps of setup uncertainty; hold is before the clock tree, so it
only shows that nothing is broken. Overflow is from a global route of the
placed database, which is not kept. No run went past placement, so none has a
DRC result.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - tile-01-reset-tree
     - Placement
     - 3.8 ps (-62.0 before the fix)
     - 0
     - 21.7 ps
     - not run
     - not run
     - 3,129.8 um2, 51.8%
   * - tile-02-outline
     - Placement
     - 1.0 ps
     - 0
     - 22.0 ps
     - not run
     - not run
     - 3,950.7 um2, 68.4%
   * - tile-03-early-sdc
     - Placement, early sign-off
     - 8.5 ps
     - 0
     - 23.9 ps
     - not run
     - not run
     - 3,957.6 um2, 54.5%
   * - tile-04-grid
     - Placement, drop study
     - 8.7 ps
     - 0
     - 23.9 ps
     - 0
     - not run
     - 4,003.6 um2, 55.1%
   * - tile-05-outline
     - Placement, early sign-off
     - -2.9 ps
     - -8.4 ps
     - 24.8 ps
     - 0
     - not run
     - 5,032.9 um2, 54.8%
   * - kuching_dre_placement
     - Placement, early sign-off
     - +8.5 ps (func)
     - 0
     - +12.4 ps
     - not run
     - not run
     - 6,150 um2 of top cells and taps, 21.8%
   * - landing-placement (tile)
     - Placement
     - -2.8 ps
     - -33.7 ps
     - +22.4 ps
     - not run
     - not run
     - 5,018.6 um2, 54.7%
   * - landing-placement (top)
     - Placement
     - +5.5 ps (func)
     - 0
     - +12.6 ps
     - not run
     - not run
     - 41,106 cells, 29.0%
