Design review
=============

The plan was reviewed against the requirements before design work began, and
again later on a second reading. Each finding below gives the case that fails,
its severity, the fix in the specification, and the test or run that covers
it. Testbench runs are named by their plusargs (see :doc:`verification`).
Layout runs are recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Tile 0 passed its plain west register east, so at three taps tile 1's
       oldest tap took slot 7 of the current word, six symbols in the future
       (tiles 1 and 2 at four taps).
     - high
     - A wrap register in series before each west register, selected by
       ``first_slot``, so tile 0's west registers and east lanes carry the last
       valid word.
     - ``+test=slots`` compares slots 0 to 2 bit for bit across word
       boundaries; ``make bench-taps`` runs every test at 2, 3 and 4 taps.
   * - R2
     - Tile 0's early taps took the previous cycle's word, valid or not: an
       unwritten SRAM entry after reset, bus garbage after a gap, and from
       there X or garbage in a coefficient row.
     - high
     - Wrap registers load only on a valid lane and are cleared by reset.
       Invalid words are zeroed at the delay buffer's read register. Windows
       span the stream of valid words.
     - ``+test=gaps`` (one-cycle and long gaps), ``+test=first`` (a valid word
       at the first accepting edge), ``make reset-x`` (four-state reset from
       X at the RTL) and ``make reset-x-tile`` (the routed tile).
   * - R3
     - A two-flop synchronizer on ``hresetn`` held the slave in reset for two
       cycles after release, so the first transfer after reset completed with
       OKAY and was lost.
     - high
     - Release of ``hresetn`` acts at once (it is synchronous to ``hclk``);
       only its assertion is synchronized. The first accepting edge after
       ``rst_n`` is stated.
     - ``+test=first``: an AHB write and read at the first ``hclk`` edge with
       ``hresetn`` high, and a sample at edge ``k + 4``.
   * - R4
     - Neither domain saw the other's reset. A preload in flight during a
       compute reset left ``ahb_readyout`` low or replayed the request, and a
       compute reset alone left a stale fabric copy of the NCO word.
     - high
     - Each reset state is synchronized into the other domain, configuration
       lives only in the ``clk`` domain, compute-side accesses during a compute
       reset get ERROR, a cut handshake is abandoned on both sides, and the
       minimum reset lengths cover one round trip.
     - ``+test=resets``: each reset alone and both together at minimum
       length, from a random start state, swept over every cycle of a
       transfer.
   * - R5
     - Tile coefficient rows were written only on an update and their clock
       gates stayed shut in reset, so tiles kept stale or X coefficients and an
       idle preload never reached them.
     - medium
     - Row ``n mod 4`` is broadcast every cycle, and the synchronous reset is
       in every clock-gate enable.
     - ``+test=preload`` (preload while idle, then traffic), ``make reset-x``
       and ``make reset-x-tile``.
   * - R6
     - Flooring ``(e x) >> mu`` biased every update by half an LSB; a one-tap
       model settled at 39.0 against an optimum of 25.6.
     - high
     - Round to nearest with ties away from zero before the subtraction.
     - ``+test=adapt``: a long adaptation run compared with the model through
       coefficient readback.
   * - R7
     - Unscaled power terms made one LSB of ``c_px`` worth about 96 output
       LSBs, so that loop was unstable or stuck.
     - high
     - ``p = (dI**2 + dQ**2 + 64) >> 7``, saturated to 127, used alike in the
       MIMO, the gather and the update.
     - ``+test=power``: a channel with a power-dependent term that the LMS
       learns.
   * - R8
     - Configuration crossed from ``hclk`` with no stated landing edge, so the
       model could not stay bit-exact across an NCO, step or preload write, and
       there was no way to hold adaptation.
     - medium
     - Landing edges are stated (and their silicon window, see S4), the NCO
       advances only on valid words, ``ADAPT_EN`` is added, and the preload
       rule covers updates in flight.
     - ``+test=ahb`` sweeps writes over every phase of the crossing;
       ``+test=preload`` preloads against updates of the same and of another
       row.
   * - R9
     - Each block sees every eighth frame, so an NCO that counts only its own
       symbols falls behind at each frame boundary.
     - medium
     - A programmable frame phase step (replaced by the frame-length rule of
       S1).
     - ``+test=frames``.
   * - R10
     - A 500 x 100 um outline gave 31% top utilization against 53%, and its
       10 um channels and side-by-side capture SRAMs did not fit.
     - high
     - Outline from both utilization targets and 5:1, channels of 1 to 2 um
       with no cells, capture SRAMs stacked.
     - Top placement record (``runs/top_place.rst``: 54.9% at TAPS 4),
       ``make LEVEL=rxeq check-floorplan-top``, and the tile's floorplan check
       in CI.
   * - R11
     - The top's 17,000-cell estimate left out most of the tone path's 32
       real products and the update engine's 14.
     - medium
     - Slot phases factored so one table lookup a cycle serves the word; top
       re-estimated at 22,000 cells; both units synthesized alone early.
     - Cell counts by unit of the first synthesis
       (``runs/trial_synthesis.rst``: tone path 9,469, update engine 16,234 at
       TAPS 4).
   * - R12
     - The east-west buses beside the west region needed about 830 M6 tracks
       at three taps against about 900 usable, and overflowed at four.
     - medium
     - The gather carries one row's error, the tile scan chains run through
       the tiles, and M6 demand at four taps is budgeted under 80%.
     - M6 demand of the first top placement (``runs/top_place.rst``: 52% of
       the usable tracks at TAPS 4, 64% in global routing), and the top's
       routing at commit 78d9d69 (``runs/top_signoff.rst``: 111 tracks of
       overflow at global route, no violations after detailed routing, and
       sign-off's routing check passes). At commit 008b220, with the westward
       buses in the south band, 17 tracks of overflow and no violations
       (``runs/closure.rst``), and the same at commit 5d50114
       (``runs/port_buffers.rst``). On 5d50114's final layout 634 wires cross
       x = 83 um on M6 (about 70% of the 900 usable), and the north band's
       wires fill 53 to 82% of its M2, M4 and M6 tracks; the check
       ``rxeq/route/overflow`` fails on the 17 tracks, which stay open
       (``runs/route_overflow.rst``). The release run of version 1.1 reads
       the same 17 tracks (``runs/release.rst``).
   * - R13
     - The tile's IR run fed its M5 straps along their whole length while the
       top fed the tile at the same pins, so the drop along M5 was counted
       nowhere.
     - medium
     - Top M6 straps at a fixed pitch of about 10 um over the tiles, and the
       tile's analysis fed only at those crossing points.
     - Tile sign-off fed at the top's strap crossings
       (``runs/tile_signoff.rst``: 0.41%), and the top's sign-off run at
       commit 78d9d69 (``runs/top_signoff.rst``: 8.01%, against its share of
       1.4%). At commit 008b220, with the grid designed from the currents,
       3.59%, still open (``runs/closure.rst``). A trial grid with feed points
       added at the tiles' mid-height regenerated the tile's sources from the
       top's grid script and passed the tile's whole sign-off run with them
       (``runs/ir_tiles.rst``); it is not in version 1.0. The tiles' straps
       over their middle only, built in the repair stage on the routed
       layout, passed the tile's sign-off run again with 121 feed points of
       each net (0.41%) and read 1.156% and 1.275% in sign-off's drop check
       of a routed trial; the clean run of commit 2925316 left 487 nets open.
       With each repair round in a session of its own, the straps are in
       the flow from commit 579219f, and sign-off reads 1.1564% and
       1.2747% (clean sign-off run of commit 943f8f2; Static IR drop over
       the tiles), and 1.157% and 1.2753% in the release run of version 1.1
       (``runs/release.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With no frame marker, the plan took the first valid word after a gap as
       a frame start. Back-to-back frames at full rate have no gap, so the step
       was lost and a quarter-turn step swapped I and Q for a whole frame,
       which LMS does not see; an idle cycle inside a frame added a false
       step.
     - high
     - ``FRAME_LEN`` counts valid words from the first after reset, and the
       step is added at every frame boundary, gap or not.
     - ``+test=frames``: back-to-back frames and idle cycles inside a frame.
   * - S2
     - The port budgets did not fit the planned insertion (595 + 400 + 27 ps
       against 889 ps) and named no clock reference, so ideal-clock placement
       passed and the block failed once the tree was built.
     - high
     - Budgets count from the mean clock arrival at the port registers, and
       the neighbours' clocks are balanced to the block's published insertion
       at each corner (:doc:`integration`).
     - ``at_mean_arrival`` in the SDC, checked by ``signoff run --early`` in
       CI; the tile's sign-off clock check (port skew 3.8 ps,
       ``runs/tile_signoff.rst``); the top's clock check waits for its
       routing.
   * - S3
     - ``hresetn`` asserted asynchronously just before a request was raised
       could clear the address and data flops while the request flop kept its
       old level, so the compute side accepted a write of zero to address zero.
     - high
     - ``hresetn`` passes through two ``hclk`` flops and the fabric reset acts
       only while both are low, so assertion is synchronous and release
       immediate; the held address and data registers have no reset.
     - ``+test=resets``: a fabric reset in each ``hclk`` cycle around a
       configuration write, with the settings read back.
   * - S4
     - The plan promised exact ``clk`` edges for events that cross a
       synchronizer, which silicon resolves at one of two edges.
     - medium
     - The specification gives the edge as seen in simulation and states that
       silicon may take the next one; behaviour is guaranteed from the later
       edge, and software writes timing-critical settings while idle.
     - ``+test=ahb`` sweeps the ``hclk`` phase so both outcomes of each
       synchronizer occur, with the model following each.

Review of the transport change
------------------------------

The split gather, a copy of the broadcast register for each pair of tiles and
a reset register for each tile were reviewed against the plan and the
requirements alone, before the RTL changed, after the top's sign-off run at
commit 78d9d69. The review reported failing cases only. It found none in the
split gather, since the OR of two half registers loaded at ``g + 9`` equals the
OR of all eight. The broadcast copies were later dropped for routing, not for
a finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - With a reset register beside each tile, nine registers would sample
       the asynchronous fall of the synchronizer's output over about 500 um,
       so for about a quarter of assertion times the near tiles would enter
       reset one edge before the far ones. For a cycle the slots would
       disagree, and ``soft_data`` could be nonzero with ``soft_valid`` low.
     - high
     - Dropped. One register samples the fall and drives every tile, as
       before. Its hold into the tiles is closed by the clock distribution and
       the hold repair instead.
     - ``+test=resets`` (``rst_n`` asserted in mid-traffic) passes at
       ``TAPS`` 2 to 4, ``make reset-x-top`` passes on the routed top, and
       sign-off's hold at SS and FF passes in both modes at commit 008b220
       (+6.2 ps at FF, ``runs/closure.rst``).
   * - T2
     - Registers with equal inputs (the broadcast copies) can be merged by
       synthesis, which would rebuild the single register and its slew misses.
     - medium
     - Synthesis keeps equal registers (every register is kept by name). The
       copies were dropped later, so the finding no longer applies.
     - The synthesized netlist of commit 031ddbb had all four copies
       (``cup_data[0]`` to ``cup_data[575]``). Sign-off's ``rtl`` check pairs
       every RTL register with one in the netlist.
   * - T3
     - Shorter paths do not remove a hold miss. A register a few um from a
       tile pin, clocked up to 20 ps early, can still miss the tile's 0 ps
       minimum input budget.
     - medium
     - Hold is closed at its cause, the clock distribution, and by the layout's
       hold repair on a timer that agrees with sign-off.
     - Sign-off's hold passes at SS and FF in ``func`` and ``shift`` at
       commit 008b220 (+6.2 ps at FF), and so does ``make flat-timing`` at
       the top (+6.3 ps at FF, ``runs/closure.rst``).
   * - T4
     - About 600 more flops (three broadcast copies and a second gather
       register) raise the top's utilization by some 1.3 points over its 53%.
     - low
     - The copies were dropped, so only the second gather register (157 flops)
       remains. The outline stays frozen.
     - ``make LEVEL=rxeq check-floorplan-top`` passes on the placement of
       commit 008b220 (54.30%).

Review of the clocking budget
-----------------------------

The plan's section Clocks was given a budget for the block's insertion at SS
(565 ps against the limit of 595 ps) and the rules that should hold it, for
the layout after version 1.1. It was reviewed against the requirements, with
the plan alone, before any layout run. The section as it stands has every fix
below. The tests are planned on the layout that follows version 1.1 and have
not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The first rules were estimated at 570 ps, so the seven-stage trunk
       would be needed, and its block skew of about 85 ps at FF was read as a
       threat to the port registers' 44.4 ps.
     - high
     - The port registers all hang behind the tile pins, which the section now
       says. The seven-stage trunk is allowed only after a trial of its own
       shows the port registers within 35 ps at FF.
     - Sign-off's port skew at SS, TT and FF, and the clock check's block
       skew, on the routed layout.
   * - C2
     - The budget's rows did not say where they start, and added up to
       567.5 ps with the port driver counted apart. No row bounded the
       groups' latest flop.
     - medium
     - Every row counts from the ``clk`` port with the driver. The tile pins'
       budget is 383 ps, and a row gives the block's latest flop, 565 ps.
     - Pin arrival of every tile and each group's mean and latest flop at SS,
       timed flat from the port (``runs/clock_insertion.tcl``).
   * - C3
     - Only each group's late side was bounded, so a group's early flops and
       the port skew's margin (0.6 ps in the estimate) were open. The
       sign-off rule was not named.
     - high
     - Every group's flops within 12 ps of its mean. The rule (5% of the
       period about the mean) is named, and the layout aims at 35 ps.
     - Sign-off's port skew at SS, TT and FF with its earliest and latest
       port register.
   * - C4
     - Double spacing halves the coupling but leaves about 13 fF between the
       halves, about 12 ps at 0.9 ps per fF, against the 5 ps planned.
     - medium
     - Mirror legs within 3 fF of coupling and their pins within 5 ps, or the
       trunk's row moves off the broadcast buses. The router has no shielding.
     - Coupling of each trunk leg from the routed extraction
       (``runs/clock_trunk.py``), and the pin arrival of each mirror pair at
       SS.
   * - C5
     - The seven-stage trunk's gain rests on a stage model 82 to 105 ps short
       of the measured trunk, its longer legs approach the ones whose
       extractions disagreed by 38 ps, and the slower edge at the tile pin
       changes the tile's arcs.
     - medium
     - The seven-stage trunk is used only after a trial shows the gain, the
       extraction within 5 ps of sign-off's on every leg, and the tile's
       boundary arcs within 10 ps of its views at the new edge.
     - The trial's routed trunk against sign-off's timing, and the Liberty
       check at the new edge.
   * - C6
     - Balancing the west region to the tiles' mean moves it 15 to 30 ps
       earlier, which takes setup from the paths out of the tiles into the
       west region and hold from the paths out of it.
     - medium
     - Those paths' slacks are checked on the routed layout before the
       balance is accepted, and hold is repaired after it.
     - Setup at SS on the gather halves and the westward sample transport,
       and hold at FF out of the west groups, on the routed layout.
   * - C7
     - A balance done once at SS drifts with later repairs and between
       corners, as the global routes' estimate did by 32.4 ps.
     - medium
     - After the last repair round every group's mean is checked at SS, TT
       and FF and balanced again where it is more than 5 ps from the tiles'
       mean.
     - Each group's mean minus the tiles' mean at SS, TT and FF on the final
       layout.
