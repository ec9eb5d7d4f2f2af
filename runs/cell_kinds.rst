Cell growth by kind
===================

The top's final layout holds 46,955 cells (6,612.5 um2) against the 33,487
(4,495.6 um2) that synthesis writes, and its utilization after placement is
54.30% against the plan's 53%. The figures below come from the clean build of
commit 22d1bd0, whose layouts are those of version 1.1. Fill, decap and tap
cells, the SRAMs and the tiles are left out of every count. Utilization is the
placement report's: cells, taps and SRAMs over the core less the eight tile
outlines (14,312.2 um2).

You can repeat the counts on any build tree::

   make cell-kinds KINDS_FROM=/var/cache/rxeq-rel6 KINDS_OUT=runs/cell_kinds.txt

``scripts/cell_kinds.py`` reads the synthesis netlist and the DEF of each
stage, sorts each cell by its master and by the name that the stage gave it,
and takes the areas from the kit's LEF sizes. ``runs/cell_kinds.txt`` is the
generated output for both levels, with areas, shares of the core and the
counts by origin.

Kinds
-----

A buffer or inverter counts as clock tree if it drives a clock net or carries
a name of the tree builder (``clkbuf_``), of the trunk and group roots
(``clock_trunk``, ``clock_root_``) or of the group balance (``clock_delay_``).
Hold buffers are the repair's ``hold`` cells. No HB or delay cell is used,
since synthesis and layout bar them. Port buffers are ``input`` and ``output``
cells and the round-0 ``port_buffer_`` cells. The wrap lanes' repeaters count
as buffers, and the other kind holds the tie cells.

.. list-table:: Top ``rxeq``, cells (um2)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Final
   * - Logic
     - 21,068 (2,670.8)
     - 21,100 (2,772.5)
     - 21,118 (2,806.6)
     - 21,118 (2,811.1)
   * - Registers
     - 5,092 (1,485.5)
     - 5,092 (1,868.7)
     - 5,092 (1,941.5)
     - 5,092 (1,946.5)
   * - Clock gates
     - 13 (3.4)
     - 13 (3.4)
     - 13 (3.4)
     - 13 (3.4)
   * - Buffers
     - 0
     - 3,534 (438.3)
     - 3,517 (449.7)
     - 3,521 (489.6)
   * - Inverters
     - 7,308 (335.6)
     - 9,290 (478.2)
     - 9,360 (507.9)
     - 9,360 (583.1)
   * - Delay and hold
     - 0
     - 165 (12.4)
     - 5,015 (424.1)
     - 6,534 (546.3)
   * - Clock tree
     - 0
     - 0
     - 654 (171.6)
     - 728 (191.2)
   * - Port buffers
     - 0
     - 290 (21.7)
     - 286 (23.2)
     - 357 (31.1)
   * - Other
     - 6 (0.3)
     - 232 (10.1)
     - 232 (10.1)
     - 232 (10.1)
   * - All cells
     - 33,487 (4,495.6)
     - 39,716 (5,605.3)
     - 45,287 (6,338.2)
     - 46,955 (6,612.5)
   * - Utilization
     -
     - 54.30%
     - 59.42%
     - 61.34%

.. list-table:: Tile ``rxeq_tile``, cells (um2)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Final
   * - Logic
     - 12,151 (1,694.4)
     - 12,151 (1,694.5)
     - 12,151 (1,696.0)
     - 12,151 (1,698.5)
   * - Registers
     - 3,287 (960.1)
     - 3,287 (1,199.8)
     - 3,287 (1,199.8)
     - 3,287 (1,199.8)
   * - Clock gates
     - 4 (1.0)
     - 4 (1.0)
     - 4 (1.0)
     - 4 (1.0)
   * - Buffers
     - 0
     - 261 (26.6)
     - 257 (27.0)
     - 277 (29.3)
   * - Inverters
     - 4,482 (204.0)
     - 4,623 (210.1)
     - 4,609 (209.4)
     - 4,626 (212.8)
   * - Delay and hold
     - 0
     - 0
     - 437 (37.3)
     - 551 (46.2)
   * - Clock tree
     - 0
     - 0
     - 141 (37.0)
     - 141 (37.0)
   * - Port buffers
     - 0
     - 577 (50.5)
     - 577 (48.5)
     - 577 (47.5)
   * - Other
     - 6 (0.3)
     - 2 (0.1)
     - 2 (0.1)
     - 2 (0.1)
   * - All cells
     - 19,930 (2,859.9)
     - 20,905 (3,182.6)
     - 21,465 (3,256.1)
     - 21,616 (3,272.1)
   * - Utilization
     -
     - 57.70%
     - 59.02%
     - 59.31%

Where the top grows
-------------------

Of the 13,468 cells that the top gains, hold repair adds 6,534 (546.3 um2):
165 during placement, 4,850 in the repair behind the clock tree, 1,517 in
the repair on the global routes and 2 on the routed layout. Setup repair adds
4,962 cells (515.2 um2), 4,596 of them during placement, most as ``rebuffer``
buffers and inverters, and the slew and load repair another 1,265
(136.1 um2). The clock adds 728 cells (191.2 um2), of which 381 are the
group delays, and the wrap lanes 618 (162.2 um2). The cells that synthesis
wrote shrink in number by 1,228, which the setup repair rebuilt or took out,
but grow in area from 4,495.6 to 5,020.1 um2: the floorplan swaps 5,080 flops
to scan flops and sizes 942 gather links to OR2x6 (452 um2 between them), and
repair sizes up the rest.

At the floorplan, before any repair, the top stands at 49.78%, with the scan
flops and the sized gather links (3.16 points) already in. The 54.30% after
placement holds no clock tree and only 165 hold buffers. The cells that
synthesis named make up 34.23 points of it, the SRAMs 14.72 and the taps 0.42,
and the cells that the layout added 4.93 points:

.. list-table::
   :header-rows: 1

   * - Origin, top after placement
     - Cells
     - um2
     - Points of utilization
   * - Setup repair (``rebuffer``, ``remap``)
     - 4,596
     - 373.1
     - 2.61
   * - Wrap lanes (``wrap_lane``)
     - 618
     - 162.2
     - 1.13
   * - Slew and load repair (``load_slew``, ``max_cap``)
     - 1,363
     - 126.4
     - 0.88
   * - Port buffers (``input``, ``output``)
     - 290
     - 21.7
     - 0.15
   * - Hold repair (``hold``)
     - 165
     - 12.4
     - 0.09
   * - Tie cells
     - 232
     - 10.1
     - 0.07

The setup repair and the wrap lanes alone hold 3.74 points, well over the
1.3 points by which the top misses 53%. From placement to the final layout the
top gains another 7.04 points, which no target bounds: hold buffers 3.73, the
clock tree 1.34, and sizing and the repairs on the routed layout the rest.
The tile grows less. It stands at 56.21% at its floorplan, its scan flops
4.30 points of that, placement adds its port buffers (0.91 points) and setup
repair's buffers (0.48), and the hold buffers and the tree add 1.49 points
after placement.

Candidates
----------

The candidates were found on the top's final layout with one timing session
of the flow's final timing (both corners, the extracted parasitics, the
functional constraints read after the wires, worst setup +5.0 ps and hold
+6.5 ps as the flow's final report gives), which times each candidate's
output pin::

   make cell-candidates KINDS_FROM=/var/cache/rxeq-rel6 CANDIDATES_OUT=build/candidates

Setup slack is the worst of both corners, in practice SS, and hold slack the
worst of both, in practice FF. The flow leaves ``scan_en`` free, so that the
shift paths are timed for hold in the same session.

.. list-table::
   :header-rows: 1

   * - Class
     - Runs
     - Cells
     - um2
   * - Hold buffers, all
     - 2,233
     - 6,534
     - 546.3
   * - Hold buffers that their path's hold slack could spare, 5 ps kept
     - 2,148
     - 3,424
     - 271.5
   * - Hold buffers on runs with over 50 ps of hold slack
     - 147
     - 428
     - 35.8
   * - Data buffers in series with fanout 1 between
     - 339
     - 805
     - 87.5
   * - Of those, all but one where every hop is within 10 um and setup keeps 20 ps
     - 12
     - 12
     - 1.9
   * - Inverter pairs with fanout 1 between
     - 496
     - 1,339
     - 148.8
   * - Of those, pairs within 10 um whose setup keeps 20 ps
     - 41
     - 82
     - 6.3
   * - Clock group delays
     - 25
     - 381
     - 100.0
   * - Of those, in front of the west quarters and clock gates
     - 17
     - 354
     - 92.9

The hold buffers are the largest class. The median hold slack through a hold
buffer is 33.8 ps at FF, and the median delay of one is 15.0 ps, so about half
of them could go on the path's slack alone. The repair added them on the
placement's and the global routes' estimates. Why the routed layout leaves
most of their paths with this much margin was not traced.

The buffer chains and inverter pairs are nearly all repeaters on long wires:
only 12 buffer runs and 41 inverter pairs have their cells within 10 um of
each other. These are weak candidates.

The clock group delays sit almost all in front of the four west quarters and
the 13 clock gates, 17 to 24 cells (304 to 420 ps at SS) each, against 3 to 6
in front of the band groups. The west groups take their clock from the
``clk`` port, while the tiles are reached through the trunk of 23 buffers
(383 ps at SS to the tile pins) and their own 164 ps tree, and the balance
delays every group to match. Every 17.6 ps by which the trunk's delay or the
tiles' insertion came down would remove about one cell from each of the 17
west runs and lower the top's clock insertion (594.9 ps at SS against
595 ps) by as much. Feeding the west groups from the trunk instead would
only trade the delay cells for the trunk's own stages.

Not checked
-----------

- The hold candidates are an upper bound. Two runs in series on one path
  share its slack but are counted apart, and the removal of a buffer changes
  the load of its driver, which the count ignores.
- Slew and capacitance were not timed for the candidates; the chains' hops
  stand in for them.
- Only the flow's timer was used, with the tiles as their Liberty views.
  Sign-off's flat timing at TT and its own extraction, and the shift mode
  with ``scan_en`` held at 1, were not run.
- The tile's candidates were not timed.
- No cell was removed, so no removal was routed or timed.
