Testbench after release 1.0
===========================

The review draws of release 1.0 left the tile's ``--seed 3`` draw under the
mutation bar (24 of 30, 80%), and a probe found a core reset draw that the
testbench failed on the unchanged design. Both were answered in the
testbench alone, at commit 768cdc3. The RTL, constraints and layouts are
those of release 1.0.

Survivors
---------

Most survivors of the seed 2 and seed 3 draws changed an edge term or the
row clip by one unit, which a pixel's gray value hides unless the pixel
sits on a gray step. The new run ``+test=steps`` places small probe records
and then pads every pixel that they visit to exactly a gray step or one unit
below it, so an error of one unit changes the gray value (``tb/README.rst``,
Gray steps).

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Now
     - Run that catches it, or why none can
   * - tile seed 3, 3, and seed 2, 27 (``rast_setup.sv:86``, the empty test)
     - caught
     - steps: a bottom exactly on the bin's top edge
   * - tile seed 3, 22 (prefix position 6)
     - caught
     - steps
   * - tile seed 3, 23 (the stepper's linear start)
     - caught
     - workload: extra passes take the figure to 60.1 pixels per cycle, now
       under the bar of 63, the specification's locked goal
   * - tile seed 2, 11 and 16 (linear terms one unit off)
     - caught
     - steps, by the probes a unit below a rounding tie
   * - tile seed 3, 10 and 15 (merge state not reset)
     - survives
     - the buffer sweep after every reset writes every word while the merge
       empties within six cycles
   * - tile seed 3, 107 (drain gate enable without ``rst_drain``)
     - survives
     - an idle drain already holds its reset state
   * - tile seed 3, 18 (prefix decode)
     - survives
     - equivalent while ``QUAD_EVALS`` is 2
   * - tile seed 2, 4 (the record pop of a disabled tile)
     - survives
     - a disabled tile's setup is always empty
   * - top seed 3, 15 (fabric reset acknowledge)
     - caught
     - fab_reset: the port reopened on the 9th ``clk_fab`` edge, before the
       11th that the interface specification allows

The reasons for each survivor are in ``tb/README.rst`` (Known weaknesses).

Core reset after a short pulse
------------------------------

``+test=core_reset +seed=9`` failed on the unchanged design with "beat with
no band expected", and seeds 24 and 50 failed likewise in a sweep of seeds 1
to 60. The design was right. A beat that waits on a stalled serializer can
still be taken on the 11th ``clk_core`` edge after ``rst_core_n`` falls, and
after a pulse of 8 to 11 cycles that edge comes after the pin has risen. The
testbench judged every beat once the pin was high and had already dropped
the lost bands, so it took that beat for one with no band. Per edge, for
seed 9 (pulse of 10.8 ns, serializer stalled)::

   edge after fall   pin   core reset   join reset   ser_tvalid   ser_tready
   1 to 6            0     0            0            1            0
   7 to 10           0     1            0            1            0
   11                1     1            1            1            1   beat taken
   12 on             1     1            1            0            1

The interface specification gave no edge count for the serializer port in a
core reset, so it now states that the core enters reset by the 12th edge
after the fall and that ``ser_tvalid`` is 0 from the 13th, and that a beat
offered before the fall may still be taken up to then. The testbench no
longer judges beats within 12 edges of the fall, and the draw with seed 24
(a pulse of 8 cycles while the output streams) is now one of its runs.

Figures
-------

Runs on commit 768cdc3, with the layouts of release 1.0 where a run needs
them:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make ci`` on a clean clone, empty HOME
     - 11 passed, 0 failed, 19 min 6 s. Bench 15 of 15 items at the tile and
       16 of 16 at the top, coverage 100% and 100% at the tile, 99.6% and
       99.6% at the top, default mutant draws 27 of 30 and 18 of 20 at both
       levels, throughput 63.67 pixels per cycle
   * - ``--only gatesim`` at each level
     - 24 of 24 at the tile, 24 of 24 at the top
   * - ``--only mutants --seed 2`` at the tile
     - 29 of 30 (96.7%), 1 more proved equivalent, control 20 of 20. Was
       26 of 30
   * - ``--only mutants --seed 3`` at the tile
     - 27 of 30 (90%), 1 more proved equivalent, control 19 of 20. Was
       24 of 30
   * - ``--only mutants --seed 3`` at the top
     - 27 of 30 (90%), control 18 of 20, with the testbench before the
       reset window change and the second core reset draw. Was 26 of 30
   * - ``--only mutants --seed 2`` at the top
     - 29 of 30 (96.7%), 1 more proved equivalent, control 18 of 20, the
       same survivors as at release 1.0

The default draws are as at release 1.0, and the bench's runs take 4.0 s of
simulation together, against 3.0 s before. ``runs/signoff.csv`` is
unchanged, since the workload run did not change (4,517 cycles, 63.67 pixels
per cycle).
