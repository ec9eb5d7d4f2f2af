Static IR drop over the tiles
=============================

The whole sign-off run at commit 008b220 left one class open: the static IR
drop, 3.59% on VDD and 3.65% on VSS against the top's share of 1.4%
(:doc:`closure`). This record follows that class from the failing line to
the grids that were studied and the routing trials that judged them.

The failing line
----------------

::

   OPEN  ir           0 of 2 items passed, 1112 s
          fail drop/VDD: 3.5901 % (at most 1.4), 25.1 mV at g_tile[7].u_tile (532.716, 52.65)

The point named is the middle of tile 7. The analysis gives a hardened block
one supply node for each net, at the centre of that net's pins, at the tile's
mid-height (y = 52.65 um), and puts the block's whole current, 16.4 mA for a
tile at its sign-off power of 11.46 mW, into the pins there. The top grid's
M6 straps cross the tile's M5 pins every 10.8 um, 4.2 to 6.2 um from that
point, so the current runs along 0.12 um wide M5 pins to the two nearest
pairs, and then along those two M6 straps to the M7 straps every 21.6 um. In
the grid study of the plan that is 15.4 mV along the pins and 7 mV in the M6.

The tile is signed off with its sources at the crossings of the top's M6
straps with its M5 pins (design review R13). Any strap added over the tile
adds feed points, which can only lower the tile's own drop, but the tile's
power sources and its sign-off must be redone with them.

Grid study
----------

Every grid below was built with pdngen on a copy of the sign-off database of
commit 008b220 (the earlier grid removed first) and analysed with OpenROAD's
own solver as sign-off sets it up: the sign-off run's instance powers, the
kit's resistances per square and per cut, and each net fed over its M9 straps.
Rebuilding the grid of 008b220 the same way gave sign-off's own 25.13 mV and
25.54 mV. The study scripts are not part of the build.

In each grid the tiles have a grid of their own (a macro grid) that repeats
the top's M6 over them at the same places, so that the tile's feed points
stay, and adds what the table names. Once a macro grid has straps of its own,
pdngen takes the top grid's M6 and M7 off the tile; with M6 alone in it, the
top's M7 stays.

.. list-table::
   :header-rows: 1

   * - Grid
     - Tiles, worst VDD / VSS (mV)
     - Block, worst VDD / VSS (mV)
     - M7 tracks over the tiles
   * - 008b220
     - 25.13 / 25.54
     - 25.13 / 25.54 (3.59% / 3.65%)
     - 6.6%
   * - E: M7 pairs every 10.8 um, no mid-height pair
     - 19.16 / 19.97
     - 19.16 / 19.97
     -
   * - J: mid-height M6 pair, the top's M7 kept
     - 13.27 / 16.10
     - 13.27 / 16.10
     - 6.6%
   * - G: mid-height pair, M7 pairs every 21.6 um
     - 9.39 / 15.90
     - 9.39 / 15.90
     -
   * - H: mid-height pair (VDD on the middle), M7 pairs 0.288 um wide every 10.8 um
     - 5.17 / 10.77
     - 8.10 / 10.77
     -
   * - Hs: as H, the pair astride the middle
     - 4.22 / 9.67
     - 8.10 / 9.67 (1.16% / 1.38%)
     - 8.1%
   * - L: as Hs, each VSS strap over a VSS pin
     - 4.21 / 8.97
     - 8.09 / 8.97 (1.16% / 1.28%)
     - 8.1%
   * - D: mid-height pair (VDD on the middle), M7 pairs 0.544 um wide every 10.8 um
     - 4.36 / 8.31
     - 8.08 / 8.31 (1.15% / 1.19%)
     - 12.3%
   * - C: as D, M7 pairs every 5.4 um
     - 2.28 / 5.27
     - 8.08 / 7.75 (1.15% / 1.11%)
     - 26.5%

The mid-height pair takes the current where the analysis puts it; the M7
pairs over the tile take it up to the M8 straps within 5.4 um. Neither alone
is enough (E, J). With D, C, Hs or L the tiles are no longer the block's
worst point: the south band's wrap-lane buffers at 8.1 mV on VDD are.

The top-down ladder of grid D (layers made ideal one at a time from M9 down)
splits the tiles' 4.36 mV on VDD into V8 0.07, M8 0.99, V7 0.71, M7 0.01,
V6 0.74, M6 0.81 and V5 1.03 mV, and none along the pins.

With a tiles' grid the tile's sources change: the 110 crossings of each net
stay and 11 more come at the mid-height pair. The tile's whole sign-off run
with the sources of grid D (the tile itself unchanged, commit 7ca4b06 with
the trial's sources) ended in SIGNOFF PASS, 28 checks, with 2.879 mV (0.41%)
of drop.

Routing trials
--------------

Each trial below ran the top's flow from the floorplan of commit 7ca4b06, with
four threads, on an uncommitted variant, in a checkout of its own. Slacks are
the flow's own at SS (hold at FF). Two other changes rode along in some of
them: the sample inputs' port buffers put beside their pins (the Liberty
class, in :doc:`closure`), and the tiles' grid built only once the cells are
placed, so that the global placer's routability mode does not read the M7
straps over the tiles.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tiles' grid, built
     - Port buffers at the pins
     - Placement WNS
     - Global route WNS, overflow
     - Detailed route
     - After the repair stage
   * - 008b220, for reference
     - none
     - none
     - +27.3
     - -76.9, 17
     - no violations
     - +4.6 (sign-off +5.0)
   * - 1
     - D, in the floorplan
     - every input
     - -14.1
     - -132.9, 83
     - stopped with unrouted nets
     -
   * - a
     - D, in the floorplan
     - none
     - -132.1
     - -233.2, 24
     - not run
     -
   * - b
     - none
     - every input
     - +34.1
     - -121.1, 10
     - not run
     -
   * - c
     - D, after placement
     - none
     - +27.3
     - -113.8, 45
     - not run
     -
   * - d
     - D, after placement
     - samples
     - +36.9
     - -95.3, 22
     - 1,526 violations left after 7 passes, over the lower 20 um of tiles 0
       and 1 on M6, M7 and V6
     -
   * - e
     - D, after placement
     - every input
     - +34.1
     - -138.4, 21
     - not run
     -
   * - f
     - Hs, after placement
     - samples
     - +36.9
     - -96.3, 2
     - no violations
     - -74.9, hold -7.3
   * - g
     - none
     - samples
     - +36.9
     - -285.3, 9
     - no violations
     - -183.5, hold +4.3
   * - h
     - L, after placement
     - none
     - +27.3
     - -97.1, 11
     - no violations
     - -55.0, hold +5.5

Built in the floorplan, the tiles' M7 straps change the global placer's view
of the routing over the tiles and with it the whole placement (a against
c). Built after placement, the placement is that of 008b220 (c, h). The wide
M7 straps of grid D left the buses that cross the lower part of tiles 0 and 1
without room (d, the router's message names the wires over tile 1 and the
supply straps that cross them); the 0.288 um straps of Hs and L routed clean
(f, h).

Sign-off's own drop check on trial h's routed layout (``signoff run
signoff/rxeq.toml --only ir`` in the trial's checkout, with the tile's power
from its own run) passes on both nets:

::

   drop/VDD  pass  1.2663 % (at most 1.4), 8.86 mV at rebuffer70024 (192.834, 103.95)
   drop/VSS  pass  1.3286 % (at most 1.4), 9.3 mV at rebuffer69770 (193.077, 103.68)

The worst points are now repeaters in the north band's lowest rows over the
boundary of tiles 1 and 2, not the tiles.

Trial h is the nearest to closing: the repair stage leaves four paths that
cross the block in one cycle, each slower by 40 to 60 ps than on 008b220:

::

   -55.0 u_inport/middle_data[110] -> u_inport/in_data[110]
   -45.0 u_update/count[3] -> u_transport/gat_sel[3]
   -40.5 u_transport/gat_east[55] -> u_update/gather_data[55]
    -1.8 u_ahb/cross_addr[4] -> u_cfg/cross_rdata[13]

The worst of them ends in an INVx1 that drives 27.7 fF with a 382 ps edge
at SS, over the 320 ps limit, after the repair stage's own slew repair. Its
cells stand where they stood in 008b220, but its routed wires are longer:
from ``u_inport/middle_data[110]`` under tile 4 to ``u_inport/in_data[110]``
in the west region they add up to 560 um in h against 467 um in 008b220
(the last leg, into the register, 125 um against 62 um). The route runs along
the south band and the lower part of tiles 0 to 3, where the tiles' M7 pairs
now stand every 10.8 um; the tracks they take there, not the repair, are the
likeliest cause. Run again on h's routed database with buffering allowed, the repair stage
ended at the same -55.0 ps: its own table shows it inserting no buffer and
taking back every step past the first sizing. With a larger area allowance as
well, its table stopped at -46.3 ps, and with no move list at -44.2 ps (both
against the crossings' 300 ps uncertainty of mode shift); those two runs were
stopped before routing. The moved port buffers changed the band's placement as much
again (g against the reference: -183.5 ps on the gather select).

Decision
--------

Version 1.0 keeps the grid of 008b220, whose layout meets setup and hold in
sign-off, and the static drop stays open. Grid L passes the drop with 0.8 mV
to spare in the study and 0.5 mV in sign-off's check of the routed trial, and
routes clean over every tile, but costs 55 ps of
setup on the block's longest paths, which the repair stage does not recover:
their routes along the south band grew by a fifth. Next steps, not yet tried:
keep the tiles' M7 pairs off the lower and upper 20 um of each tile, where
the bands' buses cross (a grid per part of the tile, or straps of the top's
own there), or give those buses a register stage of their own. The
change of trial h is kept as ``runs/tile_grid.patch`` (``git diff`` of its
flow files and the tile's sources against commit 7ca4b06): the tiles' macro
grid in ``pdn.tcl``, its build after placement (``tile_straps.tcl``), and the
tile's sources written from it.
