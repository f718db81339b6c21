Release 1.3.2
=============

Release 1.3.2 mends the tile's gray port at power-up in the RTL and rebuilds
the tile and both tops from RTL. The function, the port list, the floorplans,
the constraints and every locked limit are release 1.3.1's. Its layouts are
tile layout 17, top layout 21 and derivative layout 10.

Fault and its test
------------------

``gray_valid`` clears from the ``rst_n`` pin as well as from the drain's
registered reset, but the register is clocked through the drain's clock gate,
whose enable held ``rst_drain`` and not the pin. ``rst_drain`` reaches the
gate two edges after the pin. A power-up state with ``gray_valid`` at 1 and
an idle drain therefore kept the register unclocked on both edges of a
2-cycle reset (E1 and E2), so the beat in it was taken on E2, inside the
reset, and again on E3, after it. The pin now enters the drain gate's enable
(``rast_tile_ctrl``), so every register that clears from the pin sees every
edge on which the pin is low. The chain port's registers are on the ungated
clock, and no other gated register clears from the pin.

The new run of the tile bench sets that power-up state inside the tile
before the first edge and releases it (``tb/README.rst``, Tile bench). It
runs in ``make bench-more`` on the RTL, with the other tile runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.1's RTL (a166468)
     - Mended RTL (5d060b2)
   * - ``rast_tile_tb +test=power_up``
     - ``BENCH FAIL gray_valid is 1 on E2 (edge 2), in reset``, ``BENCH
       FAIL gray beat 5a3c96e1 taken on E2 (edge 2), before the tile was sent
       a band`` and the same on E3; ``BENCH FAIL (3 errors)``
     - ``2 bands ended, 257 gray beats and 2 east flits taken``, BENCH PASS
       (the beat on E1 is allowed by the interface specification)

The three earlier tile runs pass on both RTLs, so only the new run sees the
fault. The reset simulation's planted fault (``gray_valid`` without its
reset) was regenerated for the drain's new comment (1a9e627).

Layouts
-------

The first build (tile layout 16, top layout 19, derivative layout 7), made
with ``make final-tile tile-views final-core final-core-2x4 handoff`` on the
sources of 5d060b2 in an empty build folder, met timing at every level, but
the top's own cells rose by 1,386 in the row core. The cell counts showed
908 more slew buffers there, and the tile's timing views gave much larger
pin capacitances:

.. list-table::
   :header-rows: 1

   * - Tile view at SS
     - Release 1.3.1 (tile layout 15)
     - Tile layout 16
     - Tile layout 17
   * - inputs above 3 fF, largest
     - 18, 5.5 fF
     - 52, 14.5 fF
     - 1, 5.2 fF
   * - outputs above 3 fF, largest
     - 2, 4.1 fF
     - 44, 10.6 fF
     - 0, 1.1 fF

The tile's clock stage log had the cause::

   [INFO DPL-9527] The cells were placed again: wire -2.5%, the fullest tracks at 110% for 111%.

The router's setup repair behind the tree had found the die crowded and
placed it again from where its cells stood. Between the placement and clock
stages 1,668 cells moved more than 5 um, among them 231 port buffers
(``output2021``, which drives ``mem_wdata[148]``, from 4 um to 40 um from
its pin) and the front's clock gate, by 58 um. The placement stage puts the
port buffers at their pins and lifts the memory-port cells out of the chain
lane, so the repairs behind the tree now keep the placement (6018141 and
f082328, at every level; the tops' stages had not placed again). The second
build, tile layout 17, top layout 20 and derivative layout 8, started again
from the tile's floorplan. The tile's placement is that of layout 16, and
its clock stage now reports no new placement.

.. list-table::
   :header-rows: 1

   * - Cells (``make handoff``)
     - Release 1.3.1
     - Layouts 16, 19, 7
     - Layouts 17, 20, 8
   * - tile placed cells
     - 28,742
     - 29,202
     - 29,150
   * - row core's own placed cells, slew buffers
     - 24,429, 1,138
     - 25,815, 2,046
     - 24,417, 1,157
   * - derivative's own placed cells, slew buffers
     - 24,564, 1,280
     - 25,421, 1,767
     - 24,615, 1,612

Tile layout 17 is the release's tile. The record runs on it and on top
layout 20 and derivative layout 8 (tile sign-off 18, top sign-off 19,
derivative sign-off 6, each with ``--record``) passed the tile and the row
core, and failed the derivative's crossing check alone::

   fail reset/rst_core_n: in mode shift, rst_core_n to u_reset_ctrl.u_sync_pins_core.meta[1]:
   stage 1 of 2 (u_reset_ctrl.u_sync_pins_core.meta[1]) must feed one flip-flop of its own
   clock and nothing else, and feeds u_collector.g_mask[0].value[1], u_reset_ctrl.u_sync_pins_core.data_out[1]

The shift constraints leave the ``clk_core`` scan enables free, so that their
tree is timed, and the crossing search then follows both inputs of every
``clk_core`` scan flop. A synchronizer's first stage whose chain goes on to
another register feeds two flops. Which first stages the search reaches in
shift depends on the layout: in the row core's layout none, in this one
``rst_core_n``'s and ``rst_fab_n``'s first stages in the core domain. An
entry of scheme ``other`` for shift mode alone was tried and refused, since
it matched no crossing in the row core and only one of its two names in the
derivative. The clock stage of both tops now moves each synchronizer's
second stage to follow its first stage on its chain (344a044, 11 moves in
each top), so that every first stage feeds its own second stage alone,
whatever the search reaches. The check passed on both tops with ``--only
crossings`` (10 of 10 items each).

That build (top layout 21, derivative layout 9) left the row core's timing
in place but the derivative 18.2 ps short of setup after the leakage stage,
from 46.7 ps short at global route, where the router's repair stopped
(``RSZ-9962 The miss is over 4 % of the period, so it was not closed at
higher prices or in the clock tree``)::

   287.1 ^ u_tile1/clk_core (rast_tile)
   711.6 ^ u_tile1/gray_valid (rast_tile)
           ... eight buffers and the lane's credit logic ...
  1410.3 ^ u_collector.g_lane[1].u_slice.credits[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -18.2   slack (VIOLATED)

Every lane's tile side (its gate, band masks, beat and credit counts, ready
flag and first forward stage), which closes ``gray_valid`` and
``gray_ready`` within one cycle, had been placed toward the join at the east
end of the collector region, lane 7's at x = 255 to 316 um for a tile at
x = 36.9 um. The same placement met setup by 20.5 ps in layout 8, so the
margin had been a matter of repair. The derivative's placement stage now
moves each tile side as a group to 6 um from its tile's ``gray_valid`` pin
and places the rest again around it (2b27e55). The row core sets no offset
and its layout is unchanged (top layout 21, equal DEF for DEF to the build
before). The derivative (layout 10) then placed lane 7's tile side at
x = 3 to 71 um and its FIFO at 419 to 432 um, and routed with margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile (layout 17)
     - Row core (layout 21)
     - Derivative (layout 10)
   * - placement, setup
     - +41.8 ps
     - +151.5 ps
     - +69.5 ps
   * - clock tree, setup and hold
     - +13.1 ps, +10.0 ps
     - +84.7 ps, +10.0 ps
     - +13.9 ps, +10.1 ps
   * - global route, setup and hold
     -
     - +44.1 ps, +10.0 ps
     - -15.1 ps, +1.4 ps
   * - detailed route, setup and hold
     - +30.7 ps, +4.3 ps
     - +60.5 ps, -3.8 ps
     - +25.7 ps, +8.6 ps
   * - hold ECO, setup and hold
     - +30.7 ps, +12.1 ps
     - +71.4 ps, +10.1 ps
     - +32.4 ps, +10.3 ps
   * - leakage stage, setup and hold
     - +20.0 ps, +12.3 ps
     - +24.0 ps, +12.3 ps
     - +20.3 ps, +13.5 ps

The derivative's tile sides now sit under their tiles, so the 32-bit
forward stages carry the beats to the FIFOs at the join, and the router's
slew buffers rose from 1,612 to 2,107. Its own placed cells are 24,960
against the goal of 26,000.

Global routing ended with no overflow and detailed routing with no
violation at every level.

The tile's synthesized netlist has 25,331 cells (release 1.3.1: 25,299) and
the same 5,535 flops. Its repair takes 1,963 timing buffers and sizes against
1,566, and 656 hold buffers against 571, so the tile places 29,150 cells,
150 over release 1.2's goal of 29,000 (plan, Release 1.2). The tile's outline
and utilization targets are not touched by this. The whole core, 257,617
placed cells without taps, stays under that release's goal of 258,000.

No earlier ECO or metal change is left behind: the row core's hold ECO and
the leakage stage are stages of the flow and ran on the new layouts.
