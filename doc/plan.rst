Valencia-RAST plan and specification
====================================

Valencia-RAST is the area-coverage rasterizer core of a multi-beam mask
writer's data-path ASIC. It takes trapezoids that have already been
fractured and sorted into 32x32-pixel bins, computes the exact area that each
figure covers in each pixel, merges overlapping figures, and sends every
finished bin out as 4-bit gray pixels. The chip has one core, and the writer
carries 32 chips, one per stripe group of the beam array.

The core is eight identical hardened tiles (``rast_tile``) in one row under an
ASAP7 top (``rast_core``), clocked at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Each tile rasterizes one bin at a time at one 8-pixel span per cycle,
so the core sustains 64 pixels per cycle.

This document is the specification. The port-level behaviour that a testbench
checks is in the interface specification (``doc/interface.rst``). Where the
two overlap, the interface specification gives the cycle-level rule and this
document gives the reason.

Levels, clocks and names
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``rast_core``
     - feeder, collector, 34 macros, tiles ``u_tile0`` to ``u_tile7``
   * - Hardened tile
     - ``rast_tile``
     - one design, hardened once, placed eight times in orientation R0
   * - Core clock
     - ``clk_core``
     - 1.0 ns, also the tile's clock port
   * - Fabric clock
     - ``clk_fab``
     - 1.25 ns, asynchronous to ``clk_core``, top only
   * - Modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``scan_en`` = 1
   * - Resets
     - ``rst_core_n``, ``rst_fab_n`` (top), ``rst_n`` (tile)
     - active low
   * - Sizing parameter
     - ``QUAD_EVALS``
     - quadratic evaluators per edge, 2 (range 2 to 4), set in ``rast_tile``

Data flow
---------

A band is one row of eight bins across the stripe (256 x 32 pixels). Bin k of a
band always goes to tile k, so the eight tiles work side by side and drain
together.

1. The fabric sends a band as AXI4-Stream beats on ``clk_fab``. A beat is a
   128-bit trapezoid record, or a configuration packet when ``fab_tuser`` is
   set. ``fab_tdest`` gives the record's bin. Records arrive sorted by bin, and
   ``fab_tlast`` ends the band.
2. The feeder crosses the beats into ``clk_core`` through an asynchronous FIFO
   and writes records into one of two 256x128 single-port bin SRAMs (banks),
   keeping each bin's start address and record count. Configuration packets
   are held in a small table beside the bank.
3. While one bank loads, the broadcaster reads the other bank once per cycle
   and deals the records out in round-robin order over the bins, skipping
   finished and disabled bins. A band of more than 256 records is split into
   parts of up to 256 records that use the banks in turn.
4. Each flit travels east on the 136-bit chain. A tile takes a flit whose hop
   count is zero or that is marked broadcast. It passes a broadcast flit on
   unchanged, whatever its hop count, and every other flit with a nonzero hop
   count on with the count decremented. Tiles need no identity pins.
5. In the tile, a record passes through setup, the edge stepper, the
   evaluators, the prefix sum and the merge into the accumulating buffer. At
   end of band the tile swaps buffers and drains the finished one in 128
   cycles, one span (eight 4-bit gray pixels) per cycle on its south port,
   clearing each word as it goes.
6. The collector joins the eight lanes beat by beat into the 256-bit
   serializer stream.

Formats
-------

Coordinates
~~~~~~~~~~~

Record coordinates are unsigned 16-bit values in 1/64 pixel (a 1024-pixel
window that wraps). A tile subtracts its origin from every coordinate modulo
2^16 and reads the difference as a signed 16-bit value, so a local coordinate
lies between -512 and +512 pixels of the bin corner. Pixel (i, j) of a bin
covers local x from j to j+1 and local y from i to i+1 pixels, with row 0 at
the top and y growing downwards.

Trapezoid record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``y_top``
     - unsigned, 1/64 pixel
   * - 31:16
     - ``y_bot``
     - unsigned, 1/64 pixel
   * - 47:32
     - ``x_left``, left edge x at ``y_top``
     - unsigned, 1/64 pixel
   * - 63:48
     - ``x_right``, right edge x at ``y_top``
     - unsigned, 1/64 pixel
   * - 83:64
     - ``slope_left``, dx per pixel of y
     - signed, 1/4096 pixel (range -128 to +128 pixels per row)
   * - 103:84
     - ``slope_right``
     - signed, 1/4096 pixel
   * - 115:104
     - ``rslope_left``, 1/abs(``slope_left``)
     - reciprocal-slope code, see below
   * - 127:116
     - ``rslope_right``
     - reciprocal-slope code

The reciprocal-slope code holds an exponent ``e`` in bits 11:8 and a mantissa
``m`` in bits 7:0, for the value r = (256 + m) x 2^(e - 15). It covers r from
1/128 to just under 512, which is slopes from 1/512 to 128 pixels per row,
with a relative step of 1/256. The fracturer rounds 1/abs(slope) to the
nearest code and clamps it to that range. The tile uses the code as given and
never checks it against the slope.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A beat with ``fab_tuser`` = 1 is a configuration packet.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 0 no operation, 1 tile origin, 2 enable mask, others reserved and
       treated as no operation
   * - 15:8
     - enable mask, bit k for tile k (type 2)
   * - 23:16
     - tone mask, bit k for tile k, 1 for reverse tone (type 2)
   * - 31:16
     - origin x, 1/64 pixel (type 1; the tile is ``fab_tdest``)
   * - 47:32
     - origin y, 1/64 pixel (type 1)

Every other bit is reserved and must be zero. A stream that leaves bits 23:16
at zero keeps every tile in normal tone. ``fab_tlast`` on any beat, record or
packet, ends the band after that beat. A no-operation packet with
``fab_tlast`` set is the flush: it ends a band without adding a record, so the
fabric can close a band early or send a band with no records.

Chain flit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - payload
   * - 129:128
     - kind: 0 record, 1 end of band, 2 origin, 3 enable
   * - 132:130
     - hop count
   * - 133
     - broadcast
   * - 135:134
     - zero

A record flit carries the record as its payload. An end-of-band flit is
broadcast with a zero payload. An origin flit carries origin x in payload
bits 15:0 and origin y in bits 31:16. An enable flit carries the enable bit
in payload bit 0 and the tile's tone in payload bit 1 (1 for reverse tone).
Origin,
enable and record flits are addressed by hop count and never broadcast.

Area arithmetic
---------------

Every value below is an integer. Pixel areas are in units of 1/4096 pixel
(``u``), x positions in 1/4096 pixel (Q.12), and y positions and heights in
1/64 pixel.

Rows and edges
~~~~~~~~~~~~~~

With local ``yt = y_top - oy`` and ``yb = y_bot - oy`` (signed 16-bit), row i
(0 to 31) has the strip ``y0 = max(yt, 64 i)`` to ``y1 = min(yb, 64 i + 64)``.
A row with ``y1 <= y0`` is skipped, so records with ``yb <= yt`` and rows
outside the bin produce nothing. This is the row clip. The strip height is
``h = y1 - y0`` (1 to 64).

For each edge with local top ``X0 = (x - ox) x 64`` (Q.12, from the signed
16-bit local x) and slope ``s`` (Q.12), the edge is stepped row by row, all
values 24-bit signed and wrapping:

- at the first row that is not skipped, ``xt = X0 + floor(s x (y0 - yt) / 64)``;
- in every row, ``xb = xt + floor(s x h / 64)``;
- the next row's ``xt`` is this row's ``xb``.

Floor is an arithmetic right shift. In a row, ``xmin = min(xt, xb)`` and
``xmax = max(xt, xb)``. A record is valid only if every ``xt`` and ``xb`` that the
stepper forms stays within the 24-bit range without wrapping, that is within
2048 pixels of the bin corner. Records fractured into their bin always are,
and the coverage of an invalid record is not specified.

Edge area terms
~~~~~~~~~~~~~~~

Let F(b) be the area of the strip that lies right of the edge and left of the
vertical pixel boundary x = b (b an integer pixel index). Then:

- F(b) = 0 when 4096 b <= xmin;
- quadratic, when xmin < 4096 b < xmax: with ``d = 4096 b - xmin`` and the
  edge's code (e, m), ``F(b) = round(d^2 x (256 + m) / 2^(28 - e))``;
- linear, when 4096 b >= xmax: ``F(b) = round(h x (8192 b - xt - xb) / 128)``.

Both terms are never negative, and round means to the nearest unit with ties
away from zero (add half, then shift). The quadratic term is the triangle
(b - xmin)^2 r / 2 and the linear one is h (b - xmid), both scaled to u.

Second differences and prefix sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel in column j gets f(j) = F(j+1) - F(j) from each edge, and its
coverage is ``c(j) = f_left(j) - f_right(j)``. The tile forms c by a prefix sum
of second differences, which are zero except near the edges:

- the span s holds columns 8s to 8s+7. Its lowest boundary ``lo`` is -1 for
  s > 0 and 0 for s = 0. Boundary -1 of span 0 lies outside the bin, and the
  column-0 weight of boundary 0 is -1 instead of -2, so column 0 takes
  F(1) - F(0) and everything left of the bin counts into column 0;
- each quadratic boundary b in [8s + lo, 8s + 8] adds +F(b) to column b-1,
  w(b) F(b) to column b and +F(b) to column b+1, where w(0) = -1 and w = -2
  otherwise;
- the linear boundary ``bL``, the least b with 4096 b >= xmax, when it lies in
  [8s + lo, 8s + 8], adds +F(bL) to column bL-1 and (w(bL) + 1) F(bL) + h x 64
  to column bL. When s = 0 and bL < 0, column 0 gets h x 64;
- contributions to columns outside the span are dropped. The right edge's
  contributions are subtracted;
- ``c(j) = carry + sum of the span's contributions to columns 8s..j``. The
  carry is zero at the first span that the row visits, and is the previous
  span's c(8s-1) before the clamp after that.

All sums are taken modulo 2^16 as signed 16-bit values. The true c(j) lies
within +-4097 u, so the wrapped sum is exact and the carry loop is one 16-bit
add. Each c(j) is then clamped to 0..4096, which also covers records with the
left edge right of the right edge.

The edge stepper visits, in each row, the spans from
``floor(min(xmin) / 32768)`` to ``floor(max(xmax) / 32768)`` (over both edges),
clipped to 0..3. The spans that it skips have c = 0.

Merge, gray and error bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A span's clamped coverage merges into the accumulating buffer by saturating
add, ``min(4096, old + c)``. The drain turns each stored value into gray
``min(15, floor((15 c + 2048) / 4096))`` and writes the word back as zero.

A tile can drain a band in reverse tone, so that a mask of either polarity
is written from the same fractured data. Reverse tone was first shipped in
release 1.1 as a functional ECO on release 1.0's layouts, and is part of the
sources from release 1.2. The drain then
quantizes 4096 - c in place of c:

    gray = min(15, floor((15 (4096 - c) + 2048) / 4096))

Merge, clamp, clear and the collector are the same in both tones. The reverse
level is not 15 minus the normal one. Worked case, c = 2048: the reverse rule
gives floor((15 x 2048 + 2048) / 4096) = floor(32768 / 4096) = 8. The normal
rule also gives 8, and 15 minus that is 7. Every other c from 0 to 4096 gives
exactly 15 minus the normal level, since 15 c + 2048 is a multiple of 4096
only at c = 2048. At the ends, c = 0 gives 15 in reverse tone (0 in normal)
and c = 4096 gives 0 (15 in normal).

Errors against exact geometry:

- each F(b) carries at most 1/2 u of rounding, so each f(j) carries at most
  1 u and each c(j) at most 2 u;
- the reciprocal-slope code is within 1/512 of 1/abs(s) for slopes between
  1/512 and 128 pixels per row, and scales the whole quadratic term. Where
  the quadratic part of an edge ends, in the column of its linear boundary,
  f(j) takes the code's error on every quadratic term before it, so an edge
  that crosses n columns within a row adds up to 8 (n + 1) u to a pixel. A
  steeper edge with r clamped at 511.998 adds at most 1/1024 pixel, or 4 u;
- edge x positions are floored to 1/4096 pixel per row, which moves f(j) by
  less than 1 u per row stepped, and the edge's starting x is exact to
  1/64 pixel as given.

So one figure's coverage is within 2 + 8 (n + 1) u of the exact area, where n
is the most columns that one of its edges crosses within a row. At the full
rate (n of 2 or less) that is 26 u, under 1% of a pixel and a tenth of a gray
step of 273 u. A flat edge that crosses 32 columns per row can be off by
266 u, so the fracturer must carry its reciprocal slope exactly where such
edges matter.

Tile
----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - chain port
     - west skid buffer (two entries, since ``chain_in_ready`` is registered),
       tap, east output register; no combinational path from west to east
   * - record FIFO
     - 8 flits between the tap and setup, in order; origin and enable flits
       pass through it with the records
   * - setup
     - origin subtract, row clip, the first-row edge x (a 20 x 17-bit
       multiply); prefetches the next record while the stepper works
   * - edge stepper
     - rows top to bottom, spans left to right, one pass a cycle. An edge's
       quadratic boundaries in 8s+1 to 8s+8 (0 to 8 in span 0) are counted,
       because boundary 8s and the one below it are carried from the previous
       span of the row. A span whose larger count n exceeds ``QUAD_EVALS``
       takes ceil(n / ``QUAD_EVALS``) passes
   * - evaluators
     - per edge, ``QUAD_EVALS`` quadratic units and one linear unit,
       pipelined over three stages
   * - prefix
     - sums the passes' second differences, then the 8-pixel prefix sum with
       the carry, then the clamp
   * - merge
     - read request, read data capture, saturating add with forwarding,
       write issue with a per-pixel mask
   * - drain
     - swap, read, quantize, clear, skid buffer to ``gray_*``
   * - control
     - reset clear sweep of both buffers, enable, end-of-band handling

The stepper is the only unit that stalls. Everything after it is a fixed
pipeline with no back-pressure, so the merge never waits.

Read-merge-write window
~~~~~~~~~~~~~~~~~~~~~~~

The read address register launches at edge t0 and the macro samples it at
t1. Read data reaches the tile pin at most 650 ps after t1 and is captured in
the read-data register at t2. The merge runs from t2 to t3 and captures the
result in the write-data register, which drives the macro's write pins, and
the macro writes at t4. The request-to-write-issue distance is therefore 3
cycles, within the 6 that the design allows.

A read sampled at or before the write's edge sees stale data (or X, for the
same edge), so a span at distance 1, 2 or 3 behind a write to the same word
and buffer must take the in-flight value. The merge keeps the last three
written words with their word address and buffer tag. The youngest match
wins. Distance 1 is the loop from the write-data register through the 16-bit
add, clamp and forward select back to itself. At distance 4 or more the
macro already holds the value. A read and a write of one word on the same
edge are never relied on.

The per-pixel write mask is set for the pixels whose clamped c is not zero.
The forwarded word is the whole merged word, which equals the stored word on
the unmasked pixels.

Memory map
~~~~~~~~~~

Buffer b (0, 1) is two ``fakeregfile_128x64`` macros. North port 2b holds
pixels 0 to 3 of each span and port 2b+1 pixels 4 to 7, 16 bits a pixel with
pixel 0 in the low bits. The word address is row x 4 + span. Port p uses
bits [7p+6:7p] of the addresses, [64p+63:64p] of the data and [4p+3:4p] of the
mask. The top's macro wrapper expands each mask bit to 16 macro mask bits.

Buffer swap and drain
~~~~~~~~~~~~~~~~~~~~~

Each record carries the buffer that its band accumulates into, fixed when it
leaves the record FIFO, and each span keeps that buffer through the pipeline.
The merge drives each macro port by its operation's own buffer. An enabled
tile's end-of-band flit leaves the record FIFO as soon as it reaches the head
and is held until the swap. Records that leave the FIFO meanwhile belong to
the next band and carry the other buffer, so they fill setup and the stepper,
and origin and enable flits behind the end-of-band flit take effect for
them. The next band's first pass waits at the stepper's issue stage. The
swap request rises as the stepper issues the finished band's last pass, and
the swap is granted once the previous drain has finished, including its last
clear. The waiting pass issues on the grant's own edge, so with the previous
drain done the next band's spans follow the last span of the finished band
on the next cycle, into the other buffer. When the finished band ends with
records of one pass each, the end-of-band flit's own cycle at the record
FIFO can leave one idle cycle. The pipeline after
the stepper has a fixed latency and never stalls, so the band's last span has
been written 11 cycles after the swap request. The drain of the finished
buffer starts then, or at the swap if that is later. The drain reads words 0 to 127 of the finished buffer in order,
quantizes them, and clears each through the same buffer's write port two
cycles after its read, so accumulating and draining never share a macro
port. ``gray_ready`` back-pressure stops the drain's reads, and a four-entry
skid buffer holds what is in flight.

Enable and origin
~~~~~~~~~~~~~~~~~

Origin and enable flits pass through the record FIFO in order, so each takes
effect exactly between the bands that surround it in the stream. An origin
applies to every later record. A disabled tile drops records and ignores
end-of-band flits, so it neither swaps nor drains. Its chain port, FIFO and
control stay clocked. The setup-to-merge clock gate closes only when the tile
is disabled and the FIFO, stepper and pipeline are empty, so a disable that
follows a busy band waits until that band has been merged and swapped. The
drain's gate closes only when no drain runs. After reset every tile is
enabled with origin (0, 0).

Tone. Each enable flit also sets the tile's tone. The
tone must stay with the band that it was sent for, and two events can
separate them:

- enable flits are popped at once, also while a finished band's end-of-band
  flit waits for the swap, so the next band's tone can arrive before the
  finished band is drained;
- after the swap the drain may start up to 11 cycles later, and a next band
  with few or no records for the tile can end within that time.

The tile therefore keeps three tone registers in its control, which is
always clocked. The tone register takes payload bit 1 of every enable flit.
When an enabled tile pops an end-of-band flit, the tone is copied into the
held register, since the band's enable decision is made at the same flit.
At the swap the held copy moves into the band register. When the drain
starts it loads its own tone register from the band register, or from the
held register when the drain starts on the swap's own edge. Nothing is
loaded into the drain at the swap itself, where the drain's clock gate is
normally closed. The drain's tone selects the gray rule for the whole band
in the quantizer after the read-word register, so the tone adds nothing to
the path from ``mem_rdata``. A disabled tile neither swaps nor drains, and
its lane is zero in either tone.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Every clock gate is an ICG cell behind a wrapper, with the test enable on
``scan_en``. The synchronous reset is ORed into every gate's functional
enable, so every gated flop sees clock edges while reset is asserted.
``rst_n`` must be held low for at least two cycles. The groups take it
through a registered reset tree, which reaches them two edges after the pin.
The ready and valid registers of the chain and gray ports also clear straight
from the pin, so the ports close on the first edge that samples it low and
nothing from before the reset leaves after it. The gray port's valid register
sits behind the drain's clock gate, so the pin also enters that gate's enable. After the reset the tile
writes zero to all 128 words of both buffers (128 cycles, all four macros at
once), because macro contents are never trusted after reset or power-up.
``chain_in_ready`` stays low during reset and the sweep.

Top
---

Feeder
~~~~~~

The asynchronous FIFO (8 entries, Gray pointers, two-flop synchronizers
behind a wrapper) carries each beat's data, ``tdest``, ``tuser`` and ``tlast``.
Its storage words have no reset, and their clock gates alone take no reset
term. A write-side reset would otherwise rewrite words that the read side is
still reading during its four-cycle delay. Every gate in front of a flop that
has a reset carries the reset term.
The loader writes records into the loading bank and counts them per bin.

Configuration packets apply to the band that follows them. A packet that
arrives before the first record of a band, or in a band with no records,
applies to that band. A packet that arrives after a record of a band applies
to the next band. The loader keeps a pending set (eight origins and a mask,
each with a valid bit) and binds it to a band at the band's first record or,
in a band without records, at its ``fab_tlast``. The mask stays in force until
a later packet changes it, and is 0xFF after reset.

The mask packet also carries the tone mask, which binds to a
band by the enable mask's rule and is 0x00 (every tile in normal tone) after
a core reset. The loader keeps it in one register, which a mask packet
writes at once, and copies it into the loading bank's tone mask when the
band binds. A packet after a band's first record therefore reaches the next
band, a later packet overrides an earlier one, and a dropped band leaves its
tone mask in force for the next band, exactly as for the enable mask. Only a
band's first part reads its bank's tone mask.

The broadcaster sends a band part by part. Before the first part's records it
sends eight enable flits when the band's mask differs from the last mask
sent or the band's tone mask differs from the last tone
mask sent. The last pair sent resets to 0xFF and 0x00, the values that the
tiles take at reset. Enable flit k carries bit k of both masks. Then it sends
one origin flit for each tile whose origin the band's set holds.
It then deals the records in round-robin order over the enabled bins that
have records left, one flit a cycle, and skips the records of disabled bins.
After the last part's records it sends the band's mask east to the
collector's lanes over a registered chain, one stage per tile, waiting while
the lanes hold four masks that the join has not yet released, and then the
end-of-band flit. The last part is loaded only once the band's ``fab_tlast``
has been taken (or a fabric reset has ended the band), and a lane whose tile
is disabled gives its zero beats as soon as the mask arrives, so no beat of a
band leaves before then. The bin SRAMs' address, enables and write data
are registered beside each macro, so a bank read returns two cycles after the
request, and a four-entry output buffer keeps one flit a cycle.

A band of more than 256 records is split. When the loading bank fills, its
part is handed to the broadcaster and loading goes on in the other bank. A
band that fits one bank runs at full rate.

Collector
~~~~~~~~~

Each lane slice under its tile takes ``gray_*`` and the band masks. Beats move
to the join at the middle of the south edge over registered stages (none for
the lanes nearest the middle, two for the end lanes), credits flow back, and
each lane's FIFO sits beside the join, so no wire crosses half the row in one
cycle. A lane whose tile is disabled for a band makes its 128 zero beats
itself. The join takes one beat from every lane and writes the 256-bit word
(lane k in bits [32k+31:32k]) into the output register and a two-entry skid
buffer next to the ``ser_*`` pins, which all sit together at the middle of the
south edge, and returns a band credit west to the broadcaster. ``ser_tlast``
marks beat 127 of a band. A band in which every tile is disabled still gives
128 zero beats.

Resets
~~~~~~

Each top reset pin goes through a two-flop synchronizer in its own domain and
another in the other domain. After that every flop resets synchronously, and
the core reset reaches the tiles as ``rst_n`` through a registered tree (root,
halves, quarters and a leaf per tile, so no stage spans more than a quarter
of the row), held for at least two cycles at every group. Every leaf is equally
deep, so all groups leave reset on the same edge.

- The asynchronous FIFO is reset as a whole by either pin. ``fab_tready`` falls
  from a fab-domain synchronizer on either pin, so the port stops first. The
  core side delays the assertion of its internal reset by four ``clk_core``
  cycles after its synchronizer, so ``fab_tready`` is already low when the
  logic behind it enters reset. The FIFO reset is stretched to at least three
  fab cycles, and the core side leaves reset only after the fab side has
  acknowledged and tile 0 has raised ``chain_in_ready`` after its buffer
  sweep, so the port opens last. No beat is accepted while either
  side is in reset. The write side closes the port and stops writing at once,
  but clears its pointer only on the edge that raises its acknowledge, once
  it sees the read side in reset. A cleared Gray pointer would otherwise look
  like new words to a read side that still runs, so no stale word is read
  whatever the delays of the handshake's crossings.
- Minimum reset pulse: each pin must stay low for at least 8 ns (8
  ``clk_core`` cycles and 6 ``clk_fab`` cycles).
- A fabric reset alone empties the FIFO and ends the band that was being
  loaded. A band of which any part has been broadcast is completed: the
  records of the loading part are broadcast and followed by the end-of-band
  flit, so no partial band stays in a tile's buffer. A band of which nothing
  has been broadcast is dropped. A fabric reset alone changes no tone
  register. The tone mask of a dropped band stays in force for the next
  band, and the tiles keep their tones.
- A core reset alone clears the feeder, collector and tiles, and the tiles
  sweep their buffers again. Every tone register returns to normal tone: the
  loader's tone mask and both banks' copies, the broadcaster's last tone mask
  sent, and each tile's tone, held, band and drain registers. The fab domain keeps a mid-band flag that a core
  reset does not clear. If a band was partly received when the core reset
  came, the feeder discards beats up to and including the next ``fab_tlast``,
  so the source must finish that band and then send it again.

Sizing
------

``QUAD_EVALS`` was planned at 3 and may be 2 to 4. The first synthesis of the
whole tile at 1.0 GHz (SS, LVT and SLVT) gave these counts, and we set it to
2, the value nearest the planned 24,000 cells:

.. list-table::
   :header-rows: 1

   * - ``QUAD_EVALS``
     - Tile cells
     - Registers
   * - 2
     - 24,978
     - 5,512
   * - 3
     - 25,525
     - 5,557
   * - 4
     - 26,538
     - 5,613

With 2, an edge that crosses three columns within a row costs one extra
pass, so the full rate needs edges no flatter than two columns per row.

Placed size. The specification estimates about 204,000 placed cells, 24,000
for each tile and 12,000 for the top's own logic. That estimate matches what
synthesis gives, and it leaves out the cells that the layout flow adds:
buffers at the ports and on long and heavily loaded nets, the clock trees,
the scan chains' end buffers and the ``scan_en`` trees, and hold buffers.
The routed levels hold these cells (``NAME.cells.txt`` of ``make handoff``,
tile layout 6 and top layout 12):

.. list-table::
   :header-rows: 1

   * - Cells
     - Tile
     - Top's own
     - Whole core
   * - synthesized logic
     - 24,713
     - 15,465
     - 213,169
   * - scan (chain end buffers, ``scan_en`` tree)
     - 560
     - 618
     - 5,098
   * - clock tree
     - 254
     - 966
     - 2,998
   * - repair (port, slew, length and timing buffers, tie cells)
     - 2,281
     - 8,873
     - 27,121
   * - hold buffers
     - 2,563
     - 5,663
     - 26,167
   * - placed, without taps
     - 30,371
     - 31,585
     - 274,553
   * - tap cells
     - 872
     - 9,029
     - 16,005

Synthesized logic counts the cells of the synthesized netlist that are
still in the layout, the scan flops that replaced its flops among them.
Fill and decap cells are not counted. We therefore correct the planned
size to about 275,000 placed cells, 30,400 for each tile and 31,600 for the
top, of which about 213,000 are synthesized logic. The top grows most, by
its hold buffers and repair: its nets run long between the tiles, the
memories and the collector, and its wide gated transfers and the memories'
50 ps input hold are repaired to a 10 ps margin (``runs/top-hold-repair.rst``).
The design is neither padded nor cut to meet the estimate, and
``QUAD_EVALS`` stays at its lowest setting.

Throughput
----------

The core sustains 64 pixels per cycle while:

- no edge crosses more pixel columns within a row than ``QUAD_EVALS``;
- each bin's records average at least 10 spans, because the chain carries one
  flit per cycle shared by 8 tiles, and the fabric delivers 0.8 beats per core
  cycle;
- every enabled bin carries at least about 142 spans of work per band,
  because a tile swaps only after the previous drain, which takes 128 cycles
  of reads and a few more for the last clear, and starts no earlier than 11
  cycles after the swap request;
- a band holds at most 256 records, so it fits one bank (a larger band is
  split and runs slower);
- bins within a band carry similar work, and ``ser_tready`` stays high.

Record FIFO depth. In steady state a tile receives one record every 8 cycles
and spends at least 10 cycles on each, so the FIFO fills and the chain paces
the tiles. Its depth covers the variation between records. A run of short
records (one span each) drains 8 entries in 8 cycles, the time that the
round robin needs to deliver the next one, and a tile whose FIFO is full
stalls the chain for all tiles behind it, so a deeper FIFO buys nothing once
the bins carry similar work. We use 8 entries.

Floorplan and clocking
----------------------

The floorplan, power grid and clock plan are derived in the integration
notes (``doc/integration.rst``) from the first synthesis, and the flow scripts
hold them. The plan's starting points are a tile of about 24,000 cells at 58%
utilization and 2:1 aspect ratio, with the chain crossing west to east, the
north edge given to the four SRAM ports, and the south edge to the gray
stream, clock and scan; and a top of one row of eight tiles with channels of
at most 10 um, the macros as mirrored pairs north of each tile, the feeder
and bin SRAMs at the west end and the collector strip to the south.

Release 1.2
-----------

Release 1.1 shipped reverse tone as a functional ECO on release 1.0's routed
levels. Release 1.2 builds both levels again from RTL with reverse tone in
the sources, as for a new mask set, and recovers power and area that release
1.0 spent on buffers. The function, the ports, the tile's outline and pin
sides and every locked limit stay as they are.

We start from these figures (release 1.0's placed-cell counts and release
1.1's ECO sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top's own
   * - placed cells without taps
     - 30,371 (+283 in the ECO)
     - 31,585 (+146 in the ECO)
   * - repair buffers
     - 2,281
     - 8,873
   * - hold buffers
     - 2,563, of them 1,092 on scan shift paths
     - 5,663
   * - power at TT on the workload
     - 12.91 mW
     - 346.5 mW, of which 182 mW are the macros' own views
   * - longest scan chain
     - 790 flops
     - 810 flops (after the ECO)

Decisions:

- The testbench and its case file are release 1.1's and stay fixed. The run
  named ``workload`` is in normal tone and gives throughput and power. The
  reverse-tone workload is a run of its own.
- ``scan_en`` is timed in scan shift, against the shift budget of 2.0 ns, at
  both levels and through the tiles' timing views. Functional mode holds it
  at 0.
- Tile chains are stitched by clock-gate group, as the top's are, and their
  pins stay on the south edge. The top's chain ports are placed after the
  stitch, on the edge nearest each chain's ends. No chain holds more than
  800 flops.
- Hold is mended at its causes (chain order, the tree's balance between
  gate groups, the repair's own padding of endpoints that already meet the
  margin), not by a smaller margin. The margins stay at 20 ps for setup and
  12 ps for hold at the tile, and 10 ps for hold at the top, over the
  specification's uncertainty.
- After routing, cells whose paths keep the setup margin move to RVT, those
  with most slack first. SLVT stays under 25% of the cells.

Goals (the project's own, not locked limits):

.. list-table::
   :header-rows: 1

   * - Goal
     - Tile
     - Top
     - Whole core
   * - power at TT on the normal-tone workload
     - at most 12.30 mW
     - at most 343.0 mW, as the sign-off command counts it
     -
   * - placed cells without taps
     - at most 29,000
     - at most 26,000
     - at most 258,000
   * - hold buffers
     - at most 1,300, at most 100 on scan shift paths
     - by class
     -

Release 1.3: the core in two rows
---------------------------------

The row core is 1,078.3 x 115.2 um, which suits a chip that gives the core a
full-width strip. The next chip gives it a slot of at most 600 x 240 um.
Release 1.3 adds a derivative top, ``rast_core-2x4``, which lays out the same
top netlist and release 1.2's tile as two rows of four tiles. The row core
stays as it is, and nothing of the tile changes: the derivative places the
tile's release 1.2 views.

Floorplan, south to north:

- Register-file row B, with the pairs of tiles 4 to 7.
- The lower tile row: tiles 4 to 7 in R180, east to west, so that tile 4
  stands under tile 3 and tile 7 under tile 0. R180 turns each tile's memory
  pins toward row B and its gray, clock and scan pins toward the collector
  region, and puts its chain input on its east side.
- The collector region: the lanes, the join at its east end, the reset
  tree, the clock trunk, the ``scan_en`` spine and the scan port runs. It is
  a placement region, not a plain channel. The join draws every lane's tile
  side east, so the placement holds each tile side 6 um from its tile's
  ``gray_valid`` pin and places the rest around it.
- The upper tile row: tiles 0 to 3 in R0, west to east, as in the row core.
- Register-file row A, with the pairs of tiles 0 to 3, as in the row core.

West of the tile columns stand the feeder and the two bin SRAMs, one above
the other about the collector region's middle. East of both rows is the turn
channel, where the chain runs from tile 3's east pins down to tile 4's,
which R180 has moved to tile 4's east side. Bit k leaves tile 3 at height y
above the upper row's base and enters tile 4 at 60.75 - y under the lower
row's top edge, so the turn is a set of nested U-shapes that cannot cross.

Mirrored blocks are placed by pin. The tile's size is not a whole number of
track pitches, so an R180 tile on the 0.576 um block grid would put every
pin 12 nm (M5) or 18 nm (M6) off the top's tracks. The lower row therefore
stands at X = 0.012 mod 0.048 um and Y = 0.018 mod 0.064 um, and its pitch
stays 126.72 um, a multiple of 0.576 um, so that abutting chain pins still
meet. MX and R180 register files and the MX bin SRAM stand at Y = 0.024 mod
0.048 um, which keeps their M4 pins on track. Row B's pairs turn with their
tile: R180 mirrors the tile's x, so the odd port of each pair stands on the
west in R180 and the even port on the east in MX, and pin ranges are taken
from the placed tile.

Outline:

.. list-table::
   :header-rows: 1

   * - Across
     - um
     - Up
     - um
   * - margin
     - 2.16
     - margin
     - 2.16
   * - feeder
     - 12.24 (bank SRAMs at 14.40)
     - row B
     - 33.60 (from 2.184, on its track offset)
   * - bin SRAMs, stacked
     - 16.72
     - gap to the lower tiles
     - 2.31 (lower row at 38.098)
   * - gap to the first tile column
     - 5.74 (tiles at 36.864)
     - lower tiles
     - 60.75
   * - four tile columns at a 126.72 um pitch
     - 501.67
     - collector region
     - 41.12
   * - turn channel
     - 15.0
     - upper tiles
     - 60.75 (from 139.968)
   * - margin, to the 0.576 um grid
     - 2.3
     - gap to row A, row A, margin
     - 38.69
   * - die
     - 555.84
     - die
     - 239.616

The die is 555.84 x 239.616 um, 133,188 um2, within the slot and under the
die-area goal of 134,000 um2. Without the collector region the height is
197.63 um, so the region may take up to 42.37 um of the slot.

The collector region's height is set by its east end. The join sits there,
next to the ``ser_*`` pins on the east edge, and every lane runs east to it.
At two M4 tracks a pin (0.096 um), the 259 ``ser_*`` pins take 24.9 um of
the edge, and the core clock, ``rst_core_n``, ``scan_en`` and the chain
ports of the eastern tiles (56) and of the top's chains take another 6 um or
so. The horizontal wires at the join's west side are the eight lanes
(32 gray bits, valid and ready each, 272 wires), the scan port runs (up to
112), and the ``scan_en`` spine, reset tree and clock trunk. M4 and M6 give
about 32 tracks a micron after the M6 straps, so at half of them for long
wires the region needs about 25 um. We take the rest of the slot on the
0.576 um grid, 41.12 um, which leaves room for the lanes' registered stages
and the repair buffers of the top's own cells.

Pins by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length used
     - Region of the edge
   * - east
     - ``ser_*`` (259), ``clk_core``, ``rst_core_n``, ``scan_en``, chain
       ports of tiles 2 to 5 (56) and of some top chains
     - about 31 um at 0.096 um a pin
     - the collector region, 98.85 to 139.97 um
   * - west
     - ``fab_*`` (135), ``clk_fab``, ``rst_fab_n``, chain ports of tiles 0,
       1, 6 and 7 (56) and of the other top chains
     - about 20 um
     - the collector region, facing the feeder
   * - north, south
     - none
     - none
     - closed by the register-file rows

The chain ports stand on the west and east edges, since the register-file
rows close the north and south edges. For the middle tiles that puts a port
up to 270 um from the tile pin that it joins, against the functional mode's
500 ps budget on ``scan_*``. Each such net is laid as a run of repeaters
along the collector region on M6 and M7 before placement, held against
repair.

Clocks: the eight tile clock pins all face the collector region, so the
tiles' trunk is an H in that region. It comes from the ``clk_core`` port on
the east edge along the region's middle to a root between the second and
third tile columns, then to the middle of each half, to each column, and up
and down to the two tiles of the column. The top's register trees and the
memory clocks are built as in the row core, and the targets are the row
core's: root to any flop at most 595 ps, skew across the tiles at most
100 ps, and each register file clocked within 30 ps of its tile's mean
register arrival, in both rows. The balance between the top's registers and
the tiles' aims the tiles 15 ps ahead at FF on the placement's estimate,
since the routed derivative clocked its tiles 18 ps later than that estimate
had them.

Power: M8 and M9 carry the grid over both rows, with the bumps of the row
core's 50 um plan over the new outline. The M7 straps cross the tiles' M6
supply pins in either orientation. The top's straps keep 2 um from the
tiles' edges, which the rows do too, so that the chain and clock pins at the
tiles' edges keep their access. Register-file row B stands at the south
edge, 48 um from the nearest row of VSS pads, so the VSS pads centred on
that edge count too, each feeding the part of its strap that lies in the
core. The top keeps its 1.6% share of the static drop.

Timing: the same tile Liberty, LEF and GDS serve all eight instances in both
orientations. The chain's turn is timed at the top through the tiles'
models, and the flat-timing script compares the models with flat timing at
every boundary endpoint, the R180 instances included.

Goals:

.. list-table::
   :header-rows: 1

   * - Goal
     - Where it stands
   * - die area at most 134,000 um2
     - locked limits, judged by the sign-off command
   * - outline within 600 x 240 um
     - the derivative's floorplan check
   * - the top's own placed cells at most 26,000
     - the derivative's sign-off configuration
   * - power at most 343.0 mW, as the sign-off command counts it
     - the derivative's sign-off configuration
   * - every target of the row core
     - locked limits and the project's scripts
