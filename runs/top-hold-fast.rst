Top: hold at FF, the flow against sign-off
==========================================

The routed top of release 1.2 (top layout 16) reads +5.2 ps of hold at FF in
sign-off (top sign-off 13), in both modes. The flow repairs hold to 10 ps on
its own timer. Its hold ECO reported +9.0 ps and its leakage stage +9.9 ps,
so the flow read the top about 5 ps better than sign-off did. In top layout
12 the two had been 1.0 ps apart.

We took sign-off's worst endpoints at FF from top sign-off 13 and timed them
again in OpenROAD and router sessions on copies of top layout 16, changing
one thing at a time. A session set up as the leakage stage (the stage's
script and constraints on the ECO's database, with the stage's RVT moves
applied) gave +9.86 ps, and one set up as the sign-off command's timing step
(its FF script, libraries and parasitics) gave +5.17 ps. The first
reproduced the stage's +9.9 ps, and the second top sign-off 13's slack at
every endpoint.

Cause
-----

The flow's ECO and leakage stages time the routed top on the router's own
extraction, and sign-off times it on OpenROAD's extraction with the kit's
rules. The two give different capacitance by net length. On the final
database of top layout 16, against the router's figure, OpenROAD's is 14%
lower on the 20,985 nets under 2 fF, 3.5% higher on the five nets over
30 fF, and 7.5% lower over the whole top. The clock trunks to the tiles are long M6
and M7 nets, so at FF sign-off's wires delay the tiles' clock pins more than
the top's own registers:

.. list-table::
   :header-rows: 1

   * - Net (top layout 16)
     - Router (fF)
     - OpenROAD (fF)
   * - ``trunk_root_1_net``
     - 32.00
     - 33.12
   * - ``trunk_w_1_net``
     - 19.62
     - 21.30
   * - ``trunk_w_2_net``
     - 35.30
     - 38.88
   * - ``clknet_3_0_0_clk_core``
     - 7.90
     - 8.74
   * - ``clknet_leaf_4__13065_``
     - 2.95
     - 2.25

The flow's own measure shows the same thing. With the router's wires the
ECO logs::

   eco: the tiles' registers are clocked 7.4 ps after the top's at FF

and with OpenROAD's extraction of the same database::

   eco: the tiles' registers are clocked 12.6 ps after the top's at FF

The endpoints that lose the most are the tiles' scan inputs. Each is fed
from a top ``scan_in`` port through one buffer, with the port's hold budget
counted from a register of the top's tree, so its slack is almost entirely
the top's clock against the tile's. On sign-off's worst path (``scan_in[24]``
to ``u_tile3/scan_in[3]``), in the leakage stage's session with only the
parasitics swapped, the reference register's clock arrives 6.28 ps later
(263.66 to 269.94 ps) and the tile's clock pin 12.87 ps later (193.09 to
205.96 ps). Of the trunk's 12.87 ps, ``trunk_w_2`` and ``trunk_we_1`` take
5.55 and 3.58 ps. The input buffer and the tile's hold time (66.07 against
66.04 ps) barely move.

From top sign-off 13's ``timing/func/FF/hold.rpt`` (ns)::

                                 0.0000    0.2720 v input external delay
                       0.0089    0.0006    0.2852 v u_tile3/scan_in[3] (rast_tile)
                       0.0161    0.0034    0.2060 ^ u_tile3/clk_core (rast_tile)
                                 0.0660    0.2800   library hold time
                                           0.0052   slack (MET)

A second, smaller cause sits in the port budgets. The constraints take each
budget from the register nearest the mean clock arrival
(``at_mean_arrival``), and the flow's stages read the constraints before any
wire is loaded. The register chosen there
(``u_broadcaster.u_out_buffer.g_entry[0].word[0]``) comes 1.8 ps before
the mean at FF on sign-off's wires. Sign-off chooses its register once its
parasitics are in. Alone, this would have made the flow 2.1 ps more
pessimistic than sign-off on the tiles' scan inputs.

Sessions, hold at FF in functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow as run
     - Flow, sign-off's parasitics
     - Flow, sign-off's parasitics, budgets read again
     - Sign-off's timing, router's parasitics
     - Sign-off (top sign-off 13)
   * - ``u_tile3/scan_in[3]``
     - 9.86
     - 3.10
     - 4.58
     - 11.05
     - 5.17
   * - ``u_tile7/scan_in[2]``
     - 12.30
     - 3.54
     - 5.02
     - 13.50
     - 5.64
   * - ``u_tile3/scan_in[5]``
     - 15.49
     - 8.17
     - 9.65
     - 16.69
     - 10.25
   * - ``u_tile6/scan_in[2]``
     - 18.43
     - 9.53
     - 11.00
     - 19.63
     - 11.62
   * - ``u_tile2/scan_in[3]``
     - 18.11
     - 10.25
     - 11.72
     - 19.31
     - 12.33
   * - ``u_tile_mem1.u_port2.u_macro/wdata_in[13]``
     - 11.42
     - 12.43
     - 12.43
     - 11.42
     - 12.44
   * - ``u_tile_mem1.u_port2.u_macro/raddr_in[3]``
     - 11.92
     - 12.57
     - 12.57
     - 11.93
     - 12.56
   * - ``u_tile_mem1.u_port3.u_macro/wdata_in[38]``
     - 11.73
     - 12.59
     - 12.59
     - 11.73
     - 12.61
   * - ``u_tile_mem1.u_port2.u_macro/raddr_in[6]``
     - 12.75
     - 13.27
     - 13.27
     - 12.70
     - 13.20
   * - ``u_collector.u_join.u_out_buffer.g_entry[0].word[13]$_DFF_P_/SI``
     - 14.44
     - 13.98
     - 13.98
     - 14.43
     - 13.97

Over the 7,535 register and macro endpoints under 30 ps in sign-off, the
flow as run read the 57 tile inputs 5.41 ps better on average (3.54 to
7.28 ps), the top's register data 1.13 ps better, the scan inputs of the
top's flops 0.64 ps better and the memories' inputs 0.33 ps worse. With
sign-off's parasitics and the budgets read again, every class came within
0.75 ps of sign-off, and the tile inputs read 0.59 ps worse.

What we ruled out:

- Several corners in one session. The leakage stage's session with the FF
  scenes alone gave the same slack at every register and macro endpoint, to
  0.01 ps. Only the output ports moved, since their tightened budget takes
  its register from the corners that are loaded.
- The RC values at FF. Both extractions have one set of rules for every
  corner, and sign-off's SS, TT and FF parasitics are the same file.
- The tile's timing view and the kit's libraries. Both sides read the same
  ``rast_tile_fast.lib``. With sign-off's parasitics and sign-off's
  reference register, the router session matched sign-off within 0.11 ps at
  every tile input, and within 0.61 ps at the other endpoints under 30 ps.
- Which endpoints are timed. Both time the same 21,940 hold endpoints at FF
  in functional mode, and sign-off's shift mode has the same worst endpoint
  and figure as its functional mode.

Fix
---

The hold ECO and the leakage stage now time the routed top on OpenROAD's
extraction of it. A make rule runs ``flow/lib/extract.tcl`` in OpenROAD on
the stage's DEF (``5_route.spef``, ``5_2_eco.spef``), with the kit's rules
and the via resistances of the platform's RC settings. Both stages read the
file for every scene and then read their constraints again, so that the
budgets' registers are chosen on the wires. On top layout 16 the script's
output equals top sign-off 13's parasitics except for the date line. The
margins are unchanged: 10 ps in the ECO, 8 ps of hold uncertainty and 5%
derates.

We ran the changed stages on a copy of top layout 16's routed database and
timed the result as sign-off's timing step does. These are session figures,
not a sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top layout 16
     - Changed ECO and leakage stages
   * - routed hold before the ECO (flow)
     - +6.5 ps
     - +2.3 ps
   * - endpoints under 10 ps, hold buffers added, cells resized
     - 51, 34, 20
     - 71, 63, 16
   * - nets routed again, router violations
     - 107, 0
     - 152, 0
   * - cells moved to RVT
     - 23,172
     - 23,200
   * - setup and hold after the leakage stage (flow)
     - +20.3 ps, +9.9 ps
     - +20.2 ps, +12.4 ps
   * - hold at FF, both modes, timed as sign-off
     - +5.2 ps (top sign-off 13)
     - +12.4 ps
   * - hold at SS and TT, timed as sign-off
     - +39.3 ps, +24.4 ps
     - +38.0 ps, +23.1 ps
   * - setup at SS, timed as sign-off
     - +20.7 ps
     - +20.5 ps
   * - design area
     - 75,354 um2
     - 75,356 um2

The ECO's log with the change::

   eco: routed hold 2.3 ps
   eco: 79 cells added or changed, 152 nets routed again

After the change the flow's final hold (+12.4 ps) and the figure timed as
sign-off (+12.44 ps) agree. The ECO's own report now keeps the router's
estimate on the nets that it routed again, and read +10.0 ps, where the
leakage stage's extraction read +9.0 ps before its RVT moves.

Not checked
-----------

- The figures above come from sessions set up as the sign-off command's
  timing step, on top layout 16's routed database taken through the changed
  stages. Sign-off runs followed: top sign-off 15 on that database read
  +12.4 ps of hold at FF and +20.5 ps of setup, and the release 1.3 run, on
  top layout 17 (the same stages, with the output paths kept out of the
  leakage stage), read +12.4 ps and +22.8 ps (top sign-off 16,
  ``release-1.3.rst``).
- The clock tree and global-route stages still repair hold on the router's
  estimates. The clock stage balances the tiles against the top's
  registers to within 10 ps at FF on its estimate, and on OpenROAD's
  extraction the routed row core's tiles come 12.6 ps after the top's
  registers. The derivative aims its balance 15 ps the other way for that
  reason (``release-1.3-layout.rst``); the row core's balance was left as
  it is.
- ``6_final.spef`` is still the router's extraction. The timing views, the
  hand-off parasitics and the flat-timing script read it, so the flat hold
  at FF (+11.5 ps) rests on the same wires as the flow's old figure. Moving
  them would change committed hand-off views and was not tried.
- The tile was not changed. Its flow reads +12.5 ps of hold and tile
  sign-off 13 reads +12.3 ps.
- Endpoints over 30 ps were not compared. The output ports read 11 to 56 ps
  lower in the flow by design, since the flow times the core clock's outputs
  against a budget tightened by the tiles' lead and 5 ps.
- Top layout 12's 1.0 ps gap was not timed again, so we do not know whether
  its worst endpoints were of another class.
