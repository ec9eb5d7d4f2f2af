Global-route overflow at the top
================================

The top's routing target is no overflow at global route and no violation
after detailed routing, from a clean build at the pinned thread count. The
clean runs of 943f8f2 and 5d50114 route with no violation after detailed
routing, and sign-off's routing, DRC and LVS checks pass, but global route
leaves 17 tracks of overflow. This record covers the check that now judges
the target, the cause as far as it was measured, the third attempt at a fix,
probes that bound what the layout can do inside the frozen outline, and the
clean sign-off run of the commit that added the check.
The target stays open, in ``signoff/pending``.

The check
---------

``make checks`` at each level now runs ``check-overflow``
(``scripts/check_overflow.py``). It reads the last final congestion report
in the log of the global route stage, and the report of the reroute that the
top's repair on the global routes ends with (``congestion_post_repair.rpt``).
It fails when either holds a track over capacity, when the log has no final
congestion report, when a report cannot be read line by line, and when the
reroute's report is older than the stage's input database, from an earlier
run. On the layouts of the clean run of 5d50114:

::

   overflow: rxeq global route 17 tracks (M2 4, M4 13), from build/rxeq/orfs/logs/asap7/rxeq/base/5_1_grt.log
   overflow: 13 gcells over capacity by 14 tracks in build/rxeq/orfs/reports/asap7/rxeq/base/congestion_post_repair.rpt
   FAIL  rxeq/route/overflow  17 tracks at global route, 14 tracks in 13 gcells in congestion_post_repair.rpt (limit 0)
   overflow: rxeq_tile global route 0 tracks, from build/rxeq_tile/orfs/logs/asap7/rxeq_tile/base/5_1_grt.log
   ok    rxeq_tile/route/overflow  0 tracks at global route (limit 0)

It also failed on a copy of the top's log cut before its congestion report,
on a missing log, and on the reroute's report given with the final database
as the stage's input. The top's miss is listed in ``signoff/pending`` as
``rxeq/route/overflow``, so ``make signoff`` ends with a non-zero exit
status while it stands.

Where the overflow lies
-----------------------

The 17 tracks of 5d50114's global route lie in 14 gcells of 0.57 um, each one
or two tracks over, in columns at x = 92.3, 130.0, 200.1 and 243.4 um in the
upper six um of the north band, over tiles 0 to 2, and at x = 157.3 um in the
south band; the reroute after the repair leaves 14 tracks in 13 gcells of the
same kind (x = 129.96 to 130.53 um in four of them). Each column stands on a
pair of M5 straps of the top grid, whose via stacks down to the rails at every
row take M2 and M4 tracks there. The nets listed in those gcells are the
transport pipeline's bits (``u_transport/chain``), the repair's repeaters on
the east-west buses and the port registers' nets.

The cells are not crowded there. Cell area over the band's rows, in bins of
20 um by five rows on the global-route database of 5d50114
(``runs/band_density.tcl``), is at most 61% of a bin east of the west region,
against up to 107% in the west region itself. The wires are crowded: the
routed wires that cross a vertical line through the north band (its 24 rows
and the strip above them, y = 103.41 to 110.16 um), counted on the final
layout of 5d50114 with ``runs/band_crossings.py``, against the band's tracks
on each horizontal layer, straps and rails included:

.. list-table::
   :header-rows: 1

   * - x (um)
     - M2, of 173
     - M4, of 141
     - M6, of 105
   * - 92.6
     - 136
     - 95
     - 86
   * - 130.2
     - 118
     - 110
     - 72
   * - 150.0
     - 126
     - 115
     - 75
   * - 200.3
     - 92
     - 105
     - 83
   * - 243.6
     - 115
     - 104
     - 84
   * - 300.0
     - 96
     - 109
     - 78
   * - 400.0
     - 107
     - 93
     - 80
   * - 500.0
     - 94
     - 92
     - 81

The 299 nets that cross x = 130.2 um there, over tile 0, traced back
through their buffers in the final netlist to the register or port that
drives them (``runs/band_nets.py``): 83 of the transport pipeline, 66 of
the coefficient broadcast, 64 of the delay buffer's output on its way to
the tiles, 25 sample inputs from their pins, 24 of the gather, 12 of the
tone references, and 25 others (port logic, scan enable, the tiles' reset).
All of these are the plan's east-west traffic, and their repeaters and
pipeline registers can stand nowhere but in the band's rows.

The band's wires fill 53 to 82% of its M2, M4 and M6 tracks along its whole
length, before the M2 rails (one track in seven) and the global router's 15%
share kept for pin access on M2 to M5. Over tile 0 at x = 130.2 um, M6 carries
22 to 29 wires in each 2 um below the band down to y = 90 um, of 31 tracks,
and 4 to 13 over the tile's middle (``runs/band_crossings.py`` with
``--profile``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Overflow (tracks)
   * - None: the clean run
     - clean make signoff of 5d50114, global route stage
     - 17 (14 after the reroute)
   * - 1. No M2 rails: the cells' M1 rails joined to the M5 straps by M1-M5
       stacks
     - trial on 943f8f2 to global route (:doc:`port_buffers`)
     - 30, setup -208.5 ps at global route
   * - 2. The M5 straps of each net half a pitch apart
     - trial on 943f8f2 to global route (:doc:`port_buffers`)
     - 160, setup -131.9 ps at global route
   * - 3. Cells within 1 um of each gcell over capacity padded by two sites on
       each side, legalized and rerouted, three rounds
     - ``runs/overflow_spread.tcl`` on the global-route database of
       5d50114's clean run, the whole design routed again first, four threads
     - 7 before the first round; 7, 7 and 9 after the rounds
   * - Probe: a further 15% of the bands' M4 taken from the router
     - ``runs/overflow_band_reserve.tcl`` on the same database
     - 143
   * - Probe: a further 25% of M4; of M2 and M4; of M2, M4 and M6
     - the same
     - 226; 3,590; 14,586
   * - Probe: a further 30% and 50% of the bands' M6 alone
     - the same
     - 194; 241
   * - Probe: the bands' VSS M5 straps, pads and stacks moved 2.7 um east, so
       that no column holds a pair, on the same placement
     - ``runs/overflow_split_straps.tcl`` on the same database
     - 9 (7 with the grid unchanged)
   * - Probe: every M5 strap, pad and stack of both nets removed from the
       bands, which leaves the bands' rails unfed
     - the same
     - 2, at x = 143.6 um beside tile 1's west edge

Attempts 1 and 2 moved the global placement, and the new placements put
more demand on the same kind of column and lost setup. Attempt 3 moved 20 to
30 cells by at most 0.4 um a round; the overflow moved to neighbouring gcells
of the same columns and stayed. Routed again from scratch and without the
timing that the flow's global route weighs nets by, the same database left 7
tracks where the flow's reroute had left 14, so the figure depends on the
router's choices as well as on the layout.

The strap probes hold the placement fixed, which attempt 2 did not. Splitting
the pairs left as much overflow, now at single-net columns as well; with no
strap column at all in the bands 2 tracks remained, so the stacks tip the
band over, but no arrangement of them that still feeds the rails removes it.

The capacity probes asked whether the bands' wires can leave the band for the M6 over
the tiles, which has room over the tiles' middle. They cannot at any useful
rate: taking capacity from the bands raised the overflow in proportion, M6
alone included, since nearly every wire there ends at a cell of the band
(port registers, pipeline registers and repeaters) and must come down to M2
or M4 at both ends.

What it would take
------------------

The band holds what the plan puts there (the sample port registers, the
transport pipeline and the repeaters of the east-west buses) in 24 rows
fixed by the frozen outline, and the top routes M1 to M7 only. A band that
routes with margin needs either fewer east-west wires through it, which is
a change of the architecture's transport or coefficient broadcast, or more
horizontal tracks, which the outline and the layer limit do not give. The
M5 straps cannot be spaced out in the band: the drop on VSS keeps 0.12
points of the top's 1.4%, and its worst point is a repeater in the band.
Neither change was made; the target stays open.

Clean run of 22d1bd0
--------------------

``make signoff`` was run from a clean clone of commit 22d1bd0, with ``build``
empty and four threads, from 13:50 to 15:55 (2 h 05 min). It rebuilt both
levels from synthesis; the final DEFs of the tile and the top equal those of
5d50114's clean run byte for byte (the GDS files differ in their time
stamps), and every figure below equals that run's.

::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  rxeq/route/overflow  17 tracks at global route, 14 tracks in 13 gcells in congestion_post_repair.rpt (limit 0)
   checks: 6 passed, 1 failed
   SCAN PASS
   RESET PASS
   make signoff exit 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, sign-off
     - +20.5 ps
     - +5.6 ps
   * - Hold at FF and SS, sign-off
     - +5.6 / +13.2 ps
     - +6.5 / +27.3 ps
   * - Flat timing, worst setup and hold over both modes and three corners
     - +20.5 / +5.7 ps
     - +1.1 / +5.5 ps
   * - Clock insertion at SS and skew at SS / TT / FF, the project's check
     - 186.7 ps; 11.9 / 8.3 / 9.8 ps
     - 594.9 ps; 81.4 / 61.1 / 54.7 ps
   * - Port skew at SS / TT / FF, sign-off
     - 3.8 ps at SS
     - 34.1 / 25.8 / 23.0 ps
   * - Static drop, VDD / VSS
     - 0.41%
     - 1.157% / 1.2753%
   * - Worst slew at SS
     -
     - 294.8 ps at ``u_inport/_0775_/A``
   * - Liberty views against the layout, worst arc
     - 0.5 ps
     - 3.7 ps
   * - Global-route overflow
     - 0
     - 17 tracks (14 after the reroute)
   * - Power, sign-off's workload
     - 11.5 mW
     - 168.5 mW

Once it had ended, ``signoff run --release`` was run in its checkout on the
same build, the tile (16:01 to 16:22) and then the top (16:22 to 17:06),
each into a folder of its own:

::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run
----------------

* No attempt was taken through detailed routing and sign-off; each was
  judged at global route, where all of them lost.
* No change of the band's contents or of the architecture's buses was
  tried.
* The crossing count reads the final layout's wires, not the global router's
  demand, and counts straps and rails in the tracks.
