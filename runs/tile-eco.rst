Tile: hold ECO on the routed tile
=================================

The tile's flow had setup, floorplan, clock and route scripts but no ECO
stage, so the hold that routing took from paths repaired on global routes
stayed in the GDS. Tile layout 6 (flow of commit 741c4ed, RTL and synthesis
as tile layout 5) adds stage ``5_2_eco`` between routing and the final
database. It reads the routed tile, times it on extracted wires in both modes
at SS and FF, and gives every endpoint under 12 ps of hold a delay buffer.
The cells that were there stay locked while the new ones are legalized, only
the nets whose pins changed lose their wires, and the router connects them
again. The top's ECO stage uses the same procedure.

We chose 12 ps because the tile's hold is read 4 to 6 ps worse at the top,
flat, than alone, and the tile was repaired to 10 ps on global routes, which
routing brought down to 7.2 ps. From the stage's log::

   eco: routed hold 7.2 ps
   eco: 667 cells added or changed, 1332 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timer, extracted wires)
     - Routed (``5_route``)
     - After the ECO (``5_2_eco``)
   * - setup slack at SS
     - +35.0 ps
     - +34.1 ps
   * - hold slack, worst of SS and FF
     - +7.2 ps
     - +12.0 ps
   * - cell area, utilization of the core
     - 4,556 um2, 65%
     - 4,599 um2, 66%
   * - router violations
     - 0
     - 0

The ECO added 667 cells and reopened 1,332 nets. The router finished the
reopened nets without a violation.

Tile sign-off 5
---------------

The fifth whole run of the sign-off command on ``rast_tile`` (6 cores,
``--record``, 37 minutes, on the GDS that the top reads) gave SIGNOFF PASS:
27 checks passed, the new die-area goal among them, and frozen, macros,
antenna, rebuilt, levels, faults and record had nothing to judge. From the
run's output::

   PASS  slack        30 of 30 items passed, 238 s
   PASS  rtl          6 of 6 items passed, 1518 s
   PASS  bench        13 of 13 items passed, 1870 s
   PASS  ir           2 of 2 items passed, 2012 s
   PASS  gatesim      20 of 20 items passed, 2096 s
   PASS  drc          3 of 3 items passed, 2134 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2229 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 4 (tile layout 5)
     - Tile sign-off 5 (tile layout 6)
   * - setup slack (worst of both modes and corners)
     - +43.1 ps
     - +42.9 ps
   * - hold slack (FF, both modes)
     - +8.8 ps
     - +11.4 ps
   * - hold slack at SS
     -
     - +28.4 ps
   * - placed cells, routed utilization
     - 29,822, 65.2%
     - 30,371, 65.8%
   * - power at the workload (TT)
     - 12.87 mW
     - 12.90 mW
   * - static drop
     - 0.103%
     - 0.103% (0.72 mV)
   * - die area (goal at most 7,382 um2)
     - 7,381.1 um2
     - 7,381.1 um2
   * - clock latency at SS, skew
     - 183.2 ps, 12.1 ps
     - 183.2 ps, 12.8 ps

The tile's bench was being extended while this run read it (the fabric
reset check of commit 2d4d40c, which the tile's runs share with the top's).
Its bench, gate-level and mutant checks passed, and the next whole run
starts from the committed bench.
