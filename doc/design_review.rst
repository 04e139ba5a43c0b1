Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. A second set of cases came from a
later reading of the plan and the requirements. Each row gives the failing case
as it was shown, its severity, what the design does about it, and the testbench
run or flow run that covers it. Run names are those of the top-level testbench
(``+test=NAME``) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The eight tiles complete words 4k + j together. With banks split by
       word parity the stream-order read side gets one word in eight cycles,
       and the rate falls to 1 to 4.3 bytes per cycle.
     - Serious
     - Banks by chunk parity. The write side holds the group of eight words and
       writes each word in a cycle when the read side is not using its bank.
     - ``workload`` (``bytes_per_kcycle``), and an RTL assertion that no
       group is overwritten before it has been written
   * - R2
     - The stitch must see byte 31 of chunk 0 before byte 0 of chunk 1, but
       the marks arrive transposed and the SRAM words have no spare bits.
     - Serious
     - A flip-flop mark store of three windows beside the ring, read in stream
       order by the stitch, and a decision queue to the read side. Credits
       protect both.
     - ``literal`` (matches across chunk and window boundaries), ``random``,
       and RTL assertions on the mark store and the queue
   * - R3
     - With position-by-position replacement, ``a cat.`` with R ``kitten``
       leaves as ``a kit.``
     - Serious
     - The whole of R replaces each match. The tail of R is sent after the
       match's last byte while ring reads pause.
     - ``literal``, ``r32`` (R of 32 bytes on one-byte matches)
   * - R4
     - About 5 KB of buffering lets an engine that sustains 6 bytes per cycle
       at its output take input at 8 for 2,500 cycles.
     - Serious
     - The rate counts input bytes of the middle rows over the cycles between
       their output TLASTs, over at least 100,000 bytes.
     - ``workload``; the planted fault ``tests/faults/slow_read_side.patch``
       (one lost cycle in 64) gave 7874 and failed the run
   * - R5
     - A 200-byte quoted field under a 128-byte limit is never replaced,
       although the requirements set no limit.
     - Serious
     - The longest match is 256 byte positions, stated as a deviation, and
       ``DROPPED`` counts longer candidates.
     - ``long_match`` (255, 256 and 257 positions)
   * - R6
     - Closing a window only when no beat is offered never fires when the
       engine stalls itself, so a power-down drain never ends, and one-byte
       rows fill a row-length FIFO.
     - Serious
     - A partial window starts whenever the tiles are free and no beat joins
       it in that cycle, whatever the reason. Row flags travel with the beats.
     - ``short_rows``, ``power``
   * - R7
     - A sequencer that reads ``pwr_sw_good`` as a level releases the clamps
       too early. One that waits for an edge never powers up after ``rst_n``.
     - Serious
     - A four-phase handshake with a defined order, and ``rst_n`` puts the
       sequencer in the off state.
     - ``power``, ``reset``, and the four-state power-down simulation
   * - R8
     - Tables written while the tiles are off are lost, and rows then run on
       cleared tables with no error.
     - Serious
     - Table writes are refused unless the tiles are ready and the engine is
       idle. The tile reset clears ``LOADED``, which ``s_axis_tready`` needs.
     - ``power``, ``regs``
   * - R9
     - A BIST start during a long row loses the row or fails a good SRAM.
     - Moderate
     - BIST starts only when the engine is idle, else ``BIST_REFUSED``, and
       input is held while it runs.
     - ``regs``
   * - R10
     - The tile drops 1.8% and the top 1.6%. Each passes 2.4% alone, but the
       cells see 4.25% at 1.25 times the heaviest load.
     - Serious
     - The locked limits split the drop: 0.8% in the tile and 1.6% in the
       top.
     - Static IR in the sign-off run of each level
   * - R11
     - A literal pattern on random text leaves most trackers idle, so power
       and IR are measured under the heaviest load.
     - Serious
     - The workload sends random bytes through a table in which every
       transition changes state, with matches longer than R.
     - ``workload`` activity in the power check of both levels
   * - R12
     - Four chains per tile cannot match the top's chain length within 1%,
       and the top's flop count moves with every change.
     - Moderate
     - Chain counts are set at trial synthesis. Chains within a level differ
       by at most one flop, and the levels lie within 5%.
     - The floorplan and scan check, and the scan shift simulation
   * - R13
     - A tile outline sized from synthesized cells at 58% ends at 62 to 70%
       once scan, the clock tree and repair are added.
     - Moderate
     - The outline is sized from a trial run with scan and margins.
     - The utilization check on the final tile database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With R empty and matches on chunks 1, 3, 5 and 7, the read side skips
       the odd chunks after a stall and reads bank 0 for 16 cycles, so a write
       group for bank 0 cannot be written before the next group replaces it.
     - Serious
     - A bank is reserved for writes when its pending words equal the cycles
       left before the next group can arrive. The read side waits meanwhile.
     - ``skip_odd`` with output stalls, and the RTL assertion of R1
   * - S2
     - Table and R writes were accepted while rows were still in flight, so
       a finished row waiting behind a stalled output ran on the new tables.
     - Serious
     - Table, R and ``RLEN`` writes are performed only when the engine is
       idle, and each clears ``LOADED``.
     - ``regs``
   * - S3
     - A finished row is held when the next row's first beat follows at once
       and then the source pauses, because the window never closes.
     - Serious
     - The start rule looks at every cycle, not only the cycle after a row
       end, so the window starts at the pause.
     - ``short_rows`` (row A, one beat of row B, then a pause)
   * - S4
     - Row ends had no marker of their own, so a row that filled a window
       exactly waited for the next row, and empty rows disappeared.
     - Serious
     - The row end travels with its beat through the tile and the mark store.
       An empty row is a beat of its own and leaves as one beat with
       ``m_axis_tkeep`` of 0.
     - ``short_rows``, ``every_length``
   * - S5
     - One idle cycle after each 288-byte row closes the next window after 4
       beats, so tile 0 works alone and the rate falls to 4.5 bytes per
       cycle.
     - Serious
     - A partial window waits while the tiles are busy and starts early only
       when they are free.
     - ``rate_gap`` (``gap_bytes_per_kcycle``)

Review of the specification
---------------------------

The specification changed the plan in places (beats keep their lanes, the top
mark store holds three windows, the carry has no row-start select), so it was
reviewed the same way, against the requirements only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A source sending one beat every 40 cycles fills the 16 ring windows with
       one-beat windows of an undecided candidate. The beat that decides it
       waits in the open window, which can never start.
     - Serious
     - The ring is allocated in units of 8 words, so a one-beat window takes
       one unit and a candidate's 34 beats fit in the ring's 64 units.
     - ``short_rows`` (slow source phase)
   * - A2
     - Empty beat slots of partial windows, if queued, fill the 64-entry queue
       before a candidate is decided, and if counted as positions, drop a
       200-byte match.
     - Serious
     - Empty slots carry no positions and are not queued or written to the
       ring.
     - ``short_rows``, ``rate_gap``
   * - A3
     - ``IDLE`` defined by bytes never rises after a row that is wholly
       deleted, and rises early while an empty row is in flight.
     - Moderate
     - ``IDLE`` is defined by rows and windows in flight.
     - ``regs``, ``power``
   * - A4
     - Offsets counted in positions turn ``ab`` across a hole with R ``XYZ``
       into ``XZ``.
     - Moderate
     - Offsets count kept bytes, and the tail starts at R[m] for a match of m
       kept bytes.
     - ``short_rows`` (sparse keep)
   * - A5
     - Stale chunk-buffer bytes in hole slots pass the released clamps as
       unknowns after power-up.
     - Moderate
     - A hole gives 0 on ``out_byte``, ``out_start`` and ``out_end``, and the
       tile reset clears every output.
     - Four-state power-down simulation
   * - A6
     - A ``CTRL`` write of ``BIST_START`` also wrote ``LOADED``, and clearing
       ``LOADED`` mid-row stopped input for good.
     - Moderate
     - ``BIST_START`` leaves ``LOADED`` alone, and clearing ``LOADED`` needs an
       idle engine.
     - ``regs``
   * - A7
     - A start in lane 7 followed by beats that keep lanes 0 to 6 is decided
       after 34 words, not 33.
     - Minor
     - Sizes corrected to 34 words, still inside 64 entries. Rule 1 applies
       only at a kept byte.
     - ``long_match``
   * - A8
     - Counted from the tracker update, the budget was 10 cycles, not 9.
     - Minor
     - The window end is defined at the tracker update, and the tile asserts
       ``ts_valid`` at most 9 cycles after ``map_valid``.
     - Tile assertion in every run
   * - A9
     - Refusal and collision rules left outcomes open (``RLEN`` of 0x40,
       ``TRANS`` bit 7, writes to read-only registers, power-off at the start
       of a row, ``rst_n`` mid-row).
     - Minor
     - Each outcome is stated in the interface document.
     - ``regs``, ``reset``
   * - A10
     - Rows whose length is not a multiple of 8 cannot reach 8 bytes per
       cycle, because each beat takes a cycle.
     - Minor
     - Stated as a deviation. The rate holds for rows in whole beats.
     - ``every_length`` (``input_stall_cycles``)

Review of the top's clock distribution and elbow grid
-----------------------------------------------------

The clock distribution along the L and the elbow's grid (doc/floorplan.rst,
Top, "Clock tree" and "Power grid") changed the plan, and were reviewed by a
reviewer who had no part in them, with the requirements and the revised plan
only. The reviewer estimated wire delays from the plan's own step delays and
drops from a resistive mesh of the L. Rows C4 to C6 are judged by the next
complete sign-off run of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's budget gave 110 ps from tap to tile pin for tiles 4 to 7, so
       tile 7's pin would stand at 403 to 419 ps and L would have to be 606
       to 622 ps, not 555 ps.
     - High
     - The 110 ps included delay buffers. Before alignment the tap to pin
       delay is 55 to 70 ps up the trunk, and the farthest pins are tile 3's
       and tile 7's at about 352 ps. The budget table is corrected.
     - Clock tree stage log of run top-09-build (``clock built``: tile 7's
       pin at 356.6 ps, target 559.5 ps)
   * - C2
     - Alignment is done at SS only. Wire delay does not scale with the
       cells, so at FF the far tiles' registers drift up to about 37 ps
       later than the elbow's, and tile chain ends are port registers.
     - Medium
     - Not changed in the tree stage. Sign-off's ``clocks`` check measures
       port skew at every corner; a miss there moves the alignment to the
       worse of SS and FF. On run top-09-build port skew is 35.7, 40.2 and
       43.3 ps at SS, TT and FF against 44.4 ps: the case holds, and passes
       with 1.1 ps to spare at FF.
     - ``signoff --only clocks`` on run top-09-build
   * - C3
     - Registers in different bays share only the root and part of a trunk.
       With 5% derates at FF, scan links between clock groups need 15 to
       85 ps of added delay, about 4,400 hold cells in the top.
     - Medium
     - Hold repair adds data delay. Trial 8 of run top-08-tree-trial needed
       438 hold buffers to reach +5 ps in flow mode. Stitching by clock
       group within each sector, as the tile does, is left open.
     - Clock tree stage log of run top-09-build (hold repair passes)
   * - C4
     - VDD at ``u_sram_0`` reads 1.85% at 4.0 mW per SRAM, and about 2.5% at
       the 5 mW that the requirements' heaviest load gives. M8 and M9 carry
       most of the conductance, so denser M5 to M7 cannot close it.
     - High
     - Open at the time of this review; see the Power grid section of
       doc/floorplan.rst for the grid of the build.
     - Next sign-off run of the top (``ir``)
   * - C5
     - All four bumps over tile 7 are VDD_SW, so tile 7's VSS current
       crosses the arm on the tile's own M8: about 20 mV (2.8%) on VSS.
     - High
     - Open at the time of this review; see the Bumps section of
       doc/floorplan.rst.
     - Next sign-off run of the top (``ir``)
   * - C6
     - The top's drop analysis loads each tile with its workload power
       (8.72 mW), the tile's own analysis with a vectorless 98.5 mW. The plan
       does not show that the workload is the heaviest load.
     - Medium
     - Open. Sign-off's ``ir`` check takes its own load; the two levels'
       figures are compared in the next sign-off runs.
     - Next sign-off runs of both levels (``ir``, ``power``)
   * - C7
     - An SRAM hung on the nearest register leaf may land on a gated leaf
       and see edges only when that word loads.
     - Medium
     - The stage looks for leaves below the elbow's ungated local root only,
       and gives each SRAM a copy of that leaf's buffer.
     - Clock tree stage log of run top-09-build (``clock: u_sram_*``)
   * - C8
     - The plan's derivation uses 0.401 ohm per square for M8 and M9, the
       drop analysis 0.336 and 0.356.
     - Low
     - One figure to be used in both (Power grid section).
     - Documentation

Faults found by the project's own checks
----------------------------------------

These were found after the reviews above, by the project's own checks and
probe sessions, not by a reviewer.

.. list-table::
   :header-rows: 1

   * - Item
     - Fault and failing case
     - Severity
     - Fix
     - Run that covers it
   * - F1
     - The tile's timing views were written on an extraction made in the view
       session, which left the tile's wires out of its timing: the registers'
       mean clock arrival read 202.9 ps at SS and 118.3 ps at FF, where the
       tile's final SPEF gives 288.0 and 166.6 ps. Hold into the tiles read
       +15.8 ps at the top alone and -27.7 ps in flat timing
       (``u_tile_1/ts_state[2]``, sign-off run 04's data).
     - High
     - The views read the tile's final SPEF and the edge that the top's
       clock gate gives the tile's pin (``flow/top/tile_views.tcl``). The
       top's tree of run top-09-build was aligned on the old figure and was
       not rebuilt.
     - Flat timing (``make flat-sta``) after run top-10-eco2
   * - F2
     - In the flat netlist the SDC's mean clock arrival counted the tiles'
       registers, so flat timing moved every port budget by about 120 ps and
       read setup -168.1 ps on a stream input that the top alone passes.
     - Medium
     - Flat timing takes the reference pins of the top's own sign-off run.
     - Flat timing after run top-10-eco2
   * - F3
     - The first timing ECO timed the nets it changed or added on wire-load
       models (EST-0027): it read -15.5 ps before its reroute and -131.9 ps
       after.
     - High
     - Round 2 estimates every net from placement under the extraction, and
       repairs setup by sizing and Vt swaps only.
     - Run top-10-eco2
