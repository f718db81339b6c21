Bench: how soon fab_tready reopens after a fabric reset
=======================================================

Top sign-off 5 left mutant 6 of the top's draw alive: ``fab_need`` in the
reset control inverted while the fabric side waits for the core side. It
makes ``fab_tready`` rise one or two ``clk_fab`` cycles late after a fabric
reset, and the interface specification set no bound on that time, so no
bench check could fail.

The bound follows from the RTL. For a fabric reset alone, with the core out
of reset, counting the first ``clk_fab`` edge after ``rst_fab_n`` rises as
edge 1:

- the pin synchronizer clears after edge 2, the stretch fills on edges 3 to
  5, and on edge 6 the fabric side asks the core side to finish;
- the core side's own delay line is empty long before, so its request
  falls on the third ``clk_core`` edge after edge 6, 2 to 3 ns later;
- a fabric reset alone starts no sweep of the tiles' buffers;
- the fall crosses back through a two-stage synchronizer, the acknowledge
  clears on the next edge and the ready register loads on the one after.

So ``fab_tready`` rises on edge 11 or 12, by the phase of ``clk_core``.
The interface specification now states that window (Reset section). The
bench checks the upper end in every run: after each fabric reset that
overlaps no core reset, a run fails when ``fab_tready`` is still low on the
12th edge. The lower end is stated but not checked, since a pin edge that
falls on a clock edge could make the design look one edge early.

No single bound separates the mutant at every phase. With δ the time from
edge 6 to the next ``clk_core`` edge, the design and the mutant reopen on:

.. list-table::
   :header-rows: 1

   * - δ
     - RTL
     - Mutant 6
     - Caught by "12 at most"
   * - up to 0.25 ns
     - 11
     - 13
     - yes
   * - 0.25 to 0.5 ns
     - 11
     - 12
     - no
   * - 0.5 to 0.75 ns
     - 12
     - 12
     - no, the ports are the same
   * - 0.75 to 1 ns
     - 12
     - 13
     - yes

The fabric reset run's three resets fell on catching phases with the
default seed, but not with seeds 45, 49, 51 and 60 of 1 to 60. The run now
ends with four more resets on an idle port, released after four successive
``clk_fab`` edges, which meet ``clk_core`` at four phases 0.25 ns apart, so
two of them catch the mutant with any seed.

The check was seen to fail: a copy of the reset control with the mutation
built into the bench gave ``BENCH FAIL fab_tready still 0 on clk_fab edge 12
after rst_fab_n rose`` three times before the idle-port resets were added
and five times after. The unchanged RTL passes every run, and all 60 seeds
passed on the RTL and failed on the mutant.

.. list-table::
   :header-rows: 1

   * - Mutation check of the top
     - Top sign-off 5
     - Top sign-off 6
   * - mutant 6
     - survives
     - caught by ``test=fab_reset``
   * - caught, all mutants
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The other survivors are unchanged (``tb/README.rst``).
