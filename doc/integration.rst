Integration notes
=================

These notes are for the chip's top-level owner. ``rxeq`` is placed sixteen
times in a row, two wavelengths of eight frame-interleaved blocks, between the
ADC front end to the north and the FEC decoder to the south. The ports and
registers are in :doc:`interface`.

Views
-----

The block is handed over as GDS, LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF and the SDC of each mode (``func`` and ``shift``). The tile's
views are built the same way and are only needed to read the block's own
timing. Each Liberty view is written in a session with one corner loaded, from
an SDC without a driving cell on the clock, so that its arcs agree with
extracted timing. ``make views`` builds them from a clean checkout.

Clock reference
---------------

The block's port budgets count from the mean arrival of ``clk`` at its port
registers, at each corner. The sample input budget (360 ps) and the soft-value
output budget (400 ps) hold only if the front end's launching clock and the
decoder's capturing clock are balanced to the block's insertion, corner by
corner. Balance them to the insertion given in the block's Liberty view of each
corner (the clock latency of the ``clk`` pin) and treat that figure as a
binding target for the neighbours' trees. Without that balance the output path
alone needs the whole insertion (up to 595 ps) inside the 462 ps that the
budget leaves, and fails.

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

Floorplan and power
-------------------

Samples enter on the north edge and soft values leave on the south edge, each
slot above and below its own tile in slot order, west to east. The AHB-Lite
ports, the clocks, the resets and the scan ports are on the west edge. The
block's supply pins are on M9. The chip grid above M9 is the integrator's
budget: the block's static IR drop limit of 2% per rail is counted from its own
M9 pins.
