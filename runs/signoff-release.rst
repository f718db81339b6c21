Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran on a fresh clone of
commit 68ee90a with an empty build folder. A trial DRC run and a partial
sign-off run on the working tree's copies of the same layouts shared the
machine during its first 40 minutes, and nothing else ran once the top's
sign-off had started.
It synthesized both levels, laid out the tile (tile layout 6) and the top
(top layout 12) to GDS, ECOs included, wrote the tile's LEF and Liberty
views, ran the sign-off command on ``rast_tile`` and then on ``rast_core``,
and then every project script. The whole run took 1 hour 39 minutes. The
layouts are the same, DEF for DEF, as those built step by step in the
working tree, so the figures of tile sign-off 5 and of the partial runs of
top layout 12 in ``tile-eco.rst`` and ``top-hold-repair.rst`` repeat here.

Verdicts (tile sign-off 6, top sign-off 6)::

   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1401 s
           note: static, with ideal supplies: VDD at the 352 points of power.sources; VSS at the 336 points of power.sources
   PASS  mutants      2 of 2 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 3536 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 260 of the die's 1296 windows; --seed draws others
           note: 399187 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rast_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project scripts, from the same run's output::

   9 passed, 0 failed                                  (floorplan and scan settings)
   build/synth/rast_tile/rast_tile.v: 24996 cells, 1066 SLVT (4.3%, limit 25%)
   build/synth/rast_core/rast_core.v: 15604 cells, 14 SLVT (0.1%, limit 25%)
   clocks_flat_SS: PASS root_to_flop / tile_skew / macro_clocks  (also at FF, and the tile's tree at both)
   channels: PASS blocks / tile_channels / memory_channels / bank_channel
   timing_flat_SS_func: flat func SS: setup WNS 34.4 ps, TNS 0.0 ps, hold WNS 29.9 ps
   timing_flat_FF_func: flat func FF: setup WNS 270.5 ps, TNS 0.0 ps, hold WNS 12.0 ps
   timing_common_SS_func: model_against_flat_func: 14392 figures, largest difference -0.5 ps (u_tile0/mem_wdata[167] setup)
   timing_liberty_SS: liberty_against_arcs_SS: 1836 figures, largest difference -0.4 ps (mem_wdata[107] hold)
   rast_tile: 5525 scan flops in 7 chains of 789 to 790 stages, 894 shift cycles, 122 cell types, 8 s
   rast_core: 50871 scan flops in 65 chains of 615 to 790 stages, 894 shift cycles, 134 cell types, tiles as routed netlists, 137 s
   RESET PASS (top RTL, tile RTL, routed tile)

The flat and common runs pass in both modes at both corners, and the models
against flat and the Liberty views against the tile's arcs pass at every
corner.

Closest margins
---------------

.. list-table::
   :header-rows: 1

   * - Margin
     - Limit
     - Before (run)
     - Now (this run)
   * - static drop of the top, VDD
     - 1.6%
     - 1.64%, failed (top sign-off 5)
     - 1.449% (10.1 mV)
   * - tile hold, sign-off
     - 0 ps
     - +8.8 ps (tile sign-off 4)
     - +11.4 ps
   * - flat hold at FF, both modes
     - 0 ps
     - +9.1 ps (top layout 10)
     - +12.0 ps
   * - top hold, sign-off
     - 0 ps
     - +8.7 ps (top sign-off 5)
     - +11.6 ps
   * - memory clock pins from their target
     - 30 ps
     - 16.7 ps at SS, 6.2 ps at FF (top layout 10)
     - 16.1 ps at SS, 5.4 ps at FF

Other figures of the top against top sign-off 5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off 5 (layout 9)
     - Top sign-off 6 (layout 12)
   * - setup slack
     - +141.3 ps
     - +119.1 ps
   * - power at the workload (TT)
     - 346.1 mW
     - 346.4 mW
   * - placed cells of the top, as the command counts them
     - 34,844
     - 31,585
   * - root to flop, skew across the tiles (SS, clock script)
     - 513.1 ps, 16.8 ps (layout 10)
     - 524.4 ps, 20.0 ps
   * - mutants caught, all and control
     - 86.7%, 90%
     - 90%, 90%
   * - line and branch coverage
     - 99.6%, 99.6%
     - 99.6%, 99.6%

Setup at the top fell by 22 ps, since the top's registers are now clocked
26 ps after the tiles' at SS (``top-hold-repair.rst``). Nothing was left
unchecked by the run, but the usual limits of the command stand: DRC ran on
a sample of windows at each level, LVS traces metal to pins only, and the
memories' figures rest on typical-only views.
