Valencia-RAST interface specification
=====================================

This is what can be seen at the ports of ``rast_core`` and ``rast_tile``, and
what a testbench checks. The arithmetic, the formats and the reasons behind
the rules are in the plan (Valencia-RAST plan and specification). A transfer
on a valid/ready interface takes place on a rising clock edge at which valid
and ready are both 1. Once a sender raises valid it holds valid and its data
steady until the transfer, except when its own domain is reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 800 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous pin
   * - ``rst_fab_n``
     - in
     - 1
     - none
     - fabric reset, active low, asynchronous pin
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 65
     - both
     - scan chains: tile k's chain i on bit 7k + i, the top's ``clk_core``
       chains on bits 56 to 62 and its ``clk_fab`` chains on 63 and 64
   * - ``fab_tdata``
     - in
     - 128
     - clk_fab
     - record, or configuration packet when ``fab_tuser`` = 1
   * - ``fab_tdest``
     - in
     - 3
     - clk_fab
     - bin of a record, tile of an origin packet, ignored on other packets
   * - ``fab_tuser``
     - in
     - 1
     - clk_fab
     - 1 for a configuration packet
   * - ``fab_tlast``
     - in
     - 1
     - clk_fab
     - last beat of a band
   * - ``fab_tvalid``, ``fab_tready``
     - in, out
     - 1
     - clk_fab
     - fabric stream handshake
   * - ``ser_tdata``
     - out
     - 256
     - clk_core
     - eight lanes of 32 bits, lane k in bits [32k+31:32k]
   * - ``ser_tlast``
     - out
     - 1
     - clk_core
     - beat 127 of a band
   * - ``ser_tvalid``, ``ser_tready``
     - out, in
     - 1
     - clk_core
     - serializer stream handshake

The chains are stitched in layout, and the RTL drives ``scan_out[64:56]``
low. The scan ports are not part of the functional interface.

Fabric stream
-------------

Each beat is a record or a configuration packet, in the formats of the plan
(Formats). A band is the sequence of beats up to and including one with
``fab_tlast`` = 1. Records of a band must arrive sorted by ``fab_tdest``, and a
band may carry any number of records, none included. A band of 256 records
or fewer is taken at full rate once a bank is free for it. Between bands
``fab_tready`` may stay low while both banks hold bands that are not yet
broadcast. A larger band is split into parts of 256 and runs slower, with the
same result.

Configuration packets apply to the band that follows them:

- an origin or mask packet that arrives before the first record of a band,
  or in a band without records, applies to that band;
- one that arrives after a record of a band applies to the next band;
- a later packet of the same kind for the same tile overrides an earlier one
  before they take effect;
- an origin stays in force for its tile until replaced. After a core reset
  every origin is (0, 0) and the mask is 0xFF;
- a mask packet also carries the tone mask in bits 23:16,
  which follows the same rules as the enable mask in the same packet. After
  a core reset the tone mask is 0x00, every tile in normal tone.

``fab_tready`` may be low at any time. It is low while either reset is
asserted and until the core side has finished its reset, including the
tiles' buffer sweep of about 130 core cycles. No beat is taken while it is
low.

Serializer stream
-----------------

The core sends 128 beats per band, in band order. Beat j carries span j of
every bin of the band, where span j covers row floor(j / 4), pixels 8 (j mod 4)
to 8 (j mod 4) + 7 of the bin. In lane k, pixel p of the span is the gray
value in bits [4p+3:4p]. ``ser_tlast`` is 1 on beat 127 only.

The gray value of a pixel is ``min(15, floor((15 c + 2048) / 4096))``, where c
is the pixel's merged coverage over every record of that bin in that band,
computed as the plan (Area arithmetic) states with the tile's origin in force
for the band. Merging is a saturating add at 4096, so the result does not
depend on the order of the records. Every pixel starts each band at zero.

Where bit k of the band's tone mask is 1, lane k carries
``min(15, floor((15 (4096 - c) + 2048) / 4096))`` instead (reverse tone). Both
tones give 8 at c = 2048. At every other c the reverse value is 15 minus the
normal one, so c = 0 gives 15 and c = 4096 gives 0. Reverse tone first shipped in
release 1.1, as a functional ECO on release 1.0's layouts.

A lane whose tile is disabled for the band is zero in either tone. A band
with every tile disabled still gives 128 beats of zero. No beat of a band
leaves the core before the band's ``fab_tlast`` has been taken, or before the
fabric reset that ends the band. ``ser_tready`` may fall at any time.
No beat is lost or repeated, and the core resumes one beat a cycle when
``ser_tready`` is high again. Within a band, outside a core reset,
``ser_tvalid`` is 1 at every edge at which ``ser_tready`` is 1.

There is no fixed latency from a band's ``fab_tlast`` to its first beat. A band
starts out only after the previous band has fully drained in every enabled
tile.

Reset
-----

Both reset pins must be held low for at least 8 ``clk_core`` cycles and 6
``clk_fab`` cycles (8 ns at the rated clocks). Each reset may be asserted
alone, at any time.

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - ``rst_core_n`` low
     - no beat is taken on the 5th ``clk_fab`` edge after the fall or any
       later one, the first edge after the fall counting as the first, and
       ``fab_tready`` stays 0 until the core side and the tiles are ready
       again. At the rated clocks, with ``rst_fab_n`` high, ``fab_tready``
       rises within 150 ``clk_core`` cycles after ``rst_core_n`` rises. The
       core enters reset on the 12th ``clk_core`` edge after the pin falls at
       the latest, and no beat is transferred on the 13th ``clk_core`` edge
       after the fall or any later one, the first edge after the fall
       counting as the first. Up to then a beat that was
       offered before the fall can still be taken, also after a pulse that
       has already ended. Such a beat belongs to a band that the reset loses.
       Every band not yet fully sent is lost. If a band was
       partly received, the beats up to and including the next ``fab_tlast``
       are taken and dropped, so the source must finish that band and send
       it again. A fabric reset ends that discard, and the next beat starts
       a band. The output restarts at a band boundary with ``ser_tvalid`` = 0
       until a new band is ready. The tone mask and every tile's tone return
       to normal tone (0x00).
   * - ``rst_fab_n`` low
     - no beat is taken on the 5th ``clk_fab`` edge after the fall or any
       later one, counted in the same way, and ``fab_tready`` stays 0 until
       both sides of the FIFO have left reset. Beats in
       the FIFO are lost. The band being loaded ends. If any part of it has
       been broadcast, it is completed with the records loaded so far and
       still gives 128 beats. If none has, it is dropped and gives no beats.
       Bands already complete are not affected, and the serializer stream
       keeps running. The tone mask and the tiles' tones are kept. A dropped
       band's mask and origin packets stay in force for the next band, tone
       mask included.

A fabric reset alone does not restart the tiles' buffer sweep, and the port
reopens soon after the pin rises. If ``rst_core_n`` stays high and
``fab_tready`` has risen since the last core reset, ``fab_tready`` rises on the
11th or 12th rising edge of ``clk_fab`` after ``rst_fab_n`` rises, where the
first edge after the rise counts as the first. Which of the two it is depends
on the phase of ``clk_core``, with the clocks in the ratio of their
frequencies above. These counts are those of the RTL, in which each
synchronizer takes its input on the first edge after it changes.

A beat offered in the first cycle after a reset ends is held by the source
until ``fab_tready`` rises and is then taken normally.

Configuration state
-------------------

The core has no register that software reads. Its configuration state is set
only by configuration packets.

.. list-table::
   :header-rows: 1

   * - State
     - Where
     - Reset value
     - Set by
   * - origin x, origin y (16 bits each)
     - each tile
     - 0, 0
     - origin packet, through an origin flit
   * - enable
     - each tile
     - 1
     - mask packet, through an enable flit
   * - enable mask (8 bits)
     - feeder and collector
     - 0xFF
     - mask packet
   * - tone
     - each tile
     - 0 (normal)
     - mask packet, through an enable flit
   * - tone mask (8 bits)
     - feeder
     - 0x00
     - mask packet

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset (active low, at least 2 cycles), scan enable
   * - ``chain_in_data``, ``chain_in_valid``, ``chain_in_ready``
     - in, in, out
     - 136
     - chain from the west (flit format in the plan)
   * - ``chain_out_data``, ``chain_out_valid``, ``chain_out_ready``
     - out, out, in
     - 136
     - chain to the east
   * - ``mem_ren``, ``mem_wen``
     - out
     - 4
     - read and write enable of north ports 0 to 3
   * - ``mem_raddr``, ``mem_waddr``
     - out
     - 28
     - word addresses, port p in bits [7p+6:7p]
   * - ``mem_wmask``
     - out
     - 16
     - pixel write mask, port p in bits [4p+3:4p]
   * - ``mem_wdata``, ``mem_rdata``
     - out, in
     - 256
     - port p in bits [64p+63:64p], pixel k of the port in its 16-bit lane k
   * - ``gray_data``, ``gray_valid``, ``gray_ready``
     - out, out, in
     - 32
     - one span of gray pixels per beat, pixel p in bits [4p+3:4p]
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - scan chain i between bit i of each, stitched in layout (the RTL drives
       ``scan_out`` low)

Chain. The tile takes a flit whose hop count is 0 or whose broadcast bit is
set. It forwards east every flit with a nonzero hop count, with the count
less one, and every broadcast flit unchanged. A broadcast flit is taken and
forwarded unchanged, whatever its hop count. Flits leave east in the order
in which they came in from the west, and the tile keeps the order of the
flits that it takes. The chain moves one flit per cycle through a tile while
both neighbours are ready.

Reset. The first rising edge of ``clk_core`` that samples ``rst_n`` low
clears ``chain_in_ready``, ``chain_out_valid`` and ``gray_valid``. A transfer
can still take place on that edge at each of the three ports. A flit taken
from the west then is lost, and a flit or beat sent then is the last one from
before the reset. None takes place on any later edge of the reset. ``chain_in_ready`` stays 0
through the buffer sweep that follows the reset and rises within 132 cycles
after ``rst_n`` rises. ``chain_out_valid`` and ``gray_valid`` stay 0 until the
tile has new flits or a new band to send, so nothing that was in the tile
before the reset leaves after it.

North ports. A macro samples its pins on the rising edge after the tile
drives them. Read data of a read sampled at edge t is captured by the tile at
edge t+1. Port 2b and 2b+1 form buffer b. The ports of the buffer that is
accumulating carry the merge's reads and writes, and the ports of the other
buffer carry the drain's reads and clears. The tile may read a word on the
same edge as it writes that word, and then ignores the read data. It never
writes one word twice on one edge. After reset it writes zero to every word
of both buffers before it raises ``chain_in_ready``.

Gray port. After each swap the tile sends the finished buffer as 128 beats in
word-address order. Word w holds row floor(w / 4), span w mod 4. Each beat is
quantized in the tone that the band's last enable flit
before its end-of-band flit gave the tile (payload bit 1, 1 for reverse
tone), or normal tone if no enable flit has come since reset. The tone flits
of later bands never change a band that has already ended, whether it is
waiting for its swap or its drain. Within a band, outside a reset,
``gray_valid`` is 1 at every edge at which ``gray_ready`` is 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two spans of one band on the same word, at any distance
     - both merge. The second sees the first's result, whether it is still in
       flight (distances 1 to 3) or stored. The order of records in a band
       does not change the result
   * - read and write of the same word on the same edge
     - the read data is ignored, and the merge takes the value in flight
   * - end of band while the previous drain runs
     - the swap waits until the drain and its last clear have finished. Spans
       of the next band wait behind the end-of-band flit
   * - end of band while spans of the band are in flight
     - the tile swaps at once. The spans in flight are written to the
       finished buffer, and its drain starts only after the last of them
   * - a span in flight across a swap
     - keeps the buffer that it was issued to. Forwarding compares the
       buffer as well as the word, so a value never passes between buffers
   * - mask change between bands
     - takes effect at the band after the packet. A tile disabled while it is
       still merging its last enabled band finishes, swaps and drains that
       band before its clocks stop
   * - origin change between bands
     - applies to every record of the band after the packet, whatever the
       tile is doing when the packet arrives
   * - tone change between bands, enable mask unchanged
     - the feeder sends the eight enable flits, and the band after the packet
       drains in the new tone. A change back to normal tone is sent the same
       way
   * - tone change while the previous band waits for its swap or its drain
     - the finished band drains in its own tone, and the next band in the new
       one
   * - records for a disabled tile
     - dropped by the feeder, and by the tile if one arrives
   * - ``ser_tready`` low while a lane has data
     - the lane's FIFO fills, the tile's drain stalls, and later the tile's
       swap and its chain port stall. Nothing is lost
