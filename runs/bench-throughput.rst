Testbench: first full pass and the throughput figure
====================================================

All ten runs of the testbench pass on the RTL at commit e40a96a under the
sign-off command's Verilator build (``--only lock,design,bench``, 152 s with
the build). The workload prints::

   FIGURE cycles 4592
   FIGURE pixels_per_cycle 62.44

which misses the specification's goal of at least 63. Each tile merges
exactly the spans that its records visit, one a cycle within a band, but at
every band boundary merging stops for about 20 cycles. The end-of-band flit
waited in the stepper until every span before it had been written (about 13
cycles through the front and 4 through the merge) before the tile swapped
buffers. The loss is per band, so the figure depends on the work per band:

.. list-table::
   :header-rows: 1

   * - Spans per bin and band
     - pixels_per_cycle
   * - about 133
     - 54.9
   * - about 400
     - 60.9
   * - 640 (the workload)
     - 62.44
   * - about 960
     - 62.9
   * - about 1,280
     - 63.2

Fix (in progress at this record): each span carries the buffer that it
accumulates into, the swap is granted as soon as the previous drain has
finished, and the drain of the finished buffer starts after a fixed delay
that covers the last span's write. A band boundary then costs no merge cycle
while each bin carries more than about 150 spans per band, the point at
which the previous 128-cycle drain and its clears end before the next swap.

Also found by the bench: the plan's error bound did not hold for flat
edges, since the reciprocal-slope code's error applies to the whole quadratic
term. The plan now gives 2 + 8 (n + 1) u for an edge that crosses n columns
within a row.
