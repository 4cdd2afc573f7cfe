Kajaani-L0TP interface
======================

Kajaani-L0TP takes eight detector primitive streams, forms one candidate for every primitive of the reference detector, evaluates
it against the trigger masks and sends request records to the readout serializer. This document gives what you see at the ports
and in the registers. It is complete enough to verify the block from. Where two requests can meet on one address or resource, it
gives the outcome, or says that the order is free.

Sizes follow the package parameter ``MASKS_PER_PART`` (M below, 4 in this build). There are four partitions, so the block has
``NUM_MASKS`` = 4 x M masks. Mask g lives in partition p = g / M as its local mask m = g mod M.

Ports
-----

All ports except the ring ports belong to ``clk``. Every output is driven by a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 104 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``prim<d>_tdata``
     - in
     - 32
     - Stream d (0 to 7): header or primitive
   * - ``prim<d>_tvalid``, ``prim<d>_tlast``
     - in
     - 1
     - AXI4-Stream valid and packet end
   * - ``prim<d>_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``req_tdata``
     - out
     - 64
     - Request record or trailer
   * - ``req_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``req_tlast``
     - out
     - 1
     - End of a chunk
   * - ``req_tuser``
     - out
     - 1
     - End of a frame's packet (set on trailers and on the restart record)
   * - ``req_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``ring_in_data``
     - in
     - 8
     - Ring message byte, ``ring_clk``
   * - ``ring_in_valid``, ``ring_in_last``
     - in
     - 1
     - Valid, and last byte of a message, ``ring_clk``
   * - ``ring_in_ready``
     - out
     - 1
     - Ready, ``ring_clk``
   * - ``ring_out_data``
     - out
     - 8
     - Response byte, ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_last``
     - out
     - 1
     - Valid, and last byte of a response, ``ring_clk``
   * - ``ring_out_ready``
     - in
     - 1
     - Ready, ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold it low in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Hold it low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - Scan chains 0 to 3 on ``clk`` (chain c passes through partition c), chain 4 on ``ring_clk``

Every handshake follows AXI4-Stream: a beat moves at a rising edge where valid and ready are both high. A valid output, once high,
stays high with its data unchanged until the beat moves.

Clocks and resets
-----------------

``clk`` runs at up to 104 MHz and ``ring_clk`` at up to 20 MHz, with no phase relation. Both must run while their reset is low.
You can stop ``ring_clk`` while ``ring_rst_n`` is high.

Each reset is asserted asynchronously and released by a synchronizer in its own domain two edges later. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 cycles of ``clk``
     - The partitions take the core reset as a registered synchronous input and must see it for at least one edge. The
       ``ring_clk`` side needs no longer pulse, because its crossing reset synchronizer asserts asynchronously and releases
       only two ``ring_clk`` edges after ``rst_n`` rises.
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` and 4 cycles of ``clk``
     - The ring crossing's core half is cleared through a synchronizer in the ``clk`` domain.

A reset of ``clk`` alone (``rst_n``) clears the whole core: ingress, frame slots, the reference queue, the candidate pipeline, the
partitions, the registers of every station, the counters, the request FIFO and the output stage. It also clears both halves of the
ring crossing and the ring input collector, so that a ring message that has not been fully passed to the stations is dropped whole.
A response that has started on ``ring_out`` is still completed, and one that has not may be completed or lost. A message in the
stations is lost and gets no response.

A reset of ``ring_clk`` alone (``ring_rst_n``) clears the ring side: the input collector, the output serializer (a response in
progress is cut off without ``ring_out_last``) and both halves of the crossing. A message that is already in the stations still
takes effect, a write included, but its response is discarded. The next message is accepted only after that response has been
discarded, so every later response answers its own message.

While a domain is in reset, and afterwards until the logic behind a port is ready, no port accepts a transfer:

- ``prim<d>_tready`` is low from the start of ``rst_n`` until the memories are cleared. The first beat can be taken at the 515th
  ``clk`` edge after ``rst_n`` rises at the pin (two synchronizer edges, 512 clearing writes and the ready register).
- ``ring_in_ready`` is low while either reset is asserted, and until both domains are out of reset and the core holds no message.
- ``req_tvalid`` and ``ring_out_valid`` are low while their domain is in reset.

After every core reset the request stream first sends one restart record (see Request stream). Any chunk that a reset interrupted
on the serializer's side is therefore closed after at most 32 beats, and the interrupted frame is discarded.

Primitive streams
-----------------

Each stream carries one packet per 6.4 us frame: a header beat and then primitives in time order. ``tlast`` marks the last beat;
a packet of one beat is a header alone.

.. list-table:: Header and primitive beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - Header
     - 31:0
     - Frame number
   * - Primitive
     - 15:0
     - ID flags
   * - Primitive
     - 23:16
     - Bin (25 ns, 0 to 255)
   * - Primitive
     - 31:24
     - Fine time (100 ps, 0 to 255)

Folding
~~~~~~~

Each stream folds its primitives bin by bin into its detector memory. All primitives of one bin in a row form one word:

.. list-table:: Memory word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - OR of the ID flags
   * - 23:16
     - Earliest (smallest) fine time
   * - 27:24
     - Hit count, saturating at 15
   * - 31:28
     - Tag: bits 3:0 of the frame number

A primitive whose bin is lower than that of the previous accepted primitive of the same packet is dropped and counted in
``ORDER_DROPS`` of its stream, and the frame's trailer gets the ``ORDER`` flag. Its fine time and flags are not folded, and on the
reference stream it does not become a candidate.

A word is a hit only when its tag equals bits 3:0 of the frame number being evaluated and its count is not zero. Bins without
primitives are not written, and every slot is cleared often enough that a word of an older frame is never taken as a hit.

Frame numbers
~~~~~~~~~~~~~

After a core reset and the memory clear, each stream discards beats up to and including the first ``tlast``, because the receivers
are not reset with the block. A stream then takes a header H as its first frame only when the header of its previous packet was
H - 1. The discarded tail has no header, so at least two packets pass before a stream has found its first frame. Packets before that are dropped. A stream that has found its first frame holds that header (``tready`` low) until all eight
streams have found theirs. The start frame is the highest of the eight as unsigned numbers. A stream whose held header is behind it
modulo 2^32 drops packets until it reaches the start frame, and one whose held header is ahead of it closes the frames in between
as empty.

From then on each stream expects frame E, starting at the start frame and counting up by one for each frame that it closes.
Frame numbers compare modulo 2^32: H is ahead of E when (H - E) mod 2^32 lies in 1 to 2^31 - 1, and behind otherwise.

.. list-table:: Header rules after the start
   :header-rows: 1

   * - Header H
     - Action
   * - H = E
     - The frame is admitted and its primitives are folded.
   * - H behind E
     - The packet is dropped.
   * - H ahead of E, and the previous packet's header was H - 1
     - The stream closes frames E to H - 1 as empty, then admits H.
   * - H = E + 1, and the previous packet was dropped
     - The stream closes frame E as empty, then admits H.
   * - H ahead of E otherwise
     - The packet is dropped.

A single corrupted frame number therefore costs at most two packets. Packets dropped while a stream looks for its first frame
are part of the start-up and are not counted. Every later dropped packet, those of a stream catching up to the start frame
included, and each frame closed as empty count in ``PACKET_ERRORS`` of the stream. A dropped packet sets the ``DROPPED`` flag of
the trailer of the frame that the stream expects at that moment (the start frame while it catches up), and a frame closed as empty
sets the ``EMPTY`` flag of its own trailer. A confirmed jump closes every skipped frame one by one, each with its own trailer.

Admission and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each detector memory holds two frame slots of 256 words, at address ``{F[0], bin}`` for frame F. A frame is admitted on a stream
when its slot is free or already holds the same frame. A frame is complete when all eight streams have closed it, and the candidate
builder reads complete frames in order. The slot is released right after the builder issues the last queue read of that frame, and
it is free two cycles after that read. So the streams run at most two frames apart.

Each time a slot is reused, its stream clears one 32-bin segment of it while the frame is written, in write cycles that folding does
not use, skipping the bins that the frame has already written. Each slot has its own segment counter, so every bin of a slot is
cleared at least once in every eight reuses, before its tag could alias. The stream closes the frame only once the segment is clear.

``prim<d>_tready`` is high except in these cases:

- from a core reset until the memory clear is done,
- while a header waits for admission: its slot still holds an older frame, the start frame is not agreed yet, or the stream is the
  new reference stream and the old one has not yet closed the previous frame (see Reference detector). The stream has then taken
  the header and at most two more beats, except before the start frame is agreed, when it holds the header at the pins,
- after the final beat of a packet, until the stream has cleared its 32-bin segment of the frame's slot (only in a packet that
  leaves fewer than 32 write cycles unused by folding),
- on the reference stream, while the reference queue is full and holds entries of an older frame,
- for up to four cycles after a header other than the expected frame number (start-up headers, drops, jumps), while the stream
  decides what the header means. An expected header is taken without a pause.

With frames of at most 332 reference primitives and slots released in time, no primitive beat of an admitted frame waits.

Reference queue
~~~~~~~~~~~~~~~

The reference stream also writes every primitive that it folds (not those dropped for bin order) into the reference queue, which
holds 512 primitives of one or more frames. When the queue is full with entries of the stream's current frame only, the stream goes
on folding but leaves the further primitives out of the queue. They are counted in ``QUEUE_DROPS`` and set the ``OVERFLOW`` flag of
the frame's trailer. The queue can therefore never stop the frame that would drain it.

Reference detector and enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` selects the reference detector and the global enable. Each frame takes the values that are in ``CONTROL`` when the
first stream admits it (or closes it as empty). A write therefore applies from frame S, one more than the newest frame that any
stream has opened at the time of the write, on every stream alike. The old reference stream queues the frames below S and the new
one the frames from S. The new reference stream holds the header of frame S until the old one has closed frame S - 1, so the queue
never has two writers and its frames stay in order.

A frame with the enable off queues nothing. It gets a trailer with zero counts and the ``DISABLED`` flag.

Candidates and masks
--------------------

Every queued reference primitive gives one candidate. For each detector it holds the word of the reference bin and the word of the
neighbor bin. The neighbor is bin - 1 when the reference fine time is below 125 and bin + 1 otherwise, and it stays inside the
frame: bin 1 for bin 0 and bin 254 for bin 255. A coincidence across a frame edge is therefore not formed. For uniformly spread
references about 0.4% lose their nearer neighbor this way. A word that is not a hit is taken as all zero.

The time of a word relative to the reference, in 100 ps units, is

    t = (word bin - reference bin) x 250 + word fine time - reference fine time

a signed value from -505 to 505.

For each mask and detector, a word qualifies when its count is not zero and LOW <= t <= HIGH. Over the qualifying words (none,
one or both), IDS is the OR of their ID flags and SUM is the sum of their counts, saturating at 15. The detector passes when
REQUIRED, VETO, MIN_MULT and MAX_MULT are all zero, or when all of these hold:

- every REQUIRED flag is in IDS,
- no VETO flag is in IDS,
- SUM >= MIN_MULT,
- MAX_MULT is zero, or SUM <= MAX_MULT.

MAX_MULT, the upper multiplicity cut, exists from the ECO release on. In the frozen design it is always zero, and with every
MAX_MULT at its reset value of zero the ECO release triggers exactly as the frozen design. A saturated SUM reads as 15, so a
MAX_MULT of 15 never cuts, and 14 is the lowest cut that rejects a saturated sum. A MAX_MULT below MIN_MULT makes the detector
fail for every candidate.

A mask hits when its ``MASK_CTRL.ENABLE`` is set and all eight detectors pass.

Resolution
~~~~~~~~~~

Mask g fires when it hits or when its ``AUTOPASS`` bit is set. Each mask has a 16-bit downscale counter C, cleared by a core reset
and by any write of its ``MASK_CFG`` register. When the mask fires, it triggers if C + 1 >= DOWNSCALE, and C then returns to 0;
otherwise C counts up by one. A DOWNSCALE of 0 or 1 makes every firing trigger, and a DOWNSCALE of N triggers on every N-th firing.

Among the triggered masks, the one with the highest ``PRIORITY`` wins, and a tie goes to the lower mask index. A candidate with at
least one triggered mask gives one request record. A candidate with none gives no record.

Request stream
--------------

.. list-table:: Request record
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Reference ID flags
   * - 23:16
     - Reference bin
   * - 31:24
     - Reference fine time
   * - 51:32
     - Bitmap of triggered masks, bit 32 + g for mask g (bits of absent masks are zero)
   * - 56:52
     - Winning mask
   * - 62:57
     - Bits 5:0 of the frame number
   * - 63
     - 0 (request)

.. list-table:: Frame trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Frame number
   * - 41:32
     - Candidates of the frame (queued reference primitives)
   * - 51:42
     - Request records of the frame
   * - 52
     - ``OVERFLOW``: reference primitives were left out of the queue
   * - 53
     - ``ORDER``: a stream dropped a primitive of this frame for bin order
   * - 54
     - ``EMPTY``: a stream closed this frame as empty
   * - 55
     - ``DROPPED``: a stream dropped a packet while it expected this frame
   * - 56
     - ``RESTART``: set only on the restart record
   * - 57
     - ``DISABLED``: the global enable was off for this frame
   * - 62:58
     - 0
   * - 63
     - 1 (trailer)

The restart record is a trailer with frame number ``0xFFFFFFFF``, zero counts and only the ``RESTART`` flag. It is sent once after
every core reset, before anything else, with ``req_tlast`` and ``req_tuser`` set.

Each frame's records and then its trailer form one packet, in candidate order, and frames follow in frame order. A frame without
requests is a one-beat packet. The packet is cut into chunks of at most 32 beats, as the Open Logic description of
olo_base_chunker (section Description) gives it, with ``ChunkBeats_g`` = 32: ``req_tlast`` is set on the 32nd, 64th and so on beat
of a packet and on its last beat, with no padding. ``req_tuser`` is set on the last beat of the packet (the trailer) only, as
``Out_InLast`` is.

The block never drops or repeats a record or a trailer because of ``req_tready``. Backpressure stops the candidate builder, and with
it the frame releases and in the end the input streams.

Latency is fixed at 14 cycles from the reference queue read to the first beat of its request record at ``req_tdata``, with
``req_tready`` high and no record waiting ahead of it, within the bound of 16. The builder takes one candidate every two cycles. When the builder is idle and every stream has already cleared its
segment of the frame's slot, the builder reads the first reference of the frame from the queue exactly 4 cycles after the edge at
which the last stream's final beat of that frame is accepted, so you can time the queue read from the ports. Clearing ends before
the final beat in any packet that leaves 32 write cycles unused by folding.

Configuration ring
------------------

The ring carries messages of exactly seven bytes, first byte first:

.. list-table:: Ring message
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6
     - Response flag, 0 in a request
   * - 0
     - 5:0
     - Station number
   * - 1
     - 7:0
     - Address 15:8
   * - 2
     - 7:0
     - Address 7:0
   * - 3
     - 7:0
     - Data 31:24
   * - 4 to 6
     - 7:0
     - Data 23:16, 15:8, 7:0

Station 0 is the top, and stations 1 to 4 are the partitions ``u_mask_eval_0`` to ``u_mask_eval_3``. A read carries any data bytes.

``ring_in_last`` must be set on byte 6. A message whose ``ring_in_last`` comes earlier, or later, is dropped whole, up to and
including the byte with ``ring_in_last``, and gets no response.

Every well-formed message gives exactly one seven-byte response on ``ring_out``, with ``ring_out_last`` on byte 6, in message
order. The block holds one message at a time and takes the next only after the response of the previous one has been passed to the
output, so ``ring_in_ready`` may stay low for a few hundred ``clk`` cycles.

Each station services a message whose station number is zero and whose response flag is clear. It sets the response flag, keeps
the address, and returns the register's value after the message took effect in the data bytes. A station forwards every other
request with its station number decremented by one, and forwards responses unchanged. A serviced message therefore comes back with
station number 0 and the response flag set. A message to a station number above 4 comes back with the response flag clear and its
station number decremented by 5.

A write to a read-only or reserved address changes nothing. Reserved addresses, and the bits of a register that its table
does not list, read as zero. A response keeps the write bit, the address and, for a message that no station serviced, the data of
its request. A message that arrives with its response flag already set passes every station unchanged.

Top registers (station 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0: ``ENABLE``. 10:8: ``REF_DET``, the reference detector. Reset value 0. Takes effect from frame S.
   * - 0x0001
     - ``STATUS``
     - RO
     - 0: enable and 10:8: reference detector of the newest opened frame, zero until the first frame opens after a core reset.
       16: memories cleared. 17: start frame agreed.
   * - 0x0002
     - ``BUILD``
     - RO
     - 7:0: M (masks per partition). 15:8: number of masks.
   * - 0x0003
     - ``FRAME``
     - RO
     - Newest frame number that any stream has opened. Zero until the first frame opens after a core reset.
   * - 0x0010 + g
     - ``MASK_CFG`` g
     - RW
     - 15:0: ``DOWNSCALE``. 16: ``AUTOPASS``. 28:24: ``PRIORITY``. Reset value 0. A write clears the mask's downscale counter.
   * - 0x0040
     - ``FRAME_COUNT``
     - RO
     - Frame trailers sent (the restart record not counted), 32 bits, wrapping
   * - 0x0041
     - ``CAND_COUNT``
     - RO
     - Candidates evaluated, 32 bits, wrapping
   * - 0x0042
     - ``REQ_COUNT``
     - RO
     - Request records sent, 32 bits, wrapping
   * - 0x0043
     - ``QUEUE_DROPS``
     - RO
     - Reference primitives left out of the queue, 16 bits, saturating
   * - 0x0048 + d
     - ``ORDER_DROPS`` d
     - RO
     - Primitives of stream d dropped for bin order, 16 bits, saturating
   * - 0x0050 + d
     - ``PACKET_ERRORS`` d
     - RO
     - Packets of stream d dropped and frames closed as empty, 16 bits, saturating

``MASK_CFG`` g exists for g below the number of masks. Counters are cleared by a core reset only. A record or trailer counts when
it enters the request FIFO, and a candidate when the builder issues it.

Partition registers (stations 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each local mask m has a block of 64 addresses from m x 64. Addresses beyond the last block are reserved.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - m x 64 + 2d
     - ``IDS`` d
     - RW
     - 15:0: ``REQUIRED``. 31:16: ``VETO``. For detector d, 0 to 7.
   * - m x 64 + 2d + 1
     - ``WINDOW`` d
     - RW
     - 10:0: ``LOW``. 26:16: ``HIGH``. Both signed, in 100 ps. 31:28: ``MIN_MULT``. Other bits read as zero.
   * - m x 64 + 16
     - ``MASK_CTRL``
     - RW
     - 0: ``ENABLE``
   * - m x 64 + 17
     - ``MAX_MULT``
     - RW
     - 4d+3:4d: ``MAX_MULT`` of detector d, 0 to 7. In the frozen design this address is reserved and reads as zero.
   * - m x 64 + 18 to 63
     - reserved
     - RO
     - Reads as zero

All partition registers reset to zero, so every mask starts disabled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ring write to a mask register while candidates are in flight
     - The order is free at field granularity. Each candidate sees the old or the new value of each field, never a mix of bits
       of one field, but a candidate can see one field new and another old, also within one register (``MIN_MULT`` and
       ``MAX_MULT`` are compared in the same cycle, two cycles after ``LOW`` and ``HIGH``). Change masks with ``ENABLE`` off, or
       accept this for the candidates in flight. Frames first admitted after the write's response has left ``ring_out`` see the
       new values.
   * - A write of ``MASK_CFG`` g while mask g fires
     - The counter is cleared by the write. A firing at the same edge is lost from the count.
   * - A read and a write of one register
     - Messages are serviced one at a time in arrival order, so a read returns the value after every earlier write.
   * - A counter read while it counts
     - The value of one cycle between the request's arrival at the station and its response.
   * - A ``CONTROL`` write against streams in different frames
     - The new values apply from frame S on every stream. See Reference detector and enable.
   * - Two ``CONTROL`` writes before frame S opens
     - The second replaces the first.
   * - Two frame ends in flight
     - Each takes a place in the request FIFO when it is issued, and the trailers leave in frame order.
   * - A fold write and a clearing write to one bin
     - The fold write wins. The clearing skips bins that the frame has written.
   * - The reference stream at a full queue
     - With entries of an older frame it waits. With entries of its own frame only, it leaves primitives out of the queue.
   * - A header that skips frames while its slot is busy
     - The frames closed as empty each wait for their own slot, in order.
