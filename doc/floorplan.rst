Kuching-DRE floorplan
=====================

Kuching-DRE is laid out as eight copies of the hardened tile ``dre_tile`` on
the switched supply VDD_SW, placed along a spine in the always-on top
``kuching_dre``. This document gives the outline, pins, power grid and scan
layout of each level, and derives their sizes. The flow that builds them is
run with ``make``, one target per stage (``make tile-place`` for the tile up
to legal placement).

Tile
----

The tile is a wide rectangle whose long top edge faces the spine. Every signal
pin is on that edge, so the spine's wiring reaches the tile from one side and
the tile is never rotated.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 123.984 x 77.490 um (aspect 1.600)
   * - Core
     - 121.824 x 75.330 um, 9,177.0 um2
   * - Core inset
     - 1.08 um on every side
   * - Rows
     - 279 rows of 0.27 um, 2,256 sites of 0.054 um
   * - Signal layers
     - M1 to M6 (the flow routes on M2 to M6)

You set the outline by its height in the floorplan script; the width is 1.6
times the height. The height is chosen so that the core holds whole rows and
sites.

Utilization
~~~~~~~~~~~

The final utilization target is 58% of the core, counted after the clock tree,
hold repair and the repairs after routing, with taps included. The core area
comes from a trial run through placement. The tree, hold and routing margins
are estimates, because those stages follow placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area
     - Source
   * - Synthesized netlist, 28,404 cells
     - 4,343.6 um2
     - Trial run
   * - Scan flip-flops, 6,856 at 0.0729 um2 each
     - +499.8 um2
     - Trial run
   * - Taps and end caps
     - +32.7 um2
     - Trial run
   * - Port buffers, scan enable and fanout trees, setup repair, less the
       synthesis buffers that placement removed
     - +156.8 um2
     - Trial run, 5,032.9 um2 placed
   * - Clock tree, about 350 buffers for 6,872 sinks
     - +55 um2
     - Estimate
   * - Hold buffers, 0.28 a flip-flop
     - +138 um2
     - Estimate from an earlier ASAP7 block with scan
   * - Repair after the tree and routing, 2% of the placed area
     - +101 um2
     - Estimate
   * - Final
     - 5,327 um2
     -

At 58% the final area needs 9,184 um2 of core. With the 1.08 um inset and the
1.6 aspect, 279 rows give 9,177.0 um2, which is 58.0%. The placed tile reads
54.8% on this outline before the tree. If the synthesized area moves by more
than a few percent, repeat the trial and this derivation.

Pins
~~~~

All 251 signal pins are on M5 (vertical), 0.024 x 0.192 um, on M5 tracks at
the top edge of the die. They are spread evenly over the width of the core,
about ten tracks apart, and grouped by interface from left to right:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - Input beats
     - ``in_*``
   * - Window start
     - ``win_start``
   * - Tables
     - ``tbl_*``
   * - True start
     - ``ts_*``
   * - Clock and reset
     - ``clk``, ``rst_n``
   * - Mapping vector
     - ``map_*``
   * - Marked stream
     - ``out_*``
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Within a group, ports are ordered by name and then by bit. The flow finds the
ports in the netlist, so a new port must match one of the groups or the
floorplan stage stops.

Power grid
~~~~~~~~~~

The tile has two supply nets, VDD_SW and VSS, with pins of those names on M8.
The top joins them from M9. Tap cells (``TAPCELL_ASAP7_75t_L``) stand every
25 um in each row and at both row ends.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of a VDD_SW and VSS pair
   * - M1, M2
     - Rails on the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical straps, 0.072 um apart
     - 0.12 um
     - 1.08 um
   * - M6
     - Horizontal straps, 0.096 um apart
     - 0.288 um
     - 2.7 um
   * - M7
     - Vertical straps, 0.48 um apart
     - 0.544 um
     - 5.4 um
   * - M8
     - Horizontal straps and pins, 1.6 um apart
     - 1.6 um
     - 10.8 um

Vias from M6 to M7 and from M7 to M8 are placed at a cut pitch of 0.078 um,
because the DRC deck wants 45 nm between V6 and V7 cuts, where the LEF allows
34 nm for V6.

The static drop inside the tile must stay below 0.8% of 0.7 V at 1.25 times
the heaviest load. M5 and M7 are denser than the kit's grid because the drop
sits in the thin M1 and M2 rails: at the kit's 5.4 um strap pitch the tile
dropped 2.3%. On a vectorless load of 98.5 mW (every clock running) this grid
dropped 0.40%, which is 0.50% at 1.25 times the load. Signals use about 9% of
M5 and 5% of M6, so the straps cost little routing. Note that before the clock
tree each clock gate drives its whole gated net, which shows as a local drop
of about 2% at that gate; judge the drop after the tree.

Scan
~~~~

Every flip-flop is a scan flip-flop. Synthesis maps registers to
``DFFHQNx*`` cells, and the floorplan stage swaps each for the ``SDFHx*`` cell
of the same size and Vt, with ``SE`` on ``scan_en``. After global placement
the flip-flops are sorted from left to right and cut into
``TILE_SCAN_CHAINS`` (4) strips of equal count, so the chains differ by at
most one flip-flop. Within its strip a chain runs down and up in an even
number of columns about 4 um wide, so it starts and ends near the top edge
where ``scan_in`` and ``scan_out`` are. The RTL's tie on each ``scan_out`` is
removed when its chain is connected.

``SDFH`` has only the inverted output ``QN``, so each stage inverts the shifted
data. A bit from ``scan_in`` is held true in the first flip-flop of a chain,
inverted in the second, true in the third, and so on. It leaves ``scan_out``
inverted once for each flip-flop, so a chain of odd length inverts it and the
present chains of 1,714 do not.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
   * - 0 to 3
     - 1,714 each (6,856 in all)

The clock gates take their test enable from ``test_mode`` in the RTL.
