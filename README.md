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

**Status: signed off, release 1.1.** On a clean checkout of commit 6504fa4,
`make signoff` with the release bars built release 1.0, then the reverse-tone
ECO on its routed levels, and ran the sign-off command on all four
configurations and every project script on both sets of layouts
(`runs/release-1.1.rst`). It gave SIGNOFF PASS for `rast_tile` (30 checks), `rast_tile-tone` (30)
and `rast_core-tone` (32). `rast_core` passed every check but its planted
channel fault, which could not run in the command's copy of the project for
want of the floorplan database. With that file added to the fault's needs
(6042b58), the same clone's run of `rast_core` gave SIGNOFF PASS (32 checks).
Every project script passed on both sets of layouts. Release 1.0's layouts and
hand-off views came out equal to those handed off, so the figures below, which
are release 1.0's, stand for the released design. The ECO's figures are in
Release 1.1. Nothing is pending.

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
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | tile sign-off 7 (release 1.0, 19eb87c, tile layout 7) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at the release bars, 32 checks | top sign-off 7 (release 1.0, 19eb87c, top layout 13) |
| Clock, tile | 1.0 GHz at SS, hold at SS and FF, 5% OCV | setup +42.9 ps, hold +11.4 ps | tile sign-off 7 |
| Clock, top | as the tile | setup +119.1 ps, hold +11.6 ps (estimate) | top sign-off 7 |
| Throughput | at least 63 pixels per cycle | 63.67 | tile and top sign-off 7 (bench workload) |
| Tile cells | about 24,000 | 24,996 synthesized, 30,371 placed | tile sign-off 7 |
| Top own cells | about 12,000 | 15,604 synthesized, 31,585 placed (5,663 hold buffers) | top sign-off 7; hold buffers counted by `make handoff` on top layout 13 |
| Placed cells, whole core | about 204,000, corrected to about 275,000 (plan, Sizing) | 274,553 placed without taps, of them 213,169 synthesized logic | `make handoff` cell counts, tile layout 7 and top layout 13 |
| Evaluators per edge | 2 to 4 | 2 | tile synthesis (983bce3) |
| Tile utilization | 58% | 58.33% at the floorplan, 65.8% routed | tile layout 7, tile sign-off 7 |
| SLVT share | at most 25% of cells | tile 4.3%, top 0.1% synthesized | release 1.0 (Vt script) |
| Tile insertion and skew | 350 ps, 80 ps | 208.1 ps, 12.3 ps at SS (clock script) | tile layout 7 |
| Root to flop, skew across tiles | 595 ps, 100 ps | 524.4 ps, 20.0 ps at SS | top layout 13 (clock script) |
| Macro clock alignment | 30 ps from the tile's mean register arrival | 16.1 ps at SS, 5.4 ps at FF | top layout 13 (clock script) |
| Tile channels | at most 10 um | 5.22 um | top layout 13 (channel script) |
| Static drop, tile | 0.4% | 0.103% | tile sign-off 7 |
| Static drop, top | 1.6% | 1.449% on VDD (10.1 mV) at 346.4 mW (estimate) | top sign-off 7 |
| Liberty against the tile's arcs | 5 ps at SS, TT, FF | 0.4, 0.3, 0.3 ps over 1,836 figures | tile layout 7 (flat-timing script) |
| Liberty against the top's own arcs | 5 ps at SS, TT, FF (as the tile's) | 1.2, 0.6, 0.6 ps over 1,052 figures | top layout 13 (flat-timing script) |
| Models against flat timing | 10 ps at every boundary endpoint | 0.5 ps at SS, 0.3 ps at FF over 14,392 figures (both modes) | top layout 13 (flat-timing script) |
| Flat timing | no miss at SS and FF, both modes | setup +34.4 ps, hold +29.9 ps at SS; hold +12.0 ps at FF | top layout 13 (flat-timing script) |
| Scan shift | every chain shifts | 7 tile chains and 65 top chains (50,871 flops) pass | tile layout 7, top layout 13 (scan script) |
| Four-state reset | no control output unknown after reset | pass at the top RTL, the tile RTL and the routed tile | reset simulation, release 1.0 (frozen RTL, tile layout 7) |
| Hand-off views | rebuilt from committed files | LEF, Liberty, SDC, scan, supply and cell counts equal to a fresh build, 9 of 9 at each level | tile and top sign-off 7 (rebuilt check) |
| Own checks seen to fail | a planted fault for each | 4 of 4 at the tile, 5 of 5 at the top, nine checks in all | tile and top sign-off 7 (faults check) |
| Mutants caught | survivors get better tests | tile 90%, top 90% (90% in control logic at both) | tile and top sign-off 7 (default draw); other draws in Release 1.0 |

The closest margins are the top's static drop (1.449% against 1.6%), the
tile's hold (+11.4 ps), the top's and the flat hold at FF (+11.6 ps and
+12.0 ps), and the memory clocks' alignment (16.1 of 30 ps). Each is better
than in the previous whole runs (`runs/signoff-release.rst`). The worst
paths of every level, mode and corner, with what limits each class, are in
`runs/worst-paths.rst`.

## Release 1.0

Release 1.0 is commit 19eb87c. The tag `v1.0` marks the commit that adds
its records, whose design, testbench and flow files are those of 19eb87c. It
adds to the design signed off at 68ee90a the hand-off views of both levels,
the top's own timing views and their check, a planted fault for each of the
project's own checks, the completed integration notes and the corrected
planned size. The RTL, constraints and layout scripts did not change, and the
release's layouts (tile layout 7, top layout 13) equal tile layout 6 and top
layout 12 DEF for DEF.

- **Clean build.** On a fresh clone of 19eb87c with an empty build folder,
  `make signoff` built both levels to GDS, ECOs included, with every view,
  and every project script passed. Its first call asked the sign-off command
  for `--record` with `--release`, which the command refuses ("write it in a
  run of your own"), so its two sign-off calls stopped at once. The second
  call, `make signoff SIGNOFF_FLAGS="--release -j 10"`, found nothing to
  rebuild, ran the sign-off command with the release bars on both levels and
  the scripts again.
- **Verdicts.** SIGNOFF PASS `rast_tile`, 30 checks (tile sign-off 7), and
  SIGNOFF PASS `rast_core`, 32 checks (top sign-off 7). Under the release
  bars nothing may stand open and every planted fault is tried: 4 of 4 at the
  tile and 5 of 5 at the top failed their check. The committed hand-off
  views equalled the fresh build, 9 of 9 at each level. The record check
  found every main figure within 2% of `runs/signoff.csv`, and they are the
  same to the digits recorded there, so that file stands as the release's
  record.
- **Hand-off.** `make handoff` builds every view of both levels from the
  committed files (`doc/integration.rst`, Hand-off views). The text views
  and `handoff/MANIFEST`, with every view's checksum and the commit and run
  that built it, are committed under `handoff/`.
- **Review draws.** Each level was also run with `--only drc,mutants` at
  `--seed 2` and `--seed 3`, each with its own output folder. The windows and
  mutants that each draw covered are listed in `runs/review-draws.csv`
  (written by `scripts/review_draws.py`). The three draws of each level
  together covered 67 of the tile's 91 windows and about 473 of the top's
  1,296.

| Draw | DRC windows | Mutants caught, all | Mutants caught, control | Verdict |
|---|---|---|---|---|
| tile, release draw | 36 of 91, no violation | 27 of 30 (90%) | 18 of 20 (90%) | pass |
| tile, seed 2 | 36 of 91, no violation | 26 of 30 (86.7%), 1 more proved equivalent | 20 of 20 (100%) | pass |
| tile, seed 3 | 36 of 91, no violation | 24 of 30 (80%, under the 85% bar), 1 more proved equivalent | 19 of 20 (95%) | fail (mutants) |
| top, release draw | 260 of 1,296, no violation | 27 of 30 (90%), 1 more proved equivalent | 18 of 20 (90%) | pass |
| top, seed 2 | 260 of 1,296, no violation | 29 of 30 (96.7%), 1 more proved equivalent | 18 of 20 (90%), 1 more proved equivalent | pass |
| top, seed 3 | 260 of 1,296, no violation | 26 of 30 (86.7%), 2 more set aside by rule, 1 proved equivalent | 18 of 20 (90%) | pass |

Closed at this release: both levels signed off at the release bars from a
clean checkout, the hand-off views and notes, a planted fault for every
project check, and the placed size against the estimate. Open: the items
below, and the survivors of the seed 3 draw at the tile, which the testbench
does not yet catch.

## After release 1.0

The testbench gained a gray step run, a stricter throughput bar (the locked
63 pixels per cycle), a lower bound on the fabric port's reopen edge and a
second core reset draw (commit 768cdc3, `runs/bench-after-release.rst`).
A probe had found that the testbench judged a beat that a short core reset
pulse still lets out after the pin rises. The design was right, and the
interface specification now gives the edge count. With the new testbench
the tile's `--seed 3` draw catches 27 of 30 mutants (90%) and its
`--seed 2` draw 29 of 30, and the default draws, the bench and the gate-level
runs pass at both levels (`make ci` on a clean clone, 11 passed in
19 minutes, and `--only gatesim`). The RTL, the flow and
the layouts are those of release 1.0, and so are its sign-off figures.

## Release 1.1

Release 1.1 adds reverse tone (plan, Merge, gray and error bound): where bit
k of a band's tone mask is set, tile k's lane carries the gray level of
4096 - c, so a mask of either polarity is written from the same fractured
data. It is a functional ECO on release 1.0's routed tile and top, which make
still rebuilds from the frozen sources DEF for DEF. The RTL, model and
testbench changes are patches in `eco/reverse_tone/`, which make applies to a
copy of the sources, and the layout change is a pair of scripted stages at
each level (`eco/reverse_tone/README.rst`, `runs/eco-reverse-tone.rst`).
The ECO has its own sign-off configurations, `rast_tile-tone` and
`rast_core-tone`, with the same locked limits, a frozen table whose start is
the released level, and its own goals.

**Clean build.** On a fresh clone of 6504fa4 with an empty build folder,
`make signoff SIGNOFF_FLAGS="--release -j 14"` built release 1.0 and the ECO
and ran the release bars on all four configurations and the project's scripts
on both sets of layouts (`runs/release-1.1.rst`). Release 1.0's layouts and
views came out as handed off, and the ECO's equal tile and top ECO layout 1.
SIGNOFF PASS `rast_tile` (30 checks), `rast_tile-tone` (30) and
`rast_core-tone` (32); `rast_core` then gave SIGNOFF PASS (32 checks) once
its channel fault named the file that the command's copy had left out
(6042b58). The tag `v1.1` marks the commit that adds these records.

The figures come from tile and top ECO sign-off 1, which the release run's
record check found again within 2%, unless a row names another run.

| Figure | Goal or limit | Tile | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | SIGNOFF PASS at the release bars, 32 checks | release 1.1 (tile and top ECO sign-off 2) |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 7 of 7 | 7 of 7 | tile and top ECO sign-off 1 |
| Cells moved | 0 | 0 | 0 | tile and top ECO sign-off 1 |
| Cells added net of those removed | at most 1,000 (tile), 200 (top) | 283 (880 added, 597 removed) | 146 (158 added, 12 removed) | tile and top ECO sign-off 1 |
| Nets routed again | recorded | 2,105 | 275 | tile and top ECO sign-off 1 |
| Setup, hold | no miss at SS and FF | +29.8 ps, +11.4 ps | +85.3 ps, +10.6 ps (estimate) | tile and top ECO sign-off 1 |
| Throughput, reverse tone | at least 63 pixels per cycle | 63.67 | 63.67 | tile and top ECO sign-off 1 |
| Power, static drop | drop 0.4% (tile), 1.6% (top) | 12.91 mW, 0.103% | 346.5 mW, 1.449% (estimates) | tile and top ECO sign-off 1 |
| Tile LEF | equal to release 1.0's | equal | | `make tone-tile-views` |
| Liberty against arcs | 5 ps at SS, TT, FF | 0.4, 0.3, 0.3 ps | 1.2, 0.6, 0.6 ps | ECO checks (flat-timing script) |
| Models against flat timing | 10 ps | | 0.5 ps at SS, 0.4 ps at FF | ECO checks |
| Flat timing | no miss | | setup +16.0 ps, hold +29.9 ps at SS, +11.1 ps at FF | ECO checks |
| Clocks | 350/80 ps (tile), 595/100 ps, 30 ps macros (top) | 209.0 ps, 13.2 ps | 524.4 ps, 20.9 ps, macros 16.2 ps | ECO checks (clock script) |
| Scan shift, reset simulation | every chain; every tone register known | 7 chains | 65 chains; reset pass | ECO checks |
| Mutants caught | 85% (70% control) | 27 to 28 of 30 over seeds 1 to 3 | 27 to 29 of 30 over seeds 1 to 3 | ECO testbench draws |

The review rows of the ECO plan (E1 to E6, `doc/design_review.rst`) each
name their run. The hand-off views of release 1.1 are committed under
`handoff/reverse_tone/`, and release 1.0's under `handoff/` stay as they were
handed off. CI runs the ECO configurations' bench checks in place of the
released ones (`make ci` on a clean clone, 14 passed in 19 minutes 21
seconds).

Closed at this release: the reverse-tone function, specified and reviewed,
with its testbench runs; the ECO stages at both levels with the released
cells frozen; the ECO's sign-off at both levels; the project's checks on the
ECO'd layouts; both sets of hand-off views. Open: the items below.

## Open items

`tb/pending` is empty. Limits of what was checked, and known weaknesses:

- Release 1.1: the top's scan chain 57 holds the feeder's clock groups and
  takes all 33 of the ECO's new top flops, so it grows from 777 to 810 flops,
  over the 800 that the top's scan stage allows its own chains. Shift time
  grows by 4% and the scan shift simulation passes.
- Release 1.1: the tile's held, band and drain tone registers are written
  before they are read after a reset, so a lost reset on any of them shows at
  no port. The four-state reset simulation finds every tone register known
  after reset in the RTL of both levels and in the routed tile, and the
  routed top is not simulated from reset, as in release 1.0.
- Release 1.1: the ECO's tile mutant "bit 15 of 4096 - c stuck at 0" survives
  its seed 2 draw. It is equivalent in the core, since stored coverage never
  exceeds 4096, but the tile's prover takes the read data as free.

- The memories have typical-only views, so timing that touches them, power
  and the static drop are estimates.
- The sign-off command counts each memory's kit view, which charges
  1.345 pJ for every clock edge at each clock pin, and adds the
  specification's 1.5 mW or 3 mW on top. Of the top's 346.4 mW, 182 mW is
  that view power, and the top's own cells draw 7.1 mW
  (`runs/top-power.rst`). The drop is judged at the overstated figure, and
  passes. The command offers no way to count the specification's figure
  alone, so no check stands for it.
- The sign-off command's DRC ran on 260 of the top's 1,296 windows and 36 of
  the tile's 91; another `--seed` draws others. Its LVS traces metal to pins
  and extracts no devices, since the kit has no LVS deck.
- Five tile mutants and five top mutants survive. Each is listed in
  `tb/README.rst` with the reason that no run sees it: most only widen a
  clock gate's enable, and two are equivalent.
- The review draw with `--seed 3` at the tile failed the mutation bar at
  release 1.0 (24 of 30, 80%). With the testbench of 768cdc3 it catches 27
  of 30 (90%). Its survivors, and those of the other draws, are listed in
  `tb/README.rst` with the reason that no run sees them.
- The top's own cells are 31,585 after routing against the plan's 12,000.
  5,663 are hold buffers, most of them on transfers between wide gated
  registers (the join's skid buffer, the lane FIFOs, the fabric FIFO) and on
  the memories' 50 ps input hold, repaired to a 10 ps margin
  (`runs/top-hold-repair.rst`).
- The top's registers are balanced to the tiles' at FF and come 26 ps after
  them at SS, which costs the top 22 ps of setup against top layout 9.
- The bank SRAMs and register files are clocked by hand-hung buffers aimed
  5 ps ahead of their registers, and each stage widens the core clock
  outputs' hold budget by the tiles' lead at FF, which it measures on each
  layout.

## Building

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off; the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`;
OpenROAD, Verilator and ImageMagick's `convert`; and the ASAP7 platform under
`$FLOW_HOME`. Everything that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, synthesis, Vt mix, tile placement, equivalence of the placed tile, floorplan check, constraint checks before routing at both levels, the ECO patches applied, linted and synthesized, and the ECO configurations' lock, design, bench, coverage and mutant checks at both levels |
| `make synth-tile`, `make synth-core` | synthesis at 1.0 GHz |
| `make place-tile`, `make final-tile`, `make tile-views` | tile layout, GDS, LEF and Liberty at SS, TT and FF |
| `make place-core`, `make cts-core`, `make grt-core`, `make route-core`, `make final-core` | top layout stages, the hold ECO on the routed top, and the merged GDS |
| `make check-clocks`, `make check-channels`, `make flat-timing` | clock, channel and flat-timing checks that the sign-off command does not make |
| `make scan-sim-tile`, `make scan-sim-core`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with their manifest; `make handoff-commit` copies the small text views and the manifest into `handoff/` |
| `make eco-source`, `make synth-tone` | the reverse-tone ECO's patched sources and their synthesis |
| `make eco-tile`, `make tone-tile-views`, `make eco-core`, `make tone-core-views` | the ECO stages on the released routed tile and top, and the ECO'd levels' GDS, LEF and Liberty |
| `make eco-checks`, `make eco-frozen` | the project's own checks on the ECO'd layouts, and the frozen tables held to the ECO stages' lists |
| `make signoff` | release 1.0 and the ECO from a clean checkout to GDS, the hand-off views of both, the sign-off command on all four configurations, and the project's own checks on both sets of layouts |
| `make doc-images` | the pictures in `doc/images` |

## Documents

- `doc/plan.rst`: the specification, with the formats, the area arithmetic,
  the tile and top, resets, sizing and throughput.
- `doc/interface.rst`: what the ports show, fully enough to verify from.
- `doc/integration.rst`: the hand-off notes: pins, budgets, clock latency,
  reset, scan, power, corners, the views and the known limits.
- `handoff/`: the committed text views of both levels and their manifest,
  release 1.0's at the top and the reverse-tone ECO's in
  `handoff/reverse_tone/`.
- `eco/reverse_tone/README.rst`: the reverse-tone ECO, its patches, stages
  and testbench.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench, its runs and its known weaknesses.
- `runs/`: the run table, a record of each run that decided something, and
  `signoff.csv` with the recorded sign-off figures.
