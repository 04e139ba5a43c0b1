Tile sign-off run 06: the release bars
======================================

``signoff run signoff/dre_tile.toml -j 2 --release`` on the tile of run
tile-10-resize (the same ``final.odb``, ``final.v``, ``final.gds`` and
``final.spef`` that runs 04 and 05 judged, unchanged since), with the scripts,
configuration and ``signoff/pending`` of commit b8b1cb5. The run was not
recorded (no ``--record``); it ran beside the top's second timing ECO round,
at two jobs, and took 67.7 minutes (peak 6.2 GB). This is the tile's build in
the working tree, not a build from a clean clone: issue 13's release build is
still to be made.

.. code-block:: text

   PASS  lock, size, design, structure, grid, equiv, lvs, placement, crossings
   PASS  coverage     3 of 3 items passed     lines 100%, branches 100%
   PASS  power, parasitics
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        30 of 30 items passed   setup +12.2 ps at SS, hold +1.08 ps at FF (func and shift)
   PASS  bench        9 of 9 items passed
   PASS  ir           2 of 2 items passed     0.103% (0.721 mV), worst rail
   PASS  routing, rtl, exceptions, constrained, clocks, sdc, gatesim
   PASS  drc          3 of 3 items passed     36 of 104 windows
   PASS  mutants      2 of 2 items passed     96.7% (29 of 30), 100% in control logic
   PASS  goals        1 of 1 items passed     die 9,607.5 um2 (at most 9,610)
   PASS  record       14 of 14 items passed
   SIGNOFF PASS dre_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults

Notes that sign-off printed, as they stand: equivalence and the RTL
comparison ran with ``scan_en`` at 0 and left ``scan_out[0]`` to ``[4]``
out; the deck ran on 36 of the die's 104 windows (``--seed`` draws others)
and 76,438 markers in 16 rules that stock blocks break too were not judged;
the one surviving mutant is ``rtl/dre_tile_mark_store.sv`` line 43
(``u_chunk_buffer.rst_n`` stuck at 1 in ``u_mark_store.group_enable``),
argued equivalent in the tile bench's documentation.

Figures of the run (``report.json``): clock latency 300.8 ps at SS, 218.9
at TT and 172.5 at FF (mean register arrival from the tile's clock pin with
sign-off's own input edge), clock skew 47.6 ps, port skew 23.9 ps, clock
slew 17.9 ps, power 8.71 mW, 27,694 timed endpoints.
