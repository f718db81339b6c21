Release 1.3.1
=============

Release 1.3.1 mends five faults at the ports of the tile and the core, each
in the RTL, and rebuilds the tile and both tops from RTL once with all five.
The function, the port list, the floorplans, the constraints and every
locked limit are release 1.3's. Its layouts are tile layout 15, top layout 18
and derivative layout 6.

Faults and their tests
----------------------

Each fault has a new run of the project's testbench, seen failing on release
1.3's RTL (7d356be) and passing on the mended RTL. The three tile runs drive
one ``rast_tile`` at its own ports (``rast_tile_tb``), and the other three
drive ``rast_core``. All six run in the simulator on the RTL through ``make
bench-more``, since the sign-off command takes twelve runs a configuration.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Release 1.3's RTL
     - Mended RTL
   * - the tile's ports follow its reset two edges late
     - ``rast_tile_tb +test=tile_reset``
     - 7 errors, among them ``chain_in_ready is 1 on E2`` and ``the flit
       taken on E3 ... never left east``
     - BENCH PASS
   * - ``finished_buffer_before_drain`` fires after a legal 2-cycle reset
     - ``rast_tile_tb +test=short_reset``
     - ``rtl/tile/rast_tile.sv:238: [ProcAssertFail] concurrent assertion
       failed``, five times, simulator exit 1
     - BENCH PASS, no assertion
   * - four idle stepper cycles at every band boundary
     - ``rast_tile_tb +test=band_gap``, ``rast_tb +test=band_rate``
     - ``FIGURE band_gap_cycles 5``; ``FIGURE pixels_per_cycle_band_rate
       62.73``, ``FIGURE band_period_cycles 196``
     - 1 cycle; 64.00 pixels per cycle, a band every 192 cycles
   * - a reset clears the FIFO's write pointer while the read side still runs
     - ``rast_tb +test=fifo_reset``
     - ``1 stale FIFO words in 11 fabric resets with fab_need 0.30 ns late``
       (none at 0 to 0.25 ns)
     - ``FIFO scoreboard: 8640 words written, 8640 loaded, 0 stale``, at
       every delay from 0 to 0.95 ns
   * - a split band of disabled tiles leaves before its ``fab_tlast``
     - ``rast_tb +test=disabled_split``
     - ``band 2 started out at the serializer port before its fab_tlast was
       taken``; four bands out where three are sent (counted with the
       bench's limit of ten errors lifted in a scratch copy)
     - ``3 bands left the core, 4 bands' fab_tlast taken``

Tile reset. The tile's groups take ``rst_n`` through a registered tree
(``rst_root`` and a copy per group), so they enter and leave reset two edges
after the pin, and ``chain_in_ready`` and both valid outputs were cleared only
by those copies. With the 2-cycle minimum, the tile took a flit on the first
edge that sampled the pin high and then cleared it. The three port
registers now also clear from the pin, so they are 0 from the second edge
that samples it low until the sweep has ended. The groups keep the
registered tree, which timing needs.

Assertions across a reset. ``finished_buffer_before_drain`` reads
``$past(..., 3)`` and was disabled only while ``rst_control`` was 1, so on the
first three edges after a short reset it read samples from before the reset
had acted. Its antecedent, and that of ``same_edge_forwarded`` in the merge,
which reads ``$past(..., 2)``, now require the sampled cycles to be out of
reset.

Band boundary. The front held the next band's first record out of the
stepper until the swap grant, and the request rose only once the stepper's
walk, row and column stages were empty, so the record passed four stages
after the grant. Records now carry their band's buffer from the record FIFO,
the next band fills setup and the stepper behind the held end-of-band flit,
and its first pass issues on the grant's own edge. The request still rises
as the finished band's last pass issues, so the drain start keeps its
distance from the band's last write.

FIFO reset. On either reset the write side cleared its pointer one fabric
cycle after it closed the port. A read side still running saw the zeroed
Gray pointer as new words whenever the reset handshake's crossing arrived
more than about 250 ps after the pointer's, which the constraints' 1 ns
bound allows. The pointer now clears only on the edge that raises the write
side's acknowledge, once the read side is seen in reset, and the read side
leaves reset only after that acknowledge. The core-reset path uses the same
handshake and read no stale word at any delay before the mend either,
because the read side enters reset with the core.

Mask push. The broadcaster sent a band's mask to the collector at the start
of its first part, and a lane of a disabled tile gives its zero beats as
soon as the mask arrives. The mask now goes out after the last part's
records, ahead of the end-of-band flit.

The existing fourteen runs pass unchanged on the mended RTL, also with seeds
2 to 6 (ten of them each). The workload's figure rises from 63.67 to 64.00
pixels per cycle. The figures of the mended RTL in this table are those of
the release run's ``make bench-more``.

Layouts
-------

``make final-tile tile-views final-core final-core-2x4 handoff``, started
on the sources of cfd2c14 in an empty build folder, built all three levels
from RTL in 14 minutes (tile layout 15, top layout 18, derivative layout 6).
The commits up to 51d2ca7 change only documents and the testbench, so these
are 51d2ca7's layouts. The flow's own
figures after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Row core
     - Derivative
   * - placement, setup
     - +43.8 ps
     - +185.3 ps
     - +103.9 ps
   * - clock tree, setup and hold
     - +30.0 ps, +10.1 ps
     - +49.3 ps, +10.0 ps
     - +35.6 ps, +10.0 ps
   * - hold ECO, setup and hold
     - +22.4 ps, +12.1 ps
     - +78.5 ps, +10.2 ps
     - +44.8 ps, +10.1 ps
   * - leakage stage, setup and hold
     - +20.0 ps, +12.2 ps
     - +20.5 ps, +12.7 ps
     - +21.0 ps, +11.8 ps

Against release 1.3 (tile sign-off 15, top sign-off 16, derivative sign-off
3 for sign-off figures; ``make handoff`` for cell counts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.3
     - Tile, 1.3.1
     - Row core, 1.3
     - Row core, 1.3.1
     - Derivative, 1.3
     - Derivative, 1.3.1
   * - synthesized cells
     - 24,906
     - 25,299
     - 15,707
     - 15,723
     - 15,707
     - 15,723
   * - placed cells (the top's own)
     - 28,327
     - 28,742
     - 25,479
     - 24,429
     - 24,630
     - 24,564
   * - setup at SS
     - +28.5 ps
     - +27.6 ps
     - +22.8 ps
     - +20.8 ps
     - +20.6 ps
     - +20.8 ps
   * - hold at SS, FF
     - +31.6, +12.3 ps
     - +33.0, +12.2 ps
     - +38.8, +12.4 ps
     - +33.8, +13.2 ps
     - +31.8, +10.4 ps
     - +36.4, +11.8 ps
   * - power at TT, normal-tone workload
     - 12.20 mW
     - 12.11 mW
     - 340.17 mW
     - 339.25 mW
     - 339.57 mW
     - 338.78 mW
   * - static drop
     - 0.065%
     - 0.060%
     - 1.439%
     - 1.437%
     - 1.441%
     - 1.440%
   * - throughput, workload
     - 63.67
     - 64.00
     - 63.67
     - 64.00
     - 63.67
     - 64.00

The tile's synthesized netlist has 393 more cells, 6 of them the flops that
carry each record's buffer through setup and the stepper (5,535 flops in
place of 5,529). The workload takes 4,497 cycles in place of 4,517.

Sign-off
--------

The figures were first recorded in whole sign-off runs with ``--record`` on
the layouts of 51d2ca7, at 2b5598c (tile sign-off 16, top sign-off 17,
derivative sign-off 4, each SIGNOFF PASS with 29, 31 and 31 checks passed
and the record check not judged), and every project script passed after
them. The recorded figures are in ``runs/signoff.csv``.

A first release run on a clean clone of 21d3864 rebuilt all three layouts
equal to those of 51d2ca7, DEF for DEF, and was stopped in its tile sign-off:
the sign-off command had then taken sixteen testbench runs in scratch
copies (``--only bench``, ``--only gatesim`` and ``--only mutants`` on the
row core, ``--only gatesim,mutants`` on the tile), with the same survivors,
and the configurations were given all sixteen (91a5b74). The
gate-level runs of the band rate and disabled split runs first failed from
random and all-ones start states, on a band counted before the netlist's
reset had acted (``BENCH FAIL 31 bands left the core, 30 sent``), which was
a fault of the new runs' port counters, mended in 0c652ab. The second
release run, on a clean clone of 91a5b74, then failed the tile's design check
(``fail bench/runs: 16 runs (at most 12)``) and was stopped, and CI on the
same commit failed its bench step on the same line. The configurations went
back to twelve runs (74f4b9b) and the four runs to ``make bench-more``.

The release run was then made on a fresh clone of b41333e with an empty
build folder: ``make signoff SIGNOFF_FLAGS='--release -j 7'`` synthesized
both netlists, laid out the tile and both tops to GDS, wrote every level's
views and the hand-off views, ran the sign-off command with the release bars
on ``rast_tile`` (tile sign-off 17) and then on ``rast_core`` and
``rast_core-2x4`` side by side (top sign-off 18, derivative sign-off 5), and
ran the project's scripts, in 62 minutes 43 seconds in all. Its layouts equal
tile layout 15, top layout 18 and derivative layout 6, and every sign-off
figure equals that of the recording runs. Every committed hand-off view
equals the one that this run built (rebuilt check, 9 of 9 at each level),
and its manifest, which differs from the one committed before only in the
commit and the GDS checksums, is the committed one.

Verdicts (release bars)::

   SIGNOFF PASS rast_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS rast_core: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS rast_core-2x4: 32 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile sign-off 17)
     - Row core (top sign-off 18)
     - Derivative (derivative sign-off 5)
   * - setup at SS
     - +27.6 ps
     - +20.8 ps
     - +20.8 ps
   * - hold at SS, at FF
     - +33.0 ps, +12.2 ps
     - +33.8 ps, +13.2 ps (estimate)
     - +36.4 ps, +11.8 ps (estimate)
   * - power at TT, normal-tone workload
     - 12.11 mW
     - 339.25 mW (estimate)
     - 338.78 mW (estimate)
   * - static drop
     - 0.060%
     - 1.437% on VDD (estimate)
     - 1.440% on VSS (estimate)
   * - placed cells (the top's own)
     - 28,742
     - 24,429
     - 24,564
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

The mutants' survivors are those of the recording runs: tile 13, 14, 18 and
102, top 16, 28, 93 and 104, the same faults as release 1.3's survivors but
for the top's former 15, renumbered by the new RTL (Testbench, Known
weaknesses). The derivative's chain turn keeps +23.9 ps of setup at SS on
``chain_in_data[99]`` of tile 4 (release 1.3: +51.0 ps on bit 104), +99.6 ps
on the ready net and +140.8 ps of hold at FF (derivative sign-off 5).

CI
--

``make ci`` through ``.ci/run`` on a clean clone of b41333e with an empty
home folder, at a lower priority beside the release run's build, passed 14
of 14 steps in 14 minutes 19 seconds, and on a167776, whose commits after
b41333e change only records and the README, alone on the machine, in 13
minutes 7 seconds. On 91a5b74, whose configurations held
sixteen runs, its bench step failed on ``fail bench/runs: 16 runs (at most
12)``.

Project scripts
---------------

Every script of ``make signoff`` passed on the run's layouts:
``bench-more`` (the five runs beyond the configurations' twelve and the
three tile bench runs, BENCH PASS), the tile's floorplan check (9 of 9) and
the derivative's (5 of 5), the Vt mix of the synthesized and routed
netlists, the clock and channel checks on both tops, flat timing on both
tops, scan shift through every chain of the tile and of both tops, and the
reset simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row core (top layout 18)
     - Derivative (layout 6)
   * - routed SLVT, RVT share (tile 0.8%, 65.7%)
     - 0.0%, 85.8%
     - 0.0%, 86.1%
   * - flat setup at SS, hold at SS and FF
     - +2.6 ps, +31.8 ps, +12.2 ps
     - +5.1 ps, +29.6 ps, +12.0 ps
   * - models against flat, SS and FF
     - 1.2 ps, 0.9 ps
     - 1.3 ps, 0.9 ps
   * - Liberty against the top's arcs, SS, TT, FF
     - 1.3, 0.7, 0.7 ps
     - 1.3, 0.8, 0.6 ps
   * - root to flop, tiles' skew at SS
     - 504.3 ps, 16.8 ps
     - 513.8 ps, 13.9 ps
   * - memory clocks from their tile's mean (SS, FF)
     - 14.2 ps, 5.3 ps
     - 16.6 ps, 6.2 ps
   * - ``scan_en`` settles after the port (SS, FF)
     - 539.3 ps, 321.2 ps
     - 640.1 ps, 396.3 ps
   * - scan shift
     - 65 chains, 50,984 flops, 895 cycles
     - 65 chains, 50,984 flops, 895 cycles

The tile's tree has 206.6 ps of insertion and 9.9 ps of skew at SS, and its
Liberty views match its own arcs within 0.6, 0.4 and 0.4 ps at SS, TT and FF
over 1,836 figures. The flat figures rest on the router's extraction of the
final layouts (``6_final.spef``), which the views and the flat-timing script
read, while the hold ECO and sign-off read OpenROAD's. The row core's flat
setup at SS (+2.6 ps, release 1.3: +7.2 ps) is the closest of them and
passes; sign-off reads +20.8 ps on its own extraction. Its path, read with
the script's session and a report of the worst path added by hand, runs
from the FIFO's ``read_pointer[0]`` through twelve repair buffers on the
pointer's fanout and the read multiplexer into the head register
(``u_fifo.read_data[47]``), whose clock, behind the head register's gate,
arrives 61 ps before the pointer's::

                         491.7  491.7   clock network delay (propagated)
        5    4.8   71.0   88.1  579.9 ^ u_fifo.read_pointer[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       10    8.2   50.0   62.0  742.8 v rebuffer2405/Y (BUFx2_ASAP7_75t_R)
        1    0.6   22.6   24.0 1395.5 ^ _25598_/Y (NAND2x1_ASAP7_75t_R)
                         430.7 1430.7   clock network delay (propagated)
                               1398.1   data required time
                                  2.6   slack (MET)

What was not checked
--------------------

- The six new runs and the accuracy and second core reset runs have no
  gate-level run and no mutants, for the command's twelve-run cap
  (``tb/pending``).
- The FIFO run forces delays onto two crossings of the reset handshake in
  the RTL. It does not time the layout's crossings, which stay bounded only
  by the constraints.
- The tile bench drives one tile with origin (0, 0) and normal tone only.
