Tile run 01: reset tree at placement
====================================

This was the first placement of the tile RTL with ``NSTATES`` at 16, on a
trial outline of 101.088 x 63.180 um. Synthesis gave 15,602 cells (2,649.9 um2,
5,651 flip-flops). Placement ended 62 ps short of setup, on the reset.

The five worst paths all start at ``rst_n``. The tile reset is synchronous and
reaches every flip-flop, and its port keeps only half of the period, so the
slew repair left a chain of eight buffers behind the input buffer::

    444.0  444.0 v input external delay
     42.0  488.5 v input2446/Y (BUFx2_ASAP7_75t_L)
     46.2  534.7 v load_slew907/Y (BUFx12f_ASAP7_75t_R)
     ...
     38.4  800.7 v load_slew897/Y (BUFx12f_ASAP7_75t_R)
                             -62.0   slack (VIOLATED)

The fix was a setup repair (``repair_timing -setup``) between the electrical
repair and legalization. It resized and rebuffered the tree and left the design
with positive slack. Hold was not touched.

.. list-table::
   :header-rows: 1

   * - Placement stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cell area
   * - Without setup repair
     - -62.0 ps
     - -434.7 ps
     - 21.7 ps
     - 3,130.7 um2
   * - With setup repair
     - 3.8 ps
     - 0
     - 21.7 ps
     - 3,129.8 um2

Timing is at the SS corner with ideal clocks, 5% derates and 27 ps of setup
uncertainty. Routing was not attempted.
