Hand-off views
==============

The hand-off views of both levels were built by ``make handoff`` from copies
of the final databases, and checked by the abstract check, the GDS check, the
Liberty check at SS, TT and FF and the pin report. The tile's views pass every
check. The block's Liberty view misses the 10 ps limit at one sample input,
``smp_data[32]``, at SS and TT, and the block is not ready to hand over until
that port is mended.

On the final layout
-------------------

``make handoff`` and ``make LEVEL=rxeq checks`` were run again on the final
layouts of commit 008b220, from the build folder itself. The manifest lists 24
files. The abstract and GDS checks pass on both levels, the tile's Liberty
views agree within 0.5 ps at every corner, and the pin report passes. The
block's views miss the 10 ps limit on 31 arcs: 30 of 13 sample inputs at SS
and TT, worst ``smp_data[24]`` at 17.0 ps apart at SS, and ``ahb_size[1]`` at
10.7 ps. On the layout of 78d9d69 the one failing input ran about 140 um to
its first cell, a hold buffer, whose wire the view lumps as pin capacitance
(below). The same cause is likely here, but it was not traced on this layout.
The misses are listed in ``signoff/pending``. The rest of this record is the first run, on the layout
of 78d9d69.

Inputs and commands
-------------------

The top was being rebuilt while this run was made, so the final databases,
6_final.v, 6_final.spef, 6_final.sdc and the logs of both levels were first
copied into ``build/handoff_src``. Every command below reads that copy through
``HANDOFF_SRC``, whose default is the build folder itself. The copy of the top
was routed from layout scripts equal to those of commit 78d9d69, as its stage
stamp shows, with the tile GDS whose sha256 begins with e4ae4ab6 merged in.
The checkout was at commit 031ddbb, with this work and other edits not yet
committed, so the manifest marks the tree dirty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Command
   * - Views, manifest, abstract check, GDS check
     - ``make handoff HANDOFF_SRC=build/handoff_src``
   * - Liberty check, both levels
     - ``make LEVEL=rxeq HANDOFF_SRC=build/handoff_src CHECKS_OUT=build/handoff_runs/checks check-liberty``
   * - Liberty check on a shifted arc
     - ``make HANDOFF_SRC=build/handoff_src CHECKS_OUT=build/handoff_runs/checks check-liberty-bad``
   * - Pin report, both levels
     - ``make LEVEL=rxeq pin-report``
   * - Abstract check on a broken copy
     - ``make handoff-lef-check-bad``

The whole hand-off took 63 s with four threads. Run with the default
``HANDOFF_SRC`` while the top was being rebuilt, it stopped before writing
anything::

    handoff: from build into build/handoff
    FAIL  handoff: missing build/rxeq/orfs/results/asap7/rxeq/base/6_final.v
    FAIL  handoff: missing build/rxeq/orfs/results/asap7/rxeq/base/6_final.spef

What the hand-off holds
-----------------------

Each level has its own folder under ``build/handoff``. ``manifest.tsv`` lists
all 24 files with level, corner or mode, sha256, source, commit and whether the
tree was clean.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final GDS. The top's has the tile merged.
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model, each corner written in a session of its own
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the final parasitics. ASAP7 has one set of extraction rules, so the three
       files are equal.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``LEVEL_clocks.tsv``
     - the mean arrival of each clock at its registers, at each corner

Each timing model is written from the functional constraints with the lines
that drive a port from a library cell taken out, so that no driver is counted
into an arc. scan_en is left free, as in the layout flow. The tile is read from
its DEF. The top is linked flat from both final netlists, with each tile's
parasitics read under its instance, so that the mean clock arrival counts the
registers inside the tiles, as sign-off's port budgets do. The tile's new views
are equal to those of ``make views`` apart from the library name.

The clock insertion is carried as each clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. They give the earliest and latest arrival at the
registers and SRAM clock pins without derates, against the clock pin's
transition. OpenSTA shows them with ``report_clock_latency
-include_internal_latency``. The mean arrival, from which the port budgets
count (Integration notes, Clock reference), is in ``LEVEL_clocks.tsv``.

.. list-table:: Insertion of ``clk`` at an ideal clock edge (``hclk`` for the block in brackets)
   :header-rows: 1

   * - Level
     - SS min / max / mean
     - TT min / max / mean
     - FF min / max / mean
   * - tile
     - 147.0 / 169.3 / 156.6 ps
     - 109.0 / 124.7 / 117.6 ps
     - 87.1 / 101.8 / 95.7 ps
   * - block
     - 430.3 / 498.5 / 466.2 ps (66.4 / 76.3 / 73.4)
     - 332.1 / 386.1 / 367.6 ps (52.9 / 61.2 / 58.8)
     - 268.0 / 328.6 / 310.5 ps (45.3 / 52.5 / 50.5)

The block's abstract
--------------------

The router's abstract gave the supply pins on M9 alone and blocked every layer
up to M9 over the whole outline. ``scripts/handoff_lef.py`` gives VDD and VSS
their M8 and M9 stripes from the DEF as pin shapes and drops the M8 and M9
obstructions. It refuses a layout with signal wires or pins above M7, or with
a via on M8 or M9 off its net's stripes. The check passed::

    lef_check: 493 signal pins, 0 on the wrong edge
    ok    rxeq/lef/order/north  193 pins from smp_valid at 86.028 um to smp_data[191] at 559.356 um (limit west to east in slot order)
    ok    rxeq/lef/supply/VDD/M8  5 shapes (limit one or more)
    ok    rxeq/lef/supply/VDD/M9  26 shapes (limit one or more)
    ok    rxeq/lef/obstruction/M7  1 rectangles (limit the whole 564.408 x 110.43 um outline)
    ok    rxeq/lef/obstruction/M9  0 rectangles (limit none over the supply pins)

On a copy with ahb_sel on the north edge, ``smp_data[0]`` and
``smp_data[24]`` swapped, no M3 obstruction and no M8 shapes on VSS, it
failed on each fault::

    FAIL  rxeq/lef/side/ahb_sel  on north (limit west)
    FAIL  rxeq/lef/order/north  193 pins from smp_valid at 86.028 um to smp_data[191] at 559.356 um, out of order at smp_data[1], smp_data[24] (limit west to east in slot order)
    FAIL  rxeq/lef/supply/VSS/M8  0 shapes (limit one or more)
    FAIL  rxeq/lef/obstruction/M3  0 rectangles (missing) (limit the whole 564.408 x 110.43 um outline)
    lef_check: 4 failed

The sign-off command's ``lef`` check cannot serve here. It belongs to the drawn
checks of the cell and analog kinds on sky130 and IHP (``signoff help
checks``, ``signoff help drawn``), and a block on ASAP7 has no such check. The
block configuration's ``macros`` check judges the tile's LEF against its
Liberty and model at the top's own sign-off, and nothing judges the block's
abstract. It was not run.

The GDS check found the tile merged eight times, its own 184,222 shapes and
274,759 placements equal to the tile's GDS. On a copy of the top's GDS whose
tile cell KLayout had emptied (``cell.clear()``, written to
``build/handoff_runs/rxeq_unmerged.gds``), it failed on the outline and on the
tile's shapes and placements::

    FAIL  rxeq/gds/block/rxeq_tile/shapes  0 merged, 184222 own (limit equal and more than none)
    FAIL  rxeq/gds/block/rxeq_tile/instances  0 merged, 274759 own (limit equal)

``fakeram_256x64`` and ``fakeregfile_64x64`` are empty in the GDS.

The Liberty check
-----------------

Each view is compared with the level as routed: the tile from its DEF, the
block flat from both netlists, each with its parasitics. Each port's budget is
replaced by 0 against the budget's own clock, both sides drive their data
inputs with the constraints' BUFx4, and each port's worst setup and hold, or
clock to output, is compared. The clock insertion is compared too. Every
comparison is listed in ``liberty_arcs_LEVEL_CORNER.tsv`` beside the logs, and
a missing port, an arc on one side only or a view older than its layout fails.
The bounds that ignore clock latency (``rst_n`` and the crossings between
``clk`` and ``hclk``) are left out on both sides, since an arc carries the
block's insertion and cannot drop it.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs compared
     - Over 10 ps
     - Worst gap
   * - tile, SS
     - 1,154
     - 0
     - 0.5 ps, ``gat_data[59]`` clock to output
   * - tile, TT
     - 1,154
     - 0
     - 0.3 ps, ``east_data[25]`` clock to output
   * - tile, FF
     - 1,154
     - 0
     - 0.2 ps, ``east_data[1]`` clock to output
   * - block, SS
     - 953
     - 2
     - 14.0 ps, ``smp_data[32]`` setup
   * - block, TT
     - 953
     - 1
     - 11.1 ps, ``smp_data[32]`` setup
   * - block, FF
     - 953
     - 0
     - 8.2 ps, ``smp_data[32]`` setup

Every insertion agreed to 0.0 ps. Some lines of the run::

    ok    rxeq_tile/liberty_arcs/SS/setup/west_data  0.2 ps at west_data[12], slack 854.4 ps routed and 854.3 ps in the view (limit 10 ps)
    ok    rxeq_tile/liberty_arcs/FF/hold/cup_data  0.1 ps at cup_data[110], slack -68.8 ps routed and -68.7 ps in the view (limit 10 ps)
    ok    rxeq_tile/liberty_arcs/TT/insertion/clk/rise_max  0.0 ps apart, 124.7 ps routed and 124.7 ps in the view (limit 10 ps)
    FAIL  rxeq/liberty_arcs/SS/setup/smp_data[32]  14.0 ps apart, slack 861.8 ps routed and 847.8 ps in the view (limit 10 ps)
    FAIL  rxeq/liberty_arcs/SS/hold/smp_data[32]  12.3 ps apart, slack -149.7 ps routed and -137.4 ps in the view (limit 10 ps)
    ok    rxeq/liberty_arcs/SS/hold/ahb_addr  4.6 ps at ahb_addr[10], slack 51.5 ps routed and 56.1 ps in the view (limit 10 ps)
    FAIL  rxeq/liberty_arcs/TT/setup/smp_data[32]  11.1 ps apart, slack 908.6 ps routed and 897.5 ps in the view (limit 10 ps)
    ok    rxeq/liberty_arcs/FF/hold/smp_data  7.3 ps at smp_data[32], slack -154.9 ps routed and -147.5 ps in the view (limit 10 ps)
    ok    rxeq/liberty_arcs/FF/insertion/clk/rise_max  0.0 ps apart, 328.6 ps routed and 328.6 ps in the view (limit 10 ps)

``smp_data[32]`` enters at 165.6 um on the north edge, and its one load is a
hold buffer at about 201 um. The net runs down M7 to the middle of the block
and back up, about 140 um of wire, and the view gives the pin 27.9 fF at SS
against 7.0 fF for ``smp_data[31]``. The BUFx4 sees that load lumped in the
view and spread along the wire as routed. With both sides driven by ideal
edges instead (a scratch copy of the check without its driver line, run by
hand at each corner), the port agreed to 0.0 ps at all three corners and no
arc of the block was more than 1.4 ps apart. At SS the view is 14.0 ps
pessimistic on setup and 12.3 ps optimistic on hold, so it shows you more hold
margin at that port than the routed block has. The hold buffer must sit near
the pin.

With the tile's SS view copied and the ``first_slot`` setup arc moved by
25 ps, ``make check-liberty-bad`` failed as it must::

    shift_arc: setup_rising of first_slot moved by 25 ps in 16 rows of build/handoff_runs/checks/liberty_bad/rxeq_tile_SS.lib
    FAIL  rxeq_tile/liberty_arcs/SS/setup/first_slot  25.0 ps apart, slack 878.0 ps routed and 852.9 ps in the view (limit 10 ps)

A folder holding only a copy of the tile's SS view without the
``first_slot`` pin (``make HANDOFF_SRC=build/handoff_src
CHECKS_OUT=build/handoff_dev/badchecks VIEW_DIR=build/handoff_dev/badviews
check-liberty``) failed on the pin and on the two missing corners::

    FAIL  rxeq_tile/liberty_arcs/SS/ports/first_slot  missing from the view (limit every port of the routed level)
    FAIL  rxeq_tile/liberty_arcs/TT/view  cannot read build/handoff_dev/badviews/rxeq_tile/rxeq_tile_TT.lib (make handoff writes it)

The pin report
--------------

Every east output of the tile is on M4 at the offset of its west partner::

    ok    rxeq_tile/pin_pairs/east_valid[0]  M4 at 40.908 um, west_valid[0] M4 at 40.908 um, offsets 0.000 um apart (limit M4, 0 um)
    ok    rxeq_tile/pin_pairs/east_data[0]  M4 at 41.484 um, west_data[0] M4 at 41.484 um, offsets 0.000 um apart (limit M4, 0 um)
    ok    rxeq_tile/pin_pairs/scan_out[3]  M4 at 88.332 um, scan_in[3] M4 at 88.332 um, offsets 0.000 um apart (limit M4, 0 um)
    pin_pairs: 103 pairs, 0 failed

The block's pins, by edge and slot::

    pin_sides: north, 193 pins, from the west
      valid   1 pin    on M5 at 86.028 um, smp_valid
      slot 0  24 pins  on M5 from 88.236 to 139.020 um, smp_data[0] to smp_data[23]
      slot 1  24 pins  on M5 from 148.284 to 199.068 um, smp_data[24] to smp_data[47]
      slot 7  24 pins  on M5 from 508.572 to 559.356 um, smp_data[168] to smp_data[191]
    pin_sides: south, 193 pins, from the west
      valid   1 pin    on M5 at 86.028 um, soft_valid
      slot 0  24 pins  on M5 from 88.236 to 139.020 um, soft_data[0] to soft_data[23]
      slot 7  24 pins  on M5 from 508.572 to 559.356 um, soft_data[168] to soft_data[191]
    pin_sides: west, 107 pins, from the north
      clk              M4 at 1.122 um
      rst_n            M4 at 1.602 um
      scan_en          M4 at 2.082 um
    pin_sides: east, 0 pins

Open
----

* ``smp_data[32]`` misses the Liberty check at SS and TT, as above.
* The handed-off constraints source sign-off's helper for the mean clock
  arrival, which is not part of the hand-off.
* The views leave out scan_en, which the functional constraints make a false
  path. The block has no shift-mode view.
* ``rst_n`` keeps its plain setup arc in the view. The constraints bound it by
  one period without clock latency, which an arc cannot carry.
* The block's model leaves out the exceptions that have ``-through`` or
  ``-to``, here the crossings between ``clk`` and ``hclk``, so arcs through
  them may be tight.
* The SRAM cells are empty in the block's GDS, and the merge read the library
  cells twice, so each holds its shapes twice.
* ``make checks`` now needs ``make handoff`` first, at either level, since the
  Liberty check and the pin report read the hand-off views. The build folder
  is not in CI, so neither runs there.
* The integration notes (Views, Clock reference) still name ``make views``
  and the clock latency of the ``clk`` pin. The views carry the insertion as
  clock tree arcs, and the mean arrival in ``LEVEL_clocks.tsv``.
* Nothing checked the views against a rebuilt top. The databases are those of
  commit 78d9d69.
