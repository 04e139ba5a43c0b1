Tile run 04: power grid pitch
=============================

The kit's grid (M5 and M6 straps at 5.4 um) dropped 2.3% of the supply in the
tile, against its share of 0.8% at 1.25 times the load. The drop sits in the
M1 and M2 rails between straps, so a study rebuilt the grid on one placed
database (the 20-state tile on the 110.592 x 69.120 um outline) and solved
VDD_SW at its M8 pins for each variant.

Power is vectorless at the TT corner: 0.2 toggles a cycle on inputs and on
every net, every clock running. Without placement parasitics that gave
71.2 mW, with them 98.5 mW. Both are far above any workload, since most
storage flip-flops sit behind clock gates, so the study overstates the load.

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 pitch
     - M6 pitch
     - M7 pitch
     - Power
     - Drop
     - At 1.25 times the load
   * - Kit
     - 5.4 um
     - 5.4 um
     - 10.8 um
     - 71.2 mW
     - 2.29%
     - 2.86%
   * - B
     - 2.7 um
     - 5.4 um
     - 10.8 um
     - 71.2 mW
     - 1.10%
     - 1.38%
   * - D
     - 1.8 um
     - 2.7 um
     - 10.8 um
     - 98.5 mW
     - 0.82%
     - 1.03%
   * - F
     - 1.35 um
     - 2.7 um
     - 10.8 um
     - 98.5 mW
     - 0.72%
     - 0.90%
   * - E
     - 1.08 um
     - 2.7 um
     - 10.8 um
     - 98.5 mW
     - 0.67%
     - 0.84%
   * - K (chosen)
     - 1.08 um
     - 2.7 um
     - 5.4 um
     - 98.5 mW
     - 0.40%
     - 0.50%
   * - I
     - 1.08 um
     - 1.35 um
     - 5.4 um
     - 98.5 mW
     - 0.36%
     - 0.45%

M8 stayed at 1.6 um straps on a 10.8 um pitch. Grid K was chosen because the
M7 pitch gave most of the last step and M7 carries no tile signal. Signals
leave M5 and M6 nearly free: global routing of the placed tile on grid K
used 5.95% of M5 and 3.08% of M6, with no overflow.

Two variants that moved the M8 straps (1.0 um apart, 8.64 um pitch) reported
only 26.8 mW of total power for the same database, so part of the tile was
probably not fed in them. They were not used, and why the power fell was not
found.

The V6 and V7 cuts are spaced to 78 nm. Whether the DRC deck accepts the new
pitches was not checked; it runs only on a GDS.
