Tile run 02: outline too small for 20 states
============================================

The tile RTL moved to ``NSTATES`` of 20 while this run was set up, so it placed
the larger design on an outline sized for 16 states (98.928 x 61.830 um, core
5,774.1 um2). Synthesis gave 20,495 cells (3,345.8 um2) with 6,856 flip-flops
and 168 clock gates.

The placed design reached 68.4% utilization before the clock tree and hold
repair, against a final target of 58%. Setup was met (1.0 ps, TNS 0). The
outline was therefore grown from this run's areas, as the floorplan document
describes, and later runs resized it again as the tile RTL changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area
     - Utilization
   * - Synthesis
     - 3,345.8 um2
     - 57.9%
   * - Scan flip-flops and taps
     - 3,868.2 um2
     - 67.0%
   * - Placed
     - 3,950.7 um2
     - 68.4%
