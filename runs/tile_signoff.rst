Tile sign-off
=============

The tile at TAPS 4 was taken from its placement through the clock tree,
global and detailed routing, fill and GDS, and its LEF and Liberty views at
SS, TT and FF were written one corner a session. Two whole sign-off runs
followed.

First run
---------

The first whole run (commit 473da38) ended in SIGNOFF FAIL with 18 checks
passed and 9 failed. The layout, timing, DRC and LVS were clean. Every failure
came from the configuration, not from the layout:

* bench, coverage, mutants, gatesim, power and ir: the bench did not build,
  because the tile's configuration named no model for the two SRAMs that the
  top's RTL instantiates around the tile.
* structure: ``gat_data[135]`` and ``gat_data[143]`` are constant outputs. They
  are the top bits of the power-term bytes, which lie in 0 to 127.
* sdc: no budget covered ``scan_in`` and ``scan_out`` in mode ``shift``.
* record: ``runs/signoff.csv`` had no row for the tile.

The configuration was given the SRAM models, an ``[[allow]]`` entry with its
reason for the two constant bits, the scan ports' budgets in both modes and
the IR feed points under the top's M6 straps (finding R13). The layout was not
changed.

Second run
----------

The second whole run, from commit 07012bf with ``--record``, ended in::

    SIGNOFF PASS rxeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +20.5 / +97.5 / +135.8 ps
     - 0
   * - Hold slack, func, SS / TT / FF
     - +13.2 / +9.1 / +5.6 ps
     - 0
   * - Clock arrival at the flops, SS / TT / FF
     - 164 / 123 / 100 ps
     - 350 ps
   * - Clock skew, port skew
     - 10.1 ps, 3.8 ps
     - 80 ps, 30 ps
   * - Clock-pin slew at TT
     - 28.7 ps
     - 60 ps
   * - Static IR drop (fed at the top's strap crossings)
     - 0.41%
     - 0.6%
   * - Power at TT on the workload
     - 11.46 mW
     -
   * - Utilization (sign-off's definition, taps included)
     - 59.3%
     -
   * - Router violations, DRC markers judged
     - 0, 0
     - 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 85%, 70%

Three mutants survived (the sign-off's bars allow them); they are treated in
:doc:`../doc/verification`. Hold at FF is thin (+5.6 ps on ``cup_data``
inputs), and flat timing at the top is expected to read a few picoseconds
worse, so the top's own hold repair covers those paths.

The project's own checks
------------------------

``make LEVEL=rxeq_tile checks`` read the netlist and parasitics of the second
sign-off run (``SIGNOFF_OUT_rxeq_tile=build/so_tile_full2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Clock insertion from the tile's pin, SS / TT / FF
     - 186.7 / 137.3 / 111.6 ps
     - 350 ps
   * - Skew within the tile (spread of late arrivals), SS / TT / FF
     - 11.9 / 8.3 / 9.8 ps
     - 80 ps
   * - Flat setup and hold, SS
     - +20.5 ps, +13.3 ps
     - 0
   * - Tile Liberty against extracted timing, worst boundary arc
     - 6.6 ps
     - 10 ps
   * - SLVT share
     - 0% of 21,616 cells
     - 25%
   * - Latency, delay buffer read to soft port
     - 13 cycles
     - 15
   * - East and west pin pairs on the same layer and offset
     - 103 of 103 on M4
     -

``make LEVEL=rxeq_tile scan-shift`` traced all 3,287 flops onto the four chains
(822, 822, 821 and 822 flops) of the routed netlist and shifted a pattern
through each, which arrived after exactly its length. ``make reset-x-tile``
found the soft values, gather data, east valid bits and scan outputs known from
the second edge after the tile's ``rst_n`` falls, starting from X. Each of
these checks was also seen to fail on a broken copy of its input.

Insertion here is the latest late arrival including the driver on ``clk``,
so it reads about 20 ps above the sign-off's mean arrival.

What was not checked
--------------------

The run and the checks judged the tile alone. Flat timing across the block
and the block's clock insertion from the ``clk`` port wait for the top's
routing.
