Top: what the top's power figure is made of
===========================================

Top sign-off 5 read 346.1 mW for ``rast_core`` at TT on the bench's
workload. The eight tiles account for 103 mW at their own run's figure and
the 34 macros for 54 mW at the specification's, which seemed to leave about
189 mW for the top's own 15,604 synthesized cells, fifteen times a tile's
power for half its cells.

We broke the figure down from the sign-off command's per-instance power
(``power/instances.tsv`` of a ``--only power`` run), which uses the final
netlist, its extracted parasitics and the activity of the workload on that
netlist. The command adds each tile's own run and each macro's
``power.macro_mw`` to that file. The split below is by cell name and master:
clock network is the tree's buffers, the trunks, the memory clock drivers
and the clock gates; hold buffers are the cells that hold repair named; the
modules follow the RTL's instance names.

.. list-table::
   :header-rows: 1

   * - Part of 346.4 mW (top layout 11, TT)
     - mW
   * - eight tiles, each at its own run's 12.90 mW (tile sign-off 5)
     - 103.2
   * - 34 macros at the specification's figures (1.5 mW a register file,
       3 mW a bank SRAM), added by the command
     - 54.0
   * - the same macros' own Liberty power: 32 register files
     - 176.4
   * - the same macros' own Liberty power: 2 bank SRAMs
     - 5.7
   * - the top's own cells
     - 7.1

The 189 mW was not drawn by the top's cells. 182.0 mW of it is the macros'
kit views, which charge 1.345 pJ for every rising and every falling edge at
each clock pin (``rclk`` and ``wclk`` of a register file, ``clk`` of a bank
SRAM), 2.69 mW a pin at 1 GHz, plus 129 uW of leakage a macro. The
command counts that and adds ``power.macro_mw`` on top, so every macro is
counted twice over, once by a view whose figures are placeholders and once
by the specification's figure. With the macros at the specification's
figures alone the core draws 164.3 mW.

The top's own 7.1 mW, by kind and by module:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - clock network (tree, trunks, memory clock drivers, 110 clock gates)
     - 3.51
   * - registers (6,671)
     - 1.73
   * - repair, port and scan enable buffers
     - 1.34
   * - combinational logic
     - 0.30
   * - hold buffers
     - 0.24

.. list-table::
   :header-rows: 1

   * - Module (registers, clock gates and logic, without the tree and the buffers)
     - mW
   * - collector lanes
     - 0.47
   * - broadcaster
     - 0.39
   * - asynchronous FIFO
     - 0.28
   * - loader
     - 0.19
   * - fabric receiver
     - 0.16
   * - memory wrappers
     - 0.12
   * - join
     - 0.11
   * - reset tree and control
     - 0.08
   * - cells that synthesis left without a module name
     - 0.30

The clock network is half of the top's own power, as in the tile, where the
tree and the registers draw 7.2 of 12.9 mW. The top has 6,671 registers
against the tile's 5,525 but most of them sit behind clock gates that the
workload opens only when a beat moves, so the top draws less than a tile.
The hold buffers draw 0.24 mW (0.28 mW both in top layout 10r, with 9,704
of them, and in top layout 12, with 5,663), since most sit on scan and skid
paths that switch seldom.

Nothing in the design, the tree, the repair or the workload draws the
182 mW, so there is nothing there to fix. The figure itself overstates the
core's power by that much against the specification's way of counting the
macros. The static drop is judged at the overstated figure, so it is
pessimistic. We keep it, because the sign-off command offers no way to let
the specification's figure replace a macro view's power. This is a fault of
the figure, not of a check. The drop passes at it (``signoff-release.rst``),
so no pending row stands for it, and the README lists it among the open
items.

Layout 10r, the previous flow rebuilt on the same tile, gives the same
breakdown within 0.05 mW, and so does layout 12 in the whole run of
``signoff-release.rst`` (346.4 mW), so the changes to the tree, the chains
and the ECO did not move the power.
