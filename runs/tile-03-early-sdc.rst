Tile run 03: clock port driver in the early sign-off
====================================================

The first early sign-off run of the tile constraints, on the placed database,
failed only the SDC check::

    FAIL  sdc          18 of 20 items passed, 99 s
            fail driver/func: clk: no set_driving_cell for both edges, min and max
            fail driver/shift: clk: no set_driving_cell for both edges, min and max

The constraints had left the clock port without a driving cell. Every input,
the clock included, now gets ``BUFx2_ASAP7_75t_R``, and the configuration
names that driver for ``clk`` in its own port entry. The next run was PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed.

Note that the block's timing views, when they are written, should come from a
session without the clock port's driving cell, which would otherwise be
counted into every arc of the view.
