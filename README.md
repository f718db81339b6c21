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

**Status: not signed off.** The tile gives SIGNOFF PASS. The top's last whole
run (top sign-off 5, layout 9) passed 28 checks, DRC and levels among them,
and failed the static drop only: 1.64% on VDD against 1.6%. The flow now
builds top layout 10 with a denser grid, which drops 1.45% in a power-and-drop
run, and the clock, channel and flat-timing checks pass on it. Its whole
sign-off run is the next step (`runs/top-signoff-whole.rst`).

**RTL freeze** is declared at commit 0dea1c5 (`runs/rtl-freeze.rst`). An RTL
change after it needs a reason from a report, a review or a failing test.
The tile's outline for the limits is 121.5 x 60.75 um (7,381.1 um2), 58.3%
of its core at the floorplan.

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile sign-off 4 (RTL 463530b, bench 79fb33c, layout 9c4f407) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 28 passed, static drop failed | top sign-off 5 (layout 9, ace3bba) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +43.1 ps, hold +8.8 ps | tile sign-off 4 |
| Clock, top | as the tile | setup +141.3 ps, hold +8.7 ps (estimate) | top sign-off 5 |
| Throughput | at least 63 pixels per cycle | 63.67 | tile sign-off 4 (bench workload) |
| Tile cells | about 24,000 | 24,996 synthesized, 29,822 placed | tile sign-off 4 |
| Top own cells | about 12,000 | 15,604 synthesized, 34,844 placed (9,747 hold buffers); 215,497 cells in all levels | top sign-off 5 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.33% at the floorplan, 65.2% routed | tile layout 5, tile sign-off 4 |
| SLVT share | at most 25% of cells | tile 4.3%, top 0.1% synthesized; 0.9% and 0% routed | CI at 384fb00; tile layout 5, top layout 9 |
| Tile insertion and skew | 350 ps, 80 ps | 207.4 ps, 11.5 ps at SS (clock script) | tile layout 5 |
| Root to flop, skew across tiles | 595 ps, 100 ps | 513.1 ps, 16.8 ps at SS | top layout 10 (f5131ab) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 16.7 ps at SS, 6.2 ps at FF | top layout 10 (f5131ab) |
| Tile channels | at most 10 um | 5.22 um | top layouts 9 and 10 |
| Static drop, tile | 0.4% | 0.103% | tile sign-off 4 |
| Static drop, top | 1.6% | 1.64% on layout 9 (fails); 1.45% on layout 10 (estimate) | top sign-off 5; power-and-drop run of top layout 10 (f5131ab) |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.4, 0.3, 0.3 ps over 1,836 arcs | tile layout 5 |
| Models against flat timing | 10 ps at every boundary endpoint | 0.5 ps at SS, 0.4 ps at FF over 14,392 figures (both modes) | top layout 10 (f5131ab) |
| Flat timing | no miss at SS and FF, both modes | setup +35.0 ps, hold +21.1 ps at SS; hold +9.1 ps at FF | top layout 10 (f5131ab) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,871 flops) pass | tile layout 5, top layout 9 (ace3bba) |
| Four-state reset | no control output unknown after reset | pass at the top RTL, the tile RTL and the routed tile | reset simulation (frozen RTL) |
| Mutants caught | survivors get better tests | tile 90%, top 86.7% (90% in control logic) | tile sign-off 4, top sign-off 5 |

## Open items

`tb/pending` holds one row, the top's static drop, until a whole run of top
layout 10. Limits of what was checked, and known weaknesses:

- The memories have typical-only views, so timing that touches them, power
  and the static drop are estimates. The top's drop of 1.45% on layout 10
  against its 1.6% share is the closest margin of any target, and layout 10
  has had no DRC run yet.
- The sign-off command's DRC ran on 260 of the top's 1,296 windows and 36 of
  the tile's 91; another `--seed` draws others. Its LVS traces metal to pins
  and extracts no devices, since the kit has no LVS deck.
- Five tile mutants and six top mutants survive. Each is listed in
  `tb/README.rst` with the reason that no run sees it: most only widen a
  clock gate's enable, two are equivalent, and one (the fabric reset's
  handshake) would need a bound on how soon `fab_tready` reopens, which the
  interface specification does not give.
- The top's own cells are 34,844 after routing against the plan's 12,000,
  9,747 of them hold buffers, most on scan paths between gated groups.
- Scan shift at the top ran on layout 9; layout 10 differs from it only in
  the grid and the ECO's buffers.
- The bank SRAMs and register files are clocked by hand-hung buffers aimed
  5 ps ahead of their registers, and the hold ECO widens the outputs' hold
  budget by the tiles' lead at FF, which it measures on each layout.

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
| `make place-core`, `make cts-core`, `make grt-core`, `make route-core`, `make final-core` | top layout stages, the hold ECO on the routed top, and the merged GDS |
| `make check-clocks`, `make check-channels`, `make flat-timing` | clock, channel and flat-timing checks that the sign-off command does not make |
| `make scan-sim-tile`, `make scan-sim-core`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, and the project's own checks |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing and throughput.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: floorplan, clocking and power of both levels, and
  the hand-off views.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench, its runs and its known weaknesses.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the recorded sign-off figures.
