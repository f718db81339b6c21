Top: whole sign-off runs
========================

Five whole runs of the sign-off command were made on ``rast_core`` (8 cores,
14 for the last, ``--record``, patience 3).

Run 1, top layout 5 (flow 180439b), stopped after its first 16 minutes once
its failures had shown three faults of the design:

- crossings: 1,300 unlisted paths from ``clk_core`` registers into the bank
  SRAMs, whose clock pins had been hung on the ``clk_fab`` tree;
- equiv and rtl: 58 of 8,190 macro inputs differed from the synthesized
  netlist, the 56 tile ``scan_in`` pins (tied in synthesis, on ports in the
  layout) and the two bank clock pins;
- gatesim: every run failed at time 0 on a tile assertion, since the
  gate-level runs start from random register values in which the tiles'
  internal reset reads inactive, and the final netlist's workload failed on
  the bank data.

The fixes were the bank clock source, the top's scan ports in its RTL, and
the bench judging the design's assertions only once reset has acted.

Run 2, top layout 8 (flow 94959bc), 48 minutes: SIGNOFF FAIL. Every timing,
logic, simulation and layout check passed, DRC among them. It failed on four
pending rows that no longer had a failure under them (routing, macros,
power), on the static drop (VDD 6.2%, VSS 2.5%, limit 1.6%, still under its
pending row), and on levels, because the tile's GDS had been written again
from the same database after the tile's own run. The drop led to the denser
mesh of top layout 9 (``top-layout-closure.rst``), and the tile was run whole
again on the GDS that the top reads.

Run 3, top layout 9 (flow ace3bba), 62 minutes: SIGNOFF FAIL with 28 checks
passed and one failed, levels: "no run of its own has judged this GDS". The
tile's fourth whole run, on that GDS, had started five minutes earlier and
had emptied its report folder, and levels reads the tile's verdict when the
top's run starts. Every other check passed, the static drop and DRC among
them. Run 4 repeats run 3 with the tile's report in place and nothing
rebuilt.

Run 4, top layout 9 (flow ace3bba), 73 minutes: the same, 28 checks passed
and levels failed. A dry run of ``make signoff``, started a minute after it,
still ran the recipe line that calls make recursively, and with it a whole
tile run that emptied the tile's report folder again just as the top's run
read it. That tile run passed on the same GDS, and a levels-only run of the
top then passed.

Run 5, top layout 9 (flow ace3bba), with nothing else running: SIGNOFF FAIL with 28 checks passed, levels and DRC among them,
and one failed: the static drop on VDD, 1.64% (11.5 mV at a register file of
tile 3, limit 1.6%) at 346 mW. With the tile's report in place, each tile now
counted its own run's 12.87 mW. Runs 3 and 4, and the trial of the mesh,
had read the top at 243 mW with the tiles' power missing, while the tile's
report was being written again, and so had passed the drop at 1.45%.

From the run's output::

   PASS  equiv        6 of 6 items passed, 211 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  gatesim      20 of 20 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 685 s
   PASS  routing      6 of 6 items passed, 802 s
   PASS  power        4 of 4 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 869 s
   PASS  lvs          7 of 7 items passed, 1272 s
   FAIL  ir           1 of 2 items passed, 1291 s
           fail drop/VDD: 1.6383 % (at most 1.6), 11.5 mV at u_tile_mem3.u_port1.u_macro (494.356, 95.856)
   PASS  drc          3 of 3 items passed, 2703 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rast_core (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The grid was made denser again (top layout 10: M7 straps every 3.6 um, M8
and M9 straps 2.0 um wide). A power-and-drop run of layout 10, with every tile
at its own 12.87 mW, reads 1.45% (10.1 mV) on VDD and passes VSS. Its DRC and
the rest of a whole run have not been made, so the drop stays open in
``tb/pending`` until the top's next whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (layout 8)
     - Runs 3 to 5 (layout 9)
   * - setup slack, worst of both modes and corners
     - +142.3 ps
     - +141.3 ps
   * - hold slack
     - +8.1 ps
     - +8.7 ps
   * - power at the workload (TT, estimate)
     - 243.1 mW, tiles missing
     - 346.1 mW in run 5
   * - static drop, VDD
     - 6.2%
     - 1.64% (fail; runs 3 and 4 read 1.45% without the tiles)
   * - synthesized cells of the top
     - 15,604
     - 15,604
   * - throughput in the workload
     - 63.67 pixels per cycle
     - 63.67 pixels per cycle
   * - mutants caught, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - DRC
     - pass (260 of 1,296 windows)
     - pass (260 of 1,296 windows)

The timing figures rest on the tile's Liberty views and on the memories'
typical-only views, so paths that touch a memory are estimates, and the
power counts each register file at 1.5 mW and each bin SRAM at 3 mW. The
sign-off command does not time the design flat: the project's flat timing and
its comparison with the models are in ``top-layout-closure.rst``, where the
scan pins miss the 10 ps of the models-against-flat target.
