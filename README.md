# rxeq: receive equalizer

`rxeq` is the receive DSP of an 800G coherent-lite module. In every cycle of its
1.125 GHz compute clock it takes eight slots of dual-polarization 6-bit samples,
removes the laser phase noise against the remote carrier tone, equalizes each
slot with a 4x4 real MIMO filter over four taps that decision-directed LMS keeps
adapted, and hands 6-bit soft values to the FEC decoder. It is built on ASAP7 in
two levels: the hardened tile `rxeq_tile`, placed eight times in slot order, and
the top `rxeq`, which holds the tone path, the delay-match buffer, the update
engine, the capture buffer and the AHB-Lite slave with five SRAMs.

![Routed top of the clean run of commit bfe8b80: west region with the SRAMs, tiles 0 to 7 under the power grid, north and south bands](runs/rxeq_route.png)

**Status: version 1.1 (commit 8d33a86) is signed off. Both levels pass the
sign-off command (SIGNOFF PASS) and its release bars, and every check of the
project's but two, which are listed: the top's global route leaves 17 tracks
of overflow against none, and the hand-off's constraints timed in OpenSTA
differ from the flow's own timing by 4.8 ps on the AHB-Lite inputs at SS,
against 2 ps. Figures from the release run of 1.1 (`runs/release.rst`).
Version 1.1 carries a fault that main mends but has not yet signed off: a
write cut by a fabric reset in its data phase can land with data that no
master wrote (below).**
Both levels are routed and streamed to GDS at full size (`TAPS` = 4). The tile
(28 checks) and the top (30 checks: setup, hold, port skew, slew, static IR
drop, DRC, LVS, equivalence, gate-level runs, coverage and mutants among
them) pass, and so do the project's flat timing, clock, threshold-voltage,
latency and Liberty checks, the scan shift through all eight chains and the
resets from X. The hand-off holds stand-alone constraints for each mode and
corner, Liberty views of both modes and a GDS equal to the one that sign-off
reads (`runs/handoff_constraints.rst`). Thin but met: the top's clock
insertion at SS is 594.9 ps, 0.1 ps inside its 595 ps limit; the flat timing
keeps 1.1 ps on the soft-value output `soft_data[54]`, whose path runs over
314 um of wire through repair cells under tile 3 to a port 2 um from its
tile's pin; the drop on VSS keeps 0.12 points of the top's 1.4%. With the
port budgets given as numbers, as the hand-off's constraints give them, the
soft values miss their 400 ps budget by 21.9 ps at SS.

**Main after version 1.1 is not signed off.** Commit bfe8b80 mends the
fabric side so that `req` rises only while `hresetn` is high (a write cut by a
fabric reset no longer lands with data that no master wrote; the bench's
master now drops its write data in reset, and every run passes at `TAPS` 2, 3
and 4), adds the threshold-voltage stage with the tile's port paths left as
they are, repairs hold before setup on the top's global routes, and delays the
clock of a register that the routed repair rounds leave short. Its clean
`make signoff` (`runs/release.rst`): the tile passes the sign-off command
(SIGNOFF PASS) with its release bars and every check of the project's; the
top passes every check of the sign-off command but its record of figures,
which still held version 1.1's cell area and wire length; recorded again from
the same layout, it passes (SIGNOFF PASS, 29 checks), and so do its release
bars (SIGNOFF PASS, 30 checks). It passes every project
check but two, which
are listed in `signoff/pending`: the flat timing misses by 4.8 ps at SS on
top-level CORDIC paths whose cells the top's threshold-voltage stage made RVT
by its own timing, and global route leaves 11 tracks of overflow. The
hand-off's GDS check also fails on one shape held twice on M3. Figures of
that run: top setup +5.7 ps at SS, hold +8.4 ps at FF, insertion 589.8 ps at
SS, port skew 33.2 ps, IR 1.27%; tile LVT share 18.0% and leakage at SS
67.0 uW (95.1 before the stage); the soft values under the hand-off's numbers
miss their 400 ps budget by 20.2 ps at SS.

Trial patches kept outside the flow apply to the layout scripts of the commits
that their records name: `runs/clock_rules.patch` and
`runs/hold_margin_cts.patch` to 615c343, `runs/soft_buffers.patch` to ca5c2aa,
`runs/tile_grid.patch` to 7ca4b06. The hold-first repair of
`runs/grt_repair.patch` is in the flow since 2f141f2.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 symbols a cycle | 8.0 (bench workload) | top sign-off bench, release run of 1.1, commit 8d33a86 |
| Compute clock at SS, tile | 888.889 ps | WNS +20.5 ps routed, hold +13.2 / +5.6 ps at SS / FF | tile sign-off, release run of 1.1, commit 8d33a86 |
| Compute clock at SS, top | 888.889 ps | WNS +5.6 ps routed, hold +27.3 / +6.5 ps at SS / FF | top sign-off, release run of 1.1, commit 8d33a86 |
| Flat timing, top | 0 ps at SS, TT, FF | setup +1.1 ps, hold +5.5 ps (worst of both modes and three corners) | `make LEVEL=rxeq checks`, release run of 1.1, commit 8d33a86 |
| Tile utilization | 58% | 57.70% after placement | tile flow, release run of 1.1, commit 8d33a86 |
| Top utilization | 53% | 54.30% after placement | top flow, release run of 1.1, commit 8d33a86 |
| Cells, tile / block as placed | about 26,000 / 225,000 | 22,005 / 220,587 | `runs/trial_synthesis.rst`, commit 4bf406d |
| Latency, delay buffer read to soft port | 15 cycles | 13 (9 + `TAPS`) | `make checks`, release run of 1.1, commit 8d33a86 |
| Tile clock insertion, skew | 350 ps, 80 ps | 186.7 ps at SS, skew 11.9 ps | `make LEVEL=rxeq_tile checks`, release run of 1.1, commit 8d33a86 |
| Block insertion, skew | 595 ps, 100 ps | 594.9 ps at SS (0.1 ps margin), skew 81.4 / 61.1 / 54.7 ps at SS / TT / FF | `make LEVEL=rxeq checks`, release run of 1.1, commit 8d33a86 |
| Port skew, block | 44.4 ps | 34.1 / 25.8 / 23.0 ps at SS / TT / FF | top sign-off, release run of 1.1, commit 8d33a86 |
| Static IR drop, tile share | 0.6% | 0.41% | tile sign-off, release run of 1.1, commit 8d33a86 |
| Static IR drop, top share | 1.4% | 1.157% VDD, 1.2753% VSS | top sign-off, release run of 1.1, commit 8d33a86 |
| Slew, data pins | 320 ps | no pin over at SS, TT or FF (worst 294.8 ps at SS) | top sign-off, release run of 1.1, commit 8d33a86 |
| Top routing | no overflow, no violations | 17 tracks of overflow at global route (open: `rxeq/route/overflow` fails, listed), no violations after detailed route, DRC and LVS pass | top flow and sign-off, release run of 1.1, commit 8d33a86 |
| Liberty views against the layout | 10 ps | tile 0.5 ps; block 3.7 ps, functional and shift views | `make checks`, release run of 1.1, commit 8d33a86 |
| Hand-off constraints against the flow's timing | 2 ps a port group | tile 0.43 ps; block 0.56 ps, but 4.80 ps on the AHB-Lite inputs and 2.43 ps on the resets at SS (open: `rxeq/handoff_sdc`, listed) | `make checks`, release run of 1.1, commit 8d33a86 |
| SLVT share | 25% | 0% on both levels (LVT and RVT only) | `make checks`, release run of 1.1, commit 8d33a86 |
| Coverage, lines and branches | 90% | 100%, 100% at both levels (one unreachable clamp excluded) | tile and top sign-off, release run of 1.1, commit 8d33a86 |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 90%; block 100%, 100% | tile and top sign-off, release run of 1.1, commit 8d33a86 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's RTL checks (lock, design, bench, coverage and mutants) at both levels,
takes the tile through global placement with its constraint, layout and
floorplan checks and proves that netlist equal to the RTL, runs the early
sign-off of both levels, and lints the RTL at `TAPS` 2, 3 and 4. It ends with a
`N passed, M failed` line.

| Command | What it builds |
|---|---|
| `make LEVEL=rxeq_tile place` | tile synthesized, floorplanned and placed, in `build/rxeq_tile/` |
| `make LEVEL=rxeq_tile views` | tile routed, filled, streamed to GDS, LEF and Liberty at SS, TT, FF |
| `make LEVEL=rxeq place` | top placed with the tile's views, in `build/rxeq/` |
| `make LEVEL=rxeq final` | top routed, repaired on its routed wires, filled and streamed to GDS with the tile merged |
| `make LEVEL=rxeq checks scan-shift reset-x-top` | the project's own checks, the scan shift and the reset from X on the routed top |
| `make signoff` | both levels rebuilt to GDS, judged by `signoff`, then the hand-off views and the project's own checks, the scan shift and the reset from X; its exit status is not 0 while any of these fails, the listed misses included |
| `make handoff` | GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF, netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/` |
| `make counts`, `make image`, `make image-final` | cell counts by unit, pictures of the placement and of the final layout |
| `make cell-kinds`, `make cell-candidates` | cells of both levels by kind and origin at each stage; the top's cells that no timing need may hold |
| `make bench` | the testbench at the package's `TAPS` |
| `make bench-taps` | the testbench and model at `TAPS` 2, 3 and 4 |

`build/` is a link to a folder outside the checkout; every result is rebuilt
from committed files.

The project needs the installed sign-off command `signoff` (`signoff help`),
which is the project's sign-off, with its configurations in `signoff/`; the
synthesis, layout, simulation and equivalence tools and the versions used are
listed in [tools/README.rst](tools/README.rst); OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout and Python 3.

## Release 1.1

Version 1.1 is commit 8d33a86. It keeps the routed layouts of commit 22d1bd0,
byte for byte in their DEFs, and is signed off by the sign-off command at both
levels, with `signoff run --release` passing at both. `make signoff` and
`make handoff` were run from a clean checkout with an empty build folder
(`runs/release.rst`). The hand-off (38 files with a manifest) adds to 1.0's
views the stand-alone constraints of each mode and corner, Liberty views of the
shift mode, and a GDS that holds each library cell once and equals the one
that sign-off's DRC and LVS read. The SRAM cells in the block's GDS are empty,
since the platform gives them as abstracts only.

- Listed misses, in `signoff/pending`: the top's global-route overflow (17
  tracks, against none; the north band's wires fill 53 to 82% of its
  horizontal tracks inside the frozen outline, `runs/route_overflow.rst`), and
  the hand-off's constraints against the flow's timing on the AHB-Lite inputs
  and the resets at SS (4.80 and 2.43 ps against 2 ps; the two timers differ
  on one cell arc). `make signoff` ends with exit status 2 on them.
- The integration notes give the clock reference, the stand-alone constraints
  and how the project's own timing of the outputs differs from them, and the
  lines that scope the crossings and `rst_n` to the block's instance.

## Release 1.0

Version 1.0 is commit 92e3f20 and was released **not signed off**. It holds the RTL, constraints, layout scripts
and sign-off configurations of both levels; `make signoff` and `make handoff`
rebuild from it the routed tile and top (the same databases, byte for byte, as
commit 008b220's), their sign-off reports and the hand-off views with a
manifest (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both
levels). Both commands were run from a clean checkout of that commit
(`runs/release.rst`).

- Closed: the tile (SIGNOFF PASS); at the top, setup, hold, port skew, slew,
  clock insertion and skew, DRC, LVS, equivalence, gate-level runs, coverage
  and mutants; the scan shift through all eight chains and the reset from X.
- Open, with their causes in `signoff/pending`: the top's static IR drop
  (3.65% against 1.4%) and the Liberty views of 13 sample inputs and
  `ahb_size[1]` (up to 17.0 ps against 10 ps). Also open: clock insertion at
  SS lies exactly on its 595 ps limit, and global route leaves 17 tracks of
  overflow.
- The block is therefore **not signed off**, and `signoff run --release` was
  not run. `make signoff` ends with exit status 2 on the Liberty check.

After version 1.0, commits 579219f to 6d99edb build the tiles' straps in the
top's repair stage and run each repair round in a session of its own; the
clean `make signoff` of commit 943f8f2 closed the static drop, and the top
passes the sign-off command (`runs/straps_signoff.rst`). Commit 5d50114
buffers the long inputs at their pins, and its clean `make signoff` passes
every check at both levels (`runs/port_buffers.rst`). Commit 22d1bd0 adds
the project's check on global-route overflow, which fails at the top and is
listed; its clean `make signoff` rebuilt the same layouts, their DEFs byte
for byte (`runs/route_overflow.rst`). The insertion margin and the
global-route overflow stay as above.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the table of layout runs and their records
- [runs/release.rst](runs/release.rst): the release runs of versions 1.1 and 1.0
- [runs/straps_signoff.rst](runs/straps_signoff.rst): the clean sign-off run with the tiles' straps
- [runs/port_buffers.rst](runs/port_buffers.rst): the inputs' buffers at their pins and the clean sign-off run of commit 5d50114
- [runs/route_overflow.rst](runs/route_overflow.rst): the global-route overflow, its check, the attempts at it and the clean sign-off run of commit 22d1bd0
- [runs/cell_kinds.rst](runs/cell_kinds.rst): where the cells that layout adds to synthesis come from, stage by stage, and the cells that no timing need may hold
- [runs/handoff_constraints.rst](runs/handoff_constraints.rst): the stand-alone constraints, shift views and GDS merge of version 1.1, and how the project's own timing of the outputs differs from the constraints
- [runs/clock_insertion.rst](runs/clock_insertion.rst): where the block's clock insertion goes, and the trials of the budget's rules
- [runs/soft_outputs.rst](runs/soft_outputs.rst), [runs/hold_buffers.rst](runs/hold_buffers.rst), [runs/grt_repair.rst](runs/grt_repair.rst), [runs/vt_recovery.rst](runs/vt_recovery.rst): trials after version 1.1
