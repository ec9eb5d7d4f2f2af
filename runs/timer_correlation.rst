Timer correlation on the routed top
===================================

The top's clock runs from the ``clk`` port along a trunk of ``BUFx16f``
repeaters in the north band, about 170 um apart, and splits in halves down to
the eight tile pins. The band's port registers hang on the trunk nets of their
tiles. On the routed top of commit 78d9d69, the layout of the second sign-off
run, sign-off clocked tile 7's ``clk`` pin 37.5 ps later at SS than the
router's timer did, and the flow's repairs could not see that gap.

This record compares the two timers on that one database. All figures come
from one correlation run, ``tools/compare_timers.sh``, on copies of the flow's
results and of sign-off's layout and parasitics. Times are in ps, loads in fF.

Sessions
--------

The router's timer was set up as the flow's final report sets it up. A plain
OpenROAD session was set up as sign-off sets up its own timer
(``scripts/timing_like_signoff.tcl``). That session gives sign-off's own slack
on every one of the 25,580 setup and hold ends at SS to within 0.001 ps, so it
stands for sign-off below.

.. list-table::
   :header-rows: 1

   * - Ingredient
     - Router's timer, as the flow runs it
     - Sign-off style session
   * - Layout
     - the router's ``6_final.odb``
     - ``final.odb``, read from the same DEF (bodies equal line for line)
   * - Libraries
     - LVT ahead of RVT, the platform's sequential libraries
     - RVT ahead of LVT, sign-off's rewritten sequential libraries
   * - Corners
     - slow and fast in one session
     - one corner a session
   * - Constraints
     - ``6_final.sdc`` as the flow wrote it
     - the committed SDC in mode ``func``, clocks propagated
   * - Derates
     - 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAMs
     - the same
   * - Delay calculator
     - the router's own
     - OpenROAD's default, ``dmp_ceff_elmore``
   * - Parasitics
     - the router's extraction, read into each corner
     - OpenROAD's extraction with the kit's cut resistance, one file for SS,
       TT and FF, read before and after the SDC
   * - Tile
     - ``rxeq_tile_slow.lib`` and ``rxeq_tile_fast.lib``
     - the same files

The tile's own arcs read alike in both. Its ``clk`` to ``gat_data[148]`` arc
is 425.1 against 424.5 ps at SS, and the library hold on ``rst_n`` is 59.8 ps
at FF in both.

Cause
-----

The gap comes from the parasitics, not from the timers. Both extractions give
each trunk leg the same resistance and capacitance in total, but they place
the capacitance differently along a long straight wire. The second leg, from
``clock_trunk_1`` to ``clock_trunk_tile``, is a single M6 wire of 158.8 um.
The router's extraction cuts it into 47 resistors of about 50 ohm with the
capacitance spread along them. Sign-off's extraction keeps the straight wire as
one resistor and puts 28.8 fF of the leg's 37.4 fF on its far node::

    sign-off   6 *6473:36 *6473:38 1887.41
    router     8 *43096:7 *43096:8 49.6563   (one of 47)

.. list-table::
   :header-rows: 1

   * - Leg
     - Resistance, ohm
     - Wire capacitance
     - Wire's Elmore delay
   * - ``clock_trunk_root`` to ``clock_trunk_1``
     - 2,392 / 2,404
     - 35.4 / 36.9
     - 46.1 / 54.5
   * - ``clock_trunk_1`` to ``clock_trunk_tile``
     - 2,228 / 2,236
     - 37.3 / 37.4
     - 41.8 / 62.9

Figures read router / sign-off. On the second leg the router's network gives
the Elmore delay of a uniform line, half of R times C (41.6 ps), and
sign-off's gives three quarters of it. Sign-off's reading is the pessimistic one, but it is the
one that judges the layout.

With the parasitics swapped, each timer reads what the other read before. No
other ingredient moves a figure by more than 0.3 ps:

.. list-table::
   :header-rows: 1

   * - Timer
     - Parasitics
     - Tile 7 clk, late, SS
     - Gather chain setup, SS
     - Tile 0 clk, early, FF
     - Reset hold, FF
     - Port register clk, early, FF
   * - router
     - router's
     - 329.6
     - +4.2
     - 241.0
     - +31.0
     - 327.3
   * - router
     - sign-off's
     - 367.1
     - -42.0
     - 278.8
     - -4.7
     - 365.2
   * - sign-off style
     - sign-off's
     - 367.1
     - -41.8
     - 278.8
     - -4.8
     - 365.3
   * - sign-off style
     - router's
     - 329.5
     - +4.5
     - 241.0
     - +30.9
     - 327.3

The router's timer gave the same trunk figures to 0.1 ps with the SPEF read
once for both corners, with sign-off's library files, with the committed SDC
read as sign-off reads it and with its joint inputs off. On sign-off's
parasitics, OpenROAD's other delay calculators put tile 7 at 359.1 ps
(``prima``) and 379.5 ps (``arnoldi``) at SS, so the gap is not the router's
delay calculator either.

Stages
------

Each entry reads router / sign-off. Cell and wire delays carry the derates.
Ceff is the driver's effective load from the delay calculation.

Clock trunk to tile 7, late, SS:

==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============
Stage               In slew        Out slew     Load         Ceff         Cell         Wire         Load pin slew  Arrival
==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============
clock_trunk_root    23.4 / 23.2    34.0 / 30.7  37.7 / 39.1  9.9 / 7.3    26.9 / 25.7  43.1 / 50.9  131.3 / 154.8  78.6 / 85.3
clock_trunk_1       131.3 / 154.8  42.3 / 24.4  39.6 / 39.7  14.6 / 9.9   45.0 / 45.4  39.2 / 57.7  123.2 / 178.0  162.9 / 188.3
clock_trunk_tile    123.2 / 178.0  58.2 / 57.0  53.3 / 52.8  25.9 / 22.0  49.0 / 52.6  24.4 / 29.4  91.1 / 104.5   236.3 / 270.3
clock_trunk_tile1   91.1 / 104.5   35.2 / 35.8  27.9 / 27.6  19.4 / 16.1  42.8 / 42.8  9.8 / 12.3   44.6 / 50.3    288.9 / 325.4
clock_trunk_tile11  44.6 / 50.3    29.4 / 30.0  23.8 / 23.9  17.3 / 16.7  34.9 / 35.6  5.7 / 6.1    33.2 / 34.2    329.6 / 367.1
==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============

Clock trunk to tile 0, early, FF (the capture side of the reset's hold):

==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============
Stage               In slew        Out slew     Load         Ceff         Cell         Wire         Load pin slew  Arrival
==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============
clock_trunk_root    13.1 / 13.0    8.2 / 7.0    38.1 / 39.6  7.3 / 5.2    14.5 / 14.1  41.6 / 49.1  125.0 / 147.9  61.4 / 68.4
clock_trunk_1       125.0 / 147.9  14.2 / 13.1  40.0 / 40.1  11.1 / 8.0   24.8 / 25.1  38.0 / 56.1  115.0 / 170.3  124.2 / 149.6
clock_trunk_tile    115.0 / 170.3  28.7 / 23.2  54.2 / 53.7  17.6 / 15.9  25.8 / 27.7  28.4 / 35.0  87.9 / 107.8   178.3 / 212.3
clock_trunk_tile0   87.9 / 107.8   23.9 / 23.2  36.7 / 36.8  17.7 / 13.6  24.6 / 24.6  12.5 / 15.7  43.4 / 52.3    215.4 / 252.6
clock_trunk_tile00  43.4 / 52.3    16.3 / 16.5  22.8 / 21.6  15.2 / 13.2  20.6 / 20.9  5.0 / 5.3    21.5 / 22.4    241.0 / 278.8
==================  =============  ===========  ===========  ===========  ===========  ===========  =============  =============

The wire delay grows on the long legs, and the later, slower edge at the next
buffer's input adds a few ps of cell delay there (3.6 ps at ``clock_trunk_tile``
at SS). Sign-off's far-end capacitance hides behind the leg's resistance, so
each driver sees a smaller effective load and switches slightly sooner.

Reset into tile 0, data side, FF. The reset register is clocked from the west
tree, which reads alike in both timers:

=============================  ===========  ===========  ===========  ===========  ==========  =============  =============
Stage                          In slew      Out slew     Load         Cell         Wire        Load pin slew  Arrival
=============================  ===========  ===========  ===========  ===========  ==========  =============  =============
``clkbuf_leaf_57_clock_west``  26.6 / 26.9  12.7 / 12.5  15.4 / 15.1  14.9 / 14.8  0.7 / 0.7   12.8 / 12.6    270.0 / 271.5
``u_reset/rstn_tile$_DFF_P_``  12.8 / 12.6  12.8 / 12.8  1.2 / 1.2    32.8 / 32.8  0.0 / 0.1   12.8 / 12.8    302.8 / 304.3
``load_slew45621``             12.8 / 12.8  21.5 / 21.7  18.1 / 18.4  13.3 / 12.8  9.9 / 10.9  37.9 / 40.6    326.0 / 328.0
``rebuffer51532``              37.9 / 40.6  47.5 / 48.1  35.8 / 35.7  12.0 / 12.0  1.8 / 1.8   47.7 / 48.4    339.8 / 341.8
=============================  ===========  ===========  ===========  ===========  ==========  =============  =============

The data reaches ``rst_n`` 2.0 ps later at sign-off and the clock 37.8 ps
later, so the hold slack falls from +31.0 to -4.8 ps.

The port register ``u_inport/port_data[0]`` is clocked from tile 0's trunk net
through the north band's delay chain and group tree. It inherits the trunk's
gap in full: 488.4 against 529.0 ps at SS and 327.3 against 365.3 ps at FF,
early, with every stage after ``clock_trunk_tile00`` within 0.5 ps.

Gap and leg length
------------------

The gap of each leg, from its driver's input to its load pin, follows the
square of the leg's longest straight wire (``scripts/trunk_gap.py``, SS,
trunk to tile 7):

.. list-table::
   :header-rows: 1

   * - Leg, by driver
     - Longest straight wire, um
     - Gap
     - Gap over length squared, ps/mm2
   * - ``clock_trunk_root``
     - 101.6
     - 6.7
     - 650
   * - ``clock_trunk_1``
     - 158.8
     - 18.8
     - 746
   * - ``clock_trunk_tile``
     - 90.4
     - 8.6
     - 1,048
   * - ``clock_trunk_tile1``
     - 61.8
     - 2.4
     - 633
   * - ``clock_trunk_tile11``
     - 31.5
     - 1.1
     - 1,059

Over all legs the gap is 7.7 ps per (100 um)^2 of straight wire at SS, and
7.8 at FF on the trunk to tile 0, so a leg gains about 19 ps at 159 um, 5 ps
at 80 um and 2 ps at 50 um. The ``clock_trunk_tile`` leg reads high because it
also carries the slow edge from the leg before it.

A repeater pitch cannot hold the whole gap under 5 ps. The path from the
``clk`` port to tile 7 crosses about 590 um of trunk wire, and with straight
runs of length L the gaps add to about 0.45 ps times L in um. Under 5 ps that
asks for runs of 11 um. Legs of 80 um keep each leg under 5 ps but still leave
about 36 ps at the pin, and repeaters every 85 um already cost -453 ps at
global route ("Top routing and sign-off", section "Tried and left out"). The
gap is therefore a property of how sign-off extracts long straight wires, and
the flow must time on that extraction to see it.

Whole design
------------

On sign-off's parasitics most of the design agrees too. End by end, with each
ingredient added to the one before (the ends over 1 ps apart, setup at SS and
hold at FF):

.. list-table::
   :header-rows: 1

   * - Router's timer
     - Setup, SS
     - Hold, FF
     - Worst setup / hold against sign-off's -41.8 / -4.8
   * - as the flow runs it
     - 10,741
     - 6,989
     - -11.2 / +0.3
   * - on sign-off's extraction
     - 915
     - 1,889
     - -42.0 / -4.7
   * - and joint inputs off
     - 426
     - 554
     - -42.0 / -4.7
   * - and the committed SDC read as sign-off reads it
     - 226
     - 553
     - -42.0 / -4.7
   * - and one corner a session
     - 226
     - 228
     - -42.0 / -4.7

The router's timer by default treats inputs of a gate that carry one signal as
switching together. On sign-off's parasitics that left about 1,800 setup and
hold ends of ``u_update`` and ``u_tone`` at SS apart from sign-off, mostly with
less slack (up to 15 ps for setup and 26 ps for hold), which costs repair
rather than sign-off misses. The last 226 to 228 ends are output ports,
covered under "Not checked".

How to close the gap in the flow
--------------------------------

To close the gap, you time the routed repair stage and the final report on
parasitics extracted as sign-off extracts them.
``scripts/extract_like_signoff.tcl`` does that in OpenROAD from a DEF, with the
platform's rules and the kit's cut resistance, and its file for this layout is
identical to sign-off's but for the header. In ``flow/rxeq/eco.tcl`` the
extraction becomes:

.. code-block:: tcl

   variable extractor [file normalize [file join [file dirname [info script]] \
     ../../scripts/extract_like_signoff.tcl]]

   # Read the parasitics into both corners, extracted as sign-off extracts them
   proc extract {name} {
     variable extractor
     set def $::env(RESULTS_DIR)/$name.def
     set spef $::env(RESULTS_DIR)/$name.spef
     write_def $def
     exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
       EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
       openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $extractor >@ stdout
     foreach corner {slow fast} {
       read_spef -corner $corner $spef
     }
   }

In a router session on this layout that gave -4.7 ps of hold at FF and
-42.0 ps of setup at SS, on the ends that sign-off lists. Writing the DEF,
extracting and reading took about 35 s. In ``flow/rxeq/final.tcl``, extract
``6_final.def`` the same way into a file of its own and read that into both
corners in place of ``6_final.spef``, so that the flow's last figures are
sign-off's.

You can also turn the router's joint timing of inputs off in its settings file
under ``tools/`` and source that file from both hooks through
``LAYOUT_SETTINGS_TCL``. The setting is not kept in the database, so every
session that times must set it again. It moves no figure on the trunk.

Before and after
----------------

"After" is the router's timer on sign-off's extraction with joint inputs off,
the committed SDC read as sign-off reads it and one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off
   * - Tile 7 clk, late, SS
     - 329.6
     - 367.1
     - 367.1
   * - Tile 0 clk, early, FF
     - 241.0
     - 278.8
     - 278.8
   * - Reset into tile 0, hold, FF
     - +31.0
     - -4.7
     - -4.8
   * - Worst setup at SS, failing ends
     - -11.2, 25
     - -42.0, 8
     - -41.8, 8
   * - Worst hold at FF, failing ends
     - +0.3, 0
     - -4.7, 8
     - -4.8, 9
   * - Ends over 1 ps from sign-off, of 25,580 at SS
     - 20,697
     - 453
     -

Not checked
-----------

* The flow was not run with the change, so the repairs' cost in buffers,
  LVT swaps and rerouted nets against the wider gap is not known.
* Output ports stay up to 68 ps apart, the router's timer being the
  pessimistic one. The two sessions pick different reference registers for the
  port budgets, and on ``soft_data[5]`` the router's hold check took that
  register's clock with the late derate. This was not traced further.
* With both corners in one router session, about 240 setup and 320 hold ends
  in ``u_inport``, ``u_tone`` and ``u_update`` read up to 12 ps apart at FF,
  which one corner a session removes. The repair stage times both corners in
  one session. The cause was not traced.
* TT was not compared, nor the shift mode.
* Whether the router's network or sign-off's is closer to the wire was not
  simulated. The only basis is that the router's gives a uniform line's
  Elmore delay.
* In the router's timer, one SPEF read for both corners gave the same figures
  as a read into each corner on this layout. The comment on that in
  ``flow/rxeq/final.tcl`` was not tested on other layouts.
