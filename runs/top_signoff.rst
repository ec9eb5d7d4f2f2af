Top routing and sign-off
========================

The top at TAPS 4 was taken from its placement through the clock tree, global
and detailed routing, the repairs on the routed layout, fill and GDS with the
tile merged, and then through two whole sign-off runs. The layout is the one
that ``make LEVEL=rxeq final`` builds with four threads; its stage figures are
in the top's flow notes (``flow/rxeq/README.rst``, Results).

.. image:: rxeq_route.png

Changes that closed the flow's own timing
-----------------------------------------

The first routed layout of this top (the flow notes' last list) ended at
-132.6 ps at SS, with 101 pins over the slew limit and clock edges of 67 ps at
TT. Three changes were kept:

* The top's repair may size its scan flops. They were all SDFHx1, barred from
  sizing with the rest of the scan flops, and one drove the broadcast bus
  ``cup_data`` to tiles 6 and 7 with 540 ps edges. Global route went from
  -99.1 to -77.9 ps.
* The tree builder's leaves are capped at 24 registers, against 34 to 37
  before. Sign-off's clock-pin slew at TT passes.
* A repair stage on the routed database reads the extracted wires, swaps 185
  cells on late paths to LVT, adds one hold buffer and sizes up three clock
  buffers, and routes only the 34 nets whose cells changed. The flow's WNS
  went from -68.3 to +3.8 ps at SS and its hold at FF from -0.4 to +0.3 ps
  (commit 8c1c965).
* After the first sign-off run, the same stage repairs hold on the compute
  inputs against data 30 ps early, since sign-off clocks the port registers
  and the tile pins later than the router's timer. That took 430 hold buffers
  and 667 nets routed again, clean (commit 78d9d69). The flow's own setup at
  SS then reads -11.2 ps on the input paths, which sign-off, with the later
  capture clock, finds met.

Tried and left out
------------------

Each of these was judged at global or detailed route and taken back:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Slew repair on the global routes, before the repair by sizing
     - 493 buffers on 486 nets, WNS -220 ps at global route
   * - Slew repair with wires cut at 150 um in placement
     - still 80 pins over the slew limit, WNS -102.6 ps at global route
   * - One delay chain shared by the west region's clock groups
     - reconvergence credit 6.4 to 28.9 ps, WNS unchanged (-79.6 ps), and
       detailed routing still at 1,027 violations after 23 minutes
   * - The west groups fed from tile 0's trunk net
     - west groups 100 ps late, registers at 622 ps on average
   * - Trunk repeaters every 85 um instead of 170 um
     - WNS -453 ps at global route on the samples to tile 7
   * - Bands clocked 20 ps early and a layout-only hold margin on the inputs
     - 1,361 hold buffers at global route, 643 nets left with violations
   * - Slew repair and free sizing in the routed repair stage
     - 231 to 1,024 nets back to the router, over 1,000 violations left
   * - The gather register clocked 50 ps after the other groups, against the
       gather chain's setup miss
     - -79.6 ps and -2.0 ns at global route, but detailed routing left 519
       nets with violations after its 40 minutes

Every change that moved the clock tree or added cells in the north band
before routing changed the detailed route of the band over tiles 0 and 1,
which converged to no violations only in the layout recorded here. That band
has too little routing margin for the fixes that remain.

Sign-off
--------

The first whole run, on the layout of commit 8c1c965, ended in SIGNOFF FAIL.
The crossings check failed because the configuration listed none of the
AHB-Lite handshake's crossings, which were then listed. Hold at FF missed by
22.4 ps on 156 ends, ``scan_in`` into tile 0 and the sample port registers,
which led to the input repair above. Its other failures are those of the
second run.

The second whole run, on the layout of commit 78d9d69, with ``--record``,
ended in::

    SIGNOFF OPEN rxeq (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - slack, setup at SS
     - -41.8 ps on 8 ends
     - 0
     - the gather chain from tile 7 to the gather register; the flow's own
       timer reads +3.8 ps on the same path
   * - slack, hold at FF
     - -4.8 ps on 9 ends
     - 0
     - paths from the top's registers into tile 0's pins, the worst the reset
   * - clocks, port skew at FF
     - 51.1 ps
     - 44.4 ps
     - the port registers over the tiles sit behind the trunk's wires and
       fall behind the west region's delay cells at FF
   * - electrical, slew at SS
     - 81 pins, worst 732 ps
     - 320 ps
     - single drivers on 340 um of the broadcast bus to tiles 0 to 2
   * - ir, static drop
     - 8.01% VDD, 7.73% VSS
     - 1.4%
     - the top's grid, for 163 mW with the tiles: 11.3 mV at the median
       west-region cell, up to 32 mV at cells and 56 mV at the delay SRAMs

Every other check passed, DRC and LVS among them, and ``levels`` found the
tile's own run passing on the same GDS.

The flow's extraction and the sign-off's give the trunk the same totals
(2.23 kOhm and 37.7 fF on its second leg in both) but not the same delay: the
clock reaches tile 7's pin at 330 ps in the flow and 368 ps at sign-off. That
38 ps is what the flow's repairs could not see on the gather chain, the port
registers and the tile pins. The two extractions spread the wire's capacitance
differently (:doc:`timer_correlation`).

Project's own checks
--------------------

``make LEVEL=rxeq checks`` on the second run's netlist and parasitics, with
the tile's routed netlist and parasitics under each instance:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Insertion from ``clk`` to any flop, SS / TT / FF
     - 569.9 / 454.8 / 390.5 ps
     - 595 ps
   * - Skew across the block, SS / TT / FF
     - 73.1 / 82.6 / 92.5 ps
     - 100 ps
   * - Flat setup, func, SS / TT / FF
     - -41.1 / +133.7 / +215.6 ps
     - 0
   * - Flat hold, func, SS / TT / FF
     - +18.7 / +8.6 / -4.7 ps
     - 0
   * - SLVT share
     - 0%
     - 25%
   * - Latency, delay buffer read to soft port
     - 13 cycles
     - 15 cycles
   * - Tile views against the routed tile, and the pin report
     - pass
     - 10 ps, same layer and offset

The flat hold misses at FF are the top's reset into tile 0's reset flop
(-4.7 ps), a gather row bit into tile 0 and scan hops in the bands, a few ps
worse than through the tile's view, since the tile's own wires and clock tree
count in full.

``make LEVEL=rxeq scan-shift`` passes a random pattern through all eight
chains of the routed top (four through the tiles, 6,568 to 6,576 flops each,
and the top's own four of 67 to 1,619), and ``make LEVEL=rxeq reset-x-top``
resets the routed top from X and finds no control output unknown. Both pass
on the layout of commit 78d9d69. On the layout of commit 8c1c965 the shift
failed, as it must, with a chain cut inside tile 4 and with one cut in the
top, and the reset failed with the data input of the ``ahb_readyout`` flop
opened. ``scan_out[7]`` stays unknown after reset, since its chain ends in an
address register without a reset.

Open
----

The top's failures above are listed in ``signoff/pending`` with the project's
own misses. The static drop needs a denser grid over the west region and the
bands, which takes routing tracks where the band over tiles 0 and 1 is
already the tightest. The setup on the gather chain, the hold into tile 0 and
the port skew at FF come from the trunk's long wires, which sign-off's timer
makes slower than the router's, so that the router's repairs fall short by up
to 38 ps. The slew misses are single drivers on the broadcast bus, whose
repair in placement or on the global routes cost more setup or routing than
it gained.

The gap is not only on the clock. On the reset from the top's register into
tile 0's ``rst_n`` at FF, the router's timer reads +31.0 ps of hold and
sign-off -4.8 ps, on a net that runs past
all eight tiles. A further hold margin of 6 ps on every end in the repair
stage (469 hold buffers, 876 nets routed again, clean) still left 7 such ends
at -6.5 ps, so that margin was not kept.
