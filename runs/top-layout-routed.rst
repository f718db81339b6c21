Top layout: routed to GDS
=========================

The second top layout (RTL with the re-pipelined collector, reset tree and
bin SRAM address; tile with the swap without pipeline drain; flow of commit
469b27f) reached detailed routing and a merged GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - Overflow
     - DRC
   * - placement
     - +86.2
     - 0
     -
     - 4,065
     -
     -
   * - clock tree
     - +79.8
     - 0
     - +10.0
     - 4,592
     -
     -
   * - global route
     - +49.0
     - 0
     - +10.0
     - 5,154
     - 2
     -
   * - route
     - +55.9
     - 0
     - +7.2
     - 5,154
     -
     - 9

Before and after the first top layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top layout 1
     - Top layout 2
   * - WNS at global route
     - -1556.4 ps
     - +49.0 ps
   * - hold at global route
     - -39.9 ps
     - +10.0 ps
   * - hold buffers
     - about 10,600, mostly in the macro channels
     - about 8,800, mostly on scan inputs between gated groups
   * - router violations
     - 4,636 (trial route)
     - 9

Fixes in the flow, each measured on this database:

- About 2,500 M4 spacing faults at the register files' edge pins never
  cleared. M5 is now blocked over the pin columns during detailed routing:
  3,362 violations fell to 121.
- The top's M6 straps now follow the tile's M6 supply pins, and the M6 stubs
  in the channels between tiles are removed. This cleared the chain's M6
  spacing faults: 121 to 9.
- The register-file clocks were aimed 15 ps ahead of their tile and landed
  32 ps ahead after routing, outside the 30 ps window. They are now aimed
  5 ps ahead and land within 15.9 ps at SS and 6.6 ps at FF.

The sign-off command's timing and layout groups on this layout
(``--only timing,layout``): placement, grid, electrical, parasitics, slack
(setup +71.0 ps, hold +6.2 ps), corners, clocks, constrained, exceptions and
sdc pass. Three checks fail:

- routing: the 9 router violations. Ten of their 11 markers are on M4 just
  below tiles 4, 5 and 6, where the closely spaced gray pins beside the clock
  pin all drop to M4 on one track. One is M2 spacing against tile 0's west
  edge. Another router seed, off-track wires, routing those nets first and a
  second pass each left 8 to 10.
- macros, and with it power and ir: the tile's RTL has no ``scan_in`` and
  ``scan_out`` ports, which its LEF has, so the model and the abstract
  disagree and the power run does not build. The tile's RTL must declare its
  seven chains' ports.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
     - Verdict
   * - tile channels
     - 10 um
     - 5.22 um
     - pass
   * - root to any flop
     - 595 ps
     - 544.7 ps at SS
     - pass
   * - skew across the tiles' flops
     - 100 ps
     - 18.7 ps at SS, 13.3 ps at FF
     - pass
   * - macro clock alignment
     - 30 ps
     - 15.9 ps at SS, 6.6 ps at FF
     - pass
   * - flat timing
     - no miss
     - functional setup +21.3 ps and hold +18.2 ps at SS; hold -4.4 ps at FF
       on ``ser_tdata[109]``
     - fail
   * - models against flat
     - 10 ps at every boundary endpoint
     - functional pins within 10 ps; scan ports up to 14.5 ps (``scan_in``)
       and 71 ps (``scan_out``)
     - fail
   * - tile Liberty against the tile's arcs
     - 5 ps at SS, TT, FF
     - 0.5, 0.3 and 0.4 ps over 1,836 arcs
     - pass

The flat hold miss at FF comes from the port budget's reference: it counts
from the mean clock arrival over all 49,632 registers, tiles included, while
the flow repairs against the top's own registers. The TT Liberty error of the
first views (11 ps) was the check's own: at TT it timed the tile on another
extraction than the one the views were made from. One extraction now serves
all three corners and the views.

Not run on the top: a whole sign-off run, gatesim, power and drop, DRC and
LVS of the merged GDS.
