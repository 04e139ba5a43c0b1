Top run 01: clock trees and the tile clock taps
===============================================

This run took the placed top through clock tree synthesis and timing repair.
The top's registers sit behind 126 clock gates spread over the whole L, and the
tree builder gave them a mean clk arrival of 636.5 ps at SS, with 7 or 8
buffer levels before the gates. Each tile's registers see the clock 268.1 ps
after the tile's ``clk`` pin (the tile views, run tile-06), so a tile pin must
be clocked at about 368 ps for its registers to line up with the top's.

Cause and fix
-------------

The tree builder would put each tile's clock gate on the register tree, so the
tile pins would arrive with the top's registers and the tiles' registers
268 ps later. The flow therefore takes the tile gates and the two SRAM clock
pins off the clock net before the tree is built. Each SRAM is hung on the
nearest register leaf afterwards. The eight tile gates get a net of their own
from a ``BUFx12`` at the clock port, each gate is moved beside its tile's
``clk`` pin, and the net is buffered by wire length.

Several ways of placing the tile taps failed first:

.. list-table::
   :header-rows: 1

   * - Approach
     - Result
   * - Trial connection of each gate to the nearest tree nets, with the top
       timed after each
     - Stopped after 20 minutes of retiming, unfinished
   * - Nets within 60 um of each gate, chosen by arrival
     - No ungated net near tile 6's gate
   * - Any net, scored by arrival and distance
     - Pins at 677 to 927 ps, unbuffered long wires
   * - A second tree builder call on the gates' own net
     - Stopped with CTS-0065 in its characterization
   * - Own net buffered by wire length
     - Pins at 254 to 510 ps against 370 ps
   * - Own net plus delay buffers, counted from 20 ps each
     - Pins at 395 to 560 ps, overshot
   * - Own net plus delay buffers, timed one at a time
     - Pins at 359 to 404 ps before legalizing, 417 to 573 ps after it

The last row shows that legalizing the stacked delay buffers spreads them along
the row and adds delay that the insertion loop did not see. The flow now also
takes buffers out again after legalizing, where a tile is more than 15 ps late.
The result of that run is in the table below.

Mode order
----------

One run stopped at the very end after 20 minutes: the report loop read the
modes in the order func, tiles_off, shift, and case analysis stays from one
mode to the next. The clamp enables held at 0 by tiles_off then clashed with
the 1 that test_mode gives them in shift (933 STA-1521 warnings, which the
flow refuses). The loop now reads shift before tiles_off.

Result
------

.. list-table::
   :header-rows: 1

   * - Tile
     - Pin arrival at SS
     - Against the 368.4 ps target
   * - 0, 1, 4, 5
     - 364.8, 372.4, 380.1, 368.9 ps
     - within 12 ps
   * - 2, 3, 6, 7
     - 389.6, 440.1, 424.9, 449.5 ps
     - 21 to 81 ps late

After repair, on placement estimates:

.. code-block:: text

   timing func: setup WNS -140.5 ps, TNS -7559.0 ps, hold WNS -176.9 ps
   timing shift: setup WNS 1736.1 ps, TNS 0.0 ps, hold WNS -4.2 ps
   timing tiles_off: setup WNS -87.5 ps, TNS -5313.2 ps, hold WNS -176.9 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses are inside the top, not at the tiles, since tiles_off shows the
same figure. The worst runs from ``map_2[73]`` in the composition unit to
``map_vector[245]`` (a scan shift path): the gated branch of
``u_compose.u_map_gate`` reaches its registers at 304 ps at FF and the
ungated register branch reaches ``map_vector`` at 498 ps. The tree builder
added ten ``delaybuf`` cells on the ungated branch, and the repair of long
clock wires after it added ``wire*`` buffers of 50 to 80 ps on some leaves, so
the gated and ungated branches are 194 ps apart. The tree was kept for routing
because of the time left. Balancing the gated branches of the top, and the
long leaf wires of a 29% full die, is the next work on the top's tree.
