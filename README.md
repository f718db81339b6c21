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

**Status: signed off, release 1.3.1.** Release 1.3.1 mends five faults at
the ports of the tile and the core in the RTL and rebuilds the tile and both
tops from RTL (`runs/release-1.3.1.rst`). On a clean clone with an empty
build folder, `make signoff` with the release bars built tile layout 15, top
layout 18 and derivative layout 6 and gave SIGNOFF PASS for `rast_tile`,
`rast_core` and `rast_core-2x4`, with every goal met, and every project
script passed. Its record check found every main figure within 2% of
`runs/signoff.csv`. The open items below are limits of what was checked,
and none stands in the way of the verdicts.

**RTL freeze** was declared at commit 0dea1c5 (`runs/rtl-freeze.rst`). Two
changes came after it: release 1.1's reverse tone, applied into the sources
for release 1.2, whose reason is release 1.1's signed-off function, and
release 1.3.1's five port mends, whose reasons are the faults that its new
testbench runs show on release 1.3's RTL. The tile's outline for the limits
is 121.5 x 60.75 um (7,381.1 um2), which release 1.3.1's netlist fills to
58.96% of its core at the floorplan.

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views. Tile layout 15 and top layout 18 are release 1.3.1's tile and row
core; the derivative's targets are under Two-row derivative.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | tile sign-off 17 (release 1.3.1 run, tile layout 15) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | top sign-off 18 (release 1.3.1 run, top layout 18) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +27.6 ps, hold +12.2 ps | tile sign-off 17 |
| Clock, top | as the tile | setup +20.8 ps, hold +33.8 ps at SS and +13.2 ps at FF (estimate) | top sign-off 18 |
| Throughput | at least 63 pixels per cycle | 64.00 in the workload (normal and reverse tone); 64.00 in the band-rate run | tile sign-off 17, top sign-off 18 (bench workloads); `make bench-more` (band-rate run, RTL) |
| Tile cells | about 24,000 | 25,299 synthesized, 28,742 placed | tile sign-off 17; `make handoff` on tile layout 15 |
| Top own cells | about 12,000 | 15,723 synthesized, 24,429 placed | top sign-off 18; `make handoff` on top layout 18 |
| Placed cells, whole core | about 204,000, corrected to about 275,000 (plan, Sizing) | 254,365 placed without taps | `make handoff` cell counts, tile layout 15 and top layout 18 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.96% at the floorplan, 64.1% routed | tile layout 15, tile sign-off 17 |
| SLVT share | at most 25% of cells | tile 0.8%, top 0.0% routed (RVT 65.7% and 85.8%) | tile layout 15, top layout 18 (Vt script) |
| Tile insertion and skew | 350 ps, 80 ps | 206.6 ps, 9.9 ps at SS | tile layout 15 (clock script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 504.3 ps, 16.8 ps at SS | top layout 18 (clock script) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 14.2 ps at SS, 5.3 ps at FF | top layout 18 (clock script) |
| Tile channels | at most 10 um | 5.22 um | top layout 18 (channel script) |
| Static drop, tile | 0.4% | 0.060% (0.42 mV) | tile sign-off 17 |
| Static drop, top | 1.6% | 1.437% on VDD (10.1 mV) at 339.3 mW (estimate) | top sign-off 18 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.6, 0.4, 0.4 ps over 1,836 figures | tile layout 15 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF (as the tile's) | 1.3, 0.7, 0.7 ps over 1,052 figures | top layout 18 (flat-timing script) |
| Models against flat timing | 10 ps at every boundary endpoint | 1.2 ps at SS, 0.9 ps at FF over 14,392 figures (functional) and 14,408 (shift) | top layout 18 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +2.6 ps, hold +31.8 ps at SS; hold +12.2 ps at FF, on the router's extraction; the `clk_fab` scan enables +105.6 ps of hold at FF | top layout 18 (flat-timing script) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,984 flops) pass | tile layout 15, top layout 18 (scan script) |
| Four-state reset | no control output unknown after reset, every tone register known | pass at the top RTL, the tile RTL and the routed tile | reset simulation (tile layout 15) |
| Hand-off views | rebuilt from committed files | LEF, Liberty, SDC, scan, supply and cell counts equal to a fresh build, 9 of 9 at each level | tile sign-off 17, top sign-off 18 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 4 of 4 at the tile, 5 of 5 at the top | tile sign-off 17, top sign-off 18 (faults check) |
| Mutants caught | survivors get better tests | tile 90% (95% in control logic), top 93% (90%) | tile sign-off 17, top sign-off 18 (default draws); survivors in `tb/README.rst` |

The closest margins are the row core's flat setup at SS on the router's
extraction (+2.6 ps, against +20.8 ps in sign-off), the tops' hold at FF
(+13.2 ps in the row core and +11.8 ps in the derivative), their static drop
(1.437% and 1.440% against 1.6%), the tile's hold (+12.2 ps) and the
derivative's chain turn (+23.9 ps). The worst paths of each class of release
1.3's layouts, with what limits it, are in `runs/worst-paths.rst`.

## Release 1.3.1

Release 1.3.1 mends five faults at the ports, each in the RTL, each with a
testbench run that fails on release 1.3's RTL and passes on the mended one
(`runs/release-1.3.1.rst`):

- The tile's `chain_in_ready`, `chain_out_valid` and `gray_valid` clear from
  the `rst_n` pin as well as from the registered reset, so no transfer takes
  place after the first edge that samples the pin low (interface
  specification, Tile ports).
- Two assertions that read `$past` no longer reach back across a reset, so a
  legal 2-cycle reset fires none.
- Each record carries its band's buffer, and the next band's first pass
  issues on the swap grant's own edge, so a band boundary costs no stepper
  cycle (a band every 192 cycles with bins of 192 spans, against 196).
- The FIFO's write side clears its pointer only once the read side is seen in
  reset, so no stale word is read whatever the handshake's crossing delays.
- The broadcaster sends a band's mask to the collector after its last part,
  so no beat of a band leaves before its `fab_tlast` (interface
  specification, Serializer stream).

The new runs are `+test=band_rate`, `+test=disabled_split` and
`+test=fifo_reset` of `rast_tb` and the tile bench `rast_tile_tb`
(`+test=tile_reset`, `short_reset`, `band_gap`), all in `make bench-more`
on the RTL (`tb/README.rst`), since the sign-off command takes twelve runs a
configuration. The goals hold as before: the tile draws 12.11 mW at TT
(at most 12.30), the row core 339.25 mW and the derivative 338.78 mW as the
command counts them (at most 343.0, estimates).

**Release run.** On a fresh clone of b41333e with an empty build
folder, `make signoff SIGNOFF_FLAGS='--release -j 7'` rebuilt all three
levels and their hand-off views in 62 minutes 43 seconds in all, which came out equal to the committed ones,
and gave SIGNOFF PASS `rast_tile` (30 checks, tile sign-off 17),
`rast_core` (32 checks, top sign-off 18) and `rast_core-2x4`
(32 checks, derivative sign-off 5), and every project script passed
(`runs/release-1.3.1.rst`). CI (`make ci` through `.ci/run` on a clean clone of b41333e with an empty
home folder, at a lower priority beside the release run's build) passed 14
of 14 steps in 14 minutes 19 seconds.

## Two-row derivative

Release 1.3 added `rast_core-2x4`, a second layout of the top for a slot of
at most 600 x 240 um: the same RTL, netlist, ports, budgets and tile, laid
out as two rows of four tiles (plan, Release 1.3;
`runs/release-1.3-layout.rst`). The upper row holds tiles 0 to 3 in R0, the
lower row tiles 4 to 7 in R180, and the collector region between them holds
the lanes, the join at its east end and an H-shaped clock trunk. The chain
turns down a channel east of both rows. Mirrored blocks stand off the block
grid by their pins' track offsets, so that every block pin lies on a track.
The row core stays, built and signed off as before, with its hold ECO on
OpenROAD's extraction, the one that sign-off reads
(`runs/top-hold-fast.rst`).

![Derivative floorplan](doc/images/rast_core-2x4_floorplan.png)

| Target | Specification | `rast_core-2x4` | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | derivative sign-off 5 (release 1.3.1 run, derivative layout 6) |
| Outline | within 600 x 240 um | 555.84 x 239.616 um | floorplan check, derivative layout 6 |
| Die area | at most 134,000 um2 | 133,188 um2 | derivative sign-off 5 (goal) |
| Clock | 1.0 GHz at SS, hold at SS and FF | setup +20.8 ps, hold +36.4 ps at SS and +11.8 ps at FF (estimate) | derivative sign-off 5 |
| Throughput | at least 63 pixels per cycle | 64.00 | derivative sign-off 5 (bench) |
| Top's own placed cells | at most 26,000 (goal) | 24,564, 254,500 with the tiles | derivative sign-off 5 (goal), `make handoff` |
| Power as the command counts it | at most 343.0 mW (goal) | 338.78 mW (estimate) | derivative sign-off 5 (goal) |
| Static drop | 1.6% at the top | 1.440% on VSS, 1.150% on VDD (estimate) | derivative sign-off 5 |
| SLVT share | at most 25% | 0.0% routed (RVT 86.1%) | derivative layout 6 (Vt script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 513.8 ps, 13.9 ps at SS | derivative layout 6 (clock script) |
| Macro clock alignment | 30 ps, both rows | 16.6 ps at SS, 6.2 ps at FF | derivative layout 6 (clock script) |
| Channels within rows | at most 10 um | 5.22 um | derivative layout 6 (channel script) |
| Block pins on track | every pin of every block | 14,606 of 14,606 | derivative layout 6 (floorplan check) |
| Models against flat timing | 10 ps at every boundary endpoint, R180 tiles included | 1.3 ps at SS, 0.9 ps at FF over 14,392 figures (functional) and 14,408 (shift) | derivative layout 6 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF | 1.3, 0.8, 0.6 ps over 1,052 figures | derivative layout 6 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +5.1 ps, hold +29.6 ps at SS, +12.0 ps at FF | derivative layout 6 (flat-timing script) |
| Scan shift | every chain shifts | 65 chains, 50,984 flops, 895 cycles | derivative layout 6 (scan script) |
| Hand-off views | rebuilt from committed files | 9 of 9 | derivative sign-off 5 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 5 of 5 | derivative sign-off 5 (faults check) |

The chain's turn is timed at the top through the tiles' models. Its worst
path is a data bit from tile 3 to tile 4 (`chain_out_data[99]`) at +23.9 ps
of setup, the ready net from tile 4 back to tile 3 keeps +99.6 ps, and the
turn's worst hold is +140.8 ps at FF on `chain_in_valid` (derivative
sign-off 5). Release 1.3's figures for the same nets were +51.0, +154.9 and
+157.8 ps (derivative sign-off 2, `runs/worst-paths.rst`).

## Release 1.2

The RTL, model and testbench of release 1.1 are in the sources. The lock
held the testbench and its case file for release 1.2; since release 1.3.1,
whose new runs went into the testbench, it holds the case file but not the
testbench. The ECO's configurations,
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
| 1.3.1 | b41333e (the release run's) | the five port mends, with the tile and both tops built again from RTL (`runs/release-1.3.1.rst`) | `make signoff`, as for 1.3 |

Releases 1.0 to 1.2 also carry the tags `v1.0`, `v1.1` and `v1.2` in the
repository where they were made.

## Open items

`tb/pending` holds the rows below; the lock's pending list allows any row.
Limits of what was checked, and known weaknesses:

- The sign-off command takes twelve testbench runs a configuration: its
  design check refuses more ("fail bench/runs: 16 runs (at most 12)", seen
  again with version 1.6d in the release 1.3.1 work, though its bench and
  gate-level checks alone took sixteen). Every top configuration runs the
  twelve that drive traffic, apart from the second core reset draw. That
  draw, the accuracy run (the model against exact areas), the band-rate,
  disabled-split and FIFO reset runs run in the simulator on the RTL through
  `make bench-more`, in CI and in `make signoff`, so the runs that drive
  traffic among them have no gate-level run and no mutants (`tb/pending`,
  reason starting with "tool:"). The tile bench runs there too, since it
  drives one tile and the configurations' bench drives the core, and the
  FIFO reset run binds a scoreboard into the design, which no gate-level run
  could take. The FIFO run delays the reset handshake's crossings in the RTL
  and does not time the layouts' crossings.
- Eight mutants survive the default draws (tile 13, 14, 18, 102; top 16,
  28, 93, 104). Each stands in `tb/pending` and `tb/README.rst` with the
  test that would catch it, and none has that test yet. The draws with
  `--seed 2` and `--seed 3` were not made again after release 1.0.
- In scan shift, `scan_en`'s budget counts against `clk_core`. Its 1,239
  loads in the `clk_fab` domain would be crossings that the locked 1 ns
  bound cannot hold, so the shift constraints hold those loads at 1 and the
  sign-off command does not time them. The project's flat-timing script
  times them against `clk_fab` (+105.6 ps of hold at FF in the row core,
  +122.2 ps in the derivative). The fabric FIFO's words are listed in shift
  mode as a crossing taken on its reason, which the command prints as not
  verified.
- The flat-timing script, the timing views and the hand-off SPEF read the
  router's own extraction of the final layout (`6_final.spef`), while the
  hold ECO and the leakage stage now time on OpenROAD's, as sign-off does.
  On the router's extraction the row core's flat setup at SS reads +2.6 ps
  and its hold at FF +12.2 ps, and the derivative's +5.1 ps and +12.0 ps;
  the models still match flat timing within 1.3 ps, since both read the same
  file.
- The derivative's chain ports stand on the west and east edges, up to
  270 um from their tile pins, and reach them through 300 repeaters laid
  before placement and held against repair. The derivative's clock balance
  aims the top's registers 15 ps after the tiles' at FF on the placement's
  estimate. Routed, they come 0.4 ps before the tiles' at FF and 26.1 ps
  after them at SS on average (derivative layout 6, clock script).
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
- The tops' own cells are 24,429 (row core) and 24,564 (derivative) after
  routing, against the plan's 12,000; 1,138 and 1,280 of them are the
  router's slew buffers on nets into or over the tiles and macros.
- `runs/worst-paths.rst` covers release 1.2's tile and row core and release
  1.3's derivative, not release 1.3.1's layouts, whose worst figures are in
  the tables above and in `runs/release-1.3.1.rst`.

## Building

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off; the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`;
OpenROAD, Verilator and ImageMagick's `convert`; and the ASAP7 platform under
`$FLOW_HOME`. Everything that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, synthesis, Vt mix, tile placement, equivalence of the placed tile, the tile's and the derivative's floorplan checks, constraint checks before routing on every configuration, the tile's and the row core's lock, design, bench, coverage and mutant checks, and the testbench runs beyond the command's twelve with the tile bench |
| `make synth-tile`, `make synth-core` | synthesis at 1.0 GHz |
| `make place-tile`, `make final-tile`, `make tile-views` | tile layout (with the leakage stage after the hold ECO), GDS, LEF and Liberty at SS, TT and FF |
| `make place-core`, `make cts-core`, `make grt-core`, `make route-core`, `make final-core` | top layout stages, the hold ECO and the leakage stage on the routed top, and the merged GDS |
| `make place-core-2x4` ... `make final-core-2x4`, `make core-2x4-views` | the same stages for the two-row derivative, with its own floorplan, pins, grid and clock trunk |
| `make check-clocks`, `make check-channels`, `make flat-timing`, `make check-vt` | clock, channel, flat-timing and Vt checks that the sign-off command does not make; the same with `-2x4` for the derivative |
| `make check-floorplan`, `make check-floorplan-2x4` | the tile's and the derivative's floorplan checks |
| `make scan-sim-tile`, `make scan-sim-core`, `make scan-sim-core-2x4`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make bench-more`, `make sim TEST=NAME` | the testbench runs beyond the command's twelve and the tile bench, on the RTL, and one run in the simulator |
| `make handoff` | the hand-off views of the tile and both tops in `build/handoff`, with their manifest; `make handoff-commit` copies the small text views and the manifest into `handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, the sign-off command on the tile and then on both tops side by side, and the project's own checks |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing, throughput, release 1.2's goals, the
  two-row derivative of release 1.3 and release 1.3.1's port mends.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: the hand-off notes: pins, budgets, clock latency,
  reset, scan, power, corners, the views and the known limits.
- `handoff/`: the committed text views of the tile and both tops, and their
  manifest.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench, its runs and its known weaknesses.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the recorded sign-off figures.
