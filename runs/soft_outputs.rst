Soft-value output paths
=======================

Each tile drives its 24 soft values (tile 0 also ``soft_valid``) from a
register through its own output buffer to a pin on its south edge. The block's
193 soft-value ports lie on the south edge right under those pins, no more
than 1.2 um away in x, and the top adds one port buffer between them. On the
final layout of version 1.1 (clean build of commit 22d1bd0) most of these
paths run far east along the band and back instead. ``soft_data[54]`` leaves
tile 2 at x = 221.9 um, runs to two inverters at x = 316.4 um under the east
end of tile 3, and comes back to its port at x = 221.6 um over 314.5 um of
wire, which leaves +1.1 ps of flat setup at SS. This record traces every such
path through the stages, finds where its cells were put, and proposes a fix.
No layout was changed.

You can repeat the figures on a build tree that holds the stage DEFs. First
write the resized database (``3_4_place_resized.odb``) as DEF with
``scripts/write_def.tcl`` in the layout tool, given as ``LAYOUT_DB`` and
``LAYOUT_DEF``, then run::

   SOFT_FROM=build SOFT_OUT=build/soft SOFT_EXTRA="resized=build/soft/resized.def" \
     python3 runs/soft_outputs.py

``runs/soft_outputs.py`` traces each soft-value port back to its tile pin on
every stage's DEF and writes the cells, the routed wire length of the final
layout, each path at every stage, and the south band's row occupancy under
each tile. ``runs/soft_repair_replay.tcl`` loads the database before
detailed placement and runs the placement's first setup repair as
``flow/rxeq/place_repair.tcl`` does, writing the soft-value cells before and
after legalization (``REPLAY_DB``, ``REPLAY_SDC``, ``REPLAY_SLOW_LIBS``,
``REPLAY_FAST_LIBS``, ``REPLAY_OUT``, ``DONT_USE_CELLS``). Its run matched the
flow's log exactly (6,196 buffers removed, 5,513 inserted, +15.7 ps). The
probes are those of commit 67cbd17, run on the layouts of 22d1bd0 in
``/var/cache/rxeq-rel6``.

Paths on the final layout
-------------------------

Every path is a plain chain of one to three buffers or inverters with a fanout
of one. 174 of the 193 outputs have a cell more than 20 um from the port in x,
98 more than 60 um, and every one of these 212 far cells stands east of its
port. The paths hold 34.2 mm of wire, median 187 um, against about 3 um that
a buffer beside the port would need.

.. list-table:: Soft-value paths by tile, final layout
   :header-rows: 1

   * - Tile
     - Outputs
     - Over 20 um
     - Over 60 um
     - Farthest cell, median / max (um)
     - Wire, median / max (um)
     - Port buffer east of its port after global placement (um)
   * - 0
     - 25
     - 25
     - 13
     - 60 / 101
     - 206 / 363
     - 42 to 112
   * - 1
     - 24
     - 24
     - 16
     - 64 / 81
     - 238 / 333
     - 61 to 91
   * - 2
     - 24
     - 24
     - 23
     - 83 / 130
     - 253 / 337
     - 137 to 217
   * - 3
     - 24
     - 24
     - 21
     - 88 / 136
     - 237 / 393
     - 158 to 218
   * - 4
     - 24
     - 24
     - 22
     - 82 / 115
     - 202 / 337
     - 64 to 134
   * - 5
     - 24
     - 24
     - 3
     - 51 / 66
     - 150 / 192
     - 47 to 63
   * - 6
     - 24
     - 24
     - 0
     - 36 / 47
     - 81 / 117
     - 30 to 51
   * - 7
     - 24
     - 5
     - 0
     - 7 / 25
     - 16 / 53
     - 3 to 28

The 20 longest paths follow. A cell is given with its master, its place on
the final layout (lower left corner, um), the step that added it (by its
name: ``output`` port buffering, ``rebuffer`` setup repair, ``load_slew``
slew repair) and the first stage DEF that holds it, with its x there.

.. list-table:: The 20 longest soft-value paths, final layout
   :header-rows: 1

   * - Port
     - Tile
     - Pin x
     - Port x
     - Cells from the tile pin to the port
     - Wire (um)
   * - ``soft_data[90]``
     - 3
     - 309.0
     - 308.1
     - ``rebuffer71436`` BUFx6f (395.6, 1.62), setup, cts at 394.8; ``output704`` BUFx6f (444.0, 1.08), port, gplace at 466.0
     - 393
   * - ``soft_data[79]``
     - 3
     - 284.2
     - 283.8
     - ``load_slew60469`` BUFx6f (323.7, 0.81), slew, resized at 337.0; ``rebuffer65381`` BUFx6f (407.7, 0.54), setup, place at 411.6
     - 369
   * - ``soft_data[77]``
     - 3
     - 279.7
     - 279.4
     - ``rebuffer71434`` INVx5 (281.7, 1.62), setup, cts at 290.1; ``rebuffer71435`` INVx6 (353.2, 0.54), setup, cts at 353.1; ``rebuffer65380`` BUFx6f (405.1, 0.54), setup, place at 406.4
     - 367
   * - ``soft_data[1]``
     - 0
     - 90.4
     - 90.4
     - ``rebuffer66733`` BUFx6f (139.1, 0.54), setup, place at 135.5; ``output626`` BUFx6f (191.4, 0.54), port, gplace at 202.3
     - 363
   * - ``soft_data[100]``
     - 4
     - 337.5
     - 337.3
     - ``rebuffer64841`` BUFx6f (397.1, 1.62), setup, place at 387.3; ``output524`` BUFx6f (440.5, 0.54), port, gplace at 452.3
     - 337
   * - ``soft_data[48]``
     - 2
     - 208.3
     - 208.3
     - ``rebuffer70359`` BUFx6f (255.7, 1.62), setup, place at 260.1; ``output657`` BUFx6f (336.4, 0.81), port, gplace at 345.2
     - 337
   * - ``soft_data[99]``
     - 4
     - 335.2
     - 335.1
     - ``rebuffer64892`` BUFx6f (398.4, 1.35), setup, place at 386.9; ``output713`` BUFx6f (441.6, 0.54), port, gplace at 456.0
     - 336
   * - ``soft_data[27]``
     - 1
     - 155.1
     - 154.9
     - ``output634`` BUFx4 (233.1, 0.54), port, gplace at 244.6
     - 333
   * - ``soft_data[70]``
     - 2
     - 258.1
     - 256.9
     - ``rebuffer66748`` BUFx6f (315.7, 1.62), setup, place at 314.0; ``output682`` BUFx6f (386.6, 1.08), port, gplace at 401.4
     - 329
   * - ``soft_data[34]``
     - 1
     - 170.8
     - 170.4
     - ``output642`` BUFx4 (244.1, 0.81), port, gplace at 251.4
     - 322
   * - ``soft_data[12]``
     - 0
     - 115.4
     - 114.7
     - ``output556`` BUFx4 (190.2, 1.08), port, gplace at 184.3
     - 321
   * - ``soft_data[7]``
     - 0
     - 104.0
     - 103.7
     - ``output692`` BUFx4 (191.2, 1.08), port, gplace at 188.3
     - 321
   * - ``soft_data[29]``
     - 1
     - 159.6
     - 159.3
     - ``output636`` BUFx4 (239.9, 1.08), port, gplace at 247.1
     - 318
   * - ``soft_data[13]``
     - 0
     - 117.6
     - 116.9
     - ``output567`` BUFx4 (190.1, 1.35), port, gplace at 185.0
     - 317
   * - ``soft_data[54]``
     - 2
     - 221.9
     - 221.6
     - ``rebuffer64851`` INVx2 (316.4, 1.35), setup, place at 314.0; ``rebuffer66973`` INVx3 (316.5, 0.81), setup, place at 314.1
     - 315
   * - ``soft_data[83]``
     - 3
     - 293.2
     - 292.7
     - ``rebuffer68299`` BUFx4 (381.9, 1.35), setup, place at 381.9
     - 312
   * - ``soft_data[28]``
     - 1
     - 157.3
     - 157.1
     - ``output635`` BUFx3 (236.1, 0.54), port, gplace at 247.4
     - 307
   * - ``soft_data[96]``
     - 4
     - 328.4
     - 328.4
     - ``rebuffer64891`` BUFx6f (392.6, 1.08), setup, place at 389.6; ``output710`` BUFx6f (443.4, 0.81), port, gplace at 462.6
     - 307
   * - ``soft_data[97]``
     - 4
     - 330.6
     - 330.6
     - ``rebuffer71437`` INVx6 (348.2, 1.35), setup, cts at 347.6; ``rebuffer71438`` INVx6 (398.6, 1.62), setup, cts at 398.6; ``output711`` BUFx6f (434.4, 1.35), port, gplace at 448.5
     - 303
   * - ``soft_data[38]``
     - 1
     - 179.9
     - 179.2
     - ``output646`` BUFx3 (241.5, 0.81), port, gplace at 251.4
     - 302

The 245 cells on all paths come from four steps. Of the 212 far cells, 130
are port buffers that global placement put there, 71 are setup repair cells
of the placement, 10 are setup repair cells of the repair behind the clock
tree and one is a slew repair cell of the placement's resizing. The eight
hold buffers on these paths, added in the repair on the global routes, all
stand within 20 um of their ports. From global route on, none of
these cells moved by more than 0.81 um.

Where the cells were put
------------------------

Global placement puts the chains' far end in place. Port buffering adds a
BUFx3 on every port just before global placement, and global placement put
each soft-value port buffer east of its port, 3 to 218 um, in the band's
lowest row (the last column of the first table). ``soft_data[54]``'s
``output664`` went to x = 415.2 um, 194 um east of its port. The stages after
it then work on that detour:

.. list-table:: ``soft_data[54]`` at each stage
   :header-rows: 1

   * - Stage
     - Cells from the tile pin to the port (x, y in um)
   * - Global placement
     - ``output664`` BUFx3 (415.2, 0.54)
   * - Resizing
     - ``load_slew60444`` BUFx3 (292.5, 1.89), ``output664`` (415.2, 0.54)
   * - Setup repair, before legalization (replay)
     - ``rebuffer64851`` INVx2 (310.6, 1.89), ``rebuffer66973`` INVx2 (327.1, 0.54)
   * - Detailed placement
     - ``rebuffer64851`` (314.0, 1.62), ``rebuffer66973`` (314.1, 0.54)
   * - Global route and after
     - ``rebuffer64851`` (316.4, 1.35), ``rebuffer66973`` INVx3 (316.5, 0.81)

The setup repair rebuilt the chain along the wire to the far buffer, and
legalization did not carry the cells far. In the replay, 177 outputs have a
cell more than 20 um from the port after the repair, 176 after legalization,
and no soft-value cell moved more than 17.0 um (2.3 um on average). The
repair chose the places, but only between the pin and the port buffer that
global placement had put away.

Global placement runs with the floorplan's 26 regions in force, and the
regions are released only after it (``flow/rxeq/release_regions.tcl``). A
region keeps out every cell that is not in its group, so the port buffers,
made after the floorplan and in no group, share with the other ungrouped
cells what the regions leave: the placement log gives that domain as
``top-level``, 114.6 um2 of cells at 29.8% of its area, about 385 um2. In the
south band it is the lower three rows under tiles 0 to 2 and 5 to 7. The
upper rows under every tile are the westward middle registers' regions, and
the lower rows under tiles 3 and 4 are the east half's gather register's, so
no soft-value port buffer of tiles 3 and 4 could stand under its port. The
west region's glue that is not in its group (top-level inverters of the AHB
read data, the AHB ports' own buffers) was pushed out into the band under
tiles 0 and 1 as well. Global placement then piled the domain's cells against
the south edge (the lowest row reads 69 to 131% in its DEF) and spread them
east. Why it moved tile 2's buffers east rather than into the free rows
under tile 2 was not traced.

South band occupancy
--------------------

The band has five rows under the tiles (y = 0.54 to 1.89 um; the sixth is cut
by the tiles' halo). The share of each row's length under each tile taken by
cells, fill left out:

.. list-table:: Band occupancy by row (%), after detailed placement / final
   :header-rows: 1

   * - Row (y, um)
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
   * - 1.62
     - 73 / 94
     - 83 / 84
     - 61 / 83
     - 98 / 100
     - 91 / 98
     - 32 / 44
     - 55 / 60
     - 54 / 60
   * - 1.35
     - 71 / 94
     - 87 / 86
     - 67 / 88
     - 98 / 100
     - 93 / 100
     - 27 / 47
     - 48 / 58
     - 63 / 63
   * - 1.08
     - 67 / 88
     - 81 / 73
     - 47 / 73
     - 97 / 99
     - 87 / 100
     - 42 / 43
     - 59 / 60
     - 50 / 56
   * - 0.81
     - 64 / 85
     - 83 / 75
     - 41 / 75
     - 97 / 100
     - 92 / 100
     - 29 / 42
     - 52 / 52
     - 42 / 41
   * - 0.54
     - 52 / 79
     - 66 / 72
     - 25 / 67
     - 98 / 100
     - 84 / 100
     - 20 / 38
     - 46 / 49
     - 41 / 42

.. list-table:: What fills the band under each tile, final layout (% of its five rows)
   :header-rows: 1

   * - Cells
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
   * - Westward middle registers
     - 12
     - 10
     - 14
     - 9
     - 11
     - 12
     - 11
     - 11
   * - East half's gather register
     - 0
     - 0
     - 7
     - 28
     - 30
     - 7
     - 0
     - 0
   * - Wrap-lane repeaters
     - 33
     - 34
     - 0
     - 34
     - 34
     - 0
     - 34
     - 33
   * - Repair cells off the soft-value paths
     - 30
     - 19
     - 37
     - 20
     - 15
     - 12
     - 4
     - 2
   * - Soft-value paths
     - 1
     - 2
     - 4
     - 4
     - 3
     - 6
     - 3
     - 4
   * - Other logic and glue
     - 13
     - 13
     - 15
     - 6
     - 7
     - 6
     - 3
     - 2
   * - All
     - 88
     - 78
     - 77
     - 100
     - 100
     - 43
     - 56
     - 53

The westward middle registers take 9 to 14% of the band under every tile,
and the band under tile 2 was 25 to 67% full when the repair placed
``soft_data[54]``'s inverters. They did not push those cells away. The band
under tiles 3 and 4 is full, mostly with the gather register and the wrap
lanes' repeaters, and most of the detours of tiles 2 to 4 run through it.

Cause
-----

The soft-value port buffers are made just before global placement and
belong to no placement group, so global placement places them with the
floorplan's regions still closed to them. The room left to ungrouped cells
in the south band is the lower three rows under six of the eight tiles,
shared with the west region's ungrouped glue, and global placement put every
soft-value port buffer east of its port, those of tiles 2 and 3 by 137 to
218 um. Once the regions are released nothing brings the buffers back: the
placement's resizing and setup repair see a tile pin and a port joined
through a buffer up to 218 um away and build their chains along that wire,
and legalization moves those cells by no more than 17 um. The chains' cells
come from the repair, but their places come from global placement. The
westward sample registers' rows are one of the regions that close the band,
but they are not crowded under tiles 0 to 2 and did not push the repair
cells there.

Proposed fix
------------

Put each soft-value port buffer beside its port before any repair sees it,
and keep room beside the ports for it and for the hold buffers that the now
short paths will need. These are the steps, in the order that the flow runs
them:

1. Floorplan (``flow/rxeq/floorplan.tcl``): make the band's lowest row
   (y = 0.54 to 0.81 um) from tile 0's west edge to tile 7's east edge a soft
   placement blockage, which global placement keeps every cell out of and
   legalization and the repairs may use. Raise the east half's gather
   region by one row (0.81 to 1.62 um), and narrow ``south_slot3`` and
   ``south_slot4`` to the row at 1.62 um, where the 8.7 um2 of middle
   registers of each slot fill 55% of it.
2. After global placement (``flow/rxeq/post_gplace.tcl``, ahead of
   ``release_regions.tcl``): move each buffer that drives a soft-value port
   to the site of the lowest row nearest its port. The resizing and the setup
   repair then see a pin-to-buffer net of about 2 um and a buffer-to-port net
   of about 1 um, and have nothing to rebuild. Detailed placement legalizes
   the buffers in the reserved row.
3. Wrap lanes (``flow/rxeq/wrap_lanes.tcl``): leave the lowest row out of the
   lanes' rows, so that the 103 lanes' repeaters share four rows instead of
   five.
4. Hold: a soft-value path with its port buffer beside the port already
   holds only +5.5 ps at FF on the flat timing (``soft_data[189]`` to
   ``[191]`` of tile 7, the three such paths today, 4.0 to 8.6 um of wire),
   and the trial that moved the chains beside the ports fell to +1.1 ps on
   ``soft_data[132]`` (:doc:`port_buffers`). Every output will need some
   10 ps of hold padding at FF, which the reserved row keeps within 20 um of
   the port. For the repair to keep more than 5.5 ps on the flat timing,
   the routed-layout repair (``flow/rxeq/eco.tcl``) should raise the soft
   outputs' minimum output delay before its hold repair alone, as it
   already raises the crossings' setup uncertainty. The amount must be set
   from the difference between the flow's timing and the flat timing on
   these outputs, which was not measured.

Expected gain, estimated from the arcs of the flat timing's worst path: the
top's share of ``soft_data[54]``'s path is 253 ps at SS (two inverters and
their wires) behind a tile buffer that drives 42.8 fF. A port buffer beside
the port with a few um of wire should take some 40 to 60 ps in all, so the
flat setup on these outputs should rise by about 200 ps, over the +20 ps
target even after a hold buffer, and the same margin counts against the
hand-off's 21.9 ps miss of the 400 ps budget. The paths' 34 mm of wire and
about 90 repair cells go, most of the wire on M6 and M7 over tiles 0 to 5.

Costs:

* The band keeps four of its five rows for other cells. Under tiles 3 and 4
  it is full today, so what stood in their lowest row has to fit above it or
  move sideways, and the gather register's paths from tiles 4 to 7 may
  lengthen by the distance it moves.
* Each stage of the wrap lanes (103 BUFx12f, 100 um of row) grows from
  about 20 um to about 25 um wide in x.
* The middle registers of slots 3 and 4 sit in one row, which changes none of
  the sample inputs' paths by more than a row's height. The registers under
  the other tiles keep their regions.
* Up to 193 hold buffers (about 16 um2, 0.1 points of the top's
  utilization) in place of the chains' 245 cells.
* Global placement's view of the band changes, so the north band and the 17
  tracks of global-route overflow may move, as they did in the grid trials
  of :doc:`port_buffers`.

The alternative of moving the westward sample registers elsewhere in the
band was not taken, since they fill only 9 to 14% of it and leave the port
buffers' placement as it is.

Not checked
-----------

* No part of the fix was built. Whether the placer's global placement
  honours a soft blockage, and whether the band under tiles 3 and 4
  can take its cells in four rows, is the first thing for a trial to show,
  from ``gplace.def`` and ``place.def``.
* Why global placement moved the port buffers east, and tile 2's farther
  than the free rows under tile 2 required, was not traced.
* The expected setup gain is estimated from the report's arcs, not timed. The
  hold margin that the flow must keep for +5.5 ps on the flat timing at FF,
  and sign-off's output slack, were not measured.
* The tile was not examined; its output buffers stay as they are.

Trial of the fix
----------------

The fix was built on version 1.1's synthesized top netlist and tile views,
from the floorplan through global route, and compared with version 1.1's
build (22d1bd0) at the same stages. Because it costs the top's setup, the
change is not in the flow. It is kept as ``runs/soft_buffers.patch``, which
applies to the layout scripts of commit ca5c2aa. It is smaller than the proposal, for the reasons in the trials
below:

* ``flow/rxeq/soft_buffers.tcl``, run first in ``post_gplace.tcl``, moves the
  buffer that drives each soft-value port to the site of the lowest row
  nearest the port, before the regions are released.
* ``flow/rxeq/wrap_lanes.tcl`` leaves the band's lowest row out of the lanes'
  rows, so that the row keeps room for the port buffers and their hold
  buffers.
* The floorplan and its regions are those of version 1.1.

You can take the figures again from a build tree with ``runs/soft_outputs.py``
(it now traces the paths on the latest stage built) and with
``runs/soft_timing.tcl``, which loads a stage's database and written
constraints (``SOFT_DB``, ``SOFT_SDC``, ``SOFT_SLOW_LIBS``,
``SOFT_FAST_LIBS``, ``SOFT_OUT``, and ``SOFT_GUIDES`` for a global-route
database) and writes the soft-value ports' worst setup at SS and hold at FF.
On a global-route database it reads the routes back from their guides, which
gives the top's worst setup 2.5 ps apart from the stage's own report on
version 1.1 (-79.4 against -76.9 ps) and 0.3 ps on the trial.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - 1
     - The proposal: a soft keep-out on the band's lowest row from tile 0's
       west edge to tile 7's east edge, the gather region a row up, the
       middle registers of slots 3 and 4 in the top row, the port buffers
       moved, the lanes out of the lowest row
     - Stopped after placement: 54.66% utilization, WNS -155.9 ps at SS
   * - 2
     - As trial 1 with a hard keep-out that the regions' release removes
     - Stopped after placement: 54.66%, WNS -155.3 ps at SS
   * - 3
     - Floorplan of version 1.1, the port buffers moved, the lanes out of the
       lowest row (``runs/soft_buffers.patch``)
     - Built to global route, the figures below

Global placement kept no cell out of the lowest row in either form of the
keep-out. Trial 2's global placement matched trial 1's in every figure
compared, with some 1,358 cells in the row under the tiles against 1,461 in
version 1.1, so the keep-out was dropped. The placement's loss came from the regions moved under tiles 3 and
4. Global placement then put the west region's ungrouped AHB glue farther
east (``_6298_`` at x = 410.0 um under tile 4, against 176.6 um), the
crossings ``u_cfg/cross_rdata[*]`` from ``u_ahb/cross_addr[*]`` began the
placement's setup repair at -1,118.2 ps against -823.6 ps, and the repair
stopped early, judging from the pace of its first steps that more than 10%
of the period would stay missed.

Results
~~~~~~~

.. list-table:: Version 1.1 against trial 3 (``runs/soft_buffers.patch``)
   :header-rows: 1

   * - Stage
     - Figure
     - Version 1.1
     - Trial 3
   * - Placement
     - Utilization
     - 54.30%
     - 54.22%
   * - Placement
     - WNS at SS
     - +27.3 ps
     - +28.2 ps
   * - Placement
     - Outputs with a cell over 20 um from the port in x
     - 175 of 193
     - 0
   * - Placement
     - Farthest cell from the port, median / max
     - 63.2 / 150.1 um
     - 0.4 / 14.5 um
   * - Clock tree
     - WNS / TNS at SS
     - +27.4 / 0 ps
     - -28.6 / -228.1 ps
   * - Clock tree
     - Hold at FF
     - +5.2 ps
     - +9.4 ps
   * - Clock tree
     - Soft outputs, setup at SS
     - +33.3 ps (``soft_data[98]``)
     - +129.6 ps (``soft_data[2]``)
   * - Clock tree
     - Soft outputs, hold at FF
     - +25.4 ps (``soft_data[180]``)
     - +21.4 ps (``soft_data[132]``)
   * - Clock tree
     - Outputs over 20 um; farthest cell, median / max
     - 174; 59.7 / 135.9 um
     - 0; 0.5 / 19.3 um
   * - Global route
     - WNS / TNS at SS
     - -76.9 / -2,656.7 ps
     - -299.7 / -29,413.5 ps
   * - Global route
     - Hold at FF
     - +2.0 ps
     - +9.0 ps
   * - Global route
     - Soft outputs, setup at SS
     - -37.2 ps (``soft_data[50]``)
     - +90.6 ps (``soft_data[74]``)
   * - Global route
     - Soft outputs, hold at FF
     - +11.4 ps (``soft_data[189]``)
     - +19.6 ps (``soft_data[69]``)
   * - Global route
     - Outputs over 20 um; farthest cell, median / max
     - 174; 60.4 / 135.9 um
     - 0; 0.5 / 19.3 um
   * - Global route
     - Cells on the soft-value paths
     - 245 (149 port, 87 setup, 1 slew, 8 hold)
     - 235 (193 port, 42 hold)
   * - Global route
     - Overflow
     - 17 tracks
     - 10 tracks

Every soft-value path is now its port buffer, and at global route 42 of
them have a hold buffer as well (most under tiles 5 to 7). The farthest
cell is ``soft_data[0]``'s port buffer, 19.3 um from its port after
legalization, since the band under tile 0 is 73 to 90% full.

.. list-table:: Band occupancy by row (%) after global route, version 1.1 / trial 3
   :header-rows: 1

   * - Row (y, um)
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
   * - 1.62
     - 94 / 84
     - 82 / 91
     - 83 / 69
     - 100 / 97
     - 100 / 97
     - 44 / 30
     - 60 / 50
     - 60 / 57
   * - 1.35
     - 95 / 90
     - 86 / 86
     - 88 / 78
     - 100 / 99
     - 100 / 98
     - 47 / 38
     - 58 / 55
     - 63 / 73
   * - 1.08
     - 87 / 80
     - 73 / 80
     - 74 / 28
     - 100 / 96
     - 100 / 90
     - 43 / 31
     - 60 / 62
     - 56 / 56
   * - 0.81
     - 84 / 73
     - 75 / 79
     - 74 / 31
     - 100 / 96
     - 100 / 89
     - 40 / 29
     - 52 / 47
     - 41 / 44
   * - 0.54
     - 78 / 73
     - 72 / 78
     - 65 / 36
     - 100 / 96
     - 100 / 88
     - 36 / 29
     - 49 / 51
     - 42 / 22

The soft-value outputs and the overflow reach their targets, but the top's
setup after the tree and after global route is worse, on paths in the west
region and the north band, so trial 3 is not fit for a release as it stands.
After the tree, the repair began at -45.6 ps (``u_update/product[4][18]``)
against -27.7 ps, ended at -34.5 ps and, with the miss over 4% of the
period, left out the last sizing pass that took version 1.1 from -8.8 to
+27.7 ps. The worst ends are ``u_tone/u_slots`` registers in the west region.
At global route the sizing repair came to -162.0 ps from -300.6 ps and was
then taken back whole, where version 1.1 kept its 4,605 resized cells. The
router's log says that it took the repair back, at -125.2 ps of WNS,
-6,203.6 ps of TNS and 2.4% of area, because the repair cost hold slack.

The worst ends are then the north band's transport paths
(``g_tile[7].u_tile/gat_row[0]`` at -299.7 ps, ``cup_data``, ``east_data``
and ``u_update/gather_data``). The three trials that the work allowed were
used, so no fix for this was built.

Not checked
~~~~~~~~~~~

* Detailed routing, the routed-layout repair, the flat timing and sign-off
  were not run. The flat setup of the outputs (target +20 ps at SS) and their
  flat hold (target no worse than +5.5 ps at FF) are therefore open. On
  version 1.1, ``soft_data[189]`` read +11.4 ps of hold at FF at global route
  and +5.5 ps in the flat timing of the final layout. If that gap of about
  6 ps held, trial 3's +19.6 ps would give about +13.6 ps, but this was not
  measured.
* Which hold ends made the global-route repair take back its sizing was not
  traced, nor why the repair behind the tree began 18 ps worse on west-region
  paths that the change does not move.
* Step 4 of the proposal (a larger minimum output delay on the outputs for
  the routed-layout repair's hold pass) was not made.
* ``soft_data[0]`` keeps 0.7 um to the 20 um reach, and the band under tiles
  3 and 4 stays 88 to 99% full, so later hold buffers there may land farther
  away.
