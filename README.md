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

**Status: signed off, release 1.2.** Release 1.2 is built again from RTL with
reverse tone in the sources, as for a new mask set, and recovers the power
and area that release 1.0 spent on buffers. On a clean clone with an empty
build folder, `make signoff` with the release bars rebuilt tile layout 14
and top layout 16 and gave SIGNOFF PASS for `rast_tile` (30
checks) and `rast_core` (32 checks), with every goal met and every project
script passing (`runs/release-1.2.rst`). Its record check found every main
figure within 2% of `runs/signoff.csv`. The open items below are limits of
what was checked, and none stands in the way of the verdicts.

**RTL freeze** was declared at commit 0dea1c5 (`runs/rtl-freeze.rst`). The
one change after it is release 1.1's reverse tone, applied into the sources
for release 1.2, whose reason is release 1.1's signed-off function. The
tile's outline for the limits is 121.5 x 60.75 um (7,381.1 um2), which release
1.2's netlist fills to 58.94% of its core at the floorplan.

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views. Tile layout 14 and top layout 16 are release 1.2's layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | tile sign-off 13 (release 1.2 run, tile layout 14) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | top sign-off 13 (release 1.2 run, top layout 16) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +28.5 ps, hold +12.3 ps | tile sign-off 13 |
| Clock, top | as the tile | setup +20.7 ps, hold +5.2 ps (estimate) | top sign-off 13 |
| Throughput | at least 63 pixels per cycle | 63.67 (normal and reverse tone) | tile and top sign-off 13 (bench workloads) |
| Tile cells | about 24,000 | 24,906 synthesized, 28,327 placed | tile sign-off 13; `make handoff` on tile layout 14 |
| Top own cells | about 12,000 | 15,707 synthesized, 25,450 placed | top sign-off 13; `make handoff` on top layout 16 |
| Placed cells, whole core | about 204,000, corrected to about 275,000 (plan, Sizing) | 252,066 placed without taps | `make handoff` cell counts, tile layout 14 and top layout 16 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.94% at the floorplan, 64.2% routed | tile layout 14, tile sign-off 13 |
| SLVT share | at most 25% of cells | tile 0.4%, top 0.0% routed (RVT 68.0% and 91.0%) | tile layout 14, top layout 16 (Vt script) |
| Tile insertion and skew | 350 ps, 80 ps | 210.7 ps, 9.0 ps at SS | tile layout 14 (clock script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 521.8 ps, 12.5 ps at SS | top layout 16 (clock script) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 20.9 ps at SS, 6.8 ps at FF | top layout 16 (clock script) |
| Tile channels | at most 10 um | 5.22 um | top layout 16 (channel script) |
| Static drop, tile | 0.4% | 0.065% (0.46 mV) | tile sign-off 13 |
| Static drop, top | 1.6% | 1.439% on VDD (10.1 mV) at 340.2 mW (estimate) | top sign-off 13 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.5, 0.4, 0.3 ps over 1,836 figures | tile layout 14 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF (as the tile's) | 1.0, 1.0, 0.6 ps over 1,052 figures | top layout 16 (flat-timing script) |
| Models against flat timing | 10 ps at every boundary endpoint | 1.0 ps at SS, 0.8 ps at FF over 14,392 figures (functional) and 14,408 (shift) | top layout 16 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +20.0 ps, hold +32.5 ps at SS; hold +11.5 ps at FF; the `clk_fab` scan enables +154.0 ps of hold at FF | top layout 16 (flat-timing script) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,936 flops) pass | tile layout 14, top layout 16 (scan script) |
| Four-state reset | no control output unknown after reset, every tone register known | pass at the top RTL, the tile RTL and the routed tile | reset simulation (tile layout 14) |
| Hand-off views | rebuilt from committed files | LEF, Liberty, SDC, scan, supply and cell counts equal to a fresh build, 9 of 9 at each level | tile and top sign-off 13 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 4 of 4 at the tile, 5 of 5 at the top, nine checks in all | tile and top sign-off 13 (faults check) |
| Mutants caught | survivors get better tests | tile 90% (95% in control logic), top 90% (90%) | CI on 4ea126f (default draws); survivors in `tb/README.rst` |

The closest margins are the top's hold at FF (+5.2 ps, against +11.6 ps in
release 1.0), the top's static drop (1.439% against 1.6%), the tile's hold
(+12.3 ps), the flat hold at FF (+11.5 ps) and the memory clocks' alignment
(20.9 of 30 ps). The worst paths of release 1.0's levels, with what limits
each class, are in `runs/worst-paths.rst`.

## Release 1.2

The RTL, model and testbench of release 1.1 are in the sources, and the
testbench and its case file are held by the lock. The ECO's configurations,
patches and stages have left main, and the tag `v1.1` keeps them. The
function, ports, tile outline and pin sides and every locked limit are those
of release 1.1. What changed (plan, Release 1.2; `runs/release-1.2-layout.rst`):

- `scan_en` is timed in scan shift. The port takes the shift budget of
  2.0 ns against `clk_core`, its trees to every scan enable and test enable
  are timed at both levels, and the tile's Liberty carries its arcs. Its
  `clk_fab` loads are timed against `clk_fab` by the flat-timing script,
  since against `clk_core` they would be crossings that the locked 1 ns
  bound cannot hold. The tile's tree starts at a port buffer.
- Both levels stitch their chains clock gate by clock gate and, once the
  tree stands, order each group's flops from the latest clock leaf to the
  earliest. The tile's chains end at the flops nearest their ports, and the
  top's chain ports are placed after the stitch, on the edge nearest each
  chain's ends. No chain holds more than 790 flops.
- Hold repair mends only endpoints under the margin, with the kit's delay
  cells, at the margins of release 1.0.
- A stage after the hold ECO moves cells to RVT, most slack first, while
  setup keeps its 20 ps margin.
- The tile drives its memory outputs with BUFx4f port buffers, and its tree
  uses buffers of at most 8 fingers below the root.

| Goal | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Tile power at TT, normal-tone workload, at most 12.30 mW | 12.91 mW (reverse-tone workload) | 12.20 mW | tile sign-off 13 |
| Top power as the command counts it, at most 343.0 mW | 346.5 mW | 340.2 mW (estimate) | top sign-off 13 |
| Tile placed cells without taps, at most 29,000 | 30,654 | 28,327 | tile layout 14 (`make handoff`) |
| Tile hold buffers, at most 1,300, at most 100 on scan shift paths | 2,563, 1,092 on scan paths | 481, 15 on scan shift inputs | tile layout 14 |
| Top's own placed cells, at most 26,000 | 31,731 | 25,450 | top layout 16 |
| Whole core placed cells, at most 258,000 | 276,963 | 252,066 | tile layout 14, top layout 16 |
| Top chains, at most 800 flops | 810 (chain 57) | 782 | top layout 16 (scan script) |

Buffers by class, from the cell counts (`handoff/*/NAME.cells.txt`):

| Buffers | Tile, release 1.0 | Tile, release 1.2 | Top, release 1.0 | Top, release 1.2 |
|---|---|---|---|---|
| repair: port, slew, length, timing, tie | 2,281 | 910, 0, 0, 1,595, 73 | 483, 3,492, 644, 4,253, 1 | 479, 1,903, 668, 3,860, 1 |
| hold | 2,563 | 481 | 5,663 | 1,414 |
| hold by endpoint: scan shift, register data, memory or macro inputs, output ports | 1,092 on scan paths | 15, 267, 219 (memory outputs) | 694, 3,138, 1,346, 389 | 67, 797, 344, 162 |

The `scan_en` tree: in the tile its worst setup is +7,647 ps and its worst
hold +125 ps at SS and +71 ps at FF (the router's timer on tile layout 14's
extraction). At the top, timed flat, its worst setup is +7,218.7 ps and its
worst hold +68.7 ps at SS and +38.2 ps at FF, and its 1,239 `clk_fab` loads
keep +154.0 ps of hold at FF (flat-timing script on top layout 16). A change
at the port reaches the last scan enable 635.9 ps later at SS and 385.0 ps
later at FF (integration notes, Scan).

**Release run.** On a fresh clone of b2938fb with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels and their
hand-off views, which came out equal to the committed ones, and the sign-off
command gave SIGNOFF PASS `rast_tile` (30 checks, tile sign-off 13) and
SIGNOFF PASS `rast_core` (32 checks, top sign-off 13), with planted faults 4
of 4 and 5 of 5, rebuilt views 9 of 9 at each level and record 16 of 16 and
17 of 17. Every project script of `make signoff` passed in the same run
(`runs/release-1.2.rst`). CI (`make ci` on a clean clone of 4ea126f with an
empty home folder, beside a release build) passed 12 of 12 steps in 17
minutes, and on 1943e01, alone on the machine, in 15 minutes 13 seconds.
The tag `v1.2` marks the commit that adds these records.

## Earlier releases

Each release is built from its tag: `git checkout v1.0` (commit 3176111)
or `git checkout v1.1` (commit 366f78d), then `make signoff` on that
checkout with an empty build folder, as its README there says. Release 1.0
(tag `v1.0`, built from commit 19eb87c, `runs/release-1.0.rst`) was signed off at the release bars from a clean
checkout, tile sign-off 7 and top sign-off 7. Release 1.1 (tag `v1.1`,
`runs/release-1.1.rst`) added reverse tone as a functional ECO on release
1.0's routed levels, with sign-off configurations of its own; `make signoff`
on its tag builds release 1.0 first and then the ECO stages.

## Open items

`tb/pending` holds the rows below; the lock's pending list allows any row.
Limits of what was checked, and known weaknesses:

- The sign-off command takes twelve testbench runs a configuration, and the
  testbench of releases 1.0 and 1.1 has fourteen (tried again with version
  1.6d of the command, which still refuses more than twelve). Both
  configurations run the twelve that drive traffic but the second core reset
  draw. That draw and the
  accuracy run (the model against exact areas) run in the simulator on the
  RTL through `make bench-more`, in CI and in `make signoff`, so the second
  core reset draw has no gate-level run and no mutants (`tb/pending`,
  reason starting with "tool:").
- Nine mutants survive the default draws (tile 13, 14, 18, 102; top 2, 15,
  17, 93, 105). The testbench is fixed for this release, so each stands in
  `tb/pending` and `tb/README.rst` with the test that would catch it. The
  draws with `--seed 2` and `--seed 3` were not made again on release 1.2's
  RTL.
- In scan shift, `scan_en`'s budget counts against `clk_core`. Its 1,239
  loads in the `clk_fab` domain would be crossings, and the locked bound of
  1 ns on a crossing cannot hold a path that starts 2 ns late, so the shift
  constraints hold those loads at 1 and the sign-off command does not time
  them. The project's flat-timing script times them against `clk_fab`
  (+154.0 ps of hold at FF). For the same reason the fabric FIFO's words are
  listed in shift mode as a crossing taken on its reason, which the command
  prints as not verified.
- The top's sign-off hold is +5.2 ps at FF (top sign-off 13), against
  +11.6 ps in release 1.0; the flow repairs to 10 ps on its own estimate.
- 1,903 of the top's repair buffers are the router's slew buffers on nets
  that run into or over the hardened tiles and macros, whose edges it keeps
  under about 71 ps. The tile's stronger memory drivers removed most of
  those on the tile-to-memory nets; the rest are on the feeder's and
  collector's wide fan-outs.
- Release 1.1's items stand: the tile's held, band and drain tone registers
  are written before they are read after a reset, so a lost reset on any of
  them shows at no port, and the routed top is not simulated from reset.
- The memories have typical-only views, so timing that touches them, power
  and the static drop are estimates. The sign-off command counts each
  memory's kit view (182 mW of the top's figure) and adds the
  specification's 1.5 mW or 3 mW on top, so the top's power and its drop are
  pessimistic (`runs/top-power.rst`), and no check stands for the
  specification's figure alone.
- The sign-off command's DRC runs on sampled windows, and its LVS traces
  metal to pins and extracts no devices, since the kit has no LVS deck.
- The top's own cells are 25,450 after routing against the plan's 12,000.

## Building

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off; the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`;
OpenROAD, Verilator and ImageMagick's `convert`; and the ASAP7 platform under
`$FLOW_HOME`. Everything that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, synthesis, Vt mix, tile placement, equivalence of the placed tile, floorplan check, constraint checks before routing at both levels, both configurations' lock, design, bench, coverage and mutant checks, and the two testbench runs beyond the command's twelve |
| `make synth-tile`, `make synth-core` | synthesis at 1.0 GHz |
| `make place-tile`, `make final-tile`, `make tile-views` | tile layout (with the leakage stage after the hold ECO), GDS, LEF and Liberty at SS, TT and FF |
| `make place-core`, `make cts-core`, `make grt-core`, `make route-core`, `make final-core` | top layout stages, the hold ECO and the leakage stage on the routed top, and the merged GDS |
| `make check-clocks`, `make check-channels`, `make flat-timing`, `make check-vt` | clock, channel, flat-timing and Vt checks that the sign-off command does not make |
| `make scan-sim-tile`, `make scan-sim-core`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make bench-more`, `make sim TEST=NAME` | the testbench runs beyond the command's twelve, and one run in the simulator |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with their manifest; `make handoff-commit` copies the small text views and the manifest into `handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, the sign-off command on both configurations, and the project's own checks |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing, throughput and release 1.2's goals.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: the hand-off notes: pins, budgets, clock latency,
  reset, scan, power, corners, the views and the known limits.
- `handoff/`: the committed text views of both levels and their manifest.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench, its runs and its known weaknesses.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the recorded sign-off figures.
