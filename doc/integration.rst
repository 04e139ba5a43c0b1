Kuching-DRE integration
=======================

``kuching_dre`` is a hard block for the chip's query pipelines, shaped as an
L around the chip's DRAM controller. The top's own logic and its two
``fakeram_256x64`` staging SRAMs sit at the elbow on the always-on supply VDD,
and eight copies of the hardened tile ``dre_tile`` sit along the two arms on
the switched supply VDD_SW. This document gives what you need to place the
block in the chip, connect it and time it. The ports and their protocols are
specified in the interface document (Kuching-DRE interface).

The hand-off is the layout of the current sources, the tile of run
tile-13-skew and the top of run top-15-skew. Both levels are signed off. The
tile passes tile sign-off run 09, and run 10 with ``--release``. The top
passes top sign-off run 09, which ends in ``SIGNOFF PASS`` with 30 checks
passed and none failed. After routing, the top went through the grid ECO,
one timing ECO round with its nets routed again, a Vt ECO that changes no
wire, two passes of a clock-pin ECO, and the final stage. The clock-pin ECO
moved the clock pins of tile 6's and tile 7's ``iso_n_tile`` registers and
of the shared enable register of the tile clock gates to other nets of
``clk``, sized up slow drivers, added repeaters and hold buffers, and routed
the changed nets again.

Figures below name the run that measured them, and ``make handoff`` writes
the views again from whatever databases the build folder holds.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder per level, and lists every file with its checksum in
``build/handoff/manifest.md5``. It reads the final databases in place and
never rebuilds them. It stops before writing anything in these cases:

* an input is missing;
* the tile's LEF and Liberty were not written from the tile's ``final.odb``;
* a GDS is older than its level's final DEF, or the top's GDS is older than
  the tile GDS that it merges;
* the clamp check or the power-down simulation is missing, failed, or older
  than the netlists it ran on.

After a new database, run ``make own-checks`` (or ``make power-sim``) before
``make handoff``. Set ``VIEWS`` to the folder of the tile views that the top
was built with if it is not ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dre_tile/dre_tile.gds``, ``kuching_dre/kuching_dre.gds``
     - Layout. The top's GDS has the tile's GDS merged. The SRAM cell
       ``fakeram_256x64`` is empty, because the PDK ships an abstract only.
   * - ``dre_tile.v``, ``kuching_dre.v``
     - Final netlists, with the scan chains, clamps, fill and taps
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of each corner, extracted with OpenROAD from the final
       database. The PDK's RC rules hold one model, so the three files carry
       the same values (``flow/common/corner_spef.tcl``).
   * - ``<level>_<mode>.sdc``
     - Constraints of each mode written flat by OpenSTA, with every port
       budget referred to a register clock pin near the mean clock arrival
       at all three corners (``flow/common/mode_sdc.tcl``). The tile has
       ``func`` and ``shift``, the top ``func``, ``tiles_off`` and ``shift``.
   * - ``<level>_clocks.csv``
     - Mean register clock arrival of each clock at each corner (insertion
       delay), and the reference pin of the budgets
   * - ``dre_tile.lef``, ``dre_tile_open_shapes.csv``
     - Abstract of the tile, and its own shapes on M6 and M7 (see Reading
       the tile's LEF)
   * - ``dre_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the tile at SS, TT and FF
   * - ``kuching_dre.upf``
     - Power domains and isolation
   * - ``kuching_dre_pins.csv``, ``kuching_dre_bumps.csv``
     - Every signal pin of the top, and every bump with its net
   * - ``kuching_dre_clamps.log``
     - Result of the clamp check (``scripts/check_clamps.py``) on the top's
       final netlist
   * - ``kuching_dre_power_sim_rtl.log``, ``_netlist.log``
     - Results of the power-down simulation (``make power-sim``) on the
       synthesized top and on both final netlists

The clamp check passes on the final netlist of run top-15-skew. All 938 tile
output bits pass a clamp, and each tile's clamps take ``iso_n`` through a
register of their own. The power-down simulation passes on the synthesized
top and on the final netlists of runs tile-13-skew and top-15-skew. It
switches VDD_SW off with four rows accepted, sees no unknown value past the
clamps, and checks the rows after power-up against the reference model.

Outline
-------

The block's die is the bounding box of the L, 659.232 x 465.210 um
(306,681 um2). The notch at its upper right, from (155.520, 110.970) um to
the die's upper right corner, belongs to the DRAM controller. It is a
placement blockage and an obstruction on every routing and cut layer, so the
block has no cell, wire or via in it. The L covers 128,246 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Upper right (um)
   * - Elbow (top logic and SRAMs)
     - (0, 0)
     - (155.520, 110.970)
   * - Horizontal arm (``u_tile_0`` to ``u_tile_3``)
     - (155.520, 0)
     - (659.232, 110.970)
   * - Vertical arm (``u_tile_4`` to ``u_tile_7``)
     - (0, 110.970)
     - (155.520, 465.210)
   * - Notch (DRAM controller)
     - (155.520, 110.970)
     - (659.232, 465.210)

The GDS has the die on layer 235/0 as the whole bounding box. The stream-out
also writes the DEF's placement blockages on layer 31/0, which is the notch
and the three gaps between tiles 0 to 3. Apart from those two, the GDS of run
top-15-skew has no shape in the notch. Drop layer 31/0, and take the block's
boundary as the L, when you merge the GDS into the chip. The block uses M1 to
M9. The top's signals route on M2 to M7, and only on M6 and M7 over the
tiles, whose own signals stay on M2 to M5. The grid reaches M9 over the whole
L.

Pins
----

All signal pins lie on the two edges of the notch, next to its lower left
corner, so the chip reaches them from the notch side. The streams and
``clk`` leave upwards on M5 from the horizontal arm, and the register port,
power handshake, resets and test ports leave sideways on M4 from the
vertical arm. The chip must keep a routing corridor into that corner of the
notch clear of the DRAM controller. The tables of this section and the next
are measured on the top's ``final.odb`` (run top-15-skew) by ``make
integration-tables``, and the place of each pin is in
``kuching_dre_pins.csv``.

.. pin table begin

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Layer
     - Edge
     - First pin (um)
     - Last pin (um)
   * - ``clk``
     - input
     - 1
     - M5
     - Lower edge of the notch
     - (156.540, 110.874)
     - (156.540, 110.874)
   * - ``s_axis_tvalid``
     - input
     - 1
     - M5
     - Lower edge of the notch
     - (156.732, 110.874)
     - (156.732, 110.874)
   * - ``s_axis_tready``
     - output
     - 1
     - M5
     - Lower edge of the notch
     - (156.924, 110.874)
     - (156.924, 110.874)
   * - ``s_axis_tlast``
     - input
     - 1
     - M5
     - Lower edge of the notch
     - (157.116, 110.874)
     - (157.116, 110.874)
   * - ``s_axis_tkeep``
     - input
     - 8, [0] to [7]
     - M5
     - Lower edge of the notch
     - (157.308, 110.874)
     - (158.652, 110.874)
   * - ``s_axis_tdata``
     - input
     - 64, [0] to [63]
     - M5
     - Lower edge of the notch
     - (158.844, 110.874)
     - (170.940, 110.874)
   * - ``m_axis_tvalid``
     - output
     - 1
     - M5
     - Lower edge of the notch
     - (171.132, 110.874)
     - (171.132, 110.874)
   * - ``m_axis_tready``
     - input
     - 1
     - M5
     - Lower edge of the notch
     - (171.324, 110.874)
     - (171.324, 110.874)
   * - ``m_axis_tlast``
     - output
     - 1
     - M5
     - Lower edge of the notch
     - (171.516, 110.874)
     - (171.516, 110.874)
   * - ``m_axis_tkeep``
     - output
     - 8, [0] to [7]
     - M5
     - Lower edge of the notch
     - (171.708, 110.874)
     - (173.052, 110.874)
   * - ``m_axis_tdata``
     - output
     - 64, [0] to [63]
     - M5
     - Lower edge of the notch
     - (173.244, 110.874)
     - (185.340, 110.874)
   * - ``reg_clk``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 111.948)
     - (155.424, 111.948)
   * - ``rst_n``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 112.140)
     - (155.424, 112.140)
   * - ``reg_req``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 112.332)
     - (155.424, 112.332)
   * - ``reg_ack``
     - output
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 112.524)
     - (155.424, 112.524)
   * - ``reg_we``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 112.716)
     - (155.424, 112.716)
   * - ``reg_addr``
     - input
     - 16, [0] to [15]
     - M4
     - Left edge of the notch
     - (155.424, 112.908)
     - (155.424, 115.788)
   * - ``reg_wdata``
     - input
     - 32, [0] to [31]
     - M4
     - Left edge of the notch
     - (155.424, 115.980)
     - (155.424, 121.932)
   * - ``reg_rdata``
     - output
     - 32, [0] to [31]
     - M4
     - Left edge of the notch
     - (155.424, 122.124)
     - (155.424, 128.076)
   * - ``pwr_off_req``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 128.268)
     - (155.424, 128.268)
   * - ``pwr_off_ack``
     - output
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 128.460)
     - (155.424, 128.460)
   * - ``pwr_sw_good``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 128.652)
     - (155.424, 128.652)
   * - ``pwr_tiles_ready``
     - output
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 128.844)
     - (155.424, 128.844)
   * - ``scan_en``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 129.036)
     - (155.424, 129.036)
   * - ``test_mode``
     - input
     - 1
     - M4
     - Left edge of the notch
     - (155.424, 129.228)
     - (155.424, 129.228)
   * - ``scan_in``
     - input
     - 47, [0] to [46]
     - M4
     - Left edge of the notch
     - (155.424, 129.420)
     - (155.424, 138.252)
   * - ``scan_out``
     - output
     - 47, [0] to [46]
     - M4
     - Left edge of the notch
     - (155.424, 138.444)
     - (155.424, 147.276)

Every signal pin is 0.024 x 0.192 or 0.192 x 0.024 um, and the pins of an edge are 0.192 um apart (336 pins in all).

.. pin table end

Supplies and bumps
------------------

The block has two supplies at 0.70 V and a shared ground. VDD feeds the top's
cells and both SRAMs and is always on. VDD_SW feeds only the eight tiles and
is switched off the chip by the board regulator. VSS is common to both and
joined in metal, and there are no level shifters and no power switches on
the chip. The supply pins are the block's M9 straps.

.. supply table begin

.. list-table::
   :header-rows: 1

   * - Supply
     - Bumps
     - Pin shapes
     - Tiles
     - SRAMs
     - Standard cells
   * - VDD
     - 11
     - 112 on M9
     - 0
     - 2
     - 52,259
   * - VDD_SW
     - 12
     - 137 on M9
     - 8
     - 0
     - 0
   * - VSS
     - 24
     - 148 on M9
     - 8
     - 2
     - 52,259

.. supply table end

The bumps are 15 um squares on a 50 um array on M9. A bump wholly over the
top's own area (the channels included) is VDD or VSS in turn, and one that
straddles a tile and the top's area is VSS. A bump wholly over a tile is
VDD_SW if the tile has at least two straddling VSS bumps. Otherwise the
tile's own bumps alternate between VDD_SW and VSS, with VDD_SW on the one
nearest its middle, so that its ground current, as large as its VDD_SW
current, has bumps nearby. This applies to tiles 0 to 3 and 7. The map below
gives each bump's net by its
centre in um, with the vertical arm in the three left columns and the
horizontal arm in the two bottom rows. A dot is a site over the notch or off
the die.

.. bump map begin

::

      y \ x    40.4   90.4  140.4  190.4  240.4  290.4  340.4  390.4  440.4  490.4  540.4  590.4  640.4
    444.77      VSS VDD_SW    VSS      .      .      .      .      .      .      .      .      .      .
    394.77   VDD_SW    VSS    VDD      .      .      .      .      .      .      .      .      .      .
    344.77   VDD_SW VDD_SW    VSS      .      .      .      .      .      .      .      .      .      .
    294.77      VSS    VSS    VDD      .      .      .      .      .      .      .      .      .      .
    244.77   VDD_SW VDD_SW    VSS      .      .      .      .      .      .      .      .      .      .
    194.77      VSS    VSS    VDD      .      .      .      .      .      .      .      .      .      .
    144.77   VDD_SW VDD_SW    VSS      .      .      .      .      .      .      .      .      .      .
     94.77      VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
     44.77      VSS    VDD    VSS    VSS VDD_SW    VSS VDD_SW    VSS    VSS VDD_SW    VSS VDD_SW    VSS

.. bump map end

At full rate a tile draws 10.19 mW at TT (tile sign-off run 09, run
tile-13-skew). That is the testbench run ``full_rate``, in which windows
follow back to back and every byte is kept, so VDD_SW carries about 81.5 mW
for the eight tiles. The top draws 107.4 mW at TT on the bench run
``workload`` in top sign-off run 09, of which 89.4 mW are the tiles and SRAMs
counted as macros, so its own cells draw about 18.0 mW on VDD. Sign-off
counts each tile at the 10.19 mW above and each SRAM at 4 mW in all (its
Liberty's 3.25 mW plus 0.75 mW). The SRAM figure is an estimate, because the
PDK has only an abstract model of the SRAM.

With those loads, top sign-off run 09 reads the following static drop,
against the top's share of 1.6%.

.. list-table::
   :header-rows: 1

   * - Supply
     - Static drop
     - Worst point
   * - VDD
     - 1.17% (8.2 mV)
     - ``clk_delay_808``
   * - VDD_SW
     - 1.40% (9.79 mV)
     - ``u_tile_0``
   * - VSS
     - 1.37% (9.58 mV)
     - ``u_tile_0``

Power intent and the board regulator
------------------------------------

``kuching_dre.upf`` has two domains. ``PD_TOP`` holds the whole top on VDD,
and ``PD_TILES`` holds ``u_tile_0`` to ``u_tile_7`` on VDD_SW. The isolation
strategy clamps every tile output to 0 in the parent while ``iso_n`` is low,
with the ``AND2x2``, ``AND2x4`` and ``AND2x6`` cells that the RTL places in
the spines. The file holds only the commands that OpenROAD's reader accepts,
so the chip's UPF must add the supply ports and nets and the two power
states: running (VDD and VDD_SW on) and tiles off (VDD on, VDD_SW off).

The board switches VDD_SW through a four-phase handshake with the block.

1. The board raises ``pwr_off_req`` and holds it until ``pwr_off_ack`` is 1.
   The block finishes the current row, sends every accepted row out, drops
   ``pwr_tiles_ready``, clamps the tile outputs, holds the tile reset, stops
   the tile clocks and raises ``pwr_off_ack``. This takes at most 40 ``clk``
   cycles once the block is idle.
2. The regulator switches VDD_SW off, and later on again. It raises
   ``pwr_sw_good`` only once VDD_SW is within its limits, and then the board
   drops ``pwr_off_req``.
3. The block drops ``pwr_off_ack``, starts the tile clocks with the tile
   reset held for 16 cycles, releases the clamps, releases the tile reset and
   raises ``pwr_tiles_ready`` within 40 ``clk`` cycles. Software must then
   load the tables again.

In the power-down simulation on the final netlists of runs tile-13-skew and
top-15-skew, ``pwr_off_ack`` rose 185 cycles after ``pwr_off_req`` with four
rows to drain, and ``pwr_tiles_ready`` rose 22 cycles after ``pwr_off_req``
fell.

The regulator must meet these rules:

* VDD_SW may be switched off only while ``pwr_off_ack`` is 1.
* ``pwr_sw_good`` must be 1 only while VDD_SW is within its limits, and must
  stay 1 for as long as ``pwr_tiles_ready`` is 1. The block does not watch
  ``pwr_sw_good`` while the tiles are ready.
* VDD must stay on. After ``rst_n`` the block powers the tiles up as soon as
  ``pwr_off_req`` is 0 and ``pwr_sw_good`` is 1, so VDD_SW must be on by then.
* ``test_mode`` holds the clamps open, so it must be 0 whenever VDD_SW is
  off.

Clocks and port budgets
-----------------------

``clk`` (888 ps) enters at the first pin of the notch's lower edge and
``reg_clk`` (4.0 ns, asynchronous to ``clk``) at the first pin of its left
edge. In scan shift both run at 5.0 ns from their own ports. Each clock is
buffered inside the block, so its registers see it one insertion delay after
the pin. The delays below are the mean register clock arrival. The top's
figures were measured by top sign-off run 09 on the final database of run
top-15-skew, and the ``kuching_dre_clocks.csv`` of the hand-off gives the
same figures. The tile's figures are from tile sign-off run 09 (run
tile-13-skew) and assume a ``BUFx2_ASAP7_75t_R`` driving its ``clk`` pin, as
its constraints do.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` of the top, from the port
     - 682.5 ps
     - 516.1 ps
     - 418.7 ps
   * - ``reg_clk`` of the top, from the port
     - 155.8 ps
     - 110.2 ps
     - 85.0 ps
   * - ``clk`` of a tile, from the tile's pin
     - 306.1 ps
     - 223.5 ps
     - 176.7 ps

The top's tree was aligned at SS only, on the tile latency of the tile
views (292.8 ps). The views read it on the tile's final SPEF with a 115.9 ps
edge at the tile's clock pin, an edge that flat timing measured on the data
of top sign-off run 04 and that was not measured again on this layout. The
top of run top-15-skew keeps the clock tree of the tree stage of run
top-14-build. There, on placement estimates, the tile clock pins were reached
at 379.5 to 402.5 ps and the top's registers at a mean of 688.6 ps, so the
tiles' registers are clocked between about 16 ps before and 7 ps after the
top's mean at SS. The arrival at the tile clock pins was not measured on the
routed layout of run top-15-skew.

Every port budget counts from the mean register clock arrival, not from the
clock pin. An input budget of 400 ps means that the chip's data may reach the
port up to 400 ps after the block's registers see the clock edge, so the
chip must clock its own launching and capturing registers in step with the
block's insertion delay. The budgets hold in every mode. Each input is timed
with a ``BUFx2_ASAP7_75t_R`` driver and each output with a 10 fF load.
Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derating (10% on
the SRAMs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min to max
     - Output delay, min to max
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - 0 to 400 ps
     -
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``s_axis_tready``, ``pwr_off_ack``,
       ``pwr_tiles_ready``
     - ``clk``
     -
     - 0 to 400 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0 to 2.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 0 to 2.0 ns
   * - ``scan_in``
     - ``clk``
     - 0 to 5% of the period (44 ps) in ``func`` and ``tiles_off``, 0 to a
       quarter of the period (1.25 ns) in ``shift``
     -
   * - ``scan_out``
     - ``clk``
     -
     - 0 to 5% of the period (44 ps) in ``func`` and ``tiles_off``, 0 to a
       quarter of the period (1.25 ns) in ``shift``
   * - ``rst_n``, ``pwr_off_req``, ``pwr_sw_good``
     - asynchronous
     - at most one ``clk`` period (888 ps, 5.0 ns in shift), no hold check
     -
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0 in ``func`` and ``tiles_off``, at 1 in ``shift``
     -

The block takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` four ``clk`` edges
(3,552 ps) after the first synchronizer stage samples ``reg_req``, so the
constraints bound each path from ``reg_clk`` to ``clk`` to 3.5 ``clk``
periods (3,108 ps), the 2.0 ns input budget included. The read data is
taken into ``reg_clk`` two ``reg_clk`` edges (8,000 ps) after the acknowledge
can first be seen there, and that path is bounded to one ``reg_clk`` period.
Neither crossing has a hold check. In ``tiles_off`` the tile clock gates and
the clamps are held closed.

Top sign-off run 09 (run top-15-skew) read the following timing and clock
results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, ``func`` and ``tiles_off``, SS
     - +3.2 ps on the enable of ``gen_tile_clock[3].u_clock_gate`` in both
       modes. Outputs +19.8 ps in ``func``, worst ``scan_out[22]`` from tile
       3's ``iso_n_tile`` register, and +186.9 ps in ``tiles_off``
   * - Hold, every mode, FF
     - +4.6 ps (an internal path), outputs +41.9 ps
   * - Setup, ``shift``, SS
     - +1,728 ps
   * - Port register skew, ``clk``, ``func``
     - 18.4, 22.4 and 36.1 ps at SS, TT and FF against 44.4 ps
   * - Port register skew, ``clk``, ``tiles_off``
     - 18.4, 14.5 and 15.3 ps at SS, TT and FF against 44.4 ps
   * - Port register skew, ``reg_clk``
     - 39.9 ps at SS against 200 ps
   * - Clock pin slew, TT
     - 47.2 ps against 60 ps
   * - Signal slew, every mode and corner
     - No pin over 0.32 ns, worst 0.313 ns at SS

Its crossing check passes in ``func`` and ``tiles_off``. Every crossing has
an entry, and every register clock pin that can switch takes a clock of the
SDC.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Crossings
   * - ``rst_n``
     - reset, two flip-flops in each clock
     - 2
   * - ``pwr_off_req``, ``pwr_sw_good``, ``reg_req``, acknowledge level
     - two-flip-flop synchronizer
     - 4
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``, read data
     - qualified by the request and acknowledge
     - 81
   * - ``reg_rdata`` into ``scan_out``
     - listed with a reason and not verified, because only the tester reads
       ``scan_out``, in shift
     - 1

Reading the tile's LEF
----------------------

The tile's LEF is one obstruction over the whole tile on M1 to M5 and M8,
with its 253 signal pins on M5 along the top edge and its VDD_SW and VSS pins
on M8. It has no obstruction on M6 and M7, because the top routes across the
tiles on those layers between the tile's own shapes. The tile routes its
signals on M2 to M5, so its M6 and M7 carry only its power straps. A tool
that reads the tile's LEF (a router, an extractor or a DRC run on the top's
DEF) must also read ``dre_tile_open_shapes.csv``. Each line gives a layer and
a rectangle (``layer,x0,y0,x1,y1`` in um, in the tile's own coordinates), and
you add it as an obstruction at every tile instance. For the tile of run
tile-13-skew the file holds 56 straps on M6 and 46 on M7, each also on the
cut layer above it (V6 or V7). Every tile is placed upright (``R0``), so the
offset is the instance's origin in the DEF. A tool that reads the LEF alone
sees the open layers free over the tiles and can short a wire to the tile's
straps.

Scan and test mode
------------------

The design is full scan with 47 chains, and each chain stays inside one tile
or inside the top. Ports ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 6 are
the top's chains, and chain j of tile t uses port 7 + 5t + j. The ASAP7 scan
flip-flop has only an inverted output, so each chain inverts the shifted bit
once per flip-flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shifted data at ``scan_out``
   * - Top, 0, 1, 3 and 5
     - 1,389 each
     - inverted
   * - Top, 2, 4 and 6
     - 1,390 each
     - true
   * - Tile, chains 0 to 3 of each tile
     - 1,371 each
     - inverted
   * - Tile, chain 4 of each tile
     - 1,372
     - true

Chain 4 of the top ends in its run of ``reg_clk`` flip-flops, behind a
``DLLx1`` lockup latch clocked by ``clk``. The lengths are those of the final
netlists of runs tile-13-skew and top-15-skew, on which ``make scan-sim``
shifts a random stream through every chain intact (47 of 47 chains).

To shift, set ``scan_en`` and ``test_mode`` to 1 and run ``clk`` and
``reg_clk`` at up to 200 MHz. ``test_mode`` enables every clock gate and
holds the tile clamps open, so VDD_SW must be on. In functional operation
hold both at 0.

Resets
------

``rst_n`` is the only reset input, active low and asynchronous at the port.
It is synchronized into ``clk`` and ``reg_clk`` by two flip-flops each, and
every flip-flop of the design resets synchronously. Hold ``rst_n`` low for
at least 8 ``reg_clk`` cycles (32 ns) with both clocks running. Each domain
leaves reset 3 of its own clock cycles after ``rst_n`` rises, and no port
accepts a transfer while the logic behind it is in reset.

The tiles have a reset of their own, driven by the power sequencer and not by
``rst_n``. It is held for at least 16 ``clk`` cycles with the tile clocks
running, and it clears the tables, so every power-up of VDD_SW and every
``rst_n`` must be followed by a reload of the tables.

Deviations
----------

The block deviates from the requirements as follows.

* The longest match is 256 byte positions. A longer candidate is dropped with
  its bytes kept and counted in ``DROPPED``.
* The board must keep ``pwr_sw_good`` high while the tiles are ready.
* Beats keep their lanes, so a row whose last beat is partial takes a whole
  cycle for it. The rate of eight bytes per cycle holds for rows sent in
  whole beats.
* ``NSTATES`` is 20, not the planned 16, within the accepted range of 12 to
  20.
* The top has 33,798 cells of its own after synthesis (top sign-off run
  09), against an estimate of 17,000 and under the ceiling of 34,000.
* Each level was extracted alone, so no timing run holds the coupling
  between a top wire on M6 or M7 and the tile's wires below it. With every
  free M6 and M7 track over the tile of run tile-13-skew filled by floating
  wires (``scripts/tile_top_fill_margin.py``), the tile's worst setup at SS
  falls from +13.36 to +9.66 ps, and its worst hold at FF reads +7.34 ps
  against +7.22 ps. With the fill's capacitance counted twice, as for a
  neighbour switching against the tile wire, setup reads -0.94 ps.
* Sign-off's DRC of the top draws a sample of windows, not the whole die
  (621 of 3,102 windows in top sign-off run 09).
* The hand-off has no LEF or Liberty of the top itself. The chip must take
  the block from its GDS, netlist, SPEF and SDC.
