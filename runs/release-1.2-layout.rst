Release 1.2: layouts from RTL with power and area recovery
==========================================================

Release 1.2 builds both levels again from RTL with reverse tone in
the sources. We first ran the new sources through release 1.0's flow
unchanged (tile layout 8, with the RTL of commit 68eea4b), to see what
the buffers and the power came from, and then changed the flow at each
cause. Layouts 9 to 13 came from intermediate versions of the flow that
the history keeps only in their final form, commit 002fcd4, which builds
layouts 14 and 16. The figures below are the flow's own cell counts
(``flow/handoff/cells.py`` on the routed DEF) and the sign-off command's
power at TT on the normal-tone workload (``--only power`` runs of each
layout, split by cell class from ``power/instances.tsv``).

Tile: where the buffers and the power went
-------------------------------------------

Tile layout 8 placed 30,031 cells, of them 2,338 hold buffers and 2,309
repair buffers, and drew 12.558 mW. By endpoint, 976 hold buffers sat on
scan shift inputs, 721 on memory outputs and 680 on register data. Of the
power, 7.24 mW was the registers (almost all of it the clock pins' internal
power), 2.88 mW the clock tree, 1.84 mW logic, 0.45 mW repair buffers and
0.15 mW hold buffers. Leakage was 0.039 mW at TT.

The causes and what we changed:

- Scan order. The tile's chains were stitched by location, in bands that
  cross the clock gates' groups, so most shift paths ran between two
  branches of the tree and took their skew as hold. Chains are now stitched
  gate group by gate group (``stitch_flops`` with ``group_by_clock``), and
  once the tree stands the clock stage orders each group's flops by their
  leaf net, from the latest mean arrival to the earliest
  (``reorder_chains``). A shift path between two leaves then launches no
  earlier than it captures. The flops nearest each chain's ports stand at
  its ends, since a chain that ended mid-tile gave its ``scan_out`` a 439 ps
  arc and cost the top setup on that port (top layout 14, -3.2 ps).
- Padding. The router's hold repair also pads endpoints that already meet
  the margin. The layout stages now mend only endpoints under it, and may
  use the kit's delay cells, one of which gives the delay of two or three
  buffers. The margins stay at 10 ps on global routes and 12 ps on the
  routed tile.
- Leakage. A stage after the hold ECO (``5_3_vt``) moves cells to RVT, most
  slack first, in batches that are kept only while setup keeps 20 ps and
  hold stays over its floor. At TT leakage is 0.3% of the tile's power, so
  this saves little there. It saves more at SS and in the flops' clock-pin
  energy, which is lower in RVT.
- Clock tree. Below its BUFx12 root the tree now uses buffers of at most 8
  fingers, which take a third less energy an edge than BUFx12. Insertion
  went from 209 to 216 ps. An RVT tree (tile layout 12) saved nothing, since
  its slower edges took more buffers, and its 270 ps of insertion put the
  top's root-to-flop latency at 600.9 ps, over the 595 ps limit.
- Memory outputs. The tile's memory outputs now have BUFx4f port buffers,
  kept from repair. With BUFx2 the top buffered nearly every net from a tile
  to a register file for its edge rate (1,864 buffers on ``wdata_in`` in top
  layout 14).

.. list-table::
   :header-rows: 1

   * - Tile
     - Layout 8 (release 1.0 flow)
     - Layout 9
     - Layout 10
     - Layout 13
     - Layout 14 (release 1.2)
   * - change
     - none
     - gate-group stitch, chain order, hold padding, RVT stage
     - memory port buffers, chain ends at the ports
     - delay cells, tree of 8-finger buffers
     - a port buffer on ``scan_en``
   * - placed cells without taps
     - 30,031
     - 28,754
     - 28,919
     - 28,523
     - 28,327
   * - hold buffers (scan shift, memory outputs, register data)
     - 2,338 (976, 721, 680)
     - 971 (42, 400, 541)
     - 1,262 (39, 732, 759)
     - 690 (25, 321, 379)
     - 481 (15, 219, 267)
   * - repair buffers
     - 2,309
     - 2,394
     - 2,483
     - 2,616
     - 2,578
   * - RVT share of cells
     - 0%
     - 69.0%
     - 66.0%
     - 66.8%
     - 68.0%
   * - power at TT (mW)
     - 12.558
     - 12.249
     - 12.304
     - 12.110
     - 12.201 (tile sign-off 9)
   * - registers, clock tree, logic, repair, hold (mW)
     - 7.240, 2.876, 1.844, 0.447, 0.146
     - 7.018, 2.984, 1.764, 0.423, 0.057
     - 7.025, 2.980, 1.751, 0.476, 0.070
     - 7.025, 2.826, 1.739, 0.499, 0.018
     - 7.037, 2.903, 1.766, 0.479, 0.013
   * - internal, switching, leakage (mW)
     - 8.821, 3.698, 0.039
     - 8.661, 3.571, 0.016
     - 8.714, 3.572, 0.018
     - 8.490, 3.603, 0.016
     - 8.487, 3.697, 0.016

Tile layout 11 (delay cells alone) came out of routing with 15.6 ps of
setup, under the 20 ps margin, and the leakage stage then moved nothing. The
stage now keeps the worst path no worse where it is already under the
margin, and moves only cells whose paths keep the margin.

Top
---

Top layout 14 was the first top of the new flow, on the views of tile
layout 9. Top layout 15 is on those of tile layout 13. Release 1.0's top
(top layout 13) is the reference.

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - Top layout 13 (release 1.0)
     - Top layout 14
     - Top layout 15
     - Top layout 16 (release 1.2)
   * - placed cells without taps
     - 31,585
     - 30,171
     - 25,262
     - 25,450
   * - repair buffers: port, slew, length, timing, tie
     - 8,873: 483, 3,492, 644, 4,253, 1
     - 9,511: 478, 2,982, 730, 5,320, 1
     - 7,177: 480, 2,023, 842, 3,831, 1
     - 6,911: 479, 1,903, 668, 3,860, 1
   * - hold buffers
     - 5,663
     - 3,413
     - 948
     - 1,414
   * - hold buffers by endpoint: register data, macro inputs, output ports, scan shift, tile inputs
     - 3,138, 1,346, 389, 694, 139
     - 1,600, 847, 755, 142, 76
     - 418, 337, 57, 75, 61
     - 797, 344, 162, 67, 44
   * - setup, hold after the leakage stage (flow's timer)
     - +97.8 ps, +12.6 ps (after the hold ECO; no leakage stage then)
     - -3.2 ps, +10.2 ps (no cell moved)
     - +20.6 ps, +10.8 ps
     - +20.3 ps, +9.9 ps
   * - RVT share of cells
     - 0%
     - 0%
     - 90.9%
     - 91.0%

The top's chains take the same order as the tile's, and their ports are now
placed after the stitch on the edge nearest each chain's ends (13 on the
south edge, 4 on the north and 1 on the west in top layouts 15 and 16). The repair
buffers by class:

- Slew and timing buffers on the nets from the tiles to the register files
  fell from 2,789 to almost none once the tiles drove them with BUFx4f. The
  router buffers every net into or over a hardened block whose edges are
  slower than about 71 ps; most of the 2,023 slew buffers left are on the
  collector's and feeder's wide fan-outs, which that rule also covers where
  they run over the tiles.
- Timing buffers (3,831) are mostly on the mask fan-out to the register
  files (each of a tile's 16 mask bits drives 16 macro pins), the bank SRAMs'
  data inputs and the collector's lanes.
- Port buffers (480) are one a port, as release 1.0's.

Hold buffers fell from 5,663 to 1,414: the padding of endpoints that already
met the margin, the chain order and the delay cells together. What remains
is mostly transfers between the collector's gated registers (register data,
797) and the 50 ps hold of the memories' inputs (344). Top layouts 15 and 16
differ only in the tiles' views (``scan_en``'s port buffer in the tile), and
their hold counts differ by 466, which shows how much of the top's hold
rests on a few picoseconds of the tiles' boundary timing.

Power
-----

The top's power figure (top sign-off 9, the sign-off command at TT on the
workload) is split as in ``runs/top-power.rst``. The command counts each
memory's kit view (182.0 mW, as before) and adds the limits' 1.5 mW or 3 mW
a memory (54 mW) and each tile's own run. Top sign-off 9 ran with the tile's
record run, which the command does not take as a passing run, so its figure
of 242.6 mW leaves out the tiles; with each at tile sign-off 9's 12.20 mW the
core draws 340.2 mW (estimate), against 346.5 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - Top's own cells (mW)
     - Top layout 11 (release 1.0, ``runs/top-power.rst``)
     - Top layout 16 (release 1.2)
   * - clock network (tree, trunks, memory clock drivers, clock gates)
     - 3.51
     - 3.50
   * - registers
     - 1.73
     - 1.67
   * - repair, port and scan enable buffers
     - 1.34
     - 1.04
   * - combinational logic
     - 0.30
     - 0.28
   * - hold buffers
     - 0.24
     - 0.04
   * - total
     - 7.1
     - 6.54

.. list-table::
   :header-rows: 1

   * - Module, registers only (mW)
     - Top layout 16
   * - broadcaster
     - 0.376
   * - collector lanes
     - 0.340
   * - fabric FIFO
     - 0.261
   * - loader
     - 0.196
   * - fabric receiver
     - 0.154
   * - bank SRAM wrappers
     - 0.112
   * - join
     - 0.096
   * - collector control, reset tree, reset control
     - 0.136

Synthesis names no combinational cell after its module, so logic (0.28 mW
in 8,761 cells) is not split by module here, and the module figures hold
registers alone, where release 1.0's record held registers, clock gates and
logic.
