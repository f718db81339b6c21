Release 1.3: layouts of the two-row derivative
==============================================

The derivative ``rast_core-2x4`` lays out the row core's netlist with
release 1.2's tile views in two rows of four tiles (plan, Release 1.3).
Derivative layouts 1 to 3 came from intermediate versions of its scripts,
which the history keeps only in their final form (commits df2e286 and
31ac44f). Layout 4 is what those commits build, and layout 5, the release's,
adds the changes of commits 03a98b7, a6b72c3 and 084e431. The figures
are the flow's own reports after each stage. From layout 3 on, the routed
stages time the top on OpenROAD's extraction, as sign-off does (commit
92224e0 and ``top-hold-fast.rst``).

Layout 1: shorts at the tiles' edges and slow chain ports
---------------------------------------------------------

Layout 1 placed the tiles' chain ports on the west and east edges and left
their nets to the placer and repair. Placement and the tree met timing
except the tiles' ``scan_out`` ports in the functional mode, whose 500 ps
budget against the top's registers leaves about 200 ps for a wire that runs
up to 270 um from a middle tile to an edge:

.. code-block:: text

   u_tile1/clk_core (rast_tile)            306.5
   u_tile1/scan_out[5] (rast_tile)   419.2 725.7
   ... eight repair buffers on M4 and M5   ...
   scan_out[12] (out)                10.6  989.1
   output external delay            -500.0 942.0
   slack (VIOLATED)                        -47.1

On global routes, repeater runs (BUFx12f every 50 um) laid after the global
placement reached only 2 of the 112 nets, since the timing-driven placement
had already buffered the rest. Laid before it, they took the path to
-9.3 ps, and with the first repeater beside the tile's output pin, whose own
arc grows from 419 to 454 ps when it drives 65 um of wire, to +2.9 ps.
Routed, layout 1 missed by 32.3 ps on the same port: the 263 um took 217 ps
through seven repeaters, and the top's registers came early against the
tiles.

Detailed routing left 94 violations, and the final extraction stopped on 23
shorts. All lay at the tiles' edges: M6 straps of the top's grid that ended
0.10 um short of tile 0's west edge, across the chain input tracks (shorts
on M6 at x = 36.71 um), and M5 straps that began 0.11 um above the lower
tiles' top edge, where the R180 tiles' gray, clock and scan pins now are
(corner and end-of-line spacing on M5 at y = 98.97 um). In the row core the
same straps end 1.67 um from the tiles.

Fixes: the derivative's grid keeps a 2 um halo around the tiles, as the
rows do, so that no strap of the top ends at a tile pin. Every chain port
net is laid as a run of BUFx16f repeaters at most 90 um apart on M6 and M7
before the global placement (which otherwise buffers these nets itself),
with the first repeater beside the tile's output pin.

Layout 2: hold buffers on a short port net
------------------------------------------

Layout 2 had the halo and runs of BUFx16f every 90 um for every port more
than 90 um from its pin. It routed clean, and setup missed by 21.2 ps on
``scan_out[54]``, the west-end tile 7's port, whose net was short enough to
be left out of the runs. Hold repair on the global routes had put a 78 ps delay cell on it.
The global routes' estimate clocks the top's registers about 26 ps later
than the placement's does (tiles' lead of -27.6 ps at FF against +5.1 ps),
and the routed top later showed the tiles 15.7 ps after the top's registers,
so that hold miss was the estimate's. Every chain port net now gets a run,
and the runs of outputs are held against repair up to their port; the last
net of an input's run stays open to hold repair.

Layout 3: the tiles clocked late after routing
----------------------------------------------

Layout 3 routed clean, with hold at +10.5 ps and setup at -0.6 ps on
``scan_out[12]`` (tile 1, 263 um from the west edge). The runs now take
187 ps for the 263 um. The tree stage had balanced the tiles' registers to
0.7 ps after the top's at FF on the placement's estimate, and the routed top
had them 18.3 ps after, so the tiles' outputs lost that much against the
top's registers at SS as well. In the row core the same shift was 12.6 ps,
with a shorter trunk.

Fix: the balance aims the tiles' registers 15 ps ahead of the top's at FF
(``balance_lead``), which added one more delay cell ahead of the top's
register trees.

Layout 4: VSS drop at the south edge and flat timing of the outputs
--------------------------------------------------------------------

Layout 4 routed with no violation. The tiles' registers came 1.7 ps after
the top's at FF on the routed top, and the hold ECO added 40 cells. Its
first whole sign-off run (derivative sign-off 1) passed every check but
three. Two of those had causes outside the derivative: the tile's GDS had
been streamed again since tile sign-off 13 judged it, so its power was not
counted (levels), and the derivative had no recorded figures yet (record).
The third was the static drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.9917 % (at most 1.6), 13.9 mV at regfile_clock_5_0 (382.158, 3.24)

VDD dropped 1.07%. The bump plan puts VSS pads at 50 um multiples and VDD
pads between them, so over a 239.6 um die VDD has five rows (25 to 225 um)
and VSS four (50 to 200 um). Register file row B, 16 macros at the
specification's 1.5 mW each, stands at the south edge, 48 um from the
nearest VSS pads, and VSS's worst drop by height fell from 13.9 mV at the
south edge to 6.8 mV at 60 to 100 um. The row core, with its register files
at the north edge between the pad rows, has no such edge.

Fix: the pads of the bump grid that are centred on the die's edge count,
where their net has an M9 strap, and feed the part of the strap that lies
in the core (two points each). That adds the VSS row at the south edge,
eleven pads. Their first pins, drawn to the die's edge below the strap's
end, left 11 "port not drawn" markers on M9 in detailed routing, so the
pins are cut to the core. A sign-off ``--only ir`` run of the result gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed
     drop/VDD 1.0681 % (at most 1.6), 7.48 mV at u_tile_mem5.u_port0.u_macro (398.164, 18.84)
     drop/VSS 1.3066 % (at most 1.6), 9.15 mV at u_tile_mem1.u_port0.u_macro (176.98, 219.888)

The project's flat-timing script failed layout 4 at SS in the functional
mode, with setup at -30.8 ps on ``scan_out[59]``, -11.2 ps on
``ser_tdata[30]`` and three more outputs, where the sign-off command read
them at +72.6 and +94.1 ps. Flat timing takes the ports' budgets from the
register nearest the mean arrival of all registers, which is a tile's
register (``u_tile3`` stepper), and the launching register of these paths is
a top register on another branch of the tree. The path then gets no clock
reconvergence credit (43.4 ps in the top's own timing, against a top
register) and counts from a reference about 28 ps earlier, since the
balance leaves the top's registers after the tiles' at SS. The leakage stage
had taken these paths to the flow's 20 ps in RVT. The cells of the core
clock's output paths (1,643 in the derivative, 1,434 in the row core) now
keep their flavour, and flat timing reads the derivative at +8.2 ps of setup
at SS (the FIFO to loader path, on the flow's extraction).

Layout 5
--------

Layout 5 is layout 4 with the edge pads and the output paths kept out of the
leakage stage. Placement, the tree and the routes are layout 4's, and it
routed with no violation.

.. list-table::
   :header-rows: 1

   * - Derivative layout
     - 1
     - 2
     - 3
     - 4
     - 5
   * - setup after routing (ps)
     - -32.3
     - -21.2
     - -0.6
     - +20.6
     - +20.6
   * - hold after the ECO (ps)
     - +8.9
     - +13.3
     - +10.5
     - +10.4
     - +10.4
   * - router violations
     - 94 (23 shorts)
     - 0
     - 0
     - 0
     - 0
   * - tiles' registers after the top's at FF, routed (ps)
     - 11.3
     - 15.7
     - 18.3
     - 1.7
     - 1.7
   * - chain port nets laid as runs
     - those over 50 um from their pins
     - those over 90 um from their pins
     - all 112
     - all 112
     - all 112
   * - static drop, VSS and VDD
     -
     -
     -
     - 1.99%, 1.07%
     - 1.31%, 1.07%
   * - flat setup at SS, functional mode
     -
     -
     -
     - -30.8 ps
     - +8.2 ps

Layout 5's placed cells, power and sign-off figures are in
``release-1.3.rst``.

Against the row core
--------------------

.. image:: ../doc/images/rast_core-2x4_floorplan.png
   :width: 100%

The derivative's floorplan with its pins (derivative layout 5): register
file row B at the bottom, the lower tiles in R180, the collector region, the
upper tiles in R0 and row A; the stacked bin SRAMs at the west end and the
turn channel at the east end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row core (top layout 16, release 1.2)
     - Row core (top layout 17)
     - Derivative (layout 5)
   * - outline
     - 1,078.272 x 115.2 um, 124,217 um2
     - the same
     - 555.84 x 239.616 um, 133,188 um2
   * - top's own placed cells
     - 25,450
     - 25,479
     - 24,630
   * - repair buffers: port, slew, length, timing, tie
     - 479, 1,903, 668, 3,860, 1
     - 479, 1,903, 668, 3,860, 1
     - 398, 1,584, 709, 4,275, 1
   * - hold buffers
     - 1,414
     - 1,443
     - 710
   * - RVT share of the routed cells
     - 91.0%
     - 85.4%
     - 86.1%
   * - power as the command counts it (estimate)
     - 340.16 mW
     - see ``release-1.3.rst``
     - 339.57 mW
   * - setup at SS, hold at FF (sign-off)
     - +20.7 ps, +5.2 ps
     - see ``release-1.3.rst``
     - +20.6 ps, +10.4 ps
   * - root to flop, skew across the tiles (SS)
     - 521.8 ps, 12.5 ps
     - 521.8 ps, 12.4 ps
     - 531.6 ps, 13.9 ps
   * - memory clocks from their tile's mean arrival (SS, FF)
     - 20.9 ps, 6.8 ps
     - 20.9 ps, 6.8 ps
     - 23.1 ps, 8.5 ps
   * - tile clock pins at SS
     - 277.2 to 280.4 ps
     - the same
     - 267.7 to 272.6 ps
   * - worst path across the chain between tiles 3 and 4 (setup at SS)
     - +289.2 ps (abutting pins)
     - the same
     - +51.0 ps (the turn, ``chain_out_data[104]``)
   * - static drop (estimate)
     - 1.439% on VDD
     - see ``release-1.3.rst``
     - 1.441% on VSS

The derivative's figures are those of derivative sign-off 2 and the
project's scripts on layout 5, the row core's of top sign-off 13 (release
1.2) and of the project's scripts on top layout 17. The cell counts are
``flow/handoff/cells.py`` on each routed DEF.
