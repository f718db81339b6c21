Reverse-tone ECO
================

The reverse-tone ECO (``eco/reverse_tone/README.rst``) was laid out on the
released routed tile and top (tile layout 7 and top layout 13), which make
rebuilds from the frozen sources DEF for DEF. Tile ECO layout 1 and top ECO
layout 1 are the stages' results at commit 32d9231. Tile ECO sign-off 1 and
top ECO sign-off 1 are whole runs of ``rast_tile-tone`` and ``rast_core-tone``
with ``--record`` on those layouts, with the ECO testbench of 0c8c902.

Cones
-----

The changed registers are the tile's 32 gray output bits and 128 queue bits,
whose quantizer gained the reverse rule, and the top's broadcaster state and
payload bit 1 of the send stage. The stage also brings in every new register
(four in the tile, 33 in the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Cone cells built
     - Nets of the released layout taken
     - Cells swept
   * - tile
     - 164 (4 new)
     - 864
     - 84
     - 597
   * - top
     - 37 (33 new)
     - 88
     - 30
     - 12

The first top ECO copied every cone whole: 226 cone cells and 32 registers
against 49 swept, 209 cells net before repair, over the goal of 200. The
broadcaster's state register shares most of its logic (the output buffer's
room, the part and credit flags) with registers that the change leaves
alone, so its new cone duplicated that logic while the old one stayed in
use. Two changes followed. The tone bit of an enable flit travels in a
register of its own (``issue_tone``) and joins payload bit 1 in the send
stage, so the issue stage's payload cone stays as released. And a cone now
stops at any net whose function the released layout already has, found by
simulating both netlists on the same 4,096 random values of every register
and port and matching nets on value and support, with constant nets left
out. The top's cones fell to 88 cells, and the tile's from 967 to 864. The
sign-off equivalence check proves the result.

Placement and routing
---------------------

Seeded at the mean of their neighbours and legalized in place, the tile's
971 new cells piled into the drain's corner under the north pins. The
densest 10 x 5 um bins reached 87 to 94% cell area (the tile averages 58%),
incremental global routing left an overflow of 889, and detailed routing
stopped with 685 violations after five rounds, the count no longer falling.
The global placer now spreads the new cells to the flow's density of 0.65
with every released cell locked, and then they are legalized. The
incremental overflow fell to 18 and routing closed with no violation.

Repair
------

On extracted wires the cones left the tile at -93.6 ps setup (the quantizer's
new subtract and the longer wires to the spread cells) and 10.0 ps hold, at
the flow's margins of 20 ps and 12 ps. The router's hold repair also pads
every endpoint that meets the margin narrowly: it added 382 buffers, 375 of
them on paths that the ECO did not touch. The ECO's hold repair now mends
only the endpoints under the margin (7 buffers), and its setup repair moves
no cell and leaves the clock tree alone (``tools/README.rst``, ECO repairs).
A first sign-off of the frozen table then found two released cells moved by
0.1 and 0.2 um. Hold repair had shifted them to make room for a buffer,
dont_touch notwithstanding. The released cells are now locked through the
whole repair, and no start cell moves.

New registers named with brackets (``u_loader.part_tone[0]...``) were read
as bus bits from the top's DEF, which left 72 nets with no or partial
parasitics in sign-off. They now take escaped brackets, as the released
instances' names do.

Before and after
----------------

Release 1.0's figures are those of tile sign-off 7 and top sign-off 7. Cells
are placed cells without taps. Power is taken on the workload run, which in
the ECO's testbench is the reverse-tone workload, and memory power and the
top's drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.0
     - Tile, ECO
     - Top, release 1.0
     - Top, ECO
   * - Placed cells
     - 30,371
     - 30,654
     - 31,585
     - 31,731
   * - Cells added, removed
     -
     - 880, 597 (283 net, goal 1,000)
     -
     - 158, 12 (146 net, goal 200)
   * - Cells resized, moved
     -
     - 0, 0
     -
     - 0, 0
   * - Nets routed again
     -
     - 2,105
     -
     - 275
   * - Setup slack (SS)
     - +42.9 ps
     - +29.8 ps
     - +119.1 ps
     - +85.3 ps
   * - Hold slack (SS, FF)
     - +11.4 ps
     - +11.4 ps
     - +11.6 ps
     - +10.6 ps
   * - Power
     - 12.90 mW
     - 12.91 mW
     - 346.4 mW
     - 346.5 mW (estimate)
   * - Static drop
     - 0.103%
     - 0.103%
     - 1.449%
     - 1.449% (estimate)
   * - Throughput (bench workload)
     - 63.67 pixels per cycle
     - 63.67 (reverse tone)
     - 63.67
     - 63.67 (reverse tone)

The tile's setup fell by 13 ps: its worst path now runs through the reverse
quantizer, from the drain's read-word register through the subtract and the
scale to the gray output register, which the released tile did not have.
The top's fell by 34 ps for a related reason. The drain's output-register
cone now carries ``gray_ready`` further, so the tile's view has a longer setup
arc at that pin, and the top's worst path is the collector's lane 7 ready
register to ``u_tile7/gray_ready`` (+73.5 ps in the flow's own timer, against
+100.6 ps on release 1.0's views). The top's hold is 1 ps lower. Its 158 added
cells are the 121 of the cones and new registers, and the repair's buffers on
the new nets, of which one mends hold.

Project checks on the ECO'd layouts
-----------------------------------

``make eco-checks`` ran every project check on tile ECO layout 1 and top ECO
layout 1 with the patched RTL: 7 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO
   * - Vt mix (routed netlists, tap and fill left out)
     - 0.9%, 0.0% SLVT
     - 0.9%, 0.0% SLVT
   * - Tile insertion and skew (SS)
     - 208.1 ps, 12.3 ps
     - 209.0 ps, 13.2 ps
   * - Root to flop, skew across tiles (SS)
     - 524.4 ps, 20.0 ps
     - 524.4 ps, 20.9 ps
   * - Macro clock alignment (SS, FF)
     - 16.1 ps, 5.4 ps
     - 16.2 ps, 5.5 ps
   * - Tile channels
     - 5.22 um
     - 5.22 um
   * - Flat timing (SS setup, SS hold, FF hold)
     - +34.4, +29.9, +12.0 ps
     - +16.0, +29.9, +11.1 ps
   * - Models against flat (SS, FF)
     - 0.5, 0.3 ps
     - 0.5, 0.4 ps
   * - Liberty against arcs, tile (SS, TT, FF)
     - 0.4, 0.3, 0.3 ps
     - 0.4, 0.3, 0.3 ps
   * - Liberty against arcs, top (SS, TT, FF)
     - 1.2, 0.6, 0.6 ps
     - 1.2, 0.6, 0.6 ps
   * - Scan shift
     - 7 and 65 chains
     - 7 and 65 chains (tile chains 1 and 4 now 792 and 790 flops)
   * - Four-state reset
     - pass
     - pass, with every tone register known after reset in the top RTL, the
       tile RTL and the routed tile

The flat SS setup of +16.0 ps is the tile's quantizer path inside the top,
timed on the flat netlists.

CI
--

``make ci`` on a clean clone of 0c8c902 with an empty home folder passed its
14 steps in 19 minutes 21 seconds, while top ECO sign-off 1 ran beside it.
The ECO configurations' bench, coverage and mutant checks stand in for the
released ones, and the patches' application, their lint and synthesis add
about a minute.

Not checked
-----------

- The routed top is not simulated from reset in four states, as in release
  1.0. Its tone registers are checked known after reset in the RTL only.
- The tile's held, band and drain tone registers are each written before
  they are read after a reset, so a lost reset on any of them shows at no
  port, and no run catches it (the testbench's known weaknesses).
