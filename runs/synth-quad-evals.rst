Tile synthesis at three evaluator counts
========================================

The plan sets ``QUAD_EVALS`` from the first full synthesis of the tile. We
synthesized ``rast_tile`` three times at 1.0 GHz with the project's synthesis
script and the functional constraints, each from a copy of the RTL at commit
983bce3 with only the parameter changed (SS corner, LVT and SLVT, registers
kept by name).

.. list-table::
   :header-rows: 1

   * - ``QUAD_EVALS``
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 2
     - 24,978
     - 5,512
     - 3,667.5
     - 0
   * - 3
     - 25,525
     - 5,557
     - 3,742.8
     - 2
   * - 4
     - 26,538
     - 5,613
     - 3,867.6
     - 1

The estimate is the synthesis tool's own, with wires, clock tree and port
buffers, and is only a guide. At 2 the latest path runs through the setup
unit's first-row multiply, and at 4 through the squarer of the second edge's
quadratic evaluators.

Decision: 2, the count nearest the planned 24,000 cells. The evaluators are
about 550 cells per step, so the choice moves the tile by 2% either way.
The cost is one extra pass for each span in which an edge crosses three
columns within a row.
