Tile run 05: outline for 58% and the reset tree again
=====================================================

This run fixed the outline at 123.984 x 77.490 um (279 rows) from the areas of
the tile RTL as it stood (28,404 synthesized cells, 4,343.6 um2, 6,856
flip-flops, 16 clock gates). The derivation is in the floorplan document,
section "Tile".

Cause and fix
-------------

On this outline the setup repair stalled: it found 6,440 violating endpoints,
all behind the reset, and printed no progress for over 20 minutes before it was
stopped. The slew repair had again built the reset as a chain. A fanout limit
of 32 for the repair makes it build a tree instead, and the setup repair is
bounded to 2,000 iterations. A limit of 16 also worked but added 1,832
buffers, 100 um2 more, for a worse result.

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Placed area
     - Stage time
   * - No fanout limit
     - stopped after 20 min
     -
     -
     -
     -
   * - Fanout 16
     - -19.4 ps
     - -685.3 ps
     - 24.8 ps
     - 5,132.1 um2, 55.9%
     - 132 s
   * - Fanout 32
     - -2.9 ps
     - -8.4 ps
     - 24.8 ps
     - 5,032.9 um2, 54.8%
     - 135 s

The worst path now runs from ``byte_class[2]`` through the class select's
fanout buffers (``BUFx2`` with up to 239 ps of slew) into the transition
column. It is within the -45 ps allowed after placement, and is left to the
repair after the clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after placement
     - 30,226 (SLVT 3.3%; 10.4% after synthesis)
   * - Utilization before the tree
     - 54.8% of 9,177.0 um2
   * - Global route, M2 to M6
     - no overflow; M2 57%, M3 46%, M4 31%, M5 9%, M6 5%
   * - Scan chains
     - 4 of 1,714 flip-flops
   * - Floorplan check
     - all passed on the global and the legal placement
   * - Early sign-off, on both
     - PARTIAL: lock, placement, exceptions, constrained and sdc passed

Stage times on 8 threads, with another flow running on the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 32 s
     - 0.17 GB
   * - Floorplan and scan swap
     - 18 s
     - 0.49 GB
   * - Power grid
     - 47 s
     - 0.86 GB
   * - Global placement and stitch
     - 243 s
     - 0.76 GB
   * - Repair and legal placement
     - 135 s
     - 1.29 GB

Drop
----

The drop estimate at the TT corner (vectorless, 21.8 mW) fails at 12.6 mV,
2.25% at 1.25 times the load. The worst node is the supply pin of
``u_trans_table.u_gate.u_icg``, the clock gate that drives the whole
transition table's gated clock before the tree buffers it::

    u_trans_table.u_gate.u_icg,VDD,M1,45.1440,48.8700,0.687412

Of the 30,226 cells, 99% see 0.45 mV or less and the median is 0.19 mV. The
drop has to be judged again after the clock tree. Note also that vectorless
power moved between 98.5 mW and 18.8 mW across runs of nearly the same
netlist, and the cause was not found.

Not checked
-----------

Clock tree, hold repair, routing, DRC of the grid's cut pitches, and the
tile's own power on a workload.
