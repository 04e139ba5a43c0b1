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
those layers (its straps on both, and its few own wires on M6) would read as
a cover; ``make tile-views`` therefore writes them, in the tile's coordinates,
to ``dre_tile_open_shapes.csv`` beside the LEF, and the top's placement stage
makes each of them an obstruction of the top at every tile, on V6 and V7
under them as well (39,888 in all). The top routes signals on M2 to M7, so it
can cross a tile on M6 (horizontal) and M7 (upright) between the tile's own
shapes. A tool that reads the LEF alone must also read that file. The gaps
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
     - 0.12, 5.4
     - Top's area; joins the SRAMs' M4 pins
   * - M6
     - VDD, VSS
     - 0.288, 5.4
     - Top's area
   * - M7
     - VDD, VSS
     - 0.544, 10.8
     - Top's area
   * - M8
     - VDD, VSS, VDD_SW
     - 1.0, 6.0
     - Top's area
   * - M9
     - VDD, VSS, VDD_SW
     - 1.2, 6.6
     - Whole L; joins the tiles' M8 pins

VDD_SW runs on M8 through the top's area as well as on M9, because the M9
straps of the two arms would otherwise form two separate pieces of the net.
The M8 pitch of 6 um puts every net at least once in each branch. The V6, V7
and V8 cuts are spaced out with ``-cut_pitch`` to meet the DRC deck. The grid
step checks that no grid shape enters the notch and that each of the three
nets is connected.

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

Bumps
~~~~~

The bumps are 15 um squares on a 50 um array on M9. The array is aligned so
that one row runs along the middle of the spine and one column along the
middle of the trunk. A bump is assigned by what lies under it:

* wholly over a tile, it is VDD_SW;
* wholly over the top's own area, the channels included, it is VDD or VSS in a
  checkerboard;
* over both, it is VSS;
* reaching into the notch or off the die, it is left out.

With the current tile this gives 18 VDD_SW bumps (two or three over each
tile), 10 VDD bumps and 14 VSS bumps. Sign-off feeds the drop analysis at points on each
bump's own M9 straps under it, three points a strap. ``make top-pdn`` writes
these points and fails if they differ from the ``[power.sources]`` of the
sign-off configuration. After a change, print the new block with
``python3 flow/top/bumps.py toml build/kuching_dre/sources.csv`` and replace
the old one.

Scan
~~~~

The top's flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after global placement, in ``TOP_SCAN_CHAINS`` chains
that differ by at most one flip-flop. The reg_clk flip-flops form one run at
the end of the chain whose strip holds most of them, behind a ``DLLx1`` lockup
latch clocked by ``clk``. No chain ends on the first stage of a synchronizer.

Clock tree
~~~~~~~~~~

The tree builder builds the register trees of ``clk`` and ``reg_clk`` over the
top's flip-flops and clock gates, with the same buffers as the tile. The two
SRAM clock pins and the eight tile clock gates are taken off ``clk`` first.
Each SRAM is then hung on the nearest leaf of the register tree, so that it is
clocked with the registers around it.

A tile's registers see the clock its own tree latency after the tile's
``clk`` pin (202 ps at SS on the routed tile), so the pin must lead the top's
registers by that much. The eight tile clock gates get a net of their own from
a ``BUFx12`` at the clock port, each gate stands beside its tile's ``clk`` pin,
and the net is buffered by wire length. Delay buffers in front of a gate, each
timed before the next, raise an early tile toward the target, and are taken
out again where legalizing them made the tile late. The target is the top's
mean register arrival less the tile's latency from ``dre_tile_latency_ss.txt``,
which ``make tile-views`` writes beside the views.

Before the tree is built, the placement stage gives the tile ``clk`` pins
that lead as an ideal latency, so that the timing of tile inputs and outputs
is read as the tree will make it.

The tree builder balances the clock gates' tree against the ungated
registers' tree coarsely. In one top tree it put 13 delay buffers at the root
of the gates' tree, so that the gated registers' mean arrival was 786 ps at SS
against 646 ps for the ungated ones (run top-03-route). The clock tree stage
takes such root delay buffers out one at a time, each timed before the next,
until the two means agree within 15 ps. In another tree, the 500 registers
behind ``u_compose.u_map_gate`` were clocked about 250 ps early (run
top-01-clock-tree); the stage then delays each clock gate whose registers'
mean arrival is early, with buffers in front of the gate, as for the tiles.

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
above), ``top-eco`` (``6_eco.odb``, hold and slew repair on the routed
database) and ``top-final`` (``final.odb``, ``final.v``, ``final.spef`` and
``final.gds`` with the tile's GDS merged in), which reads ``6_grid.odb``
unless ``TOP_FINAL_FROM=6_eco``.
