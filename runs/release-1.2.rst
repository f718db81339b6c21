Release 1.2
===========

Release 1.2 is both levels built again from RTL with reverse tone in the
sources (``runs/release-1.2-layout.rst``). Its layouts are tile layout 14
and top layout 16, built by the flow of commit 002fcd4.

Run
---

On a fresh clone of b2938fb whose build folder started empty, ``make signoff
SIGNOFF_FLAGS=--release`` synthesized both levels, laid out the tile and the
top to GDS with their hold and leakage stages, wrote both levels' views and
the hand-off views, ran the sign-off command with the release bars on
``rast_tile`` and then ``rast_core`` (tile sign-off 13 and top sign-off 13),
and ran the project's scripts, in 62 minutes 27 seconds, beside the
recording runs below. The build half took about 15 minutes.

The layouts came out equal to tile layout 14 and top layout 16: every
committed hand-off view equals the one that this run built, and the hand-off
manifest differed from the one committed before the run only in the commit
and the GDS checksums, since a GDS file holds the time it was written. The
manifest of this run is the committed one.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile sign-off 13)
     - Top (top sign-off 13)
   * - setup, hold (worst, SS and FF)
     - +28.5 ps, +12.3 ps
     - +20.7 ps, +5.2 ps (estimate)
   * - power at TT, normal-tone workload
     - 12.20 mW
     - 340.2 mW (estimate)
   * - static drop
     - 0.065%
     - 1.439% on VDD (estimate)
   * - cell area
     - 4,462.3 um2
     - 4,244.1 um2
   * - DRC on sampled windows
     - 0 violations
     - 0 violations in 260 of 1,296 windows
   * - planted faults, rebuilt views, record
     - 4 of 4, 9 of 9, 16 of 16
     - 5 of 5, 9 of 9, 17 of 17
   * - mutants (all, control), coverage
     - 90%, 95%; 100%, 100%
     - 90%, 90%; 99.6%, 99.6%
   * - run time (to the last check's end)
     - 17 min
     - 29 min

The project's scripts of ``make signoff`` all passed in the same clone:
``bench-more`` (2 runs), ``check-floorplan`` (9 of 9), ``check-vt-routed``
(synthesized and routed netlists),
``check-clocks`` (tile 210.7 ps and 9.0 ps at SS; root to flop 521.8 ps,
tiles' skew 12.5 ps, memory clocks 20.9 ps at SS and 6.8 ps at FF),
``check-channels`` (5.22 um), ``flat-timing`` (24 sessions: flat setup
+20.0 ps, hold +32.5 ps at SS and +11.5 ps at FF; models against flat 1.0 ps
at SS and 0.8 ps at FF; Liberty against arcs 0.5, 0.4 and 0.3 ps at the tile
and 1.0, 1.0 and 0.6 ps at the top; ``scan_en`` settles in 635.9 ps at SS and
keeps +38.2 ps of hold at FF, its ``clk_fab`` loads +154.0 ps),
``scan-sim-tile`` and ``scan-sim-core`` (7 and 65 chains, 50,936 flops) and
``reset-sim`` (every tone register known after reset).

Earlier runs
------------

Tile sign-off 8 and top sign-off 8, on tile layout 13 and top layout 15,
had failed the tile's electrical check (``scan_en`` met logic with no port
buffer, now that it switches in shift) and the top's crossings check in
shift mode (the fabric FIFO's words, with the ``clk_fab`` scan enables held
open). The port buffer is in the flow of 002fcd4, and the shift-mode
crossing and its constraints are in adbdda7 and a39e2d7. Sign-off runs 9 to
11 were made on tile layout 14 and top layout 16 from intermediate commits
that the history does not keep, on a machine that has since been replaced,
and gave the same figures as the release run.

Tile sign-off 12 and top sign-off 12 were the first release run on this
history: a fresh clone of 4ea126f with an empty build folder, with the
recorded figures of acf84fb. Both levels gave SIGNOFF PASS with the figures
above, in 46 minutes 43 seconds for the whole of ``make signoff``, but the
flat-timing script failed one of its 24 sessions::

   timing_liberty_rast_tile_FF: Error: flat_timing.tcl, 365 ORD-2010

The three corners' Liberty sessions run side by side and each wrote the
tile's timing harness to the same file, so the FF session read a copy that
another session was writing. Commit b2938fb gives each session its own file,
and the script's 24 sessions then passed on the same layouts. The same
commit makes ``make signoff`` check the Vt mix of the routed netlists, which
it had left to a separate call: tile 0.4% SLVT and 68.0% RVT, top 0.0% SLVT
and 91.0% RVT. Run 13 is the release run of b2938fb.

Recorded figures
----------------

The release bars include the record check, which holds the main figures to
``runs/signoff.csv`` within 2%. The figures were first recorded on tile
layout 14 and top layout 16 by sign-off runs 9 and 10. Tile sign-off 14 and
top sign-off 14, full runs with ``--record`` at the normal bars on the
layouts of run 12, wrote them again. Both gave SIGNOFF PASS (29 and 31 checks, since the
record check does not apply to a recording run), and ``runs/signoff.csv``
came out unchanged, digit for digit.

CI
--

``make ci`` on a clean clone of 4ea126f with an empty home folder, beside the
build of run 12: 12 of 12 steps passed in 16 minutes 59 seconds. The mutant
draws were those of ``tb/README.rst``: 27 of 30 at each level, 19 of 20 in
the tile's control logic and 18 of 20 in the top's.
The same on a clean clone of 1943e01, alone on the machine: 12 of 12 steps
in 15 minutes 13 seconds.
