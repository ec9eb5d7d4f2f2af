Integration notes
=================

These notes are for the chip's top-level owner. ``rxeq`` is placed sixteen
times in a row, two wavelengths of eight frame-interleaved blocks, between the
ADC front end to the north and the FEC decoder to the south. The ports and
registers are in :doc:`interface`.

Views
-----

Version 1.1 is commit 8d33a86. It keeps the routed layouts of the clean
sign-off run of commit 22d1bd0 (``runs/release.rst``) and is not signed off:
it passed the sign-off command and its release bars at both levels, and two
checks of the project's are listed in its ``signoff/pending``: the top's
global-route overflow (17 tracks against none) and the hand-off constraints'
gap to the flow's timing on the AHB-Lite inputs and the resets at SS (4.80
and 2.43 ps against 2 ps). Version 1.0 (commit 92e3f20) was released not
signed off either.

Version 1.1 carries a fault of the fabric side: a word write cut by a fabric
reset (``hresetn`` falling in its data phase) can land with what
``ahb_wdata`` holds at the first ``hclk`` edge of the reset, which a master in
reset no longer drives for the write: data that no software wrote, in a
coefficient, ``NCO_FREQ``, ``FRAME_STEP``, ``MU``, ``CTRL`` or
``CAP_CTRL``. Commit 2d3f424 mends it, and the README says which later
commit of main is built and judged with the mend. Until a release carries it,
software should write the compute side's settings again after any fabric
reset that can cut a write.

``make handoff`` builds every view of the block and the tile from the final
layouts of one checkout into ``build/handoff/``, with a manifest that gives
each file's level, corner or mode, checksum, source and commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final GDS, the tile merged into the block's
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics. ASAP7 gives one set of extraction rules, so the three
       files are equal.
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of the functional mode
   * - ``LEVEL_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of the shift mode (Scan, below)
   * - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - the constraints of each mode and corner (Constraints, below)
   * - ``LEVEL_clocks.tsv``
     - the mean arrival of each clock at its registers, at each corner

Each Liberty view is written in a session with one corner loaded, from an SDC
without a driving cell on the clock, and carries the clock pin's earliest and
latest insertion (``min_clock_tree_path`` and ``max_clock_tree_path``).

The block's GDS is the file that sign-off's DRC and LVS read, and the manifest
says so only after comparing the two checksums. The tile is merged once, and
every library cell holds the platform's shapes once. Before version 1.1 the
merge read the tile's copies of the library cells and vias into the block's
cells of the same name, so each held its shapes twice. The two SRAM cells,
``fakeram_256x64`` and ``fakeregfile_64x64``, are empty, because the platform
gives these macros as abstracts only. You must supply their layouts before
the chip's own DRC and LVS.

The block's LEF has its pins on the sides below, its supply pins on M8 and M9,
and obstructions over its whole outline on M1 to M7. The project's Liberty
check compares each view's boundary arcs with the routed layout at SS, TT and
FF. At commit 008b220 the block's inputs ``smp_data`` missed the 10 ps limit
on 30 arcs at SS and TT, by up to 17.0 ps, and ``ahb_size[1]`` on one
(``runs/handoff.rst``): their first cells stood up to 110 um from the pin, and
a view lumps that wire into the pin's capacitance. From commit 5d50114 on,
every data input whose wire from the pin is longer than 50 um has a BUFx4
beside its pin, and the block's views agree with the routed layout within
3.7 ps at SS, TT and FF, the tile's within 0.5 ps (``runs/port_buffers.rst``).

Clock reference
---------------

The block's port budgets count from the mean arrival of ``clk`` at its port
registers, at each corner. The sample input budget (360 ps) and the soft-value
output budget (400 ps) hold only if the front end's launching clock and the
decoder's capturing clock are balanced to that arrival, corner by corner. Treat
the figures below as binding targets for the neighbours' trees. Without that
balance the output path alone needs the whole insertion inside the 462 ps that
the budget leaves, and fails.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers (ps)
     - Insertion, earliest to latest flop (ps)
     - Skew across the block (ps)
   * - SS
     - 522.5
     - 513.4 to 594.9
     - 81.4
   * - TT
     - 400.0
     - 394.7 to 455.9
     - 61.1
   * - FF
     - 332.2
     - 327.3 to 382.0
     - 54.7

The insertion and skew are the project's clock check on the routed block in
the release run of version 1.1 (``make LEVEL=rxeq checks``), the mean
arrivals sign-off's clock check on the same layout (``runs/release.rst``). The latest flop at SS sits 0.1 ps inside the
595 ps limit. Both include the delay of the specification's port driver
(BUFx4) on ``clk``. The hand-off's ``rxeq_clocks.tsv`` gives the mean arrival of
each clock as the Liberty views see it, with no driving cell on the clock
pin: 506.5, 389.8 and 323.8 ps for ``clk`` at SS, TT and FF in the same run,
16.0, 10.2 and 8.4 ps below the table. Add the chip's own clock driver to
those figures.

``hclk`` is only used in the west region. The AHB-Lite ports are timed at half
of the fabric period from ``hclk`` at the block's pin.

Constraints
-----------

The hand-off holds one SDC for each mode and corner. Each reads in a plain
OpenSTA session with nothing but the hand-off's netlist, SPEF and, for the
block, the tile's Liberty view of the same mode and corner, beside the kit's
libraries and the SRAMs' views. The project's own constraints count each port
budget from a reference register near the mean clock arrival, found in the
routed layout by a helper of the sign-off tool. In the hand-off's files that
register's arrival is given as numbers at the top of each file, the late one
for input ``-max`` and output ``-min`` budgets and the early one for input
``-min`` and output ``-max`` budgets. Every exception keeps its comment. The
shift files hold ``SE`` of the scan flops at 1 rather than the ``scan_en``
port, and make ``scan_en`` a false path, because OpenSTA passes no clock edge
through a clock gate whose enable is held at 1 and would leave the registers
behind the gates untimed.

``make check-handoff-sdc`` times each level in the plain timer with these
files at SS and FF in both modes, and compares the worst setup and hold slack
of every port group with the flow's final timing of the same layout. Every
group agrees within 2 ps except the AHB-Lite inputs' setup at SS (4.8 ps) and
the resets' setup at SS (2.4 ps), where the router's timer and OpenSTA give
one AO32x1 arc on the same path delays 4.1 ps apart. The flow's own
constraints timed in OpenSTA agree with the hand-off's within 0.2 ps there
(``runs/handoff_constraints.rst``).

The project's own timing is more lenient than these files on the block's
outputs. The flow's timer credits the clock path that a launching register
shares with the reference register, up to 37.8 ps on the soft values at SS.
OpenSTA, the timer inside sign-off's timing check, takes the reference
register's late arrival for an output's setup and its early arrival for its
hold, 69.3 ps apart at SS. Under the
hand-off's numbers the soft values miss their 400 ps budget by 21.9 ps at SS,
so count on 378 ps at SS until a later release recovers it. Their hold and
every other group pass at SS and FF.

A Liberty view cannot carry two kinds of exception. Neither applies while you
time the chip with the views, since the crossings between ``clk`` and
``hclk`` lie inside the block and were closed at its sign-off, and no port arc
crosses between the clocks. If you time the chip flat with the block's
netlist and SPEF instead, scope the block's exceptions to its instance, since
a clock-to-clock exception at the chip would cover every block. Replace
``u_rxeq``, ``core_clk`` and ``ahb_clk`` by the instance and the chip's clocks
at ``clk`` and ``hclk``:

.. code-block:: tcl

   set rxeq u_rxeq
   set core [get_clocks core_clk]
   set fabric [get_clocks ahb_clk]

   # Registers that receive the crossings
   set into_hclk [get_pins "$rxeq/u_ahb/*/D"]
   set into_clk [get_pins "$rxeq/u_cfg/*/D $rxeq/u_cfg/*/ENA $rxeq/u_update/*/D $rxeq/u_update/*/ENA $rxeq/u_capture/*/D"]

   # Bound each crossing by one compute period, as it enters a synchronizer or is held by the handshake
   set_max_delay 888.889 -ignore_clock_latency -from $core -to $into_hclk
   set_false_path -hold -from $core -to $into_hclk
   set_max_delay 888.889 -ignore_clock_latency -from $fabric -to $into_clk
   set_false_path -hold -from $fabric -to $into_clk

The view gives ``rst_n`` a plain setup arc to ``clk``, which counts the clock
latency. The block bounds it by one compute period without clock latency,
because it only clears the reset synchronizer, whose second stage absorbs a
release close to the edge. Constrain the path from the chip's reset source
the same way, with the view or flat:

.. code-block:: tcl

   set_max_delay 888.889 -ignore_clock_latency -through [get_pins $rxeq/rst_n]
   set_false_path -hold -through [get_pins $rxeq/rst_n]

These lines were read in a plain OpenSTA session on a chip of one block
instance, linked from the hand-off's netlist and the tile's SS view. They
matched 77 and 2,631 pins, bounded all 1,316 endpoints that ``hclk`` reaches in
the ``clk`` domain (worst slack +47.9 ps at SS) and the path through ``rst_n``
(107.0 ps of the 888.9 ps used inside the block at SS).

Resets and configuration
------------------------

``rst_n`` may be asserted at any time and is synchronized inside. Hold it low
for at least 12 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer.
``hresetn`` follows the AHB rule: assert it at any time, release it
synchronously to ``hclk``, and hold it low for at least 4 ``hclk`` cycles.
A compute reset returns every setting to its reset value, and software must
write the settings again afterwards. Poll ``STATUS`` until bit 0 is clear
before the first write: until then every compute-side access ends with ERROR.

Every setting crosses from ``hclk`` to ``clk`` through a synchronizer, so the
``clk`` edge at which it lands can move by one edge between parts and
conditions. Write ``NCO_FREQ``, ``FRAME_LEN`` and ``FRAME_STEP`` while
``smp_valid`` is low if a change must meet a given word exactly. Otherwise the
change reaches the word stream one word earlier or later than in simulation.

``FRAME_LEN`` is the number of valid words in each frame that this block
receives, counted from the first valid word after ``rst_n``. ``FRAME_STEP`` is
the NCO phase that the carrier advances between the end of one of this block's
frames and the start of its next, while the other seven blocks receive theirs.
Both must be written before the first frame.

Scan
----

Each block has eight scan chains. Chains 0 to 3 run through the eight tiles in
slot order, from ``scan_in[3:0]`` to ``scan_out[3:0]``, and chains 4 to 6 hold
the top's ``clk`` flops and chain 7 its ``hclk`` flops. Hold ``scan_en`` high
for shifting, with both clocks at 10 ns or slower. The top's chains are
6,576, 6,576, 6,568 and 6,576 (chains 0 to 3), 1,671 (chains 4 to 6) and 67
(chain 7) flops long at commit 008b220, and the project's scan shift passes
through all eight on the routed block. Chains 4 to 7 arrive inverted.

The hand-off gives each level a Liberty view of the shift mode at SS, TT and
FF (``rxeq_shift_SS.lib`` and so on), written from the shift SDC with its
10 ns clocks but without its case analysis on ``scan_en``. You can then time
``scan_en`` switching between capture and shift as well as the chains between
blocks. Every shift view carries the setup and hold of
``scan_en`` and ``scan_in`` and the clock-to-output of ``scan_out``, and
``make handoff`` fails without them. The functional views carry no arcs on
``scan_en`` at the block, since the functional SDC leaves it untimed.
``make check-liberty`` compares the shift views with the routed layout as it
does the functional ones. On the layouts of commit 22d1bd0 the worst
differences over SS, TT and FF are:

============= ===== ========== ================
Level         Mode  Worst (ps) Port
============= ===== ========== ================
``rxeq_tile`` func  0.5        ``gat_data[59]``
``rxeq_tile`` shift 0.5        ``gat_data[59]``
``rxeq``      func  3.7        ``smp_data[72]``
``rxeq``      shift 3.7        ``smp_data[72]``
============= ===== ========== ================

Floorplan and power
-------------------

Samples enter on the north edge and soft values leave on the south edge, each
slot above and below its own tile in slot order, west to east. The AHB-Lite
ports, the clocks, the resets and the scan ports are on the west edge. The
block's supply pins are 52 M9 straps of each net, 1.6 um wide at 10.8 um, over
its whole height, and every one must be fed. The chip grid above M9 is the
integrator's budget: the block's static IR drop limit of 2% per rail is counted
from its own M9 pins, 0.6% for the tile and 1.4% for the top. Version 1.0
read 3.59% on VDD and 3.65% on VSS (commit 008b220), over the block's share,
at the middle of a tile, where the analysis puts the tile's whole current.
With straps of the tiles' own over their middle (Receive equalizer plan,
Power grid), sign-off reads 1.157% on VDD and 1.2753% on VSS in the release
run of version 1.1, within the top's 1.4%, and the tile 0.41% of its 0.6%
(Static IR drop over the tiles).

The block draws 168.53 mW on the workload at TT (sign-off's power check in the
release run of version 1.1, with each tile at the 11.46 mW of its own run and
the SRAMs at their stated power).
