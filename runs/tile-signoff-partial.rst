Tile: sign-off of timing, layout, decks and logic
=================================================

The routed tile of commit 5ce05e1 (third tile layout: memory outputs held for
the register files' hold, ``scan_en`` low in functional mode) was run through
the sign-off command's timing, layout, decks and logic groups
(``--only timing,layout,decks,logic``, 4 cores, 26 minutes). The testbench
groups were left out, so the verdict is not a sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, crossings, equiv, rtl
     - pass
   * - routing, grid, parasitics, electrical, corners
     - pass
   * - slack, clocks, sdc, constrained, exceptions
     - pass (30 slack items in both modes at SS and FF)
   * - lvs, drc
     - pass (DRC on 36 of 91 windows, as the command samples them)
   * - power, ir
     - error: the workload failed on the final netlist
   * - frozen, macros, antenna
     - not applicable

Figures from the report::

   synth_cells=24863 die_area_um2=7381.1 core_area_um2=6992.1 cell_area_um2=4518.2
   wire_length_um=1.5219e+05 period_ns=1 setup_slack_ns=0.037636 hold_slack_ns=0.009317

Cause of the error: the register-file model did not yet report its writes to
the testbench, so the workload's merge count was zero and the run stopped
with ``BENCH FAIL tile 0: 0 buffer macros reported writes``. The model now
reports every write and starts from random contents (commit e40a96a), so the
next whole run measures power and the static drop. The drop is the open
risk: the flow's own analysis of the denser grid gave 0.70% at default
activity against the 0.4% share of the tile.
