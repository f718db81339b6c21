Tile: SIGNOFF PASS with its scan ports in the RTL
=================================================

The tile's RTL now declares the seven scan chains' ports (``scan_in[6:0]``,
``scan_out[6:0]``), which its LEF already had, so that the hardened block's
RTL, netlist and abstract agree at the top. The RTL drives ``scan_out`` low,
and the layout flow removes that tie and its port buffers before it stitches
the chains between the ports. The same RTL also carries the drain start
counted from the swap request (light bands 59.5 to 60.4 pixels per cycle).

Tile layout 5 (RTL of commit 463530b, flow of commit 9c4f407) made the GDS,
LEF and the three Liberty views. Besides the scan ports, the flow now puts
each chain's end buffers at its ports, and spaces the south pins four M5
tracks apart, where two had left M4 spacing faults at the top.

The third whole run of the sign-off command on ``rast_tile`` (6 cores,
``--record``, 24 minutes) gave SIGNOFF PASS: 26 checks passed, and frozen,
macros, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. From the run's output::

   PASS  equiv        5 of 5 items passed, 209 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 2 more
   PASS  slack        30 of 30 items passed, 320 s
   PASS  bench        13 of 13 items passed, 929 s
   PASS  clocks       10 of 10 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  gatesim      20 of 20 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 1450 s
   SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile sign-off 2
     - Tile sign-off 3
   * - setup slack (worst of both modes and corners)
     - +25.4 ps
     - +43.1 ps
   * - hold slack
     - +8.5 ps
     - +8.8 ps
   * - clock latency at SS, skew
     - 184.6 ps, 11.6 ps
     - 183.2 ps, 12.1 ps
   * - synthesized cells, placed cells
     - 25,260, 30,068
     - 24,996, 29,822
   * - utilization at the floorplan, routed
     - 58.55%, 65.2%
     - 58.33%, 65.2%
   * - power at the workload (TT)
     - 12.54 mW
     - 12.87 mW
   * - static drop
     - 0.097%
     - 0.103% (0.72 mV)
   * - mutants caught (all, control)
     - 86.7%, 85%
     - 86.7%, 85%
   * - throughput in the workload
     - 63.67 pixels per cycle
     - 63.67 pixels per cycle
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The project's own checks on tile layout 5: floorplan script 9 of 9 (58.33%
at the floorplan, seven chains of 789 to 790 flops), insertion 207.4 ps and
skew 11.5 ps at SS (121.7 ps and 11.5 ps at FF) by the clock script from the
flat netlist, Liberty against the tile's arcs within 0.4 ps at SS, TT and FF
over 1,836 arcs, scan shift through all seven chains, and the four-state reset
simulation of the routed netlist with no unknown output from 0.5 cycles after
release.

Seven mutants survived this run, six of them the survivors of the second run
and one new (the drain clock gate's enable stuck at 1, which only widens the
gate).

Fourth run
----------

The tile's GDS was written again from the same routed database (the DEF is
byte for byte the same, the GDS file is not), and the bench gained the
throughput bar and the core reset under stalled whole-bin records (commit
79fb33c). The top's levels check wants a tile run on the GDS that the top
reads, so the tile was run whole a fourth time (6 cores, ``--record``, 23
minutes): SIGNOFF PASS, 26 checks, with the same timing, power and drop as the
third run. Mutants caught rose to 90% of all drawn and 90% in control logic.
Five survive: two clock-gate enables that only widen a gate (prefix busy,
drain enable), the stepper's linear-boundary start constant (equivalent), the
front's ``pipe_busy`` in its idle flag, and the merge's busy flag. The
testbench's notes list each with the reason that no run sees it.
