Repair on the global routes
===========================

The top's repair on the global routes sizes cells for setup and then pads
hold. In the trials of the clocking budget's rules, of the soft outputs and
of the hold buffers, the setup repair reached -67 to -125 ps and then took
all its moves back, so each of these builds left global route 300 to 475 ps
short, against -76.9 ps in version 1.1's release run. This record gives the
cause and the order of the repairs that keeps the setup repair.

Cause
-----

The router's setup repair runs hold passes of its own at its end, and takes
the whole repair back when ends that already miss hold are still short after
them. The hold margin of the setup call plays no part: with ``-hold_margin``
-1 ps or -20 ps on it the repair was taken back just the same.

On the clocking trial's clock tree (build ``rxeq-h-clock2``, commit 720b0ac),
hold after the balance on the routes' parasitics already missed at 27 ends at
FF by more than the 1 ps margin, worst -11.9 ps on
``u_inport/port_data[120]``, and at none at SS. These are the ``port_data``
registers of ``u_inport`` and a few scan inputs, where the worst setup path
(``u_inport/middle_data[166]`` to ``in_data[166]``) is sized too. The repair's
two hold passes brought the worst end from -11.3 ps to -1.04 ps
(``u_inport/port_data[16]``, -1.52 ps before the repair), which is still
short, and the repair was taken back. The trials of the soft outputs (one end
at -9.4 ps) and of the hold buffers (210 ends, worst -21.2 ps at a RAM's
write data) went the same way.

In version 1.1's run the one end still short after the setup repair's hold
pass, a scan input in ``u_update`` at -4.6 ps, was short by exactly as much
before the pass, so the setup moves had cost it nothing and were kept. Which
ends fail hold after the clock tree depends on the tree and the placement, so
every trial that changes either can meet the take-back.

Fix
---

Hold is now repaired first, its buffers are placed and routed, and only then
is setup repaired, so that the setup repair starts with no end short of hold.
Its sizing is routed before a second hold repair, because detailed placement
moves a few port buffers at that point and their new routes took 11.6 ps of
hold from ``u_inport/middle_data[90]`` in the hold trial. The change is made
of plain commands in ``flow/rxeq/post_grt.tcl``, and no option of the router
is needed. It was first judged at global route only and kept outside the
flow as ``runs/grt_repair.patch`` (in the tree up to commit 8448048, against
the layout scripts of commit 615c343). It is in the flow since the trial
below, on the layout of the fabric-reset mend, carried it through routing.

On that layout (commit 2792fce's RTL and tile, build ``rxeq-h-grt2``, four
threads, every stage from the floorplan on), against the same layout without
the change (``make LEVEL=rxeq final`` in the working build, stopped in the
second repair round, whose route did not converge)::

   without:  grt: wns -409.2 ps at SS   routed: wns -131.7 ps at SS   eco: round 1 ends with setup -30.7 ps at SS, hold 5.7 ps at FF, 7 pins over their slew limit
   with:     grt: wns -105.6 ps at SS   routed: wns -88.1 ps at SS    eco: round 1 ends with setup -3.7 ps at SS, hold 6.8 ps at FF, 8 pins over their slew limit

Global route's overflow was 11 tracks in both.

Results
-------

All runs stop at global route, each on a copy of its trial's clock tree. The
trial columns come from the probe ``runs/grt_repair.tcl``, driven by
``runs/grt_repair.sh`` (``GRT_HOLD_FIRST`` 1 or 2, ``GRT_ROUTE_SETUP`` 1); the
last row of the clocking trial is ``post_grt.tcl`` with the patch run on the
same copy. Hold buffers count those of every hold repair in the stage.
Overflow is the count of tracks over the adjusted capacity, all with free
tracks except where noted.

.. list-table::
   :header-rows: 1

   * - Clock tree, repair
     - WNS (ps)
     - TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Overflow
   * - Version 1.1 (``rxeq-rel6``), setup then hold, its log
     - -76.9
     - -2,657
     - 27.7
     - 2.0
     - 1,517
     - 14
   * - Clocking trial, setup then hold (taken back)
     - -318.5
     - -34,103
     - 23.3
     - 7.5
     - 1,487
     - 18
   * - Clocking trial, hold margin on the setup call (taken back)
     - -318.5
     - -34,103
     - 23.3
     - 7.5
     - 1,487
     - 18
   * - Clocking trial, hold first
     - -118.2
     - -4,477
     - 14.7
     - 7.1
     - 1,459
     - 1 edge short
   * - Clocking trial, hold first and routed
     - -87.8
     - -4,134
     - 14.7
     - 7.4
     - 1,457
     - 5
   * - Clocking trial, ``post_grt.tcl`` with the patch
     - -87.8
     - -4,134
     - 14.7
     - 7.4
     - 1,457
     - 5
   * - Soft outputs trial, setup then hold (taken back)
     - -299.7
     - -29,414
     - 25.4
     - 9.0
     - 1,423
     - 10
   * - Soft outputs trial, hold first, routed twice
     - -122.3
     - -8,268
     - 7.8
     - 8.5
     - 1,400
     - 10
   * - Hold buffers trial, setup then hold (taken back)
     - -473.8
     - -28,677
     - 16.3
     - 7.8
     - 2,745
     - 10
   * - Hold buffers trial, hold first and routed
     - -156.6
     - -6,152
     - 11.2
     - -11.6
     - 2,762
     - 9
   * - Hold buffers trial, hold first, routed twice
     - -156.6
     - -6,152
     - 16.3
     - 3.4
     - 3,046
     - 9

The setup repair itself ends at -68.5 ps on the clocking trial's tree and at
-75.5 ps on the hold trial's, close to version 1.1. Hold first without routing
its buffers lost 50 ps on ``soft_data[50]`` in the final route, most likely
because the setup repair had timed the hold buffers' nets without wires.

Not checked
-----------

The runs stop at global route: no detailed route, routed repairs or sign-off
were run with the change. The final reroute still costs 19 ps on the clocking
trial's tree and 81 ps on the hold trial's, on the ``u_cfg/cross_rdata``
paths under their max delay. It follows the port-buffer moves of detailed
placement, whose nets the router reroutes together with the crowded nets
around them, and was not pursued. The router's exact rule for the take-back
was not read out of it, only inferred from the four runs above, and version
1.1's clock tree was not run with the new order.
