Release 1.3
===========

Release 1.3 adds the two-row derivative ``rast_core-2x4`` and rebuilds the
row core's last two stages (``runs/release-1.3-layout.rst``,
``runs/top-hold-fast.rst``). Its layouts are tile layout 14 (release 1.2's
tile, unchanged), top layout 17 and derivative layout 5.

Run
---

On a fresh clone of 5284973 whose build folder started empty, ``make
final-tile tile-views final-core final-core-2x4 handoff`` synthesized both
levels, laid out the tile and both tops to GDS and wrote every level's views
and the hand-off views, in 20 minutes, beside derivative sign-off 2. The
clone was then brought to 45ab4fc, whose commits after 5284973 change the
Makefile's CI steps and sign-off order and add the derivative's recorded
figures, and no layout input; make found every layout and view up to date.
``make signoff SIGNOFF_FLAGS='--release -j 7'`` then ran the sign-off command
with the release bars on ``rast_tile`` (tile sign-off 15) and then on
``rast_core`` and ``rast_core-2x4`` side by side (top sign-off 16 and
derivative sign-off 3), and ran the project's scripts, in 72 minutes 10 seconds.

Every committed hand-off view equals the one that this run built (rebuilt
check, 9 of 9 at each level), and the manifest differed from the one
committed before the run only in the commit and the GDS checksums, since a
GDS file holds the time it was written. The manifest of this run is the
committed one.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS rast_core-2x4: 32 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile sign-off 15)
     - Row core (top sign-off 16)
     - Derivative (derivative sign-off 3)
   * - setup at SS
     - +28.5 ps
     - +22.8 ps
     - +20.6 ps
   * - hold at SS, at FF
     - +31.6 ps, +12.3 ps
     - +38.8 ps, +12.4 ps (estimate)
     - +31.8 ps, +10.4 ps (estimate)
   * - power at TT, normal-tone workload
     - 12.20 mW
     - 340.17 mW (estimate)
     - 339.57 mW (estimate)
   * - static drop
     - 0.065%
     - 1.439% on VDD (estimate)
     - 1.441% on VSS (estimate)
   * - die area
     - 7,381.1 um2
     - 124,216.9 um2
     - 133,188.2 um2
   * - placed cells (the top's own)
     - 28,327
     - 25,479
     - 24,630
   * - cell area
     - 4,462.3 um2
     - 4,245.8 um2
     - 4,237.5 um2
   * - DRC on sampled windows
     - 0 violations in 36 of 91 windows
     - 0 violations in 260 of 1,296 windows
     - 0 violations in 269 of 1,344 windows
   * - planted faults, rebuilt views, record
     - 4 of 4, 9 of 9, 16 of 16
     - 5 of 5, 9 of 9, 17 of 17
     - 5 of 5, 9 of 9, 17 of 17
   * - goals
     - 2 of 2
     - 2 of 2
     - 4 of 4 (die area, power, own cells, throughput)
   * - mutants (all, control), coverage
     - 90%, 95%; 100%, 100%
     - 90%, 90%; 99.6%, 99.6%
     - 90%, 90%; 99.6%, 99.6%

The row core's hold at FF is +12.4 ps, where release 1.2's was +5.2 ps
(top sign-off 13): its hold ECO now times on the extraction that sign-off
reads, and the flow's own figure after the leakage stage (+10.5 ps) no
longer reads higher than sign-off's (``top-hold-fast.rst``).

Project scripts
---------------

Every script of ``make signoff`` passed on the run's layouts: ``bench-more``
(accuracy and the second core reset draw, BENCH PASS), the tile's floorplan
check (9 of 9) and the derivative's (5 of 5), the Vt mix of the synthesized
and routed netlists (routed SLVT 0.4%, 0.0% and 0.0%; RVT 68.0%, 85.4% and
86.1%), the clock and channel checks on both tops, flat timing on both tops,
scan shift through every chain of the tile and of both tops, and the reset
simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row core (top layout 17)
     - Derivative (layout 5)
   * - flat setup at SS, hold at SS and FF
     - +7.2 ps, +32.5 ps, +7.5 ps
     - +8.2 ps, +32.3 ps, +10.7 ps
   * - models against flat, SS and FF
     - 1.0 ps, 0.8 ps
     - 1.1 ps, 0.7 ps
   * - Liberty against the top's arcs, SS, TT, FF
     - 0.8, 0.9, 0.6 ps
     - 1.3, 0.8, 0.8 ps
   * - root to flop, tiles' skew at SS
     - 521.8 ps, 12.4 ps
     - 531.6 ps, 13.9 ps
   * - memory clocks from their tile's mean (SS, FF)
     - 20.9 ps, 6.8 ps
     - 23.1 ps, 8.5 ps
   * - ``scan_en`` settles after the port (SS, FF)
     - 635.8 ps, 385.0 ps
     - 682.5 ps, 431.0 ps
   * - scan shift
     - 65 chains, 894 cycles
     - 65 chains, 894 cycles

The flat figures rest on the router's extraction of the final layouts
(``6_final.spef``), which the views and the flat-timing script read, while
the hold ECO and sign-off read OpenROAD's.

CI
--

``make ci`` through ``.ci/run`` on a clean clone of 45ab4fc with an empty
home folder, beside the release run's tile sign-off, passed 14 of 14 steps
in 17 minutes 8 seconds.On 8597fd1, whose
Makefile adds the derivative's lock and design checks to ``make bench``,
the same command passed 14 of 14 steps in 21 minutes 24 seconds, run at a
lower priority beside the release run's DRC and scripts.

What was not checked
--------------------

- The derivative has no reset simulation of its own, since its RTL and the
  tile's netlist are the row core's, and no top is simulated from reset as a
  routed netlist.
- The flat-timing script and the views read the router's extraction of the
  final layouts, not the one that sign-off reads.
- The testbench's second core reset draw has no gate-level run, for the
  command's twelve-run cap (``tb/pending``).
