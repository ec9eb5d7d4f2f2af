Input buffers at the pins
=========================

The clean ``make signoff`` of commit 943f8f2 (:doc:`straps_signoff`) passed
the sign-off command at both levels, and the project's Liberty check of the
block's views failed: up to 17.4 ps against 10 ps on 30 arcs of 11 sample
inputs and 10.7 ps on ``ahb_size[1]`` (:doc:`closure`, Liberty views of the
block). This record covers the fix, the trial that judged it, the clean
``make signoff`` of commit 5d50114, two trials on the global-route overflow,
the release bars on both layouts, a weakness of the soft-value outputs, and
what remains open.

Failing lines
-------------

From the project's checks in the clean run of 943f8f2::

   FAIL  rxeq/liberty_arcs/SS/setup/ahb_size[1]  10.7 ps apart, slack 1950.7 ps routed and 1940.0 ps in the view (limit 10 ps)
   FAIL  rxeq/liberty_arcs/SS/setup/smp_data[24]  17.4 ps apart, slack 1082.3 ps routed and 1064.9 ps in the view (limit 10 ps)
   FAIL  rxeq/liberty_arcs/SS/hold/smp_data[24]  13.9 ps apart, slack -375.8 ps routed and -361.9 ps in the view (limit 10 ps)

Cause
-----

A Liberty view lumps the wire from an input pin to its first cell into the
pin's capacitance, while the routed block times that wire as a wire. On the
routed layout of 943f8f2 the wire of each input's net from its pin was
measured (probe on ``6_final.odb``): the inputs that missed drive 92 to
164 um (``smp_data[24]`` 164 um to a buffer 110 um from its pin,
``ahb_size[1]`` 117 um to an INVx1); ``smp_data[120]`` and ``[126]``, with
109 and 94 um, passed at SS by less than 0.1 ps, and the AHB inputs, with 50
to 96 um, read within 5.5 ps. 71 data inputs drive more than 50 um.

Fix
---

Commit 5d50114: round 0 of the top's repair stage (``flow/rxeq/eco.tcl``),
which builds the tiles' straps on the routed layout, now also puts a BUFx4
beside the pin of each data input whose routed wire is longer than 50 um,
about half the shortest wire that missed. The cells already on the net stay
where they stand; the new buffers alone are legalized, every other cell
locked, and their nets are routed with the wires that the straps cross.
Rounds 1 to 4 then repair on the extracted wires as before. Earlier attempts
moved the existing buffers instead, in placement or on the routed layout,
and each cost setup (trials g, P and R in :doc:`closure`).

Trial
-----

The trial took the build folder of the clean run of 943f8f2 into a second
checkout with the change; the stage stamps name the checkout, so the top was
laid out again from its floorplan, with the same synthesis netlist and four
threads. Global route and detailed route came out as in the clean run (17
tracks of overflow, no violation after detailed route). The repair stage:

::

   eco: 71 inputs buffered at their pins, the farthest buffer 1.0 um from its pin
   eco: 142 nets routed again
   route: 0 violations on 0 signal nets left after pass 0
   routed: wns -65.2 ps at SS
   eco: round 1 ends with setup 1.1 ps at SS, hold 6.5 ps at FF, 2 pins over their slew limit, 0 over their load limit
   eco: round 2 ends with setup 2.2 ps at SS, hold 6.5 ps at FF, 1 pins over their slew limit, 0 over their load limit
   eco: round 3 ends with setup 5.0 ps at SS, hold 6.5 ps at FF, 0 pins over their slew limit, 0 over their load limit

Round 0's detailed route took 974 s in one pass against 632 s in two passes
in the clean run, and the stage needed three repair rounds against two.

.. list-table:: The trial against the clean run of 943f8f2
   :header-rows: 1

   * - Figure
     - 943f8f2
     - Trial
   * - Buffers added beside input pins
     - none
     - 71
   * - Liberty check, top, worst arc at SS / TT / FF
     - 17.4 / 13.2 / 9.8 ps, ``smp_data[24]`` (FAIL at SS and TT)
     - 3.5 / 3.7 / 2.9 ps, all ``smp_data[72]``
   * - Liberty check, ``ahb_size[1]`` at SS
     - 10.7 ps (FAIL)
     - 0.1 ps
   * - Repair stage, setup at SS / hold at FF
     - +5.1 / +5.8 ps after round 2
     - +5.0 / +6.5 ps after round 3
   * - Flat timing, func at SS, with sign-off's extraction
     - +5.1 ps
     - +1.1 ps, at ``soft_data[54]``
   * - Flat timing, func at SS, with the flow's extraction
     - -20.4 ps, at ``soft_data[54]``
     - -1.1 ps, at ``soft_data[54]``

The trial's flat timing with sign-off's extraction was run on the files of
``signoff run signoff/rxeq.toml --only parasitics`` in the trial's checkout;
every other figure of the trial comes from the flow and the project's checks.

Weakness found: the soft-value outputs
--------------------------------------

The flat timing of the outputs ``soft_data[50]`` to ``[59]`` (tile 2's soft
values, pins under tile 2 at x = 213 to 233 um) depends on which register
the constraints take as the reference of the port budget. The budget counts
from the register whose clock arrival lies nearest the mean
(``at_mean_arrival``). In the flat timing the tiles' registers take part in
the mean: with the flow's extraction of 943f8f2 the reference is a top
register, ``u_tone/u_cordic/y_stage[4][3]``, and ``soft_data[54]`` misses by
20.4 ps; in the trial it is a register of tile 4, which shares 28.1 ps of
clock path with the launching register in tile 2, and the same output reads
-1.1 ps. Sign-off's slack check times the tiles by their views, in which no
tile register can be the reference, and passes.

The paths themselves make a detour: each of these ten outputs is driven by a
repair inverter or buffer at x = 286 to 323 um, under tiles 3 and 4, over 89
to 162 um of wire. ``soft_data[54]`` leaves tile 2 at x = 221.9 um, runs
154 um east to a pair of inverters that repair added at x = 316.4 um, and
160 um back west to its port at x = 221.6 um, where it spends 65 ps of its
last wire at SS (trial's layout; the clean run of 943f8f2 has the same cells
in the same places). The rows under tiles 0 to 2 below the soft-value
buffers hold the westward sample bus's middle registers, which is the likely
reason the repair's new cells were legalized so far east; this was not
traced further.

A trial after the clean run of 5d50114, in the trial's checkout and not
committed, moved such chains in round 0 of the repair stage: for each output
whose buffers and inverters stand more than 50 um from the port while the
pin that feeds them lies within 20 um of it, the chain goes beside the port,
and only those cells are legalized. 122 outputs qualified (121 of the 192
soft values and ``soft_valid``), their chains 60 to 104 um away. The repair
stage then ended after round 1, at +3.2 ps of setup at SS and +6.8 ps of hold
at FF. With sign-off's extraction (``--only parasitics`` and ``--only slack``
in that checkout), the flat timing's worst setup at SS rose from +1.1 to
+3.2 ps (now on ``u_tone`` paths) and at TT from +86.7 to +165.9 ps, but the
flat hold at FF fell from +5.5 to +1.1 ps on the output ``soft_data[132]``;
sign-off's slack check read +3.6 ps of setup at SS (from +5.6, on the
crossing ``u_ahb/cross_addr[2]`` to ``u_cfg/cross_rdata[18]``), +131.9 ps on
the outputs at SS (from +50.6) and +44.6 ps of output hold at FF (from
+50.9). It stays a trial: it was made too late in the session for a clean run,
and it trades the flat timing's output hold margin for setup margin.

Global-route overflow
---------------------

The 17 tracks of overflow of 943f8f2 lie in 14 gcells, each one or two
tracks over, in columns at x = 92.3, 130.0, 200.1 and 243.4 um in the north
band and 157.3 um in the south band. Each column stands on a VSS M5 strap of
the top grid, whose via stacks down to the rails take an M4 track at every
VSS rail; the overflow lies where such a column crosses the densest cells of
the band (the port registers under the north edge, the gather's rows, the
hold buffers of the sample inputs). Two changes to the grid were taken to
global route on the same synthesis netlist with four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - WNS at placement / global route (ps)
   * - 943f8f2, the clean run
     - 17 (M2 4, M4 13)
     - +27.3 / -76.9
   * - No M2 rails: the cells' M1 rails joined to the M5 straps by M1-M5 stacks
     - 30 (M2 17, M4 12, M5 1)
     - -128.3 / -208.5
   * - M5 straps of each net half a pitch apart (2.58 um spacing for 0.072)
     - 160
     - -159.4 / -131.9

Both moved the global placement, and the new placements put more demand on
the same kind of column and lost setup. Neither was taken further; the grid
stays as it is, and the overflow stays open. A third attempt, the band's
track use and the check that now judges the target are in
:doc:`route_overflow`.

Release bars
------------

On the layout of 943f8f2
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` was run on the clean run of 943f8f2, in its checkout
at commit 6d99edb, each level into a folder of its own:

::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 2,521 s to its last check (DRC), the tile's 1,318 s.

On the layout of 5d50114
~~~~~~~~~~~~~~~~~~~~~~~~

Once the clean run of 5d50114 had ended, ``signoff run --release`` was run in
its checkout on the same build, the tile first and then the top, each into a
folder of its own:

::

   SIGNOFF PASS rxeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of commit 5d50114 pass the release bars with nothing open.

Clean run of 5d50114
--------------------

Commit 5d50114 was built and judged from a clean clone with an empty build
folder and four threads (``make signoff``, 2 h 6 min). The tile's DEF has
the same MD5 sum as that of 943f8f2, and the top's final DEF the same as the
trial's. ``make signoff`` ended with exit status 0: both levels pass the
sign-off command, every check of the project's passes at both levels, and
the scan shift through all eight chains and the resets from X pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Project's checks
     - Scan shift, reset from X
   * - ``rxeq_tile``
     - SIGNOFF PASS, 28 checks passed
     - 5 passed, 0 failed (the latency is checked with the top)
     - SCAN PASS, RESET PASS
   * - ``rxeq``
     - SIGNOFF PASS, 30 checks passed
     - 6 passed, 0 failed
     - SCAN PASS (8 chains), RESET PASS on the block, and on the RTL at TAPS
       2, 3 and 4

.. list-table:: Figures of the top, this run against the clean run of 943f8f2
   :header-rows: 1

   * - Figure
     - 943f8f2
     - 5d50114
   * - Setup slack at SS, sign-off
     - +5.5 ps
     - +5.6 ps
   * - Hold slack at FF / SS, sign-off
     - +5.8 / +27.3 ps
     - +6.5 / +27.3 ps
   * - Soft-value outputs, setup at SS, sign-off
     -
     - +50.6 ps, ``soft_data[54]``
   * - Flat timing, setup / hold, both modes, SS, TT and FF
     - +5.1 / +5.8 ps
     - +1.1 ps (``soft_data[54]``, func at SS) / +5.5 ps
   * - Liberty check of the block's views, worst arc
     - 17.4 ps (FAIL)
     - 3.7 ps at TT, ``smp_data[72]``; tile 0.5 ps
   * - Clock insertion at SS / TT / FF
     - 594.9 / 455.7 / 382.0 ps
     - 594.9 / 455.9 / 382.0 ps (limit 595)
   * - Clock skew at SS / TT / FF
     - 80.4 / 59.9 / 53.6 ps
     - 81.4 / 61.1 / 54.7 ps (limit 100)
   * - Port skew of ``clk`` at SS / TT / FF
     - 34.6 / 26.2 / 23.4 ps
     - 34.1 / 25.8 / 23.0 ps (limit 44.4)
   * - Worst data slew at SS
     - 289.8 ps
     - 294.8 ps (limit 320)
   * - Static IR drop, VDD / VSS
     - 1.1564% / 1.2747%
     - 1.157% / 1.2753% (limit 1.4)
   * - Power on the workload, TT
     - 168.4 mW
     - 168.5 mW
   * - Cells placed, cell area
     -
     - 46,955, 6,612.5 um2
   * - Global route overflow
     - 17 tracks
     - 17 tracks
   * - SLVT share, latency
     - 0%, 13 cycles
     - 0%, 13 cycles (limits 25%, 15)

The drop's worst points are the wrap-lane buffer ``wrap_lane17_0`` in the
south band on VDD (8.1 mV) and a repeater in the north band's lowest row over
tile 1, ``rebuffer69601`` at (192.6, 103.7) um, on VSS (8.93 mV). The flat
timing's worst setup end is the soft-value output of the weakness above; with
sign-off's view of the tiles the same output has 50.6 ps.

Excerpt of the top's sign-off in this run::

   PASS  routing      6 of 6 items passed, 621 s
   PASS  electrical   13 of 13 items passed, 658 s
   PASS  slack        42 of 42 items passed, 659 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  clocks       16 of 16 items passed, 1097 s
   PASS  gatesim      24 of 24 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 2663 s
   PASS  drc          3 of 3 items passed, 2943 s
   SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the project's checks::

   ok    rxeq/flat_timing/setup/func/SS  1.1 ps (limit 0 ps)
   ok    rxeq/flat_timing/hold/func/FF  5.5 ps (limit 0 ps)
   ok    rxeq/clock_tree/insertion/func/SS  594.9 ps (limit 595 ps)
   checks: 6 passed, 0 failed

The picture ``rxeq_route.png`` is this run's final layout (``make LEVEL=rxeq
image-final``, reduced to 1800 by 380 pixels with ImageMagick).

Open and not run
----------------

* Global route leaves 17 tracks of overflow (M2 and M4) in the bands' M5
  strap columns; detailed routing closes with no violation, so the target of
  no overflow is not met. The grid trials above made it worse.
* The top's clock insertion at SS, 594.9 ps, lies 0.1 ps inside its 595 ps
  limit, and the drop on VSS keeps 0.12 points of the top's 1.4%.
* The flat timing keeps 1.1 ps of setup on ``soft_data[54]`` at SS; the
  soft-value outputs' detour and its trial are described above.
* Not run: a second clean run on another machine; the drop with the chip's
  real bump positions; a clean run of the soft-value outputs' trial.
