Release 1.0
===========

Release 1.0 is commit 19eb87c. It adds to the signed-off design of 68ee90a
the hand-off views of both levels (``make handoff``), the top's own timing
views and their check against the top's arcs, a planted fault for each of
the project's own checks, and the completed integration notes. The RTL,
constraints and layout scripts are those of 68ee90a, and the layouts came
out the same, DEF for DEF.

Runs
----

Both runs were made on a fresh clone of 19eb87c whose build folder started
empty.

1. ``make signoff SIGNOFF_FLAGS="--release --record -j 10"`` synthesized both
   levels, laid out the tile (tile layout 7) and the top (top layout 13) to
   GDS, ECOs included, wrote the tile's and the top's views and the hand-off
   views, and ran every project script, all of which passed. Its two calls of
   the sign-off command stopped at once, because the command takes
   ``--record`` only in a run of its own::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The build took 14 minutes 23 seconds with the scripts.
2. ``make signoff SIGNOFF_FLAGS="--release -j 10"`` in the same clone found
   nothing to rebuild, wrote the hand-off manifest again, ran the sign-off
   command with the release bars on ``rast_tile`` (tile sign-off 7) and then
   on ``rast_core`` (top sign-off 7), and then every project script again.

Tile layout 7 and top layout 13 equal tile layout 6 and top layout 12: the
final DEF files, netlists, parasitics and every hand-off view but the GDS
have the same checksums. The GDS streams differ only in the time that they
carry.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna

Under the release bars no item may stand open, and every planted fault is
tried. The record check found every main figure within 2% of
``runs/signoff.csv``, written by the run of 68ee90a, and the figures are the
same to the digit, so the file stands as the release's record.

Rebuilt views and planted faults
--------------------------------

The rebuilt check held the nine committed text views of each level in
``handoff/`` equal to those of the clean build (Liberty within 1%, the rest
word for word): 9 of 9 at the tile and 9 of 9 at the top.

Each planted fault was applied to a copy of the project with its build, and
the project's check ran there with make told not to remake its inputs. Each
check passed on the clean copy and failed on the planted one.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Printed on the bad input
   * - floorplan and scan settings
     - the tile's flow set to route up to M7
     - ``FAIL settings``
   * - Vt mix
     - every cell of the tile's netlist renamed to its SLVT twin
     - ``FAIL build/synth/rast_tile/rast_tile.v``
   * - Liberty against arcs
     - the tile's SS view written without the layout's parasitics
     - ``FAIL liberty_against_arcs_rast_tile_SS``
   * - scan shift
     - the scan inputs of flops 10 and 11 of tile chain 0 swapped in the
       routed netlist
     - ``SCAN FAIL``
   * - clocks and macro alignment
     - ten times the resistance on the clock net of tile 0's register files
     - ``FAIL macro_clocks``
   * - channels
     - the channels widened to 12.1 um, and the floorplan's own guard against
       channels over 10 um removed
     - ``FAIL tile_channels``
   * - flat timing
     - twenty times the resistance on the trunk's last net to tile 7's clock
       pin
     - ``FAIL flat_timing_func``
   * - models against flat
     - twenty times the capacitance on the tile's ``chain_out_data`` nets,
       which the flat design reads and the views do not
     - ``FAIL model_against_flat_func``
   * - four-state reset simulation
     - the drain's ``gray_valid`` register without its reset
     - ``RESET FAIL``

The same faults were first tried with ``--only rebuilt,faults`` on the
working tree (4 of 4 at the tile in 130 s, 5 of 5 at the top in 172 s). A
first Liberty fault, the views written from constraints that keep the
driving-cell lines, did not fail the check (largest difference 0.4 ps), so
the router's model writer leaves the input driver out of the arcs, and that
fault was replaced by the one above.

Project scripts
---------------

From both calls of ``make signoff``, with the same output::

   9 passed, 0 failed                                  (floorplan and scan settings)
   PASS build/synth/rast_tile/rast_tile.v: 24996 cells, 1066 SLVT (4.3%, limit 25%)
   PASS build/synth/rast_core/rast_core.v: 15604 cells, 14 SLVT (0.1%, limit 25%)
   clocks_flat_SS: PASS root_to_flop / tile_skew / macro_clocks  (also at FF, and the tile's tree at both)
   channels: PASS blocks / tile_channels / memory_channels / bank_channel
   timing_flat_SS_func: flat func SS: setup WNS 34.4 ps, TNS 0.0 ps, hold WNS 29.9 ps
   timing_flat_FF_func: flat func FF: setup WNS 270.5 ps, TNS 0.0 ps, hold WNS 12.0 ps
   timing_common_SS_func: model_against_flat_func: 14392 figures, largest difference -0.5 ps (u_tile0/mem_wdata[167] setup)
   timing_liberty_rast_tile_SS: liberty_against_arcs_rast_tile_SS: 1836 figures, largest difference -0.4 ps (mem_wdata[107] hold)
   timing_liberty_rast_core_SS: liberty_against_arcs_rast_core_SS: 1052 figures, largest difference -1.2 ps (ser_tdata[242] setup)
   rast_tile: 5525 scan flops in 7 chains of 789 to 790 stages, 894 shift cycles, 122 cell types, 9 s
   rast_core: 50871 scan flops in 65 chains of 615 to 790 stages, 894 shift cycles, 134 cell types, tiles as routed netlists, 164 s
   RESET PASS (top RTL, tile RTL, routed tile)

The top's views against its own arcs are new in this release: 1.2 ps at SS
and 0.6 ps at TT and FF over 1,052 figures, against the limit of 5 ps. The
top's arcs run through the tiles' views of the same corner, and its view has
no hold check on the two reset pins, whose hold the constraints waive, so
the comparison waives it too.

Review draws
------------

As a review, each level was run again with ``--only drc,mutants`` and
``--seed 2`` and ``--seed 3``, on the release build, each with its own output
folder. A draw takes other DRC windows and other mutants. The windows (by the
centre of the cells in each window's clip) and the mutants (by place, change
and verdict) of these draws and of the release runs are listed in
``review-draws.csv``, written by ``scripts/review_draws.py`` from the runs'
folders. A window's verdict is that of the whole DRC check, which allows no
marker outside the rules that stock blocks break. Counted by their centres,
the three draws of each level together covered 67 of the tile's 91 windows
and about 473 of the top's 1,296. The top's DRC took 6,302 s and 6,583 s in
the review draws, which shared the machine, against 4,162 s in top sign-off 7.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC
     - Mutants, all
     - Mutants, control
     - Verdict
   * - tile, release draw
     - 36 of 91 windows, no violation
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - pass
   * - tile, seed 2
     - 36 of 91 windows, no violation
     - 26 of 30 (86.7%), 1 more proved equivalent
     - 20 of 20
     - pass
   * - tile, seed 3
     - 36 of 91 windows, no violation
     - 24 of 30 (80%), 1 more proved equivalent
     - 19 of 20 (95%)
     - fail: mutants, under the 85% bar
   * - top, release draw
     - 260 of 1,296 windows, no violation
     - 27 of 30 (90%), 1 more proved equivalent
     - 18 of 20 (90%)
     - pass
   * - top, seed 2
     - 260 of 1,296 windows, no violation
     - 29 of 30 (96.7%), 1 more proved equivalent
     - 18 of 20 (90%), 1 more proved equivalent
     - pass
   * - top, seed 3
     - 260 of 1,296 windows, no violation
     - 26 of 30 (86.7%), 2 more set aside by rule, 1 proved equivalent
     - 18 of 20 (90%)
     - pass

The seed 3 draw at the tile fails its mutation bar. Its survivors::

   survivor 3 (all): rtl/tile/rast_setup.sv:86: bit 0 of a constant inverted in '$signed(bottom1) <= 16'sd0', in the logic of u_front.u_setup.empty
   survivor 10 (all): rtl/tile/rast_reset_tree.sv:20: u_reset_tree.rst_merge stuck at 0
   survivor 15 (all): rtl/tile/rast_merge.sv:138: u_merge.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_merge.sample_valid
   survivor 18 (all): rtl/tile/rast_prefix.sv:110: u_front.u_prefix.g_decode[1].start[2] stuck at 1 in '4'(position) == start + 4'(unit)', in the logic of u_front.u_prefix.merge_select
   survivor 22 (all): rtl/tile/rast_prefix.sv:142: u_front.u_prefix.g_merge[0].g_position[6].merged[0] stuck at 1
   survivor 23 (all): rtl/tile/rast_stepper.sv:57: bit 6 of '$signed({boundary[6], boundary}) - $signed({3'd0, span, 3'd0})' stuck at 1 in 'offset > 8'sd9', in the logic of u_front.u_stepper.g_passes[1].g_edge[1].linear_start
   survivor 107 (control): rtl/tile/rast_tile_ctrl.sv:93: u_reset_tree.rst_drain stuck at 0 in 'rst_drain || drain_start', in the logic of u_ctrl.drain_clock_enable

Three of them are resets of merge and drain state that the core reset runs
do not reach, and four change coverage for geometry that the bench's records
do not hold. They are open at this release.
