Valencia-RAST integration notes
===============================

The core goes to the chip as one hardened block, ``rast_core``, of
1078.272 x 115.2 um. It holds eight copies of the hardened tile ``rast_tile``
(121.5 x 60.75 um, all in R0) in one row, the 32 register files
(``fakeregfile_128x64``) and two bin SRAMs (``fakeram_256x128``) around them,
and the feeder, collector and reset logic of the top. ``clk_core`` runs at
1.0 GHz and ``clk_fab`` at 800 MHz, and one supply pair, VDD and VSS, feeds
both levels. This is release 1.2, built from RTL with reverse tone in the
sources (tile layout 14, top layout 16, from the flow of commit 002fcd4).
Both levels are signed off at the release bars, the tile by tile sign-off 13
(30 checks) and the top by top sign-off 13 (32 checks), in the release run
(``runs/release-1.2.rst``). Figures that release 1.2
has not measured again are release 1.0's and name their run (tile layout 6
or 7, top layout 12 or 13).

Release 1.3 adds a second layout of the same top, the two-row derivative
``rast_core-2x4`` (section Two-row derivative). It also rebuilt the row
core's hold ECO and leakage stage (top layout 17), which now time on the
extraction that sign-off reads and keep the output paths' cells in their
flavour. Its placement, tree, routes, pins and views' ports are top layout
16's, and the figures below that name top layout 16 hold for it, but for
its hold, power and Vt mix, which the README gives.

Releases 1.3.1 and 1.3.2 mend faults at the ports in the RTL and build the
tile and both tops again from RTL (tile layout 17, top layout 21, derivative
layout 12; ``runs/release-1.3.1.rst``, ``runs/release-1.3.2.rst``). The
outline, pins, pin sides, budgets, floorplans, grids and clock structure are
release 1.3's, and so are the hand-off views' ports. The committed views are release 1.3.2's. The
figures below that name an earlier run were measured on the layouts of that
run and were not all measured again; the README gives release 1.3.2's
sign-off and script figures, and this document's clock, reset and scan
figures name release 1.3.2's runs where they changed.

Every figure names the run that made it, by its name in the run table
(``runs/README.rst``). A figure that rests on the memories' typical-only views
is marked as an estimate.

Tile
----

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the tile gave 24,978 cells (``QUAD_EVALS`` = 2, see the
plan, Sizing) and 3,668 um2 of cell area, about 4,070 um2 once every flop is
counted at the size of its scan twin. At 58% utilization the core needs
7,016 um2. With a 2:1 outline and 1.08 um core margins the flow set the die to
121.5 x 60.75 um (core 119.34 x 58.59 um). We hold the die at that size, so
the pins stay where the top's floorplan expects them, and it is the outline
for the limits. Release 1.2's netlist (24,906 cells) fills 58.94% of the core
at the floorplan and 64.2% after routing, with the scan flops, clock tree,
hold and repair buffers (28,327 placed cells, tile sign-off 13).

Pins
~~~~

The tile has 919 signal pins and the two supply nets. Positions are pin
centres in um from the tile's lower-left corner, as the LEF abstract gives
them. The abstract blocks M1 to M6 over the whole die, so the top crosses a
tile on M7 only.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 48

   * - Edge
     - Pins
     - Layer
     - Position
   * - West
     - ``chain_in_ready``, ``chain_in_valid``, ``chain_in_data[135:0]``
       (138 pins)
     - M6
     - y = 5.712 to 30.224, in that order upwards, on every second track
       between the supply straps
   * - East
     - ``chain_out_ready``, ``chain_out_valid``, ``chain_out_data[135:0]``
     - M6
     - each pin at the y of its west twin, so tiles abut in a row
   * - North
     - ``mem_*`` (592 pins)
     - M5
     - port 0 at x = 20.03 to 30.35, port 1 at 30.40 to 40.28, port 2 at
       80.75 to 91.07, port 3 at 91.12 to 101.05, on every free track. Each
       port runs ``ren``, ``wen``, ``raddr``, ``waddr``, ``wmask``,
       ``wdata``, ``rdata`` from west to east
   * - South
     - ``clk_core``
     - M5
     - x = 60.54, the track nearest the middle
   * - South
     - ``gray_data[31:0]``, ``gray_valid``, ``gray_ready``, ``rst_n``,
       ``scan_en``
     - M5
     - x = 55.88 to 65.53, around the clock pin, at least four tracks apart
   * - South
     - ``scan_in[i]``, ``scan_out[i]`` (i = 0 to 6)
     - M5
     - at a quarter and three quarters of the i-th seventh of the width,
       from ``scan_in[0]`` at 4.43 to ``scan_out[6]`` at 117.23
   * - Supply
     - ``VDD``, ``VSS``
     - M6
     - 22 straps of each net across the core (x = 1.08 to 120.43),
       0.288 um wide, VSS at y = 1.593 + 2.7 k and VDD at 1.977 + 2.7 k
       (k = 0 to 21)

Ports 0 and 1 sit under the channel of macro pair 0 (west half) and ports 2
and 3 under pair 1 (east half). The chain crosses the tile on M6 between the
west capture flops and the east output flops. The cells behind the north
pins are held north of the chain lane during placement, so the 592 memory
nets leave the lane's M6 tracks to the chain. The south pins stand four
tracks apart because the top drops each of their nets to M4 right at the pin.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the tile's registers, as
the sign-off command counts it, and not from the clock pin. Once the tree is
built, the constraints name the register nearest that mean as the reference
of every budget (``u_merge.written_word[3][80]``, as ``make handoff``
resolves it at SS). In tile sign-off 20 the mean arrival is 189.2 ps after the
clock pin at SS, 137.5 ps at TT and 107.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ps)
     - Min (ps)
   * - ``chain_in_data``, ``chain_in_valid``, ``chain_out_ready``
     - in
     - 350
     - 0
   * - ``chain_in_ready``, ``chain_out_data``, ``chain_out_valid``
     - out
     - 350
     - 0
   * - ``mem_rdata``
     - in
     - 650
     - 150
   * - ``mem_ren``, ``mem_raddr``, ``mem_wen``, ``mem_waddr``, ``mem_wmask``,
       ``mem_wdata``
     - out
     - 650
     - -50
   * - ``gray_ready``
     - in
     - 450
     - 0
   * - ``gray_data``, ``gray_valid``
     - out
     - 450
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 500
     - 0
   * - ``scan_out``
     - out
     - 500
     - 0
   * - every port, shift mode
     - both
     - 2000
     - 0

In the functional mode ``scan_en`` is held at 0, so its budget of 500 ps is
not timed there. In scan shift it is timed against its 2.0 ns budget, through
a port buffer and two trees, one to the 5,529 scan enables and one to the two
clock gates' test enables. The tile's Liberty views carry its setup and hold
arcs, so the top times it through the tiles. Every input is driven by a BUFx4
cell, the chain outputs carry 4 fF and every other output 10 fF.

North edge. The tile has 1000 - 650 - 30 = 320 ps, less OCV, for its
flop-to-pin and pin-to-flop paths. At the top, read data is the macro's
218 ps clock-to-output (240 ps with the 10% derate for a typical-only view)
plus the wire, which must stay within 650 ps. The register files need 50 ps
of setup and 50 ps of hold on their inputs (55 ps derated). The tile holds its
memory outputs 50 ps past its mean clock arrival (the -50 ps minimum), so the
hold buffers for the macros sit in the tile and not in the top's macro
channels. All of this holds only while every macro clock pin sees its tile's
mean register arrival, which the top aligns within 30 ps. The macro figures
are estimates.

Clock
~~~~~

The tile has one clock tree from the south clock pin, built with the wire
resistance of M5, on which it is routed. The targets are 350 ps insertion and
80 ps skew. Below a BUFx12 root it uses buffers of at most 8 fingers. With
its clock pin ideal the tile has 211.4 ps insertion and 10.5 ps skew at SS,
and 121.5 ps and 11.5 ps at FF (clock script, tile layout 17). The mean late
arrival at its registers, counted from the pin, is 206.0 ps at SS, 148.8 ps at
TT and 116.3 ps at FF (tile layout 14, each corner in a timer session of its
own). The top clocks each register file at that arrival behind its tile's
clock pin.

Power
~~~~~

The tile's grid has M1 and M2 rails on every row, M5 straps 0.12 um wide with
a VDD and VSS pair every 1.35 um, and M6 straps 0.288 um wide with a pair
every 2.7 um. The M6
straps are the supply pins. The static drop budget of 2% is shared as 0.4% in
the tile (from its pins) and 1.6% at the top (from the bumps), since the two
add. Most of the tile's drop is in the rails between strap vias, which is why
the M5 straps are 1.35 um apart. At its normal-tone workload the tile draws
12.20 mW at TT, 17.4 mA from 0.7 V, and drops 0.065% (0.46 mV) (tile
sign-off 13, tile layout 14). Of that, 7.04 mW is the registers, almost all
of it their clock pins, 2.90 mW the clock tree, 1.77 mW logic, 0.48 mW repair
and port buffers and 0.01 mW hold buffers; leakage is 0.016 mW at TT
(``runs/release-1.2-layout.rst``).

Top
---

Row and channels
~~~~~~~~~~~~~~~~

The die is 1078.272 x 115.2 um with a core margin of 2.16 um. Eight tiles
stand in one row, all in R0, with plain channels of 5.22 um. Each tile's four
register files stand 2.61 um north of it as two mirrored pairs (MY and R0),
pins facing a shared channel of 25.05 um (pair 0) or 24.47 um (pair 1), which
carries the tile's memory nets. The feeder and both bin SRAMs sit at the west
end next to tile 0's chain input, with the ``fab_*`` pins on the west edge.
The collector strip, 13.4 um high, runs under the tiles.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Origin (um)
     - Orientation
   * - ``u_tile0`` to ``u_tile7``
     - ``rast_tile``
     - x = 67.392 + 126.72 k, y = 15.552
     - R0
   * - ``u_tile_memk.u_port0``, ``u_port2``
     - ``fakeregfile_128x64``
     - x = 76.608 and 137.664, plus 126.72 k, y = 78.912
     - MY
   * - ``u_tile_memk.u_port1``, ``u_port3``
     - ``fakeregfile_128x64``
     - x = 110.016 and 170.496, plus 126.72 k, y = 78.912
     - R0
   * - ``u_bank0.u_macro``
     - ``fakeram_256x128``
     - 14.4, 15.552
     - MY
   * - ``u_bank1.u_macro``
     - ``fakeram_256x128``
     - 44.928, 15.552
     - R0

The top's M6 straps follow the tiles' M6 supply pins, and no top M6 shape
stays in the channels between tiles, where the chain crosses on M6. During
detailed routing M5 is blocked over the register files' pin columns, which
keeps their M4 pins reachable.

Pins
~~~~

The top has 529 signal pins. Positions are pin centres in um from the die's
lower-left corner (top layout 12).

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 42

   * - Edge
     - Pins
     - Layer
     - Position
   * - West
     - ``clk_fab``, ``rst_fab_n``, ``fab_tdata[127:0]``, ``fab_tdest[2:0]``,
       ``fab_tlast``, ``fab_tready``, ``fab_tuser``, ``fab_tvalid``
     - M4
     - y = 51.04 to 64.09, two tracks apart, beside the bin SRAMs
   * - South, middle
     - ``clk_core``
     - M5
     - x = 539.10
   * - South, middle
     - ``ser_tdata[255:0]``, ``ser_tlast``, ``ser_tvalid``, ``ser_tready``,
       ``rst_core_n``, ``scan_en``
     - M5
     - x = 524.65 to 554.08, around the clock pin, beside the join's output
       register
   * - South
     - ``scan_in[7k+i]``, ``scan_out[7k+i]`` (tile chains 0 to 55)
     - M5
     - straight below tile k's ``scan_in[i]`` and ``scan_out[i]``
   * - South
     - ``scan_in``, ``scan_out`` 56 to 64 (the top's chains)
     - M5
     - below the part of the row that each chain serves, between x = 13.98
       and 725.72
   * - Supply
     - ``VDD``, ``VSS``
     - M9
     - the M9 straps (2.0 um wide, full core height) and the bump pads, see
       Power

Port budgets
~~~~~~~~~~~~

The top's budgets count from the mean clock arrival at the top's registers of
each port's clock, as the sign-off command counts it. The command times the
tiles by their views, so each mean is over the top's registers of that clock
(5,473 on ``clk_core`` and 1,231 on ``clk_fab``). In top sign-off 13 the
``clk_core`` mean lies 479.5 ps after its pin at SS, 359.5 ps at TT and
290.6 ps at FF, and the ``clk_fab`` mean 245.2 ps, 180.1 ps and 143.1 ps after
its pin. The reference registers, as ``make handoff`` resolves them at SS, are
``u_collector.g_lane[4].u_slice.forward_data[2]`` for ``clk_core`` and
``u_fifo.g_entry[5].word[122]`` for ``clk_fab``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``fab_tdata``, ``fab_tdest``, ``fab_tuser``, ``fab_tlast``,
       ``fab_tvalid``
     - in
     - ``clk_fab``
     - 500
     - 0
   * - ``fab_tready``
     - out
     - ``clk_fab``
     - 500
     - 0
   * - ``ser_tready``
     - in
     - ``clk_core``
     - 450
     - 0
   * - ``ser_tdata``, ``ser_tlast``, ``ser_tvalid``
     - out
     - ``clk_core``
     - 450
     - 0
   * - ``scan_en``, ``scan_in[62:0]``
     - in
     - ``clk_core``
     - 500
     - 0
   * - ``scan_out[62:0]``
     - out
     - ``clk_core``
     - 500
     - 0
   * - ``scan_in[64:63]``, ``scan_out[64:63]``
     - in, out
     - ``clk_fab``
     - 500
     - 0
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     -
     - 1000 to the synchronizers' first stage, no hold check
     -
   * - every port but the resets, shift mode
     - both
     - its chain's or its own
     - 2000
     - 0

For example, a ``fab_*`` input may reach its pin up to 500 ps after the
``clk_fab`` edge reaches the reference register, and must not change before
that edge, which at SS comes 261.4 ps after the edge at the ``clk_fab`` pin.
In the functional mode ``scan_en`` is held at 0, so its budget is not timed
there. In scan shift its 2.0 ns budget counts against ``clk_core``, and its
tree to every scan enable and test enable is timed, into the tiles through
their views. Its loads in the ``clk_fab`` domain (1,231 scan enables and the
fabric FIFO's eight entry gates) would be crossings against that budget,
which the locked 1 ns bound on crossings cannot hold, so the shift
constraints hold them at 1 and the project's flat-timing script times them
against ``clk_fab`` in the shift sessions.
Every input is driven by a BUFx4 cell and every output carries 10 fF.

Timed flat, with the tiles as routed netlists, every output's budget counts
from the mean over all registers, nine in ten of them the tiles', which at SS
lies about 23 ps ahead of the mean over the top's registers. The project's
flat-timing script times the design both ways.

Clock
~~~~~

A balanced trunk runs from ``clk_core`` at the middle of the south edge to
the eight tile clock pins on M6 and M7, with a buffer at least every 150 um.
With the tile's 350 ps, the 595 ps that the specification allows from the
root to any flop left 245 ps to the tile pin. The routed trunk reaches the
tile pins at 284.8 to 294.0 ps at SS, over that share, but the tile's tree
takes at most 211.4 ps, so the latest flop sees the clock 497.7 ps after the
root (top layout 21, clock script).

The register files' ``rclk`` and ``wclk`` are disconnected before the tree is
built and hung on the register tree afterwards, at their tile's mean register
arrival, aimed 5 ps early. The bin SRAMs' ``clk`` pins are hung on a buffer of
the core clock's ungated tree and aimed 5 ps ahead of the registers that
feed them. ``clk_fab`` has a small tree of its own in the feeder.

The top's registers are balanced to the tiles' mean register arrival at FF,
where hold binds. The tiles' path is mostly trunk wire and the top's mostly
cells, so the two meet at FF only. In top layout 21 the top's registers are
clocked 15.7 ps before the tiles' at FF and 3.7 ps before them at SS, on
average over the top's gated and ungated groups (clock script). Because flat timing counts the outputs' budgets
from the mean over all registers, each stage repairs the core clock's
outputs against a hold budget tightened by the tiles' lead at FF, as it
measures it, and 5 ps more. Hold is repaired to 10 ps at the tree and on
global routes, and the ECO on the routed top restores 10 ps on extracted
wires (``runs/top-hold-repair.rst``).

The table below gives the late clock arrival from the pins at each corner,
each corner in a timer session of its own, on top layout 16 with the tiles by
their views and on tile layout 14 for the tile's share.

.. list-table::
   :header-rows: 1

   * - Arrival (ps), min / mean / max
     - SS
     - TT
     - FF
   * - ``clk_core`` to the top's 5,473 registers
     - 490.4 / 502.5 / 521.8
     - 361.3 / 374.9 / 389.6
     - 286.9 / 301.5 / 314.1
   * - ``clk_fab`` to the top's 1,231 registers
     - 248.9 / 262.6 / 268.5
     - 186.7 / 192.6 / 197.0
     - 146.0 / 152.6 / 158.3
   * - ``clk_core`` to the eight tile clock pins
     - 293.8 / 294.9 / 297.1
     - 228.8 / 229.9 / 231.7
     - 192.0 / 193.0 / 194.6
   * - tile clock pin to the tile's registers, mean
     - 206.0
     - 148.8
     - 116.3
   * - ``clk_core`` to the tiles' registers, mean (the two rows above added)
     - 500.9
     - 378.7
     - 309.3

The clock script times the chip's tree flat, with the tiles as their routed
netlists, at SS and FF (tile layout 14, top layout 16). It has no TT run.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Target
   * - ``clk_core`` to the latest flop
     - 521.8
     - 314.1
     - 595
   * - ``clk_core`` to the tile clock pins
     - 295.3 to 298.5
     - 193.2 to 195.9
     -
   * - ``clk_core`` to the tiles' registers, late mean of each tile
     - 494.2 to 497.9
     - 305.7 to 308.6
     -
   * - skew across the tiles' registers
     - 12.5
     - 9.0
     - 100
   * - skew within a tile
     - 9.0
     - 6.2
     - 80
   * - the tiles' registers, mean midway between early and late
     - 462.8
     - 287.2
     -
   * - memory clock pins, worst offset from their target
     - 20.9
     - 6.8
     - 30

The clock script's log also gives each of the top's clock-gate groups with
its mean and spread against the tiles' registers.

Power
~~~~~

Signals route up to M7, and M8 and M9 carry the power mesh. The design has
one power domain. The tiles' M6 supply pins are joined from the M7 straps
above them, and the memories' M4 supply pins from the M5 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Tile
   * - M1, M2
     - rails 0.018 um wide on every row
     - the same
   * - M5
     - 0.12 um straps, a pair every 2.7 um, north-south
     - 0.12 um straps, a pair every 1.35 um, north-south
   * - M6
     - 0.288 um straps, a pair every 2.7 um, east-west, in line with the
       tiles' supply pins
     - 0.288 um straps, a pair every 2.7 um, east-west (the supply pins)
   * - M7
     - 0.544 um straps, a pair every 3.6 um, north-south
     -
   * - M8
     - 2.0 um straps, east-west, VDD at y = 5 + 10 j and VSS 5 um above
     -
   * - M9
     - 2.0 um straps, north-south, VDD at x = 5 + 10 j and VSS 5 um east
     -

The top is fed from the chip's bumps, which stand on a 50 um grid with 16 um
square pads. VDD pads are at (25 + 50 i, 25) and (25 + 50 i, 75) for
i = 0 to 21, 44 pads, and VSS pads at (50 + 50 i, 50) and (50 + 50 i, 100) for
i = 0 to 20, 42 pads. Each pad lands on an M9 strap of its net, and the pin is
the strap's length under the pad. The column at x = 1075 um overhangs the
die's east edge, and its pads still feed the part of their strap that lies
inside. The drop analysis takes the current in at eight points on the M9
strap under each pad, 2 um apart, 352 for VDD and 336 for VSS, never at the
whole straps. The sign-off configuration's copy
(``signoff/rast_core.sources.toml``) must equal the one that the grid stage
writes, or the stage fails.

Every metal above M4 has about 0.4 ohm a square in the drop analysis, so the
mesh is dense. M8 and M9 are at the layers' widest, 2.0 um. The memories' band
north of the tiles is the farthest from the VDD pads at y = 25 and 75 um. With
the M8 and M9 straps at the bump pitch it dropped 6.2% (top sign-off 2).

The power corner is TT at 0.7 V, and each current below is the power over
that voltage.

.. list-table::
   :header-rows: 1

   * - Load at the workload (TT, 0.7 V)
     - Power (mW)
     - Current (mA)
     - Run
   * - tile
     - 12.22
     - 17.5
     - tile sign-off 20
   * - whole top, as signed off (estimate)
     - 340.1
     - 485.8
     - top sign-off 21
   * - of it, the eight tiles
     - 97.7
     - 139.6
     - tile sign-off 20
   * - of it, the 34 memories' kit views (estimate)
     - 182.0
     - 260.0
     - top sign-off 9
   * - of it, the 34 memories at the specification's figures (estimate)
     - 54.0
     - 77.1
     - limits
   * - of it, the top's own cells
     - 6.3
     - 9.0
     - top sign-off 21
   * - whole top, memories at the specification's figures only (estimate)
     - 158.1
     - 225.8
     - the rows above

The breakdown is in ``runs/release-1.2-layout.rst`` (Power), taken on top
layout 16. At the signed-off figure each VDD pad carries about 11.0 mA on
average. The routed top drops 1.439% (10.1 mV) on VDD at 340.1 mW, every
tile counted at its own 12.22 mW (top sign-off 21, estimate). With the tile's
0.073% that is 1.512%, within the specification's 2%. The figure counts each memory's kit view as well as
its specification figure, so the drop is pessimistic (see Known limits).

Reset
-----

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the pins.
Each goes through a two-flop synchronizer in its own domain and another in
the other domain, and every flop behind them resets synchronously. The core
reset reaches the tiles as ``rst_n`` through a registered tree (root, halves,
quarters and a leaf for each tile), all leaves equally deep, so every tile
leaves reset on the same edge (the plan, Resets). What each port shows during
and after a reset is given in the interface specification, Reset.

Chip integration must keep to these rules:

- Each pin must stay low for at least 8 ``clk_core`` cycles and 6
  ``clk_fab`` cycles (8 ns at the rated clocks). Both clocks must run while a pin is low, because the
  pins act only through synchronizers and synchronous resets.
- Either pin can be asserted alone and at any time. The two need no order.
- The pins have no input budget. Inside the top each is bounded to 1 ns from
  the pin to the first stage of its synchronizers, with no hold check, so the
  reset source needs no timing relation to either clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Port behaviour
     - Checked by
   * - either pin falls
     - no beat is taken on the 5th ``clk_fab`` edge after the fall or any
       later one, the first edge after the fall counting as the first
     - testbench, core and fabric reset runs
   * - ``rst_core_n`` low
     - no beat is transferred on the 13th ``clk_core`` edge after the fall
       or any later one, the first edge after the fall counting as the first
     - testbench, core reset run
   * - ``rst_core_n`` rises
     - ``fab_tready`` stays 0 until the core side has left reset and the
       tiles have swept their buffers. It rose 149 ``clk_core`` cycles after
       release in the reset simulation of the top RTL
     - testbench (at least 128 cycles), reset simulation
       (``runs/dft-simulations.rst``)
   * - ``rst_fab_n`` rises, ``rst_core_n`` high
     - ``fab_tready`` rises on the 11th or 12th ``clk_fab`` edge, counting
       the first edge after the rise as the first, if it had risen since the
       last core reset
     - testbench, fabric reset run (``runs/fab-reset-bound.rst``)

After a core reset alone the fabric source has these duties:

- It waits for ``fab_tready``. A beat offered in the first cycle after the
  reset is held until ``fab_tready`` rises and is then taken normally.
- It finishes a band that it had partly sent when the reset came, up to and
  including its ``fab_tlast`` beat, and then sends that band again from its
  first beat. The feeder takes and drops those beats, because the fabric side
  keeps a mid-band flag through a core reset.
- It sends again every band whose 128 serializer beats had not all left the
  core. The output restarts at a band boundary.
- It sends again the origin and mask packets that the next bands need,
  because every origin is (0, 0) again and the enable mask is 0xFF.

After a fabric reset alone, beats still in the FIFO are lost and the band
being loaded ends. If any part of that band had been broadcast, the core
completes it with the records loaded so far and still sends its 128 beats.
Otherwise the band is dropped. Bands already complete are not affected, the
serializer stream keeps running, and the tiles do not sweep their buffers
again. The source decides which records to send again.

Inside the top, each tile's ``rst_n`` is a synchronous, active-low reset held
low for at least two cycles. Its chain and gray ports close on the first
edge that samples it low (interface specification, Tile ports). After it
rises the tile writes zero to every word of both buffers, and
``chain_in_ready`` stays low during the reset and the sweep (132 cycles after
release in the reset simulation of the routed tile of tile layout 5).

Scan
----

Every flop is a scan flop (SDFH) with a synchronous reset and a QN output
only, so every stage of a chain inverts. ``scan_en`` is active high, with 1
for shift and 0 for functional operation. The top has 65 chains between
``scan_in[64:0]`` and ``scan_out[64:0]``. No chain crosses clocks, none
ends on the first stage of a synchronizer, and each first stage is followed
on its chain by its own second stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops from
     - Clock
     - Length
     - At ``scan_out``
   * - 7k and 7k + 3 (k = 0 to 7)
     - chains 0 and 3 of tile k
     - ``clk_core``
     - 790
     - true
   * - 7k + i (i = 1, 2, 4, 5, 6)
     - chain i of tile k
     - ``clk_core``
     - 791
     - inverted
   * - 56
     - the top
     - ``clk_core``
     - 781
     - inverted
   * - 57 to 62
     - the top
     - ``clk_core``
     - 782
     - true
   * - 63
     - the top
     - ``clk_fab``
     - 615
     - inverted
   * - 64
     - the top
     - ``clk_fab``
     - 616
     - true

The chains hold 50,984 flops (tile layout 17, top layout 21). After L shift cycles, ``scan_out`` shows the bit
that entered ``scan_in`` inverted L times, where L is the chain's length, so
chains of odd length invert and chains of even length do not. Flop n of a
chain, counted from ``scan_in``, takes the ``scan_in`` bit inverted n - 1
times. The scan descriptions mark each flop on that rule.

Each tile chain's ports stand on the south edge straight below the tile pins
to which the RTL wires them. Both levels stitch their chains clock gate by
clock gate, so that a shift path leaves a gated group only once, and order
each group's flops from the latest clock leaf to the earliest once the tree
stands. The flops nearest a tile chain's ports stand at its ends. The top's
own chains are stitched first, and their ports are then placed on the die
edge nearest each chain's first and last flop:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports (top layout 21)
   * - south
     - ``scan_in[56, 57, 59:62]``, ``scan_out[56:62]``
   * - north
     - ``scan_in[58]``, ``scan_in[64]``, ``scan_out[63:64]``
   * - west
     - ``scan_in[63]``

The shift mode is defined by these conditions:

- ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz).
- Every port but the resets has 2.0 ns of input and output delay from the
  mean register arrival of its clock, with the functional mode's uncertainty
  and derates. ``scan_en`` counts against ``clk_core``.
- A full load or unload takes 791 shift cycles, the length of the longest
  chain.

``scan_en`` is timed in shift mode at both levels, from the port through
each tile's port buffer and trees to every scan enable and clock gate test
enable. Timed flat on tile layout 17 and top layout 21 (flat-timing script),
a change at the port reaches the last of them 596.5 ps later at SS and
365.5 ps later at FF (576.2 ps and 408.6 ps in derivative layout 12). The
test program must therefore hold ``scan_en`` steady for at least 597 ps,
plus its own skew to the pin, before the capture edge after the last shift
and before the first shift edge after a capture. In the row core its worst
setup slack is +7,242.0 ps at SS, against the 2.0 ns budget, and its worst
hold slack +97.1 ps at SS and +62.7 ps at FF. Its 1,239 loads in the
``clk_fab`` domain, timed against ``clk_fab``, keep +7,282.8 ps of setup at
SS and +108.3 ps of hold at FF. Inside the tile alone the tree kept
+7,647 ps of setup and +125 ps (SS) and +71 ps (FF) of hold on tile layout
14.

The project's scan shift simulation shifted a walking 1, alternating bits and
a random word through every chain and found each at its length with its
inversion, 7 chains on tile layout 17 and 65 chains on top layout 21 and on
derivative layout 12 with the tiles as routed netlists (895 shift cycles).

Corners, derates and uncertainty
--------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold in both modes, and every flow stage
   * - FF
     - 0.77 V, 0 C
     - hold in both modes, and hold repair in the flow
   * - TT
     - 0.7 V, 25 C
     - power and static drop, and a timing run in sign-off

- Every cell and net carries 5% OCV (early 0.95, late 1.05).
- Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, in both
  modes.
- The memories have one view, typical at 0.7 V and 25 C, which serves every
  corner. Their cell delays carry a 10% derate (early 0.90, late 1.10).
- The kit has one set of RC extraction rules, which serves every corner, so
  the parasitics of SS, TT and FF are one extraction.

The sign-off runs give this worst slack over both modes at each corner.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - tile (tile sign-off 13)
     - +28.5, +31.6
     - +133.5, +18.8
     - +186.4, +12.3
   * - top, tiles by their views (top sign-off 13, estimate)
     - +20.7, +39.3
     - +197.2, +24.4
     - +274.1, +5.2

Flat, the top gives setup +20.0 ps and hold +32.5 ps at SS, and hold +11.5 ps
at FF, and the top on the tiles' views agrees with flat timing within 1.0 ps
at SS and 0.8 ps at FF over 14,392 boundary figures in the functional mode
and 14,408 in shift (flat-timing script, top layout 16).

Hand-off views
--------------

``make handoff`` builds every view of both levels from the committed files,
into ``build/handoff/rast_tile/`` and ``build/handoff/rast_core/``. The small
text views are also committed, under ``handoff/rast_tile`` and
``handoff/rast_core``. ``handoff/MANIFEST`` gives the size and checksum of
every view, whether it is committed or kept in the build folder, and the
commit and run that built them. In the table NAME is ``rast_tile`` or
``rast_core``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - View
     - Files
     - Committed
     - Contents
   * - Netlist
     - ``NAME.v``
     - no
     - the final Verilog netlist. The top's instantiates ``rast_tile`` as a
       hardened block
   * - Abstract
     - ``NAME.lef``
     - yes
     - pins, supply pins and obstructions of the routed block
   * - Timing
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - yes
     - one model per corner, each written in a timer session with only that
       corner loaded (the top with the tile's view of the same corner), on
       the block's extracted wires, from constraints without the
       driving-cell lines, with ``scan_en`` left free so that the shift arcs
       stay
   * - Constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - yes
     - standalone, written by the timer with the tree built, each budget's
       reference register named
   * - Parasitics
     - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - no
     - the three files are one extraction, since the kit has one rule set
   * - Layout
     - ``NAME.def``, ``NAME.gds``
     - no
     - the routed database and the merged stream
   * - Supply plan
     - ``NAME.supply.txt``
     - yes
     - the supply nets, their pins and straps by layer, and at the top the
       bumps and their feed points
   * - Scan description
     - ``NAME.scan.txt``
     - yes
     - each chain with its ports, length and clock, the order of its flops
       and the inversion of each from ``scan_in``, and the polarity of
       ``scan_en``
   * - Cell counts
     - ``NAME.cells.txt``
     - yes
     - placed cells by kind (logic, scan, clock tree, repair, hold, taps,
       fill)

A timing model is written with one corner loaded, because with several
loaded the fast view gets the slow clock-to-output. The driving-cell lines
are left out, because the model would count the driving cell into every
input arc. All eight tile instances use the same views, which hold wherever a
tile sits in the row, because the tile has no identity pins and every port is
registered.

Both sign-off configurations name the committed views as rebuilt views, so
the sign-off command holds each equal to a fresh build (Liberty within 1%).
The flat-timing script holds each level's Liberty views to that level's own
arcs within 5 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Views against the level's own arcs
     - Figures
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rast_tile`` (tile layout 14)
     - 1,836
     - 0.5
     - 0.4
     - 0.3
   * - ``rast_core``, tiles by their views (top layout 16)
     - 1,052
     - 1.0
     - 1.0
     - 0.6

Earlier releases
~~~~~~~~~~~~~~~~

Release 1.0's views are those of its tag ``v1.0``, and release 1.1's, which
carried reverse tone by an ECO on release 1.0's layouts, those of its tag
``v1.1`` (``handoff/reverse_tone/`` there). Release 1.3.2's views replace
release 1.3's with the same ports, and every functional pin where it was.
The tile's scan description has six more flops (chains 0 and 3 of 790, the
others of 791), the top's own chain ports moved (Scan), and in the top's
scan descriptions each synchronizer's second stage follows its first. Release 1.2's views had replaced those of 1.0 and
1.1:

- the tile's LEF keeps release 1.0's outline, pins and pin order; its
  Liberty views carry the shift arcs of ``scan_en`` as before, now behind a
  port buffer;
- the scan descriptions are new: every tile chain and every top chain has a
  new order, the tile's chain 0 holds 789 flops and chains 1 to 6 hold 790,
  and the top's own chains hold 781 to 782 (``clk_core``) and 615 and 616
  (``clk_fab``); the top's own chain ports moved (Scan);
- the mask packet's bits 23:16 and the enable flit's payload bit 1 carry the
  tone, as in release 1.1 (plan, Configuration packet and Chain flit).

Two-row derivative (``rast_core-2x4``)
--------------------------------------

Release 1.3 adds a second layout of the same top, ``rast_core-2x4``, for a
slot of at most 600 x 240 um. Its netlist, ports, port budgets, modes,
function and tile are the row core's: the RTL is the same, the tile is
the same tile with the same views, and every budget and clock target of the
sections above holds unchanged. The block keeps the cell name ``rast_core``,
and its views stand in ``handoff/rast_core-2x4/`` under the derivative's
name. Only its outline, pin placement, clock latencies, chain lengths and
supply differ, as below (derivative layout 12, derivative sign-off 9 and the
project's scripts on that layout, unless a section names another run).

Outline and instances
~~~~~~~~~~~~~~~~~~~~~

The die is 555.84 x 239.616 um (133,188 um2), with a core margin of
2.16 um. South to north: register-file row B, the lower tile row, the
collector region (98.848 to 139.968 um), the upper tile row and register-file
row A. The tiles abut within each row with 5.22 um channels at a 126.72 um
pitch, and the feeder and bin SRAMs sit west of the first tile column.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Origin (um)
     - Orientation
   * - ``u_tile0`` to ``u_tile3``
     - ``rast_tile``
     - x = 36.864 + 126.72 k, y = 139.968
     - R0
   * - ``u_tile4`` to ``u_tile7``
     - ``rast_tile``
     - x = 417.036 - 126.72 (k - 4), y = 38.098
     - R180
   * - ``u_tile_memk.u_port0``, ``u_port2`` (k = 0 to 3)
     - ``fakeregfile_128x64``
     - x = 46.08 and 107.136, plus 126.72 k, y = 203.328
     - MY
   * - ``u_tile_memk.u_port1``, ``u_port3`` (k = 0 to 3)
     - ``fakeregfile_128x64``
     - x = 79.488 and 139.968, plus 126.72 k, y = 203.328
     - R0
   * - ``u_tile_memk.u_port1``, ``u_port3`` (k = 4 to 7)
     - ``fakeregfile_128x64``
     - x = 487.872 and 426.816, less 126.72 (k - 4), y = 2.184
     - R180
   * - ``u_tile_memk.u_port0``, ``u_port2`` (k = 4 to 7)
     - ``fakeregfile_128x64``
     - x = 520.704 and 460.224, less 126.72 (k - 4), y = 2.184
     - MX
   * - ``u_bank0.u_macro``
     - ``fakeram_256x128``
     - 14.4, 32.256
     - R0
   * - ``u_bank1.u_macro``
     - ``fakeram_256x128``
     - 14.4, 122.28
     - MX

The R180 tiles stand 12 nm east of the block grid and the lower row 18 nm
above an M6 track, and the MX and R180 memories 24 nm above an M4 track, so
that every pin of every block lies on a track of its layer (floorplan
check, 14,606 pins). A tile in R180 has its chain input and ready output on
its east side and its memory pins on its south side. The chain runs west to
east through the upper row, down the turn channel east of both rows from
tile 3's east pins to tile 4's, and east to west through the lower row.

Pins
~~~~

Every signal pin is on the west or east edge, at the collector region's
height, since the register-file rows close the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - east
     - ``ser_*`` (259), ``clk_core``, ``rst_core_n``, ``scan_en``, and the
       chain ports of tiles 2 to 5 and of some of the top's chains
     - M4, at 0.096 um
   * - west
     - ``fab_*`` (135), ``clk_fab``, ``rst_fab_n``, and the chain ports of
       tiles 0, 1, 6 and 7 and of the other top chains
     - M4, at 0.096 um

The tiles' chain ports reach their tile pins through repeater runs along the
collector region, laid before placement on M6 and M7, so a port can stand up
to 270 um from its tile and still keeps its functional 500 ps budget. The
exact pin positions are in the LEF.

Clock
~~~~~

``clk_core`` enters at the middle of the east edge and reaches the tiles
over an H in the collector region, with equal branches to the two tiles of
each column. At SS the trunk reaches the tile pins at 281.1 to 283.5 ps and
the means of the top's own gated and ungated groups lie at 478.7 to 500.0 ps
(486.0 ps over all of them). The latest flop sees the clock 535.8 ps after
the root, against 595 ps, and the tiles' registers spread 13.2 ps at SS and
13.1 ps at FF, against 100 ps (clock script). The balance aims the top's
registers a little after the tiles' at FF (5.6 ps after on the routed
layout), so at SS they come 37.8 ps after the tiles' on average. The
register files are clocked within 22.2 ps (SS) and 8.3 ps (FF) of their
tile's mean register arrival, in both rows. The views'
arrival files (``rast_core_*.arrival`` in the build) give these figures per
corner.

Scan
~~~~

The chains are the row core's in number and clock: 56 tile chains of 790 and
791 flops, seven top chains on ``clk_core`` of 781 and 782, and two on
``clk_fab`` of 615 and 616 (50,984 flops, 895 shift cycles in the scan
simulation, 65 of 65 chains passing). The top's chain order differs from the
row core's, so the scan description in ``handoff/rast_core-2x4/`` is the one
to use. A change at ``scan_en`` reaches the last scan enable 576.2 ps later
at SS and 408.6 ps later at FF (flat-timing script, derivative layout 12), so
the test program must hold ``scan_en`` steady for at least 577 ps around
each capture.

Power
~~~~~

The grid is the row core's, from M1 to M9, with the straps kept 2 um off the
tiles' edges, and the bumps of the row core's plan (VDD and VSS each on a
50 um grid, offset by half a pitch, 16 um pads) over the derivative's
outline. The VSS pads centred on the south edge feed the part of their M9
strap that lies in the core, since register-file row B stands at that edge.
``signoff/rast_core-2x4.sources.toml`` lists the feed points. As the
sign-off command counts it, the derivative draws 339.80 mW at TT on the
normal-tone workload (the tiles 97.7 mW, the macros' kit views and the
specification's figures most of the rest), and drops 1.441% on VSS and
1.151% on VDD (estimates, derivative sign-off 9), against the top's 1.6%.

Views
~~~~~

``make handoff`` builds the derivative's views in
``build/handoff/rast_core-2x4/`` as for the row core, named
``rast_core-2x4.lef``, ``rast_core-2x4_ss.lib``, ``_tt.lib``, ``_ff.lib``,
``rast_core-2x4.func.sdc``, ``.shift.sdc``, ``.scan.txt``,
``.supply.txt``, ``.cells.txt``, the netlist, DEF, SPEF and GDS. The LEF and
Liberty describe the cell ``rast_core``. The GDS holds all eight tiles and
the 34 macros' cells, the memories' empty as in the row core.

Known limits
------------

- The memories have typical-only views, and the kit's SRAM views are
  abstracts. Every figure that includes them is an estimate, which covers
  timing on the paths to and from the memories, all power of the top, and the
  top's static drop. The memories have no layout in the kit, so the top's GDS
  holds their cells empty, and DRC and LVS take them as their LEF pins.
- DRC runs the flow's deck on sampled windows. The sign-off command checks 36
  of a die's 10 um windows or a fifth of them, whichever is more, which was 36
  of the tile's 91 (tile sign-off 7) and 260 of the top's 1,296 (top sign-off
  6). Another seed draws other windows. Markers in rules that stock blocks
  also break are counted and not judged (35,054 in the tile and 399,187 at
  the top).
- LVS traces the metal and vias of the GDS to every pin and extracts no
  device, since the kit has no LVS deck. At the top the tiles are traced to
  their pins only, having passed at their own level.
- Four tile mutants and five top mutants survive the default draws of the
  mutation check. The testbench notes (Known weaknesses) list each with the
  reason that no run sees it and the test that would catch it. Most only
  widen a clock gate's enable, and one is equivalent.
- The power figure counts each memory's kit view, which charges 1.345 pJ for
  every clock edge at each clock pin, and adds the specification's 1.5 mW or
  3 mW on top. Of the top's 340.2 mW, 182.0 mW is that view power, so the
  figure and the drop judged at it are pessimistic (``runs/top-power.rst``).
  We keep the figure because the sign-off command offers no way to count the
  specification's figure alone, so no check stands for that figure.
- The sign-off command times the top with the tiles' Liberty views and does
  not time the design flat. Flat timing, the models' agreement with it and
  the clock targets are checked by the project's own scripts.
- The GDS carries the time at which it was written, so its checksum in the
  manifest changes with every build. The other views are the same from one
  clean build to the next.

Open items
----------

``tb/pending`` holds the sign-off command's twelve-run cap and the eight
mutants that survive the default draws, each with its reason. The README's
open items are the limits above and these:

- The row core has 24,349 placed cells of its own after routing (top layout
  21) and the derivative 25,220 (derivative layout 12), against the plan's
  12,000. Of them 1,066 and 942 are hold buffers, repaired to a 10 ps
  margin, and 953 and 2,387 the router's slew buffers on nets into or over
  the tiles and macros.
- The top's registers are balanced to the tiles' at FF (Top, Clock). In the
  derivative the balance aims them 15 ps after the tiles' at FF on the
  placement's estimate. Routed (derivative layout 12) they come 5.6 ps after
  the tiles' at FF and 37.8 ps after them at SS on average.
- The memories' clocks hang on hand-hung buffers, and the hold budget of the
  core clock's outputs follows the tiles' lead at FF as each stage measures
  it on its layout (Top, Clock).
- The timing views, the hand-off SPEF and the flat-timing script read the
  router's extraction of the final layout, while the hold ECO, the leakage
  stage and sign-off read OpenROAD's (``runs/top-hold-fast.rst``). On the
  lanes' long wires the router's extraction reads up to about 30 ps slower:
  the derivative's flat setup at SS is +7.4 ps against sign-off's +22.0 ps,
  and the row core's +9.5 ps against +24.1 ps.
- Each lane's tile side should stand under its tile (plan, Collector). In
  the row core the placer draws the tile sides toward the join at the
  middle, lane 0's about 200 um east of its tile's middle, and the gray port's
  wires carry the router's slew buffers. The derivative holds its tile sides
  beside their tiles by placement; the row core has no such step yet.
