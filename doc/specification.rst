Kajaani-L0TP specification
==========================

Kajaani-L0TP is the Level-0 trigger-decision processor of the experiment's trigger ASIC. It receives eight detector primitive
streams, forms one coincidence candidate for every primitive of a programmable reference detector, evaluates each candidate
against the trigger masks and sends request records to the readout serializer. The block is built in the sky130 PDK with the
sky130_fd_sc_hd cells and nine sky130_sram_2kbyte_1rw1r_32x512_8 memories, and runs at 104 MHz (9.62 ns) at the slow corner
(ss, 1.60 V, 100 C).

What you see at the ports and in the registers, with every format, is specified in *Kajaani-L0TP interface*, and you verify
the block against that document. Here you find how the design meets it. The kit's Liberty for the memory covers the typical
corner only, so every memory timing and power figure below is an estimate.

The number of masks per partition is the package parameter ``MASKS_PER_PART`` in ``l0tp_pkg`` (M below), planned 4 and
accepted from 2 to 5. The four partitions are instantiated without a parameter override, so the block has 4 x M masks, 16 in
this build. At M = 4 each partition places about 14,900 cells and the top about 54,200, about 113,800 in all, counted as
placed with well taps, fill and decap cells aside. The first plan put about 20,500 cells in each partition and 24,000 at the
top. The total held, but the split did not: a partition needs fewer cells than planned, and the top about twice as many,
because its setup and repair buffers (about 20,000) serve wires of up to 3 mm across the memory field. The run record *Top
level: placed cells by kind and by stage* splits the counts by kind and stage.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module and instances
     - Function
   * - Ingress
     - ``prim_ingress``, ``u_ingress_0`` to ``u_ingress_7``
     - Pin register with skid entry, header rules, bin folding, write port of its memory, segment clearing, frame close
   * - Detector memories
     - ``l0tp_sram``, ``u_mem_0`` to ``u_mem_7``
     - Two frame slots of 256 words for one detector
   * - Reference queue
     - ``ref_queue``, ``u_ref_queue`` with ``u_mem_8``
     - FIFO of 512 reference primitives, with a small FIFO of counts per frame
   * - Frame control
     - ``frame_ctrl``, ``u_frame_ctrl``
     - Start frame, admission, frame completion and slot release, and the frame from which a ``CONTROL`` write applies
   * - Candidate builder
     - ``cand_builder``, ``u_cand_builder``
     - Pops the queue, reads the bin and its neighbor from the eight memories, checks the tags at each memory's read side,
       broadcasts the candidate in two beats and issues tokens against credits
   * - Mask evaluation
     - ``mask_eval``, ``u_mask_eval_0`` to ``u_mask_eval_3``
     - Candidate input register, M masks, mask results, ring station and mask registers
   * - Resolver
     - ``req_resolver``, ``u_req_resolver``
     - Autopass, downscale counters, priority and request record
   * - Request output
     - ``req_output``, ``u_req_output``
     - Request FIFO of 16 entries, restart record, chunking and the two-entry output stage
   * - Ring interface
     - ``ring_if``, ``u_ring_if``
     - Ring input collector and output serializer on ``ring_clk``, the crossing, and the core-side ring master
   * - Top registers
     - ``top_regs``, ``u_top_regs``
     - Ring station 0 with ``CONTROL``, ``STATUS``, the mask settings and the counters
   * - Core reset synchronizer
     - ``l0tp_reset_sync``, ``u_core_rst_sync``
     - Releases ``rst_n`` into the ``clk`` domain

The wrappers ``l0tp_sram``, ``l0tp_clock_gate``, ``l0tp_sync`` and ``l0tp_reset_sync`` are the only modules that name kit cells
or macros.

Data flow
---------

Each ingress takes one beat per cycle into a register next to its pins. After the header has been admitted, it folds the
primitives of each bin into one memory word (OR of the ID flags, earliest fine time, hit count and a 4-bit tag) and writes that
word to its detector memory at ``{frame[0], bin}``. The memory therefore holds two frames, one being written while the builder
reads the other. The ingress of the reference detector also writes each folded primitive into the reference queue.

A frame is complete when all eight streams have closed it. The builder then pops the frame's reference primitives from the queue.
For each one it reads two words from every detector memory over the read port, the reference bin and its neighbor, and checks each
word's tag right beside the memory. A word that is stale or empty is forced to zero, and the tag is removed, leaving 28 bits.

The neighbor is the bin next to the reference bin on the side of the reference fine time, and it stays inside the frame. The
previous frame's slot may already be reused and the next frame is not complete, so a coincidence across a frame edge is not
formed. About 0.4% of uniformly spread references lose their nearer neighbor this way.

The candidate has 480 bits: the checked bin and neighbor words of the eight detectors (8 x 56 bits) and the 32-bit reference
primitive. It reaches the four partitions on one 256-bit bus in two beats. Beat A carries the bin words and the reference, and
beat B, in the next cycle, the neighbor words. Two beats suffice because a candidate comes only every second cycle, and they halve
the broadcast wiring and the partition's candidate pins (257 with ``cand_start``).

Each partition evaluates its M masks on the candidate and registers one hit bit per mask. The resolver applies autopass and the
downscale counters to the 4 x M results, picks the winner by priority and writes a request record into the request FIFO. At the
end of each frame it writes the frame's trailer. The output stage cuts every frame's packet into chunks of at most 32 beats,
following the Open Logic description of olo_base_chunker, section Description.

Pipeline and latency
--------------------

Edge 0 is the clock edge at which the builder issues the reference queue read. The first beat of the request is at ``req_tdata``
after edge 14, within the bound of 16 cycles without output backpressure. The two spare stations are kept for wire transport that
placement may call for. Each one used moves the first beat one edge later.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Station
     - Place
   * - 0
     - Reference queue read issued
     - memory 8
   * - 1
     - Reference primitive registered (memory data after the falling edge)
     - builder channel
   * - 2
     - Read of the reference bin issued to memories 0 to 7
     - memory field
   * - 3
     - Read of the neighbor issued, bin word captured at each memory's read side
     - memory field
   * - 4
     - Neighbor word captured, beat A (checked bin words, reference) registered
     - memory field, builder channel
   * - 5
     - Beat B (checked neighbor words) registered, beat A in the partition input register
     - builder channel, partition
   * - 6
     - Beat B in the partition input register, candidate complete
     - partition
   * - 7
     - Relative times, window and ID checks of each word
     - partition
   * - 8
     - Detector pass and multiplicity registers
     - partition
   * - 9
     - Mask results in the partition output register
     - partition
   * - 10
     - Resolver input register
     - resolver strip
   * - 11
     - Autopass and downscale
     - resolver strip
   * - 12
     - Priority resolution
     - resolver strip
   * - 13
     - Record written into the request FIFO
     - resolver strip
   * - 14
     - Output register, first beat at ``req_tdata``
     - east edge

Memory read data is valid only after the falling edge, so it has half a cycle to reach its capture register. Every capture
register and its tag check are therefore placed at the memory's read pins. The downscale counter at edge 11 is a one-cycle loop
of increment, compare and reload by design.

Throughput and flow control
---------------------------

A frame lasts 6.4 us, which is 665 cycles of 9.62 ns. Every ingress accepts one beat per cycle while its frame is admitted, so a
packet can use the whole frame. The builder needs two reads from each memory's read port per candidate, and takes one candidate
every two cycles without a bubble between frames. It therefore keeps up with 332 reference primitives in a frame. With frames of
at most 332 references and the streams aligned, the queue peaks when one frame's 332 entries wait while the next frame arrives at
one per cycle and drains at one per two cycles, at 332 + 166 = 498 of its 512 entries.

The builder issues a token for every candidate and for every frame end. A token is issued only against a credit, that is a
reserved place in the request FIFO. The builder starts with 16 credits, one per FIFO entry. A credit comes back when the resolver
consumes a candidate that gives no record, and when an entry moves from the FIFO to the output stage. With ``req_tready`` high the
credit loop is about 11 cycles, so about six credits are in use at the full candidate rate and the rest cover frame ends.

Because frame ends need credits too, output backpressure cannot overflow the FIFO with trailers, and a quiet reference detector
still gets one trailer per frame in order. When ``req_tready`` is held low the FIFO fills and the builder stops. The builder then
releases no slot, the next header waits on every stream, and in the end the input streams stop. No record and no trailer is
dropped or repeated.

``req_tready`` drives the load enable of the two-entry output stage directly, within its port budget, so the stage neither repeats
nor drops a beat. ``ring_out_ready`` works the same way on the ring output. Every other input lands in a register next to its pin
and every output comes from a flop.

Frame slots, tags and clearing
------------------------------

Frame F uses slot F[0] of every detector memory, and its words carry the tag F[3:0]. A word is a hit only when its tag matches the
frame being read and its count is not zero. Empty bins are not written, so a slot keeps the words of older frames. Within one slot
the tag takes 8 values, so an old word would alias on the eighth reuse of its slot unless it has been cleared before.

After a core reset each ingress clears both slots of its memory (512 writes) before it accepts a beat. After that, every reuse of
a slot clears one 32-bin segment of it while the new frame is written, in write cycles that folding does not use, and skips the
bins that the new frame has already written. Each slot has its own segment counter, so the eight segments of a slot are cleared
in any eight reuses, before a tag can alias. The stream closes the frame only once the segment is clear.

The clearing fits in the frame. Folding writes at most one word per bin, that is 256 writes in a 665-cycle frame, which leaves at
least 409 write cycles for the 32 clearing writes. In frames of 665 cycles a header therefore waits only for the builder to
release its slot. Clearing the segment before admission instead would add 32 cycles to every frame, a 697-cycle period, which at
the required rate is 2.1 cycles per candidate and stalls every input.

The builder releases a slot right after it issues the last queue read of that frame, and a frame without reference primitives
when its count is popped. The streams therefore run at most two frames apart, and no slot is written while the builder still
reads it.

Error handling
--------------

The receivers are not reset with the block. After a core reset and the memory clear, each stream discards beats up to and
including its first ``tlast``. A stream then takes a header H as its first frame only when its previous header was H - 1, and
holds it until all eight streams have found theirs. All streams start at the highest of the eight, and a stream that is behind
drops packets until it reaches it.

After the start, a stream admits the expected frame E. A header behind E drops its packet. A header ahead of E is taken only when
the stream's previous header was H - 1, or when H = E + 1 and the previous packet was dropped, and the frames skipped are then
closed as empty. Any other header ahead of E drops its packet. A single corrupted frame number thus costs at most two packets and
never stops the trigger. The complete rules are in *Kajaani-L0TP interface*, section Frame numbers.

A primitive whose bin is lower than that of the previous accepted primitive of the packet is dropped. On the reference stream it
does not become a candidate.

Only the reference stream looks at the queue. It waits while the queue is full with entries of an older frame, because that frame
will complete and drain. When the queue is full with entries of the stream's current frame only, the stream goes on folding and
leaves the further primitives out of the queue. The queue can therefore never stop the frame that would drain it.

Every such event is counted in a register of station 0 and flagged in the trailer of the frame concerned. No event stops the
other streams, except frame numbers that go back: that stream drops its packets until they reach E again, and the others wait for
it at their slots.

Reference detector and enable
-----------------------------

Each frame takes the reference detector and the enable that ``CONTROL`` holds when the first stream admits the frame. A write
therefore applies from frame S, one more than the newest frame that any stream has opened when the write arrives, on every
stream alike. The old reference stream queues the frames below S and the new one the frames from S.

The new reference stream holds its header of frame S until the old reference stream has closed frame S - 1. Without that hold,
the new stream could already queue frame S while the old one still queues S - 1, and memory 8 would have two writers. With it,
the queue has one writer at a time and its frames stay in order. The global enable follows the same rule. A frame with the enable
off queues nothing and gets a trailer with zero counts and the ``DISABLED`` flag.

Configuration ring
------------------

The ring carries seven-byte messages: a command byte (read or write, response flag, station number), two address bytes and four
data bytes. At the pins it runs on ``ring_clk``. The ring input collector forwards a message to the core only when
``ring_in_last`` falls on the seventh byte, and drops anything else up to and including its last byte.

A message crosses to ``clk`` in a held 56-bit register, qualified by a request and acknowledge handshake through ``l0tp_sync``
synchronizers, and the response crosses back the same way. In the ``clk`` domain the ring master sends the message byte by byte
through the top registers (station 0) and the four partitions (stations 1 to 4 in ring order) and back to the ring interface.
Each station decrements the station number of a request and services it when the number reaches zero, so the four partitions are
identical and need no ID pins.

The master keeps one message in the stations at a time. A station therefore needs no backpressure and no buffer beyond one
message. The register map is in *Kajaani-L0TP interface*, section Configuration ring. Each partition reserves 64 addresses per
mask, and the address m x 64 + 17 of each mask is kept free for the upper multiplicity cut.

Clocks, resets and test
-----------------------

``clk`` (9.62 ns) and ``ring_clk`` (50 ns) are asynchronous to each other. Only the ring messages and the resets cross between
them.

Each reset is asserted asynchronously and released two edges later by an ``l0tp_reset_sync`` in its own domain. The partitions
take the core reset as a registered synchronous input from a flop in the top. While a domain is in reset, or while the memories
are cleared, no port of that domain accepts a transfer. The minimum lengths and the effect of each reset alone are given in
*Kajaani-L0TP interface*, section Clocks and resets. The design decisions behind them are these:

- The core-side ring master is reset only by the core reset. It keeps its one message in flight across a ring reset, so a message
  that has reached the stations takes effect, a write included. The master discards that message's response and takes the next
  message only afterwards, so every later response answers its own message.
- A core reset clears the ring input collector, which then counts bytes afresh. The tail of a message that was being received
  ends with ``ring_in_last`` before a seventh byte, so the collector drops it instead of taking it as a new message.
- After every core reset the request output first sends one restart record with ``req_tlast`` and ``req_tuser`` set. A chunk that
  the reset cut short on the serializer's side is thus closed, and the interrupted frame is discarded.

Scan is full scan with muxed scan flops. There are five chains. Chains 0 to 3 are on ``clk``, and chain c threads a share of the
top's flops and the single chain of partition c. Chain 4 is on ``ring_clk``. No chain mixes clock domains, so no lockup latch is
needed. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``l0tp_clock_gate``, and their test enable keeps the gated
clocks running during shift. In test mode (``scan_mode`` high) each reset synchronizer passes its pin straight to the reset tree,
so the tester controls every asynchronous reset. In the ``shift`` mode both clocks run at 40 ns (25 MHz).

Floorplan and clocking
----------------------

The floorplan follows the data flow from west to east: the ingress strip at the primitive pins, the memory field with nine
memories in three columns of three turned R270, the builder channel with the 256-bit candidate trunk, the partition column and the
resolver strip at the request pins. Memory 8 sits in the middle of the east column beside the builder channel. The regions, the
pin placement and the track budgets are derived in *Top-level floorplan*, and the partition's port budgets in *Partition port budgets*.

.. list-table:: Main sizes and margins
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Derivation and margin
   * - Die
     - 2,980 x 2,340 um, 6.97 mm2, aspect 1.27
     - 0.03 mm2 below the 7 mm2 outline; the plan's 2,290 um height grew by 50 um to widen the row gaps (*Top-level floorplan*)
   * - Regions, west to east
     - 160 + 1,490 + 240 + 704 + 150 = 2,744 um at least
     - the width that the partition leaves is shared among the column and builder channels (*Top-level floorplan*)
   * - Memories
     - 9 x 683.1 x 416.54 um = 2.56 mm2
     - 37.5% of the die
   * - Memory field
     - 3 x 416.54 + 2 x 120 = 1,490 um wide, 3 x 683.1 + 2 x 70 = 2,189 um high
     - about 100 um for the north and south margins
   * - Partition
     - 704.26 x 337.28 um = 0.238 mm2, from its synthesis at 4 masks
     - 135,750 um2 of cells with scan flip-flops fill 60% of the 693.22 x 326.40 um core
   * - Partition column
     - 4 x 337.28 + 3 x 100 = 1,649 um high at most
     - channels at most 100 um, as the specification allows
   * - Candidate trunk
     - 256 nets in the 240 um builder channel
     - about 780 vertical tracks on met2 and met4, a third of them used
   * - Clock insertion
     - partition 1.5 ns + top trunk to the partition pin 2.5 ns = 4.0 ns
     - 3.0 ns below the 7.0 ns cap
   * - Clock skew
     - at most 0.7 ns over every flop and memory clock pin of both levels
     - measured flat by the project's own script
   * - Memory read (estimate)
     - half cycle 4.81 ns, read delay taken as 2 x 0.53 ns = 1.1 ns, setup uncertainty 0.3 ns
     - about 3.4 ns left for the wire, the capture register's setup and the clock difference between memory and register
   * - Static IR drop
     - 2.0% at the top + 1.0% in a partition = 3.0%
     - 36 mV and 18 mV at 1.80 V
   * - Memory power (estimate)
     - 9 x 5 mW = 45 mW
     - the figure the IR-drop analysis uses

The clock pin is at the southwest corner, while the partitions and the request registers lie to the east. The partition's tree is
built first, and the top's tree reaches each partition clock pin early by the partition's insertion delay. The flat insertion
delay and skew across both levels are measured by the project's own script.

The memory read delay is taken at twice the typical figure because the kit's cells slow down about twofold from the typical to
the slow corner, while sign-off only derates the typical-only Liberty by 10%. The largest read delay in the typical table is
0.53 ns. Every address, mask and control input of a memory is driven by its own strong driver at the pin. Pins that still miss
the kit's 0.04 ns transition limit at the slow corner are listed under the sign-off's macro-pin cases with the SDC's own limit.

Partitions route on met1 to met4. The top routes signals on met1 to met4 and uses met5 for power and the clock trunk. Because the
memories are turned R270, their met4 supply bands run east and west, parallel to met5, so the top's met5 straps are placed over
the four bands of each memory, found from the LEF's pin shapes.

Late change
-----------

The upper multiplicity cut adds a 4-bit maximum per detector and mask, against pile-up. It comes as an ECO on the partition and
uses the reserved register m x 64 + 17 of each mask, four bits per detector. Each detector's multiplicity sum is already a
register of its own, so the cut compares against that register and leaves the pipeline as it is.

The partition's outline and pins and the top's placement stay frozen, and the one changed partition serves all four instances.
The frozen design's RTL and scripts stay unchanged so that make rebuilds its database. The ECO is a script on that database, with
its RTL change as a patch that make applies to a copy, and it has its own sign-off configuration with the frozen limits. It must
pass sign-off against those limits, match the frozen partition's pin and outline geometry exactly, and change at most 10% of the
partition's instances.
