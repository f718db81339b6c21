Bench: a core reset while a mask packet waits for its band
==========================================================

A one-line fault in the bin loader passed every test in CI on 62678dc: the
reset of ``pending_mask_valid`` left out (``rtl/top/rast_bin_loader.sv``,
line 229, the assignment replaced by an empty statement). The flag is set
when a mask packet is taken and cleared when the next band binds. A packet
that ends a band with records applies to the next band (interface
specification, Fabric stream), so the flag stays set until that band's
first beat. Without its reset, a core reset in that window leaves the flag
set, and the first band after the reset binds the lost packet's mask
instead of 0xFF.

No run reset the core in that window. Every mask packet in ``core_reset``
came before the records of its own band, and each reset fell after the
band had bound, so the flag was already clear.

The ``core_reset`` run now sends a band of two records per bin whose last
beat is a mask packet with a random mask other than 0xFF and a random tone
mask. It waits until that band has drained, resets the core for 8 to 30
cycles, and sends a band of one rectangle per bin with no mask packet. The
interface specification requires every tile enabled and in normal tone in
that band, which the bench's model predicts.

The fault was applied by hand to a copy of the RTL and both draws of the run
were simulated on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at fd2ffaf
     - RTL with the fault
   * - ``+test=core_reset``
     - BENCH PASS, 11 bands
     - BENCH FAIL after 10 errors, the first on beat 0 of the band after
       the reset
   * - ``+test=core_reset +seed=24``
     - BENCH PASS, 11 bands
     - BENCH FAIL after 10 errors, the first on beat 13 of the band after
       the reset

The lanes of the tiles that the stale mask disables read zero, for
example::

    BENCH FAIL ser_tdata mismatch on beat 0 of band 23: expected 0000000000000000000000000000000000000000000000007777730000000000 got 0000000000000000000000000000000000000000000000000000000000000000

The sign-off command's default mutant draw does not contain this fault
(the row core's ``mutants.csv`` has two bin loader mutants, both on line
85), so its mutant figures do not change: survivors tile 13, 14, 18 and 102
and top 16, 28, 93 and 103, as before. The RTL was not changed.

Sign-off with the new case
--------------------------

On a fresh clone of fd2ffaf beside the lock, with an empty build folder,
``make signoff SIGNOFF_FLAGS='--release -j 7'`` took 58 minutes 29 seconds
and gave SIGNOFF PASS for all three configurations, with every project
script passing::

    SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS rast_core-2x4: 32 passed; not applicable: frozen, antenna

These are tile sign-off 21, top sign-off 22 and derivative sign-off 10. The
``core_reset`` run with its new case passed in the bench check on the RTL
and in the gate-level check on the synthesized and routed netlists at every
level (gatesim 24 of 24 at each), and ``core_reset +seed=24`` passed in
``make bench-more``. The RTL and the layout scripts are release 1.3.2's, and
the build came out the same: every view in the hand-off manifest, the DEF,
netlists and SPEF included, has release 1.3.2's checksum, apart from the
three GDS files, which have the same sizes and whose headers carry the
build time. The layouts are therefore tile layout 17, top layout 21 and
derivative layout 12, and every figure equals release 1.3.2's: setup
+27.4, +24.1 and +22.0 ps, hold +12.1, +11.4 and +11.8 ps, power 12.22,
340.07 and 339.80 mW.

CI on a clean clone of fd2ffaf with an empty home folder, beside this
build at a lower priority, passed 14 of 14 steps in about 13 minutes.
