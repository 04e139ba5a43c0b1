Top run 11: a third timing ECO round on run top-10-eco2
=======================================================

This run starts from the routed database and extraction of run
top-10-eco2's fifth run (``6_eco2.odb``, ``6_eco2.spef``), the data that
sign-off run 05 judged (setup -24.4 ps at SS on two clock-gate enables, hold
-12.1 ps at FF on one tile input, one pin 6 ps over the slew limit at SS),
and runs the third ECO round on it (``make top-eco3``,
``flow/top/eco.tcl`` with ``ECO_ROUND=3``, 14 threads).

Probe on round 2's result
-------------------------

Two probe sessions (scratch scripts, not committed) read round 2's database
with every net estimated from placement and the extraction read over it, as
the ECO does.

The skid gate's enable. The worst path runs from ``s_axis_tkeep[3]`` (400 ps
outside, counted from a reference register clocked at 605.2 ps at SS)
through two hold buffers of round 1 (``hold17471``, ``hold17184``, 42.5 ps
together), the port's input buffer, two OR4, a NAND3 and an AOI21x1 that
drives the enables of the gate's three copies (11.4 fF, a 131 ps edge) into
``u_axis_in.u_skid_gate.u_icg_bay_0/ENA``. The gate's clock pin stands at
438.3 ps, and the gate (``ICGx1_ASAP7_75t_R``, from ``dre_clock_gate``)
wants 76.2 ps of setup at that edge. Every bit of ``s_axis_tkeep`` has two
such hold buffers ahead of its input buffer; the skid and beat registers'
branches behind the input buffer have hold buffers of their own.

.. list-table:: Setup slack at the three copies' enables, SS, func
   :header-rows: 1

   * - Edit (cumulative)
     - ``u_icg``
     - ``u_icg_bay_0``
     - ``u_icg_bay_4``
   * - Round 2's result, its extraction
     - +0.4 ps
     - -21.9 ps
     - +52.0 ps
   * - The three copies as ``ICGx1_ASAP7_75t_L``
     - +18.0 ps
     - -4.3 ps
     - +69.6 ps
   * - As ``ICGx1_ASAP7_75t_SL``
     - +21.6 ps
     - -0.7 ps
     - +73.2 ps

The kit's Vt flavours of a cell share one layout (their LEF files differ in
nothing else), so the swap keeps every wire. On placement estimates alone
(not the extraction), a BUFx6f after the AOI21 lost 4.3 ps, and taking out
one bit's two hold buffers gained 0.8 ps, since the next bit's path then
bound; with them out, ``skid_keep[3]`` D read -7.8 ps of hold at FF.

The tile input's hold. ``scan_in[38]`` passes round 2's hold buffer
``hold29404`` and ``wire10585`` (BUFx12f), whose 32.9 fF wire gives a 228 ps
edge at ``u_tile_6/scan_in[1]``: -11.7 ps in func and -12.0 ps in shift at
FF, with 432 ps of setup at SS. A hold buffer behind that wire would drive it
alone.

Tile inputs in general. 110 of the tiles' input pins read less than 15 ps of
hold at FF in the top alone. Flat timing of sign-off run 05's data read
-4.1 ps into ``u_tile_1``'s ``ts_state`` register, which the top alone
passes on the tile's views (the two disagree at the tiles' pins by 8 to 16 ps,
not traced).

Round 3
-------

In order (commit 60fc77c, after 1d5d3e4, 8c1fc8e and ff355a5):

1. The three copies of the skid gate become ``ICGx1_ASAP7_75t_SL``.
2. Every hold buffer (``hold*``) in the fan-in of their enables comes out:
   21 buffers, the loads of each moved to its input net.
3. Two ``BUFx2_ASAP7_75t_R`` go between ``hold29404`` and ``wire10585``, at
   the port.
4. Round 2's generic repairs: setup by sizing and Vt swaps only (margin
   15 ps), the hold-buffer procedure of ``eco_hold_buffers.tcl``, drivers
   sized for slew, sizing again.
5. Hold repair with the test controls free, with the hold uncertainty at the
   tiles' eight clock pins raised from the SDC's 8 ps to 18 ps for that
   repair only (a pin's uncertainty replaces the clock's; tried on a
   two-register netlist first: 2.7 ps to -7.3 ps and back). The repair's own
   5 ps margin comes on top. Sign-off reads the SDC unchanged.

The first three starts stopped in the edits, each after about 4 minutes:
``all_fanin`` is not a command of OpenROAD's shell (``get_fanin`` is);
``remove_buffers`` right after the swaps stopped with EST-0104 (inconsistent
parasitics state); with the estimates made again, ``remove_buffers`` stopped
with GRT-0703 (no segment of the routing at the pin's position), since the
incremental global route had read the port net's routed wire. The buffers
are now taken out by hand (loads moved, buffer and its net destroyed), as
round 2 moved a clock pin.

The fourth start's log (``logs/6_eco3_1.log``):

.. code-block:: text

   timing round 3, on round 2's extraction, func: setup WNS -21.9 ps, TNS -21.9 ps at SS, hold WNS -12.0 ps, TNS -12.3 ps at FF
   eco: skid gate enables' setup slack, before the edits: u_axis_in.u_skid_gate.u_icg/ENA 0.4, u_axis_in.u_skid_gate.u_icg_bay_4/ENA 52.0, u_axis_in.u_skid_gate.u_icg_bay_0/ENA -21.9 ps
   eco: 21 hold buffers out of the skid gate's enable fan-in: hold17134 hold17142 hold17157 hold17184 hold17203 hold17290 hold17299 hold17301 hold17424 hold17435 hold17440 hold17471 hold17475 hold17476 hold17514 hold17804 hold17805 hold17880 hold17993 hold18220 hold18221
   eco: two BUFx2_ASAP7_75t_R between hold29404 and wire10585
   eco: skid gate enables' setup slack, after the edits: u_axis_in.u_skid_gate.u_icg/ENA 51.0, u_axis_in.u_skid_gate.u_icg_bay_4/ENA 102.6, u_axis_in.u_skid_gate.u_icg_bay_0/ENA 28.6 ps
   timing after round 3's named edits, func: setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS -22.1 ps, TNS -114.9 ps at FF
   [INFO RSZ-0051] Resized 11 instances: 4 up, 0 up match, 0 down, 7 VT
   eco: slew pass 1: 1 pins over the limit at SS, 1 drivers
   eco: slew pass 2: 0 pins over the limit at SS, 0 drivers
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   eco: hold uncertainty 18 ps at the tiles' clock pins: worst hold at a tile input -0.2 -> -10.2 ps
   [INFO RSZ-0046] Found 138 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 144 hold buffers.
   hold repair pass 1: WNS -22.1 to 5.0 ps
   timing after round 2's repairs, before routing, func: setup WNS 9.5 ps, TNS 0.0 ps at SS, hold WNS 5.0 ps, TNS 0.0 ps at FF
   eco: 1 nets with markers from the detailed route: eco2_net_129203
   eco: wires taken off 157 nets

(The line "after round 2's repairs" is the label that rounds 2 and 3 share.)
The hold-buffer procedure found no setup-failing path through a hold buffer
after the edits. Round 2 took the wires off 277 nets; this round 157.

Routing and the stage's timing
------------------------------

The router (keep-off strips on M4 and M6 along the notch, as in round 2)
read 1,455 markers after its 0th pass, then 333, 320, 9, and 1 from the 4th
pass to the 31st; the 32nd (stubborn tiles) left none. Detailed routing took
1 h 48 min (round 2's fifth run: 3 h 59 min from 7,955 markers), peak
33.1 GB; the whole stage 7,627 s. The stage's own timing on a fresh
extraction (``6_eco3.spef``):

.. code-block:: text

   detailed route: 0 violations
   check_supplies: every supply pin is connected
   timing after the ECO, func: setup WNS 13.4 ps, TNS 0.0 ps at SS, hold WNS 4.5 ps, TNS 0.0 ps at FF
   timing after the ECO, shift: setup WNS 2328.8 ps, TNS 0.0 ps at SS, hold WNS 4.5 ps, TNS 0.0 ps at FF
   stage time: 7627.22 s wall, 33869176 kB peak memory

The final stage (``make top-final TOP_FINAL_FROM=6_eco3``, now the default)
wrote the netlist, DEF, SPEF and the GDS with the tile merged, and the
whole top sign-off run 06 followed on them.
