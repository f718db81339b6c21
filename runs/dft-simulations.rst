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

Runs on the frozen RTL
----------------------

Both simulations ran again on the netlists that the sign-off runs read: the
routed tile of tile layout 5, and the top's final netlist of top layout 9
with every tile as its routed netlist. Since the RTL now declares every
chain's ports, the chains run between the ports that the RTL names.

.. list-table::
   :header-rows: 1

   * - Run
     - Flops
     - Chains
     - Lengths
     - Result
   * - scan shift, tile (layout 5)
     - 5,525
     - 7
     - 789 to 790
     - all pass, 894 cycles, 6 s
   * - scan shift, top (layout 9)
     - 50,871
     - 65
     - 615 to 790
     - all pass, 894 cycles, 137 s
   * - reset, top RTL
     -
     -
     -
     - pass: ``fab_tready`` rises 149 cycles after release, last unknown
       output 4.5 cycles after release
   * - reset, tile RTL
     -
     -
     -
     - pass: last unknown output 0.5 cycles after release (the merge's
       assertion is now qualified with both write enables)
   * - reset, routed tile
     -
     -
     -
     - pass: ``chain_in_ready`` rises 132 cycles after release

The clock script's new check that every memory clock pin is reached by
``clk_core`` alone was seen failing on a bad input: a copy of the top's final
netlist with the first bank SRAM's clock pin moved to a leaf net of the
``clk_fab`` tree failed with ``u_bank0.u_macro/clk clocked by clk_fab``.
