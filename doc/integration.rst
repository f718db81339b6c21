Valencia-RAST integration notes
===============================

These notes derive the floorplan, the clock plan and the power plan of both
levels from the data flow and the targets, and tell chip integration what
the hand-off views assume. Figures name the layout run that gave them (see
the run records in ``runs/``).

Tile
----

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the tile gave 24,978 cells (``QUAD_EVALS`` = 2, see the
plan, Sizing), 3,668 um2 of cell area, about 4,070 um2 once every flop is
counted at the size of its scan twin. At 58% utilization the core needs
7,016 um2. With a 2:1 outline and 1.08 um core margins the flow set the die to
121.5 x 60.75 um (core 119.34 x 58.59 um). The die is now held at that size,
so the pins stay where the top's floorplan expects them. The netlist of the
frozen RTL (24,996 cells) starts at 58.33% and is 65.2% after routing, with
the scan flops, clock tree, hold and repair buffers (tile sign-off run 4).
This die is the outline for the limits.

Edges and pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - ``chain_in_data``, ``chain_in_valid``, ``chain_in_ready``
     - M6
     - one 136-bit lane in the lower half of the edge
   * - East
     - ``chain_out_data``, ``chain_out_valid``, ``chain_out_ready``
     - M6
     - each pin at the same y as its west twin, so tiles abut in a row
   * - North
     - ``mem_*`` (592 pins)
     - M5
     - ports 0 and 1 under the channel of macro pair 0 (west half), ports 2
       and 3 under pair 1 (east half)
   * - South
     - ``gray_*``, ``clk_core``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - clock in the middle, gray pins under the collector lane slice, every
       pin four tracks from the next, since the top drops each net to M4 at
       its pin

The chain crosses the tile on M6 between the west capture flops and the
east output flops. The cells behind the north pins are held north of the
chain lane during placement, so the 592 memory nets leave the lane's M6
tracks to the chain.

North-port budget
~~~~~~~~~~~~~~~~~

Port budgets count from the mean register clock arrival. The tile has
1000 - 650 - 30 = 320 ps, less OCV, for its flop-to-pin and pin-to-flop paths.
At the top, read data is the macro's 218 ps clock-to-output (240 ps with the
10% derate for a typical-only view) plus the wire, which must stay within
650 ps. The macros need 50 ps of setup and 50 ps of hold on their inputs
(55 ps derated). This holds only while every macro clock pin sees its tile's
mean register arrival, which the top aligns within 30 ps.

Clock
~~~~~

One tree from the south clock pin, built with the wire resistance of M5,
on which it is routed. Targets: 350 ps insertion and 80 ps skew. The signed-off
tile has 184.6 ps and 11.6 ps at SS.

Power
~~~~~

M1 and M2 rails, with M5 straps at 1.35 um and M6 straps. The supply pins are
the M6 straps. The static drop budget of 2% is shared out as 0.4% in the tile
(from its pins) and 1.6% at the top (from the bumps), since the two add. Most
of the tile's drop is in the rails between strap vias, which is why the M5
straps are 1.35 um apart. The signed-off tile drops 0.103% at its workload's
12.9 mW (tile sign-off 3).

Top
---

Row and channels
~~~~~~~~~~~~~~~~

The die is 1078.3 x 115.2 um. Eight tiles stand in one row, all in R0, with
plain channels of 5.22 um. Each tile's four register files stand 2.61 um north
of it as two mirrored pairs (MY and R0), pins facing a shared channel of
about 25 um, which carries the tile's memory nets. The top's M6 straps follow
the tile's M6 supply pins, and no top M6 shape stays in the channels between
tiles, where the chain crosses on M6. During detailed routing M5 is blocked
over the register files' pin columns, which keeps their M4 pins reachable. The feeder and both bin SRAMs sit at the west end next to
tile 0's chain input, with the ``fab_*`` pins on the west edge. The collector
strip runs under the tiles. All ``ser_*`` pins and ``clk_core`` are at the
middle of the south edge, beside the join's output register.

Clock
~~~~~

A balanced trunk runs from ``clk_core`` at the middle of the south edge to
the eight tile clock pins. Root to tile pin is at most 245 ps, so root to any
flop is at most 595 ps with the tile's 350 ps. Skew across all tiles' flops
is at most 100 ps. The register files' ``rclk`` and ``wclk`` are disconnected
before the tree is built and hung on the register tree afterwards, at their
tile's mean register arrival, aimed 5 ps early. The bin SRAMs' ``clk`` pins
are hung on a buffer of the core clock's own ungated tree and aimed 5 ps
ahead of the registers that feed them. ``clk_fab`` has its own small tree in
the feeder. In the routed top the latest flop sees the clock 524.4 ps after
the root at SS, the tiles' flops differ by 20.0 ps, and every memory clock pin
is within 16.1 ps of its target (top layout 12).

The top's own registers are balanced to the tiles' mean register arrival at
FF, where hold binds. The tiles' path is mostly trunk wire and the top's
mostly cells, so the two meet at FF only, and at SS the top's registers are
clocked about 26 ps after the tiles'. Timed flat, every output's budget
counts from the mean over all registers, nine in ten of them the tiles', so
each stage repairs the core clock's outputs against a hold budget tightened
by the lead that it measures and 5 ps more.

The top's scan chains take their flops clock gate by clock gate, so that a
shift path leaves a gated group only once. Hold is repaired to 10 ps at the
tree and on global routes, and the ECO on the routed top restores 10 ps on
extracted wires (``runs/top-hold-repair.rst``).

Power
~~~~~

Signals route up to M7, and M8 and M9 carry the power mesh. The top is fed
from the chip's bumps, VDD and VSS each on a 50 um grid offset by half a
pitch, with 16 um pads. The sign-off's drop analysis takes the strap points
under each pad as sources, never the whole straps, and a pad that overhangs
the core's east edge still feeds the part of its strap inside. Each register
file counts 1.5 mW and each bin SRAM 3 mW.

Every metal above M4 has about 0.4 ohm a square in the drop analysis, so the
mesh is dense: M8 and M9 straps 2.0 um wide (the layers' widest), one of
each net every 10 um, and M7 straps of 0.544 um every 3.6 um. The memories'
band north of the tiles is the farthest from the VDD bumps, which stand at
y = 25 and 75 um. With the straps at the bump pitch it dropped 6.2%. The
routed top drops 1.449% on VDD at the workload's 346.4 mW, every tile counted
at its own 12.90 mW (top sign-off 6), which with the tile's 0.103% stays
within the 2% of the specification. That power counts each memory's kit view
as well as its specification figure, 182 mW more than the specification's way
of counting (``runs/top-power.rst``), so the drop is pessimistic.

Hand-off views
--------------

The tile is delivered as LEF, GDS and Liberty at SS, TT and FF. Each Liberty
view is written in a timer session with only its corner loaded, from the
constraints without the driving-cell lines, because with several corners
loaded the fast view gets the slow clock-to-output. All eight instances use
the same views, which hold wherever a tile sits in the row because the tile
has no identity pins and every port is registered.

Macro figures rest on the kit's abstract SRAM views, which have a typical
corner only, so every figure that includes them is an estimate.
