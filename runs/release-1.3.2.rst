Release 1.3.2
=============

Release 1.3.2 mends the tile's gray port at power-up in the RTL and rebuilds
the tile and both tops from RTL. The function, the port list, the floorplans,
the constraints and every locked limit are release 1.3.1's. Its layouts are
tile layout 17, top layout 21 and derivative layout 12.

Fault and its test
------------------

``gray_valid`` clears from the ``rst_n`` pin as well as from the drain's
registered reset, but the register is clocked through the drain's clock gate,
whose enable held ``rst_drain`` and not the pin. ``rst_drain`` reaches the
gate two edges after the pin. A power-up state with ``gray_valid`` at 1 and
an idle drain therefore kept the register unclocked on both edges of a
2-cycle reset (E1 and E2), so the beat in it was taken on E2, inside the
reset, and again on E3, after it. The pin now enters the drain gate's enable
(``rast_tile_ctrl``), so every register that clears from the pin sees every
edge on which the pin is low. The chain port's registers are on the ungated
clock, and no other gated register clears from the pin.

The new run of the tile bench sets that power-up state inside the tile
before the first edge and releases it (``tb/README.rst``, Tile bench). It
runs in ``make bench-more`` on the RTL, with the other tile runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.1's RTL (a166468)
     - Mended RTL (5d060b2)
   * - ``rast_tile_tb +test=power_up``
     - ``BENCH FAIL gray_valid is 1 on E2 (edge 2), in reset``, ``BENCH
       FAIL gray beat 5a3c96e1 taken on E2 (edge 2), before the tile was sent
       a band`` and the same on E3; ``BENCH FAIL (3 errors)``
     - ``2 bands ended, 257 gray beats and 2 east flits taken``, BENCH PASS
       (the beat on E1 is allowed by the interface specification)

The three earlier tile runs pass on both RTLs, so only the new run sees the
fault. The reset simulation's planted fault (``gray_valid`` without its
reset) was regenerated for the drain's new comment (1a9e627).

Layouts
-------

The first build (tile layout 16, top layout 19, derivative layout 7), made
with ``make final-tile tile-views final-core final-core-2x4 handoff`` on the
sources of 5d060b2 in an empty build folder, met timing at every level, but
the top's own cells rose by 1,386 in the row core. The cell counts showed
908 more slew buffers there, and the tile's timing views gave much larger
pin capacitances:

.. list-table::
   :header-rows: 1

   * - Tile view at SS
     - Release 1.3.1 (tile layout 15)
     - Tile layout 16
     - Tile layout 17
   * - inputs above 3 fF, largest
     - 18, 5.5 fF
     - 52, 14.5 fF
     - 1, 5.2 fF
   * - outputs above 3 fF, largest
     - 2, 4.1 fF
     - 44, 10.6 fF
     - 0, 1.1 fF

The tile's clock stage log had the cause: the router's setup repair behind
the tree had found the die crowded and placed it again from where its cells
stood (the log line is in ``tools/README.rst``, Log excerpts). Between the
placement and clock stages 1,668 cells moved more than 5 um, among them 231 port buffers
(``output2021``, which drives ``mem_wdata[148]``, from 4 um to 40 um from
its pin) and the front's clock gate, by 58 um. The placement stage puts the
port buffers at their pins and lifts the memory-port cells out of the chain
lane, so the repairs behind the tree now keep the placement (6018141 and
f082328, at every level; the tops' stages had not placed again). The second
build, tile layout 17, top layout 20 and derivative layout 8, started again
from the tile's floorplan. The tile's placement is that of layout 16, and
its clock stage now reports no new placement.

.. list-table::
   :header-rows: 1

   * - Cells (``make handoff``)
     - Release 1.3.1
     - Layouts 16, 19, 7
     - Layouts 17, 20, 8
   * - tile placed cells
     - 28,742
     - 29,202
     - 29,150
   * - row core's own placed cells, slew buffers
     - 24,429, 1,138
     - 25,815, 2,046
     - 24,417, 1,157
   * - derivative's own placed cells, slew buffers
     - 24,564, 1,280
     - 25,421, 1,767
     - 24,615, 1,612

Tile layout 17 is the release's tile. The record runs on it and on top
layout 20 and derivative layout 8 (tile sign-off 18, top sign-off 19,
derivative sign-off 6, each with ``--record``) passed the tile and the row
core, and failed the derivative's crossing check alone::

   fail reset/rst_core_n: in mode shift, rst_core_n to u_reset_ctrl.u_sync_pins_core.meta[1]:
   stage 1 of 2 (u_reset_ctrl.u_sync_pins_core.meta[1]) must feed one flip-flop of its own
   clock and nothing else, and feeds u_collector.g_mask[0].value[1], u_reset_ctrl.u_sync_pins_core.data_out[1]

The shift constraints leave the ``clk_core`` scan enables free, so that their
tree is timed, and the crossing search then follows both inputs of every
``clk_core`` scan flop. A synchronizer's first stage whose chain goes on to
another register feeds two flops. Which first stages the search reaches in
shift depends on the layout: in the row core's layout none, in this one
``rst_core_n``'s and ``rst_fab_n``'s first stages in the core domain. An
entry of scheme ``other`` for shift mode alone was tried and refused, since
it matched no crossing in the row core and only one of its two names in the
derivative. The clock stage of both tops now moves each synchronizer's
second stage to follow its first stage on its chain (344a044, 11 moves in
each top), so that every first stage feeds its own second stage alone,
whatever the search reaches. The check passed on both tops with ``--only
crossings`` (10 of 10 items each).

That build (top layout 21, derivative layout 9) left the row core's timing
in place but the derivative 18.2 ps short of setup after the leakage stage,
from 46.7 ps short at global route, where the router's repair stopped
because the miss was over 4% of the period (``tools/README.rst``, Log
excerpts)::

   287.1 ^ u_tile1/clk_core (rast_tile)
   711.6 ^ u_tile1/gray_valid (rast_tile)
           ... eight buffers and the lane's credit logic ...
  1410.3 ^ u_collector.g_lane[1].u_slice.credits[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -18.2   slack (VIOLATED)

Every lane's tile side (its gate, band masks, beat and credit counts, ready
flag and first forward stage), which closes ``gray_valid`` and
``gray_ready`` within one cycle, had been placed toward the join at the east
end of the collector region, lane 7's at x = 255 to 316 um for a tile at
x = 36.9 um. The same placement met setup by 20.5 ps in layout 8, so the
margin had been a matter of repair. The derivative's placement stage now
moves each tile side as a group to 6 um from its tile's ``gray_valid`` pin
and places the rest again around it (2b27e55). The row core sets no offset
and its layout is unchanged (top layout 21, equal DEF for DEF to the build
before). The derivative (layout 10) then placed lane 7's tile side at x = 3 to
71 um and its FIFO at 419 to 432 um, routed with +25.7 ps of setup and ended
at +20.3 ps in the flow's timer. It passed sign-off (derivative sign-off 7,
+20.6 ps), but the flat-timing script failed at SS on the router's
extraction::

   timing_flat_SS_func: flat func SS: setup WNS -9.7 ps, TNS -17.5 ps, hold WNS 30.6 ps
   timing_flat_SS_func: FAIL flat_timing_func: 1 faults, setup -9.7 ps

The path ran from lane 0's ``band_valid[0]`` through five slew buffers to
the lane's logic and back through four to ``band_bits[2]``. The registers
stood at x = 68 um and the logic between them at x = 180 um, where the
incremental placement had left it, drawn by lane 0's hop of the mask chain
(``g_mask[0]``) and its last credit stage, which were still free. Holding
those two as well (layout 11) left the logic behind again: lane 7's
``credits[1]`` to ``band_valid[3]`` read -16.0 ps on the router's extraction
and +14.8 ps in the flow's timer. The placement stage now moves the logic in
front of each group's registers with them (4373533, 58 to 65 registers and
149 to 330 logic cells a lane), and layout 12 closed on both extractions:
+21.9 ps in the flow's timer, +22.0 ps in sign-off and +7.4 ps in the
flat-timing script.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile (layout 17)
     - Row core (layout 21)
     - Derivative (layout 12)
   * - placement, setup
     - +41.8 ps
     - +151.5 ps
     - +72.1 ps
   * - clock tree, setup and hold
     - +13.1 ps, +10.0 ps
     - +84.7 ps, +10.0 ps
     - +5.1 ps, +10.0 ps
   * - global route, setup and hold
     -
     - +44.1 ps, +10.0 ps
     - -43.3 ps, -7.7 ps
   * - detailed route, setup and hold
     - +30.7 ps, +4.3 ps
     - +60.5 ps, -3.8 ps
     - +31.3 ps, +6.9 ps
   * - hold ECO, setup and hold
     - +30.7 ps, +12.1 ps
     - +71.4 ps, +10.1 ps
     - +30.5 ps, +10.1 ps
   * - leakage stage, setup and hold
     - +20.0 ps, +12.3 ps
     - +24.0 ps, +12.3 ps
     - +21.9 ps, +11.8 ps

The derivative's global route reads setup 43.3 ps short on the router's
estimate, and the detailed route +31.3 ps on extracted wires. Global routing ended with no overflow and detailed
routing with no violation at every level.

With the tile sides beside their tiles, the 32-bit forward stages carry the
beats to the FIFOs at the join, and the derivative's slew buffers rose from
1,612 (layout 8) to 2,387. Its own placed cells are 25,220 against the goal
of 26,000.

The recording run on layout 12 (derivative sign-off 8, ``--record``) failed
the crossing check once more, on the shift-mode entry for the FIFO words
that both tops shared::

   fail other/u_fifo.g_entry[*].word: u_fifo.g_entry[*].word, u_fifo.read_data: matches no crossing that an earlier entry has not taken

Every read-data register's scan enable net in this layout also drives
``clk_fab`` registers, whose enables the shift constraints hold at 1, and the
search then follows no read-data register's data input in shift (in the row
core 6 of those 46 nets drive no ``clk_fab`` register, and the entry takes
184 crossings). The entry moved to the row core's configuration (d16c611),
and both crossing checks then passed with ``--only crossings`` (9 of 9 items
in the derivative, 10 of 10 in the row core). The run's other 30 checks
passed, every derivative script passed on layout 12, and its figures are the
recorded ones.

The tile's synthesized netlist has 25,331 cells (release 1.3.1: 25,299) and
the same 5,535 flops. Its timing repair leaves 1,963 cells against 1,566, and
its hold repair 656 buffers against 571, so the tile places 29,150 cells,
150 over release 1.2's goal of 29,000 (plan, Release 1.2). No locked limit
is touched. The whole core, 257,549 placed cells without taps, stays under
that release's goal of 258,000.

No earlier ECO or metal change is left behind: the row core's hold ECO and
the leakage stage are stages of the flow and ran on the new layouts.

Sign-off
--------

The figures were recorded in whole sign-off runs with ``--record``: tile
sign-off 19 and top sign-off 20 on tile layout 17 and top layout 21 (each
SIGNOFF PASS, 29 and 31 checks passed, the record check not judged), and
derivative sign-off 8 on derivative layout 12 (above). The recorded figures
are in ``runs/signoff.csv``.

A first release run on a clean clone of 2426880, in a folder from which the
command could not reach the lock, found no lock to compare (``lock`` not
applicable, 29 checks at the tile) and was stopped after the tile's
sign-off. Its layouts equalled those of the working checkout, DEF for DEF.

The release run was then made on a fresh clone of 424041f (documents and
records only after 2426880) with an empty build folder: ``make signoff
SIGNOFF_FLAGS='--release -j 7'`` synthesized both netlists, laid out the
tile and both tops to GDS, wrote every level's views and the hand-off views,
ran the sign-off command with the release bars on ``rast_tile`` (tile
sign-off 20) and then on ``rast_core`` and ``rast_core-2x4`` side by side
(top sign-off 21, derivative sign-off 9), and ran the project's scripts, in
49 minutes 8 seconds in all. Its layouts equal tile layout 17, top layout 21
and derivative layout 12, DEF for DEF, and every sign-off figure equals that
of the recording runs. Every committed hand-off view equals the one that
this run built (rebuilt check, 9 of 9 at each level), and its manifest,
which differs from the one committed before only in the commit and the GDS
checksums, is the committed one.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS rast_core-2x4: 32 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile sign-off 20)
     - Row core (top sign-off 21)
     - Derivative (derivative sign-off 9)
   * - setup at SS
     - +27.4 ps
     - +24.1 ps
     - +22.0 ps
   * - hold at SS, at FF
     - +30.2 ps, +12.1 ps
     - +36.7 ps, +11.4 ps (estimate)
     - +36.3 ps, +11.8 ps (estimate)
   * - power at TT, normal-tone workload
     - 12.22 mW
     - 340.07 mW (estimate)
     - 339.80 mW (estimate)
   * - static drop
     - 0.073% on VSS
     - 1.439% on VDD (estimate)
     - 1.441% on VSS (estimate)
   * - placed cells (the top's own)
     - 29,150
     - 24,349
     - 25,220
   * - DRC on sampled windows
     - 0 violations in 36 of 91 windows
     - 0 violations in 260 of 1,296 windows
     - 0 violations in 269 of 1,344 windows
   * - planted faults, rebuilt views, record
     - 4 of 4, 9 of 9, 16 of 16
     - 5 of 5, 9 of 9, 17 of 17
     - 5 of 5, 9 of 9, 17 of 17
   * - goals
     - 2 of 2
     - 2 of 2
     - 4 of 4 (die area, power, own cells, throughput)
   * - mutants (all, control), coverage
     - 90%, 95%; 100%, 100%
     - 93%, 90%; 99.6%, 99.6%
     - 93%, 90%; 99.6%, 99.6%

The mutants' survivors are tile 13, 14, 18 and 102 and top 16, 28, 93 and
103, the faults of release 1.3.1's survivors, with the top's 104 renumbered
103 by the new RTL (Testbench, Known weaknesses). The derivative's chain
turn keeps +62.7 ps of setup at SS on ``chain_in_data[89]`` of tile 4,
+103.3 ps on the ready net and +145.9 ps of hold at FF
(``chain_in_data[1]``).

CI
--

``make ci`` through ``.ci/run`` on a clean clone of 2426880 with an empty
home folder, at a lower priority beside the first release build, passed 14
of 14 steps in 10 minutes 44 seconds, and on b6dacdf, whose commits after
424041f change only records and documents, alone on the machine, in 10
minutes 37 seconds.

Project scripts
---------------

Every script of ``make signoff`` passed on the release run's layouts:
``bench-more`` (the five runs beyond the configurations' twelve and the
four tile bench runs, BENCH PASS), the tile's floorplan check (9 of 9) and
the derivative's (5 of 5), the Vt mix of the synthesized and routed
netlists, the clock and channel checks on both tops, flat timing on both
tops, scan shift through every chain of the tile and of both tops, and the
reset simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row core (top layout 21)
     - Derivative (layout 12)
   * - routed SLVT, RVT share (tile 1.3%, 67.4%)
     - 0.0%, 85.1%
     - 0.0%, 86.2%
   * - flat setup at SS, hold at SS and FF
     - +9.5 ps, +30.6 ps, +12.3 ps
     - +7.4 ps, +30.6 ps, +12.2 ps
   * - models against flat, SS and FF
     - 1.0 ps, 0.8 ps
     - 0.9 ps, 0.6 ps
   * - Liberty against the top's arcs, SS, TT, FF
     - 1.3, 0.7, 0.7 ps
     - 1.4, 0.9, 0.8 ps
   * - root to flop, tiles' skew at SS
     - 497.7 ps, 19.4 ps
     - 535.8 ps, 13.2 ps
   * - memory clocks from their tile's mean (SS, FF)
     - 19.6 ps, 6.2 ps
     - 22.2 ps, 8.3 ps
   * - ``scan_en`` settles after the port (SS, FF)
     - 596.5 ps, 365.5 ps
     - 576.2 ps, 408.6 ps
   * - scan shift
     - 65 chains, 50,984 flops, 895 cycles
     - 65 chains, 50,984 flops, 895 cycles

The tile's tree has 211.4 ps of insertion and 10.5 ps of skew at SS, and its
Liberty views match its own arcs within 0.5, 0.4 and 0.4 ps at SS, TT and FF
over 1,836 figures. The flat figures rest on the router's extraction of the
final layouts (``6_final.spef``), which the views and the flat-timing script
read, while the hold ECO, the leakage stage and sign-off read OpenROAD's.
On the lanes' long wires the two differ by up to about 30 ps.

What was not checked
--------------------

- The power-up run covers one power-up state, with ``gray_ready`` held at 1,
  and runs on the RTL alone (``tb/README.rst``, Tile bench). It has no
  gate-level run and no mutants, since the command's bench drives the core
  and takes twelve runs a configuration. That cap was tried again with
  version 1.6d on a scratch configuration with sixteen runs: ``fail
  bench/runs: 16 runs (at most 12)``.
- The crossing check's shift-mode findings depend on which scan enable nets
  carry ``clk_fab`` registers, so a later layout can again find or lose the
  FIFO words' crossings in shift; each configuration lists what its own
  layout shows.
- The row core's lanes keep their tile sides where the placer puts them,
  toward the join at the middle; only the derivative holds them beside
  their tiles.
- The tile's placed cells exceed release 1.2's own goal by 150 (29,150).
