Tile placement
==============

The tile was placed with scan flops swapped in after the floorplan, the chains
stitched after a first global placement, its clock gates in, and the SS and FF
libraries loaded, with 5% derates and the clock's uncertainty.

First placement
---------------

With every unit synthesized on its own, placement at TAPS 3 read WNS between
-52.6 and -48 ps at SS as the RTL changed. The worst path ran from the
coefficient copy to a MIMO product register through an inverter pair on the
unit border, behind a scan flop's slower clock to output. Synthesis was then
allowed to optimize across the kept unit borders, which removed the pair, and
the same RTL placed at +29.6 ps at TAPS 3 (57.49%). The log excerpts of
that run are kept with the tools' notes in ``tools/``.

At TAPS 4
---------

From commit 4bf406d in a clean build (``make LEVEL=rxeq_tile place``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Utilization (standard cells with taps over the core)
     - 57.70%
     - 58%
   * - Die
     - 58.5 x 101.0 um
     -
   * - WNS, TNS at SS
     - +14.5 ps, 0
     - -45 ps or better
   * - Worst path
     - ``u_mimo/y[3][6]`` to ``u_slicer/error[40]``
     -

The floorplan check (utilization, pin sides, west and east partners on the
same layer and offset, M1 to M5, four chains) passes on this placement.
