Top level through placement
===========================

This run takes ``kuching_dre`` from synthesis to legal placement on the
L-shaped floorplan, with the tile's views written from the tile's placed
database (111.456 x 69.660 um). Timing is at the slow corner with ideal clocks,
5% derates and 27 ps of setup uncertainty, and parasitics are estimated from
placement. The target after placement was a worst setup slack no worse than
-45 ps in func.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesized netlist
     - 32,946 cells, 9,590 flip-flops, 126 clock gates (LVT 29.3%, SLVT 6.8%)
   * - Die
     - 583.632 x 415.260 um, notch 453.600 x 322.920 um
   * - Top's cells after placement
     - 39,843 instances (2,101 more than after the floorplan, from buffers
       and the lockup latch); 6,150 um2 of cells and taps on 28,236 um2 of
       rows, 21.8%
   * - Scan chains
     - 6, of 1,598 or 1,599 flip-flops; chain 4 ends in the reg_clk run behind
       ``scan_lockup_4``
   * - Bumps
     - 10 VDD, 18 VDD_SW, 14 VSS; 267 feed points
   * - Grid
     - VDD, VDD_SW and VSS each in one piece; no grid shape in the notch
   * - Setup, func and tiles_off
     - WNS +8.5 ps, TNS 0
   * - Setup, shift
     - WNS +1,872.7 ps
   * - Hold, ideal clocks
     - +12.4 ps in func and tiles_off, +40.8 ps in shift
   * - check_setup
     - Clean in func and tiles_off
   * - Early sign-off on ``4_place.odb``
     - PARTIAL, with lock, placement (taps), sdc, constrained and exceptions
       passed in func, tiles_off and shift

The worst func path runs from a clock-gate enable register in ``u_compose``
through four placement buffers (fanouts 3 to 51) to ``u_compose.pair_map``:

::

  u_compose.gen_prefix[0].u_prefix_gate.enable$_SDFF_PN0_/QN   71.2
  place10788/Y (BUFx6f, fanout 51)                             228.2
  place8042/Y (BUFx6f, fanout 34)                              445.2
  u_compose.pair_map[25]$_DFF_P_/D                             816.8
  data required time                                           825.2
  slack (MET)                                                    8.5

Runtimes on 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Tile views, each of four
     - 1 to 16 s
     - 0.5 GB
   * - Synthesis
     - 59 s
     - 0.2 GB
   * - Floorplan
     - 16 s
     - 0.5 GB
   * - Power grid (about 100 s of it in check_power_grid)
     - 148 s
     - 1.7 GB
   * - Placement, stitch and repair
     - 375 s
     - 1.4 GB

Placement in the flow's mode
----------------------------

The first placement of this kind (on an earlier RTL of 66,550 cells and an
earlier tile of 98.928 x 61.830 um) was placed and repaired in the SDC's flow
mode, which leaves ``scan_en`` and ``test_mode`` free. In that tile view the
``scan_en`` pin carried 8 pF unbuffered, so the worst path ran from
``scan_en`` into a tile at -9,708 ps, and timing-driven placement weighted the
nets for that path. After placement, func read -136.6 ps, on the carry's two
chained selects:

::

  ts_state[22]$_SDFFE_PN0P_/QN                                  90.1
  place12913/Y (BUFx6f_ASAP7_75t_L)                            264.5
  ts_state[36]$_SDFFE_PN0P_/D                                  960.5
  slack (VIOLATED)                                            -136.6

Placement, repair and the timing-driven weights now use func, where both test
inputs are held. On the same netlist and tile, only 7 endpoints then failed
before ``repair_timing``, and it cleared them with 6 Vt swaps and 1 buffer.

.. list-table::
   :header-rows: 1

   * - Placement mode
     - func WNS
     - func TNS
   * - flow (test inputs free)
     - -136.6 ps
     - -693.8 ps
   * - func
     - +11.9 ps
     - 0

The run recorded above repeats the func placement on the present RTL and tile.

Not checked
-----------

* Clocks are ideal, so hold and the port budgets' reference to the mean clock
  arrival wait for the clock tree.
* The tile views come from a placed tile with an ideal clock. Its ``clk`` pin
  reads 310 fF, and the model has no clock insertion delay yet.
* The static drop with the bumps above has not been analysed. It needs the
  workload's power of both levels.
* ``[[crossing]]`` entries name the register port's synchronizers and held
  data; they are checked only by a whole sign-off run.
* In shift, OpenSTA passes no clock through a clock gate whose ``SE`` is 1,
  so 4,567 gated endpoints read as unconstrained there. Sign-off times them.
