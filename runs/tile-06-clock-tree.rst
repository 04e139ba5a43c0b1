Tile run 06: the first clock tree
=================================

This run took the placed tile (30,111 cells, 54.7%) through clock tree
synthesis and setup and hold repair at SS and FF together, with the SDC read
again on the built tree. It was run twice. The first pass showed two faults,
both fixed before the second.

Cause and fix
-------------

The first tree (commit 23416db plus the new stage) ended with setup at
-53.9 ps and 3,084 hold buffers, which took the tile to 60.1%:

.. code-block:: text

   timing after the tree: setup WNS -169.9 ps, hold WNS -46.2 ps
   [INFO RSZ-0032] Inserted 3084 hold buffers.
   timing: setup WNS -53.9 ps, TNS -6339.9 ps, hold WNS 6.8 ps
   utilization: 34872 cells, 5515.3 um2 of 9177.0 um2 core, 60.1%

Of the 260 endpoints still failing, 202 started at ``rst_n``. The port budget
gave the tile half the period from the registers' mean clock arrival (305 ps),
and the synchronous reset then had about 200 ps to fan out to every flop and
the table clock gates, whose clock pins stand about 190 ps ahead of the
registers. The top drives the tile reset from one spine register per arm, so
the budget moved to a quarter of the period outside the tile (constraints and
the tile's ``[[timing.port]]`` for ``rst_n``).

Of the hold buffers, 1,866 drove a scan input and 860 more drove another hold
buffer. The chains had been stitched by location only, so neighbours often sat
under different clock gates, whose branches differ by up to 190 ps. The stitch
now orders each chain's flops by clock net first, and by a serpentine within
each net. Each chain crosses between 8 and 13 clock nets. The hold margin
also went from 10 ps to 6 ps, which covers the difference between block and
flat timing seen on this kit.

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS
     - Setup TNS
     - Hold WNS (FF)
     - Hold buffers
     - Cells
     - Utilization
     - Stage time
   * - First
     - -53.9 ps
     - -6,339.9 ps
     - +6.8 ps
     - 3,084
     - 34,872
     - 60.1%
     - 723 s
   * - Second
     - -3.2 ps
     - -14.1 ps
     - +4.9 ps
     - 403
     - 31,272
     - 56.5%
     - 202 s

Timing is from the flow's own estimate after placement, with propagated clocks,
5% derates and the SDC's uncertainty. After the first pass the registers' mean
clock arrival was 266.6 ps at SS and 164.3 ps at FF from the clock pin,
measured on views written without a driving cell.

Not checked here
----------------

Routing, extraction and sign-off came in later runs. The 15 delay buffers and
the dummy loads that the tree builder added to balance the gated branches were
not studied.
