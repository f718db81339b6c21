Top: hold buffers, clock balance and chain order
================================================

Top layout 9 carried 9,747 hold buffers in 34,844 placed cells of its own.
To find where they sat, we rebuilt the flow of top layout 10 (commit
33ce049) on the current tile, with nothing changed, and traced each hold
buffer forward to the pin that it serves. We call that rebuild top layout
10r. It came out at 9,704 hold buffers in 34,871 cells, 5,523 of them
inserted at the clock tree stage, 3,521 on global routes and 633 by the
routed ECO.

Two causes stood out.

- Scan paths. 5,532 buffers sat on scan inputs. The chains were stitched
  by location, in bands that run across the collector's lanes, the FIFO's
  entries and the join's skid buffer, so that nearly every shift path went
  from one clock gate's branch to another's. In shift mode every such hop
  takes the two branches' skew as hold.
- The core clock's lead. The top's registers were balanced to the tiles'
  mean arrival at SS. The tiles' path is mostly trunk wire, whose delay does
  not change with the corner, and the top's is mostly cells, so at FF the
  top's registers ran 20.2 ps ahead of the tiles' (flat, clock script). The
  ECO then paid for that lead on the serializer outputs, whose budgets flat
  timing counts from the mean over all registers, and the 633 buffers that
  it placed reopened 1,370 routed nets.

Fixes in top layout 11 (flow of commits dc49bf3 and c21520f):

- Each chain takes its share of the flops clock gate by clock gate. Within
  a gate's group the flops are snaked by location, and the groups follow in
  order of their mean x, so that a shift path leaves a group once.
- The balance loop of the clock stage compares the tiles' mean register
  arrival with the top's at FF, in the fast scene, and puts delay cells
  ahead of the later side until the two are within 10 ps. The core clock's
  outputs then take the lead that remains plus 5 ps as hold margin, at the
  tree, global-route and ECO stages alike.

Flow figures (own timer) and hold buffers, by the pin that each serves:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top layout 10r (flow 33ce049)
     - Top layout 11 (flow c21520f)
   * - tiles' registers after the top's at FF, balance stage
     - 24.0 ps (ECO stage)
     - 23.2 ps, then 7.9 ps after one delay cell
   * - hold buffers inserted at tree, global route, ECO
     - 5,579, 3,548, 633
     - 1,842, 2,596, 0
   * - hold buffers in the final database
     - 9,704
     - 4,438
   * - on scan inputs of top flops
     - 5,532
     - 248
   * - on functional flop inputs and the logic ahead of them
     - 3,208
     - 3,696
   * - on macro inputs (register files, bank SRAMs)
     - 587
     - 330
   * - on tile inputs (scan, chain, reset, ready)
     - 306
     - 72
   * - on outputs (scan, serializer)
     - 71
     - 92
   * - placed cells of the top (fill and taps left out)
     - 34,871
     - 30,402
   * - routed slack, setup and hold
     - +114.9 ps, +9.5 ps (after the ECO)
     - +97.8 ps, +7.4 ps (ECO had nothing under 3 ps)
   * - router violations
     - 0
     - 0

Clock groups of the top's own registers, flat (clock script, ``6_final``),
midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Figure
     - 10r at SS
     - 11 at SS
     - 10r at FF
     - 11 at FF
   * - tiles' registers, mean
     - 468.9 ps
     - 451.0 ps
     - 291.4 ps
     - 281.6 ps
   * - top's clk_core registers (5,440 in 103 groups), mean
     - 454.8 ps
     - 476.7 ps
     - 271.2 ps
     - 279.7 ps
   * - tiles' lead over the top's registers
     - +14.1 ps
     - -25.7 ps
     - +20.2 ps
     - +1.9 ps
   * - spread of the group means, of all clk_core registers
     - 24.5 ps, 32.4 ps
     - 25.1 ps, 31.9 ps
     - 13.6 ps, 21.6 ps
     - 19.6 ps, 27.9 ps
   * - clk_fab registers (1,231 in 9 groups): group means, all
     - 4.7 ps, 32.3 ps
     - 11.3 ps, 31.1 ps
     - 4.3 ps, 21.0 ps
     - 6.2 ps, 28.1 ps
   * - latest arrival from the root, skew across the tiles
     - 513.1 ps, 16.8 ps
     - 524.3 ps, 20.0 ps
     - 321.0 ps, 15.8 ps
     - 313.8 ps, 17.0 ps
   * - memory clock pins, worst offset from their target
     - 16.7 ps
     - 16.1 ps
     - 6.2 ps
     - 5.4 ps

The clock script prints every group. The largest groups of top layout 12
at FF, from its log in the run of ``signoff-release.rst``::

   group clk_core u_broadcaster.u_group_gate: 274 registers, mean 285.8 ps (+4.1 against the tiles), spread 9.6 ps
   group clk_core u_collector.u_join.u_out_buffer.g_entry[2].u_gate: 257 registers, mean 275.0 ps (-6.6 against the tiles), spread 8.1 ps
   group clk_core u_collector.u_join.u_out_buffer.g_entry[1].u_gate: 257 registers, mean 280.6 ps (-1.0 against the tiles), spread 9.3 ps
   group clk_core u_collector.u_join.u_out_buffer.g_entry[0].u_gate: 257 registers, mean 276.9 ps (-4.7 against the tiles), spread 5.2 ps
   group clk_core u_loader.g_part_origin[1].u_gate: 256 registers, mean 278.2 ps (-3.4 against the tiles), spread 2.8 ps
   group clk_core u_loader.u_group_gate: 233 registers, mean 282.1 ps (+0.5 against the tiles), spread 2.3 ps
   group clk_core ungated: 185 registers, mean 274.3 ps (-7.3 against the tiles), spread 13.0 ps
   group clk_fab ungated: 167 registers, mean 146.2 ps, spread 19.5 ps

Layout 12 differs from layout 11 only in the ECO's cells, and its clock
figures are those of layout 11 within 0.1 ps.

Scan hold buffers fell by 5,284 and the balance removed the ECO's buffers
and the reopened nets. The top's registers now come 25.7 ps after the tiles'
at SS. That costs setup on the top's paths into the tiles (routed setup fell
from +114.9 to +97.8 ps) and leaves root to flop at 524.3 of 595 ps.

What remains is the 10 ps hold margin of the tree and global-route stages on
transfers that go from one wide gated register straight into another: the
join's skid buffer (three 257-bit entries, 1,315 buffers), the collector's
lane FIFOs (418), the FIFO's eight 133-bit entries (241) and the fabric
input register (170), both on ``clk_fab``, and the 50 ps hold of the macros' inputs (330). These
counts move with the tree's skew between the groups, which varies by a few
picoseconds from run to run: in layout 10r the join's entry 2 was clocked
1.6 ps after entry 1, in layout 11 5.6 ps before it, and the join took 247
buffers there against 1,315 here. The tile, with the same margin, carries
2,563 hold buffers for its 5,525 registers. A smaller margin would save
buffers, but at the price of the hold that the README keeps as one of the
closest margins, so we kept it. A trial with no margin at the tree stage
and 10 ps on global routes saved 6% (4,154 buffers).

ECO margin
----------

With the ECO's margin at 3 ps, layout 11 met it already (+7.4 ps on
extracted wires), and a sign-off run of slack read +6.6 ps of hold at FF,
below the +8.7 ps of top sign-off 5. Top layout 12 (flow of commit b40953c)
raises the ECO's margin to the 10 ps of the earlier stages. From the
stage's log::

   eco: the tiles' registers are clocked 5.7 ps after the top's at FF
   eco: routed hold 7.4 ps
   eco: 1336 cells added or changed, 2464 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - Top layout 11
     - Top layout 12
   * - hold in the flow, extracted wires
     - +7.4 ps
     - +12.6 ps
   * - hold in sign-off, FF (both modes)
     - +6.6 ps
     - +11.6 ps
   * - hold buffers
     - 4,438
     - 5,663
   * - of them on scan inputs of top flops
     - 248
     - 641
   * - placed cells of the top (fill and taps left out)
     - 30,402
     - 31,627
   * - router violations
     - 0
     - 0
