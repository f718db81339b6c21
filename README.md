# Valencia-RAST

Valencia-RAST is the area-coverage rasterizer core of a multi-beam mask
writer's data-path ASIC. It takes trapezoids that are already fractured and
sorted into 32x32-pixel bins, computes the area that each figure covers in
every pixel to 1/4096 pixel, merges overlapping figures by saturating add,
and sends each finished bin out as 4-bit gray pixels. The core is eight
identical hardened tiles (`rast_tile`) under an ASAP7 top (`rast_core`) with
34 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C). Each tile
rasterizes one 8-pixel span per cycle, 64 pixels per cycle for the core. The
top comes in two layouts of the same netlist: the row core, with the tiles
in one row (1,078.3 x 115.2 um), and `rast_core-2x4`, with two rows of four
(555.84 x 239.616 um) for a slot of 600 x 240 um.

![Routed tile](doc/images/rast_tile_routed.png)

The routed tile, 121.5 x 60.75 um. The chain enters on the west edge and
leaves on the east, the four register-file ports are on the north edge, and
the gray stream, clock and scan pins are on the south edge. The routed tops
are in `doc/images/rast_core_routed.png` and
`doc/images/rast_core-2x4_routed.png`.

**Status: signed off, release 1.3.** Release 1.3 adds the two-row
derivative `rast_core-2x4` and rebuilds the row core's hold ECO and leakage
stage on the extraction that sign-off reads. On a clean clone with an empty
build folder, `make signoff` with the release bars built tile layout 14, top
layout 17 and derivative layout 5 and gave SIGNOFF PASS for `rast_tile` (30
checks), `rast_core` (32 checks) and `rast_core-2x4` (32 checks), with every
goal met, and every project script passed (`runs/release-1.3.rst`). Its
record check found every main figure within 2% of `runs/signoff.csv`. The
open items below are limits of what was checked, and none stands in the
way of the verdicts.

**RTL freeze** was declared at commit 0dea1c5 (`runs/rtl-freeze.rst`). The
one change after it is release 1.1's reverse tone, applied into the sources
for release 1.2, whose reason is release 1.1's signed-off function. The
tile's outline for the limits is 121.5 x 60.75 um (7,381.1 um2), which release
1.2's netlist fills to 58.94% of its core at the floorplan.

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views. Tile layout 14 (release 1.2's tile) and top layout 17 are release
1.3's tile and row core; the derivative's targets are under Release 1.3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | tile sign-off 15 (release 1.3 run, tile layout 14) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | top sign-off 16 (release 1.3 run, top layout 17) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +28.5 ps, hold +12.3 ps | tile sign-off 15 |
| Clock, top | as the tile | setup +22.8 ps, hold +38.8 ps at SS and +12.4 ps at FF (estimate) | top sign-off 16 |
| Throughput | at least 63 pixels per cycle | 63.67 (normal and reverse tone) | tile sign-off 15, top sign-off 16 (bench workloads) |
| Tile cells | about 24,000 | 24,906 synthesized, 28,327 placed | tile sign-off 15; `make handoff` on tile layout 14 |
| Top own cells | about 12,000 | 15,707 synthesized, 25,479 placed | top sign-off 16; `make handoff` on top layout 17 |
| Placed cells, whole core | about 204,000, corrected to about 275,000 (plan, Sizing) | 252,095 placed without taps | `make handoff` cell counts, tile layout 14 and top layout 17 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.94% at the floorplan, 64.2% routed | tile layout 14, tile sign-off 15 |
| SLVT share | at most 25% of cells | tile 0.4%, top 0.0% routed (RVT 68.0% and 85.4%) | tile layout 14, top layout 17 (Vt script) |
| Tile insertion and skew | 350 ps, 80 ps | 210.7 ps, 9.0 ps at SS | tile layout 14 (clock script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 521.8 ps, 12.4 ps at SS | top layout 17 (clock script) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 20.9 ps at SS, 6.8 ps at FF | top layout 17 (clock script) |
| Tile channels | at most 10 um | 5.22 um | top layout 17 (channel script) |
| Static drop, tile | 0.4% | 0.065% (0.46 mV) | tile sign-off 15 |
| Static drop, top | 1.6% | 1.439% on VDD (10.1 mV) at 340.2 mW (estimate) | top sign-off 16 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.5, 0.4, 0.3 ps over 1,836 figures | tile layout 14 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF (as the tile's) | 0.8, 0.9, 0.6 ps over 1,052 figures | top layout 17 (flat-timing script) |
| Models against flat timing | 10 ps at every boundary endpoint | 1.0 ps at SS, 0.8 ps at FF over 14,392 figures (functional) and 14,408 (shift) | top layout 17 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +7.2 ps, hold +32.5 ps at SS; hold +7.5 ps at FF, on the router's extraction; the `clk_fab` scan enables +154.0 ps of hold at FF | top layout 17 (flat-timing script) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,936 flops) pass | tile layout 14, top layout 17 (scan script) |
| Four-state reset | no control output unknown after reset, every tone register known | pass at the top RTL, the tile RTL and the routed tile | reset simulation (tile layout 14) |
| Hand-off views | rebuilt from committed files | LEF, Liberty, SDC, scan, supply and cell counts equal to a fresh build, 9 of 9 at each level | tile sign-off 15, top sign-off 16 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 4 of 4 at the tile, 5 of 5 at the top | tile sign-off 15, top sign-off 16 (faults check) |
| Mutants caught | survivors get better tests | tile 90% (95% in control logic), top 90% (90%) | tile sign-off 15, top sign-off 16 (default draws); survivors in `tb/README.rst` |

The closest margins are the tops' hold at FF (+12.4 ps in the row core and
+10.4 ps in the derivative, against +5.2 ps in release 1.2), their static
drop (1.439% and 1.441% against 1.6%), the tile's hold (+12.3 ps), the flat
hold at FF on the router's extraction (+7.5 ps and +10.7 ps) and the memory
clocks' alignment (20.9 and 23.1 of 30 ps). The worst paths of each class,
with what limits it, are in `runs/worst-paths.rst`.

## Release 1.3

Release 1.3 adds `rast_core-2x4`, a second layout of the top for a slot of
at most 600 x 240 um: the same RTL, netlist, ports, budgets and release 1.2
tile, laid out as two rows of four tiles (plan, Release 1.3;
`runs/release-1.3-layout.rst`). The upper row holds tiles 0 to 3 in R0, the
lower row tiles 4 to 7 in R180, and the collector region between them holds
the lanes, the join at its east end and an H-shaped clock trunk. The chain
turns down a channel east of both rows. Mirrored blocks stand off the block
grid by their pins' track offsets, so that every block pin lies on a track.
The row core stays, built and signed off as before. It now takes its hold
ECO on OpenROAD's extraction, the one that sign-off reads
(`runs/top-hold-fast.rst`), and keeps its output paths out of the leakage
stage.

![Derivative floorplan](doc/images/rast_core-2x4_floorplan.png)

| Target | Specification | `rast_core-2x4` | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | derivative sign-off 3 (release 1.3 run); derivative sign-off 2 (`--record`, 31 checks) |
| Outline | within 600 x 240 um | 555.84 x 239.616 um | floorplan check, derivative layout 5 |
| Die area | at most 134,000 um2 | 133,188 um2 | derivative sign-off 2 (goal) |
| Clock | 1.0 GHz at SS, hold at SS and FF | setup +20.6 ps, hold +31.8 ps at SS and +10.4 ps at FF (estimate) | derivative sign-off 2 |
| Throughput | at least 63 pixels per cycle | 63.67 | derivative sign-off 2 (bench) |
| Top's own placed cells | at most 26,000 (goal) | 24,630, 251,246 with the tiles | derivative sign-off 2 (goal), `make handoff` |
| Power as the command counts it | at most 343.0 mW (goal) | 339.57 mW (estimate) | derivative sign-off 2 (goal) |
| Static drop | 1.6% at the top | 1.441% on VSS, 1.151% on VDD (estimate) | derivative sign-off 2 |
| SLVT share | at most 25% | 0.0% routed (RVT 86.1%) | derivative layout 5 (Vt script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 531.6 ps, 13.9 ps at SS | derivative layout 5 (clock script) |
| Macro clock alignment | 30 ps, both rows | 23.1 ps at SS, 8.5 ps at FF | derivative layout 5 (clock script) |
| Channels within rows | at most 10 um | 5.22 um | derivative layout 5 (channel script) |
| Block pins on track | every pin of every block | 14,606 of 14,606 | derivative layout 5 (floorplan check) |
| Models against flat timing | 10 ps at every boundary endpoint, R180 tiles included | 1.1 ps at SS, 0.7 ps at FF over 14,392 figures (functional) and 14,408 (shift) | derivative layout 5 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF | 1.3, 0.8, 0.8 ps over 1,052 figures | derivative layout 5 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +8.2 ps, hold +32.3 ps at SS, +10.7 ps at FF | derivative layout 5 (flat-timing script) |
| Scan shift | every chain shifts | 65 chains, 50,936 flops, 894 cycles | derivative layout 5 (scan script) |
| Hand-off views | rebuilt from committed files | 9 of 9 | derivative sign-off 2 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 5 of 5 | derivative sign-off 2 (faults check) |

The chain's turn is timed at the top through the tiles' models. Its worst
path is a data bit from tile 3 to tile 4 (`chain_out_data[104]`) at +51.0 ps
of setup, the ready net from tile 4 back to tile 3 keeps +154.9 ps, and the
turn's worst hold is +157.8 ps at FF (derivative sign-off 2). The worst
paths of every class are in `runs/worst-paths.rst`.

| Figure | Row core (release 1.2) | Row core (release 1.3) | `rast_core-2x4` |
|---|---|---|---|
| outline | 1,078.272 x 115.2 um, 124,217 um2 | the same | 555.84 x 239.616 um, 133,188 um2 |
| top's own placed cells | 25,450 | 25,479 | 24,630 |
| repair buffers: port, slew, length, timing | 479, 1,903, 668, 3,860 | 479, 1,903, 668, 3,860 | 398, 1,584, 709, 4,275 |
| hold buffers | 1,414 | 1,443 | 710 |
| power as the command counts it | 340.16 mW | 340.17 mW | 339.57 mW |
| setup, hold at FF (sign-off) | +20.7 ps, +5.2 ps | +22.8 ps, +12.4 ps | +20.6 ps, +10.4 ps |
| root to flop, tiles' skew | 521.8 ps, 12.5 ps | 521.8 ps, 12.4 ps | 531.6 ps, 13.9 ps |
| static drop | 1.439% | 1.439% | 1.441% |

**Release run.** On a fresh clone with an empty build folder, the build half
of `make signoff` ran at 5284973 and the sign-off half, with the release
bars, at 45ab4fc, whose commits in between change only records and CI
steps. The sign-off command gave SIGNOFF PASS `rast_tile` (30 checks, tile
sign-off 15), `rast_core` (32 checks, top sign-off 16) and `rast_core-2x4`
(32 checks, derivative sign-off 3), the hand-off views came out equal to the
committed ones, and every project script passed (`runs/release-1.3.rst`).
CI (`make ci` on a clean clone of 45ab4fc with an empty home folder) passed
14 of 14 steps in 17 minutes 8 seconds beside the release run, and on
8597fd1, at a lower priority beside the release run's DRC, in 21 minutes 24
seconds.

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

## Releases

A checkout carries no tags, so each release is named by its commit. To
build one, check out its commit into an empty folder, link or make an empty
`build` folder, and run `make signoff` (with `SIGNOFF_FLAGS=--release` for
the release bars), as the README of that commit says.

| Release | Commit | What it holds | Build |
|---|---|---|---|
| 1.0 | 3176111 (layouts built from 19eb87c) | the tile and the row core, signed off at the release bars in tile sign-off 7 and top sign-off 7 (`runs/release-1.0.rst`) | `make signoff` |
| 1.1 | 366f78d | release 1.0 with reverse tone as a functional ECO on its routed levels, with ECO configurations of their own (`runs/release-1.1.rst`) | `make signoff` builds release 1.0, then the ECO stages and both sets of views |
| 1.2 | 42472b8 | both levels built again from RTL with reverse tone, with power and area recovery (`runs/release-1.2.rst`) | `make signoff` |
| 1.3 | 45ab4fc (the release run's; the commits after it add records and CI steps) | release 1.2's tile, the row core with the hold ECO on sign-off's extraction, and the two-row derivative (`runs/release-1.3.rst`) | `make signoff` builds the tile and both tops and signs off all three |

Releases 1.0 to 1.2 also carry the tags `v1.0`, `v1.1` and `v1.2` in the
repository where they were made.

## Open items

`tb/pending` holds the rows below; the lock's pending list allows any row.
Limits of what was checked, and known weaknesses:

- The sign-off command takes twelve testbench runs a configuration, and the
  testbench of releases 1.0 and 1.1 has fourteen (tried again with version
  1.6d of the command, which still refuses more than twelve). Every top
  configuration runs the twelve that drive traffic but the second core
  reset draw. That draw, the accuracy run (the model against exact areas)
  and the three runs added since (the rate across band boundaries, the FIFO
  across resets and the split band of disabled tiles) run in the simulator
  on the RTL through `make bench-more`, in CI and in `make signoff`, so the
  runs that drive traffic among them have no gate-level run and no mutants
  (`tb/pending`, reason starting with "tool:").
- Nine mutants survive the default draws (tile 13, 14, 18, 102; top 2, 15,
  17, 93, 105). The testbench is fixed, so each stands in `tb/pending` and
  `tb/README.rst` with the test that would catch it. The draws with
  `--seed 2` and `--seed 3` were not made again on release 1.2's RTL.
- In scan shift, `scan_en`'s budget counts against `clk_core`. Its 1,239
  loads in the `clk_fab` domain would be crossings that the locked 1 ns
  bound cannot hold, so the shift constraints hold those loads at 1 and the
  sign-off command does not time them. The project's flat-timing script
  times them against `clk_fab` (+154.0 ps of hold at FF in the row core,
  +135.0 ps in the derivative). The fabric FIFO's words are listed in shift
  mode as a crossing taken on its reason, which the command prints as not
  verified.
- The flat-timing script, the timing views and the hand-off SPEF read the
  router's own extraction of the final layout (`6_final.spef`), while the
  hold ECO and the leakage stage now time on OpenROAD's, as sign-off does.
  On the router's extraction the row core's flat hold at FF reads +7.5 ps
  (+11.5 ps in release 1.2) and the derivative's +10.7 ps; the models still
  match flat timing within 1.1 ps, since both read the same file.
- The derivative's chain ports stand on the west and east edges, up to
  270 um from their tile pins, and reach them through 300 repeaters laid
  before placement and held against repair. The derivative's clock balance
  aims the top's registers 15 ps after the tiles' at FF on the placement's
  estimate, so at SS the top's registers come about 28 ps after the tiles'.
- The derivative's bump plan assumes, as the row core's does, that the
  die's origin lies on the chip's bump grid, and counts the VSS pads centred
  on its south edge. A placement of the block at another phase of the grid
  needs the grid and the drop judged again.
- The four-state reset simulation runs on the top's RTL and the tile's RTL
  and routed netlist, which both tops share. The derivative has no run of
  its own, and no top is simulated from reset as a routed netlist.
- Release 1.1's items stand: the tile's held, band and drain tone registers
  are written before they are read after a reset, so a lost reset on any of
  them shows at no port.
- The memories have typical-only views, so timing that touches them, power
  and the static drop are estimates. The sign-off command counts each
  memory's kit view (182 mW of each top's figure) and adds the
  specification's 1.5 mW or 3 mW on top, so the tops' power and drop are
  pessimistic (`runs/top-power.rst`), and no check stands for the
  specification's figure alone.
- The sign-off command's DRC runs on sampled windows, and its LVS traces
  metal to pins and extracts no devices, since the kit has no LVS deck.
- The tops' own cells are 25,479 (row core) and 24,630 (derivative) after
  routing, against the plan's 12,000; 1,903 and 1,584 of them are the
  router's slew buffers on nets into or over the tiles and macros.
- `runs/worst-paths.rst` covers release 1.2's tile and row core and the
  derivative; the row core's release 1.3 rebuild changed only its hold ECO
  and leakage stage, whose figures are in `runs/release-1.3.rst`.

## Building

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off; the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`;
OpenROAD, Verilator and ImageMagick's `convert`; and the ASAP7 platform under
`$FLOW_HOME`. Everything that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, synthesis, Vt mix, tile placement, equivalence of the placed tile, the tile's and the derivative's floorplan checks, constraint checks before routing on every configuration, the tile's and the row core's lock, design, bench, coverage and mutant checks, and the two testbench runs beyond the command's twelve |
| `make synth-tile`, `make synth-core` | synthesis at 1.0 GHz |
| `make place-tile`, `make final-tile`, `make tile-views` | tile layout (with the leakage stage after the hold ECO), GDS, LEF and Liberty at SS, TT and FF |
| `make place-core`, `make cts-core`, `make grt-core`, `make route-core`, `make final-core` | top layout stages, the hold ECO and the leakage stage on the routed top, and the merged GDS |
| `make place-core-2x4` ... `make final-core-2x4`, `make core-2x4-views` | the same stages for the two-row derivative, with its own floorplan, pins, grid and clock trunk |
| `make check-clocks`, `make check-channels`, `make flat-timing`, `make check-vt` | clock, channel, flat-timing and Vt checks that the sign-off command does not make; the same with `-2x4` for the derivative |
| `make check-floorplan`, `make check-floorplan-2x4` | the tile's and the derivative's floorplan checks |
| `make scan-sim-tile`, `make scan-sim-core`, `make scan-sim-core-2x4`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make bench-more`, `make sim TEST=NAME` | the testbench runs beyond the command's twelve, and one run in the simulator |
| `make handoff` | the hand-off views of the tile and both tops in `build/handoff`, with their manifest; `make handoff-commit` copies the small text views and the manifest into `handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, the sign-off command on the tile and then on both tops side by side, and the project's own checks |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing, throughput, release 1.2's goals and the
  two-row derivative of release 1.3.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: the hand-off notes: pins, budgets, clock latency,
  reset, scan, power, corners, the views and the known limits.
- `handoff/`: the committed text views of the tile and both tops, and their
  manifest.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench, its runs and its known weaknesses.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the recorded sign-off figures.
