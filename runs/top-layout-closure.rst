Top layouts 3 to 9: router faults, bank clocks, scan ports, flat hold and drop
==============================================================================

Top layouts 3 to 9 were made on tile layout 5, whose RTL declares the scan
ports and whose south pins stand four tracks apart. Each decided something.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Change
     - Routed setup, hold (flow)
     - Router violations
     - Flat hold at FF
   * - 2
     - 469b27f
     - first routed top
     - +55.9, +7.2 ps
     - 9
     - -4.4 ps (``ser_tdata[109]``)
   * - 3
     - 8b402d3
     - south tile pins four tracks apart, serializer outputs repaired with
       15 ps more hold
     - +66.9, +6.2 ps
     - 0
     - +2.9 ps
   * - 4
     - 8b402d3, bank aimed 65 ps early
     - trial of a bank clock offset
     - +71.7, +5.9 ps
     - 0
     - not run
   * - 5
     - 180439b
     - bank aimed 45 ps early
     - +77.5, +6.4 ps
     - 0
     - +4.5 ps
   * - 6
     - 72844bd
     - top scan ports in the RTL, bank clock on the core clock's tree, hold
       ECO on the routed database
     - +145.3, +9.4 ps after the ECO
     - 0
     - -1.3 ps (``scan_out[59]``)
   * - 7
     - 72844bd with every core output tightened
     - every core clock output repaired with 15 ps more hold
     - +123.1, +9.3 ps
     - 0
     - -15.1 ps (``scan_out[57]``)
   * - 8
     - 94959bc
     - the ECO adds the tiles' lead at FF to the outputs' hold budget
     - +123.1, +7.0 ps
     - 0
     - +9.1 ps
   * - 9
     - ace3bba
     - M8 and M9 straps every 10 um per net, M7 twice as dense
     - +123.0, +9.2 ps
     - 0
     - +9.1 ps
   * - 10
     - f5131ab
     - M7 straps every 3.6 um, M8 and M9 straps 2.0 um wide
     - +114.9, +9.5 ps
     - 0
     - +9.1 ps

Router faults. The 9 faults of top layout 2 sat on M4 under tiles 4 to 6,
where the tile's gray pins, two tracks apart on each side of the clock pin,
all dropped to M4 on one track. With the south pins four tracks apart the
router leaves none from layout 3 on. The router still lists 9 markers that it
does not count, among cells, supplies or blockages (the first a short on M5),
and ``drt::check_drc`` on the final database reports 0.

Bank clocks. The bank SRAMs' clocks are hung on the nearest clock buffer
whose arrival lies well ahead of their registers' mean, and then delayed to
it. In layouts 3 to 5 that search took any buffer named ``clkbuf*``, and the
nearest one to the banks was on the ``clk_fab`` tree. The banks were clocked
by the fabric clock. The project's clock script measured them against their
core-clock registers (55 and 64 ps late in layout 3) and did not see which
clock reached them. Two offsets were tried on that wrong structure (layouts
4 and 5) before the whole sign-off run on layout 5 showed the cause:
crossings found 1,300 unlisted paths from ``clk_core`` registers into the
banks on ``clk_fab``, the gate-level workload failed on the final netlist, and
equivalence found the banks' clock pins changed. The search now takes only
buffers of the core clock's ungated tree, the banks are aimed 5 ps early like
the register files, and the clock script fails a memory clock pin that
another clock reaches. In layout 8 the banks land 4.5 and 4.9 ps after their
registers at SS.

Scan ports. Equivalence and the RTL check on layout 5 found the tiles'
``scan_in`` pins tied low in the synthesized top and on ports in the layout
(56 of 8,190 macro inputs). The top's RTL now declares all 65 chains' ports,
and wires chains 0 to 55 to the tiles there. The layout stitches the top's own
flops into chains 56 to 62 (``clk_core``) and 63 and 64 (``clk_fab``) between
the declared ports, and stops if the flops need more.

Flat hold. Flat timing counts every output's budget from the register
nearest the mean arrival over all 49,640 registers, nine in ten of them the
tiles'. After routing, the top's own registers are clocked 27.2 ps ahead of
the tiles' at FF (layout 8), so outputs launched by the top's registers
lose that much hold in flat timing against the flow's own reference. The hold
ECO on the routed database now times the top on its extracted wires, measures
that lead, and repairs the core clock's outputs against a hold budget
tightened by it and 15 ps more. It added 914 cells in layout 8, and routed
1,580 nets again with 0 violations.

Static drop. The whole sign-off run on layout 8 measured 6.2% on VDD (limit
1.6%) at a register file at the east end of the memories' band, and 2.5% on
VSS. The top's own cells in that band dropped about 30 mV, those in the
collector strip 3 to 5 mV. Every metal above M4 has about 0.4 ohm a square
in the sign-off's analysis. The band north of the tiles was fed over up to
35 um of 0.544 um M7 from the nearest M8 strap of each net, and M8 and M9 had
one strap a net every 50 um. With M8 and M9 straps every 10 um a net (1.6 um
wide), a trial layout dropped 2.71% on VDD and passed VSS. Layout 9 has them
1.8 um wide, M7 straps every 5.4 um, and also feeds the VDD strap under the
bump column at x = 1075 um, whose pads overhang the core's east edge, since
the bump grid is the chip's. It dropped 1.45% (10.2 mV at 0.7 V) on VDD,
but that run counted no power in the tiles, whose report was being written
again. With every tile at its own 12.87 mW (top sign-off 5) layout 9 drops
1.64%. Layout 10 has M7 straps every 3.6 um and M8 and M9 straps 2.0 um wide,
the layers' widest, and drops 1.45% (10.1 mV) at the full 346 mW in a
power-and-drop run. On layout 10 the clock script gives 513.1 ps root to
flop, 16.8 ps skew across the tiles and memory clocks within 16.7 ps at SS
(6.2 ps at FF), and flat timing and the models' comparison give the same
figures as on layout 9 (models within 0.5 ps).

The project's checks on top layout 9:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
     - Verdict
   * - root to any flop
     - 595 ps
     - 512.7 ps at SS, 320.7 ps at FF
     - pass
   * - skew across the tiles' registers
     - 100 ps
     - 20.8 ps at SS, 18.7 ps at FF
     - pass
   * - macro clock alignment (32 register files, 2 banks)
     - 30 ps
     - 17.5 ps at SS, 6.6 ps at FF
     - pass
   * - tile channels
     - 10 um
     - 5.22 um
     - pass
   * - flat timing, both modes
     - no miss at SS and FF
     - setup +35.0 ps and hold +21.1 ps at SS, hold +9.1 ps at FF
     - pass
   * - models against flat, every tile pin
     - 10 ps
     - all 14,392 figures within 0.6 ps at SS and 0.4 ps at FF, both modes,
       against a common reference register (58.9 ps on the scan pins before)
     - pass
   * - scan shift, 65 chains
     - every chain shifts
     - 50,871 flops, tiles as routed netlists
     - pass

Models against flat. Every functional tile pin agreed within 0.63 ps from
the start, and the scan pins missed by up to 58.9 ps. Their paths end or
start at top-level ports, whose budgets count from the register nearest the
mean arrival. With the views that is one of the top's own registers, while
flat it was a tile register, which shares its tile's clock tree with the
launching register and earns up to 56 ps of reconvergence credit that no
model can show. For ``scan_in`` the two references differed by up to 21 ps
of arrival. The comparison now times the flat design a second time with the
port budgets counting from the registers that the modelled run took
(``u_collector.u_join.u_out_buffer.g_entry[0].word[157]`` for ``clk_core``),
and every figure agrees within 0.6 ps. The flat timing verdict itself keeps
the constraints as written. Seen failing on a bad input: the slow view given
as the fast one differs by up to 238.6 ps.

The top's own cells in layout 9: 34,841 after the ECO (4,997 um2), of which
9,747 are hold buffers, most on scan paths between gated groups and on the
outputs.
