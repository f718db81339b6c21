Tile: first whole sign-off run
==============================

The first whole run of the sign-off command on ``rast_tile`` (RTL of the
swap without pipeline drain, layout 4 from the same netlist, 6 cores, 27
minutes) ended in SIGNOFF FAIL with 25 checks passed.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench, coverage and mutants pass (mutants 90% of all drawn,
       85% in control logic). gatesim fails in every run from seeds 1 and 3
       and from all ones, on both netlists
   * - logic
     - size, structure, crossings, equiv, rtl pass
   * - timing
     - slack, clocks, electrical, sdc, constrained, exceptions, corners,
       parasitics pass
   * - layout
     - placement, grid, routing, power, ir pass
   * - decks
     - drc and lvs pass
   * - project
     - record errs: ``runs/signoff.csv`` had no row for the tile yet

Figures from the report::

   bench_cycles=4517 bench_pixels_per_cycle=63.67 synth_cells=25260
   die_area_um2=7381.1 core_area_um2=6992.1 cell_area_um2=4531.4
   power_mw=12.538 setup_slack_ns=0.025414 hold_slack_ns=0.008541
   ir_drop_pct=0.0974 ir_drop_mv=0.682

The tile's static drop at the workload's power is 0.097%, within its 0.4%
share. The flow's own analysis had given 0.70% at default activity, which is
far above what the workload switches.

Cause of the gatesim failure, from the run logs::

   [1000] BENCH FAIL beat with no band expected, ser_tdata=4b1b3a0e7a2c...

At 1 ns, from a random start, the serializer output of the core still held
random state while ``rst_core_n`` was low, because the core's synchronous reset
reaches the output register some cycles after the pin. The testbench judged
that beat. The design behaves as the interface specification says: bands not
yet sent are lost in a core reset. Fix: the testbench judges no beat while
``rst_core_n`` is low (commit of the bench fix after this run). The RTL runs had
passed because the simulator's RTL start put the output register at zero.
