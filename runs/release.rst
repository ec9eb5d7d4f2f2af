Release 1.0
===========

Version 1.0 is commit 92e3f20. It was built and judged from a clean clone of
that commit, with an empty build folder and four threads::

   make signoff      # 83.6 minutes, ends with exit status 2 (below)
   make handoff      # 1 minute, exit status 0

``make signoff`` rebuilds the tile from its RTL to GDS and views, runs the
sign-off command on it, writes its hand-off views and runs the project's own
checks, the scan shift and the reset from X on it; then it does the same for
the top on the tile's views. Every routed database it built is the same, byte
for byte, as the one of commit 008b220 that the closure record judged: the
tile's DEF and the top's DEF have the same MD5 sums as that checkout's.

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
     - SIGNOFF OPEN, 29 checks passed, open: ir
     - 5 passed, 1 failed: the Liberty check, 31 arcs listed in
       ``signoff/pending``
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

The block is **not signed off**. Its static IR drop is 3.59% on VDD and 3.65%
on VSS against the top's share of 1.4%, at the middle of tile 7, where the
analysis puts the tile's whole current (:doc:`closure`, :doc:`ir_tiles`). The
block's Liberty views differ from the routed layout by up to 17.0 ps against
10 ps on 13 sample inputs and ``ahb_size[1]``. ``make signoff`` ends with
exit status 2 because of that Liberty miss; the scan shift and the resets
from X ran after it and passed. ``signoff run --release`` was not run, since
the top is not signed off.

Figures
-------

From the release run's sign-off reports and checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, routed
     - +20.5 ps
     - +5.0 ps
   * - Hold slack, worst corner
     - +5.6 ps
     - +6.2 ps
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +20.5 / +5.7 ps
     - +4.6 / +6.3 ps
   * - Clock insertion at SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps (limit 350)
     - 595.0 / 455.8 / 382.1 ps (limit 595)
   * - Clock skew at SS
     - 11.9 ps (limit 80)
     - 83.3 ps (limit 100)
   * - Port skew at SS / TT / FF
     -
     - 34.5 / 26.1 / 23.3 ps (limit 44.4)
   * - Static IR drop
     - 0.41% (limit 0.6)
     - 3.65% (limit 1.4), open
   * - Power on the workload, TT
     - 11.46 mW
     - 168.32 mW
   * - SLVT share
     - 0%
     - 0%
   * - Latency, delay read to soft port
     -
     - 13 cycles (limit 15)
   * - Throughput on the bench
     - 8 symbols a cycle
     - 8 symbols a cycle

Hand-off
--------

``make handoff`` wrote 24 files to ``build/handoff`` with a manifest that
names commit 92e3f20 and a clean tree: for each level the GDS (the top with
the tile merged), the LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF at each corner (one extraction serves all three, as the sign-off
run notes), the SDC of modes ``func`` and ``shift``, and the clock arrival of
each corner. The abstract check and the merged-GDS check pass on the block;
the pin report passes on both levels (495 pins of the block by side and slot,
103 pin pairs of the tile).

Found by this run
-----------------

The first two clean runs stopped in the tile's part, each on a fault that the
stage-by-stage runs in one checkout had hidden:

* the hand-off checked the block's abstract even when only the tile's views
  were built (fixed in commit 0c8f042);
* the tile's checks ran the latency check, which reads the top's synthesized
  netlist, before the top was built, and a failing check stopped the scan
  shift and the reset from X behind it (fixed in commit 92e3f20).

Not run
-------

``signoff run --release``; a second clean run on another machine; the IR
drop with the chip's real bump positions (the block is fed over all of its M9
straps, as sign-off assumes).

Excerpt
-------

The top's sign-off in the release run::

   PASS  slack        42 of 42 items passed, 399 s
   PASS  corners      11 of 11 items passed, 400 s
   PASS  bench        16 of 16 items passed, 442 s
   PASS  power        4 of 4 items passed, 630 s
   PASS  routing      6 of 6 items passed, 764 s
   OPEN  ir           0 of 2 items passed, 952 s
          fail drop/VDD: 3.5901 % (at most 1.4), 25.1 mV at g_tile[7].u_tile (532.716, 52.65)
          fail drop/VSS: 3.6481 % (at most 1.4), 25.5 mV at g_tile[7].u_tile (532.524, 52.65)
   PASS  macros       15 of 15 items passed, 964 s
   PASS  coverage     4 of 4 items passed, 965 s
   PASS  rtl          7 of 7 items passed, 989 s
   PASS  clocks       16 of 16 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 2338 s
   PASS  drc          3 of 3 items passed, 2574 s
   SIGNOFF OPEN rxeq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The tile's::

   PASS  ir           2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1309 s
   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
