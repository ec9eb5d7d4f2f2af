Hand-off constraints, shift views and GDS for version 1.1
==========================================================

Version 1.0 handed off the constraints that the flow and sign-off read. They
source the sign-off tool's helper for the mean clock arrival, which the chip's
owner does not have. The views left out ``scan_en`` and the shift mode, and the
block's GDS held every library cell that the tile shares with the top twice.
This record covers the changes made for version 1.1 and the runs that showed
them. Every figure below comes from the layouts of the clean run of commit
22d1bd0, which version 1.1 keeps, rebuilt into a hand-off by ``make handoff
HANDOFF_SRC=`` that run's build folder with the scripts of commit 8d33a86. The
release run of version 1.1 built the same layouts from a clean clone and gave
the same comparison and Liberty figures in its checks (``runs/release.rst``).

Stand-alone constraints
-----------------------

``make handoff`` now writes ``LEVEL_MODE_CORNER.sdc`` for both levels, both
modes and SS, TT and FF. A session in the flow's timer
(``scripts/handoff_reference.tcl``) loads the final database with the flow's
libraries and corners, reads the committed SDC as sign-off reads it, and
writes the reference register that the helper picks for each clock with its
late and early arrival. ``scripts/handoff_sdc.py`` then copies the committed
SDC with each budget counted from those numbers, keeps the sign-off branch of
each mode switch, and fails on any line that it cannot resolve. SS and FF come
from one session with both corners loaded, as in the flow's final report, and
TT from a session of its own.

The flow's timer takes the reference register's late arrival for an input's
``-max`` budget and its early arrival for ``-min``, and the reverse for an
output, so the numbers follow it. In the shift mode, plain OpenSTA passes no
clock edge through a clock gate whose enable is held at 1. The first shift
file held ``scan_en`` at the port and so lost the worst scan path, which runs
from a register behind a gate, and gave the tile's scan group 24.5 ps more
setup slack at SS than the flow. A combinational generated clock on each
gate's output made OpenSTA run for more than half an hour without an answer.
The files now hold ``SE`` of the scan flops at 1 and make ``scan_en`` a false
path, which selects the same paths.

``make check-handoff-sdc`` (``scripts/handoff_sdc_check.tcl`` in plain
OpenSTA, ``scripts/handoff_sdc_compare.py``) times each level with the
hand-off's netlist, SPEF, SDC and the tile's view, and compares the worst
setup and hold slack of each port group with the reference session. The
groups are, at the tile, the north inputs, gather output, lanes, scan, reset
and soft values, and at the block the samples, soft values, AHB-Lite, scan and
resets. The comparison is with the flow's timing without its credit for the
clock path that a port's register shares with the reference register (CRPR),
since numbers leave no such path. Both figures and the credit are printed.

.. list-table:: Worst difference from the flow's final timing, by level, mode and corner (ps)
   :header-rows: 1

   * - Level
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - tile
     - 0.43 (lanes setup)
     - 0.24
     - 0.18
     - 0.09
   * - block
     - 4.80 (AHB-Lite setup)
     - 0.56
     - 4.80 (AHB-Lite setup)
     - 0.56

Three groups miss the 2 ps limit, all at SS: the AHB-Lite inputs' setup in
both modes (521.94 against 517.14 ps) and the resets' setup (610.73 against
608.30 ps). They are listed in ``signoff/pending``. The path is the same in
both timers, ``ahb_addr[5]`` to ``ahb_rdata[27]``, and the difference lies in
one arc: the router's timer gives the B1 to Y arc of ``u_ahb/_165_``
(AO32x1) 44.55 ps, plain OpenSTA 40.48 ps. The committed constraints read in
plain OpenSTA with the helper (``runs/handoff_plain_reference.tcl``) give
522.06 and 610.86 ps, within 0.13 ps of the hand-off's.

With the tile's north-input budget moved from 250 to 260 ps in a copy of its
SS file, ``make check-handoff-sdc-bad`` fails::

    FAIL  rxeq_tile/handoff_sdc/func/SS/north/setup  hand-off 409.03 ps, flow 418.99 ps, difference -9.96 ps
    sdc_compare: 12 checks of 6 groups compared within 2.0 ps, 1 failed

The output budgets
------------------

The reference register's credit and the timer's choice of its arrival move
the outputs' slack by tens of picoseconds. At the block at SS:

.. list-table:: Soft-value outputs at SS (ps)
   :header-rows: 1

   * - Timing
     - Setup
     - Hold
   * - Flow's timer, with its CRPR credit
     - +15.28
     - +70.80
   * - Flow's timer, without the credit
     - -22.50
     - +42.71
   * - Hand-off's constraints, plain OpenSTA
     - -21.85
     - +42.51
   * - Committed constraints, plain OpenSTA
     - +47.25
     - +111.95

Plain OpenSTA takes the reference register's late arrival (556.9 ps) for an
output's setup and its early arrival (487.7 ps) for its hold, the reverse of
the flow's timer, and gives no CRPR credit. Sign-off's timing check runs the
same timer with a reference register of its own choosing. Under the
hand-off's numbers the soft values miss their 400 ps budget by 21.9 ps at SS.
The integration notes (Constraints) tell the chip's owner to count on 378 ps
at SS. The credit is at most 17.9 ps at the tile and 37.8 ps at the block.

What the views cannot carry
---------------------------

The integration notes give the lines that scope the block's crossings and its
``rst_n`` bound to its instance. ``runs/handoff_chip.py`` takes them from the
notes and writes a chip of one block instance, and ``runs/handoff_chip.tcl``
reads both in plain OpenSTA with the hand-off's netlist, SPEF and the tile's SS
view::

    u_rxeq/u_ahb/ahb_rdata[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 12551.48 13247.79 -696.31 (VIOLATED)
    u_rxeq/u_cfg/cross_rdata[18]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L) 28030.95 28420.00 -389.05 (VIOLATED)
    chip: into_hclk 77 pins, into_clk 2631 pins
    u_rxeq/u_ahb/ahb_rdata[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  849.76  282.38  567.38 (MET)
    u_rxeq/u_cfg/cross_rdata[18]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)  871.42  823.51   47.91 (MET)
    u_rxeq/u_reset/u_sync/q$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  926.73  107.04  819.69 (MET)
    chip: 1316 endpoints reached from ahb_clk in the core_clk domain

The first two lines are the crossings timed without the lines. 1,316 is also
the count of ``clk`` endpoints that ``hclk`` reaches in the block's own timing.
The block's views have no arc between ``hclk`` ports and ``clk``, so the
crossings need no line when the chip is timed with the views.

Shift views
-----------

``make handoff`` writes ``LEVEL_shift_CORNER.lib`` from the shift SDC without
its case analysis on ``scan_en``, and ``scripts/handoff_view_arcs.py`` fails
the hand-off unless ``scan_en``, ``scan_in`` and ``scan_out`` each carry their
arcs. The Liberty check compares them with the routed layout as it does the
functional views.

.. list-table:: Liberty check, worst difference over all arcs (ps)
   :header-rows: 1

   * - Level, mode
     - SS
     - TT
     - FF
   * - tile, func
     - 0.51
     - 0.32
     - 0.20
   * - tile, shift
     - 0.51
     - 0.32
     - 0.20
   * - block, func
     - 3.52
     - 3.69
     - 2.92
   * - block, shift
     - 3.52
     - 3.68
     - 2.92

``scan_en`` agrees within 0.2 ps at the tile and 1.4 ps (setup) and 1.2 ps
(hold) at the block. The tile's functional constraints already leave
``scan_en`` free, so its shift view differs from the functional one only in
the minimum period. With the setup of ``scan_in[0]`` moved by 25 ps in a copy
of the tile's SS shift view, ``make check-liberty-shift-bad`` fails::

    FAIL  rxeq_tile/liberty_arcs/shift_SS/setup/scan_in[0]  25.1 ps apart, slack 9709.0 ps routed and 9683.9 ps in the view (limit 10 ps)

The GDS merge
-------------

The merge reads the top's DEF, then the platform's cell GDS and the tile's
GDS, and adds the shapes of each cell to the cell of the same name. The
tile's GDS holds its library cells and vias, so 124 library cells and the
vias ``VIA_VIA12`` to ``VIA_VIA45`` held their shapes twice
(``INVx1_ASAP7_75t_R`` 102 shapes against 51). The top now merges a copy of
the tile's GDS (``scripts/block_merge_gds.py``) whose library cells are empty
and whose other cells carry the tile's name as a prefix. The GDS check now
compares every library cell with the platform's, looks for shapes held twice
and compares the tile as placed with its own GDS by an XOR on every layer.

On the merge of the same final DEF with the copy, the check passes (0 of 185
library cells differ, 0 shapes doubled, 0 of 25 layers differ), and an XOR of
the whole block against the old GDS shows none of its 35 drawn layers
different. On the old GDS it fails::

    FAIL rxeq/gds/library 124 of 185 library cells differ ... (AND2x2_ASAP7_75t_L 160 shapes, 80 in the platform)
    FAIL rxeq/gds/doubled 25 shapes doubled in VIA_VIA12 19/0, ...

The manifest now says which GDS sign-off's DRC and LVS read for each level,
and fails unless the hand-off's copy has the same checksum. It names the two
empty SRAM cells. Run against a build folder with other layouts it fails on
both levels.

Not run
-------

* The stand-alone files were read in plain OpenSTA only, not in another
  vendor's timer.
* The TT files have no comparison, since the flow's timer loads SS and FF
  only.
* The shift files' clock gates are handled by case analysis on the scan flops'
  ``SE`` pins. A timer that passes clocks through gates held enabled would
  time the same paths from the port's case analysis, but none was run.
* The soft values' miss under the hand-off's numbers is not recovered in this
  release.
