Releases
========

Clean sign-off run of commit 9029b52 (not released)
---------------------------------------------------

Commit 9029b52 adds two mends to bfe8b80's: the threshold-voltage stage
judges setup in mode func, with ``scan_en`` held at 0 as sign-off and the
flat timing hold it (commit a173a35, ``runs/vt_recovery.rst``, section "Setup
in mode func"), and the final stage drops a routing statement that the router
wrote twice in one net before the GDS is streamed from the DEF (commit
9029b52). It was built and judged from a clean clone of 9029b52 with an
empty build folder and four threads, in the background::

   make signoff                                   # 10:21 to 12:58, exit status 2 on the listed overflow
   signoff run signoff/rxeq_tile.toml --release   # 10:53 to 11:15, while the top was laid out
   make handoff                                   # 12:58 to 13:02, exit status 0, 38 files
   signoff run signoff/rxeq.toml --release        # 13:02 to 13:39, with the record of bfe8b80

The tile's final DEF is bfe8b80's byte for byte (MD5
8d426044b6bbe1ab1576fca30e19bc49): its threshold-voltage stage swaps the same
4,847 cells under the new rule. The top's repair stage wrote the same
database as bfe8b80's (``eco.def`` equal), with the same rounds (-3.7, -1.0,
+5.0 and +4.9 ps of setup at SS). Its threshold-voltage stage then swapped
12,255 cells against 12,269, with setup in mode func at +3.6 ps before and
+3.8 ps after, and the final stage dropped the one M3 patch of ``net65264``
that the route of the repair stage's round 0 had written twice. The top's final DEF
has MD5 3b9711ad77f8f657e0de07cda0f7fa50. The sign-off command compared its
record (``runs/signoff.csv``, written in the clean run of bfe8b80) and passed
it.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Release bars
     - Project's checks
     - Scan shift, reset from X
   * - ``rxeq_tile``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS
     - 7 passed, 0 failed (the latency is checked with the top)
     - SCAN PASS, RESET PASS
   * - ``rxeq``
     - SIGNOFF PASS, 30 checks passed, the record compared
     - SIGNOFF PASS, 30 checks passed, the record compared
     - 7 passed, 1 failed: the global-route overflow (listed); the
       hand-off's GDS check passes (0 shapes doubled)
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

The only miss is the one in ``signoff/pending``: global route leaves 11
tracks of overflow at the top (17 in version 1.1). ``make signoff`` ends with
exit status 2 on it.

Figures
~~~~~~~

From the make signoff run's sign-off reports and project checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, sign-off
     - +18.4 ps
     - +5.5 ps
   * - Hold slack, SS / FF, sign-off
     - +13.2 / +5.6 ps
     - +24.0 / +8.4 ps
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +18.3 / +5.7 ps
     - +3.8 ps (func, SS, on ``u_tone/u_cordic/a_stage[1][15]``) / +8.4 ps
   * - Clock insertion at SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps (limit 350)
     - 589.8 / 446.0 / 370.7 ps (limit 595)
   * - Clock skew at SS / TT / FF
     - 11.9 / 8.3 / 9.8 ps (limit 80)
     - 81.0 / 57.0 / 50.4 ps (limit 100)
   * - Port skew at SS / TT / FF
     -
     - 33.2 / 26.5 / 23.9 ps (limit 44.4)
   * - Slew, data pins, worst at SS
     -
     - 317.7 ps at ``u_inport/load_slew58018/A`` (limit 320)
   * - Static IR drop
     - 0.411% (limit 0.6)
     - 1.2654% VDD, 1.2663% VSS (limit 1.4)
   * - Power on the workload, TT
     - 11.39 mW, leakage 0.0074 mW
     - 165.02 mW, leakage 0.665 mW (the SRAMs 127.2 mW of the total)
   * - Threshold-voltage stage, LVT share and leakage at SS (the stage's
       figures, before and after)
     - 40.4% to 18.0%, 95.10 to 67.00 uW; 734 port-path cells kept
     - 45.4% to 19.3%, 998 to 898 uW (the SRAMs included)
   * - Liberty views against the layout, worst over SS, TT and FF
     - 0.5 ps
     - 3.2 ps
   * - Hand-off constraints against the flow's timing, worst group
     - 0.42 ps
     - 0.88 ps; the soft values' setup under the hand-off's numbers
       is -20.2 ps at SS (the flow credits 36.5 ps of clock path)
   * - SLVT share
     - 0%
     - 0%
   * - Latency, delay read to soft port
     -
     - 13 cycles (limit 15)
   * - Global-route overflow
     - 0
     - 11 tracks (listed)

Excerpt
~~~~~~~

The sign-off command in ``make signoff``, and the release bars::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks of the top and the hand-off's GDS check::

   ok    rxeq/flat_timing/setup/func/SS  3.8 ps (limit 0 ps)
   ok    rxeq/flat_timing/setup/shift/SS  13.2 ps (limit 0 ps)
   ok    rxeq/flat_timing/hold/func/FF  8.4 ps (limit 0 ps)
   ok    rxeq/clock_tree/insertion/func/SS  589.8 ps (limit 595 ps)
   FAIL  rxeq/route/overflow  11 tracks at global route, 11 tracks in 11 gcells in congestion_post_repair.rpt (limit 0)
   checks: 7 passed, 1 failed
   final: 1 routing statements held twice in a net dropped from build/rxeq/orfs/results/asap7/rxeq/base/6_final.def
   ok    rxeq/gds/doubled  0 shapes doubled (limit none)

Clean sign-off run of commit bfe8b80 (not released)
---------------------------------------------------

Commit bfe8b80 holds the fabric-side mend (``req`` rises only while
``hresetn`` is high), the threshold-voltage stage that leaves the tile's port
paths as they are, the hold-first repair on the top's global routes, and a
clock delay for registers that the routed repair rounds leave short. It was
built and judged from a clean clone with an empty build folder and four
threads, in the background. The clone was made at f140df8 and fast-forwarded
to bfe8b80 at 06:22, while the tile's sign-off ran and before any stage of the
top; the two commits differ only in ``flow/rxeq/eco.tcl``, which only the
top's repair stage reads (the other stages' stamps leave it out)::

   make signoff                                   # 06:06 to 08:22, exit status 2: the top's sign-off failed its record check
   signoff run signoff/rxeq_tile.toml --release   # 06:40 to 07:04, while the top was laid out
   make handoff; make LEVEL=rxeq checks scan-shift reset-x-top reset-x
                                                  # 08:22 to 08:30, the steps that make signoff left after the top's sign-off
   signoff run signoff/rxeq.toml --record         # 08:33 to 09:07, the top's figures written to runs/signoff.csv
   signoff run signoff/rxeq.toml --release        # 09:08 to 09:42, with that record

``make signoff`` stopped after the top's sign-off, which failed only its
``record`` check: the recorded cell area (6,604.3 um2) and wire length
(882,690 um) were those of version 1.1's layout, and this layout has
6,465.9 um2 and 829,704 um. The hand-off, the top's checks, its scan shift and
the resets from X were then run by hand with the same commands.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Release bars
     - Project's checks
     - Scan shift, reset from X
   * - ``rxeq_tile``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS
     - 7 passed, 0 failed (the latency is checked with the top)
     - SCAN PASS, RESET PASS
   * - ``rxeq``
     - SIGNOFF FAIL in ``make signoff``: 29 passed, ``record`` failed as
       above. SIGNOFF PASS in the run with ``--record`` on the same layout:
       29 passed, the record written rather than compared
     - SIGNOFF PASS, 30 checks passed, the record compared
     - 6 passed, 2 failed: the flat timing and the global-route overflow;
       the hand-off's GDS check failed on one doubled shape
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

Both levels thus pass the sign-off command and its release bars on this
layout, but the block is **not signed off** at this commit, since project
checks fail. The misses, each in
``signoff/pending``:

* Flat timing at SS in mode func: -4.8 ps on
  ``u_tone/u_cordic/a_stage[1][15]`` (-4.2 and -1.5 ps on two more CORDIC
  ends). Sign-off's timer gives the block +5.7 ps and the flow's final timing
  +4.9 ps. These are top-level paths, launched from a CORDIC register that
  the top's threshold-voltage stage made RVT, with RVT cells after it, while
  the stage's own timing kept 15 ps through them. Timed flat, with the tiles
  as netlists and their parasitics, the launching clock arrives at 559.2 ps
  and the capturing one at 476.5 ps. The top's stage times the tiles by their
  views, so its judgment is not that of the flat timing either; the tile's
  stage, which now leaves its port paths alone, is not involved. Every other
  flat figure passes: setup in mode shift +13.2 / +256.5 / +391.7 ps at SS /
  TT / FF, setup in mode func +109.3 / +203.2 ps at TT / FF, hold +24.0 /
  +15.3 / +8.4 ps at SS / TT / FF in both modes.
* Global-route overflow: 11 tracks (17 in version 1.1).
* Hand-off GDS: one shape held twice on M3 in the block's own cell; sign-off's
  DRC and LVS pass on the same GDS.

Figures
~~~~~~~

From the make signoff run's sign-off reports and project checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, sign-off
     - +18.4 ps
     - +5.7 ps
   * - Hold slack, SS / FF, sign-off
     - +13.2 / +5.6 ps
     - +24.0 / +8.4 ps
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +18.3 / +5.7 ps
     - -4.8 (func, SS; listed) / +8.4 ps
   * - Clock insertion at SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps (limit 350)
     - 589.8 / 446.0 / 370.7 ps (limit 595)
   * - Clock skew at SS / TT / FF
     - 11.9 / 8.3 / 9.8 ps (limit 80)
     - 81.0 / 57.0 / 50.4 ps (limit 100)
   * - Port skew at SS / TT / FF
     -
     - 33.2 / 26.5 / 23.9 ps (limit 44.4)
   * - Static IR drop
     - 0.411% (limit 0.6)
     - 1.2654% VDD, 1.2663% VSS (limit 1.4)
   * - Power on the workload, TT
     - 11.39 mW, leakage 0.0074 mW
     - 165.02 mW, leakage 0.665 mW (the SRAMs 127.2 mW of the total)
   * - Threshold-voltage stage, LVT share and leakage at SS (the stage's
       figures, before and after)
     - 40.4% to 18.0%, 95.10 to 67.00 uW; 734 port-path cells kept
     - 45.4% to 19.3%, 998 to 897 uW (the SRAMs included)
   * - Liberty views against the layout, worst over SS, TT and FF
     - 0.5 ps
     - 3.2 ps
   * - Hand-off constraints against the flow's timing, worst group
     - 0.42 ps
     - 0.88 ps; the soft values' setup under the hand-off's numbers
       is -20.2 ps at SS (the flow credits 36.5 ps of clock path)
   * - SLVT share
     - 0%
     - 0%
   * - Latency, delay read to soft port
     -
     - 13 cycles (limit 15)
   * - Global-route overflow
     - 0
     - 11 tracks (listed)

The top's routed repair rounds ended at -3.7, -1.0, +5.0 and +4.9 ps of setup
at SS; the third delayed the clock of ``u_tone/u_slots/product_re[7][12]`` by a
BUFx2, with 364.8 ps of setup after it and 31.9 ps of hold into it. Global
route ended at -105.6 ps with hold repaired first (``runs/grt_repair.rst``).

Excerpt
~~~~~~~

The top's sign-off in ``make signoff``::

   PASS  slack        42 of 42 items passed, 336 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 6465.9, recorded as 6604.3 (within 132)
           fail wire_length_um: 8.297e+05, recorded as 8.8269e+05 (within 1.77e+04)
   SIGNOFF FAIL rxeq (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's run with ``--record``::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its release bars on the same layout, with that record::

   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's, and its release bars::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's checks of the top::

   FAIL  rxeq/flat_timing/setup/func/SS  -4.8 ps (limit 0 ps)
   ok    rxeq/flat_timing/setup/shift/SS  13.2 ps (limit 0 ps)
   ok    rxeq/flat_timing/hold/func/FF  8.4 ps (limit 0 ps)
   ok    rxeq/clock_tree/insertion/func/SS  589.8 ps (limit 595 ps)
   FAIL  rxeq/route/overflow  11 tracks at global route, 11 tracks in 11 gcells in congestion_post_repair.rpt (limit 0)
   ok    rxeq/handoff_sdc/func/SS/soft/setup  hand-off -20.16 ps, flow -20.42 ps, difference +0.26 ps
   checks: 6 passed, 2 failed
   FAIL  rxeq/gds/doubled  1 shapes doubled in rxeq 30/0 (limit none)


Version 1.1
-----------

Version 1.1 is commit 8d33a86. It keeps the routed layouts of the clean run of
commit 22d1bd0 and adds the hand-off's stand-alone constraints, the Liberty
views of the shift mode, a GDS merge that reads each library cell once, and
the manifest's statement of the GDS that sign-off reads. It was built and
judged from a clean clone of that commit, with an empty build folder and four
threads, in the background::

   make signoff                                   # 18:49 to 20:47, 118 minutes, exit status 2 (below)
   make handoff                                   # 20:47 to 20:50, 2 minutes, exit status 0
   signoff run signoff/rxeq_tile.toml --release   # 19:12 to 19:34, 22 minutes, while the top was laid out
   signoff run signoff/rxeq.toml --release        # 20:50 to 21:24, 34 minutes

Both final DEFs have the same MD5 sums as 22d1bd0's (the tile
60d2c47c935f90f9f438b92f9763b17a, the top 8b2614ac6e6d7e670f3732ed751f3cb8).
The tile's GDS holds the same cells, shapes and layers as 22d1bd0's and
differs only in the dates of its header. The top's GDS is new, because the
merge no longer reads the tile's copies of the library cells and vias, and
sign-off's DRC and LVS passed on it.

Verdicts of 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Release bars
     - Project's checks
     - Scan shift, reset from X
   * - ``rxeq_tile``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS
     - 7 passed, 0 failed (the latency is checked with the top)
     - SCAN PASS, RESET PASS
   * - ``rxeq``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - 6 passed, 2 failed, both listed in ``signoff/pending``
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

The two failing checks are the top's global-route overflow (17 tracks at
global route, 14 after the repair's reroute, against none) and the
comparison of the hand-off's constraints with the flow's timing, which misses
its 2 ps on the AHB-Lite inputs' setup at SS in both modes (4.80 ps) and the
resets' setup at SS (2.43 ps), where the router's timer and OpenSTA differ on
one AO32x1 arc (``runs/handoff_constraints.rst``). ``make signoff`` ends with
exit status 2 on them, after the scan shift and the resets from X have run.

Every item of the sign-off command's reports at both levels reads as in the
clean run of 22d1bd0, apart from the paths of its files and the lock, which
now holds the testbench as well.

Figures of 1.1
~~~~~~~~~~~~~~

From the release run's sign-off reports and project checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, routed
     - +20.5 ps
     - +5.6 ps
   * - Hold slack, worst corner
     - +5.6 ps
     - +6.5 ps
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +20.5 / +5.7 ps
     - +1.1 / +5.5 ps
   * - Clock insertion at SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps (limit 350)
     - 594.9 / 455.9 / 382.0 ps (limit 595)
   * - Clock skew at SS / TT / FF
     - 11.9 / 8.3 / 9.8 ps (limit 80)
     - 81.4 / 61.1 / 54.7 ps (limit 100)
   * - Static IR drop
     - 0.41% (limit 0.6)
     - 1.157% VDD, 1.2753% VSS (limit 1.4)
   * - Power on the workload, TT
     - 11.46 mW
     - 168.53 mW
   * - Liberty views against the layout, worst over SS, TT and FF
     - 0.5 ps in both modes
     - 3.7 ps in both modes
   * - Hand-off constraints against the flow's timing, worst group
     - 0.43 ps
     - 4.80 ps (AHB-Lite, listed), 0.56 ps otherwise
   * - SLVT share
     - 0%
     - 0%
   * - Latency, delay read to soft port
     -
     - 13 cycles (limit 15)
   * - Global-route overflow
     - 0
     - 17 tracks (listed)

Hand-off of 1.1
~~~~~~~~~~~~~~~

``make signoff`` and the ``make handoff`` after it each wrote 38 files with a
manifest that names commit 8d33a86 and a clean tree: for each level the GDS,
the LEF abstract, the netlist, SPEF at SS, TT and FF, Liberty of the
functional and the shift mode at each corner, the stand-alone SDC of each mode
and corner, and the clock arrival of each corner. The manifest says that each
level's GDS equals the file that sign-off's DRC and LVS read, and names the
two SRAM cells that are empty in the block's GDS, since the platform gives
them as abstracts only. The GDS check found no library cell that differs from
the platform's, no shape held twice, and the tile as placed equal to its own
GDS on every drawn layer. The abstract check and the pin report pass.

Excerpt of 1.1
~~~~~~~~~~~~~~

The top's sign-off in the release run::

   PASS  lvs          7 of 7 items passed, 263 s
   PASS  slack        42 of 42 items passed, 517 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 1948 s
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same layouts::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's project checks that fail, both listed::

   FAIL  rxeq/route/overflow  17 tracks at global route, 14 tracks in 13 gcells in congestion_post_repair.rpt (limit 0)
   FAIL  rxeq/handoff_sdc/func/SS/ahb/setup  hand-off 521.94 ps, flow 517.14 ps, difference +4.80 ps
   FAIL  rxeq/handoff_sdc/func/SS/resets/setup  hand-off 610.73 ps, flow 608.30 ps, difference +2.43 ps
   FAIL  rxeq/handoff_sdc/shift/SS/ahb/setup  hand-off 6046.94 ps, flow 6042.14 ps, difference +4.80 ps
   checks: 6 passed, 2 failed

Not run for 1.1
~~~~~~~~~~~~~~~

A clean run on another machine; the IR drop with the chip's real bump
positions; the stand-alone constraints in a timer other than OpenSTA; the
layouts of the SRAM macros, which the chip's owner supplies.

Version 1.0
-----------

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

Verdicts of 1.0
~~~~~~~~~~~~~~~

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

Figures of 1.0
~~~~~~~~~~~~~~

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

Hand-off of 1.0
~~~~~~~~~~~~~~~

``make handoff`` wrote 24 files to ``build/handoff`` with a manifest that
names commit 92e3f20 and a clean tree: for each level the GDS (the top with
the tile merged), the LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF at each corner (one extraction serves all three, as the sign-off
run notes), the SDC of modes ``func`` and ``shift``, and the clock arrival of
each corner. The abstract check and the merged-GDS check pass on the block;
the pin report passes on both levels (495 pins of the block by side and slot,
103 pin pairs of the tile).

Found by the run of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The first two clean runs stopped in the tile's part, each on a fault that the
stage-by-stage runs in one checkout had hidden:

* the hand-off checked the block's abstract even when only the tile's views
  were built (fixed in commit 0c8f042);
* the tile's checks ran the latency check, which reads the top's synthesized
  netlist, before the top was built, and a failing check stopped the scan
  shift and the reset from X behind it (fixed in commit 92e3f20).

Not run for 1.0
~~~~~~~~~~~~~~~

``signoff run --release``; a second clean run on another machine; the IR
drop with the chip's real bump positions (the block is fed over all of its M9
straps, as sign-off assumes).

Excerpt of 1.0
~~~~~~~~~~~~~~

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
