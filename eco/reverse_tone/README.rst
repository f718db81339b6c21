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
