RTL freeze
==========

The RTL is frozen as of commit 0dea1c5. From here on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded here.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5da8027
     - the tile's drain start counts from the swap request, not from the
       grant
     - the light-band run gave 59.5 pixels per cycle where a drain that had
       waited for the previous one could start at once (60.4 after)
   * - 463530b
     - the tile declares ``scan_in[6:0]`` and ``scan_out[6:0]``
     - the tile's LEF had the ports and its RTL did not, so the top's macros
       check failed and its power run did not build (top layout 2)
   * - 0dea1c5
     - the top declares all 65 chains' ports and wires the tiles' chains to
       them
     - equivalence and the RTL check found the tiles' ``scan_in`` pins tied
       in the synthesized top and on ports in the layout (top layout 5)

State at the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - lines and branches covered
     - 100%, 100% (tile sign-off 4)
     - 99.6%, 99.6% (top sign-off 5)
   * - mutants caught, all and control
     - 90%, 90% (tile sign-off 4)
     - 86.7%, 90% (top sign-off 5)
   * - synthesized cells
     - 24,996
     - 15,604
   * - evaluators per edge (``QUAD_EVALS``)
     - 2
     -

Coverage runs in CI as part of ``make ci`` (the bench step runs the sign-off
command's lock, design, bench, coverage and mutants checks at both levels).

Tile outline. The tile's die is 121.5 x 60.75 um (7,381.1 um2) with a core
of 119.34 x 58.59 um. The synthesized cells, each flop counted at the size of
its scan twin, fill 58.33% of that core at the floorplan (tile layout 5). At
a 2:1 aspect on the 0.27 um row grid, the nearest outlines are 225 rows
(58.3%, the die used) and 226 rows (122.04 x 61.02 um, 57.8%), so
121.5 x 60.75 um is the outline for the limits.

Since the freeze. The RTL has not changed. The interface specification now
bounds how soon ``fab_tready`` reopens after a fabric reset, and the bench
checks it (commit 2d4d40c), so the top's mutation check catches 90% of all
mutants and 90% in control logic (top sign-off 6).

Change after the freeze: reverse tone. Release 1.2 applies release 1.1's
RTL patch into ``rtl/`` unchanged (the tile's drain, front end, control and
top module; the top's loader, broadcaster and top module). The reason is
release 1.1's function, which was signed off as an ECO on release 1.0's
layouts (SIGNOFF PASS for the ECO configurations at the release bars,
``runs/release-1.1.rst``). The testbench, model and case file are release
1.1's and are held by the lock. No other RTL line changed.
