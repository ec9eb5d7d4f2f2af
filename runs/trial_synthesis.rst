First synthesis and the choice of TAPS
======================================

The first synthesis counted each unit at ``TAPS`` = 2, 3 and 4 to correct the
plan's estimates (finding R11) and to choose ``TAPS``. Synthesis ran at ASAP7
SS with LVT and RVT cells, 888.889 ps, and every unit kept as a module. The
tone path and the update engine were first synthesized alone, before the top
was integrated.

Units synthesized alone
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - TAPS 2
     - TAPS 3
     - TAPS 4
     - Plan (TAPS 3)
   * - Tone path (``rxeq_tone``)
     - 9,407
     - 9,490
     - 9,469
     - 9,000
   * - Update engine (``rxeq_update``)
     - 9,139
     - 12,726
     - 16,234
     - 6,500

The tone path lands near its estimate once the slot phases are factored. The
update engine is twice its estimate: its 4T + 2 products of 12 x 8 bits, the
16-bit coefficient store (1,725 flops at TAPS 3) and the rounding stage were
undercounted. Both met 888.889 ps in synthesis's estimate of the finished
layout.

Levels
------

The tile at TAPS 3 came to 15,428 cells (17,004 placed), against the
requirements' estimate of 26,000, so the estimate is not reached at any
``TAPS``. At TAPS 4, from commit 4bf406d (``make counts`` in a clean build):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
   * - Tile
     - 19,930
     - 22,005
   * - Top, own cells
     - 32,872
     - 44,547
   * - Block, top and eight tiles
     - 192,312
     - 220,587

.. list-table:: Tile units at TAPS 4
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - MIMO
     - 14,931
     - 1,515
   * - De-rotator
     - 1,129
     - 177
   * - Gather window
     - 901
     - 364
   * - Coefficient copy
     - 886
     - 725
   * - Neighbor chain
     - 839
     - 417
   * - Power terms
     - 406
     - 14
   * - Slicer
     - 394
     - 73
   * - Tile's own
     - 444
     - 2

.. list-table:: Top units at TAPS 4
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Update engine
     - 16,375
     - 2,205
   * - Tone path
     - 11,364
     - 1,066
   * - Transport
     - 1,006
     - 520
   * - Input registers
     - 966
     - 579
   * - Compute-side registers
     - 943
     - 122
   * - Capture buffer (two SRAMs)
     - 563
     - 148
   * - Delay buffer (three SRAMs)
     - 467
     - 218
   * - AHB-Lite slave
     - 200
     - 73
   * - Reset
     - 6
     - 4

Choice
------

``TAPS`` = 4 comes nearest both estimates: 22,005 cells a tile as placed
(17,004 at 3, 12,597 at 2) against 26,000, and 220,587 for the block against
225,000. The latency from the delay buffer's read to the soft-value port
becomes 13 cycles against the limit of 15. The top's own 32,872 cells exceed
the plan's 22,000 because of the update engine, and stay within the limit of
1.5 times the 34,000 that the sign-off configuration plans.
