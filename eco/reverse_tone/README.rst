Reverse-tone ECO
================

Release 1.1 adds reverse tone, so that a mask of either polarity is written
from the same fractured data. It is a functional ECO on release 1.0's routed
databases (tile layout 7, top layout 13). The released RTL, constraints and
layout scripts stay as they are, so make still rebuilds release 1.0, and the
change lives here as patches and in scripted stages that start from the
released layouts. The function is specified in the plan (Configuration
packet, Chain flit, Merge, gray and error bound, Enable and origin, Feeder,
Resets) and in the interface specification, both marked as present from
release 1.1.

Patches
-------

``make eco-source`` copies ``rtl/``, ``tb/`` and ``models/`` and applies every
patch here, in name order, with no fuzz. The patched files are copied into
``build/eco/reverse_tone/source/`` by content, so a patch that changes only
the testbench leaves the RTL's synthesis and layouts alone.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl.patch``
     - Feeder: the tone mask register (``u_loader.tone_next``, reset 0x00),
       written by every mask packet and copied into the loading bank's tone
       mask (``u_loader.part_tone``) when a band binds. Broadcaster: the last
       tone mask sent (``u_broadcaster.tone_sent``, reset 0x00), the enable
       flits sent when either mask differs from the pair last sent, and the
       tone in payload bit 1 through ``u_broadcaster.issue_tone``. Tile: the
       tone, held and band registers in the control and the drain's tone
       register, and the reverse gray rule in the quantizer.
   * - ``model.patch``
     - The reference model's tone mask, band binding and reverse gray rule.
   * - ``bench.patch``
     - The testbench's tone runs (``tb/README.rst`` of the patched copy, and
       the run table below).
   * - ``rast_tile.registers``, ``rast_core.registers``
     - The released registers whose next state the change alters. The new
       registers are found by name.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``synth-tone``
     - synthesis of the patched RTL at both levels, as release 1.0's
   * - ``eco-tile``
     - the tile's cones (``7_1_cones``) and repair (``7_2_repair``, which
       writes the final views ``6_final``) on the released routed tile
   * - ``tone-tile-views``
     - LEF, held equal to the released LEF, and Liberty at SS, TT and FF
   * - ``eco-core``, ``tone-core-views``
     - the same on the released routed top, timed with the ECO'd tile's views
   * - ``eco-frozen``
     - holds ``signoff/*-tone.frozen.toml`` to the stages' lists of removed
       cells and added registers
   * - ``eco-checks``
     - the project's own checks on the ECO'd layouts
   * - ``handoff``
     - release 1.0's views in ``build/handoff`` and the ECO's in
       ``build/handoff-reverse_tone``, committed under ``handoff/reverse_tone``

The cone stage (``flow/lib/eco_cones.py`` and ``flow/lib/eco_cones.tcl``)
takes each changed register's fan-in cone from the patched RTL's synthesis,
back to register outputs, ports and constants. Gate and net names differ from
one synthesis to the next, so registers are matched by their RTL names. A
cone also stops at any net whose function the released layout already has,
found by simulating both netlists on the same random register and port
values, which saves the top most of the logic that its broadcaster's state
register shares with other registers. The sign-off equivalence check proves
the result against the patched RTL's synthesis.

The stage builds the cones and the new registers as scan flops, hooks the
changed registers' D pins to them and sweeps the cells that drive nothing any
more. The new cells are seeded at the mean of their placed neighbours,
spread by the global placer to the flow's density and legalized with every
released cell locked. Each new register takes the clock net of the nearest
register of its clock group and enters that register's scan chain just ahead
of it, so the ECO's chain order and scan description are its own. Only the
nets whose pins changed lose their wires before routing.

The repair stage times the layout on extracted wires in both modes at SS and
FF. Released cells are held by dont_touch and locked in place, setup repair
buffers and sizes only new cells, and hold repair mends only the endpoints
under the released flow's margin (12 ps in the tile, 10 ps in the top).

Testbench
---------

The ECO's testbench is the release 1.0 testbench with two patches, which
``make eco-source`` applies to the copy in ``build/eco/reverse_tone/source``.
The model patch adds the reverse-tone gray rule to ``rast_model_pkg``, and the
bench patch teaches the feeder model and the monitor the tone mask and adds
the runs below. The base files in ``tb/`` are not changed. Both sign-off
configurations of the ECO use the same twelve runs.

Model and bench
~~~~~~~~~~~~~~~

The model quantizes each lane in its tile's tone for the band. In reverse
tone a pixel of merged coverage c gives
``min(15, floor((15 (4096 - c) + 2048) / 4096))``, as the plan states (Merge,
gray and error bound). A disabled tile's lane stays zero in either tone.

The feeder model reads bits 23:16 of a mask packet together with the enable
mask and binds both to a band by the same rule (interface specification,
Fabric stream). A core reset returns the tone mask to 0x00, and a fabric
reset keeps it. The release 1.0 bench asked for a full configuration after
every fabric reset, because the reset loses the beats in the FIFO. We now ask
again only for packets taken in the last 16 beats before the reset, which
covers the 8-entry FIFO and the port's registers. A band after a fabric
reset can therefore run without a mask packet and show the tones that were
kept.

The monitor also checks pixels whose gray values are typed into the tone run
from the specification, apart from the model:

.. list-table::
   :header-rows: 1

   * - Geometry in one pixel
     - c (u)
     - Normal
     - Reverse
   * - whole pixel, or two whole pixels (saturated)
     - 4096
     - 15
     - 0
   * - upper half, and the diagonal half of a 45 degree edge
     - 2048
     - 8
     - 8
   * - 31 rows and 63 units of the last row
     - 2047
     - 7
     - 8
   * - 32 rows and 1 unit of the last row
     - 2049
     - 8
     - 7
   * - untouched, or next to an edge on the pixel boundary
     - 0
     - 0
     - 15

A disabled tile's typed pixels are 0 in both tones. The run fails if any
typed pixel is not reached.

The tone run changes ``ser_tready`` on the falling edge of ``clk_core``. A
change made by the test on the rising edge reached the monitor and the
design on different sides of the edge in Verilator, so the monitor counted a
held beat twice.

Runs
~~~~

The review rows are those of the design review (Reverse-tone ECO). E3 and E4
concern the layout views and CI, and no run covers them.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Content
     - Review rows
   * - ``+test=workload +tone=reverse``
     - the release 1.0 workload with a mask packet of enables 0xFF and tones
       0xFF as the first beat after reset, so every band drains in reverse
       tone. Prints ``FIGURE pixels_per_cycle`` and fails under 63, and
       checks the merges of every tile
     - E1, E5
   * - ``+test=geometry``, ``wide``, ``steps``, ``overlap``, ``oversize``
     - as in release 1.0, in normal tone
     -
   * - ``+test=stalls``
     - as in release 1.0, with a mask packet in every band whose tone mask
       changes in 8 of 10 bands, while ``ser_tready`` is random
     - E1, E2, E6
   * - ``+test=config``
     - as in release 1.0, with tone bits set on disabled and enabled tiles,
       an all-disabled band fully reversed, and an overridden tone
     - E2, E6
   * - ``+test=core_reset``
     - the release 1.0 cases, then: a reset while the output streams with
       tones 0xA5, 0x5A and 0xFF and mask 0x7E in force, followed by a band
       with no mask packet (every tile enabled and normal); a reset while the
       tiles merge with every tile reversed, followed by the same packet
       offered in the first ``clk_fab`` cycle after the pin rises; a pulse of
       8 cycles while the output streams, so that beats are taken after the
       pin has risen (the count is printed)
     - E1, E2, E6
   * - ``+test=fab_reset``
     - the release 1.0 cases, the split band in tone 0xE7, then: a dropped
       band without a mask packet, followed by another without one (tones
       kept); a dropped band whose packet changes the tone, which stays in
       force; a reset in the middle of a band with a mask packet offered in
       the first ``clk_fab`` cycle after the pin rises, and a queued band
       without a packet behind it
     - E1, E6
   * - ``+test=accuracy``
     - as in release 1.0, and the model's reverse rule at every c from 0 to
       4096 against the specification (15 minus the normal level, 8 at 2048)
     - E5
   * - ``+test=tone``
     - the typed pixels in three bands (every tile reversed in the first band
       after the power-up reset, then tones 0x55 and 0xAA with tile 1
       disabled); tone changes with the enable mask unchanged and back to
       normal; an overridden tone, a packet after a record and a packet in an
       empty band; mixed tones with tile 4 disabled and its tone bit changing;
       a disable after a busy reversed band; eight bands of short bins with
       every tone flipped each band while ``ser_tready`` is held low for 1,500
       cycles; six busy bands, each followed by a band in the other tone whose
       bin is empty or holds one short record; a split band in tone 0xC3
     - E1, E2, E5, E6

The second ``core_reset`` draw of release 1.0 (seed 24) is not run. It was
kept for its short pulse that ends before the reset reaches the output, and
the core reset run now makes that case on purpose. The normal-tone workload
is replaced by the reverse one, since sign-off takes its throughput and power
from the run named workload.

Results
~~~~~~~

All twelve runs pass at both levels. Together they take 3.7 s of simulation
in the tile configuration and 4.5 s in the top's (figure
``rtl_simulation_s``), the longest being the tone run at 0.6 s. Release
1.0's twelve runs took 4.4 s. The reverse workload gives 63.67 pixels per
cycle in 4,527 cycles, the same as release 1.0's workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, seed 1
     - Seed 2
     - Seed 3
     - Lines
     - Branches
   * - tile
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 100 % (565)
     - 100 % (242)
   * - top
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 99.6 % (1066 of 1070)
     - 99.6 % (508 of 510)

Each cell gives the mutants caught of the 30 drawn over all modules, then of
the 20 in control logic. Each draw ran with ``--only`` and an output folder
of its own.

The lines not reached at the top are the broadcaster's default state and one
branch of the reset control's fabric request, as in release 1.0.

Planted faults
~~~~~~~~~~~~~~

Each fault was planted in a copy of the patched sources, and the ECO bench
was built and run against it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - release 1.0 RTL (no tone at all)
     - workload, stalls, config, core_reset, fab_reset, tone
   * - tone left out of the enable flit
     - workload, stalls, config, core_reset, fab_reset, tone
   * - drain always in normal tone
     - workload, stalls, config, core_reset, fab_reset, tone
   * - enable flits sent only when the enable mask changes (E1)
     - workload, stalls, core_reset, fab_reset, tone
   * - tone taken at the swap instead of at the end-of-band flit (E2)
     - stalls, config, core_reset, tone
   * - drain takes the held copy at every start (E6)
     - tone
   * - drain takes the latest enable flit's tone when it starts after the swap
     - stalls, config, core_reset, fab_reset, tone
   * - drain takes the band register also on the swap's own edge
     - stalls, config, fab_reset, tone
   * - last tone mask sent not cleared by a core reset
     - core_reset
   * - loader's tone mask not cleared by a core reset
     - core_reset
   * - tile's tone not cleared by a core reset
     - core_reset
   * - loader's tone mask cleared by a fabric reset
     - fab_reset
   * - reverse level as 15 minus the normal one (7 at c = 2048)
     - stalls, core_reset, fab_reset, tone
   * - a packet that ends an empty band not bound with its own tone mask
     - tone

The bench's own checks were each seen failing on a bad input in a scratch
copy: the accuracy run with a model that gives 15 minus the normal level, the
typed pixel count with one pixel that no band reaches, the fabric reset's
stimulus check with a band cut 12 beats after its mask packet, and the checks
of the packet offered after each reset, with the band queued behind the
others (fabric reset) or an origin packet ahead of the mask packet (core
reset).

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Mutant
     - Why no run sees it
   * - tile, 1
     - 13, 14, 18, 102
     - the release 1.0 survivors 13, 14, 18 and 101 (testbench README, Known
       weaknesses): a drain clock gate held open, a busy flag that
       keeps a gate open, an equivalent pass count, and ``pipe_busy`` dropped
       from the front's idle flag
   * - tile, 2
     - 4, bit 15 of ``4096 - read_word`` stuck at 0 in the reverse quantizer
     - equivalent in the core. A stored coverage is at most 4096, since the
       merge saturates there and the sweep clears every word after reset, so
       4096 - c lies in 0 to 4096 and never sets bit 15. The tile's prover
       takes ``mem_rdata`` as free, so it cannot show this
   * - tile, 2
     - 5, ``!enabled`` dropped from the record pop
     - release 1.0's survivor 4 of this draw
   * - tile, 3
     - 10, 15, 18, 107
     - release 1.0's survivors of this draw (``rst_merge`` and the merge's
       ``sample_valid`` reset, position 4 of the right edge, ``rst_drain`` in
       the drain gate's enable)
   * - top, 1
     - 2, 15, 17, 93, 105
     - release 1.0's survivors of this draw
   * - top, 2
     - 5, 99, 101
     - release 1.0's survivors of this draw. The tone mask has a register of
       its own in the loader, so the reason given for 99 still holds
   * - top, 3
     - 26, 28, 31, 98, 101
     - release 1.0's survivors of this draw

Known weaknesses
~~~~~~~~~~~~~~~~

- The tile's held, band and drain tone registers are each written before
  they are read after a reset, so a lost reset on any of them changes
  nothing at the ports, and no run can catch it.
- The window between a swap and the drain start is reached by timing: a
  busy band of about 220 spans a tile, followed by a band whose end-of-band
  flit is already queued. The bench cannot see the swap or the drain start,
  so only the planted fault on the drain's source shows that the window is
  reached, and only the tone run reaches it.
- The rule of 16 beats for packets lost in a fabric reset follows from the
  plan's FIFO depth. A deeper FIFO would need a larger number.
- The typed pixels cover c = 0, 2047, 2048, 2049 and 4096. Every other level
  in reverse tone is checked against the model only.
- The 8-cycle core reset pulse depends on the design's reset latency to give
  beats after the pin has risen. The run prints the count (2 on this design)
  but does not require it, since the interface specification allows none.
- The tone run drains a split band in its own tone, but no fault was
  planted on the rule that only a band's first part reads its bank's tone
  mask.
