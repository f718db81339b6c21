Top layout: first placement and clock tree
==========================================

The first layout of ``rast_core`` (commit 878272d, the top's own netlist with
the tiles as abstracts) reached global route far from timing closure.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - -183.0
     - -217,306
     -
   * - clock tree
     - -1536.4
     - -1,184,384
     - -38.3
   * - global route
     - -1556.4
     - -1,304,317
     - -39.9

Global route left two gcell edges over capacity by one track each, in the
macro channel of tile 0. The clock plan itself held when measured flat:
latest flop arrival 550.5 ps at SS against 595 ps, skew across the tiles'
flops 22 ps against 100 ps, and every register file clocked 16 to 18 ps
ahead of its tile's mean register arrival, inside the 30 ps window.

Causes, read from the paths and the congestion report:

- The functional constraints gave every scan port a budget against both
  clocks. A port's budget against the other clock fell under the 1 ns bound on
  crossings, which cannot hold once the ~520 ps clock arrival of the budget's
  reference is added. This produced the -1.5 ns figures. Fix: functional mode
  holds ``scan_en`` low, and each scan port is timed against its own chain's
  clock only (commit 5ce05e1).
- ``scan_en`` reached the clock gates and flops at the west end 244 ps late.
  The same change removes it from functional timing, where it is constant.
- ``u_collector.u_join.mask_read_pointer`` reached the lane slices and the
  output buffer across half the row in one cycle (-486 ps), and the core
  reset tree's root drove all eight tiles' branches from one place
  (-485 ps). Both need register stages in the RTL.
- The bin SRAM address from ``u_broadcaster`` missed by 116 ps. The address is
  to be registered at the macro.
- About 10,600 hold buffers were added for the register files' 50 ps hold,
  mostly in the macro channels. A trial detailed route of this database, made
  only to test the scripts, left 4,636 violations, about 3,900 of them on M4
  at the register files' pin edges. Fix: the tile now holds its memory outputs
  50 ps after its mean clock arrival (functional constraint ``-min -50``), so
  those buffers move into the tile.

Not run: detailed routing, the GDS merge and sign-off of the top.
