Clock insertion
===============

``clk`` enters on the west edge, passes the specification's port driver
(BUFx4) and splits into two branches. The trunk runs ten BUFx12f stages along
the north band to the eight tile pins, and each tile's own tree of six levels
takes it to the tile's flops. ``clock_trunk_west`` feeds the west region's four
register groups and the top's clock gates, and each band group hangs on the
trunk net of its tile. Every group root and gate sits behind a chain of BUFx12f
delay cells that brings it to the tiles' insertion. At SS the latest flop is
594.9 ps from the port against the 595 ps limit. The next release must reach
565 ps.

All figures below are from the routed layouts of the clean build of commit
22d1bd0, which version 1.1 keeps. They were timed flat, the way the clock check
times them: the top's and the tile's ``6_final.v``, the top's ``6_final.spef``
and the tile's ``6_final.spef`` read under each tile instance, the functional
constraints with the port driver, one corner a session and four threads. The
probe is ``runs/clock_insertion.tcl`` at commit c815494. It takes the clock
check's inputs from the environment (``CHECK_CORNER``, ``CHECK_TOP``,
``CHECK_LIBS``, ``CHECK_NETLISTS``, ``CHECK_SPEF``, ``CHECK_BLOCK_SPEF`` and
``CHECK_SDC``, as ``flat_inputs`` in ``flow/checks.mk`` sets them). It gives the
same latest and earliest flops as the check: 594.9 and 513.4 ps at SS, 455.9
and 394.7 ps at TT, 382.0 and 327.3 ps at FF.

Breakdown at SS
---------------

Wire delay is the wire into a cell's input. The port line is the driving
cell of the constraints, and the wire behind it is the port wire. Cell and
wire delays carry the 5% late derate.

.. list-table:: Latest tile flop, tile 1 (``u_coef_copy/g_row[2].row_coef[119]``), SS
   :header-rows: 1

   * - Stage
     - Cell
     - Wire in (ps)
     - Cell (ps)
     - Arrival (ps)
   * - Port driver and port wire
     - BUFx4
     - 1.0
     - 9.5
     - 10.5
   * - ``clock_trunk_root``
     - BUFx12f
     -
     - 23.8
     - 34.2
   * - ``clock_trunk_1`` to ``_5``
     - BUFx12f
     - 6.1, 12.7, 13.0, 12.1, 9.0
     - 25.1, 28.6, 29.5, 27.9, 30.4
     - 228.7
   * - ``clock_trunk_tile0_1``, ``_tile0_2``
     - BUFx12f
     - 9.7, 12.4
     - 28.6, 33.8
     - 313.1
   * - ``clock_trunk_tile00_1``
     - BUFx12f
     - 14.9
     - 34.4
     - 362.4
   * - ``clock_trunk_tile001_1``
     - BUFx12f
     - 6.5
     - 25.4
     - 394.3
   * - Tile pin to the tile's root buffer
     -
     - 1.0
     -
     - 395.2
   * - Tile tree, root and first buffer
     - BUFx12f
     - 5.0
     - 20.0, 25.9
     - 446.1
   * - Clock gate of row 2
     - ICGx1
     - 1.7
     - 38.9
     - 486.8
   * - Three buffers behind the gate
     - BUFx12f
     - 0.6, 0.4, 3.1
     - 28.0, 24.1, 29.4
     - 572.5
   * - Flop clock pin
     - SDFHx1
     - 4.5
     -
     - 577.0

The tile pin cannot be split from the tile's first wire in a flat session, so
the 1.0 ps from the last trunk buffer to the tile's root buffer holds both.

.. list-table:: Summary of the paths at SS
   :header-rows: 1

   * - Part
     - Latest tile flop (ps)
     - Typical tile flop (ps)
     - Latest flop, west group (ps)
   * - Port driver, port wire
     - 9.5, 1.0
     - 9.5, 1.0
     - 9.5, 1.1
   * - Trunk cells (10 BUFx12f)
     - 287.5
     - 285.0
     - 28.6 (``clock_trunk_west`` only)
   * - Trunk wires
     - 97.4
     - 95.1
     - 33.4 (to the chain)
   * - Group delay chain
     -
     -
     - 23 cells, 404.9
   * - Tree cells, levels
     - 166.3, 5 buffers and a gate
     - 155.2, 6 buffers
     - 100.7, 3 buffers
   * - Tree wires
     - 15.3
     - 15.2
     - 16.9
   * - Arrival
     - 577.0
     - 560.9
     - 594.9

The typical tile flop is the median of the 26,296 tile flops
(``g_tile[3].u_tile/u_mimo/part[3][1][14]``). The latest flop of the block is
``u_transport/gat_west[38]`` in the west region's group ``west11``, 17.9 ps
after the latest tile flop.

The tile's tree is the same in every tile. The table gives tile 7, where the
flops reach the clock at 543.8 to 555.4 ps, 11.6 ps of skew.

.. list-table:: Tile tree by level, SS
   :header-rows: 1

   * - Level
     - Buffers
     - Clock pins
     - Wire in, mean (ps)
     - Cell, mean and worst (ps)
   * - 1, root
     - 1
     -
     - 1.0
     - 19.9 (tile 3)
   * - 2
     - 1
     -
     - 5.0
     - 25.9
   * - 3
     - 1
     - 4 clock gates
     - 1.4
     - 25.0
   * - 4
     - 3
     -
     - 3.3
     - 27.5, 28.0
   * - 5
     - 14
     -
     - 3.0
     - 29.0, 29.9
   * - 6, leaves
     - 85
     -
     - 2.5
     - 29.9, 31.3
   * - Flops
     -
     - 2,711
     - 1.4
     -

The other 576 flops sit behind the four clock gates of ``u_coef_copy``, each
with three buffers of its own. The ungated tree hangs under the same buffer
as the gates, one level below them, so that both branches end at the same
depth.

.. list-table:: Delay chains of the top's groups, SS
   :header-rows: 1

   * - Group
     - Fed by
     - Delay cells
     - Chain (ps)
     - Flops
     - Flops' arrival (ps)
   * - ``band0``
     - ``clock_trunk_tile000_1``
     - 5
     - 85.2
     - 93
     - 549.9 to 570.2
   * - ``band1`` to ``band6``
     - their tiles' trunk nets
     - 3 to 4
     - 52.0 to 69.4
     - 72 to 183
     - 513.4 to 568.3
   * - ``band7``
     - ``clock_trunk_tile111_1``
     - 6
     - 103.0
     - 72
     - 533.6 to 552.9
   * - ``west00``, ``west10``
     - ``clock_trunk_west``
     - 20
     - 362.1, 360.3
     - 547, 919
     - 556.4 to 591.0
   * - ``west01``, ``west11``
     - ``clock_trunk_west``
     - 24, 23
     - 419.6, 404.9
     - 371, 908
     - 558.1 to 594.9
   * - 13 clock gates
     - ``clock_trunk_west``
     - 17 to 24
     - 309.3 to 428.2
     - 2 to 288
     - 561.3 to 576.6

The top holds 381 delay cells, about 16.5 ps each at SS, and every one of them
waits for the trunk and the tile's tree. The earliest flop of the block is in
``band4``.

Breakdown at TT and FF
----------------------

.. list-table::
   :header-rows: 1

   * - Part
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Port driver
     - 9.5
     - 6.7
     - 5.0
   * - Trunk cells to tile 1's pin
     - 287.5
     - 203.1
     - 154.3
   * - Trunk wires to tile 1's pin
     - 97.4
     - 96.0
     - 95.6
   * - Tile pins, tiles 0 to 3 and 4 to 7
     - 390.5 to 395.2, 372.5 to 376.6
     - 303.3 to 306.9, 288.5 to 291.6
     - 253.0 to 256.1, 239.9 to 242.8
   * - Tile tree to its latest flop, cells and wires
     - 166.3, 15.3
     - 114.6, 18.8
     - 89.1, 19.6
   * - Latest tile flop
     - 577.0
     - 440.4
     - 364.7
   * - Chain of ``west11`` (23 cells)
     - 404.9
     - 302.5
     - 244.1
   * - Latest flop
     - 594.9, ``west11``
     - 455.9, ``west10``
     - 382.0, ``west10``
   * - Block skew
     - 81.4
     - 61.1
     - 54.7
   * - Port registers, worst from their mean
     - 27.9
     - 22.7
     - 19.6

The port registers in the last row are the flow timer's 386 flops that capture
the sample port or launch the soft-value port, in the band groups and the
tiles. Sign-off counts 198 port registers and reads 34.1, 25.8 and 23.0 ps on
the same layout, so the probe's figure serves only to compare candidates.

Where the delay is
------------------

Of the 577.0 ps to the latest tile flop at SS, the trunk takes 385 ps, two
thirds of it in cells, and the tile's tree 182 ps. The trunk's wire delay is
the same 96 to 97 ps at every corner, while its cells shrink by 46% from SS to
FF. The group chains are cells only. The latest flop of the block is not a
tile flop: the west groups were balanced at placement and global route to
164 ps after the tile pins, but on the routed layout ``west10`` and ``west11``
reach 591.0 and 594.9 ps, up to 18 ps after the latest tile flop.

The two halves of the trunk are not alike. Tiles 0 to 3 get the clock 14 to
23 ps later than tiles 4 to 7 at SS, since the west half's three legs have
44 ps of wire and 122 ps of cells against 32 and 113 ps in the east half. The
cause was not traced.

The trunk's path is 525 um long (five legs of 65 um to the middle of the tile
row, then 117, 58 and 29 um), about as far as tile 7's pin lies from the port,
so no topology with the port on the west edge makes it much shorter. The
earlier trunk of five BUFx16f stages 170 um apart put tile 7's pin at
367.1 ps at SS on the same kind of extraction (:doc:`timer_correlation`),
against 372.9 ps now. A repeated M6 line therefore costs about 0.7 ps/um from
the port over a wide range of pitch, and a stronger cell buys little.

Candidates
----------

The estimates use the slow-corner Liberty (LVT, input slew 40 ps), the plan's
M6 values (11.9 ohm/um, 0.176 fF/um) and three quarters of a leg's RC as its
wire delay, as OpenROAD's extraction puts it, with the 5% derate. The same
model gives the present trunk 392 ps to the tile pins, against the measured
373 to 395 ps, and underestimates the 170 um trunk by about 20%.

.. list-table:: Slow-corner drive, input slew 40 ps
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Delay into 23 fF and 46 fF (ps)
     - Output resistance (kOhm)
   * - BUFx12f
     - 2.26
     - 33.7, 44.2
     - 0.46
   * - BUFx16f
     - 2.26
     - 34.9, 43.3
     - 0.36
   * - BUFx24
     - 2.27
     - 37.9, 44.6
     - 0.27

Below about 90 fF the three cells are alike, and BUFx24 is slower under light
loads. The trunk's best pitch follows from the stage's RC: a leg of ``L`` um
costs the cell's intrinsic delay (23 ps for BUFx12f), the cell's resistance
times ``0.176 L + 2.26`` fF, and ``0.75 x 11.9 L x 0.176 L`` for the wire, all in ps with ohm and fF
in thousands. Per micron the model is flat between about 100 and 140 um, where
it is about 12% below the 65 um legs.

**A. Trunk of seven BUFx12f stages.** Three legs of about 107 um to the middle
of the tile row and one of 117 um to each quarter, splitting there and at each
pair of tiles as now, so that each leg is 1.3 to 1.4 kOhm and 21 fF. The model
gives 329 ps to the tile pins at SS. Corrected by half of its error on the
170 um trunk, the pins come about 25 ps earlier than now (10 to 40 ps). The
same step balances the halves, so that tiles 0 to 3 come to tiles 4 to 7
(about 11 ps more on the latest tile flop), and balances the groups on the
routed extraction, so that no group ends after the tiles' latest flop. The
repeater stays the cell of the delay chains, so the chains still scale with
the cells at every corner. The trunk's wire delay grows to about 160 ps at
every corner, so at FF the west groups fall about 30 ps earlier than the tiles
and the block skew grows to about 85 ps. The port registers hang behind the
tile pins in both the band groups and the tiles, so their skew is unchanged or
better with the halves balanced. Only the top is rebuilt.

**B. Tile tree of four levels.** A root at the pin, about ten buffers and
about 110 leaves of 30 flops would remove two levels of 25 to 27 ps, less
about 12 ps for the heavier loads. That is about 40 ps on every flop, the
groups' chains losing two to three cells each. The four ICGx1 gates of
``u_coef_copy`` set the depth today. A four-level tree needs the gates driven
from the root and each gate driving its leaves directly, which needs a
stronger gate (ICG cells are in the don't-use list) or a copy of each gate for
every leaf cluster. The tile's skew stays near 12 ps. Its hold gains about
2 ps, since the derates act on a shorter tree. The tile must be rebuilt from
the tree on, signed off again with new views, and the top rebuilt on them,
with ``TILE_INSERTION`` set again. Copied gates change the netlist, which the
equivalence check must prove.

**C. A and B together.** About 90 ps at SS. This is needed only if A falls
short.

.. list-table:: Estimates at SS
   :header-rows: 1

   * - Candidate
     - Latest flop (ps)
     - Tile skew (ps)
     - Block skew, FF (ps)
     - Port registers
     - Rebuilt
   * - Version 1.1
     - 594.9
     - 11.6
     - 54.7
     - 27.9 ps, sign-off 34.1 ps
     -
   * - A, trunk, halves and groups
     - about 545 (530 to 560)
     - 11.6
     - about 85
     - same or lower
     - top only
   * - B, tile tree, groups follow
     - about 537 for the tiles, about 555 with the groups' present overshoot
     - about 12
     - about 55
     - same
     - tile, its sign-off and views, then top
   * - C, both
     - about 505
     - about 12
     - about 85
     - same or lower
     - tile, then top

A is the recommended candidate. It is the only one that reaches the limit
without touching the signed-off tile. It keeps one cell for the trunk and the
chains, and it also removes the 18 ps by which the groups now overshoot. Its
risk is in the longer legs. At 1.3 kOhm they are 2.8 times the driver, against
three to four times on the 170 um trunk whose extractions disagreed by 38 ps,
and the edge should reach the next input at about 60 to 70 ps at SS. Sign-off's 60 ps
limit on clock slew is at TT. The flow now repairs on the extraction that
sign-off reads, so the gap shows up in the flow. B has the surer gain, but the
trial below shows that the tree builder's options do not give it, so it needs
a hand-built tree or a change to the gates.

Tile tree trial
---------------

The tile's tree was built again on the placed tile of the same build
(``3_place.odb``) in a build folder of its own, with four threads, through the
flow's clock-tree stage and the repair behind it. Only ``CTS_ARGS`` changed.
Figures are the stage's own, on placement estimates, latest flop late at SS
and FF, and the tree builder's own latency and skew at SS.

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Depth
     - Leaves
     - Latency, skew at SS (builder)
     - Latest flop, SS and FF (ps)
     - Setup SS, hold SS and FF (ps)
   * - Version 1.1 (BUFx12f, clusters of 32)
     - 6
     - 109
     - 174.3 to 184.1, 9.7
     - 193.1, 115.3
     - +10.1, +16.9, +10.0
   * - BUFx12f, BUFx16f and BUFx24, clusters of 48
     - 6
     - 82
     - 178.8 to 186.3, 7.5
     - 195.9, 119.7
     - +8.3, +17.2, +10.0
   * - The same with copied clock gates
     - 6
     - 82
     - 178.8 to 186.3, 7.5
     - 195.9, 119.7
     - +8.3, +17.2, +10.0
   * - The same with 100 um between buffers
     - 6
     - 82
     - 178.8 to 186.3, 7.5
     - 195.9, 119.7
     - +8.3, +17.2, +10.0
   * - Clusters of 64, 55 ps slew at the flops
     - 5 to 6
     - 67
     - 170.3 to 182.8, 12.5
     - 191.6, 117.0
     - +14.2, +12.6, +10.0

The tree builder reported, for the clusters of 48, a path depth of 6 on every
branch, a latency of 178.8 to 186.3 ps, 7.5 ps of skew, at most 37.9 ps of
slew at a register and 5,178 um of wire; for the clusters of 64, a depth of 5
to 6, 170.3 to 182.8 ps, 12.5 ps of skew, 52.9 ps of slew and 4,998 um.

Larger clusters and stronger cells moved the latest flop by at most 4 ps and
left the depth at six on the gated branches. Copying the clock gates and a
longer distance between buffers gave exactly the same tree as the clusters of
48 alone. The tile's insertion stays well inside 350 ps and its skew inside
80 ps at every trial. TT is not timed at this stage.

Not checked
-----------

- Candidates A and B are estimates. Neither was built, and the top flow was
  not run.
- The probe's port registers are not sign-off's set, and sign-off's port skew
  was not recomputed for any candidate.
- The tile trials stop after the tree and its repair, on placement estimates.
  Routing, extraction and the tile's views were not run on them, and TT was
  not timed.
- Why the copied gates changed nothing was not traced.

Trunk halves and group balance
------------------------------

The two losses above were traced on the same routed layouts of version 1.1.
Delays are flat, as the clock check times them, at one corner a session. The
probe ``runs/clock_trunk.tcl`` takes the same environment as
``runs/clock_insertion.tcl`` and lists every trunk stage on the path to each
tile pin, the tile flops by tile, each group's chain and flops, and the port
registers with their group. ``runs/clock_trunk.py`` reads the final DEF and the
top's SPEF (``CHECK_DEF``, ``CHECK_SPEF``, ``CHECK_LEFS`` for the tile's pin)
and lists each trunk net's loads with their placed positions, its routed wire
by layer and its ground and coupling capacitance. ``runs/clock_estimate.py``
reads the probe's logs from ``PROBE_DIR`` and gives the estimates below.

Trunk halves
~~~~~~~~~~~~

The trunk cells sit where the plan puts them. The five legs to the middle
are 62.6 to 64.3 um, and the legs behind the split are 60.0 to 60.3 um and
29.9 to 30.5 um in both halves. The split is at x = 323.3 um, between the pins
of tiles 3 and 4, so the west half runs back over the last two legs of the
main run. Each leg is routed on M6 with short M7 jogs, 10% to 26% longer than
its span.

.. list-table:: Trunk stages to tile 1 and tile 5, SS, flat
   :header-rows: 1

   * - Cell
     - x (um)
     - Cell (ps)
     - Leg placed, routed (um)
     - M6, M7 (um)
     - Ground, coupling (fF)
     - Wire to next (ps)
   * - ``clock_trunk_root``
     - 6.6
     - 23.7
     - 62.6, 61.6
     - 58.7, 2.8
     - 5.7, 2.5
     - 6.1
   * - ``clock_trunk_1``
     - 66.3
     - 25.1
     - 64.3, 90.8
     - 63.4, 27.0
     - 6.7, 9.1
     - 12.7
   * - ``clock_trunk_2``
     - 130.6
     - 28.6
     - 64.2, 73.6
     - 63.3, 10.2
     - 4.1, 11.9
     - 13.0
   * - ``clock_trunk_3``
     - 194.8
     - 29.5
     - 64.3, 72.5
     - 63.3, 9.1
     - 3.8, 12.8
     - 12.1
   * - ``clock_trunk_4``
     - 259.0
     - 27.9
     - 64.3, 73.0
     - 63.5, 9.3
     - 4.7, 6.2
     - 9.0
   * - ``clock_trunk_5``
     - 323.3
     - 30.4
     - 2 x 60.0, 133.2
     - 120.6, 12.3
     - 8.8, 11.0
     - 9.7 west, 9.4 east
   * - ``clock_trunk_tile0_1``
     - 263.2
     - 28.6
     - 60.0, 70.4
     - 60.9, 9.3
     - 3.7, 12.2
     - 12.4
   * - ``clock_trunk_tile0_2``
     - 203.2
     - 33.8
     - 2 x 60.0, 134.6
     - 120.4, 14.1
     - 7.5, 21.6
     - 14.9
   * - ``clock_trunk_tile00_1``
     - 143.1
     - 34.4
     - 2 x 30.0, 75.9
     - 60.5, 15.2
     - 4.3, 12.0
     - 6.5
   * - ``clock_trunk_tile001_1``
     - 173.2
     - 25.4
     - 0.7 to the pin, 7.1
     - 4.9, 1.9
     - 0.5, 1.1
     - 1.0, pin at 395.2
   * - ``clock_trunk_tile1_1``
     - 383.3
     - 27.7
     - 60.0, 66.2
     - 58.8, 7.0
     - 6.0, 4.0
     - 7.6
   * - ``clock_trunk_tile1_2``
     - 443.3
     - 29.3
     - 2 x 60.3, 132.3
     - 120.3, 4.1 (7.8 on M5)
     - 9.5, 10.6
     - 10.3
   * - ``clock_trunk_tile10_1``
     - 383.3
     - 30.2
     - 2 x 30.2, 71.6
     - 60.1, 11.3
     - 4.3, 6.3
     - 4.5
   * - ``clock_trunk_tile101_1``
     - 413.2
     - 23.8
     - 0.7 to the pin, 8.9
     - 7.7, 0.9
     - 0.4, 1.9
     - 1.1, pin at 372.5

The first wire of the root includes the port driver (10.5 ps). The wire of the
last stage ends at the tile's root buffer.

Behind the split, the west half's three legs carry 280.9 um of routed wire
against 270.1 um in the east, only 4% more, and 15.5 fF of ground capacitance
against 19.8 fF. Their coupling capacitance is 45.8 fF against 20.9 fF. The
neighbours are mostly the band's broadcast buses to the tiles (``ref_sin`` and
``cup_data`` among them) and their repeaters, a few tenths of a femtofarad to
3.5 fF each, and the timer grounds them at full value. The same holds for
the main run: the legs over tiles 0 to 2 carry 9.1 to 12.8 fF of coupling, the
leg over tile 3 6.2 fF. About 0.2 fF/um of wire in the west of the band
against about 0.15 fF/um in the east gives tile 1 22.7 ps more than tile 5:
11.6 ps of wire delay and 11.2 ps of cell delay, since the slower edges (62 ps
into ``clock_trunk_tile00_1`` against 45 ps) and the heavier loads slow every
cell behind ``clock_trunk_tile0_1``. Longer legs and detours account for about
2 ps of it, and the trunk buffers' placement for none.

The band groups hang on the last net before each tile pin in both halves, so
they add nothing to the gap. One of them costs tile 4 its own 3.7 ps: the head
of ``band4``'s chain was placed in the south band at y = 1.6 um, 103 um below
the trunk, and adds 105 um of M7 and 15 fF to tile 4's pin net.

.. list-table:: Tile pins, SS (ps)
   :header-rows: 1

   * - Tiles
     - Pins
     - West minus east, mirror tile (0 and 4, 1 and 5, ...)
   * - 0 to 3
     - 394.9, 395.2, 392.8, 390.5
     - 18.3, 22.7, 19.0, 17.6
   * - 4 to 7
     - 376.6, 372.5, 373.8, 372.9
     -

The west half can be brought to the east's by keeping the band's nets away
from the trunk. The trunk nets are built in ``post_cts.tcl`` (namespace
``trunk``, after ``branch``), before global route. A non-default rule with
double spacing on M6 and M7 (``create_ndr`` and ``assign_ndr`` on the
``clock_trunk_*_output`` nets) can be assigned there, and the global and
detailed routers keep it. The band over tiles 0 and 1 has global-route overflow
already, so the rule takes tracks where they are scarcest, and the router's
overflow must be checked on a trial. Moving the trunk's row (``band_y`` in the
same step) is the other choice. Independently, the ``band4`` chain head should
be placed at the trunk (``delay_before`` in ``clock_balance.tcl`` puts each new
cell at the group root), or the south-band registers of tile 4's span taken
out of ``band4`` in ``pre_cts.tcl``.

Group balance
~~~~~~~~~~~~~

``clock_balance::balance`` brings each group's mean arrival to the tile pins'
mean plus ``TILE_INSERTION`` (164 ps) within ``TRUNK_TOLERANCE`` (12 ps). It
times the slow scene and runs twice: in ``post_cts.tcl`` on the placement's
estimate, where it adds 307 cells, and in ``post_grt.tcl`` on the global
routes' estimate, where it adds 75 more. Nothing balances the routed layout.
The stage reports give the top's registers and the tile pins at SS:

.. code-block:: text

   cts:    clock at SS: registers 489.7 ps, tile pins 330.9 ps from the clk port
   grt:    clock at SS: registers 578.2 ps, tile pins 415.8 ps from the clk port
   final:  clock at SS: registers 562.4 ps, tile pins 383.4 ps from the clk port

The global routes' estimate puts the tile pins 32.4 ps later than the routed
trunk, and the top's registers 15.8 ps later, so after routing the registers
are 179.0 ps after the pins instead of 162.4 ps. The west groups and the gates
do not pass through the trunk, since their chains start at ``clock_trunk_west``,
and they keep most of the delay that was added to follow the estimated trunk.
The target itself is 11 ps short. On the routed tile the flops' mean is
175.0 ps after the pin at SS (130.5 ps at TT, 105.3 ps at FF), against the
164 ps of ``TILE_INSERTION``. The two errors partly cancel, so the group means
end 1 to 15 ps after the tiles' mean.

The latest flops come from the spread inside the west groups. ``west10`` and
``west11`` spread over 27 ps, with their latest flops 24 to 25 ps after their
own means, against 12 ps in ``west00`` and ``west01`` and 7 ps in a tile. Balancing means leaves that tail in place.

.. list-table:: Groups against the tiles, mean and latest (ps)
   :header-rows: 1

   * - Group
     - Delay cells
     - SS
     - TT
     - FF
     - Cells to give up at SS
   * - Tile flops
     -
     - 558.7, 577.0
     - 428.1, 440.4
     - 353.4, 364.7
     -
   * - ``west00``
     - 20
     - 559.6, 571.7
     - 432.5, 440.6
     - 362.5, 368.4
     - 0
   * - ``west01``
     - 24
     - 561.1, 573.6
     - 421.5, 430.3
     - 343.0, 350.1
     - 0
   * - ``west10``
     - 20
     - 567.3, 591.0
     - 438.3, 455.9
     - 367.4, 382.0
     - 0
   * - ``west11``
     - 23
     - 570.1, 594.9
     - 431.2, 449.6
     - 353.7, 368.9
     - 1
   * - ``band0``
     - 5
     - 556.1, 570.2
     - 426.8, 440.8
     - 353.4, 367.0
     - 0
   * - ``band1``
     - 4
     - 557.7, 568.3
     - 428.3, 439.9
     - 354.7, 366.8
     - 0
   * - ``band2``
     - 3
     - 551.9, 564.0
     - 424.4, 435.8
     - 351.2, 362.3
     - 0
   * - ``band3``
     - 3
     - 540.4, 553.5
     - 415.7, 428.0
     - 344.3, 356.1
     - -1
   * - ``band4``
     - 3
     - 528.7, 548.7
     - 409.9, 429.6
     - 342.2, 361.6
     - -1
   * - ``band5``
     - 4
     - 531.3, 542.6
     - 408.3, 419.2
     - 338.2, 348.8
     - -2
   * - ``band6``
     - 4
     - 533.6, 543.9
     - 410.5, 421.0
     - 340.4, 350.9
     - -1
   * - ``band7``
     - 6
     - 541.6, 552.9
     - 415.1, 425.9
     - 342.9, 353.4
     - -1
   * - 13 clock gates
     - 17 to 24
     - 560.6 to 573.9, up to 576.6
     - 427.5 to 439.8, up to 440.0
     - 352.9 to 366.1, up to 366.3
     - 0 or 1, 7 of them 1

A delay cell is 17.0 to 18.2 ps at SS, 12.8 to 13.6 ps at TT and 10.3 to
10.9 ps at FF, with its wire (20.1, 15.0 and 12.0 ps in ``band4``, whose head
is far from its trunk net). Balanced to the tiles' mean at SS, the groups
give up 8 cells and take 6 on, and the block's latest flop moves only from
594.9 ps to 591.0 ps, because ``west10`` keeps its cells and its tail. Aimed
at the tiles' latest flop instead, ``west10`` gives up one cell as well, and
the latest flop is 577.3 ps in ``west11``, level with the latest tile flop.
The band groups 3 to 7 sit 17 to 30 ps before the tiles' mean, the east ones
because they ride on the earlier half of the trunk, and taking cells on brings
them up.

The balance can be run on the routed layout in the first repair round of
``eco.tcl``, on the extraction that the round already reads, since that round
routes every net whose pins changed. ``balance`` then needs the extraction in
place of ``estimate_parasitics``, and the goal must come from the routed tile,
175 ps at SS for ``TILE_INSERTION`` in the top's settings. The tile's own
figure is the mean of its flops' arrival after its pin, which can be taken
from its routed layout when its views are written.

Estimates
~~~~~~~~~

The estimates shift the routed arrivals. With the halves matched, tiles 0 to
3, their band groups and their port registers take their mirror tile's pin
arrival at each corner. With the groups balanced, each group gives up the
cells in the table above, or those for matched halves, at the delay of its own
cells at each corner. Nothing is routed again.

.. list-table:: Estimates from the routed layout (ps)
   :header-rows: 1

   * - Case
     - Latest flop, SS
     - Latest tile flop, SS
     - Block skew, SS, TT, FF
     - Port registers, SS, TT, FF
   * - Version 1.1
     - 594.9
     - 577.0
     - 81.5, 61.2, 54.7
     - 28.4, 22.9, 19.7
   * - Halves matched
     - 594.9
     - 561.9
     - 85.0, 67.2, 62.3
     - 32.7, 24.8, 25.3
   * - Groups balanced to the tiles' mean
     - 591.0
     - 577.0
     - 57.5, 46.2, 42.8
     - 16.7, 17.8, 20.6
   * - Both
     - 577.3
     - 561.9
     - 43.8, 38.6, 43.7
     - 20.5, 24.2, 26.4

The latest flop at TT is 455.9, 455.9, 455.9 and 444.6 ps in the four cases,
at FF 382.0, 382.0, 382.0 and 373.6 ps. With matched halves the tiles' mean
falls to 549.0 ps at SS, and every west group and gate gives up one cell,
while the band groups 0 to 6 take one or two on. Matching the halves alone does
not move the latest flop, which is in a west group, but it takes 15 ps off the
latest tile flop. Both fixes together take 17.6 ps off the block, to 577.3 ps,
which is not enough for 565 ps. They keep the block skew under 100 ps, the
tiles' skew (11.6 ps) and their insertion (182 ps from the pin) unchanged, and
the probe's port registers within 27 ps of their mean at every corner. With
the tails of ``west10`` and ``west11`` cut to the 12 ps of the other west
groups, for example by splitting each into two groups in ``pre_cts.tcl``, the
two fixes would bring the block to about 570 ps, where ``band3``, ``band0``
and ``band4`` set the latest flop. Together with candidate A, the trunk of seven
stages, the fixes are still needed, since A alone leaves both the coupling in
the west of the band and the balance on the global routes' estimate.

Every fix above changes only the top's flow scripts and settings
(``post_cts.tcl``, ``clock_balance.tcl``, ``eco.tcl``, ``pre_cts.tcl`` and the
top's ``TILE_INSERTION``). The tile's layout and views stay as signed off.

The probe's port registers are the 401 flops on paths from the block's inputs
or to its outputs on ``clk``, timed flat: the 194 ``u_inport`` registers in the
band groups, the 193 slicer registers of the tiles that launch the soft values,
and 14 others. Sign-off times the tiles by their Liberty views and reads
34.1 ps at SS on its own 198 registers, so its margin to 44.4 ps is smaller
than the probe's.

Not checked
~~~~~~~~~~~

- No fix was built. The estimates shift routed arrivals and assume that the
  matched west half takes exactly the east's delay.
- The non-default rule was not tried, and its cost in the band's overflow over
  tiles 0 and 1 is not known.
- The groups' arrivals on the global routes' estimate were not timed again,
  only the stage reports' means.
- Sign-off's port-register skew was not recomputed for any case, and its set
  of 198 registers was not reproduced.

Trial of the budget's rules
---------------------------

The first four rules of the plan's section Clocks were built into the top's
flow and tried on one layout. The trunk's nets carry a non-default rule of
twice the spacing on M6 and M7 (``trunk_spacing`` in ``post_cts.tcl``). The
head of each delay chain is placed beside the trunk buffer that feeds it. The
west region is cut in six groups: the west half as before (``west00``,
``west01``) and the east half in two columns (``west10``, ``west11`` and
``west20``, ``west21``), each split north and south. ``TILE_INSERTION`` is
175 ps, the routed tile's mean from its pin at SS, and the first repair round of
``eco.tcl`` balances the groups once more on the extraction that it reads
(``clock_balance::balance_routed``). The clock check (``make check-clocks``)
now gives each group's mean against the tiles' flops (limit 5 ps) and each
group's spread about its own mean (limit 12 ps) at every corner. The
seven-stage trunk was not built.

The flow's changes and the check's are kept as ``runs/clock_rules.patch``
against commit 615c343's layout scripts, outside the flow, since the layout
misses setup (below). The layout was built with them from version 1.1's synthesized top and
tile views (the build of commit 22d1bd0), with four threads. The floorplan and
placement were taken from that build, since they read none of the changed
scripts, and the stages from the clock tree on were run again. Every figure
below is from that layout, timed flat as the clock check times it, with
``runs/clock_insertion.tcl`` and ``runs/clock_trunk.py``, unchanged by the patch.
Version 1.1's figures are those of the sections above.

.. list-table:: Version 1.1 and the trial, final layout
   :header-rows: 1

   * - Figure
     - Version 1.1
     - Trial
   * - Latest flop, SS, TT, FF (ps)
     - 594.9, 455.9, 382.0
     - 556.3, 430.9, 362.9
   * - Latest tile flop, SS (ps)
     - 577.0
     - 540.1
   * - Block skew, SS, TT, FF (ps)
     - 81.4, 61.1, 54.7
     - 43.0, 45.7, 54.9
   * - Tile pins, SS (ps)
     - 372.5 to 395.2
     - 351.7 to 359.0
   * - Mirror pairs (0 and 4 to 3 and 7), west minus east, SS (ps)
     - 18.3, 22.7, 19.0, 17.6
     - 5.5, 5.3, 6.0, 6.2
   * - Mirror pairs, TT and FF (ps)
     -
     - 4.5 to 5.4, 4.1 to 5.1
   * - Coupling of the legs to tile 1 and to tile 5 (fF)
     - 45.8, 20.9
     - 17.5, 17.2
   * - Groups' means minus the tiles' mean, SS (ps)
     - -30.0 to +15.2
     - -4.9 to +9.3
   * - The same at TT and FF (ps)
     - -19.8 to +11.7, -15.2 to +14.0
     - -17.7 to +7.0, -24.4 to +7.8
   * - Widest group about its mean, SS (ps)
     - about 25 (``west10``, ``west11``)
     - 25.8 (``west20``), 24.0 (``band3``)
   * - Port registers, worst from their mean, SS, TT, FF (ps)
     - 27.9, 22.7, 19.6
     - 19.4, 23.3, 25.5
   * - Setup at SS, final report (ps)
     - +5.0
     - -65.5, TNS -3305.6
   * - Hold at FF, final report (ps)
     - 6.5
     - 6.1
   * - Global-route overflow (tracks)
     - 17
     - 18

Trunk
~~~~~

The spacing rule halved the trunk's coupling, from 136 fF to 71 fF over the
legs of the main run and of both halves, and the mirror legs now carry within
0.6 fF of each other (4.4 and 3.8, 8.4 and 8.9, 4.7 and 4.5 fF). The ground
capacitance of the main run's legs rose by 17% to 76%. The tile pins came
28 ps earlier on average, and the halves came within 5.3 to 6.2 ps of each other
at SS, just over the 5 ps of the budget. The rest of the gap was not traced.
The first leg of the main run (``clock_trunk_1_output``) was routed with
71.6 um of M7 against 27 um in version 1.1.

The chain heads now sit at the trunk, so every tile pin net holds only about
1 um of wire, against 3 to 20 um in version 1.1 and 105 um on tile 4's.

Groups
~~~~~~

The stage reports put the tile pins at 327.8 ps at the clock tree, 402.7 ps at
global route and 355.5 ps on the routed layout. The global routes' estimate
therefore read the trunk 47 ps slow, and the west region's groups and clock
gates, balanced on it, came 28 to 48 ps late once routed. The balance in the
first repair round put it right in one pass:

.. code-block:: text

   clock: west10 +44.8 ps from the goal, cells of 17.4 ps, -3 cells
   clock: west11 +32.3 ps from the goal, cells of 17.0 ps, -2 cells
   clock: groups balanced to 175.0 ps after the tile pins (355.5 ps), 3 cells added, 43 taken out

At SS every group then lies within 9.3 ps of the tiles' mean, but nine groups
are more than 5 ps away. A BUFx12f stage of about 17 ps at SS leaves up to
half of it after rounding, so the chains cannot meet 5 ps on their own. The
west region's groups and clock gates come 3 to 18 ps early at TT and 9 to
24 ps early at FF, because their chains are cells alone while the tiles' path
holds the trunk's wire, which does not shrink with the corner. A balance at
one corner therefore cannot hold 5 ps at all three. No rebalance after the
last round was built: the clock check reports the offsets and fails on them.

The split brought ``west10`` and ``west11`` to within 1.8 and 4.1 ps of their
means, but ``west20`` spreads 25.8 ps and ``west21`` 17.6 ps at SS, and
``band3`` and ``band4`` 24.0 and 21.2 ps. The latest flop of the block is now
in ``band3`` (``u_transport/gat_east[92]``, 556.3 ps).

Setup
~~~~~

Setup fails by 65.5 ps at SS. At global route the setup repair was undone by
the router, since it cost hold slack, and the stage ended at -318.5 ps against
the -76.9 ps of version 1.1. The routed layout read -175.1 ps. The repair
rounds size and swap cells only, and ended at -78.6, -194.2, -67.4
and -65.6 ps. The failing ends are the ``hclk`` crossings into ``u_cfg`` and
``u_update`` (``u_ahb/cross_addr`` to ``u_cfg/cross_rdata``),
``u_update/count`` to ``u_transport/gat_sel``, ``cup_data`` into tile 7, and
the soft-value outputs. The crossings are captured by the west region's
groups, which the balance moved two to three cells earlier, so the plan's
fifth rule, which checks these paths before the balance is accepted, is
needed. The layout is not usable as it stands.

Not checked
~~~~~~~~~~~

- The fifth rule (setup into the west region and hold out of it, checked
  before the balance is accepted) was not built.
- Sign-off was not run, so its port-register skew and its timing of this
  layout are not known. The flat setup and hold checks were not run either.
- The trunk's pin arrivals per tile at the clock tree and at global route
  were not probed, only the stage reports' means.
- Why the router undid the setup repair at global route, and why the halves
  still differ by about 5.5 ps, were not traced.
- The spread of ``west20``, ``west21``, ``band3`` and ``band4`` was not traced.
- A second trial was not run.
- The threshold-voltage stage, which version 1.1 did not have, ran after the
  repairs. It held setup at -65.5 ps.

Trial of the rules with the hold-first repair
---------------------------------------------

The budget's rules of the trial above were built once more, now together with
the hold-first repair on the global routes (record Repair on the global
routes, section Fix), to see whether the setup repair kept at global route
carries through to the final layout. The layout scripts were those of commit
364ffb5 with ``runs/grt_repair.patch`` and ``runs/clock_rules.patch``
applied, and the build is ``rxeq-h-grt``. The floorplan and placement were again taken from version
1.1's build, since they read none of the changed scripts, and their stamps were written anew so that make ran
every stage from the clock tree on. The tile is version 1.1's routed tile,
with its views, netlist and parasitics. Four threads were used.

The run was stopped in the second repair round, since it could not reach the
final layout in the 80 minutes set for the trial. The detailed route took
13 minutes against under 2 minutes in the clocking trial, and round 0 and the
first repair round took 15 and 19 minutes, most of it in routing their changed
nets again. No final layout was written, so none of the flat clock figures
could be taken.

.. list-table:: Stage reports, version 1.1, the clocking trial and this trial
   :header-rows: 1

   * - Figure
     - Version 1.1
     - Clocking trial
     - This trial
   * - Global route, setup at SS, WNS and TNS (ps)
     - -76.9, -2,657
     - -318.5, -34,103
     - -87.8, -4,134
   * - Global route, hold at SS and FF (ps)
     - 27.7, 2.0
     - 23.3, 7.5
     - 14.7, 7.4
   * - Overflow, full route and after the repair (tracks)
     - 17, 14
     - 18, 18
     - 18, 5
   * - Tile pins at global route, stage report, SS (ps)
     - 415.8
     - 402.7
     - 402.7
   * - Routed, after round 0, setup at SS, WNS and TNS (ps)
     - -65.2, -1,611
     - -175.1, -4,771
     - -100.2, -3,438
   * - Routed, after round 0, hold at SS and FF (ps)
     - 22.9, 2.0
     - 12.1, -2.8
     - 4.4, -0.9
   * - First repair round, setup at SS and hold at FF (ps)
     - +1.1, 6.5
     - -78.6, 6.1
     - -39.4, 7.1, with 1,243 routing violations left
   * - After the repairs, setup at SS, WNS and TNS (ps)
     - +5.0, 0.0
     - -65.6, -3,315
     - not reached
   * - After the repairs, hold at SS and FF (ps)
     - 25.2, 6.5
     - 26.6, 6.1
     - not reached
   * - Final, setup at SS, WNS and TNS (ps)
     - +5.0, 0.0
     - -65.5, -3,306
     - not reached
   * - Latest flop, SS, TT, FF (ps)
     - 594.9, 455.9, 382.0
     - 556.3, 430.9, 362.9
     - not reached

The clock tree stage reported exactly the clocking trial's figures, and the
global route gave the probe's figures: -87.8 ps and TNS -4,134 ps at SS,
hold 14.7 ps at SS and 7.4 ps at FF, with the setup repair's sizing kept. The
full route's overflow is the clocking trial's 18 tracks, and the reroutes
after the repair leave 5 gcell edges one track over, all with free tracks.
The overflow check still fails on both counts, as it does for version 1.1.

After the detailed route and the port buffers of round 0, setup reads
-100.2 ps at SS against -175.1 ps in the clocking trial, and the worst
ends are the ``hclk`` crossings from ``u_ahb/cross_addr`` into
``u_cfg/cross_rdata``. Hold at FF is 0.9 ps short (TNS -2.1 ps), where the
clocking trial was 2.8 ps short. The balance on the routed extraction then
moved the groups as in the clocking trial:

.. code-block:: text

   clock: west20 +44.5 ps from the goal, cells of 17.5 ps, -3 cells
   clock: west21 +40.0 ps from the goal, cells of 17.2 ps, -2 cells
   clock: groups balanced to 175.0 ps after the tile pins (355.2 ps), 2 cells added, 43 taken out

The west region's groups and clock gates again give up two or three delay
cells each, 34 to 52 ps at SS, so the ``hclk`` crossings that they capture
lose as much clock as in the clocking trial. The hold-first repair therefore
starts the routed repairs 75 ps closer. The first repair round ended at
-39.4 ps,
against -78.6 ps in the clocking trial, but its route left 1,243 violations
for the next round to clear, so that figure was timed on wires that are not
yet legal. The second round's route was still working through them, with
852 violations at its last report, when the run was stopped.

Not checked
~~~~~~~~~~~

- The repair rounds after the first, the threshold-voltage stage, fill and the
  final stage did not run, so there is no final timing, no effect of the
  threshold-voltage stage to report, and no GDS.
- Why the detailed route and round 0 took about eight times as long as in the
  clocking trial, and where the first repair round's 1,243 violations lie,
  was not traced.
- The clock check (group means against the tiles' mean), the probe's latest
  flop, block skew, tile pins, mirror pairs and port-register skew, and the
  flat setup and hold checks all need the final netlist and parasitics and
  were not run.
- Sign-off was not run.
