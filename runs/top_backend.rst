Top clock tree and global routing
=================================

These runs took the top at TAPS 4 from placement through the clock tree and
global routing on the routed tile's views, to find what keeps it from
routing. They were made from the layout scripts of the top as committed with
this record, while those scripts were being changed, so each row names its
run folder under ``build/``. The top has not reached detailed routing with
timing met, and has not been through a sign-off run.

What went wrong first
---------------------

With the stock tree and repair, global routing read WNS -1537 ps at SS, hold
-92 ps at FF, an overflow of 82,526 tracks, and a clock arrival of 1,464 ps at
the top's registers and 1,549 ps at the tile pins, against the limit of 595 ps
to any flop. Two causes were found:

* The router's own crosstalk repair buffered every wire that crosses the
  tiles, about one repeater every 45 um on the M6 buses, and added about
  40,000 buffers at global routing. No limit asks for it, and it is turned
  off for the top (``tools/layout_settings.tcl``).
* Timing-driven global placement kept the buffers that it inserts on the long
  north-band buses, and each of them pulled its wire down from M6 over the
  tiles and back. They are no longer kept, and ``scan_en``, which sign-off
  holds by case analysis in each mode, is left untimed during layout so that
  its paths draw no repair.

Three more changes followed from the paths and the congestion map. The tiles'
and the SRAMs' clock pins are taken off the clock net while the tree builder
runs, since it otherwise gives them a macro tree of their own, clocked apart
from the registers; a trunk then takes the tiles and the SRAMs join the
register tree. The wrap lanes are repeated along the south band, which holds
only the soft-value buffers, with repair kept off them. The OR of the eight
gather outputs, which synthesis had merged into wide gates beside its register
so that all 1,256 wires met in the north band, is rebuilt as a chain of
two-input gates from tile 7 to tile 0, one tile a hop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Overflow (tracks)
     - Clock at registers / tile pins, SS (ps)
   * - ``build/h10/main_grt.log``
     - global route
     - -1537
     - -92.1
     - 82,526
     - 1,464 / 1,549
   * - ``build/h10/main_grt4.log``
     - global route
     - -211.3
     - +11.4
     - 137
     - 512 / 352
   * - ``build/h10/main_grt18.log``
     - clock tree
     - +22.6
     - +7.8
     -
     - 494 / 329
   * - ``build/h10/main_route19.log``
     - global route
     - -137.4
     - -21.8
     - 167, then 1,272 after repair
     - 609 / 462

In the last run the placement met timing (+29.9 ps) and so did the tree
(+22.6 ps), but global routing lost 160 ps, and its repair brought back more
than a thousand tracks of overflow. The clock reaches the top's registers at
609 ps and the tile's flops at about 626 ps (462 ps to the tile pins and the
tile's own 164 ps), both over the limit of 595 ps. Detailed routing was started from that run and had not
finished when this record was written.

Next
----

The clock trunk must be shortened to the tile pins, whose 462 ps at global
route leave too little for the tile's own insertion, and the buses' layer
assignment must hold through global routing before the top's detailed routing
and its first sign-off run.
