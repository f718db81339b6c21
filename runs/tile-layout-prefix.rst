Tile layout: the prefix stage
=============================

The first layout of the tile, from a netlist in which the prefix unit formed
the second differences and the 8-pixel local prefix sums in one stage, missed
setup at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - -22.0
     - -34.3
     -
   * - clock tree
     - -23.6
     - -44.4
     - +10.0
   * - route
     - -21.6
     - -38.3
     - +8.9

The worst placed path ran from a boundary-area register through two rows of
full adders (the second difference of three boundary terms per edge), the
left-minus-right difference and an eight-term carry-save sum into
``u_front.u_prefix.sum_local``::

   55.7   55.7 ^ u_front.u_prefix.boundary_area[185]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   ...
   20.4  963.0 ^ u_front.u_prefix.sum_local[127]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
 -29.0  941.0   library setup time
        -22.0   slack (VIOLATED)

Synthesis had already reported the same path 15 ps short, so the cause was
the logic depth, not the placement.

Fix. The second differences are now formed from the boundary registers'
next-state values and registered, and the local prefix sums take the next
stage, so each stage carries one of the two sums. The span leaves the front
one cycle later, which the fixed-latency pipeline absorbs. The carry loop is
a single 16-bit add, with 199 ps of slack before placement. The second layout
(commit 878272d, with ``QUAD_EVALS`` at 2 and the denser power grid) met
timing at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: WNS (ps)
     - After: WNS (ps)
     - After: hold (ps)
   * - placement
     - -22.0
     - +53.5
     -
   * - clock tree
     - -23.6
     - +37.5
     - +10.0
   * - route
     - -21.6
     - +47.1
     - +9.3

Clock tree after the fix: 212.8 ps insertion and 13.0 ps skew at SS
(124.8 ps at FF), against 350 ps and 80 ps. Router violations and antenna
violations were zero.
