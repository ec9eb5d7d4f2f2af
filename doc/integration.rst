Integration notes
=================

These notes are for the chip's top-level owner. ``rxeq`` is placed sixteen
times in a row, two wavelengths of eight frame-interleaved blocks, between the
ADC front end to the north and the FEC decoder to the south. The ports and
registers are in :doc:`interface`.

Views
-----

Version 1.0 is commit 92e3f20. Its release run rebuilt both levels from a
clean checkout into the same routed databases as commit 008b220, so the
figures below that name 008b220 hold for 1.0 (``runs/release.rst``).

The block is handed over as GDS (the tile merged), LEF, Liberty at SS, TT and
FF, the routed netlist, SPEF at each corner and the SDC of each mode (``func``
and ``shift``). ``make handoff`` builds all of them for the block and the tile
from the final layouts of one checkout into ``build/handoff/``, with a manifest
that gives each file's level, corner or mode, checksum and commit. Each Liberty
view is written in a session with one corner loaded, from an SDC without a
driving cell on the clock, and carries the clock pin's earliest and latest
insertion (``min_clock_tree_path`` and ``max_clock_tree_path``). The SPEF of
every corner is the same file, since ASAP7 gives one set of extraction rules.

The block's LEF has its pins on the sides below, its supply pins on M8 and M9,
and obstructions over its whole outline on M1 to M7. The project's Liberty
check compares each view's boundary arcs with the routed layout at SS, TT and
FF. At commit 008b220 the tile's views agree within 0.5 ps, but the block's
inputs ``smp_data`` missed the 10 ps limit on 30 arcs at SS and TT, by up to
17.0 ps, and ``ahb_size[1]`` on one (``runs/handoff.rst``): their first
cells stood up to 110 um from the pin, and a view lumps that wire into the
pin's capacitance. From commit 5d50114 on, every data input whose wire from
the pin is longer than 50 um has a BUFx4 beside its pin, and the block's
views agree with the routed layout within 3.7 ps at SS, TT and FF, the
tile's within 0.5 ps (``runs/port_buffers.rst``).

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
the clean run of commit 22d1bd0 (``make LEVEL=rxeq checks``), the mean
arrivals sign-off's clock check on the same layout
(``runs/route_overflow.rst``). The latest flop at SS sits 0.1 ps inside the
595 ps limit. Both include the delay of the specification's port driver
(BUFx4) on ``clk``. The hand-off's ``rxeq_clocks.tsv`` gives the mean arrival of
each clock as the Liberty views see it, with no driving cell on the clock
pin: 506.5, 389.8 and 323.8 ps for ``clk`` at SS, TT and FF in the same run,
16.0, 10.2 and 8.4 ps below the table. Add the chip's own clock driver to
those figures.

``hclk`` is only used in the west region. The AHB-Lite ports are timed at half
of the fabric period from ``hclk`` at the block's pin.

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
Power grid), sign-off reads 1.1564% on VDD and 1.2747% on VSS (clean
sign-off run of commit 943f8f2), within the top's 1.4%, and the tile 0.41%
of its 0.6% (Static IR drop over the tiles).

The block draws 168.3 mW on the workload at TT (sign-off's power check at
commit 008b220, with each tile at the 11.46 mW of its own run and the SRAMs at
their stated power).
