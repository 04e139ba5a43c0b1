Tile run 07: routing, fill and GDS
==================================

This run took the tile from its clock tree (run tile-06, second pass) through
global routing, repair on the global routes, detailed routing on M2 to M6,
fill and stream-out.

Global routing
--------------

Global routing had no overflow with M2 at an adjustment of 0.5 and M3 to M6 at
0.25. Repair on the global routes brought setup back to the figures of the
clock tree:

.. code-block:: text

   M2              147811         94657           64.04%             0 /  0 /  0
   M3              265245        130209           49.09%             0 /  0 /  0
   M5              179747         21964           12.22%             0 /  0 /  0
   timing at global route: setup WNS -49.4 ps, TNS -6739.5 ps, hold WNS -2.4 ps
   timing after repair: setup WNS -4.3 ps, TNS -20.3 ps, hold WNS 3.8 ps

Detailed routing
----------------

The detailed router needed about 95 minutes on 8 threads and 16 GB. The first
pass left 18,201 markers and the second 4,601, most of them M3 metal spacing
(1,555), M2 end-of-line keep-out (723) and M1 spacing at pin access (683).
Later passes reached zero.

The first complete route was lost. Fill ran in the same stage and stopped with
``[ERROR DPL-0050] No fillers found for RVTN``, because only the LVT fillers
were offered to a tile that holds cells of all three Vts, and the stage wrote
no database. Fill now runs in the final stage with the fillers of every Vt,
and the routing stage saves its database straight after the detailed router.
The route was then run again from the same clock tree database.

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` found
nothing and no diode was inserted.
