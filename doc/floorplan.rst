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
     - M1 to M5 (the flow routes on M2 to M5; M6 and M7 hold only the
       tile's straps, and the top routes over the tile on them)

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
``TILE_SCAN_CHAINS`` (5) strips of equal count, so the chains differ by at
most one flip-flop. Within its strip a chain takes the flip-flops of one clock
net after another, from the top of the tile down, and runs down and up in
columns about 4 um wide within each net. Neighbours on a chain then share a
branch of the clock tree, and their shift paths need few hold buffers (403 in
the tile, against 3,084 when chains followed location alone). The RTL's tie
on each ``scan_out`` is removed when its chain is connected.

``SDFH`` has only the inverted output ``QN``, so each stage inverts the shifted
data. A bit leaves ``scan_out`` inverted once for each flip-flop, so a chain
of odd length inverts it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
   * - 0 to 3
     - 1,371 each
   * - 4
     - 1,372 (6,856 in all)

The clock gates take their test enable from ``test_mode`` in the RTL.

Clock tree and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's clock enters on ``clk`` and passes 16 clock gates (``ICGx1``),
one for each table and buffer group. The tree builder uses ``BUFx4``,
``BUFx8`` and ``BUFx12`` of the first Vt, and clock wires are estimated on M5.
It balances the gated branches against the free ones with delay buffers, so a
gate's clock pin stands about 190 ps ahead of the registers that it feeds. The
registers' mean clock arrival from the ``clk`` pin is the tile's insertion
delay, which the top must lead by (see Top, Clock tree).

Every port budget counts from that mean arrival. Data inputs and outputs
leave half of the period to the top. The tile reset keeps three quarters,
because it fans out to every flip-flop and to the table clock gates through a
tree of its own, while the top drives it from one spine register per arm.
After the tree the constraints are read again, and setup and hold are
repaired at SS and FF together, with ``scan_en`` free so that the shift paths
get hold buffers too. The hold repair keeps 6 ps beyond the 8 ps uncertainty,
because hold inside a block reads a few ps worse in a flat analysis of the
chip than in the block alone.

Top
---

The top level ``kuching_dre`` is an L-shaped block that wraps the chip's DRAM
controller. The die is drawn as the bounding box of the L, and the notch at its
upper right belongs to the controller: it is a hard placement blockage and an
obstruction on every routing and cut layer, so no cell, wire or via of the top
enters it. The lower-left square of the L, the elbow, holds the top's logic
(dispatch, compose, carry, stitch, splice, register port, BIST and power
sequencer) and both staging SRAMs. The horizontal arm runs right from the elbow
along the die's bottom edge and holds ``u_tile_0`` to ``u_tile_3`` in a row. The
vertical arm runs up from the elbow along the left edge and holds ``u_tile_4``
to ``u_tile_7`` in a column, ``u_tile_4`` lowest.

Every tile is placed upright (``R0``), with its pins on its top edge. Tiles are
never rotated, because that would turn their fins. The arm logic of each arm
(``u_spine_h`` and ``u_spine_v``: the arm registers and the clamps) is placed in
the channels in front of the tile pins:

* the spine, a channel along the top edges of tiles 0 to 3;
* one branch above each of tiles 4 to 7;
* the trunk, a channel along the inner edge of the vertical arm that joins the
  branches to the elbow.

Synthesis keeps each copy of ``dre_spine`` whole until the logic is mapped, and
flattens the netlist after that. Flat synthesis had merged the two arms'
register stages, which are fed from the same buses, into one set that drove
all eight tiles from one place; each arm now has its own.

Each tile's arm registers (its ``map_vector``, ``map_valid`` and slot
registers, 112 to 114 flops) are fixed in a block halfway along the path from
the tile's pins to the elbow before global placement, and freed for the
legalizer after it: in the spine for tiles 0 to 3, in the trunk for tiles 4 to
7. Left to the timing-driven placer, they gathered at the elbow's corner, and
a far tile's bus then crossed the arm in the cycle before them. Each tile's
reset register (``dre_tile_reset``) starts beside the tile's ``rst_n`` pin,
since the tile gives its reset a quarter of the period.

Each tile output passes a clamp (``dre_clamp``, an AND2 on VDD) before it
reaches the top's logic. The placement stage fixes the 938 clamps in the first
row above their tile pins before global placement, on the free sites nearest
each pin, and frees them again for the legalizer once the rest is placed.
After each repair the flow takes out any buffer that repair put between a
tile pin and its clamp, since such a buffer would be a VDD cell driven from a
powered down tile.

Routing over the tiles
~~~~~~~~~~~~~~~~~~~~~~

The tile's LEF view is one obstruction over the whole tile on M1 to M5 and
M8, and has no obstruction on M6 and M7. The global router merges all of a
block's obstructions on a layer into one box, so the tile's own shapes on
those layers (its straps; the tile routes its signals on M2 to M5) would read as
a cover; ``make tile-views`` therefore writes them, in the tile's coordinates,
to ``dre_tile_open_shapes.csv`` beside the LEF, and the top's placement stage
makes each of them an obstruction of the top at every tile, on V6 and V7
under them as well (39,888 in all). The top
routes signals on M2 to M7, so it can cross a tile on M6 (horizontal) and M7
(upright) between the tile's straps, above every tile signal wire. With M7
alone open, the top's global route overflowed over tiles 4 to 7 (10,149
congested gcells, run top-12-m7-trial). A tool that reads the LEF alone must also read that file. The gaps
between tiles 0 to 3 are blocked below M9 while the grid is built, and opened
on M6, V6 and M7 before placement.

With every tile layer blocked, the first global route of the top overflowed
on 34,422 edges (run top-02-route), mostly nets that crossed tiles 4 to 7
upright; with the tile's shapes as the top's obstructions and M4 and M6
derated 0.15 and 0.10, it leaves 72 congested gcells (run top-03-route). The
layers to open are ``TILE_OPEN_LAYERS`` in ``flow/kuching_dre.mk``.

The floorplan follows the tile's outline, which the flow reads from the tile's
LEF view. You only need to rebuild the views (``make tile-views``) and run the
top's stages again when the tile changes size.

Die size
~~~~~~~~

The sizes below are those of the current tile view (123.984 x 77.490 um). An
x coordinate of a tile is a multiple of 0.432 um, which is both a placement
site (0.054 um) and an M5 track of the tile's pins (0.048 um). A y coordinate
is a whole number of rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Size (um)
   * - Edge margin
     - 1.08 in y, 1.296 in x, because the tile's rails reach 9 nm past its
       outline
     - 1.08, 1.296
   * - Trunk
     - Wider than a bump, so that VDD and VSS bumps can stand over it, with
       the tracks of the vertical arm's bus and room for its arm registers
     - 30.24
   * - Spine
     - Wider than a bump, with the tracks of the horizontal arm's bus and room
       for the arm registers of four tiles
     - 32.4
   * - Branch
     - Within the 12 um channel limit
     - 10.8
   * - Gap between tiles 0 to 3
     - Two placement halos, no rows and no grid below M9
     - 2.16
   * - Elbow width
     - Margin + tile width + trunk, rounded up to 0.432
     - 155.520
   * - Elbow height
     - The larger of margin + tile height + spine and margin + two SRAMs +
       three 1.08 um gaps, in rows
     - 110.97
   * - Die width
     - Elbow + three tile steps of 126.144 + one tile + margin
     - 659.232
   * - Die height
     - Elbow + four times (tile + branch) + margin
     - 465.21

The spine and the trunk were 21.6 and 17.28 um until run top-05-trial. With
them the elbow was about half full of the top's logic, and the detailed router
left 84% of its violations where the spine meets the elbow (run
top-04-route). Their widths set the elbow's, which is now a fifth larger.
The die's bounding box is 306,681 um2, of which the notch takes 178,435 um2
and the L 128,246 um2.

Macros and pins
~~~~~~~~~~~~~~~

The two ``fakeram_256x64`` SRAMs stand one above the other at the elbow's left
edge, mirrored (``MY``) so that their M4 pins face right, towards the splice
logic in the middle of the elbow.

All ports lie on the two inner edges of the L, next to its inner corner, and
start 1 um from it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from the corner outwards
   * - Top of the horizontal arm
     - M5
     - ``clk``, ``s_axis_*``, ``m_axis_*``
   * - Right of the vertical arm
     - M4
     - ``reg_clk``, ``rst_n``, register port, power handshake, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

The pins are 0.192 um apart, so the streams take 29 um of the horizontal arm
and the rest 32 um of the vertical arm.

Power grid
~~~~~~~~~~

The top has two supplies. VDD feeds the top's cells and the SRAMs, VDD_SW feeds
the tiles, and the two share VSS, which is joined in metal. The tiles bring
their own grid up to M8, with VDD_SW and VSS pins on M8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Width, pitch (um)
     - Where
   * - M1, M2
     - VDD, VSS
     - 0.018, 0.54 (rails)
     - Rows of the top
   * - M5
     - VDD, VSS
     - 0.12, 2.7
     - Elbow left of the trunk (x below 125.28 um), and the branches above
       it; joins the SRAMs' M4 pins
   * - M5
     - VDD, VSS
     - 0.12, 5.4
     - Rest of the top's area
   * - M6
     - VDD, VSS
     - 0.288, 2.7
     - Elbow below the spine (y below 78.57 um)
   * - M6
     - VDD, VSS
     - 0.288, 5.4
     - Rest of the top's area
   * - M7
     - VDD, VSS
     - 0.544, 5.4
     - Elbow left of the trunk
   * - M7
     - VDD, VSS
     - 0.544, 10.8
     - Rest of the top's area
   * - M8
     - VDD, VSS
     - 1.8, 6.0
     - Elbow below the spine, and beside the spine left of the trunk (x below
       124.396 um)
   * - M8
     - VDD, VSS, VDD_SW
     - 1.0, 6.0
     - Spine right of that, trunk and branches
   * - M9
     - VDD, VSS, VDD_SW
     - 1.2, 6.6
     - Spine, trunk, branches, tiles 4 to 7, and the corner where the spine
       meets the trunk; joins the tiles' M8 pins
   * - M9
     - VSS, VDD_SW
     - 1.2 and 2.2, 6.6 per net pair
     - Tiles 0 to 3
   * - M9
     - VDD, VSS
     - 1.2 and 2.2, 6.6 per net pair
     - Elbow below the spine, and beside the spine left of the trunk

VDD_SW runs on M8 through the spine and the trunk as well as on M9, because
the M9 straps of the two arms would otherwise form two separate pieces of the
net. The M8 pitch of 6 um puts every net at least once in each branch. The
elbow has no use for VDD_SW. Below the spine, M8 carries only VDD and VSS, in
straps 1.8 um wide and 1.2 um apart (see Static drop). Beside the spine, left
of the trunk, the grid step cuts the five VDD_SW straps back to
x = 125.396 um, and the VSS strap below each and the VDD strap above it grow
0.8 um into its track, to 1.8 um. Within a 6 um set the two keep the 1.0 um
of the narrow pattern, the deck's spacing for long M8 edges, and across the
old track they are 1.4 um apart. A VDD strap without a VDD_SW track below it
keeps its 1 um width. The wide pieces end at x = 124.396 um, in a gap between
the M7 and M9 straps, so that no via array straddles the step, and continue
to the right as the spine's 1 um straps. Every M8 strap stays under 1.805 um,
above which the technology LEF asks for two cuts in every via to M8.

M9 is drawn on 2.2 um tracks (1.2 um straps, 1 um apart) as VDD, VSS and
VDD_SW in
turn, and the grid step then hands the tracks that carry nothing to the nets
that draw there. Over tiles 0 to 3 nothing draws on VDD, so the VDD track of
each 6.6 um set goes to VSS and VDD_SW in turn. In the elbow outside the corner
where the spine meets the trunk nothing draws on VDD_SW, so its track goes to
VDD and VSS in turn. Each such piece is widened across the 1 um space to its
neighbour of the new net, to 2.2 um, while its V8 arrays stay under its own
track. The pieces left on the old net stop 1 um short of the region. The VDD
straps over tiles 4 to 7 are kept, because they carry the branches' current
between the elbow and the trunk. The trunk and the corner keep VDD_SW on M9,
which joins the spine's M8 VDD_SW to the vertical arm. The V6,
V7 and V8 cuts are spaced out with ``-cut_pitch`` to meet the DRC deck, at
0.078 um on V6 and V7 and 0.114 um on V8. The grid step checks that no grid
shape enters the notch, that each of the three nets is connected, and that
VDD_SW joins all eight tiles through M8 and M9 alone. The last check is needed
because ``check_power_grid`` counts every M9 strap as part of the net's pin,
so it would pass with the two arms apart. It fails when the trunk's VDD_SW
straps on M9 are removed.

The static drop of the top must stay below 1.6% of 0.7 V at the workload's
power (see Static drop). The elbow's grid is derived from its load at the workload. Of
the 23.8 mW that the sign-off power run gives the top's cells and SRAMs, the
elbow draws 12.8 mW (6.4 mW of logic and 3.2 mW in each SRAM) on 17,258 um2,
which is 0.74 W/mm2 and 18.3 mA. The channels draw the other 11.0 mW. The
split is by each instance's location in the routed database. Three VDD bumps
stand over the elbow, at (90.4, 44.77), (40.4, 94.77) and (140.4, 94.77) um,
so ``u_sram_0`` in the lower left corner lies 50 to 90 um from the nearest one.

Unlike the tile's, the drop here is not in the rails. With M1 and M2 in
parallel a rail has 28 ohm/um, and at 0.74 W/mm2 a rail carries 0.57 uA/um,
so 5.4 um between straps costs 0.06 mV. The current must instead spread from
three bumps to the SRAMs through the mesh. The lower straps are made denser,
and M8 below the spine is made wider, since VDD_SW has no use for it there. Per net, the sheet resistance of a layer's straps is the
layer's resistance per square times the pitch over the width:

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal (ohm/sq)
     - Kit grid (ohm/sq)
     - Elbow grid (ohm/sq)
   * - M5
     - 0.463
     - 20.8
     - 10.4
   * - M6
     - 0.380
     - 7.1
     - 3.6
   * - M7
     - 0.401
     - 8.0
     - 4.0
   * - M8, M9
     - 0.401
     - 2.4, 2.2
     - 1.3, 1.15

Halving the M5, M6 and M7 pitch in the elbow lowers the horizontal and
vertical sheets under M8 and M9 by about a fifth, and doubles the M5 straps
that join each SRAM's M4 pins (7 VDD and 6 VSS straps, against 4 and 3). The
second set of straps lies midway between the first, and its count stops it
short of the trunk (M5, M7) and of the spine (M6), so the channels' buses
keep their tracks. Over the vertical arm the extra M5 straps cross only the
branches, because the keep-outs below stop M6 and M7 at the tiles.

Signals route on M2 to M7. In the elbow of the routed top (the database of
sign-off run signoff-top-03), signal wires fill 2.7% of the M5 tracks, 3.6% of M6 and 0.7%
of M7. A strap blocks 4 M5 tracks, 6 M6 tracks or 10 M7 tracks, so the grid
takes these shares of the tracks:

.. list-table::
   :header-rows: 1

   * - Layer
     - Region
     - Kit grid
     - Elbow grid
   * - M5
     - Elbow left of the trunk
     - 7%
     - 14%
   * - M5
     - Whole elbow
     - 7%
     - 13%
   * - M6
     - Elbow below the spine
     - 14%
     - 28%
   * - M6
     - Whole elbow
     - 14%
     - 24%
   * - M7
     - Elbow left of the trunk
     - 12%
     - 24%

The halo of the tiles' grid is 1.08 um on three sides and 0.54 um above the
tile. The first row of a channel starts 1.08 um above the tile, so with a
1.08 um halo the grid was cut exactly on that row's lower rail. ``pdngen``
then dropped the via stacks on that rail and trimmed the M5 straps back to
the next row, and the first row above every tile was fed along its rails from
the trunk. In sign-off run signoff-top-03 this gave 136.6% drop on VDD at
(2.862, 277.83) um and 93.5% on VSS at (3.537, 189.54) um. For the same
reason ``pdngen`` drops the VSS via stacks on the rail at y = 110.70 um under
the M5 ports on the spine's top edge. The grid step cuts that row from
0.54 um left of the first port to 0.54 um right of the last (155.952 to
185.922 um) and removes its taps there, so that the straps on either side feed
both parts. The row below keeps its taps.

``scripts/check_grid_rows.tcl`` checks that every rail of every row with
cells lies within 6 um of an M5 strap of its net that feeds it through a via
stack. Run it on a database with a grid:

.. code-block:: text

   CHECK_DB=build/kuching_dre/3_pdn.odb openroad -no_init -exit scripts/check_grid_rows.tcl

On the grid of sign-off run signoff-top-03 it lists six rows: the first row
above each of the eight tiles (one long row above tiles 0 to 3, one above
each of tiles 4 to 7) and the spine's top row under the ports.

The tile's LEF leaves M6 and M7 open (see Routing over the tiles), and the
tile's own shapes become obstructions only at placement. While ``pdngen``
draws, the grid step therefore puts keep-outs on V5, M6, V6, M7 and V7 over
each tile and removes them afterwards, so that the top's M6 and M7 straps
stop at the tiles. Up to run top-06-route the grid was drawn without them:
the top's straps crossed every tile over the tile's VDD_SW and VSS straps, a
short from VDD to the tile's nets and the cause of the M6, V6 and M7 errors
of sign-off run signoff-top-02. A database routed before that change goes
through the grid ECO stage (``flow/top/grid_eco.tcl``, ``make top-grid``,
``6_grid.odb``), which cuts the straps back at the tile outlines and removes
their vias there; on run top-06-route it cut 349 straps into 355 pieces and
removed 2,733 via arrays, and ``check_power_grid`` still found every shape of
VDD, VDD_SW and VSS connected. On a grid drawn with the keep-outs it finds
nothing to cut (a grid drawn from run top-06-route's floorplan database).

The same stage widens M8 below the spine on a database drawn before the grid
step did so. It replaces the 1 um straps of all three nets there, with their
V7 and V8 arrays, by the 1.8 um VDD and VSS straps, and draws their arrays to
the M7 and M9 straps of the same net at the grid step's cut pitches. On a copy
of the current build's placed database it replaced 39 straps and 1,564 arrays
by 26 straps and 1,248 arrays (the grid step draws 1,263, the difference
being partial arrays at strap ends), and ``check_power_grid`` found all three
nets connected. On a grid drawn by the grid step with the wide straps it finds
nothing to change.

It then applies the grid step's later changes in the same way. Beside the
spine it cuts the VDD_SW straps back and widens their VDD and VSS neighbours,
and it hands M9's idle tracks to the nets that draw there. On a copy of the
current build's clock-tree database (``5_cts.odb``) it cut 5 VDD_SW straps,
widened 10 VDD and VSS pieces, removed 515 V7 and V8 arrays and drew 420, and
moved 98 M9 pieces. The checks of the grid step then passed: every tile's
VSS and VDD_SW pins joined from M9, VDD_SW joining all eight tiles, and all
three nets connected. Run a second time on its own output, the stage changed
nothing and wrote a database of the same size.

Static drop
^^^^^^^^^^^

``scripts/top_ir.tcl`` measures the static drop of every supply net with
OpenROAD's ``analyze_power_grid`` on a copy of a placed or routed database of
the top. It is not a sign-off result, but it loads and feeds the grid the way
the sign-off ``ir`` check does:

* every cell at its power in the sign-off power run (``instances.tsv``), with
  the cells that the database shares with that run scaled up to the run's cell
  total, because the clock tree and repair buffers of the final database do
  not exist yet;
* every SRAM at its power in that run plus the 0.75 mW that the sign-off
  configuration adds to each instance, 4 mW per SRAM in all (``IR_SRAM_MW``);
* every tile at 10.189 mW, the power of tile sign-off run 09 on the full-rate
  workload, on VDD_SW and on VSS (``IR_TILE_MW``);
* the kit's resistance per square on every layer (0.401 ohm on M8 and M9) and
  per cut;
* each net fed only at the bump points that ``flow/top/bumps.tcl`` writes;
* the deepest instance node of each net judged against the limit.

Load no Liberty in such a run, because the analysis then takes setRC's layer
values in place of the kit's and reads about 20 times too deep. Note that the
analysis joins all of a macro's current at one node, tied to the middle of
each pin shape, so a tile's whole current enters at the middle of each of its
M8 straps, and a bump near that middle feeds it best. Sign-off sees the same.

Sign-off judges the drop at the workload's power against 1.6%, the top's
share of 2.4% of 0.7 V (the requirement of 3% at 1.25 times the heaviest load,
scaled to the workload). The tile has the other 0.8%. The script therefore runs
at the workload by default and fails above 1.6%, which is 11.2 mV. A drop is
linear in the load, so a run at 1.25 times reads 1.25 times as deep, against
2.0%. Run it as follows:

.. code-block:: text

   IR_DB=copy_of_4_place.odb IR_POWER=build/signoff/kuching_dre/power/instances.tsv \
   IR_SOURCES=build/kuching_dre/sources.csv IR_OUT=ir IR_MAP=ir/map.png \
   openroad -no_init -exit -threads 4 scripts/top_ir.tcl

``IR_LOAD`` and ``IR_LIMIT_PCT`` change the factor and the limit, and
``IR_NETS`` the nets.

The table was measured with the script's earlier counts, 8.722 mW per tile
and 4.0 mW added to each SRAM (7.25 mW for ``u_sram_0``). It compares two
grids, both on a copy of the clock-tree database of
the current build (``5_cts.odb``) after the grid ECO stage
(``make top-grid``), and both fed at the same 339 bump points:

* M9 by region, with M8 beside the spine still carrying all three nets in
  1 um straps;
* M8 beside the spine, left of the trunk, on VDD and VSS only, as in the grid
  step now.

.. list-table::
   :header-rows: 1

   * - Drop (mV)
     - Three nets on M8, workload
     - VDD and VSS on M8, workload
     - VDD and VSS on M8, 1.25 times
   * - VDD, ``u_sram_0``
     - 11.01 (1.57%)
     - 10.20 (1.46%)
     - 12.76 (1.82%)
   * - VDD, ``u_sram_1``
     - 9.99
     - 8.19
     - 10.24
   * - VSS, ``u_sram_0``
     - 8.70
     - 8.47
     - 10.58
   * - VSS, ``u_sram_1``
     - 11.31 (1.62%)
     - 10.35 (1.48%)
     - 12.94 (1.85%)
   * - VSS, tiles 0 to 3
     - 8.44, 7.87, 7.24, 7.13
     - 8.44, 7.87, 7.24, 7.13
     - 10.54 (``u_tile_0``)
   * - VSS, tiles 4 to 7
     - 8.14, 7.08, 6.83, 7.08
     - 7.77, 7.04, 6.82, 7.08
     - 9.71 (``u_tile_4``)
   * - VDD_SW, worst
     - 8.40 (1.20%), ``u_tile_0``
     - 8.40 (1.20%), ``u_tile_0``
     - 10.50 (1.50%) (``u_tile_0``)

In every run the deepest node of each net is the macro named in the table.
The SRAMs' drop lies above M7. Fed directly on the M7 straps over the SRAMs,
they read only 1.7 to 2.3 mV at 1.25 times the load. No bump column lies over
the SRAMs, so their current spreads along M8 and M9 from bumps 25 to 90 um
away. In the elbow, M9 per net went from one 1.2 um strap in 6.6 um
(2.2 ohm/sq) to 4.6 um in 13.2 um (1.15 ohm/sq), and the SRAMs' VDD drop fell
by a fifth. Over tiles 0 to 3 the same change lowered the tiles' VSS and
VDD_SW drop by a fifth. Handing the VDD tracks over tiles 4 to 7 to VSS and
VDD_SW as well cut the branches' VDD off from the elbow, and a cell in the
branch above tile 4 read 14.60 mV. On the placed database, the M9 change took
VDD at ``u_sram_0`` from 14.07 to 10.93 mV and VSS at ``u_sram_1`` from 12.71
to 11.26 mV.

``u_sram_1`` stands beside the spine (y from 67.92 to 109.92 um). There M8
carried all three nets in 1 um straps (2.4 ohm/sq per net), while the shared
VSS also returns the current of tiles 0 and 4, and VSS at ``u_sram_1`` read
11.31 mV, 0.11 mV over the limit. Left of the trunk nothing draws on VDD_SW,
so its M8 tracks went to VDD and VSS (1.3 ohm/sq per net, as below the
spine). VSS at ``u_sram_1`` fell by 0.96 mV. VDD at ``u_sram_0`` fell by
0.81 mV as well, since it draws part of its current from the VDD bump at
(40.4, 94.77) beside the spine. VDD_SW is unchanged, since the trunk's M9 joins
the spine's M8 VDD_SW to the vertical arm. At the workload every net now
passes with at least 0.85 mV to spare. The next limit is VSS at ``u_sram_1``
(10.35 mV), followed by VDD at ``u_sram_0`` (10.20 mV).

Moving the VSS bump at (40.4, 44.77) to VDD and the VDD bump at (40.4, 94.77)
to VSS gave ``u_sram_0`` 9.56 mV on VDD but 16.04 mV on VSS, so the bumps of
the elbow stay as they are.

.. figure:: images/kuching_dre_ir.png

   Drop of VDD, VSS and VDD_SW (left to right) on the current grid, at the
   workload. Each 2 um square is coloured by its deepest instance node
   from 0 (blue) to 1.6% of 0.7 V (red), and each tile and SRAM is filled with
   the colour of its own node. Areas without a node are dark grey, and a macro
   without a node of that net is light grey.

Bumps
~~~~~

The bumps are 15 um squares on a 50 um array on M9. The array is aligned so
that one row runs along the middle of the spine and one column along the
middle of the trunk. A bump is assigned by what lies under it:

* wholly over the top's own area, the channels included, it is VDD or VSS in
  a checkerboard;
* over both a tile and the top's area, it is VSS;
* wholly over a tile that has two such VSS bumps on its edge (tiles 4 to 6),
  it is VDD_SW;
* wholly over any other tile, it is VDD_SW or VSS in the same checkerboard,
  with VDD_SW on the tile's bump nearest its middle;
* reaching into the notch or off the die, it is left out.

A tile draws as much on VSS as on VDD_SW. With VDD_SW on every bump over a
tile, the VSS current of tiles 0 to 2 and 7 had to reach bumps in the spine or
the trunk, up to 100 um away, and tile 7 read 24.0 mV on VSS (see Static
drop).

.. list-table::
   :header-rows: 1

   * - Tile
     - VDD_SW bumps (x, y in um)
     - VSS bumps over or on the edge of the tile
   * - 0
     - (240.4, 44.77)
     - (190.4, 44.77)
   * - 1
     - (340.4, 44.77)
     - (290.4, 44.77), (390.4, 44.77)
   * - 2
     - (490.4, 44.77)
     - (440.4, 44.77)
   * - 3
     - (590.4, 44.77)
     - (540.4, 44.77), (640.4, 44.77)
   * - 4
     - (40.4, 144.77), (90.4, 144.77)
     - (40.4, 194.77), (90.4, 194.77)
   * - 5
     - (40.4, 244.77), (90.4, 244.77)
     - (40.4, 194.77), (90.4, 194.77)
   * - 6
     - (40.4, 344.77), (90.4, 344.77)
     - (40.4, 294.77), (90.4, 294.77)
   * - 7
     - (40.4, 394.77), (90.4, 444.77)
     - (90.4, 394.77), (40.4, 444.77)

With the current tile this gives 12 VDD_SW bumps, 11 VDD bumps and 24 VSS
bumps. Every bump stands over at least two whole M9 straps of its own net, in
each region of M9. Sign-off feeds the drop analysis at points on each bump's
own M9 straps under it, three points a strap (72 on VDD, 84 on VDD_SW and 183
on VSS). The grid below M9 does not move these points.
``make top-pdn`` writes these points and fails if they differ from the
``[power.sources]`` of the sign-off configuration. After a change, print the
new block with
``python3 flow/top/bumps.py toml build/kuching_dre/sources.csv`` and replace
the old one.

Scan
~~~~

The top's flip-flops are swapped for scan flip-flops after the floorplan and
stitched after global placement into ``TOP_SCAN_CHAINS`` (7) chains that
differ by at most one flip-flop. Every ``scan_in`` and ``scan_out`` port sits
on the right edge of the vertical arm just above the inner corner, so every
chain must start and end there. A chain that ends at the far end of an arm
drives its ``scan_out`` over several hundred microns, and that output path is
timed at the functional clock as well as in shift.

The stitch therefore works around the ports. The ``clk`` flip-flops are
sorted by their angle about the centre of the scan ports, starting after the
notch (the widest empty angle), and cut into one sector for each chain. A
chain runs outwards through the lower half of its sector by angle and back
through the upper half, crossing rings 4 um deep about the ports in
alternate directions, and the run is turned round if that brings its ends
nearer to its own ports. Sector 0 covers the vertical arm and sector 6 the
far part of the horizontal arm. The ``reg_clk`` flip-flops form one run at
the end of the chain whose sector holds their mean angle, behind a ``DLLx1``
lockup latch clocked by ``clk``, and that run also goes out and back. No
chain ends on the first stage of a synchronizer.

After stitching, the placement stage traces every chain from ``scan_in`` to
``scan_out`` and stops if any of these rules is broken:

* every scan flip-flop is on exactly one chain, and the chains differ by at
  most one flip-flop;
* no chain ends on a synchronizer's first stage;
* the first flip-flop of a chain is within 75 um of its ``scan_in``, and the
  last within 75 um of its ``scan_out`` (Manhattan distance between centres).

The limit leaves room for the chain of the horizontal arm. The notch keeps
that arm's flip-flops more than 18 um below the ports, and its chain ends
about 60 um from them.

The table gives the distances of a placement run of the top (not a sign-off
run), at the stitch, for the previous rule (strips from left to right) and
the current one on the same global placement. The wire is the sum of the
Manhattan distances between neighbours on the chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` to first (um), strips / current
     - Last to ``scan_out`` (um), strips / current
     - Wire (um), strips / current
   * - 0
     - 160.3 / 9.7
     - 393.5 / 9.6
     - 3,221 / 4,183
   * - 1
     - 401.6 / 17.7
     - 107.7 / 14.4
     - 2,082 / 2,584
   * - 2
     - 112.3 / 20.0
     - 69.5 / 22.4
     - 2,604 / 2,405
   * - 3
     - 57.5 / 16.9
     - 250.5 / 14.2
     - 2,640 / 2,406
   * - 4 (with the ``reg_clk`` run)
     - 253.1 / 15.4
     - 235.1 / 17.3
     - 2,690 / 2,233
   * - 5
     - 241.0 / 12.4
     - 17.5 / 20.9
     - 3,467 / 2,391
   * - 6
     - 41.4 / 40.2
     - 274.3 / 62.1
     - 4,209 / 3,654
   * - All
     -
     -
     - 20,913 / 19,854

Chains 0 to 5 hold 1,389 flip-flops and chain 6 holds 1,390 (9,724 in all).
With the strips, the ``reg_clk`` run was on chain 5. After repair and
legalization, the ends of the same run moved by less than 0.5 um, and the
chain wire came to 20,944 um, against 22,406 um on the placement database of
the previous rule. The chain through the vertical arm is the longest, because
its sector is sparse and the chain must come back out of it.

Clock tree
~~~~~~~~~~

The top's clock is distributed along the L, not over its bounding box. The
clock enters on ``clk`` at the inner corner, where a ``BUFx16f`` root stands.
Two trunks leave the root: one along the middle of the spine and one up the
middle of the trunk channel, each a chain of ``BUFx16f`` buffers with one
buffer level with each tile's ``clk`` pin. That buffer is the tile's tap. It
feeds the tile's clock gate, which stands beside the tile's pin, and the
local trees of the tile's bay, the stretch of spine or trunk beside the tile.
The elbow has its own local trees, fed from the root. No clock buffer is
placed in the notch, because no trunk or bay reaches it.

Each bay, and the elbow, has two local roots at the middle of their sinks: one
for the registers clocked straight from ``clk``, and one for the clock gates.
The tree builder (``clock_tree_synthesis -clk_nets``) builds a tree below each
local root and below each clock gate, and none above them. A clock gate whose
registers lie in more than one bay gets a copy in each other bay, with the
same enable and test enable, so that no gated tree spans two bays. Each SRAM
clock pin then gets a buffer of its own, a copy of the nearest leaf buffer
below the elbow's ungated local root, fed from that buffer's input, so that
the SRAM is clocked with the registers around it and never from a gated leaf.

A bay of the vertical arm runs from the lower edge of its tile to the lower
edge of the next, so it holds the branch above its tile and the stretch of
trunk beside it.

Budget
^^^^^^

A tile's registers see the clock 202.9 ps after the tile's ``clk`` pin at SS
(the mean register arrival of the routed tile, ``dre_tile_latency_ss.txt``).

.. note::

   The 202.9 ps was measured in the view session on an extraction made there,
   which left the tile's wires out of its timing. On the tile's final SPEF,
   with the 115.9 ps edge that the top's clock gate gives the pin at SS, the
   figure is 288.0 ps (211.6 ps at TT, 166.6 ps at FF; run top-10-eco2). The
   tree of run top-09-build was aligned on 202.9 ps, so its tiles' registers
   are clocked about 85 ps after the top's at SS; timing on the corrected
   views and flat timing show what that costs. The tree stage reads the file,
   so a rebuild aligns on the new figure; run top-09-build's tree was not
   rebuilt.
Each tile pin must therefore lead the top's registers by that much, and the
top's insertion delay L, the mean arrival of its registers at SS, is set by
the later of two things:

* the farthest tile pin plus 202.9 ps, and
* the deepest local tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at SS
     - Source
   * - Port to root output
     - about 50 ps
     - Tree stage, estimated parasitics
   * - Trunk step between tiles (126.1 um along the spine, 88.3 um up the
       trunk, on M5)
     - 65 to 72 ps
     - Tree stage, estimated parasitics
   * - Farthest tap (tile 3 or tile 7)
     - 293 to 309 ps
     - Tree stage
   * - Tap to tile pin through the tile's clock gate, before any delay
       buffer
     - 45 to 50 ps along the spine, 55 to 70 ps up the trunk (the clock gate
       stands beside the tile's pin, 78 um from the trunk)
     - Tree stage
   * - Farthest tile pin
     - 350 ps (tile 3) and 352 ps (tile 7), so L is at least 555 ps
     -
   * - Deepest local tree: ``u_compose.u_map_gate``, 700 registers over
       about 190 by 180 um
     - 518 ps mean
     - Tree stage

L is therefore about 555 ps. Every other group of registers (each bay's
ungated registers, each clock gate's registers) and every tile pin is raised
to it by delay buffers (``BUFx4``) in front of its local root or clock gate,
one at a time, each timed before the next. A bay's clock gates first share
the buffers that the latest of them needs, in front of their common local
root, so that the count stays low. Legalizing spreads each stack of delay
buffers along its row, which adds wire delay, so the alignment runs three
times, with the placement legalized after each round.

The limits that the tree must meet are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - What the tree does for it
   * - Registers on port paths, around the mean arrival, every corner
     - 44.4 ps (5% of 888 ps)
     - Every group aligned within 10 ps of L in its last round; the spread
       inside one local tree is 10 to 30 ps, and 70 ps in
       ``u_compose.u_map_gate``, which has no port path
   * - Clock pin slew at TT
     - 60 ps
     - Each bay has its own leaf buffers, so no register is clocked over a
       long wire (the tile reset registers had 212.7 ps in run top-07-grid)
   * - Tile pin against L less 202.9 ps
     - within half a delay buffer (10 ps)
     - Delay buffers in front of each tile's clock gate, at its tap
   * - Hold at FF, 8 ps uncertainty
     - 0 ps
     - Hold repair after the tree; registers in different bays share only
       the root, so 5% on-chip variation of up to about 0.05 x 2 x L
       between them is repaired as data delay

The figures above come from a trial tree on run top-07-grid's placement
(``flow/top/cts.tcl``, tree only). They are measured again on each build in
``logs/5_cts.log`` (``clock built``, ``clock round``, ``clock final``).

Before the tree is built, the placement stage gives the tile ``clk`` pins
that lead as an ideal latency, so that the timing of tile inputs and outputs
is read as the tree will make it.

Up to run top-07-grid the tree builder was run once over every register and
clock gate of the whole L. It spread the ungated registers from about 330 to
545 ps at FF, clocked ``u_spine_v`` up to about 200 ps after the rest, and
read 149.9 ps of port skew and 212.7 ps of clock pin slew at sign-off
(signoff-top-03).

Running the flow
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/kuching_dre``
   * - ``tile-views``
     - ``build/views``: the tile's LEF and its SS, TT and FF Liberty, each
       written with one corner loaded
   * - ``top-synth``
     - ``1_synth.v``, with the tiles as black boxes
   * - ``top-floorplan``
     - ``2_floorplan.odb``, ``floorplan.txt``
   * - ``top-pdn``
     - ``3_pdn.odb``, ``bumps.csv``, ``sources.csv``
   * - ``top-place``
     - ``4_place.odb``, ``reports/4_place.png`` and the worst paths in
       ``reports``

The OpenROAD stages use 6 threads (``TOP_THREADS``). ``tile-views`` takes the
tile's final database (``build/dre_tile/final.odb``) by default. The later
stages are ``top-cts`` (``5_cts.odb``), ``top-groute`` (``6_groute.odb``),
``top-route`` (``6_route.odb``), ``top-grid`` (``6_grid.odb``, the grid ECO
above), ``top-eco`` (``6_eco.odb``, slew, setup and hold repair on the
routed database, with its nets routed again), ``top-vt`` (``6_vt.odb``,
threshold-voltage swaps on round 1's routed database and extraction, which
change no wire), ``top-skew`` (``6_skew.odb``, on the Vt ECO's database and
its extraction ``6_vt.spef``), ``top-skew2`` (``6_skew2.odb``, a second pass
of the same stage on the first pass's routed result) and ``top-final``
(``final.odb``, ``final.v``, ``final.spef`` and ``final.gds`` with the tile's
GDS merged in), which reads ``6_skew2.odb`` unless ``TOP_FINAL_FROM`` names
another stage. The clock-pin stage moves the clock pin of each port register
that is clocked more than 30 ps after its clock's mean at SS to the nearest
net of the same clock whose sinks arrive near the mean, and clocks earlier a
register that launches a setup miss where its inputs and its hold paths
leave room. It also sizes up the drivers of edges over the slew limit, puts
a repeater halfway along each net that sizing cannot bring under it, and
repairs hold, and it routes every changed net again. ``top-eco2`` and
``top-eco3`` are further repair rounds, which the current build does not use.
