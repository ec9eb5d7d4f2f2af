# rxeq: receive equalizer

`rxeq` is the receive DSP of an 800G coherent-lite module. In every cycle of its
1.125 GHz compute clock it takes eight slots of dual-polarization 6-bit samples,
removes the laser phase noise against the remote carrier tone, equalizes each
slot with a 4x4 real MIMO filter over four taps that decision-directed LMS keeps
adapted, and hands 6-bit soft values to the FEC decoder. It is built on ASAP7 in
two levels: the hardened tile `rxeq_tile`, placed eight times in slot order, and
the top `rxeq`, which holds the tone path, the delay-match buffer, the update
engine, the capture buffer and the AHB-Lite slave with five SRAMs.

![Routed top of the clean run of commit 9029b52: west region with the SRAMs, tiles 0 to 7 under the power grid, north and south bands](runs/rxeq_route.png)

**Status: Main at commit 9029b52 is not signed off: both levels pass the
sign-off command and its release bars, and every check of the project's passes
but the top's global-route overflow (11 tracks against none), which is listed
in `signoff/pending`. Version 1.1 (commit 8d33a86) is still the latest
release.** In the clean `make signoff` of 9029b52 (`runs/release.rst`) the
sign-off command gives SIGNOFF PASS with 28 checks on the tile and 30 on the
top. The scan shift through all eight chains, the resets from X and the
hand-off's checks pass. Version 1.1 carries a fault of the fabric side that
9029b52 mends: a write cut by a fabric reset in its data phase can land with
data that no master wrote (`doc/integration.rst`, Views).

Both levels are routed and streamed to GDS at full size (`TAPS` = 4). Against
version 1.1, main raises the fabric side's `req` only while `hresetn` is high
(the bench's master drops its write data in reset, and every run passes at
`TAPS` 2, 3 and 4), adds a threshold-voltage stage that swaps LVT cells to RVT
where setup in mode func keeps 15 ps and leaves the tile's port paths as they
are, repairs hold before setup on the top's global routes, delays the clock of
a register that the routed repair rounds leave short, and drops a routing
statement that the router wrote twice before the GDS is streamed. Figures of
the clean run of 9029b52: top setup +5.5 ps at SS in sign-off and +3.8 ps in
the flat timing, hold +8.4 ps at FF; tile setup +18.4 ps; LVT share 18.0% on
the tile and 19.3% on the top, leakage at SS 67.0 uW and 898 uW (95.1 and
998 before the stage). Thin but met: the worst data-pin slew at SS is
317.7 ps against 320 ps, the top's clock insertion at SS is 589.8 ps against
595 ps, and the flat timing keeps 3.8 ps on a CORDIC path of the top. With
the port budgets given as numbers, as the hand-off's constraints give them,
the soft values miss their 400 ps budget by 20.2 ps at SS
(`runs/handoff_constraints.rst`).

Version 1.1 passed the sign-off command and its release bars at both levels,
and every check of the project's but two, which were listed: 17 tracks of
global-route overflow, and the hand-off's constraints timed in OpenSTA 4.8 ps
apart from the flow's own timing on the AHB-Lite inputs at SS, against 2 ps.

Trial patches kept outside the flow apply to the layout scripts of the commits
that their records name: `runs/clock_rules.patch` and
`runs/hold_margin_cts.patch` to 615c343, `runs/soft_buffers.patch` to ca5c2aa,
`runs/tile_grid.patch` to 7ca4b06. The hold-first repair of the former
`runs/grt_repair.patch` (in the tree up to 8448048) is in the flow since
2f141f2.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 symbols a cycle | 8.0 (bench workload) | top sign-off bench, clean run of 9029b52 |
| Compute clock at SS, tile | 888.889 ps | WNS +18.4 ps routed, hold +13.2 / +5.6 ps at SS / FF | tile sign-off, clean run of 9029b52 |
| Compute clock at SS, top | 888.889 ps | WNS +5.5 ps routed, hold +24.0 / +8.4 ps at SS / FF | top sign-off, clean run of 9029b52 |
| Flat timing, top | 0 ps at SS, TT, FF | setup +3.8 ps, hold +8.4 ps (worst of both modes and three corners) | `make LEVEL=rxeq checks` in `make signoff`, clean run of 9029b52 |
| Tile utilization | 58% | 57.70% after placement | tile flow, clean run of 9029b52 |
| Top utilization | 53% | 54.25% after placement | top flow, clean run of 9029b52 |
| Cells, tile / block as placed | about 26,000 / 225,000 | 22,005 / 220,587 | `runs/trial_synthesis.rst`, commit 4bf406d |
| Latency, delay buffer read to soft port | 15 cycles | 13 (9 + `TAPS`) | `make checks`, clean run of 9029b52 |
| Tile clock insertion, skew | 350 ps, 80 ps | 186.7 ps at SS, skew 11.9 ps | `make LEVEL=rxeq_tile checks`, clean run of 9029b52 |
| Block insertion, skew | 595 ps, 100 ps | 589.8 ps at SS, skew 81.0 / 57.0 / 50.4 ps at SS / TT / FF | `make LEVEL=rxeq checks`, clean run of 9029b52 |
| Port skew, block | 44.4 ps | 33.2 / 26.5 / 23.9 ps at SS / TT / FF | top sign-off, clean run of 9029b52 |
| Static IR drop, tile share | 0.6% | 0.411% | tile sign-off, clean run of 9029b52 |
| Static IR drop, top share | 1.4% | 1.2654% VDD, 1.2663% VSS | top sign-off, clean run of 9029b52 |
| Slew, data pins | 320 ps | no pin over at SS, TT or FF (worst 317.7 ps at SS) | top sign-off, clean run of 9029b52 |
| Top routing | no overflow, no violations | 11 tracks of overflow at global route (open: `rxeq/route/overflow` fails, listed), no violations after detailed route, DRC and LVS pass | top flow and sign-off, clean run of 9029b52 |
| Liberty views against the layout | 10 ps | tile 0.5 ps; block 3.2 ps, functional and shift views | `make checks`, clean run of 9029b52 |
| Hand-off constraints against the flow's timing | 2 ps a port group | tile 0.42 ps; block 0.88 ps | `make checks`, clean run of 9029b52 |
| SLVT share | 25% | 0% on both levels (LVT and RVT only) | `make checks`, clean run of 9029b52 |
| Coverage, lines and branches | 90% | 100%, 100% at both levels (one unreachable clamp excluded) | tile and top sign-off, clean run of 9029b52 |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 90%; block 100%, 100% | tile and top sign-off, clean run of 9029b52 |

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
byte for byte in their DEFs, and is not signed off: it passed the sign-off
command at both levels, with `signoff run --release` passing at both, and two
checks of the project's are listed (the overflow and the hand-off constraints'
gap, below). `make signoff` and `make handoff` were run from a clean checkout
with an empty build folder (`runs/release.rst`). The hand-off (38 files with a
manifest) adds to 1.0's views the stand-alone constraints of each mode and
corner, Liberty views of the shift mode, and a GDS that holds each library cell
once and equals the one that sign-off's DRC and LVS read. The SRAM cells in the
block's GDS are empty, since the platform gives them as abstracts only.

- Listed misses, in `signoff/pending`: the top's global-route overflow (17
  tracks, against none; the north band's wires fill 53 to 82% of its
  horizontal tracks inside the frozen outline, `runs/route_overflow.rst`), and
  the hand-off's constraints against the flow's timing on the AHB-Lite inputs
  and the resets at SS (4.80 and 2.43 ps against 2 ps; the two timers differ
  on one cell arc). `make signoff` ends with exit status 2 on them.
- The integration notes give the clock reference, the stand-alone constraints
  and how the project's own timing of the outputs differs from them, and the
  lines that scope the crossings and `rst_n` to the block's instance.
- Version 1.1 carries the fabric-reset fault described under Status. Main
  mends it, and its clean `make signoff` and `make handoff` at commit 9029b52,
  with both release bars passing, are in `runs/release.rst`; no version has
  been released from it.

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
- [runs/release.rst](runs/release.rst): the release runs of versions 1.1 and 1.0, and the clean sign-off runs of main since
- [runs/straps_signoff.rst](runs/straps_signoff.rst): the clean sign-off run with the tiles' straps
- [runs/port_buffers.rst](runs/port_buffers.rst): the inputs' buffers at their pins and the clean sign-off run of commit 5d50114
- [runs/route_overflow.rst](runs/route_overflow.rst): the global-route overflow, its check, the attempts at it and the clean sign-off run of commit 22d1bd0
- [runs/cell_kinds.rst](runs/cell_kinds.rst): where the cells that layout adds to synthesis come from, stage by stage, and the cells that no timing need may hold
- [runs/handoff_constraints.rst](runs/handoff_constraints.rst): the stand-alone constraints, shift views and GDS merge of version 1.1, and how the project's own timing of the outputs differs from the constraints
- [runs/clock_insertion.rst](runs/clock_insertion.rst): where the block's clock insertion goes, and the trials of the budget's rules
- [runs/soft_outputs.rst](runs/soft_outputs.rst), [runs/hold_buffers.rst](runs/hold_buffers.rst), [runs/grt_repair.rst](runs/grt_repair.rst), [runs/vt_recovery.rst](runs/vt_recovery.rst): trials after version 1.1
