Release 1.1
===========

Release 1.1 is commit 6504fa4. It adds reverse tone to release 1.0 by the
functional ECO of ``eco/reverse_tone/`` (``runs/eco-reverse-tone.rst``). The
released RTL, constraints and layout scripts are those of release 1.0, and
make rebuilds release 1.0's layouts from them first.

Run
---

On a fresh clone of 6504fa4 whose build folder started empty,
``make signoff SIGNOFF_FLAGS="--release -j 14"`` synthesized both levels,
laid out the tile and the top to GDS with their ECOs, wrote both levels'
views, ran the reverse-tone ECO's stages on the routed tile and top and
wrote their views, built the hand-off views of both releases, ran the
sign-off command with the release bars on ``rast_tile``, ``rast_core``,
``rast_tile-tone`` and ``rast_core-tone`` in that order, and then every
project script on both sets of layouts. The builds took 13 minutes 40 seconds, to the last hand-off view.

Release 1.0's layouts came out equal to tile layout 7 and top layout 13, and
the ECO's to tile and top ECO layout 1. The final DEF files, netlists,
parasitics and Liberty views have the same checksums, and every committed
hand-off view of both releases equals the one that this run built. The
manifest of the ECO's views, written by this run, is committed as
``handoff/reverse_tone/MANIFEST``. Release 1.0's manifest stays as it was
handed off.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF FAIL rast_core (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna
   SIGNOFF PASS rast_tile-tone: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS rast_core-tone: 32 passed; not applicable: antenna, faults

The top's planted channel fault could not run clean::

   ERROR faults       4 of 5 items passed, 108 s
           error channels: the command fails without the fault: channels: Error: check_channels.tcl, 1 ORD-0007

The sign-off command copies the project for each planted fault, and once the
build folder passes 3 GB it leaves out built files over 1 MB that the fault
does not name. With the ECO's builds beside release 1.0's the folder passed
that size, and the channel fault did not name the top's floorplan database,
which its check reads. Commit 6042b58 adds it to the fault's needs, and
changes nothing else. In the same clone, with that commit pulled,
``signoff run signoff/rast_core.toml --release -j 14`` ran the top again on
the same build::

   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna

with the planted faults 5 of 5.

Under the release bars nothing may stand open. The rebuilt check held each
configuration's nine committed views equal to the fresh build: release
1.0's under ``handoff/`` for ``rast_tile`` and ``rast_core``, and the ECO's
under ``handoff/reverse_tone/`` for the ECO configurations. The record check
found every main figure within 2% of ``runs/signoff.csv`` at all four (16, 17,
17 and 18 figures): release 1.0's rows are unchanged, and the ECO's were
written by tile and top ECO sign-off 1. The ECO configurations' frozen
tables (7 of 7 items each) and goals passed, with no start cell moved and
283 and 146 cells added net of those removed.

Project scripts
---------------

Every project script passed on release 1.0's layouts, with release 1.0's
figures (floorplan 9 of 9; SLVT 4.3% and 0.1% synthesized; the clock checks
at SS and FF; channels 5.22 um; flat timing +34.4 ps setup and +29.9 ps hold
at SS, +12.0 ps hold at FF; models against flat 0.5 ps; Liberty against arcs
0.4 ps at the tile and 1.2 ps at the top; scan shift through 7 and 65 chains;
the reset simulation). ``eco-frozen`` found both committed frozen tables
equal to the ECO stages' lists, and ``eco-checks`` passed 7 of 7 on the
ECO'd layouts, with the figures of ``runs/eco-reverse-tone.rst``.

The whole call took 2 hours 58 minutes. ``make signoff`` ended with an error
because of the first ``rast_core`` verdict, as it should. The second
``rast_core`` run took 1 hour 17 minutes beside the ECO's sign-off runs.
