# Valencia-RAST

Valencia-RAST is the area-coverage rasterizer core of a multi-beam mask
writer's data-path ASIC. It takes trapezoids that are already fractured and
sorted into 32x32-pixel bins, computes the area that each figure covers in
every pixel to 1/4096 pixel, merges overlapping figures by saturating add,
and sends each finished bin out as 4-bit gray pixels. The core is eight
identical hardened tiles (`rast_tile`) in one row under an ASAP7 top
(`rast_core`) with 34 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).
Each tile rasterizes one 8-pixel span per cycle, 64 pixels per cycle for the
core.

![Routed tile](doc/images/rast_tile_routed.png)

The routed tile, 121.5 x 60.75 um. The chain enters on the west edge and
leaves on the east, the four register-file ports are on the north edge, and
the gray stream, clock and scan pins are on the south edge. The routed top is
in `doc/images/rast_core_routed.png`.

**Status: not signed off.** The tile gives SIGNOFF PASS. The top is routed to
a merged GDS but has had no whole sign-off run, and its open items are in
`tb/pending` (the sign-off command's and the project's own).

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile sign-off 2 (533a4e5, layout 469b27f) |
| Sign-off, top | SIGNOFF PASS | not run whole; timing and layout groups fail on routing (9 violations) and macros | top layout 2 (469b27f) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +25.4 ps, hold +8.5 ps | tile sign-off 2 |
| Clock, top | as the tile | setup +71.0 ps, hold +6.2 ps (estimate) | top layout 2, sign-off timing group |
| Throughput | at least 63 pixels per cycle | 63.67 | tile sign-off 2 (bench workload) |
| Tile cells | about 24,000 | 25,260 synthesized, 30,068 placed | tile sign-off 2 |
| Top own cells | about 12,000 | 15,627 synthesized | top layout 2 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.55% at the floorplan, 65.2% routed | tile layout 4 (469b27f), tile sign-off 2 |
| SLVT share | at most 25% of cells | tile 5.1%, top 0.2% | synthesis in CI (469b27f) |
| Tile insertion and skew | 350 ps, 80 ps | 184.6 ps, 11.6 ps at SS | tile sign-off 2 |
| Root to flop, skew across tiles | 595 ps, 100 ps | 544.7 ps, 18.7 ps at SS | top layout 2 |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 15.9 ps at SS, 6.6 ps at FF | top layout 2 |
| Tile channels | at most 10 um | 5.22 um | top layout 2 |
| Static drop, tile | 0.4% | 0.097% | tile sign-off 2 |
| Static drop, top | 1.6% | not measured (the power run does not build) | top layout 2 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.5, 0.3, 0.4 ps | tile layout 4 |
| Models against flat timing | 10 ps at every boundary endpoint | functional pins within 10 ps; scan ports up to 71 ps (fails) | top layout 2 |
| Flat timing | no miss at SS and FF | setup +21.3 ps, hold +18.2 ps at SS; hold -4.4 ps at FF (fails) | top layout 2 |
| Scan shift | every chain shifts | 7 tile chains and 64 top chains pass | scan simulation (tile layout 3, top layout 1) |
| Four-state reset | no control output unknown after reset | pass at the top RTL, the tile RTL and the routed tile | reset simulation (current RTL) |

## Open items

- Top: 9 router violations on M4 below tiles 4 to 6, where the gray pins
  beside the clock pin share a track, and one M2 spacing at tile 0.
- Top: the tile's RTL lacks its `scan_in[6:0]` and `scan_out[6:0]` ports, which
  its LEF has, so the sign-off's macros check fails and the power and drop
  runs of the top do not build.
- Flat hold at FF misses by 4.4 ps on `ser_tdata[109]`, and the tiles' scan
  ports miss the 10 ps model-against-flat target.
- Six mutants survive in the tile and five in the top. No better test has
  answered them yet (`runs/tile-signoff-whole-2.rst`).
- The scan shift runs predate the last RTL changes.

## Building

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off; the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`;
OpenROAD, Verilator and ImageMagick's `convert`; and the ASAP7 platform under
`$FLOW_HOME`. Everything that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, synthesis, Vt mix, tile placement, equivalence of the placed tile, floorplan check, constraint checks before routing at both levels, and the lock, design, bench, coverage and mutant checks at both levels |
| `make synth-tile`, `make synth-core` | synthesis at 1.0 GHz |
| `make place-tile`, `make final-tile`, `make tile-views` | tile layout, GDS, LEF and Liberty at SS, TT and FF |
| `make place-core`, `make cts-core`, `make grt-core`, `make final-core` | top layout stages to GDS |
| `make check-clocks`, `make check-channels`, `make flat-timing` | clock, channel and flat-timing checks that the sign-off command does not make |
| `make scan-sim-tile`, `make scan-sim-core`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make signoff` | every level from a clean checkout, and the sign-off command |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing and throughput.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: floorplan, clocking and power of both levels, and
  the hand-off views.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench and its runs.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the tile's recorded sign-off figures.
