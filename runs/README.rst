Runs
====

One row for each run that decided something. Each has a short record below.
Slacks are at SS (hold at FF) with 5% OCV and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis (:doc:`trial_synthesis`)
     - both, 2 to 4
     - synthesis
     -
     -
     -
     -
     -
     - tile 2,860, top 6,508 at TAPS 4
   * - Tile, units apart (:doc:`tile_place`)
     - tile, 3
     - placement
     - -52.6
     -
     -
     -
     -
     -
   * - Tile, 4bf406d (:doc:`tile_place`)
     - tile, 4
     - placement
     - +14.5
     - 0
     -
     -
     -
     - 3,215 of cells
   * - Top, north band of 14 rows (:doc:`top_place`)
     - top, 3
     - placement
     -
     -
     -
     - 309k tracks
     -
     -
   * - Top, north band of 24 rows (:doc:`top_place`)
     - top, 3
     - placement
     - +50.9
     - 0
     -
     - 182k tracks
     -
     -
   * - Top, 8cd065d (:doc:`top_place`)
     - top, 4
     - placement
     - -31.3
     - -167
     -
     -
     -
     - 7,857 of cells and SRAMs
   * - Top, stock tree (:doc:`top_backend`)
     - top, 4
     - global route
     - -1537
     -
     - -92.1
     - 82,526 tracks
     -
     -
   * - Top, trunk and bus scripts (:doc:`top_backend`)
     - top, 4
     - global route
     - -137.4
     - -6,827
     - -21.8
     - 1,272 tracks
     -
     -
   * - Tile sign-off, 473da38 (:doc:`tile_signoff`)
     - tile, 4
     - GDS, sign-off FAIL
     - +20.5
     - 0
     - +5.6
     - 0
     - 0
     - 5,911 die
   * - Tile sign-off, 07012bf (:doc:`tile_signoff`)
     - tile, 4
     - GDS, SIGNOFF PASS
     - +20.5
     - 0
     - +5.6
     - 0
     - 0
     - 5,911 die
   * - Top, scan flops sized, leaves of 24 (:doc:`top_signoff`)
     - top, 4
     - global route
     - -77.9
     - -3,642
     - -0.6
     - 111 tracks
     -
     -
   * - Top sign-off, 8c1c965 (:doc:`top_signoff`)
     - top, 4
     - GDS, sign-off FAIL
     - -42.7
     - -133
     - -22.4
     - 111 tracks at global route
     - 0
     - 62,328 die
   * - Top sign-off, 78d9d69 (:doc:`top_signoff`)
     - top, 4
     - GDS, SIGNOFF OPEN
     - -41.8
     - -126
     - -4.8
     - 111 tracks at global route
     - 0
     - 62,328 die

   * - Top, westward bus in the south band, 64bd0c5 (:doc:`closure`)
     - top, 4
     - global route
     - -99.4
     - -3,615
     - +1.5
     - 8 tracks
     -
     -
   * - Top sign-off, 008b220 (:doc:`closure`)
     - top, 4
     - GDS, SIGNOFF OPEN
     - +5.0
     - 0
     - +6.2
     - 17 tracks at global route
     - 0
     - 62,328 die

   * - Top, tiles' grid L after placement, trial h on 7ca4b06 (:doc:`ir_tiles`)
     - top, 4
     - GDS
     - -55.0
     - -1,172
     - +5.5
     - 11 tracks at global route
     - 0
     - 62,328 die

   * - Top, tiles' straps over their middle after placement, trial N on ea409ed (:doc:`ir_tiles`)
     - top, 4
     - GDS
     - -70.9
     - -1,268
     - +5.0
     - 7 tracks at global route
     - 0
     - 62,328 die
   * - Top, as N with the inputs' buffers at their pins, trial P (:doc:`ir_tiles`)
     - top, 4
     - repair stage
     - -174.7
     - -3,930
     - +7.7
     - 10 tracks at global route
     - 0
     -
   * - Top, straps built in the repair stage on 008b220's route, trial Q (:doc:`ir_tiles`)
     - top, 4
     - GDS
     - +4.6
     - 0
     - +6.1
     - 17 tracks at global route
     - 14 (straps touching)
     - 62,328 die
   * - Top, trial Q3, 3bb7e5c: route before the repairs (:doc:`ir_tiles`)
     - top, 4
     - GDS
     - -7.0
     - -7
     - +5.8
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, trial Q4, 5ebeebc: repairs in rounds (:doc:`ir_tiles`)
     - top, 4
     - GDS
     - +5.3
     - 0
     - +5.8
     - 17 tracks at global route
     - 0
     - 62,328 die

   * - Top, round 2 of 2925316 from Q3's layout, in a session of its own (:doc:`ir_tiles`)
     - top, 4
     - GDS, sign-off's timing, routing and drop checks pass
     - +1.7
     - 0
     - +6.4
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Clean run, 2925316: repair stage in three rounds (:doc:`ir_tiles`)
     - top, 4
     - repair stage; final stage stopped on 487 open nets
     - +5.6 (with the nets open)
     -
     - +6.7
     - 17 tracks at global route
     - 948 markers, 487 nets cleared
     -

   * - Top, trial S1, 579219f: rounds in sessions of their own (:doc:`ir_tiles`)
     - top, 4
     - repair stage stopped after round 1
     -
     -
     -
     - 17 tracks at global route
     - 1 short on M7 over the south band
     -
   * - Top, trial S3, 6b52044: drivers sized before buffering (:doc:`ir_tiles`)
     - top, 4
     - repair stage, four rounds
     - -74.3 (round 4; best +2.5 in round 1)
     -
     - +5.8
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, trial S4, 943f8f2: sized cells keep their wires (:doc:`ir_tiles`)
     - top, 4
     - GDS, sign-off's timing, routing and drop checks pass
     - +5.5
     - 0
     - +5.8
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Release 1.0, clean make signoff, 92e3f20 (:doc:`release`)
     - both, 4
     - GDS, tile SIGNOFF PASS, top SIGNOFF OPEN
     - +5.0
     - 0
     - +6.2
     - 17 tracks at global route
     - 0
     - 62,328 die

   * - Clean make signoff, 943f8f2 with 6d99edb's pending list (:doc:`straps_signoff`)
     - both, 4
     - GDS, SIGNOFF PASS at both levels
     - +5.5
     - 0
     - +5.8
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, 943f8f2's layout with 5d50114's buffers at the input pins, trial (:doc:`port_buffers`)
     - top, 4
     - GDS, Liberty check passed
     - +5.0
     - 0
     - +6.5
     - 17 tracks at global route
     - 0
     -
   * - Top, no M2 rails, trial on 943f8f2 (:doc:`port_buffers`)
     - top, 4
     - global route
     - -208.5
     -
     - -1.0
     - 30 tracks
     -
     -
   * - Top, M5 straps of each net half a pitch apart, trial on 943f8f2 (:doc:`port_buffers`)
     - top, 4
     - global route
     - -131.9
     -
     - +2.1
     - 160 tracks
     -
     -
   * - Clean make signoff, 5d50114: buffers at the input pins (:doc:`port_buffers`)
     - both, 4
     - GDS, SIGNOFF PASS at both levels, every project check passed
     - +5.6
     - 0
     - +6.5
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, 5d50114 with the soft-value outputs' driving cells moved beside their ports, trial (:doc:`port_buffers`)
     - top, 4
     - GDS, sign-off's slack check
     - +3.6
     - 0
     - +6.8
     - 17 tracks at global route
     - 0
     -

   * - Clean make signoff, 22d1bd0: the overflow check added (:doc:`route_overflow`)
     - both, 4
     - GDS, SIGNOFF PASS at both levels, every project check passed but the listed overflow
     - +5.6
     - 0
     - +6.5
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, cells spread around the gcells over capacity, on 5d50114's global route (:doc:`route_overflow`)
     - top, 4
     - global route
     -
     -
     -
     - 7 before, 7 to 9 after three rounds
     -
     -
   * - Top, a further share of the bands' capacity, probe on 5d50114's global route (:doc:`route_overflow`)
     - top, 4
     - global route
     -
     -
     -
     - 143 to 14,586 tracks
     -
     -
   * - Top, hold margin of -10 ps behind the clock tree, trial on 22d1bd0's placement (:doc:`hold_buffers`)
     - top, 4
     - global route
     - -473.8
     - -28,677.3
     - +7.8
     - 10 tracks at global route
     -
     -
   * - Both levels, threshold voltage chosen by slack, trial on 22d1bd0's routed layouts (:doc:`vt_recovery`)
     - both, 4
     - GDS; LVT share 15.1% tile, 15.6% top
     - tile +15.0, top +5.0
     - 0
     - tile +8.0, top +6.5
     -
     -
     -
   * - Top, soft-value port buffers beside their ports, trial 3 on 22d1bd0's netlist (:doc:`soft_outputs`)
     - top, 4
     - global route
     - -299.7
     - -29,413.5
     - +9.0
     - 10 tracks at global route
     -
     -
   * - Release 1.1, clean make signoff, 8d33a86 (:doc:`release`)
     - both, 4
     - GDS, SIGNOFF PASS at both levels, with the release bars; every project check passed but the listed overflow and hand-off constraints
     - +5.6
     - 0
     - +6.5
     - 17 tracks at global route
     - 0
     - 62,328 die
   * - Top, hold repaired before setup on the global routes, on the clocking trial's tree (:doc:`grt_repair`)
     - top, 4
     - global route
     - -87.8
     - -4,134
     - +7.4
     - 5 tracks at global route
     -
     -
   * - Top, clocking rules with the hold-first repair, on 22d1bd0's placement (:doc:`clock_insertion`)
     - top, 4
     - second repair round on the routed layout, stopped
     - -100.2 after routing, -39.4 after the first round
     - -3,438 after routing
     - +7.1
     - 18 tracks at global route, 5 after its repair
     -
     -
   * - Top of the fabric-reset mend, setup then hold on the global routes, 2792fce (:doc:`grt_repair`)
     - top, 4
     - second repair round on the routed layout, stopped: its route did not converge
     - -409.2 at global route, -131.7 after routing, -30.7 after the first round
     - -2,680 after routing
     - +5.6
     - 11 tracks at global route
     -
     -
   * - Top of the fabric-reset mend, hold repaired first on the global routes (:doc:`grt_repair`)
     - top, 4
     - GDS, no sign-off run
     - -105.6 at global route, -88.1 after routing, -3.7, -1.0, -1.0 and -1.0 after the four rounds
     - -1.0
     - +8.4
     - 11 tracks at global route
     -
     -
   * - Clean make signoff of bfe8b80, not released (:doc:`release`)
     - both, 4
     - GDS; tile SIGNOFF PASS with the release bars; top SIGNOFF FAIL on its record only; flat timing -4.8 ps at SS (listed)
     - +5.7
     - 0
     - +8.4
     - 11 tracks at global route
     - 0
     - 62,328 die
   * - Clean make signoff of 9029b52, not released (:doc:`release`)
     - both, 4
     - GDS; SIGNOFF PASS at both levels with the release bars; flat timing +3.8 ps at SS; overflow listed
     - +5.5
     - 0
     - +8.4
     - 11 tracks at global route
     - 0
     - 62,328 die

``signoff.csv`` holds the figures that the sign-off command recorded: the
top's in the clean run of bfe8b80, the tile's in version 1.1's release run.
``rxeq_place.png`` and ``rxeq_tile_place.png`` show the placements, and
``rxeq_route.png`` and ``rxeq_tile_route.png`` the final layouts of the clean
run of 9029b52.

.. toctree::

   trial_synthesis
   tile_place
   top_place
   top_backend
   tile_signoff
   top_signoff
   timer_correlation
   handoff
   closure
   ir_tiles
   release
   straps_signoff
   port_buffers
   route_overflow
   cell_kinds
   soft_outputs
   hold_buffers
   clock_insertion
   vt_recovery
   handoff_constraints
   grt_repair
