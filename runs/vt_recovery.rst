Threshold voltage recovery
==========================

Both levels leave routing with many LVT cells on paths that have plenty of
setup slack. Stage ``vt`` (``flow/common/vt_recovery.tcl``) runs on the routed
database between the routed stage (the tile's detailed route, the top's
repair stage) and fill, and swaps each LVT cell for its RVT twin where every
path through it keeps at least 15 ps of setup at SS. The LEF views of the two
flavors differ only in their implant layers, so no net is routed again.

How the stage works
-------------------

The stage fills the rows for the extraction only, extracts as the level's
final report does and takes the fill out again. It then tries the LVT cells
one at a time, most slack first, and re-times after each swap. A swap is
undone where a path through the cell falls under 15 ps, or where setup at
either corner falls under 15 ps or its starting value, hold at SS or FF falls
under its starting value, or a pin goes over its slew or load limit. Passes
repeat until one swaps nothing. The stage then extracts again on the fill
that the new cells get, undoes any swap that this takes under the margin,
and writes ``5_5_vt.odb`` and ``5_2_route.odb`` for fill.

Since commit a173a35 the stage swaps and judges setup in mode func, with
``scan_en`` held at 0 as sign-off and the project's flat timing hold it
there, and judges hold, slew and load both there and with ``scan_en`` free,
as the layout's constraints leave it (the shift paths into the scan inputs
are timed only then). Mode shift's 10 ns clock keeps its setup out of reach
of any swap. Why, and what it changed, is in "Setup in mode func" below.

Cells on clock nets (tree buffers, clock gates, the top's trunk and delay
cells) keep their flavor, because the top's insertion has 0.1 ps to its limit
and the tree was balanced on their delays. Registers can be swapped. The only
effect of this on the tree is the load of their clock pins, which is 3% lower
for RVT. Cells marked as not to be touched by the top's own scripts are also
left as they are. For the top, the crossings between ``clk`` and ``hclk``
are timed with mode shift's 300 ps of setup uncertainty, as in the repair
stage.

In a first trial without the fill in place, the tile's final report read
14.5 ps where the stage had held 15.0 ps. The fill stage chooses each filler's
flavor from its neighbours, and the fill changes the couplings, hence the
fill during extraction and the second extraction.

The tile's port paths
---------------------

On the tile the stage leaves as they are all cells on a path from an input
port or to an output port, the registers that start or end those paths among
them. The tile's port budgets are only a share of a path that runs on through
the block: the soft values' ``set_output_delay -max 460`` leaves about 400 ps
in the tile, and the same path timed flat at the block kept 1.1 ps in release
1.1, where an RVT launching register would cost about 18 ps (SDFHx1 CLK to QN
at SS: 53.1 / 52.0 ps in LVT, 70.9 / 71.8 ps in RVT). The stage finds those
cells by a walk through the layout's nets from each port, which stops at
registers; ``clk`` and ``scan_en``, which reach every register, start no
walk. The top still judges its own cells, on paths that it times through the
tiles' views. The first trial of the stage, described below, swapped tile port
registers as well.

After the second extraction the stage also undoes swaps on paths that fall
under the floor, on the loads of those paths' nets (since commit a173a35)
and on the clock nets of those paths' registers. Hold may fall by 0.05 ps at
most: in the first run with the port paths left out, the
tile's fast hold read 6.253 ps after the new fill against 6.254 ps before the
swaps, on paths that no swap touched, and the stage stopped.

The tile of commit 2792fce (``make LEVEL=rxeq_tile final`` in the working
build, four threads; the same stage runs in ``make signoff``)::

   vt: before: setup 18.5 ps at SS, 135.7 ps at FF, hold 14.8 ps at SS, 6.3 ps at FF, 0 slew and 0 load violations
   vt: before: LVT 8743 (40.4%), RVT 12873 (59.6%), SLVT 0 of 21616 cells, leakage 95.10 uW at SS
   vt: 7868 LVT cells to try, 141 clock tree cells, 734 cells on the tile's port paths and 0 untouchable cells left as they are
   vt: after: setup 15.0 ps at SS, 135.7 ps at FF, hold 14.8 ps at SS, 6.3 ps at FF, 0 slew and 0 load violations
   vt: after: LVT 3896 (18.0%), RVT 17720 (82.0%), SLVT 0 of 21616 cells, leakage 67.00 uW at SS
   vt: 4847 cells swapped from LVT to RVT in 55 s

Against the first trial below, the tile keeps 634 more LVT cells (18.0%
against 15.1%) and 5.8 uW more leakage at SS (67.0 against 61.2 uW).

Setup in mode func
------------------

In the clean run of bfe8b80 the stage swapped 12,269 cells of the top (LVT
45.4% to 19.3%, leakage at SS 998 to 897 uW with the SRAMs) and kept setup at
+4.9 ps by its own timing. The project's flat timing of that layout then
missed by 4.8 ps at SS in mode func on ``u_tone/u_cordic/a_stage[1][15]``
(-4.2 and -1.5 ps on two more CORDIC ends), while sign-off's timer gave the
same path +18.7 ps.

The cause is not the tiles' views: the path lies in the top alone, from
``u_tone/u_cordic/y_stage[0][18]``, and the router's timer gives it -4.8 ps
with the top's own database and sign-off's parasitics too, with one corner
loaded or two. What moves it is mode func's case analysis. With
``set_case_analysis 0`` on ``scan_en``, as sign-off and the flat timing read
the functional constraints, the router's timer adds a delay for inputs of one
gate that switch together (``report_dcalc`` of the MAJx2 ``remap61516`` on
this path: "Inputs that switch together: delay 8.00"), and the path reads
-4.8 ps. With ``scan_en`` free, as the layout's constraints leave it so that
the shift paths get hold repair, the same session gives +18.1 ps and no such
delay. Sign-off's timer adds none in either case. The stage had therefore kept
its 15 ps on timing that left this delay out. The router's timer treating
inputs that carry one signal as switching together was seen before, on
sign-off's parasitics ("Timer correlation on the routed top", section
"Whole design").

The stage now judges setup with ``scan_en`` held at 0. Three trials on the
repair stage's database of the clean run of bfe8b80 (scratch checkout, four
threads) led to the rule as committed:

- Judging setup in both modes stopped the stage in the first trial: with
  ``scan_en`` free, the worst setup, on ``u_tone/u_slots/product_re[1][11]``,
  fell from 4.90 to 4.75 ps, under its floor, through swaps on no cell of its
  path. Undoing the swaps on the loads of the path's nets as well, in the
  second, took it to 4.69 ps, and the stage stopped again. With ``scan_en``
  free that timing is not sign-off's (mode func holds ``scan_en`` at 0, mode
  shift times the shift paths at 10 ns), so the floor with ``scan_en`` free
  now holds hold, slew and load only.
- With that rule, in the third, the stage swapped 12,255 cells (LVT 45.4% to
  19.3%, leakage at SS 998 to 898 uW), setup in mode func 3.6 ps before and
  3.8 ps after, hold +24.0 ps at SS and +8.4 ps at FF as before. The flat
  timing on the flow's extraction (``make LEVEL=rxeq flat-timing`` outside
  ``make signoff``) puts ``a_stage[1][15]`` at +3.8 ps, against -4.8 ps on
  the same extraction of bfe8b80's layout.

Weakness seen on the way: on the flow's extraction rather than sign-off's,
the flat timing of both layouts misses by 27.9 ps at SS on the soft-value
output ``soft_data[74]`` (-25.4 ps on ``soft_data[75]``). The budget counts
from the register whose clock arrival lies nearest the mean, which moves with
the extraction (``runs/port_buffers.rst``, "Weakness found: the soft-value
outputs"); ``make signoff`` runs the flat timing on sign-off's extraction,
where those outputs keep +6.7 ps.

On the tile the stage gives the same DEF, byte for byte, as before the
change. In the clean ``make signoff`` of commit 9029b52 (``runs/release.rst``)
the top's stage wrote the same database as this trial, and the flat timing
with sign-off's extraction passed at +3.8 ps at SS in mode func, on
``a_stage[1][15]``; sign-off's timer gave the top +5.5 ps.

Results of the first trial
--------------------------

Both levels were run on copies of the version 1.1 layouts in
``/var/cache/rxeq-rel6``, with commit 61fa0aa in a scratch build, the router at
four threads and no stage before ``vt`` run again. Before is the version 1.1
final report. After is the final report of ``make LEVEL=... final`` on the new
databases. The tile's final report has no setup at FF, so that row is taken
from the stage. Leakage is the SS total from ``report_power`` in the stage
before and after the swaps, with the report's default activity (no activity
file). The top's figure includes the five SRAMs (645 uW), and the tiles add
nothing to it because their views carry no power. Shares are from
``scripts/check_vt.py`` on the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Setup at SS (ps)
     - +18.5
     - +15.0
     - +5.0
     - +5.0
   * - Setup at FF (ps)
     - +135.7
     - +127.7
     - +185.1
     - +185.1
   * - Hold at FF (ps)
     - +6.3
     - +8.0
     - +6.5
     - +6.5
   * - Hold at SS (ps)
     - +14.8
     - +24.1
     - +25.2
     - +25.2
   * - Slew and load violations
     - 0
     - 0
     - 0
     - 0
   * - Leakage at SS (uW)
     - 95.1
     - 61.2
     - 1,050
     - 894
   * - LVT cells
     - 8,743 (40.4%)
     - 3,262 (15.1%)
     - 24,364 (51.9%)
     - 7,317 (15.6%)
   * - RVT cells
     - 12,873 (59.6%)
     - 18,354 (84.9%)
     - 22,591 (48.1%)
     - 39,638 (84.4%)
   * - SLVT cells
     - 0
     - 0
     - 0
     - 0

The clock figures of the final reports did not move by more than 0.1 ps.
Tile latency at SS is 147.0 to 187.1 ps against 146.9 to 187.1 ps. The top's
registers are still at a mean of 562.4 ps and its tile pins at 383.4 ps.

From the stage's logs::

   vt: 8602 LVT cells to try, 141 clock tree cells and 0 untouchable cells left as they are
   vt: 5481 cells swapped from LVT to RVT in 58 s
   vt: 22076 LVT cells to try, 324 clock tree cells and 1964 untouchable cells left as they are
   vt: pass 1 swapped 17014 of 21598 cells with 15 ps or more through them, 150 s
   vt: timed again on the new fill, 0 swaps undone
   vt: 17047 cells swapped from LVT to RVT in 289 s

The stage took 1.0 min on the tile and about 5.5 min on the top. For the top,
``make LEVEL=rxeq final`` took 6.5 min from the stage to the GDS.

Commands
--------

Each copied stage stamp was checked first with ``make LEVEL=... build/LEVEL/STAGE.sha``,
one stage at a time. The top's two stamps that name the tile's views by full
path were changed to the scratch checkout's path. The copy of the routed
database that the new recipes keep (``5_2_route_drt.odb`` for the tile,
``5_4_eco.odb`` for the top) was made by hand, since no stage before
``vt`` ran again. Then::

   make LEVEL=rxeq_tile final
   make LEVEL=rxeq final
   python3 scripts/check_vt.py build/LEVEL/final/LEVEL.def --level LEVEL

A run with ``VT_INPUT=5_9_missing.odb`` stopped the tile's stage with an
error, and ``make`` exited with status 2.

Not checked
-----------

- The top was timed with the tile's version 1.1 views. Any change in the tile
  changes its views, and the top is then laid out again from its floorplan,
  so both levels need a clean ``make signoff`` before this counts.
- Sign-off was not run, so its power, IR drop, DRC (implant spacing between
  mixed flavors included), LVS and timing checks are open. The project's
  ``checks`` (clocks, flat timing in both modes, Liberty views) were not run.
- Shift-mode timing was not checked. For the top the stage holds only the
  crossings to its uncertainty. The scan paths are timed in mode func at the
  compute period, which is tighter.
- The stage extracts again after undoing swaps at most three times. If the
  third extraction undoes swaps, the result is not extracted again. In these
  runs the tile undid 2 swaps on its first extraction and none on its second.
  The top undid none.
