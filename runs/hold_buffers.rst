Hold buffers behind the clock tree
==================================

The top's repair behind the clock tree adds 4,850 hold buffers, and the repair
on the global routes 1,517 more, although the final layout keeps a median of
33.8 ps of hold slack at FF through them. The figures below come from the
clean build of commit 22d1bd0 (version 1.1), timed with the probes below. The
trial ran from version 1.1's placed top, with the flow of commit 615c343 and
the patch named under Fix.

You can repeat the timing of the runs of hold buffers on any build tree::

   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 HOLD_WIRE_RC=flow/rxeq/wire_rc.tcl \
   HOLD_SDC=constraints/rxeq_func.sdc HOLD_BLOCK_LIBS=build/rxeq_tile/views/rxeq_tile_@.lib \
   HOLD_DB=build/rxeq/orfs/results/asap7/rxeq/base/4_cts.odb HOLD_OUT=cts.tsv \
   $PNR_TOOL -no_init -threads 4 -exit runs/hold_paths.tcl

``PNR_TOOL`` is the router that the make include in ``tools/`` names.

Set ``HOLD_SPEF`` to time a routed stage on its extraction instead of the
placement's estimate, and ``HOLD_THROUGH`` to a list of another stage's run
heads (the first column of its output) to time the same paths there.
``runs/hold_compare.py cts.tsv final.tsv --placed NAMES`` then sorts the
buffers by path and corner and compares the two stages. Each run is a chain of
``hold`` cells, and it is timed through its head at each corner. The slack
without the run's buffers (bare slack below) is the path's slack less their
delay, which ignores the change of load on the driver.

What the repair saw
-------------------

The repair runs on the placement's estimate, with the trunk and the group
delay chains built and balanced, and with the functional constraints read
behind the tree. It found 1,396 ends that missed hold, the worst by 98.0 ps
(``u_inport/port_data[105]``, an input port path), and stopped with every
end met: its table starts at -98.0 ps and -20,569.4 ps of total, and ends
with 61 cells resized, 4,850 buffers added (0.7% of area) and the worst end
at +9.3 ps (``u_update/gather_data[18]``, a scan input). The stage then
reported::

   cts: hold 18.6 ps at SS, 5.2 ps at FF

The 4,850 buffers sit in 1,947 runs. FF drove 3,929 of them and SS 921, the
SS ones nearly all on the input port paths, where the clock spread at SS is
wider than the port's reference. No run ends at a tile pin or starts at one,
and the crossings between ``clk`` and ``hclk`` draw none, since their hold is
false in both modes.

.. list-table:: Hold buffers of the clock tree stage by path (slacks are
   medians at FF unless named, in ps)
   :header-rows: 1

   * - Start
     - End
     - Buffers
     - Bare slack
     - Bare slack, SS
     - Slack after repair
     - Bare slack, final
     - Slack, final
   * - Register
     - Scan input (SI)
     - 2,582
     - -14.1
     - +9.1
     - +24.8
     - -17.1
     - +30.4
   * - Register
     - SRAM data input
     - 1,165
     - -29.0
     - +2.5
     - +33.1
     - -35.7
     - +44.1
   * - Input port
     - Register D
     - 778
     - -32.2
     - -54.0
     - +30.5
     - -32.9
     - +45.6
   * - Register
     - Register D
     - 319
     - +9.3
     - +58.0
     - +29.9
     - +7.5
     - +32.6
   * - Input port
     - Scan input (SI)
     - 6
     - -4.3
     - -15.4
     - +31.3
     - -5.8
     - +35.9

The shift paths are the largest group. ``scan_en`` is free in the layout
flow, so each Q to SI hop of the chains is timed for hold. Sign-off holds
``scan_en`` at 0 in the functional mode, where these paths are false, but at
1 in the shift mode, where the same hold check applies, since the 10 ns period
changes setup and not hold. They cannot be left out of the repair. The SRAM
inputs carry the macros' 50 ps library hold and a 10% early derate, and the
input ports start at 0 ps after the mean clock arrival, so ends clocked later
than the mean miss.

Was the estimate pessimistic
----------------------------

It was not. For the same paths on the final layout (``6_final.odb`` with
``6_final.spef``, constraints read after the wires), the median change at FF
from the clock tree stage is:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Change (ps)
   * - Launch clock and clock to output, or input delay
     - +42.9
   * - Data path without hold buffers
     - +0.2
   * - Capture clock
     - +45.4
   * - Library hold, uncertainty and reconvergence
     - +0.2
   * - Bare slack
     - -3.8
   * - Delay of the hold buffers on the path
     - +11.6
   * - Slack
     - +6.0

The routed clock arrives about 45 ps later at both ends, and the capture side
gains 2 to 5 ps more, so the bare slack is 3.8 ps worse on the routed layout
than the placement's estimate gave. The parasitics, the tiles' hold arcs and
the SRAM arcs move the data path and the check by under 1 ps. The hold margin
at this stage (-1 ps) pads nothing. None of the suspected causes of
pessimism accounts for any buffer.

The surplus comes from the repair itself. On its own estimate, every run ended
with at least 5.2 ps at FF (the least over the stage after its setup repair),
and half of the buffers with over 26 ps. Held to 5 ps at both corners, the
stage's own slack could have spared 1,690 of its 4,850 buffers. The repair
aims past the margin for the wires to come, adds buffers in whole BUFx2 steps
of about 15 ps at FF, and pads an end at both corners. The repair on the
global routes then put its buffers on these same paths (1,341
of the 1,519 added after the clock tree stage), one more on 909 of the runs,
though only 6 ends missed there, by at most 4.6 ps.
On the final layout 2,576 of the clock tree stage's buffers could be spared
with 5 ps kept at both corners (1,234 on shift paths, 613 on SRAM inputs, 415
on input ports and 314 elsewhere).

The 319 buffers between registers whose paths meet without them (bare slack
+9.3 ps at FF) were not traced. They may serve another end behind the same
driver, which the timing through the run's head does not see.

Fix
---

Note that hold buffers do not count against the 53% target. They are all
added after placement, except for 165 (0.09 points), so the 54.30% after
placement is unchanged by any fix here. The fix lowers the final utilization
and the cell count only.

The trial moved the clock tree stage's hold margin down by 9 ps (-10 ps,
with -1 ps kept at global route) to offset the repair's aim. The patch is kept
beside this record (``runs/hold_margin_cts.patch``) and is not in the flow.

.. list-table:: Trial against version 1.1
   :header-rows: 1

   * - Stage and figure
     - Version 1.1
     - Trial
   * - Clock tree, hold buffers added
     - 4,850
     - 3,620
   * - Clock tree, hold at FF / SS (ps)
     - +5.2 / +18.6
     - -3.8 / +3.5
   * - Clock tree, setup at SS (ps)
     - +27.4
     - +21.8
   * - Clock tree, utilization
     - 59.42%
     - 57.89%
   * - Global route, hold buffers added
     - 1,517
     - 2,745
   * - Global route, hold at FF / SS (ps)
     - +2.0 / +27.7
     - +7.8 / +16.3
   * - Global route, setup at SS (ps)
     - -76.9
     - -473.8
   * - Global route, hold cells in the top
     - 6,532
     - 6,528
   * - Global route, utilization
     - 61.27%
     - 59.66%
   * - Global route, overflow (tracks)
     - 17
     - 10

The trial failed. The buffers that the clock tree stage left out were added
at global route, where the repair aims past its margin as well (199 ends
missed, 2,743 buffers, +7.8 ps at FF after it), and the total came out at
6,528 hold cells against 6,532. Setup at global route was lost as well. The
path into ``u_transport/gat_sel[3]`` entered the setup repair there at
-476.4 ps (-370.0 ps in version 1.1) and left it at -476.6 ps, and the logic,
buffer and inverter areas stayed those of the clock tree stage, so none of the
setup repair's sizing was kept. Why was not traced. The lower utilization of
the trial at global route comes from that missing sizing, not from hold
buffers. A different margin, a different corner, or hold repair at
global route alone will not remove the surplus, since the estimates already
agree within a few ps and every repair pass overshoots alike.

The proposed fix is a recovery step on the routed layout. In the first eco
round, after the hold repair, take out the hold buffers of each run whose path
keeps 5 ps of hold at FF and SS without them, time on the extracted wires, and
route the touched nets with the round's other changes. The timing on version
1.1's final layout gives up to 2,576 buffers of the clock tree stage and
3,424 of all 6,534 (271.5 um2, 1.9 points of final utilization, from 61.34% to
about 59.4%). The removal changes the load on each run's driver and shares one
path's slack between runs in series, so the count will be lower, and the step
must remove in rounds and time again before each. The risk is to hold at
sign-off, +6.5 ps at FF today. With 5 ps kept by the flow's timer, sign-off's
own extraction and flat timing must be checked before the step goes in. The
shift mode must be timed at sign-off too, since most of the buffers removed
would be on shift paths.

Not checked
-----------

- The recovery step was not written or run, and no buffer was removed.
- The trial stopped at global route. Detailed routing, the eco rounds and
  sign-off were not run for it.
- The bare slack ignores the change of load when a run is removed, and was
  taken through each run's head only.
- The 1,507 buffers of the second hold repair at global route in version 1.1,
  against 6 ends that missed, were not traced.
- The tile's own hold buffers (551, with a margin of 10 ps) were not studied.
- Sign-off's shift mode and its flat timing at TT were not run.
