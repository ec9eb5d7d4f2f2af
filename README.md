# rxeq: receive equalizer

`rxeq` is the receive DSP of an 800G coherent-lite module. In every cycle of its
1.125 GHz compute clock it takes eight slots of dual-polarization 6-bit samples,
removes the laser phase noise against the remote carrier tone, equalizes each
slot with a 4x4 real MIMO filter over four taps that decision-directed LMS keeps
adapted, and hands 6-bit soft values to the FEC decoder. It is built on ASAP7 in
two levels: the hardened tile `rxeq_tile`, placed eight times in slot order, and
the top `rxeq`, which holds the tone path, the delay-match buffer, the update
engine, the capture buffer and the AHB-Lite slave with five SRAMs.

![Routed top: west region with the SRAMs, tiles 0 to 7 under the power grid, north and south bands](runs/rxeq_route.png)

**Status: not signed off.** Both levels are routed and streamed to GDS at full
size (`TAPS` = 4). The tile is signed off (SIGNOFF PASS). The top's sign-off run
at commit 78d9d69 ends in SIGNOFF OPEN: it fails on setup at SS (-41.8 ps on
the gather chain), hold at FF (-4.8 ps into tile 0), port skew at FF, slew on
the broadcast bus and static IR drop, all listed in `signoff/pending`
(`runs/top_signoff.rst`). The RTL is frozen at commit 4715ea9; the outlines it
gives are derived in the plan.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 symbols a cycle | 8.0 (bench workload) | top sign-off bench, commit 78d9d69 |
| Compute clock at SS, tile | 888.889 ps | WNS +20.5 ps routed, hold +13.2 / +5.6 ps at SS / FF | tile sign-off, commit 07012bf, `runs/tile_signoff.rst` |
| Compute clock at SS, top | 888.889 ps | WNS -41.8 ps routed (8 ends), hold -4.8 ps at FF (9 ends) | top sign-off, commit 78d9d69, `runs/top_signoff.rst` |
| Tile utilization | 58% | 57.70% after placement | `runs/tile_place.rst`, commit 4bf406d |
| Top utilization | 53% | 53.25% after placement | top flow, commit 78d9d69 |
| Cells, tile / block as placed | about 26,000 / 225,000 | 22,005 / 220,587 | `runs/trial_synthesis.rst`, commit 4bf406d |
| Latency, delay buffer read to soft port | 15 cycles | 13 (9 + `TAPS`) | `make checks`, top sign-off netlists |
| Tile clock insertion, skew | 350 ps, 80 ps | 164 ps at SS, 10 ps | tile sign-off |
| Block insertion, skew | 595 ps, 100 ps | 569.9 ps at SS, 92.5 ps at FF | `make checks` on the top sign-off run, commit 78d9d69 |
| Port skew, block | 44.4 ps | 51.1 ps at FF | top sign-off, commit 78d9d69 |
| Static IR drop, tile share | 0.6% | 0.40% VDD, 0.41% VSS | tile sign-off |
| Static IR drop, top share | 1.4% | 8.01% VDD, 7.73% VSS | top sign-off, commit 78d9d69 |
| Slew, data pins | 320 ps | 732 ps at SS, 81 pins over | top sign-off, commit 78d9d69 |
| Top routing | no overflow, no violations | 111 tracks of overflow at global route, no violations after detailed route, DRC and LVS pass | top flow and sign-off, commit 78d9d69 |
| SLVT share | 25% | 0% on both levels (LVT and RVT only) | `make checks` |
| Coverage, lines and branches | 90% | 100%, 100% at both levels (one unreachable clamp excluded) | tile and top sign-off |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 90%; block 100%, 100% | tile and top sign-off |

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
| `make signoff` | both levels rebuilt to GDS, judged by `signoff`, then the project's own checks |
| `make counts`, `make image`, `make image-final` | cell counts by unit, pictures of the placement and of the final layout |
| `make bench` | the testbench at the package's `TAPS` |
| `make bench-taps` | the testbench and model at `TAPS` 2, 3 and 4 |

`build/` is a link to a folder outside the checkout; every result is rebuilt
from committed files.

The project needs the installed sign-off command `signoff` (`signoff help`),
which is the project's sign-off, with its configurations in `signoff/`; the
synthesis, layout, simulation and equivalence tools and the versions used are
listed in [tools/README.rst](tools/README.rst); OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout and Python 3.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the table of layout runs and their records
