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

Straps over the tiles' middle only
----------------------------------

The routed wire over the tiles of 008b220 (``route.def`` of the build at
that commit, counted in 5 um bands of height) lies mostly over the tiles'
lower and upper 25 um: of 257 mm of M6 and 181 mm of M7 over the tiles,
49 mm and 43 mm run over their middle 50 um. Grid N keeps the tiles' grid
of L only between each tile's M6 pairs 22.68 and 76.68 um above its origin,
and puts back the top grid's 0.544 um M7 pairs every 21.6 um, with their
cuts, over the lower and upper parts. pdngen lays a macro grid over the whole
tile (a negative halo is ignored: the same 413,123 resistors as L), so the
grid is built twice: once without the tiles' straps, whose M7 over the outer
parts is kept, and once with them, whose M7 is kept over the middle
(``flow/rxeq/tile_straps.tcl``). ``check_power_grid`` finds both nets
connected.

.. list-table::
   :header-rows: 1

   * - Grid (study on the sign-off database of 008b220)
     - Tiles, worst VDD / VSS (mV)
     - Block, worst VDD / VSS (mV)
   * - L, straps over the whole tile
     - 4.21 / 8.97
     - 8.09 / 8.97 (1.16% / 1.28%)
   * - N, straps over the middle, the top's M7 over the outer parts
     - 4.54 / 8.92
     - 7.99 / 8.92 (1.14% / 1.27%)

Three routing trials of grid N, from commit ea409ed with four threads, each in
a checkout of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Built
     - Global route WNS, overflow
     - Detailed route
     - After the repair stage
   * - N
     - after detailed placement, as trial h
     - -104.3, 7
     - no violations
     - -70.9 (``middle_data[166]`` to ``in_data[166]``), hold +5.0
   * - P
     - as N, and each input's buffer moved beside its pin after placement
     - -333.9, 10
     - no violations
     - -174.7 (``count[3]`` to ``gat_sel[3]``)
   * - Q
     - at the start of the repair stage, on the routed layout of 008b220
     - as 008b220: -76.9, 17
     - 14 markers left on M7 by the repair stage's route, where the tiles'
       straps met the top grid's (fixed below)
     - +4.6, hold +6.1 at FF

Built before routing, even straps that leave the bands' tracks alone change
the global route, and the block's one-cycle crossings swing by 70 to 250 ps
(N, P); in N the global route's worst paths were in the west region, where
the grid did not change at all. Built on the routed layout (Q), the straps
leave every route that does not cross them as it was: the repair stage's
router moved the wires over the tiles' middle that they cross, from 2,887
markers (with the repaired cells' nets) to 14, and timing ended where
008b220's did. Sign-off's drop check of trial Q
(``signoff run signoff/rxeq.toml --only ir``, with the tile's power from its
own run):

::

   drop/VDD  pass  1.157 % (at most 1.4), 8.1 mV at wrap_lane17_0 (560.25, 1.35)
   drop/VSS  pass  1.2747 % (at most 1.4), 8.92 mV at g_tile[3].u_tile (292.332, 52.65)

The tile's whole sign-off run with the 121 feed points of each net (the
tile of 008b220 unchanged) passed, with 2.879 mV (0.41%) of drop.

Grid N, built as in Q, became the flow's grid in commit 8a08b93 (and left
it again, below). Three faults of that first version showed in the repair
stage of trials Q to Q3, and were fixed:

* Over tiles 2 and 4 the tiles' 10.8 um pitch puts a strap of one net on a
  top-grid strap of the other, where both land on the M6 pair that bounds the
  middle. The router left 10 shorts and 4 spacing markers on M7 there
  (``Violations left: 10 Short on M7, 4 Metal Spacing on M7``, at
  x = 221.6 um and y = 24.70 um and the like). Since commit ead6a37 such a
  strap of the middle stops 0.2 um short of the outer one, and the stage
  stops if two M7 straps of VDD and VSS over the tiles come within 0.1 um.
  With the middle left uncut, that check found the same 10 pairs on the
  study database; with the cut, none, and the study's drop is unchanged
  (7.99 and 8.92 mV).
* With the straps built at the start of the repair stage, its repairs timed
  the routes from before them, and the route after the repairs moved the
  wires that cross them. In trial Q2 (commit ead6a37) the router ended with
  no violations, but the gather select ``count[4]`` to ``gat_sel[3]`` was
  3.7 ps short of setup at SS. Since commit 3bb7e5c the stage routes those
  wires first, then times, repairs and routes the repaired cells' nets.
* One round of repairs still timed the wires from before its own route. In
  trial Q3 (commit 3bb7e5c) the repairs left the crossing
  ``u_ahb/cross_addr[4]`` to ``u_cfg/cross_rdata[18]`` at -1.3 ps on their
  own estimate, and the route after them left it at -7.0 ps at SS. Since
  commit 5ebeebc the stage extracts after each round's route and repairs
  again while setup at SS or hold at FF is missed, up to three rounds. In
  trial Q4 (that commit) the second round resized 10 cells, routed 58 nets
  again and ended at +5.3 ps of setup at SS and +5.8 ps of hold at FF, with
  no violations left by the router.
* Sign-off's timing checks of trial Q4 (``--only timing,routing,ir``) passed
  slack, routing and the drop, but not the slew: ``u_inport/_0827_/A`` at
  487.5 ps and ``load_slew80652/Y`` at 359.5 ps at SS, against 320 ps. The
  second round's slew repair had split a net with a buffer that the route
  then reached by a detour in the south band. Since commit 35aec66 a round
  ends the stage only with no pin over its slew or load limit, and after the
  first round the slew repair sizes up the buffer or inverter that drives a
  slow pin instead of adding buffers. Run from the first round's layout
  (trial Q3's), that version still left ``rebuffer70487/A`` at 325.4 ps
  after its third round: each round's route moved other wires of the south
  band, 146 to 154 um of wire for 45 um between the cells. Since commit
  2925316 the rounds size up every driver of a pin over 288 ps, a tenth
  inside the limit, in up to four rounds; from the same layout the second
  round sized 7 drivers, routed 84 nets again and ended at +1.2 ps of setup
  at SS and +6.5 ps of hold at FF, with no pin over its slew or load limit.

Trials Q2, Q3 and Q4 ran the repair stage alone on the routed layout of
008b220, in checkouts of their own with four threads. Three variants of
Q3's single round were tried first: without ``-skip_last_gasp`` the setup
repair made the same 186 resizes as Q3 and the stage ended at the same
-7.0 ps; with buffering allowed it made the same 186 resizes again, and with
a 10 ps setup margin its own estimate ended at -3.8 ps (both stopped before
their route).


Sign-off's checks of the second round's layout of the same trial (commit
2925316's rounds, from trial Q3's layout, one round a session), with
``signoff run signoff/rxeq.toml --only timing,routing,ir``: slack passes at
every corner and mode (setup +1.7 ps at SS on ``cross_addr[2]`` to
``cross_rdata[18]``, hold +6.4 ps at FF), no pin over its slew or load limit
(worst 306.5 ps at SS), the router's checker finds nothing, and the drop is
1.1564% on VDD and 1.2747% on VSS. Its other checks (DRC, LVS, gate-level
runs, power) were not run.

The clean run
-------------

``make signoff`` from a clean clone with an empty build (four threads)
rebuilt both levels at commit 8a08b93; the tile's half passed (SIGNOFF PASS,
28 checks, the checks, scan shift and reset from X), and the top's repair
stage was run again at each of the commits above as they came. At commit
2925316 the tile's half passed again (``make signoff-tile``), and the top's
repair stage, in one session, ran three rounds:

::

   eco: round 1 ends with setup -7.0 ps at SS, hold 5.8 ps at FF, 2 pins over their slew limit, 0 over their load limit
   eco: round 2 ends with setup 5.3 ps at SS, hold 6.5 ps at FF, 1 pins over their slew limit, 0 over their load limit
   Violations left: 112 Cut Spacing on V6, 108 Lef58EolKeepOut on M6, 95 Short on M7, 90 Lef58EolKeepOut on M2, ...
   route: 487 nets with violations left after pass 0
   eco: round 3 ends with setup 5.6 ps at SS, hold 6.7 ps at FF, 0 pins over their slew limit, 0 over their load limit

The second round in the same session did not repeat the trial's second round
(which ran in a session of its own on the saved layout): it ended with one
pin over its slew limit. The third round changed 15 nets, but its route
started from 1,552 markers and stopped after seven iterations at 948. The
likeliest cause is the router's time limit of 2,400 s
(``-droute_time_limit``), spent by the rounds before it in the same session;
this was not confirmed. The flow's route-again script then cleared the wires
of the 487 nets named in the router's report and, finding more than 100,
stopped without routing them, so the round's timing (+5.6 ps) was taken on
a layout with 487 open nets, and the final stage stopped on them
(``RCX-0577: 487 faults of the layout``). The route-again script clears the
wires before it counts them; that fault is in version 1.0's script too, and
its release run did not reach it (its routes ended with no violations).

Decision, second pass
---------------------

The flow keeps the grid of 008b220 and one round of repairs, the files of
commit ea409ed, whose clean build is release 1.0's layout byte for byte; the
static drop stays open in ``signoff/pending``. The straps over the tiles'
middle and the repair rounds, commits 8a08b93 to 2925316, were kept as a
patch (``git diff`` of the flow files and the tile's sources from ea409ed to
2925316), which commit 579219f applied again and removed. Next steps, run
in the section below: count the
route-again script's nets before clearing them and fail the stage with
violations left; give each round's route its own time, or run each round in
a session of its own as in the trial that passed; then one clean
``make signoff``.

Repair rounds in sessions of their own
--------------------------------------

Commit 579219f brought the tiles' straps and the repair rounds back into the
flow, with three changes: each round of the repair stage runs in a session
of its own, reading the database and the extracted wires that the round
before wrote (round 0 builds the straps and routes the wires that they
cross; rounds 1 to 4 repair); the route-again script counts the violations
before it clears any net, goes on from the wires where more than 100 nets
are in them, and leaves the count; and the stage stops with an error where
violations remain. The trials below ran the repair stage alone, one round a
session with four threads, on the routed top of the clean run of commit
2925316, whose database before the repair stage is byte for byte the one
that the clean clone of 579219f built.

.. list-table::
   :header-rows: 1

   * - Trial, commit
     - Round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Pins over the slew limit
     - Routing violations left
   * - S1, 579219f
     - 0
     -
     -
     -
     - 0 (one second pass of 67 nets)
   * - S1, 579219f
     - 1
     -
     -
     -
     - 1 short on M7; the stage stopped
   * - S2, 17696b6
     - 1
     - -5.7
     - +5.8
     - 2
     - 1, carried to round 2
   * - S2, 17696b6
     - 2
     -
     -
     -
     - 3 shorts on M7 after four second passes; stopped by hand
   * - S3, 6b52044
     - 1
     - +2.5
     - +5.8
     - 1 (367.6 ps)
     - 0
   * - S3, 6b52044
     - 2
     - -10.9
     - +5.8
     - 2 (429.1 and 399.5 ps)
     - 0
   * - S3, 6b52044
     - 3
     - +2.3
     - +5.8
     - 2
     - 0
   * - S3, 6b52044
     - 4
     - -74.3
     - +5.8
     - 3 (worst 547.1 ps)
     - 0
   * - S4, 943f8f2, from S3's round 1
     - 2
     - +5.1
     - +5.8
     - 0
     - 0; the stage ends

S1. The first round's route (766 s) and its four second passes (6, 4 and 2
nets cleared, then one pass from the wires) ended with one short on M7 at
(134.6, 1.97 to 2.35) um, at tile 0's lower edge over the south band, which
the router marks as more nets than tracks. In the one-session run of
2925316 the same round's third pass had cleared two nets that the route then
left open, and the route-again script stopped on them; the second round's
route had joined them.

S2 (commit 17696b6 carries a round's violations to the next round and stops
only at the last). The first round ended as in S1; the second kept three
shorts on M7 between x = 129.3 and 134.9 um through four second passes.
Against round 0's layout, the only cell that the first round added or
changed under tile 0's lower edge (x from 120 to 145 um, y under 3 um) was a
BUFx2 of the slew repair at (140.2, 1.1) um, on a 94 um wire from a
buffer at x = 164 um to the input port unit at x = 70 um; the band's long
nets run from the sample input pins to that unit.

S3 (commit 6b52044 sizes the drivers of slow pins before any buffering, in
every round). No round left a routing violation, but the rounds did not
converge. The nets of the cells that a round sized were cleared and routed
again, and some came back far longer, over tile 0 and back: a net driven by
an INVx11 grew from 86.3 to 247.6 um and its load's edge from 108.8 to
429.1 ps in round 2, another from 153.2 to 237.3 um (184.5 to 399.5 ps). In
round 1 a net that no repair touched, a BUFx2 driving 73 um to the input
port unit, was routed at 159.4 um and its load saw 367.6 ps against 237.1
before.

S4 (commit 943f8f2: after the first round, a cell sized in place keeps its
nets' wires, and the route only joins them to its new pins). From S3's first
round, the second sized four drivers, routed 16 nets again, closed its route
without a second pass and ended with setup +5.1 ps at SS, hold +5.8 ps at FF
and no pin over its slew or load limit, which ends the stage.

Sign-off's checks of S4's layout, after the final stage (fill, extraction,
GDS with the tile merged), with ``signoff run signoff/rxeq.toml --only
timing,routing,ir`` (SIGNOFF PARTIAL, 10 checks passed, none failed): setup
+5.5 ps at SS (``u_cfg/tone_pol`` to ``u_tone/u_slots/product_re[2][12]``),
hold +5.8 ps at FF, no pin over its slew or load limit at any corner (worst
289.8 ps at SS on ``u_inport/in_data[91]``), the router's checker finds
nothing, and the drop is 1.1564% on VDD (8.09 mV, at a wrap-lane buffer of
the south band) and 1.2747% on VSS (8.92 mV, at the middle of tile 3). Its
other checks were not run on this trial.
