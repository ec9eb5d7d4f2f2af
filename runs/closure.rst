Top closure
===========

The top's whole sign-off run at commit 78d9d69 (:doc:`top_signoff`) ended in
SIGNOFF OPEN with five classes of miss: setup at SS on the gather, hold at FF
into tile 0, port skew at FF, slew on the broadcast and static IR drop. This
record follows each class from its failing lines to its fix. The timer gap
behind three of them has a record of its own (:doc:`timer_correlation`).

The whole sign-off run at commit 008b220 ends in SIGNOFF OPEN, with the static
IR drop as its only open class:

.. list-table::
   :header-rows: 1

   * - Class
     - 78d9d69
     - 008b220
   * - Setup at SS, func
     - -41.8 ps, 8 ends
     - +5.0 ps
   * - Hold at FF, func and shift
     - -4.8 ps, 9 ends
     - +6.2 ps
   * - Port skew of ``clk`` at FF
     - 51.1 ps (limit 44.4)
     - 23.3 ps (34.5 ps at SS)
   * - Slew over 320 ps
     - 81 pins at SS, worst 732 ps
     - none at SS, TT or FF
   * - Static IR drop, VDD and VSS
     - 8.01%, 7.73% (limit 1.4%)
     - 3.59%, 3.65%
   * - Flat timing of the project, setup and hold
     - -41.1 ps at SS, -6.4 ps at FF
     - +4.3 ps at SS, +6.3 ps at FF
   * - Clock insertion at SS, block skew at FF
     - 569.9 ps, 92.5 ps
     - 595.0 ps, 56.0 ps

The flow's own figures on the final layout read +4.6 ps of setup at SS and
+6.3 ps of hold at FF, within 0.4 ps of sign-off's. The latest flop's insertion
at SS lies exactly on the 595 ps limit, so the trunk has no margin left there.

Not run or not met: ``make signoff`` from a clean checkout was not run in this
pass, the runs above were made stage by stage in one checkout. Global route
leaves 17 tracks of overflow. The Liberty check of the block's views misses on
13 sample inputs (:doc:`../doc/integration`, Views).

Gather setup
------------

Sign-off's setup report at 78d9d69 read -41.8 ps at SS on eight ends of the
gather, from tile 7's gather output register through an OR of eight tiles
chained westward to one register in the west region, about 480 um in one
cycle. The OR is now split in two halves in the RTL (commit 031ddbb), each a
kept chain of two-input gates ending in a register, and the engine's input
register takes the OR of the two. No edge of the specification moves. The
change was reviewed before it was made (:doc:`../doc/design_review`, T1 to
T4), and every bench run passes at ``TAPS`` 2, 3 and 4 on it.

The chain now comes from synthesis rather than from a layout script that
rebuilt the merged OR, so the netlist that is placed is the one that was
synthesized. The layout only sizes each link to OR2x6 and keeps repair off
it.

Band routing
------------

The second register put a second copy of the gather across tiles 0 to 3, and
global route overflowed where the north band meets tiles 1 and 2. Each trial
below was taken to global route with four threads on an uncommitted variant of
the commit named, and judged by its overflow and where the overflow lay.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - WNS at global route (ps)
     - Where
   * - 78d9d69, one gather register in the west region
     - 111
     - -77.9
     - band over tiles 0 and 1
   * - Broadcast copied for each pair of tiles, east half's register over tile 4
     - 11,685
     - -894.6
     - band over tiles 0 to 2
   * - One broadcast register (commit 830d4e6), east half's register over tile 4
     - 8,352
     - -805.2
     - band over tiles 1 and 2
   * - The same with the clock trunk of 78d9d69
     - 9,760
     - -90.6
     - band over tiles 1 and 2
   * - East half's register in the south band under tiles 3 and 4
     - 3,115
     - -86.3
     - band over tiles 1 and 2
   * - The same with the chain gates sized and kept from repair
     - 1,524
     - -35.7
     - band over tiles 1 and 2
   * - Both sample buses' middle registers in the south band
     - 2,039
     - -454.1
     - south band at tile 0
   * - Westward middle registers in the south band (commit 64bd0c5)
     - 8
     - -99.4
     - none over 1 track

In the band over tiles 1 and 2 most of the demand was the repeaters of the
buses that cross it, each one taking the wire down from M6 to a cell in the
band and back. Moving the westward sample bus and the east half's gather
register to the south band, where only the soft-value buffers and the wrap
lanes stood, takes two buses and their repeaters out of the north band. With
the eastward bus also in the south band, the entry into the west region under
tile 0 overflowed instead. The trial with the clock trunk of 78d9d69 shows
that the new trunk was not the cause.

The final layout (commit 3d5709f, which adds the west region's four clock
groups and the repair stage's changes) leaves 17 tracks of overflow at global
route, on M2 and M4 over tile 1, so item 7's aim of none is not met. Detailed
routing went from 30,273 violations after its first pass to none after its
seventeenth, in 9 minutes at four threads. A trial that moved the east half's
gather register into the upper rows of the south band under tiles 2 to 5
overflowed by 12 tracks at global route but left 1,122 violations over tile 1
after detailed routing, so the margin there stays thin.

.. list-table:: Global route of the final layout, by layer
   :header-rows: 1

   * - Layer
     - Use
     - Overflow (tracks)
   * - M2
     - 44.8%
     - 4
   * - M3
     - 36.0%
     - 0
   * - M4
     - 54.2%
     - 13
   * - M5
     - 31.4%
     - 0
   * - M6
     - 35.4%
     - 0
   * - M7
     - 28.3%
     - 0

Timer correlation
-----------------

The router's extraction and OpenROAD's, which sign-off runs, give a long
straight wire the same R and C but spread its capacitance differently, which
put tile 7's clock pin 38 ps later in sign-off (:doc:`timer_correlation`). The
repair stage on the routed layout and the final timing now read OpenROAD's
extraction (``flow/rxeq/extract.tcl``), and the repair stage reads the
constraints as sign-off does, after the extracted wires, so that the port
budgets count from the same mean clock arrival. Read before the wires, that
mean came from unloaded clock nets, the soft-value outputs read 34 ps short
where sign-off found them met, and setup repair stopped on them.

Clock distribution
------------------

The trunk is repeated by BUFx12f at most every 80 um, ten stages to every tile
pin, and the delay cells that bring each register group to the tiles'
insertion are the same cell (plan, Clocks). With at most 60 um, rounding put
13 stages on each path and the registers came to 622 ps at global route, over
the 595 ps limit. The west region's registers are split into four groups, since
one tree for its 2,700 registers spread them over 86 ps at SS.

Hold into the tiles
-------------------

Sign-off at 78d9d69 missed hold at FF by 4.8 ps on nine ends into tile 0, the
worst the reset. With the trunk repeated, the extraction that sign-off reads in
the repair stage, and hold repaired 5 ps past the edge there, hold passes in
both modes. A reset register for each tile was dropped after the review (T1):
nine registers would sample the asynchronous assertion at different edges.

Slew on the broadcast
---------------------

Sign-off at 78d9d69 found 81 pins over 320 ps at SS, worst 732 ps, on the
broadcast's long single-driver wires to tiles 0 to 2. A copy of the broadcast
register for each pair of tiles was tried and dropped for routing (above). With
the north band relieved and the repair stage repairing slew on OpenROAD's
extraction, no pin is over the limit at any corner.

Static IR drop
--------------

The grid is designed from the currents (plan, Power grid): M9 every 10.8 um, M8
beside every M6 pair, M7 every 5.4 um over the west region, and grids of the
SRAMs' own across their supply pins. The straps over the tiles keep their
places, so the tile's sign-off stands. Sign-off's drop went from 8.01% VDD and
7.73% VSS to 3.59% and 3.65%. The worst point is the middle of a tile's M5
pins, where the analysis puts the tile's whole current. The drop along the
tile's own pins from the top's crossings to that point is about 15 mV, and 7 mV
more lie in the M6 over the tiles between the crossings and the M7 straps.

A grid of the tiles' own, with an M6 pair at their mid-height and M7 pairs
every 10.8 um over them, brings the block to 1.16% and 1.28% in a study, and
the tile passes its sign-off again with the added feed points. Routed, it
leaves the block's four longest one-cycle paths 40 to 55 ps short of setup
after repair, so version 1.0 keeps the grid of 008b220 and this class stays
open. The study, the routing trials of both passes and the decisions are in
:doc:`ir_tiles`.

Closed from commit 579219f on: the flow builds the tiles' straps over their
middle only, on the routed layout, and the repair stage runs each round in a
session of its own; from commit 943f8f2 a cell sized in place after the
first round keeps its nets' wires. The clean ``make signoff`` of that commit
reads 1.1564% on VDD and 1.2747% on VSS (:doc:`straps_signoff`).

Liberty views of the block
--------------------------

The project's Liberty check compares the block's views with extracted timing
of the routed block at SS, TT and FF, and misses its 10 ps limit on 30 arcs of
13 sample inputs (worst 17.0 ps, ``smp_data[24]`` setup at SS) and on
``ahb_size[1]`` (10.7 ps). Traced on the layout of 008b220: ``smp_data[24]``
enters at x = 148.3 um on the north edge, and its port buffer stands at
x = 257.5 um, 109 um away, where global placement put it; its register stands
at x = 200.0 um. ``ahb_size[1]`` has no port buffer at all: repair took it
out in the placement stage, and the pin drives an INVx1 114 um away. A view
lumps the wire from the pin to its first cell into the pin's capacitance,
while the routed design times it as a wire, so the two differ most on these
inputs. Other inputs' first cells also stand far from their pins (the AHB
inputs' 50 to 92 um), but their views agree within the limit.

Putting each input's buffer beside its pin after global placement, and
keeping repair off it, takes that wire out of the view. In the trials it
displaced the band's cells and the AHB logic along the west edge: with only
the sample inputs' buffers moved, the repair stage ended 183.5 ps short of
setup at SS (trial g in :doc:`ir_tiles`). Moved after detailed placement
instead, with every other cell locked where it stood (trial P in
:doc:`ir_tiles`, 149 inputs' buffers moved and 20 added), the global route
of the block's crossings changed and the repair stage ended 174.7 ps short.
Moved last, in the repair stage on the routed layout of 008b220 (trial R,
commit ea409ed with the tiles' straps as in trial Q: 130 inputs' buffers put
beside their pins, one buffer added on ``ahb_size[1]``, 375 nets routed
again), setup ended at -12.9 ps at SS on the west region's ``tone_pol``
paths, which the moves did not touch, and hold at -62.7 ps at SS and
-42.3 ps at FF; the Liberty check was not run on it.

Closed from commit 5d50114 on: the repair stage's round 0 adds a buffer
beside the pin of each data input whose routed wire is longer than 50 um (71
inputs) and moves no other cell. In the clean ``make signoff`` of that commit
the Liberty check passes at every corner, worst 3.7 ps on the block and
0.5 ps on the tile, and ``signoff/pending`` is empty (:doc:`port_buffers`).

Sign-off excerpts
-----------------

The top's whole run at commit 008b220 (``signoff run signoff/rxeq.toml -j 4 --record``):

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  coverage     4 of 4 items passed, 406 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 475 s
   PASS  slack        42 of 42 items passed, 476 s
   PASS  corners      11 of 11 items passed, 476 s
   PASS  routing      6 of 6 items passed, 723 s
   PASS  macros       15 of 15 items passed, 723 s
   PASS  rtl          7 of 7 items passed, 797 s
   PASS  clocks       16 of 16 items passed, 966 s
   PASS  constrained  19 of 19 items passed, 966 s
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  sdc          23 of 23 items passed, 967 s
   PASS  power        4 of 4 items passed, 998 s
   OPEN  ir           0 of 2 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1455 s
   PASS  mutants      2 of 2 items passed, 2490 s
   PASS  drc          3 of 3 items passed, 2876 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=8 synth_cells=33487 die_area_um2=62328 core_area_um2=61600 cell_area_um2=6
   SIGNOFF OPEN rxeq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 
          fail drop/VDD: 3.5901 % (at most 1.4), 25.1 mV at g_tile[7].u_tile (532.716, 52.65)

The tile's whole run on the same checkout (``signoff run signoff/rxeq_tile.toml -j 4 --record``):

::

   SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
