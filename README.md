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

**Status: signed off, release 1.3.2.** Release 1.3.2 opens the tile's drain
clock gate on the `rst_n` pin, so that the gray port closes on a 2-cycle
reset from any power-up state, and rebuilds the tile and both tops from RTL
(`runs/release-1.3.2.rst`). On a clean clone with an empty build folder,
`make signoff` with the release bars built tile layout 17, top layout 21 and
derivative layout 12 and gave SIGNOFF PASS for `rast_tile`, `rast_core` and
`rast_core-2x4`, with every goal met, and every project script passed. Its
record check found every main figure within 2% of `runs/signoff.csv`. The
open items below are limits of what was checked, and none stands in the way
of the verdicts.

Since release 1.3.2 the testbench's `core_reset` run also resets the core
while a mask packet waits for the next band, and checks that the band after
the reset has every tile enabled (`runs/pending-mask-reset.rst`). The same
`make signoff` on a clean clone of fd2ffaf, which holds that run, built the
same layouts and gave SIGNOFF PASS at all three levels again (tile sign-off
21, top sign-off 22, derivative sign-off 10), with every project script
passing.

**RTL freeze** was declared at commit 0dea1c5 (`runs/rtl-freeze.rst`). Three
changes came after it: release 1.1's reverse tone, applied into the sources
for release 1.2, whose reason is release 1.1's signed-off function, release
1.3.1's five port mends and release 1.3.2's drain gate mend, whose reasons
are the faults that their new testbench runs show on the RTL before them.
The tile's outline for the limits is 121.5 x 60.75 um (7,381.1 um2), which
release 1.3.2's netlist fills to 58.96% of its core at the floorplan.

## Targets

Each figure names the run that made it. The runs and their records are in
`runs/`. "Estimate" marks a figure that rests on the macros' typical-only
views. Tile layout 17 and top layout 21 are release 1.3.2's tile and row
core; the derivative's targets are under Two-row derivative.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | tile sign-off 20 (release 1.3.2 run, tile layout 17) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | top sign-off 21 (release 1.3.2 run, top layout 21) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +27.4 ps, hold +12.1 ps | tile sign-off 20 |
| Clock, top | as the tile | setup +24.1 ps, hold +36.7 ps at SS and +11.4 ps at FF (estimate) | top sign-off 21 |
| Throughput | at least 63 pixels per cycle | 64.00 in the workload (normal and reverse tone); 64.00 in the band-rate run | tile sign-off 20, top sign-off 21 (bench workloads); `make bench-more` (band-rate run, RTL) |
| Tile cells | about 24,000 | 25,331 synthesized, 29,150 placed | tile sign-off 20; `make handoff` on tile layout 17 |
| Top own cells | about 12,000 | 15,723 synthesized, 24,349 placed | top sign-off 21; `make handoff` on top layout 21 |
| Placed cells, whole core | about 204,000, corrected to about 275,000 (plan, Sizing) | 257,549 placed without taps | `make handoff` cell counts, tile layout 17 and top layout 21 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.96% at the floorplan, 65.1% routed | tile layout 17, tile sign-off 20 |
| SLVT share | at most 25% of cells | tile 1.3%, top 0.0% routed (RVT 67.4% and 85.1%) | tile layout 17, top layout 21 (Vt script) |
| Tile insertion and skew | 350 ps, 80 ps | 211.4 ps, 10.5 ps at SS | tile layout 17 (clock script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 497.7 ps, 19.4 ps at SS | top layout 21 (clock script) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 19.6 ps at SS, 6.2 ps at FF | top layout 21 (clock script) |
| Tile channels | at most 10 um | 5.22 um | top layout 21 (channel script) |
| Static drop, tile | 0.4% | 0.073% (0.51 mV) | tile sign-off 20 |
| Static drop, top | 1.6% | 1.439% on VDD (10.1 mV) at 340.1 mW (estimate) | top sign-off 21 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.5, 0.4, 0.4 ps over 1,836 figures | tile layout 17 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF (as the tile's) | 1.3, 0.7, 0.7 ps over 1,052 figures | top layout 21 (flat-timing script) |
| Models against flat timing | 10 ps at every boundary endpoint | 1.0 ps at SS, 0.8 ps at FF over 14,392 figures (functional) and 14,408 (shift) | top layout 21 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +9.5 ps, hold +30.6 ps at SS; hold +12.3 ps at FF, on the router's extraction; the `clk_fab` scan enables +108.3 ps of hold at FF | top layout 21 (flat-timing script) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,984 flops) pass | tile layout 17, top layout 21 (scan script) |
| Four-state reset | no control output unknown after reset, every tone register known | pass at the top RTL, the tile RTL and the routed tile | reset simulation (tile layout 17) |
| Hand-off views | rebuilt from committed files | LEF, Liberty, SDC, scan, supply and cell counts equal to a fresh build, 9 of 9 at each level | tile sign-off 20, top sign-off 21 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 4 of 4 at the tile, 5 of 5 at the top | tile sign-off 20, top sign-off 21 (faults check) |
| Mutants caught | survivors get better tests | tile 90% (95% in control logic), top 93% (90%) | tile sign-off 20, top sign-off 21 (default draws); survivors in `tb/README.rst` |

The closest margins are the tops' flat setup at SS on the router's
extraction (+9.5 ps in the row core and +7.4 ps in the derivative, against
+24.1 ps and +22.0 ps in sign-off), their hold at FF (+11.4 ps and
+11.8 ps), their static drop (1.439% and 1.441% against 1.6%), the tile's
hold (+12.1 ps) and the tile's power (12.22 mW against the goal of
12.30 mW). The worst paths of each class of release 1.3's layouts, with
what limits it, are in `runs/worst-paths.rst`.

## Release 1.3.2

The tile's gray port valid register clears from the `rst_n` pin, but it sat
behind the drain's clock gate, whose enable took only the registered reset.
A power-up state with a beat in that register and an idle drain let the
beat leave inside and after a 2-cycle reset. The pin now enters the drain
gate's enable (plan, Clock gating and reset). The tile bench's run
`+test=power_up` sets that power-up state. It fails on release 1.3.1's RTL,
with the beat taken on the second and third edges, and passes on release
1.3.2's (`runs/release-1.3.2.rst`). It runs in `make bench-more` with the
other tile runs.

The rebuild from RTL showed three faults of the layout flow, each mended in
this release:

- The router's setup repair behind the clock tree placed the tile again
  when it found the die crowded, and moved port buffers up to 52 um from
  their pins. The views' pin capacitance rose to 14.5 fF, and the row core
  took 908 more slew buffers. The repairs behind the tree now keep the
  placement (`tools/README.rst`).
- The derivative's crossing check failed in shift mode on a reset
  synchronizer's first stage that fed another register along its scan
  chain. In both tops each synchronizer's second stage now follows its
  first stage on the chain.
- The derivative's lane tile sides had been drawn toward the join, up to
  276 um from their tiles, and one of its layouts missed setup by 18.2 ps.
  Its placement now holds each lane's tile side, with its mask hop, last
  credit stage and logic, beside its tile.

The shift-mode crossing entry for the FIFO words moved to the row core's
configuration, since in the derivative's layout the search finds no such
crossing. The goals hold: the tile draws 12.22 mW at TT (at most 12.30), the
row core 340.07 mW and the derivative 339.80 mW as the command counts them
(at most 343.0, estimates), and the derivative places 25,220 cells of its
own (at most 26,000). The tile places 29,150 cells, 150 over release 1.2's
goal of 29,000, and the whole core 257,549, under that release's 258,000.

**Release run.** On a fresh clone of 424041f with an empty build folder,
`make signoff SIGNOFF_FLAGS='--release -j 7'` rebuilt all three levels and
their hand-off views in 49 minutes 8 seconds in all, which came out equal to
the committed ones, and gave SIGNOFF PASS `rast_tile` (30 checks, tile
sign-off 20), `rast_core` (32 checks, top sign-off 21) and `rast_core-2x4`
(32 checks, derivative sign-off 9), and every project script passed
(`runs/release-1.3.2.rst`). CI (`make ci` through `.ci/run` on a clean clone
of 2426880 with an empty home folder, at a lower priority beside a first
release build) passed 14 of 14 steps in 10 minutes 44 seconds, and on
b6dacdf, whose commits after 424041f change only records and documents,
alone on the machine, in 10 minutes 37 seconds.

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
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | derivative sign-off 9 (release 1.3.2 run, derivative layout 12) |
| Outline | within 600 x 240 um | 555.84 x 239.616 um | floorplan check, derivative layout 12 |
| Die area | at most 134,000 um2 | 133,188 um2 | derivative sign-off 9 (goal) |
| Clock | 1.0 GHz at SS, hold at SS and FF | setup +22.0 ps, hold +36.3 ps at SS and +11.8 ps at FF (estimate) | derivative sign-off 9 |
| Throughput | at least 63 pixels per cycle | 64.00 | derivative sign-off 9 (bench) |
| Top's own placed cells | at most 26,000 (goal) | 25,220, 258,420 with the tiles | derivative sign-off 9 (goal), `make handoff` |
| Power as the command counts it | at most 343.0 mW (goal) | 339.80 mW (estimate) | derivative sign-off 9 (goal) |
| Static drop | 1.6% at the top | 1.441% on VSS, 1.151% on VDD (estimate) | derivative sign-off 9 |
| SLVT share | at most 25% | 0.0% routed (RVT 86.2%) | derivative layout 12 (Vt script) |
| Root to flop, skew across tiles | 595 ps, 100 ps | 535.8 ps, 13.2 ps at SS | derivative layout 12 (clock script) |
| Macro clock alignment | 30 ps, both rows | 22.2 ps at SS, 8.3 ps at FF | derivative layout 12 (clock script) |
| Channels within rows | at most 10 um | 5.22 um | derivative layout 12 (channel script) |
| Block pins on track | every pin of every block | 14,606 of 14,606 | derivative layout 12 (floorplan check) |
| Models against flat timing | 10 ps at every boundary endpoint, R180 tiles included | 0.9 ps at SS, 0.6 ps at FF over 14,392 figures (functional) and 14,408 (shift) | derivative layout 12 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF | 1.4, 0.9, 0.8 ps over 1,052 figures | derivative layout 12 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +7.4 ps, hold +30.6 ps at SS, +12.2 ps at FF | derivative layout 12 (flat-timing script) |
| Scan shift | every chain shifts | 65 chains, 50,984 flops, 895 cycles | derivative layout 12 (scan script) |
| Hand-off views | rebuilt from committed files | 9 of 9 | derivative sign-off 9 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 5 of 5 | derivative sign-off 9 (faults check) |

The chain's turn is timed at the top through the tiles' models. Its worst
path is a data bit from tile 3 to tile 4 (`chain_out_data[89]`) at +62.7 ps
of setup, the ready net from tile 4 back to tile 3 keeps +103.3 ps, and the
turn's worst hold is +145.9 ps at FF on `chain_in_data[1]` (derivative
sign-off 9). Release 1.3's figures for the same nets were +51.0, +154.9 and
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
| 1.3.2 | 424041f (the release run's) | the drain gate mend, with the tile and both tops built again from RTL, the repair behind the tree keeping the placement, the synchronizer stitch and the derivative's lane placement (`runs/release-1.3.2.rst`) | `make signoff`, as for 1.3 |

Releases 1.0 to 1.2 also carry the tags `v1.0`, `v1.1` and `v1.2` in the
repository where they were made.

## Open items

`tb/pending` holds the rows below; the lock's pending list allows any row.
Limits of what was checked, and known weaknesses:

- The sign-off command takes twelve testbench runs a configuration: its
  design check refuses more ("fail bench/runs: 16 runs (at most 12)", seen
  again with version 1.6d in the work on releases 1.3.1 and 1.3.2, though its bench and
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
  28, 93, 103). Each stands in `tb/pending` and `tb/README.rst` with the
  test that would catch it, and none has that test yet. The draws with
  `--seed 2` and `--seed 3` were not made again after release 1.0.
- In scan shift, `scan_en`'s budget counts against `clk_core`. Its 1,239
  loads in the `clk_fab` domain would be crossings that the locked 1 ns
  bound cannot hold, so the shift constraints hold those loads at 1 and the
  sign-off command does not time them. The project's flat-timing script
  times them against `clk_fab` (+108.3 ps of hold at FF in the row core,
  +155.6 ps in the derivative). In the row core the fabric FIFO's words are
  listed in shift mode as a crossing taken on its reason, which the command
  prints as not verified; in the derivative's layout the crossing search
  finds no such crossing, so its configuration lists none.
- The flat-timing script, the timing views and the hand-off SPEF read the
  router's own extraction of the final layout (`6_final.spef`), while the
  hold ECO and the leakage stage now time on OpenROAD's, as sign-off does.
  On the lanes' long wires the router's extraction reads up to about 30 ps
  slower than OpenROAD's: the row core's flat setup at SS is +9.5 ps and
  the derivative's +7.4 ps, against +24.1 ps and +22.0 ps in sign-off. The
  models still match flat timing within 1.0 ps, since both read the same
  file.
- The derivative's chain ports stand on the west and east edges, up to
  270 um from their tile pins, and reach them through 300 repeaters laid
  before placement and held against repair. The derivative's clock balance
  aims the top's registers 15 ps after the tiles' at FF on the placement's
  estimate. Routed, they come 5.6 ps after the tiles' at FF and 37.8 ps
  after them at SS on average (derivative layout 12, clock script).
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
- The tops' own cells are 24,349 (row core) and 25,220 (derivative) after
  routing, against the plan's 12,000; 953 and 2,387 of them are the
  router's slew buffers on nets into or over the tiles and macros.
- Each lane's tile side should stand under its tile (plan, Collector). The
  derivative's placement holds it there; in the row core the placer draws
  the tile sides toward the join at the middle (lane 0's about 200 um east
  of its tile's middle), and the row core has no such step yet.
- The tile places 29,150 cells, 150 over release 1.2's goal of 29,000 (its
  timing repair leaves 1,963 cells where release 1.3.1's left 1,566); no
  locked limit is touched, and the whole core stays under 258,000.
- The tile bench's power-up run covers one power-up state, with
  `gray_ready` held at 1 (`tb/README.rst`, Tile bench).
- `runs/worst-paths.rst` covers release 1.2's tile and row core and release
  1.3's derivative, not the later layouts, whose worst figures are in the
  tables above and in `runs/release-1.3.1.rst` and `runs/release-1.3.2.rst`.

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
