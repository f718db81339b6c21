Tile: SIGNOFF PASS
==================

The second whole run of the sign-off command on ``rast_tile`` (6 cores with
``--record``, 24 minutes) gave SIGNOFF PASS: 26 checks passed, and frozen,
macros, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. Sources: tile RTL of commit 533a4e5, testbench of commit 32e30db, tile
layout 4 made by the flow of commit 469b27f. The one change since then is an
assertion in the merge (commit after 469b27f), which no synthesized logic
reads. It does not change the netlist, but the top's levels check compares
the RTL, so the tile will be run again before the top's whole run.

From the run's output::

   PASS  slack        30 of 30 items passed, 204 s
   PASS  clocks       10 of 10 items passed, 846 s
   PASS  bench        13 of 13 items passed, 936 s
   PASS  power        3 of 3 items passed, 1123 s
   PASS  gatesim      20 of 20 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1252 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1306 s
   SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst of both modes, SS and FF)
     - +25.4 ps
   * - hold slack
     - +8.5 ps
   * - clock latency at SS, skew
     - 184.6 ps, 11.6 ps
   * - port skew against the mean arrival
     - 8.2 ps
   * - synthesized cells, placed cells
     - 25,260, 30,068
   * - die, core, cell area
     - 7,381.1, 6,992.1, 4,531.4 um2
   * - utilization (cells, taps and fill-free over the core)
     - 65.2%
   * - power at the workload
     - 12.54 mW
   * - static drop
     - 0.097% (0.68 mV)
   * - mutants caught
     - 86.7% of all drawn, 85% in control logic
   * - throughput in the workload
     - 63.67 pixels per cycle
   * - router and DRC violations
     - 0 and 0

Survivors among the mutants (each a weakness of the testbench, listed here
and not yet answered by a better test): a stuck term of the prefix unit's
busy flag, a constant in the stepper's linear-boundary start, a pass-count bit
in the stepper, the front's ``pipe_busy`` in its idle flag, the reset value of
``u_setup.valid1``, and the merge's busy flag. Three of them only widen a clock
gate's enable, which no port shows.
