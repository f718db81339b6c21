Runs
====

One row per run that decided something. Slack and hold are worst slack at
SS (setup) and at SS or FF (hold) with 5% OCV and the specification's
uncertainty, as the flow's own timer reports them after each stage. Overflow
is global-route overflow in gcell edges, and DRC is the router's violation
count. Area is the cell area from the stage's report. A record of each run is
in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile synthesis, three evaluator counts
     - 983bce3
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 3,668
     - ``synth-quad-evals.rst``
   * - tile layout 1
     - working tree before 983bce3
     - route
     - -21.6
     - -38.3
     - +8.9
     - 0
     - 0
     -
     - ``tile-layout-prefix.rst``
   * - tile layout 2
     - 878272d
     - route
     - +47.1
     - 0
     - +9.3
     - 0
     - 0
     - 4,544
     - ``tile-layout-prefix.rst``
   * - tile layout 3
     - 5ce05e1
     - route, views
     - +30.2
     - 0
     - +9.4
     - 0
     - 0
     - 4,544
     - ``tile-signoff-partial.rst``
   * - tile sign-off, timing, layout, decks, logic
     - 5ce05e1
     - sign-off groups
     - see record
     -
     -
     -
     - 0
     -
     - ``tile-signoff-partial.rst``
   * - top layout 1
     - 878272d
     - global route
     - -1556.4
     - -1,304,317
     - -39.9
     - 2
     - 4,636 (trial route)
     - 75,748
     - ``top-layout-first.rst``
   * - testbench, ten runs
     - e40a96a
     - bench
     -
     -
     -
     -
     -
     -
     - ``bench-throughput.rst``
   * - tile sign-off, whole run 1
     - 533a4e5, layout of 469b27f
     - sign-off
     - +25.4
     - 0
     - +8.5
     -
     - 0
     - 4,531
     - ``tile-signoff-whole-1.rst``
   * - tile layout 4
     - 533a4e5, flow of 469b27f
     - route, views
     - +21.3
     - 0
     - +9.5
     - 6
     - 0
     - 4,557
     - ``tile-signoff-whole-2.rst``
   * - tile sign-off, whole run 2 (SIGNOFF PASS)
     - 533a4e5 and 32e30db, layout of 469b27f
     - sign-off
     - +25.4
     - 0
     - +8.5
     -
     - 0
     - 4,531
     - ``tile-signoff-whole-2.rst``
   * - top layout 2
     - 469b27f
     - route, GDS
     - +55.9
     - 0
     - +7.2
     - 2
     - 9
     - 5,154
     - ``top-layout-routed.rst``
   * - tile layout 5
     - 463530b, flow of 9c4f407
     - route, views
     - +35.0
     - 0
     - +7.2
     - 0
     - 0
     - 4,556
     - ``tile-signoff-whole-3.rst``
   * - tile sign-off, whole run 3 (SIGNOFF PASS)
     - 463530b, layout of 9c4f407
     - sign-off
     - +43.1
     - 0
     - +8.8
     -
     - 0
     - 4,530
     - ``tile-signoff-whole-3.rst``
   * - top layout 3
     - 8b402d3
     - route, GDS
     - +66.9
     - 0
     - +6.2
     - 1
     - 0
     -
     - ``top-layout-closure.rst``
   * - top layout 4
     - 8b402d3, bank clocks aimed 65 ps early
     - route, GDS
     - +71.7
     - 0
     - +5.9
     - 1
     - 0
     -
     - ``top-layout-closure.rst``
   * - top layout 5
     - 180439b
     - route, GDS
     - +77.5
     - 0
     - +6.4
     - 1
     - 0
     - 4,820
     - ``top-layout-closure.rst``
   * - top layout 6
     - 72844bd
     - route, hold ECO, GDS
     - +145.3
     - 0
     - +9.4
     - 1
     - 0
     -
     - ``top-layout-closure.rst``
   * - top layout 7
     - 72844bd, every core output tightened
     - route, hold ECO, GDS
     - +123.1
     - 0
     - +9.3
     - 1
     - 0
     -
     - ``top-layout-closure.rst``
   * - top layout 8
     - 94959bc
     - route, hold ECO, GDS
     - +123.1
     - 0
     - +7.0
     - 1
     - 0
     - 4,991
     - ``top-layout-closure.rst``
   * - top layout 9
     - ace3bba
     - route, hold ECO, GDS
     - +123.0
     - 0
     - +9.2
     - 1
     - 0
     - 4,997
     - ``top-layout-closure.rst``
   * - tile sign-off, whole run 4 (SIGNOFF PASS)
     - 463530b, bench 79fb33c, layout of 9c4f407
     - sign-off
     - +43.1
     - 0
     - +8.8
     -
     - 0
     - 4,530
     - ``tile-signoff-whole-3.rst``
   * - top sign-off, whole run 1 (stopped)
     - layout of 180439b
     - sign-off, partial
     -
     -
     -
     -
     -
     -
     - ``top-signoff-whole.rst``
   * - top sign-off, whole run 2 (FAIL)
     - layout of 94959bc
     - sign-off
     - +142.3
     - 0
     - +8.1
     -
     - 0
     - 4,991
     - ``top-signoff-whole.rst``
   * - top sign-off, whole run 3 (FAIL on levels)
     - layout of ace3bba
     - sign-off
     - +141.3
     - 0
     - +8.7
     -
     - 0
     - 4,998
     - ``top-signoff-whole.rst``
   * - top sign-off, whole run 4 (FAIL on levels)
     - layout of ace3bba
     - sign-off
     - +141.3
     - 0
     - +8.7
     -
     - 0
     - 4,998
     - ``top-signoff-whole.rst``
   * - top sign-off, whole run 5 (FAIL on the drop)
     - layout of ace3bba
     - sign-off
     - +141.3
     - 0
     - +8.7
     -
     - 0
     - 4,998
     - ``top-signoff-whole.rst``
   * - top layout 10
     - f5131ab
     - route, hold ECO, GDS, power and drop
     - +114.9
     - 0
     - +9.5
     - 1
     - 0
     -
     - ``top-signoff-whole.rst``
   * - scan shift and reset simulations
     - 09d7c9f and later
     - simulation
     -
     -
     -
     -
     -
     -
     - ``dft-simulations.rst``
   * - tile layout 6
     - 741c4ed
     - route, hold ECO, views
     - +34.1
     - 0
     - +12.0
     - 0
     - 0
     - 4,599
     - ``tile-eco.rst``
   * - tile sign-off, whole run 5 (SIGNOFF PASS)
     - layout of 741c4ed
     - sign-off
     - +42.9
     - 0
     - +11.4
     -
     - 0
     - 4,574
     - ``tile-eco.rst``
   * - top layout 10r (flow of 33ce049 on tile layout 6 before its ECO)
     - 33ce049
     - route, hold ECO, GDS, power
     - +114.9
     - 0
     - +9.5
     -
     - 0
     - 76,112
     - ``top-hold-repair.rst``, ``top-power.rst``
   * - top layout 11
     - c21520f
     - route, hold ECO, GDS, power, sign-off groups but DRC
     - +97.8
     - 0
     - +7.4
     -
     - 0
     - 75,738
     - ``top-hold-repair.rst``, ``top-power.rst``
   * - top layout 12
     - b40953c
     - route, hold ECO, GDS, slack
     - +97.8
     - 0
     - +12.6
     -
     - 0
     - 75,831
     - ``top-hold-repair.rst``
   * - tile sign-off 6 and top sign-off 6 (make signoff, SIGNOFF PASS at both levels)
     - clean clone of 68ee90a
     - sign-off, project scripts
     - +42.9, +119.1
     - 0
     - +11.4, +11.6
     -
     - 0
     - 4,574, 4,721
     - ``signoff-release.rst``, ``worst-paths.rst``
   * - testbench, fabric reset bound and mutation check
     - 2d4d40c
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - ``fab-reset-bound.rst``
   * - planted faults and rebuilt views, partial sign-off runs
     - working tree before 4ca8fdb
     - rebuilt, faults
     -
     -
     -
     -
     -
     -
     - ``release-1.0.rst``
   * - tile layout 7, top layout 13, tile sign-off 7 and top sign-off 7 (release 1.0, SIGNOFF PASS at the release bars)
     - clean clone of 19eb87c
     - sign-off, hand-off views, project scripts
     - +42.9, +119.1
     - 0
     - +11.4, +11.6
     -
     - 0
     - 4,574, 4,721
     - ``release-1.0.rst``
   * - review draws, seeds 2 and 3 at both levels
     - release build of 19eb87c
     - drc, mutants
     -
     -
     -
     -
     - 0
     -
     - ``release-1.0.rst``, ``review-draws.csv``
   * - testbench after release 1.0: gate-level runs and review draws again
     - 768cdc3
     - bench, coverage, mutants, gatesim
     -
     -
     -
     -
     -
     -
     - ``bench-after-release.rst``
   * - reverse-tone ECO: tile and top ECO layout 1, tile and top ECO sign-off 1
     - 32d9231, testbench 0c8c902
     - ECO stages on the released routed levels, sign-off with ``--record``
     - +29.8 (tile), +85.3 (top)
     - 0
     - +11.4 (tile), +10.6 (top)
     -
     - 0
     - 4613.1 (tile)
     - ``eco-reverse-tone.rst``
   * - release 1.1: make signoff with the release bars on a clean clone
     - 6504fa4, 6042b58
     - sign-off of all four configurations, project scripts on both sets of layouts
     - as the ECO sign-off 1 and release 1.0
     - 0
     -
     -
     - 0
     -
     - ``release-1.1.rst``
   * - tile layout 8: the new sources on release 1.0's flow
     - RTL of 68eea4b on release 1.0's flow
     - routed tile, power
     - +28.0
     - 0
     - +12.0
     -
     - 0
     - 4605
     - ``release-1.2-layout.rst``
   * - tile layout 9, top layout 14: gate-group chains, chain order, hold padding, leakage stage
     - intermediate flow, not kept in the history
     - routed tile and top, tile power
     - +20.2 (tile), -3.2 (top)
     - 0 (tile), -8.8 (top)
     - +12.8 (tile), +10.2 (top)
     -
     - 0
     - 4508 (tile)
     - ``release-1.2-layout.rst``
   * - tile layout 10: memory port buffers, chain ends at the ports
     - intermediate flow, not kept in the history
     - routed tile, power
     - +20.2
     - 0
     - +12.6
     -
     - 0
     -
     - ``release-1.2-layout.rst``
   * - tile layout 12: RVT clock tree
     - intermediate flow, not kept in the history
     - routed tile, power; the top's tree stage stopped at 600.9 ps root to flop
     - +20.2
     - 0
     - +12.2
     -
     - 0
     -
     - ``release-1.2-layout.rst``
   * - tile layout 13, top layout 15, tile sign-off 8, top sign-off 8
     - intermediate flow, not kept in the history
     - routed levels, sign-off (tile failed electrical on scan_en's port buffer, top failed crossings in shift mode)
     - +26.2 (tile)
     - 0
     - +11.8 (tile)
     -
     - 0
     - 4477.2 (tile)
     - ``release-1.2-layout.rst``
   * - tile layout 14, top layout 16, tile sign-off 9 and top sign-off 9 (with ``--record``), project scripts
     - the flow of 002fcd4 (intermediate commits, not kept in the history)
     - routed levels, hand-off views, sign-off of the main figures, every project script
     - +28.5 (tile), +20.7 (top)
     - 0
     - +12.3 (tile), +5.2 (top)
     -
     - 0
     - 4462.3 (tile)
     - ``release-1.2-layout.rst``
   * - tile sign-off 10, top sign-off 10 (power renewed with ``--record``)
     - the flow of 002fcd4 (intermediate commits, not kept in the history)
     - full tile sign-off at the normal bars (SIGNOFF PASS, 30 checks), then the top's power with the tiles counted
     - +28.5 (tile)
     - 0
     - +12.3 (tile)
     -
     - 0
     - 4462.3 (tile)
     - ``release-1.2.rst``
   * - tile sign-off 11 and top sign-off 11 at the release bars on a clean clone
     - intermediate commits, not kept in the history (flow of 002fcd4)
     - build, hand-off views, sign-off of both levels, project scripts
     - +28.5 (tile), +20.7 (top)
     - 0
     - +12.3 (tile), +5.2 (top)
     -
     - 0
     - 4462.3 (tile), 4244.1 (top)
     - ``release-1.2.rst``
   * - tile sign-off 12, top sign-off 12: release bars on a clean clone, and the project scripts
     - 4ea126f (figures of acf84fb)
     - build, hand-off views, sign-off of both levels (SIGNOFF PASS), project scripts (flat timing failed on a race between its own sessions, then passed with b2938fb)
     - +28.5 (tile), +20.7 (top)
     - 0
     - +12.3 (tile), +5.2 (top)
     -
     - 0
     - 4462.3 (tile), 4244.1 (top)
     - ``release-1.2.rst``
   * - release 1.2: tile sign-off 13 and top sign-off 13 at the release bars on a clean clone
     - b2938fb
     - build, hand-off views, sign-off of both levels, project scripts
     - +28.5 (tile), +20.7 (top)
     - 0
     - +12.3 (tile), +5.2 (top)
     -
     - 0
     - 4462.3 (tile), 4244.1 (top)
     - ``release-1.2.rst``
   * - tile sign-off 14, top sign-off 14 (``--record``)
     - b2938fb, layouts of run 12
     - full sign-off of both levels at the normal bars, figures recorded
     - +28.5 (tile), +20.7 (top)
     - 0
     - +12.3 (tile), +5.2 (top)
     -
     - 0
     - 4462.3 (tile), 4244.1 (top)
     - ``release-1.2.rst``
   * - derivative layout 1
     - intermediate scripts, kept in their final form in df2e286
     - route; the final extraction stopped on 23 shorts at the tiles' edges
     - -32.3
     - -37.2
     - +8.9
     - 0
     - 94
     - 75,430 with the macros
     - ``release-1.3-layout.rst``
   * - derivative layout 2
     - intermediate scripts (grid halo around the tiles, repeater runs for ports over 90 um from their pins)
     - final
     - -21.2
     - -195.5
     - +13.3
     - 0
     - 0
     -
     - ``release-1.3-layout.rst``
   * - derivative layout 3
     - intermediate scripts (runs for every chain port, routed timing on OpenROAD's extraction)
     - final
     - -0.6
     - -0.6
     - +10.5
     - 0
     - 0
     -
     - ``release-1.3-layout.rst``
   * - derivative layout 4, derivative sign-off 1
     - df2e286 (balance aimed 15 ps ahead)
     - final, hand-off views, whole sign-off (failed: VSS drop 1.99%, levels and record, see record)
     - +20.6
     - 0
     - +10.4
     - 0
     - 0
     - 75,385 with the macros
     - ``release-1.3-layout.rst``
   * - top sign-off 15
     - top layout 16's routed database through the hold ECO and leakage stage of 92224e0
     - whole sign-off of the row core (failed levels and record: the tile's GDS had been streamed again)
     - +20.5
     - 0
     - +12.4
     -
     - 0
     - 4245.8
     - ``top-hold-fast.rst``
   * - derivative layout 5, top layout 17, project scripts
     - 084e431 (edge pads, output paths kept out of the leakage stage)
     - final, hand-off views, every project script on both tops
     - +20.6 (derivative), +20.6 (row core)
     - 0
     - +10.4 (derivative), +10.5 (row core)
     - 0
     - 0
     - 75,385 (derivative), 75,356 (row core) with the macros
     - ``release-1.3-layout.rst``
   * - derivative sign-off 2 (``--record``)
     - 11a141b, derivative layout 5
     - whole sign-off at the normal bars, SIGNOFF PASS (31 checks), figures recorded
     - +20.6
     - 0
     - +10.4
     -
     - 0
     - 4237.5
     - ``release-1.3-layout.rst``
   * - release 1.3: tile sign-off 15, top sign-off 16 and derivative sign-off 3 at the release bars on a clean clone
     - built from 5284973, judged at 45ab4fc (records and CI steps only after 5284973)
     - build, hand-off views, sign-off of all three configurations (SIGNOFF PASS), every project script
     - +28.5 (tile), +22.8 (row core), +20.6 (derivative)
     - 0
     - +12.3 (tile), +12.4 (row core), +10.4 (derivative)
     -
     - 0
     - 4462.3 (tile), 4245.8 (row core), 4237.5 (derivative)
     - ``release-1.3.rst``
   * - testbench: the five port faults' runs on release 1.3's RTL and on the mended RTL
     - 7d356be (release 1.3's RTL), 51d2ca7
     - bench (six new runs, each failing before and passing after)
     -
     -
     -
     -
     -
     -
     - ``release-1.3.1.rst``
   * - tile layout 15, top layout 18, derivative layout 6
     - 51d2ca7
     - final, hand-off views
     - +20.0 (tile), +20.5 (row core), +21.0 (derivative)
     - 0
     - +12.2 (tile), +12.7 (row core), +11.8 (derivative)
     -
     - 0
     - 4458.0 (tile), 4195.2 (row core), 4235.3 (derivative)
     - ``release-1.3.1.rst``
   * - tile sign-off 16, top sign-off 17, derivative sign-off 4 (``--record``), project scripts
     - 2b5598c (layouts of 51d2ca7)
     - whole sign-off at the normal bars, SIGNOFF PASS at all three levels, figures recorded; every project script
     - +27.6 (tile), +20.8 (row core), +20.8 (derivative)
     - 0
     - +12.2 (tile), +13.2 (row core), +11.8 (derivative)
     -
     - 0
     - 4458.0 (tile), 4195.2 (row core), 4235.3 (derivative)
     - ``release-1.3.1.rst``
   * - release runs on clean clones of 21d3864 and 91a5b74 (both stopped in the tile's sign-off)
     - 21d3864, 91a5b74
     - build (the first's layouts equal to 51d2ca7's, DEF for DEF), tile sign-off; the second failed the design check on sixteen bench runs
     -
     -
     -
     -
     -
     -
     - ``release-1.3.1.rst``
   * - release 1.3.1: tile sign-off 17, top sign-off 18 and derivative sign-off 5 at the release bars on a clean clone
     - b41333e
     - build, hand-off views, sign-off of all three configurations (SIGNOFF PASS), every project script
     - +27.6 (tile), +20.8 (row core), +20.8 (derivative)
     - 0
     - +12.2 (tile), +13.2 (row core), +11.8 (derivative)
     -
     - 0
     - 4458.0 (tile), 4195.2 (row core), 4235.3 (derivative)
     - ``release-1.3.1.rst``
   * - testbench: the tile bench's power-up run on release 1.3.1's RTL and on the mended RTL
     - a166468 (release 1.3.1's RTL), 1341b6b
     - bench (fails before the drain gate mend, passes after it)
     -
     -
     -
     -
     -
     -
     - ``release-1.3.2.rst``
   * - tile layout 16, top layout 19, derivative layout 7
     - 5d060b2
     - final, hand-off views; the tile's clock stage placed the die again and moved its port buffers
     - +19.8 (tile), +20.1 (row core), +20.4 (derivative)
     - 0
     - +12.3 (tile), +10.7 (row core), +13.9 (derivative)
     - 0
     - 0
     - 4543 (tile, flow's report)
     - ``release-1.3.2.rst``
   * - tile layout 17, top layout 20, derivative layout 8
     - f082328
     - final, hand-off views
     - +20.0 (tile), +20.2 (row core), +20.5 (derivative)
     - 0
     - +12.3 (tile), +12.5 (row core), +12.1 (derivative)
     - 0
     - 0
     - 4550, 75273, 75394 (flow's reports, macros included at the tops)
     - ``release-1.3.2.rst``
   * - tile sign-off 18, top sign-off 19, derivative sign-off 6 (``--record``), project scripts
     - 89428c0 (layouts of f082328)
     - whole sign-off: SIGNOFF PASS for the tile and the row core, SIGNOFF FAIL for the derivative on its crossing check (a synchronizer's first stage feeding two flops in shift); every project script passed
     - +27.4 (tile), +20.3 (row core), +22.2 (derivative)
     - 0
     - +12.1 (tile), +11.6 (row core), +12.1 (derivative)
     -
     - 0
     - 4524.3 (tile), 4163.4 (row core), 4247.0 (derivative)
     - ``release-1.3.2.rst``
   * - top layout 21, derivative layout 9
     - 344a044
     - final; the row core's timing held, the derivative missed setup by 18.2 ps in the flow's timer
     - +24.0 (row core), -18.2 (derivative)
     - -50.2 (derivative)
     - +12.3 (row core), +11.3 (derivative)
     - 0
     - 0
     - 75260, 75393 (flow's reports)
     - ``release-1.3.2.rst``
   * - derivative layout 10
     - 2b27e55
     - final, hand-off views
     - +20.3
     - 0
     - +13.5
     - 0
     - 0
     - 75414 (flow's report)
     - ``release-1.3.2.rst``
   * - tile sign-off 19, top sign-off 20, derivative sign-off 7 (``--record``), project scripts
     - a70f599 (tile layout 17, top layout 21, derivative layout 10)
     - whole sign-off, SIGNOFF PASS at all three levels; the derivative's flat-timing script failed at SS on the router's extraction (-9.7 ps), every other script passed
     - +27.4 (tile), +24.1 (row core), +20.6 (derivative)
     - 0
     - +12.1 (tile), +11.4 (row core), +13.5 (derivative)
     -
     - 0
     - 4524.3 (tile), 4149.7 (row core), 4266.4 (derivative)
     - ``release-1.3.2.rst``
   * - derivative layout 11
     - working tree after 2b27e55
     - final; lanes' mask hops and last credit stages held too, logic left behind (-16.0 ps on the router's extraction)
     - +14.8
     - 0
     - +12.1
     - 0
     - 0
     -
     - ``release-1.3.2.rst``
   * - derivative layout 12
     - 4373533
     - final, hand-off views
     - +21.9
     - 0
     - +11.8
     - 0
     - 0
     - 75428 (flow's report)
     - ``release-1.3.2.rst``
   * - derivative sign-off 8 (``--record``), the derivative's project scripts
     - d5d5cee (derivative layout 12)
     - whole sign-off, SIGNOFF FAIL on the shared shift-mode FIFO crossing entry alone (moved to the row core in d16c611, after which the check passed); every derivative script passed
     - +22.0
     - 0
     - +11.8
     -
     - 0
     - 4280.7
     - ``release-1.3.2.rst``
   * - first release run on a clean clone of 2426880 (stopped after the tile's sign-off)
     - 2426880
     - build (layouts equal to the working checkout's, DEF for DEF), tile sign-off with no lock to compare
     -
     -
     -
     -
     -
     -
     - ``release-1.3.2.rst``
   * - release 1.3.2: tile sign-off 20, top sign-off 21 and derivative sign-off 9 at the release bars on a clean clone
     - 424041f
     - build, hand-off views, sign-off of all three configurations (SIGNOFF PASS), every project script
     - +27.4 (tile), +24.1 (row core), +22.0 (derivative)
     - 0
     - +12.1 (tile), +11.4 (row core), +11.8 (derivative)
     -
     - 0
     - 4524.3 (tile), 4149.7 (row core), 4280.7 (derivative)
     - ``release-1.3.2.rst``
   * - testbench: ``core_reset`` against the bin loader's pending-mask flag without its reset
     - fd2ffaf, RTL copy with the fault
     - bench on the RTL (both seeds fail with the fault, pass without it)
     -
     -
     -
     -
     -
     -
     - ``pending-mask-reset.rst``
   * - tile sign-off 21, top sign-off 22 and derivative sign-off 10 at the release bars on a clean clone
     - fd2ffaf (tile layout 17, top layout 21, derivative layout 12, built again)
     - build, hand-off views, sign-off of all three configurations (SIGNOFF PASS), every project script
     - +27.4 (tile), +24.1 (row core), +22.0 (derivative)
     - 0
     - +12.1 (tile), +11.4 (row core), +11.8 (derivative)
     -
     - 0
     - 4524.3 (tile), 4149.7 (row core), 4280.7 (derivative)
     - ``pending-mask-reset.rst``
