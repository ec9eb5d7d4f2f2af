Clean sign-off with the tiles' straps
=====================================

Commit 943f8f2 builds the tiles' straps over their middle in the top's repair
stage and runs each repair round in a session of its own (:doc:`ir_tiles`).
It was built and judged from a clean clone with an empty build folder and four
threads::

   make signoff      # both levels to GDS, sign-off, hand-off and the checks

``make signoff`` rebuilt the tile (its DEF has the same MD5 sum as release
1.0's), passed the tile's half, and rebuilt the top to GDS. The repair stage
ran round 0 and two repair rounds; its routed database and the top's final
DEF have the same MD5 sums as those of trial S4, which ran the same rounds on
the routed top of an earlier clean run. The top's sign-off then failed one
item only: the pending row that still listed the static drop as open, which
now passes (``nothing fails under the pending row rxeq:ir:drop/*: remove the
row``). Commit 6d99edb took the row off, and the top's half of
``make signoff`` (sign-off, hand-off, the checks, the scan shift and the
resets from X) ran again in the same checkout, on the same layout
(``make LEVEL=rxeq final`` found nothing to do).

The repair stage
----------------

::

   route: pass 1 routes 67 nets with violations again
   route: 0 violations on 0 signal nets left after pass 1
   routed: wns -64.5 ps at SS
   eco: 3 clock buffers over 70 ps at SS
   eco: 13 drivers of pins over their slew limit sized up
   eco: 110 nets routed again
   route: 0 violations on 0 signal nets left after pass 0
   eco: round 1 ends with setup 2.5 ps at SS, hold 5.8 ps at FF, 1 pins over their slew limit, 0 over their load limit
   eco: 1 clock buffers over 70 ps at SS
   eco: 4 drivers of pins over their slew limit sized up
   eco: 16 nets routed again
   route: 0 violations on 0 signal nets left after pass 0
   eco: round 2 ends with setup 5.1 ps at SS, hold 5.8 ps at FF, 0 pins over their slew limit, 0 over their load limit

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Project's checks
     - Scan shift, reset from X
   * - ``rxeq_tile``
     - SIGNOFF PASS, 28 checks passed
     - 5 passed, 0 failed (the latency is checked with the top)
     - SCAN PASS (4 chains of 821 to 822 flops), RESET PASS
   * - ``rxeq``
     - SIGNOFF PASS, 30 checks passed
     - 5 passed, 1 failed: the Liberty check, 31 arcs listed in
       ``signoff/pending``
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

Both levels pass the sign-off command. ``make signoff`` still ends with exit
status 2, on the project's Liberty check of the block's views: they differ
from the routed layout by up to 17.4 ps against 10 ps on 30 arcs of 11
sample inputs (worst ``smp_data[24]``, setup at SS) and by 10.7 ps on
``ahb_size[1]`` (:doc:`closure`, Liberty views of the block). The scan shift
and the resets from X ran after it and passed. ``signoff run --release`` was
not run.

Figures
-------

From this run's sign-off reports and checks (the tile's layout is release
1.0's, and so are its figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, routed
     - +20.5 ps
     - +5.5 ps
   * - Hold slack, worst corner
     - +5.6 ps
     - +5.8 ps
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +20.5 / +5.7 ps
     - +5.1 / +5.8 ps
   * - Clock insertion at SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps (limit 350)
     - 594.9 / 455.7 / 382.0 ps (limit 595)
   * - Clock skew at SS / TT / FF
     - 11.9 / 8.3 / 9.8 ps (limit 80)
     - 80.4 / 59.9 / 53.6 ps (limit 100)
   * - Port skew at SS / TT / FF
     -
     - 34.6 / 26.2 / 23.4 ps (limit 44.4)
   * - Worst slew at SS / TT / FF
     - 189.2 ps at SS
     - 289.8 / 277.3 / 280.5 ps (limit 320)
   * - Static IR drop, VDD / VSS
     - 0.402% / 0.411% (limit 0.6)
     - 1.1564% / 1.2747% (limit 1.4)
   * - Power on the workload, TT
     - 11.46 mW
     - 168.4 mW
   * - SLVT share
     - 0%
     - 0%
   * - Latency, delay read to soft port
     -
     - 13 cycles (limit 15)
   * - Routing
     - no violation
     - 17 tracks of overflow at global route; no violation after detailed
       route; no open or short in sign-off

The top's worst setup path at SS runs from ``u_cfg/tone_pol`` to
``u_tone/u_slots/product_re[2][12]``; its worst hold path at FF from
``u_transport/gat_east[116]`` to ``gat_east[127]`` on a scan hop. The drop's
worst points are a wrap-lane buffer in the south band on VDD (8.09 mV) and the
middle of tile 3 on VSS (8.92 mV).

Open and not run
----------------

* The Liberty check of the block's views (above), listed in
  ``signoff/pending`` with three attempts and their causes.
* The top's clock insertion at SS, 594.9 ps, lies 0.1 ps inside its 595 ps
  limit.
* Global route leaves 17 tracks of overflow (M2 and M4), as in release 1.0;
  detailed routing closes.
* The drop on VSS keeps 0.13 points of the top's 1.4%.
* Not run: ``signoff run --release``; a second clean run on another machine;
  the drop with the chip's real bump positions.

Excerpt
-------

The top's sign-off, after commit 6d99edb::

   PASS  slack        42 of 42 items passed, 434 s
   PASS  corners      11 of 11 items passed, 434 s
   PASS  bench        16 of 16 items passed, 665 s
   PASS  power        4 of 4 items passed, 665 s
   PASS  routing      6 of 6 items passed, 822 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  clocks       16 of 16 items passed, 1163 s
   PASS  gatesim      24 of 24 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 2528 s
   PASS  drc          3 of 3 items passed, 2584 s
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the line that failed it before::

   FAIL  ir           2 of 3 items passed, 798 s
           fail pending/drop/*: nothing fails under the pending row rxeq:ir:drop/*: remove the row

The tile's::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The drop items of the top::

   drop/VDD  1.1564 % (at most 1.4), 8.09 mV at wrap_lane17_0 (560.25, 1.35)
   drop/VSS  1.2747 % (at most 1.4), 8.92 mV at g_tile[3].u_tile (292.332, 52.65)

The picture ``rxeq_route.png`` is this run's final layout (``make LEVEL=rxeq
image-final``, reduced to 1800 by 380 pixels with ImageMagick).
