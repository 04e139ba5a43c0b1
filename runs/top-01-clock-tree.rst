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
