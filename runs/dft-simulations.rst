Scan shift and four-state reset simulations
===========================================

Both of the project's own simulations ran on the tile's routed netlist of
tile layout 3 and on the top at global route (top layout 1), with the
simulator in four states.

Scan shift (``make scan-sim-tile``, ``make scan-sim-core``). A walking 1,
alternating bits and a 64-bit random word are shifted through every chain at
once at 10 ns with ``scan_en`` high, and each ``scan_out`` must show them after
exactly its chain length with its chain's inversion parity. Every stage's
output is also checked against the chain file's order.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Lengths
     - Result
   * - tile
     - 5,512
     - 7
     - 787 to 788
     - all pass, 892 cycles, 8 s
   * - top (tiles as their routed netlist)
     - 50,115
     - 64
     - 787 to 798, and 615 and 616 for ``clk_fab``
     - all pass, 902 cycles, 118 s

Seen failing on bad input: a copy of the tile netlist with stage 400 of chain
3 fed from stage 398 failed chain 3 from cycle 788, first bad stage 400; a
chain file with two stages of chain 5 swapped failed at stage 100.

Four-state reset (``make reset-sim``). Every flop starts at X, the resets are
applied for their minimum width, and no control output may be unknown once
reset has acted.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - top RTL
     - pass: ``fab_tready`` rises 149 cycles after release, 128 sweep writes on
       all 32 ports
   * - tile routed netlist
     - pass: ``chain_in_ready`` rises after 132 cycles
   * - tile RTL
     - fail: no output was unknown, but the merge's assertion
       ``one_buffer_write_data`` fired at 3.5 ns, because ``mem_wdata`` has no
       reset and is still X when the merge group's reset falls after the
       minimum two-cycle reset. The assertion must be qualified with the write
       enables. It passes with a three-cycle reset.

Seen failing on bad input: an RTL copy without the reset on ``gray_valid``
failed at the top (first ``dut.u_tile0.gray_valid`` at 16 ns) and at the tile.

After the assertion was qualified with the write enables, the reset
simulation passes on the tile RTL (128 sweep writes on all 4 ports) and again
on the top RTL, both at the current RTL. The scan shift runs predate the
tile's swap change and the top's re-pipelining, and have not been repeated on
the final netlists.
