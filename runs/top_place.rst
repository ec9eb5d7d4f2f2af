Top placement
=============

The top was placed with the eight tiles as hardened blocks, read as the LEF of
the tile's floorplan and Liberty views of the placed tile, and with the five
SRAMs, scan flops swapped in and its own four chains stitched.

Outline
-------

The plan's 480 x 96 um rested on 22,000 top cells of 0.105 um2. The first
synthesis gave 29,928 cells at TAPS 3 with 0.13 um2 on average, and placement
grew them by 15% (scan flops, taps, port buffers and repair). With both
utilization targets and the definitions of the plan, the outline at TAPS 4 is
564.4 x 110.4 um with a west region about 86 um wide. The plan's top
definition counts the bands, channels and east strip as free area, so the west
region itself is filled well above 53%.

North band
----------

With a band of 14 rows, global routing at placement overflowed by 309k tracks
in the band and in the top few microns of the tiles, where the buses drop from
M6 and M7 to the tiles' north pins. A band of 24 rows (6.5 um) cut that to
182k at TAPS 3. The overflow is still there and must be removed before
routing; the west region routes clean.

M6 beside the west region (R12)
-------------------------------

At TAPS 4 the buses crossing over tile 0's west edge need 819 wires. The
section has 1,725 M6 tracks, of which the power straps take 151, so the buses
use 52% of the 1,574 usable tracks. Global routing at placement put 1,001 nets
on M6 there (64%). Both are under the budget of 80%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization (plan)
     - WNS at SS
     - TNS
   * - TAPS 3, top's own synthesis
     - 52.5%
     - +50.9 ps
     - 0
   * - TAPS 4, commit 685ac0a, tile before 4715ea9
     - 54.15%
     - +18.6 ps
     - 0
   * - TAPS 4, commit 8cd065d
     - 54.90%
     - -31.3 ps
     - -167 ps

At 8cd065d the worst paths are the wrap lanes from tile 7's east outputs to
tile 0's west inputs, whose repeaters take 611 ps for about 480 um, twice the
0.6 ps/um of the plan's budget, then the tone path's slot products (-18.9 ps)
and ``scan_en`` into tile 7 (-18.2 ps). The result meets the trial's bound of
-45 ps, and the wrap lanes' wire delay is the next work. The top's floorplan
check (utilization, empty channels, pin sides, SRAM orientation, layers)
passes at TAPS 3 and 4. At TAPS 2 placement grew the top's cells by 25% and
the utilization of 56.1% falls outside the check's band.
