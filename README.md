# rxeq: receive equalizer

`rxeq` is the receive DSP of an 800G coherent-lite module. In every cycle of its
1.125 GHz compute clock it takes eight slots of dual-polarization 6-bit samples,
removes the laser phase noise against the remote carrier tone, equalizes each
slot with a 4x4 real MIMO filter over four taps that decision-directed LMS keeps
adapted, and hands 6-bit soft values to the FEC decoder. It is built on ASAP7 in
two levels: the hardened tile `rxeq_tile`, placed eight times in slot order, and
the top `rxeq`, which holds the tone path, the delay-match buffer, the update
engine, the capture buffer and the AHB-Lite slave with five SRAMs.

![Top after placement: west region with the SRAMs, tiles 0 to 7, north and south bands](runs/rxeq_place.png)

**Status: not signed off.** Both levels are placed at full size (`TAPS` = 4).
The tile is routed, streamed to GDS and signed off (SIGNOFF PASS, commit
07012bf); the top is placed and through its clock tree and global routing, which do not meet timing
yet (`runs/top_backend.rst`), and it has not been through a sign-off run. The RTL is frozen at commit
4715ea9; the outlines it gives are derived in the plan. Open items are listed in
`signoff/pending` and in the run records under `runs/`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 symbols a cycle | 8.0 (bench workload) | sign-off bench, commit 8cd065d |
| Compute clock at SS, tile | 888.889 ps | WNS +20.5 ps routed, hold +13.2 / +5.6 ps at SS / FF | tile sign-off, commit 07012bf, `runs/tile_signoff.rst` |
| Compute clock at SS, top | 888.889 ps | WNS -31.3 ps after placement | `runs/top_place.rst`, commit 8cd065d |
| Tile utilization | 58% | 57.70% after placement | `runs/tile_place.rst`, commit 4bf406d |
| Top utilization | 53% | 54.90% after placement | `runs/top_place.rst`, commit 8cd065d |
| Cells, tile / block as placed | about 26,000 / 225,000 | 22,005 / 220,587 | `runs/trial_synthesis.rst`, commit 4bf406d |
| Latency, delay buffer read to soft port | 15 cycles | 13 (9 + `TAPS`) | specification, bench |
| Tile clock insertion, skew | 350 ps, 80 ps | 164 ps at SS, 10 ps | tile sign-off |
| Block insertion, skew | 595 ps, 100 ps | about 626 ps at global route (462 ps to the tile pins plus the tile's 164 ps); skew not measured | `runs/top_backend.rst` |
| Static IR drop, tile share | 0.6% | 0.40% VDD, 0.41% VSS | tile sign-off |
| M6 demand beside the west region | 80% of usable tracks | 52% (64% in global routing) | `runs/top_place.rst` |
| SLVT share | 25% | 0% on the routed tile (LVT and RVT only) | `make check-vt` |
| Coverage, lines and branches | 90% | 100%, 100% (one unreachable clamp excluded) | tile sign-off |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 90% | tile sign-off |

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
| `make counts`, `make image` | cell counts by unit, a picture of the placement |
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
