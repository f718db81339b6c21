Design review
=============

The plan was reviewed against the requirements before design work started,
by reviews that worked concrete cases through it and reported only faults
that they could show. A second set of cases, found by reading the plan and
the requirements without running anything, followed (R9 to R13). R14 to R17
were found later by the testbench and the first layouts, and changed the
design in the same way. R18 to R23 came from reading the landed design's
sign-off reports, its mutation check and its flow. Each fault below has its
failing case, its severity, the fix now in the plan (Valencia-RAST plan and
specification) or the interface specification, and the test or run that must
show that the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Collector with valid and ready registered in each lane slice. Beat j is
       taken at edge e, and slice 0, 450 um from the join, sees the registered
       ready a cycle late. The beat is sent twice, or the band takes 256
       cycles. Advancing early instead loses a beat when ready falls.
     - high
     - Lane FIFOs under each tile, registered stages with credits to a join
       at the middle, and the 256-bit output register with a two-entry skid
       next to the ``ser_*`` pins.
     - bench: random ``ser_tready`` run, and the workload's throughput figure
   * - R2
     - Mask 0xF7 sent as one broadcast flit. Tiles have no identity, so tile 3
       cannot find its bit. Gating tile 3's clock from the top stops its chain
       port, so flits for tiles 4 to 7 stall, and its unfinished drain leaves
       the collector waiting on lane 3.
     - high
     - Eight hop-addressed enable flits. A disabled tile gates its
       setup-to-merge group only, and the drain gate closes only after the
       last enabled band has drained.
     - bench: mask-change run with traffic for the tiles east of a disabled
       one
   * - R3
     - Core reset alone: the FIFO's write side keeps ``fab_tready`` high for two
       fab cycles and takes beats that are then lost. A 1 ns core pulse can be
       missed by the fab clock and leaves the pointers apart. A fab reset
       alone leaves the read pointer where it was.
     - high
     - Either pin resets the whole FIFO through synchronizers in both
       domains, stretched to three fab cycles. ``fab_tready`` falls first and
       rises last, and the pins have a minimum pulse of 8 ns.
     - bench: core reset alone and fab reset alone in mid-traffic, with a beat
       offered in the first cycle after each
   * - R4
     - A band of 300 records: part 1 has been broadcast when the fabric is
       reset in part 2. Dropping the band leaves part 1 in the tiles' buffers,
       merged into the next band.
     - medium
     - A band with any part broadcast is completed with its end-of-band flit,
       and only a band with nothing broadcast is dropped.
     - bench: fab reset in the second part of a split band
   * - R5
     - Power-up or the last scan pattern leaves a drain valid flop at 1 behind
       a closed clock gate. The synchronous reset never reaches it, so a
       stray span leaves on ``gray_*`` and lane k is shifted for good.
     - high
     - The reset is ORed into every gate's functional enable and held at least
       two cycles at each group.
     - gate-level runs from random and all-ones starts, and the four-state
       reset simulation
   * - R6
     - North-port budget taken from the tile's clock pin: 368 ps of insertion
       and 75 ps clock-to-output miss the 320 ps by 133 ps, and the 150 ps
       minimum on read data fails hold by 173 ps.
     - medium
     - Port budgets count from the mean register clock arrival, and the top
       clocks the macros at that arrival within 30 ps.
     - sign-off clocks and port checks at the tile, flat timing and the macro
       alignment script at the top
   * - R7
     - A band of 320 records sorted by bin splits into bins 0 to 6 and then 6
       and 7. Tile 7 idles in part 1 and tiles 0 to 5 in part 2, giving about
       41 pixels per cycle.
     - high, for such bands
     - Throughput condition of at most 256 records per band. Larger bands are
       split and run slower, with the same result.
     - bench: oversize-band run checked for correct output
   * - R8
     - Bins of 80 spans per band: a tile swaps only after the previous
       128-cycle drain, giving 40 pixels per cycle. Very unequal record sizes
       leave tiles idle in the round robin.
     - medium
     - Throughput conditions of 128 spans per bin and 10 spans per record on
       average. The record FIFO depth is derived in the plan.
     - bench: workload throughput figure and the light-band run
   * - R9
     - Band N is broadcast and N+1 loads when an origin for tile 3 arrives,
       followed by band N+2. Forwarded at once, the origin lands in N+1, which
       tile 3 has not started. Sent after N+1's end of band, it lands in N+2 or
       N+3 depending on load.
     - high
     - A configuration packet applies to the band that follows it in the
       stream. The feeder sends it before that band's records, and the tile
       passes it through its record FIFO in order.
     - bench: mask and origin run with packets sent while the tile is busy
   * - R10
     - ``ser_tready`` at the middle of the south edge, lane 7's data pins 450 um
       away under tile 7. After a stall the lanes show different beats, or the
       rate drops.
     - high
     - All ``ser_*`` pins sit together at the middle of the south edge beside
       the output register and skid buffer. The lane slices reach it over
       credited stages.
     - top floorplan check, and the random ``ser_tready`` run
   * - R11
     - Tile 5 enabled for band N and disabled for N+1 with records of N still
       queued. The disable stops the setup-to-merge clocks, the queued records
       are never merged, the swap never comes, and the collector waits for
       lane 5 for ever.
     - high
     - The setup-to-merge gate closes only when the tile is disabled and its
       FIFO, stepper and pipeline are empty. The enable flit passes through the
       record FIFO behind the end-of-band flit.
     - bench: mask-change run with a disable after a busy band
   * - R12
     - Core reset alone after 100 of a band's 200 records. The source goes on
       with records 101 to 200, and a fresh feeder treats them as a whole band.
     - medium
     - A fab-domain mid-band flag survives a core reset. The feeder then drops
       beats up to the next ``fab_tlast``, and the source must resend the band.
     - bench: core reset in the middle of a band
   * - R13
     - ``rst_core_n`` falls just after a fab edge and just before a core edge.
       The core logic enters reset 2 ns later, but ``fab_tready`` falls only
       after 2.5 ns, so beats are taken into a FIFO side that is in reset.
     - high
     - The core side asserts its internal reset four core cycles after its
       synchronizer, so ``fab_tready`` is already low.
     - bench: core reset at random clock phases, with the ``fab_tready`` fall
       time checked
   * - R14
     - Bench workload of 640 spans per bin and band: the end-of-band flit
       waits in the stepper until every earlier span is written, about 20
       cycles with no merge at each band boundary. The workload measures
       62.44 pixels per cycle against 63, and 128 spans per band give 54.9.
     - high
     - Each span carries its buffer from the stepper. The swap is granted
       once the previous drain has finished, and the drain starts 11 cycles
       after the swap request, when the last span has been written, or at the
       swap if that is later.
     - bench: workload throughput figure (63.25 after the fix, 63.67 in tile
       sign-off 3), light-band run
   * - R15
     - An edge that crosses 32 columns per row with a rounded
       reciprocal-slope code: the code's error applies to the whole quadratic
       term in the column of the linear boundary, 266 u, where the plan
       claimed 18 u.
     - low
     - The plan states the bound as 2 + 8 (n + 1) u for an edge crossing n
       columns within a row, 26 u at the full rate.
     - bench: accuracy run against hand-computed and random figures
   * - R16
     - First top layout: the register files' 50 ps hold needed about 10,600
       buffers in the top's macro channels, and a trial route left about
       3,900 violations on M4 at the macro pin edges.
     - medium
     - The tile holds its memory outputs 50 ps past its mean clock arrival
       (an output minimum delay of -50 ps), so the hold buffers sit in the
       tile's own area.
     - top layout run after the change
   * - R17
     - Core reset: ``fab_tready`` rose while the tiles were still sweeping their
       buffers, against the interface specification's rule that the port
       opens last.
     - low
     - The core side of the reset handshake also waits for tile 0's
       ``chain_in_ready`` after the reset.
     - bench: core reset run, and the four-state reset simulation
   * - R18
     - Fabric reset alone, with the core out of reset: the interface
       specification set no time for ``fab_tready`` to rise again. A mutant
       that holds the fabric side of the reset handshake one cycle longer,
       so that ``fab_tready`` rises up to two ``clk_fab`` cycles late,
       passed every bench run.
     - low
     - The interface specification states that ``fab_tready`` rises on the
       11th or 12th ``clk_fab`` edge after ``rst_fab_n`` rises, depending on
       the phase of ``clk_core``. The testbench fails a run in which it has
       not risen by the 12th.
     - bench: fab reset run, with four releases on an idle port, one at each
       phase against ``clk_core``, and the mutation check
       (``runs/fab-reset-bound.rst``)
   * - R19
     - Top sign-off 5 read 346.1 mW for the core, which seemed to leave
       189 mW for the top's own cells once the tiles and the macros were
       counted at 103 mW and 54 mW.
     - low
     - None in the design. The top's own cells draw 7.1 mW. The other
       182 mW is the macros' kit views, which charge 1.345 pJ for each clock
       edge, and which the sign-off command counts on top of the
       specification's 1.5 mW and 3 mW. The static drop is judged at that
       pessimistic figure, and passes.
     - per-instance power of the sign-off command (``runs/top-power.rst``)
   * - R20
     - Top layout 9: 9,747 of the top's 34,844 placed cells were hold
       buffers. 5,532 of them sat on scan paths that hopped between clock
       gates' branches, and the top's registers ran 20 ps ahead of the
       tiles' at FF, which the outputs' hold paid for.
     - medium
     - Each chain takes its flops clock gate by clock gate, and the top's
       registers are balanced to the tiles' mean arrival at FF. Hold buffers
       fell to 4,438 (5,663 once the ECO restores 10 ps on extracted wires),
       and scan hold buffers from 5,532 to 248.
     - clock script (groups at SS and FF), top layouts 10r to 12
       (``runs/top-hold-repair.rst``)
   * - R21
     - The tile's flow had no ECO stage, so the hold that routing took from
       paths repaired on global routes (10 ps down to 7.2 ps) stayed in the
       hardened tile.
     - low
     - A scripted hold ECO on the routed tile, which locks the cells in
       place and routes again only the nets it touches, as the top's does.
       Tile hold in sign-off went from +8.8 to +11.4 ps.
     - tile sign-off 5 (``runs/tile-eco.rst``)
   * - R22
     - The run records gave each run's worst slack but not the paths behind
       it, so the limiting unit and class at each corner were not visible.
     - low
     - The five worst paths of every level, mode and check, with their
       class and the limit and next fix of each class.
     - ``runs/worst-paths.rst``
   * - R23
     - The closest margins (the top's static drop, tile and flat FF hold,
       macro clock alignment) were spread over several records.
     - low
     - The README's targets table names each with its figure and run. None
       was given up by the changes above.
     - ``runs/signoff-release.rst``

Reverse-tone ECO (release 1.1)
------------------------------

The ECO section of the plan (reverse tone on the released databases) was
reviewed in the same way, with the requirements, the plan and the released
project to read. It reported five faults (E1 to E5), and the plan was fixed
before the ECO was written. E6 was found by reasoning while the tile's
change was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After a core reset the fabric sends a mask packet with enables 0xFF and
       tones 0xFF, then band 1. The enable flits go out only when the enable
       mask differs from the last mask sent (0xFF after reset), so no flit is
       sent and every tile drains band 1 in normal tone. A later packet that
       changes only the tone is lost the same way.
     - serious
     - The eight enable flits go out when the enable mask or the tone mask
       differs from the pair last sent. The last tone mask sent resets to
       0x00, as the tiles' tones do.
     - bench: ``tone`` (every tile reversed in the first band after reset, a
       tone change with the enable mask unchanged and back), and the reverse
       ``workload``, ``stalls``, ``core_reset`` and ``fab_reset`` runs, which fail
       with enable flits sent only on an enable-mask change
   * - E2
     - Band 1 in normal tone, then a packet that reverses tile 0 for band 2.
       Tile 0 pops band 1's end-of-band flit and holds it at the stepper. Band
       2's enable flit is popped at once and sets the tone, and the swap comes
       about 12 cycles later. Taking the tone at the swap drains band 1
       reversed.
     - serious
     - The tone is copied into a held register when the end-of-band flit is
       popped, and the drain takes it when it starts the band. Nothing is
       loaded into the drain at the swap.
     - bench: ``tone`` (tones flipped between bands of short bins with
       ``ser_tready`` held low), ``stalls``, ``config`` and ``core_reset``, which
       fail with the tone taken at the swap
   * - E3
     - A new tone flop is stitched into tile chain 0 (789 to 790 flops, and
       with QN-only scan flops the chain's output polarity flips). If the
       ECO's views replace release 1.0's committed views, the base
       configurations' rebuilt check fails. If not, integration gets a scan
       description one bit short, with the wrong polarity, for the 1.1
       layout.
     - serious
     - Release 1.0's committed views stay. The ECO's views have a folder of
       their own, held by the ECO configurations' rebuilt check, and
       ``make handoff`` builds both.
     - the rebuilt check of all four configurations; scan shift through every
       chain of the ECO'd layouts (tile chains 1 and 4 grow to 792 and 790
       flops and change polarity)
   * - E4
     - CI took 19 min 6 s. Adding the ECO's bench, coverage and mutants to the
       released ones passes 20 minutes, and leaving them out lets a broken
       patch land.
     - minor
     - CI runs the ECO configurations' design, bench, coverage and mutant
       checks in place of the released ones. The released design keeps its
       synthesis, placement, equivalence and early checks, and the patches
       must apply.
     - CI time in ``runs/eco-reverse-tone.rst``
   * - E5
     - A testbench author reads the packet format (every other bit reserved and
       zero) and the enable flit (payload bit 0 only), and never drives a
       tone.
     - minor
     - The plan's packet and flit formats, the feeder's enable-flit rule and
       the drain's gray rule give the tone field as present from release 1.1.
     - the specification and this table
   * - E6
     - Band 1 ends and swaps at once while the drain start still waits its
       11 cycles for the last merge write. Band 2 reverses the tile and has
       no record for it, so band 2's end-of-band flit is popped within those
       cycles. A held copy taken at that flit replaces band 1's before the
       drain takes it, and band 1 drains reversed.
     - serious
     - The held copy moves into a band register at the swap, in the always
       clocked control. The drain takes the band register, or the held copy
       when it starts on the swap's own edge.
     - bench: ``tone`` (a band with an empty bin or one short record after
       each busy band in the other tone), which fails with the drain taking
       the held copy at every start

Two-row derivative (release 1.3)
--------------------------------

The release 1.3 section of the plan (the derivative ``rast_core-2x4``) was
reviewed in the same way, with the requirements, the plan and the released
project to read. It reported one serious fault and three minor ones, and
the plan was fixed before the derivative's scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An R180 tile with its origin on the 0.576 um grid. ``mem_rdata[0]``
       at x = 26.028 on the master, on an M5 track, lands at X + 95.472,
       12 nm off every top M5 track, against 24 nm pins at a 48 nm pitch.
       The chain pins land 18 nm off the M6 tracks, and MX or R180
       register files put their M4 pins half a pitch off.
     - serious
     - Mirrored blocks are placed by pin: R180 tiles at X = 0.012 mod 0.048
       and Y = 0.018 mod 0.064, MX and R180 register files (and the MX bin
       SRAM) at Y = 0.024 mod 0.048. The lower row's pitch stays a multiple
       of 0.576 um.
     - the derivative's floorplan check (every block pin on a track, 14,606
       pins), seen to fail with the R180 tiles on the plain grid (3,676
       pins off track, ``tests/faults/r180_plain_grid.patch``); DRC and LVS
       of derivative sign-off 1
   * - D2
     - Row B's pairs flipped in y keep port 0's macro on the west, but R180
       puts port 1's pins on the west half of the tile (x 81.22 to 91.10
       against port 0's 91.15 to 101.47). Every macro faces the other
       port's 148 pins, and all 296 nets cross in a channel sized for
       uncrossed nets.
     - minor
     - Row B turns each pair with its tile: the odd port on the west in
       R180, the even port on the east in MX, with pin ranges taken from
       the placed tile.
     - the floorplan check's orientations and the channel check (pair
       channels of 24.47 and 25.05 um in both rows); derivative layout 4
       routed with no violation
   * - D3
     - The plan's die-area goal came from a sum (124,217 + 15 x 230 + 17 x
       500 = 136,167 um2) instead of width times height. With the bin SRAMs
       side by side the die is 586.37 x 228.67 um, and the figure would cap
       the collector region at about 33.7 um where the slot allows about
       42 um.
     - minor
     - The bin SRAMs stand one above the other. The locked goal is the
       compact width times the slot's height, 555.84 x 240 = 133,402,
       rounded up to 134,000 um2.
     - the die-area goal of derivative sign-off 1 (133,188 um2) and the
       floorplan check's outline (555.84 x 239.616 um)
   * - D4
     - The cell and power goals sat at the row core's measured 25,450 cells
       and 340.2 mW on the claim that the broadcast and collector nets
       halve. They do not: the lanes to an east-end join sum to about
       2,007 um against 2,028 um, and the chain's turn adds 138 nets of 42
       to 91 um.
     - minor
     - The goals are release 1.2's, 26,000 cells and 343.0 mW, which leave
       room for the turn's repeaters.
     - the derivative's cell counts and power in ``runs/release-1.3.rst``
