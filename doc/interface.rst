Burst merge engine interface
============================

The engine takes aligned raw frames from the frame aligner on a 64-bit AXI4-Stream and gives
merged output blocks to the ISP back end on another, with four 16-bit Bayer plane samples in
each beat. The top level ``merge_engine`` runs on ``clk_core``, except for the read side of
the egress FIFO, which runs on ``clk_isp``. Inside it, four instances of the partition
``merge_plane`` each merge one plane. This document gives everything that is seen at the ports
of both levels. The arithmetic behind the data is in ``doc/spec.rst``, and the reference model
``model/merge_model.py`` produces the expected egress beats of any ingress stream.


Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``clk_isp``
     - in
     - 1
     -
     - ISP clock, 800 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_isp_n``
     - in
     - 1
     - async
     - ISP domain reset, active low
   * - ``ingress_tdata``
     - in
     - 64
     - core
     - plane p in bits 16p + 15 to 16p
   * - ``ingress_tvalid``
     - in
     - 1
     - core
     -
   * - ``ingress_tlast``
     - in
     - 1
     - core
     - last beat of a frame or of a configuration packet (not checked)
   * - ``ingress_tuser``
     - in
     - 4
     - core
     - bit 0 tile start, bit 1 frame start, bit 2 configuration beat, bit 3 reject
   * - ``ingress_tready``
     - out
     - 1
     - core
     - from a register, gated low while ``rst_core_n`` is low
   * - ``egress_tdata``
     - out
     - 64
     - ISP
     - plane p in bits 16p + 15 to 16p
   * - ``egress_tvalid``
     - out
     - 1
     - ISP
     - from a register, gated low while ``rst_isp_n`` is low
   * - ``egress_tlast``
     - out
     - 1
     - ISP
     - last (64th) beat of a block
   * - ``egress_tuser``
     - out
     - 3
     - ISP
     - bit 0 first beat of a stripe, bit 1 first beat of a band, bit 2 filler beat
   * - ``egress_tready``
     - in
     - 1
     - ISP
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 5
     -
     - chains 0 to 3 on ``clk_core``, chain 4 on ``clk_isp``
   * - ``scan_out``
     - out
     - 5
     -
     - chain outputs, stitched after layout, 0 in the RTL

Both streams follow the AXI4-Stream rules. A beat is transferred in a cycle in which valid
and ready are both high, and once ``egress_tvalid`` is high it stays high with the same beat
until that beat is transferred. The only exception is a reset of the ISP domain (see Resets).


Ingress stream
--------------

An ingress beat is either a configuration beat (``ingress_tuser`` bit 2 set) or a tile
beat (bit 2 clear). Bit 2 is checked on each beat, inside a tile too.

Tile beats
~~~~~~~~~~

A tile of a burst of N frames is N frames of 256 beats each, back to back. Each frame is a
16 x 16 tile of each plane in raster order, beat 16r + c for row r and column c. In each lane
the sample is an unsigned 14-bit value in bits 13:0, and bits 15:14 are ignored.

.. list-table::
   :header-rows: 1

   * - Mark
     - Where the aligner sets it
     - What the engine does with it
   * - ``tuser`` bit 0, tile start
     - first beat of frame 1
     - starts a tile when no tile is in progress, ignored inside a tile
   * - ``tuser`` bit 1, frame start
     - first beat of each frame
     - not checked, the engine counts beats
   * - ``tuser`` bit 3, reject
     - first beat of a frame whose alignment was rejected, not on frame 1
     - read on the beats that the count makes a frame's first beat, carried to the
       partitions, ignored by the base revision. A flag on frame 1 is always ignored.
   * - ``tlast``
     - 256th beat of each frame
     - not checked

Configuration beats
~~~~~~~~~~~~~~~~~~~

A configuration packet has any number of beats, with ``tlast`` on the last one. Each beat is
decoded on its own, and a beat with an invalid field is dropped whole.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid values
   * - 2:0
     - frames, N - 1
     - 1 to 7 (0 is invalid)
   * - 7:4
     - power p
     - 0 to 11 (12 to 15 are invalid)
   * - 13:8
     - width W, tiles per tile row
     - 2 to 63, checked only with stripe start
   * - 15
     - stripe start
     - 1 opens a new stripe with this W and H
   * - 23:16
     - height H, tile rows in the stripe
     - 2 to 255, checked only with stripe start
   * - 3, 14, 63:24
     - reserved
     - ignored

A valid beat sets N and p, which apply to all tiles whose first beat comes after it in the
stream. A beat that arrives inside a tile therefore applies from the next tile. A beat with
stripe start 0 leaves W and H alone.

Stripes
~~~~~~~

- A valid beat with stripe start 1 opens a stripe when no stripe is open. It sets N, p, W and
  H and starts the tile count at tile (0, 0).
- A beat with stripe start 1 while a stripe is open is dropped whole, N and p included.
- While a stripe is open and no tile is in progress, the engine waits for a tile beat with
  tile start set. Tile beats without it are discarded. The tile-start beat is the first beat
  of the tile, and the tile takes the N and p in force at that beat.
- The tile is then the next N x 256 tile beats, counting the first. Configuration beats in
  between are decoded and not counted.
- Tiles arrive in raster order of tiles, tile (t, g) for t = 0 to H - 1 and g = 0 to W - 1.
  Tile (t, g) covers stripe rows 8t to 8t + 15 and columns 8g to 8g + 15, so the stripe is
  8W + 8 samples wide and 8H + 8 rows high.
- The stripe closes after the last beat of its W x H-th tile. A stripe-start beat that comes
  after that beat opens the next stripe.
- Tile beats while no stripe is open are accepted and discarded. This holds after each core
  reset until a stripe-start beat arrives.

Configuration beats and discarded beats are accepted like any other beat. ``ingress_tready``
is low only while the skid buffer is full, which happens when a partition's feed buffer holds
the feed back, or while the core domain is in reset.


Egress stream
-------------

A stripe of W x H tiles gives (W - 1) x (H - 1) blocks of 8 x 8 samples. The outer 8 columns
and the first and last 8 rows of the stripe are covered by one tile only and are not sent.
Block (b, j) covers stripe rows 8b to 8b + 7 and columns 8j to 8j + 7. The blocks leave in the
order b = 1 to H - 1 and, within a band, j = 1 to W - 1. Stripes leave in the order in which
they were received, with no gap in the marking between them.

Each block is 64 beats in raster order, beat 8 x row + column. Lane p of a beat is plane p's
overlap-added value at that position, clamped to 0 to 16383, with bits 15:14 zero.

.. list-table::
   :header-rows: 1

   * - Mark
     - Set on
   * - ``tlast``
     - beat 63 of each block, filler blocks included
   * - ``tuser`` bit 0
     - beat 0 of block (1, 1), the first beat of a stripe
   * - ``tuser`` bit 1
     - beat 0 of each block (b, 1), the first beat of a band, including the stripe's first
   * - ``tuser`` bit 2
     - filler beats only, which complete a block cut by a core reset. Their data and other
       ``tuser`` bits are 0.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With the egress drained and the ingress supplying a tile beat in each cycle, a partition takes
(N + 1) x 256 ``clk_core`` cycles per tile in steady state. Each configuration or discarded beat
that arrives while a stripe is open can add one cycle. A stripe costs three passes (768
cycles) more than its tiles, for the idle, inverse and wait passes at its end, when the next
stripe's first beat is in the feed buffer as the wait pass ends. Otherwise a second wait pass
runs, and the stripe costs at least four passes (1,024 cycles). The blocks of tile (t, g)
leave the egress before the last beat of tile (t, g + 1) is accepted at the ingress, or during
the passes that end the stripe.


Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized at the top
   * - ``feed_valid``
     - in
     - 1
     - a feed beat is present
   * - ``feed_sample``
     - in
     - 16
     - sample, unsigned 14-bit value in bits 13:0, bits 15:14 ignored
   * - ``feed_tile_start``
     - in
     - 1
     - first beat of a tile
   * - ``feed_frame_start``
     - in
     - 1
     - first beat of a frame
   * - ``feed_last_tile``
     - in
     - 1
     - on the tile-start beat, this tile is the last of its stripe. 0 on other beats
   * - ``feed_reject``
     - in
     - 1
     - reject flag on a frame-start beat, 0 on other beats. Carried and unread in the base
   * - ``feed_ready``
     - out
     - 1
     - from a register
   * - ``cfg_frames``
     - in
     - 3
     - N - 1 (1 to 7) of the tile in progress
   * - ``cfg_power``
     - in
     - 4
     - p (0 to 11) of the tile in progress
   * - ``merged_valid``
     - out
     - 1
     - from a register, a merged sample is transferred
   * - ``merged_sample``
     - out
     - 16
     - signed 16-bit merged sample, read only with ``merged_valid``
   * - ``merged_tile_start``
     - out
     - 1
     - 1 with the first merged sample of a tile. 0 in every cycle in which ``merged_valid`` is 0
   * - ``merged_last_tile``
     - out
     - 1
     - 1 with each merged sample of a tile that was marked last of its stripe. 0 in every
       cycle in which ``merged_valid`` is 0
   * - ``merged_ready``
     - in
     - 1
     - registered at the pin, low stops the whole partition pipeline
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, to the test enable of all clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, stitched after layout
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, 0 in the RTL

Each partition port is registered next to its pin, inputs by a pin register inside the
partition and outputs straight from a register.

The top drives the four partitions with the same control bits and the same ``cfg_*``, and
each with its own lane of the tile beat. ``feed_tile_start``, ``feed_frame_start`` and
``feed_reject`` come from the top's beat count within the tile, not from the ingress marks.
``cfg_frames`` and ``cfg_power`` are valid in all cycles and change only in a cycle that
carries a tile-start beat. The partition stores them in the feed buffer with each beat.

A partition emits the 256 merged samples of a tile row by row, r = 0 to 15, and within a row
in the column order c = bitrev4(j) for j = 0 to 15, that is 0, 8, 4, 12, 2, 10, 6, 14, 1, 9,
5, 13, 3, 11, 7, 15. The four partitions emit their samples in the same cycles.

Boundary handshake
~~~~~~~~~~~~~~~~~~

Neither boundary has a ready-gated handshake. A beat or sample is transferred in each cycle
in which its valid is high at the pins, and ready only limits how many may follow. Both
sides are registered, so ready takes several cycles to act, and each receiver keeps room for
four transfers.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Sender must
     - Receiver must
   * - feed (top to partition)
     - drive ``feed_valid`` high in cycle y only if ``feed_ready`` was high at the partition
       pins in cycle y - 2 (the top launches a beat from its registered copy of
       ``feed_ready``). So at most 2 beats arrive from the first cycle in which
       ``feed_ready`` is low at the pins.
     - raise ``feed_ready`` only while at least 4 of the 8 feed buffer entries are free,
       counting the beat in its pin register, so that every beat of one round trip fits.
   * - merged (partition to top)
     - counting from the first cycle in which ``merged_ready`` is low at the partition pins,
       drive ``merged_valid`` high in at most 4 cycles until ``merged_ready`` is high again.
     - hold ``merged_ready`` high only while the overlap-add and the egress FIFO can take 4
       more samples from each partition.

A beat sent while ready is low is accepted, not dropped. A testbench can check both rules
with an assertion at the partition pins.


Resets
------

Each reset pin goes through a synchronizer in its own domain. The synchronizer's output falls
together with the pin, without a clock, and rises on the second rising edge of its clock after
the pin rises. The pins are asynchronous and may rise at any phase. A rise within the first
stage's setup and hold window of an edge may or may not be taken by that edge, so the output
then rises on the first edge (a rise just after an edge) or the third (a rise just before
one). ``ingress_tready`` and
``egress_tvalid`` are gated by these outputs, so no port completes a transfer from the moment
its reset pin falls. All other flops have a synchronous reset from the synchronizer output.

Each reset pin must be held low for at least 8 cycles of the slower clock, 10 ns in the
functional mode and 80 ns in scan shift. The two resets may be asserted and released in any
order.

The egress FIFO pointers are not cleared by a reset of one domain alone, so a Gray pointer
cannot move by more than one code. The write pointer is cleared only while the core domain is
in reset and sees the ISP reset asserted through a synchronizer, and the read pointer only
while the ISP domain is in reset and sees the core reset asserted.

The table gives each reset alone and both together. Resets that overlap, in any order, act as
both from the fall of the later one.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_core_n`` alone
     - ``rst_isp_n`` alone
     - both (power-up)
   * - Ports during reset
     - ``ingress_tready`` is 0. ``egress_*`` goes on as described below.
     - ``egress_tvalid`` is 0. ``ingress_tready`` goes on as usual.
     - ``ingress_tready`` and ``egress_tvalid`` are 0.
   * - Cleared
     - The skid buffer (beats in it are lost), the configuration registers, the stripe state
       (closed) and tile count, the four partitions (feed buffers emptied, all passes in
       flight dropped, the sequencer back to the first tile of a run), the overlap-add state,
       the width queue, the egress packer and the FIFO's write control. The write pointer and
       the FIFO entries stay.
     - The read side of the FIFO: output register, beat count within a block and discard
       state. The read pointer stays.
     - Everything listed in both columns, and both FIFO pointers, so the FIFO is empty.
   * - Not cleared
     - SRAM contents. No stale word is read, because each block and bin is written before it
       is read.
     - Nothing in the core domain.
     -
   * - Other domain sees
     - The read side sends the beats already in the FIFO. It sees the core reset through a
       synchronizer, and once it has seen it for 4 ``clk_isp`` cycles, it sends the beats
       written until then and completes a cut block with filler beats up to and including
       beat 63 (``tlast``), also when the core reset has ended by then. With the FIFO empty,
       the first filler beat is offered within 9 ``clk_isp`` cycles of the fall of
       ``rst_core_n``. If no block was in progress it sends nothing.
     - Nothing at the core ports. The read side empties the FIFO during the reset by moving
       its read pointer one entry per ``clk_isp`` cycle towards the synchronized write
       pointer, so the merged output keeps flowing and the blocks written meanwhile are lost.
     -
   * - First cycle after
     - ``ingress_tready`` rises at the edge at which the synchronizer releases, and a beat
       offered in the next cycle is taken (see Release of the core reset). No stripe is open.
       The first beat that the write side writes afterwards is the first beat of a block.
     - The read side discards FIFO beats up to the next first beat of a block, so the first
       beat it offers is a block's beat 0. ``egress_tready`` may be high from the first cycle.
     - As in both columns. No filler is sent.

The read side counts the beats that it sends within a block (0 to 63). If the next FIFO beat
is the first beat of a block while the count is not 0, a block was cut, and the read side
first sends filler up to the end of the cut block. The ISP therefore always sees whole blocks
of 64 beats.

The expected stream around a reset is timing dependent. The reference model marks each reset
of one domain in its expected stream, and its check accepts any received stream that follows
these rules: before a core reset a prefix of the expected beats and filler to the end of a cut
block, and around an ISP reset a stop anywhere and a resumption at a later block start.

Release of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

We count the rising edges of ``clk_core`` after ``rst_core_n`` rises: edge 1 is the first
one, and the value of a signal at edge n is the value that edge samples. The partitions leave
reset later than the ingress, because their ``rst_core_n`` pin is the top's synchronizer output
and each partition takes it through a synchronizer of its own. Until then the ingress decoder
passes no tile beat on, so the skid buffer fills and ``ingress_tready`` falls. The release
goes as follows, whether ``rst_isp_n`` is high or low at the time.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - ``ingress_tready``
     - What happens
   * - 1, 2
     - 0
     - The synchronizer releases at edge 2, and the partitions' ``rst_core_n`` rises with it.
   * - 3
     - 1
     - The first beat is taken.
   * - 4, 5
     - 1
     - From edge 4 the decoder takes configuration beats and discarded tile beats from the
       skid buffer, one a cycle. A tile beat of an open stripe stays in it.
   * - 6, 7
     - 0 while the skid buffer holds two beats
     - The partitions' ``feed_ready`` is 1 from edge 6, and the decoder's register of it from
       edge 7.
   * - 8
     - 1
     - The first tile beat left the skid buffer for the partitions at edge 7.

A stripe-start beat followed by the stripe's first tile beats, offered in every cycle from the
release, is therefore taken at edges 3, 4 and 5, waits at edges 6 and 7 and goes on from
edge 8.

The table holds when the synchronizer releases at edge 2. When a rise in its first stage's
window moves the release to edge 1 or 3, every event in the table moves with it, so the first
beat is taken at edge 2, 3 or 4. A reset of the ISP domain alone does not act on
``ingress_tready``.

A partition counts the edges after its own ``rst_core_n`` pin rises, which is just after an edge
of ``clk_core``, so its count has no such range.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - ``feed_ready``
     - What happens
   * - 1 to 3
     - 0
     - The partition's synchronizer releases at edge 2, and ``feed_ready`` is registered.
   * - 4
     - 1
     - The feed buffer is empty, so ``feed_ready`` is 1 from here until the boundary rule
       lowers it.

``merged_valid``, ``merged_tile_start`` and ``merged_last_tile`` are 0 from the first edge after
the pin falls until the first merged sample after the release.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - transpose banks
     - The row engine writes one bank for a pass while the column engine reads the other, and
       they swap after each pass. The column engine starts reading a bank in the cycle after the
       last write to it. A bank does not get a read and a write in one cycle, and the SRAM
       wrapper asserts this.
   * - sum and weight banks, consecutive forward passes
     - The last two write-backs of F2 to F(N-1) meet the next pass's first two reads in one
       bank. They are held in the tail registers and not written, and the next pass reads
       those two bins from the registers.
   * - sum and weight banks, q write and q read
     - They are G cycles apart for the same pass position and always in different banks,
       because of the bank bit QB. Each bin is written at least G - 9 cycles before it is
       read.
   * - SRAM read data
     - Valid in the cycle after the read only. Each read is caught by a holding register in
       that cycle, whether the pipeline advances or not.
   * - feed buffer, push and pop in one cycle
     - Both take effect. It is not pushed when full (boundary rule) and a forward pass that
       finds it empty stalls the partition.
   * - feed buffer and ``merged_ready``
     - Either one stops the partition. The order in which they fall or rise is free.
   * - line buffer (single port)
     - At most one access per cycle, which the wrapper asserts. The order of accesses to
       different words is free. Updates of one word are applied in tile order, each
       read-modify-write seeing all earlier updates of that word. The TL read of block
       (t, g) and the BR write of block (t + 1, g + 1) use the same slot, and each TL word is
       read before its BR write.
   * - egress FIFO, full
     - Not written when full, because ``merged_ready`` holds the partitions back with room
       for the 4 samples that follow.
   * - egress FIFO, empty
     - The read side offers a beat only after the synchronized write pointer shows it
       written. A write and a read in one cycle touch different entries.
   * - egress FIFO, cut block and new block
     - The filler that completes a cut block goes out before the new block's first beat.
   * - configuration beat inside a tile
     - Decoded at once, and N and p apply from the next tile. The tile in progress keeps the
       N and p of its first beat, so its length does not change.
   * - configuration beat just before a tile-start beat
     - Applies to that tile, even in the next cycle.
   * - stripe-start beat while a stripe is open
     - Dropped whole, even inside the stripe's last tile. It must come after the last beat of
       that tile.
   * - reject flag
     - Read only on a frame's first beat as the count places it. Ignored on frame 1 and by
       the base revision.
   * - tile-start mark inside a tile
     - Ignored. The beat counts as an ordinary tile beat.
   * - width queue
     - Two entries. A third stripe opens only after the second stripe's last tile has been
       received, and by then the first stripe's output has left the partitions, so the
       queue cannot overflow.
