Design review
=============

The plan was worked through with concrete cases before any design work, and each fault below comes with the case that shows it
(DR-1 to DR-12). A second pass over the plan added six cases (R2-1 to R2-6). Every fix is part of *Kajaani-L0TP specification*
and *Kajaani-L0TP interface*. A review of the first sign-off at 4 masks added seven findings on the implementation (R3-1 to
R3-7), each covered by a run in ``runs/``. The partition's placement plan for the upper multiplicity cut (*Top-level
floorplan*, *Partition placement plan*) was reviewed in the same way, with cases from its layouts (R4-1 to R4-7).

The last column tells whether the run that covers a finding has passed. Testbench runs are named by their test name
(``+test=``), and all twelve pass in ``signoff run --only bench`` at both levels. A finding whose cover is a layout run takes its state from
sign-off's items on the top at 4 masks (placement, grid, routing, slack, clocks and electrical) and from the project's floorplan
and clock-tree checks, as the README gives them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - ``req_tready`` only reaches a flop, so at the edge where record A moves the output register cannot know it. It repeats A,
       or drops it when ready falls. ``ring_out_ready`` has the same fault.
     - serious
     - Each ready input drives the load enable of a two-entry output stage directly, within its port budget. Every other input
       lands in a flop and every output comes from one.
     - backpressure, workload, ring
     - passed
   * - DR-2
     - A reference packet of 600 primitives fills the 512-entry queue. Holding the stream keeps its ``tlast`` out, so the frame
       never completes and the queue never drains. Gating every stream on queue room also hangs frames of 300.
     - serious
     - Only the reference stream waits for the queue, and only while it is full with an older frame. Full with its current
       frame, the stream keeps folding, leaves the extra primitives out of the queue, counts them and flags the trailer.
     - overflow
     - passed
   * - DR-3
     - With ``req_tready`` low, D candidates in flight and one trailer overflow a D-entry FIFO. A quiet reference sends trailers
       that nothing throttles, and a frame without reference primitives has no last read to release it.
     - serious
     - A frame end is a token that takes a FIFO credit like a candidate. A frame with no reference primitives is released when
       its count is popped.
     - backpressure
     - passed
   * - DR-4
     - A core reset in mid-packet lets one ingress take a primitive as its header while another starts at the next frame, and the
       detectors stay paired with the wrong frames. Resetting one half of the ring crossing makes a message be applied twice.
     - serious
     - After a core reset each stream discards beats through its first ``tlast``, and all streams start at one agreed frame.
       Either reset clears both halves of the crossing, and ``ring_in_ready`` stays low until both domains are out of reset. A
       message is never replayed (see also R2-3).
     - reset_core, reset_ring, reset_min
     - passed
   * - DR-5
     - Stream 0 is in frame 10 and stream 3 in frame 9 when the reference moves from 0 to 3. Applied at each stream's own
       boundary, both queue frame 10, memory 8 has two writers and every later frame is read one slot off.
     - serious
     - The change applies from frame S, one more than the highest frame opened on any stream. The old reference queues the
       frames below S and the new one the frames from S. The global enable follows the same rule.
     - refchange
     - passed
   * - DR-6
     - A 480-bit candidate needs about 92% of the 520 vertical tracks of a 160 um builder channel before pin access, power and
       logic, and 481 pins take 78% of the met3 tracks on a 420 um partition edge.
     - serious
     - The candidate goes in two beats on a 256-bit bus, since one comes only every second cycle, and the channel is 240 um
       (about 780 tracks). The partition collects both beats without added latency.
     - global route of the top, workload (latency)
     - passed
   * - DR-7
     - Turned R270, the memories' met4 supply bands run parallel to met5, so a regular met5 strap pattern misses them and leaves
       all nine memories unsupplied. Their control and read-address pins also land on three sides.
     - serious
     - Met5 straps are drawn over the four bands of each memory, placed from the LEF's pin shapes, and the read address is
       budgeted to the south, west and east pins.
     - the top's sign-off grid check, floorplan check (orientation)
     - passed
   * - DR-8
     - With about 4 ns of clock insertion, a request register launching at 4.2 ns misses a 4.8 ns output delay counted from the
       ``clk`` pin by 0.54 ns.
     - minor
     - None. Port budgets count from the mean clock arrival at the registers, as for every block on the chip's balanced tree,
       and the serializer's flops are on that tree. The integration notes state this, and the project's skew script reports the
       arrival at the output registers.
     - the top's sign-off timing check (port budgets), skew script
     - passed
   * - DR-9
     - The 64-bit words of six memories and their addresses exceed the 354 met3 tracks that cross the east column.
     - minor
     - Tags are checked at each memory's read side, so 28-bit words cross. The floorplan keeps a track budget of the row gaps,
       met1 included.
     - global route of the top (memory field congestion)
     - passed
   * - DR-10
     - From typical to slow the kit's cells slow about twofold, so a 10% derate gives a read delay of 0.58 ns instead of about
       1.1 ns. No buffer meets the 0.04 ns transition limit on the 198 address and mask pins at the slow corner.
     - minor
     - The read path is closed with twice the typical read delay and all memory timing is marked as an estimate. Each memory input
       has its own strong driver at the pin, and the remaining pins are listed as macro-pin cases.
     - the top's sign-off timing check (slow corner, read capture) and electrical checks
     - timing passed, electrical open
   * - DR-11
     - A reference at bin 0, fine time 20 has its nearer hit 3 ns earlier in bin 255 of the previous frame, which is not kept.
       About 0.4% of uniformly spread references lose their nearer neighbor.
     - minor
     - None. The previous slot may already be reused and the next frame is not complete. The neighbor stays inside the frame
       and the specification states the loss.
     - masks (references at bins 0 and 255), reference model tests
     - passed
   * - DR-12
     - With one segment counter per ingress, slot 0 is only ever cleared in segments 0, 2, 4 and 6, and an old word aliases on the
       eighth reuse.
     - serious
     - Each slot keeps its own segment counter.
     - scrub
     - passed
   * - R2-1
     - When the reference detector changes, the old reference A is still writing frame N into memory 8 while the new reference B
       already writes N + 1 = S, so the queue has two writers.
     - serious
     - The new reference stream holds its header of frame S until the old one has closed frame S - 1.
     - refchange
     - passed
   * - R2-2
     - Clearing a segment before admitting the next header adds 32 cycles to each 665-cycle frame. The period becomes 697 cycles,
       2.1 cycles per candidate, and every input stalls at the required rate.
     - serious
     - The segment is cleared while the frame is written, in write cycles that folding does not use, skipping bins already
       written. The frame closes only once the segment is clear, and admission waits only for the builder's release.
     - workload (input stalls, candidate interval), scrub
     - passed
   * - R2-3
     - After a ring reset alone, the response of an old message answers the next read.
     - serious
     - The core-side ring master is reset by the core reset only, keeps one message in flight, and discards the response of a
       message that the ring reset orphaned. A write that has reached the stations takes effect.
     - reset_ring, reset_min
     - passed
   * - R2-4
     - After a core reset alone, the tail of a ring message is taken as a new message.
     - serious
     - The ring side forwards a message only when ``ring_in_last`` falls on the seventh byte, and drops anything else up to and
       including its last byte.
     - reset_core, ring
     - passed
   * - R2-5
     - A core reset within a chunk joins it to the next chunk, so the serializer sees a chunk of 52 beats.
     - serious
     - After every core reset the block first sends one restart record with ``req_tlast`` and ``req_tuser`` set. The interrupted
       frame is discarded.
     - reset_core, chunks
     - passed
   * - R2-6
     - One frame number far ahead on one stream makes that stream close every frame up to it as empty, one frame period each,
       which stops the trigger for hours.
     - serious
     - A first frame number, or a header ahead of the expected one, is taken only when the same stream's previous header was one
       less, or, for E + 1, when the previous packet was dropped.
     - errors
     - passed
   * - R3-1
     - The top's rtl check finds 109 registers that differ from the RTL: the upper triangle of ``u_req_resolver.ahead_q`` and
       the winner index behind it, while the equivalence checker proves the netlist equal to the RTL.
     - serious
     - The unpacked array ``ahead_q`` was read as a memory and mapped into two wide words, so the check paired the netlist's
       flip-flops with wrong bits. The RTL now stores the 120 pairs in one packed vector. Nothing was merged or retimed.
     - top sign-off (rtl), *Top level: register pairing of the priority order*
     - passed (top sign-off, rtl 6 of 6)
   * - R3-2
     - One pin of the top over the slew limit, ``rebuffer40640/A`` at 0.563 ns against 0.5 ns.
     - serious
     - A detailed route in the candidate trunk 34% longer than its global route, with coupling that the estimate from wire
       values leaves out. The second repair now estimates slew, load and setup from the extraction rules, and a last repair
       runs on the extracted detailed routes.
     - top sign-off (electrical), *Top level: the last slew misses in the candidate trunk*
     - passed (top sign-off, electrical 19 of 19)
   * - R3-3
     - The partition's ``cand_data`` and ``ring_out_valid`` need 5.70 and 5.83 ns of the top on ``u_mask_eval_3`` against
       5.5 ns, and ``scan_out`` needs up to 14.3 ns against 10 ns in shift mode.
     - serious
     - The port buffers now stand at their pins (largest pin load 0.216 to 0.014 pF), and every budget is the top's measured use
       in the worst of the four places plus 0.6 ns (*Partition port budgets*). The top's setup repairs read a budgeted view of
       the partition, whose input setup times and output delays leave the top exactly its budgets.
     - ``make check-port-budgets`` on the sign-off extraction, both modes and corners
     - closed: every port group holds in all four places (``make check-port-budgets``, commit 435202e)
   * - R3-4
     - The top places 52,766 cells against 30,931 after synthesis, and no record says what the layout stages added.
     - minor
     - ``make cell-kinds`` splits the placed cells by kind and stage. The planned sizes in the specification follow it. Buffers
       that only repeat the buffer beside them are taken out before global routing; the repair passes of timing-driven
       placement stay, since placing without them doubled the later repair and the router's violations.
     - *Top level: placed cells by kind and by stage*
     - recorded
   * - R3-5
     - The top's clock-pin slew is 148 ps against 150 ps and the skew through both levels 0.581 ns against 0.7 ns, with little
       margin for later changes.
     - minor
     - Both trees aim at 0.15 ns of slew at the slow corner. The margins are stated in the clock-tree record.
     - sign-off (clocks) of both levels, ``make check-clock-tree``
     - passed (margins in the clock-tree record)
   * - R3-6
     - ``make signoff`` does not exist, so no single run shows the whole block signed off from a clean checkout.
     - serious
     - ``make signoff`` builds every level to GDS, runs a whole sign-off of each, partition first, then every own check, and
       fails unless all pass.
     - *Sign-off from a fresh clone*
     - run, see *Sign-off from a fresh clone*
   * - R3-7
     - CI never ran end to end from a clean clone.
     - minor
     - ``.ci/run`` was run from a fresh clone with an empty home folder, and its time is recorded.
     - *Continuous integration from a fresh clone*
     - passed
   * - R4-1
     - Release 1.0's partition was placed by global placement alone. Its output stations gather in the eastern rows by the hit
       pins, those rows are full, and the ECO's fields stood 100 um away in rows whose met3 was 80 to 100% full: 5,979 router
       violations at best.
     - serious
     - The place stage keeps a room of 6 rows by 174 sites at each detector's output stations, held by placement blockages
       until the fill, with the stations fixed along its edges during global placement.
     - *Partition: placement plan and rooms for the ECO*; ``make eco-mask_eval``; ECO sign-off of both levels
     - passed: the ECO routes with no violation, 503 of its 614 cells in the rooms, ``SIGNOFF PASS`` of both ECO
       configurations (commit cb58dfe)
   * - R4-2
     - A plan by data flow in detector columns, every register fixed in its tile, cuts the read-back and the write data across
       every column: 34% more wire at placement, and global routing asks 130% of the tracks and stops.
     - serious
     - Not used: the placer keeps its own order, and the plan fixes only the rooms and the output stations.
     - *Partition: placement plan and rooms for the ECO* (detector columns)
     - recorded
   * - R4-3
     - The global placer closes a region to every cell outside it (GPL-9040), so detector blocks as regions must take the
       read-back, the station and the shared logic as well: 76% more wire and 157% of the tracks asked.
     - serious
     - Not used, as R4-2. Regions would also bind the repairs' and the tree's new cells, which join none.
     - *Partition: placement plan and rooms for the ECO* (detector blocks)
     - recorded
   * - R4-4
     - A room's blockage over the well taps in its rows fails the placement check (DPL-0033).
     - minor
     - Each room is held by one blockage per gap between the fixed cells of a row.
     - ``make mask_eval-place`` (check_placement)
     - passed
   * - R4-5
     - The room is found from a first placement; if a detector's output stations spread over the partition, its room stands by
       none of them, and the rooms of detectors whose stations lie close together would overlap.
     - minor
     - The room is centred on the mean of its 20 stations, which stay fixed round it in the final placement; rooms are stacked
       10 rows apart in the order of their stations. The stage logs each room, and the ECO counts the new cells in the rooms.
     - ``make mask_eval-place`` (room log), ``make eco-mask_eval`` (cells in the rooms)
     - passed: 503 of 614 new cells in the rooms
   * - R4-6
     - The fill puts decap cells in the released rooms and beside padded cells; a mirrored ``and2_0`` against a ``decap_3`` or
       ``decap_4`` breaks npc.2 (three places).
     - serious
     - ``flow/mask_eval/fill.tcl`` swaps every decap cell beside a padded cell for fill cells, in the route and ECO stages. The
       ECO takes every fill cell out before it places, so the rooms are free again.
     - partition sign-off (drc), both levels
     - passed (partition drc 3 of 3, commit cb58dfe)
   * - R4-7
     - The routed partition was to keep every 20 um bin of met2 and met3 under 85% of its tracks; met3 holds 60 to 90% in
       most bins, from the logic's own wire, and no plan tried lowered it below the aim.
     - minor
     - None: met3's worst bin went from 94.1% to 93.6% and the bins above 85% from 86 to 46; the ECO routes regardless.
     - ``make mask_eval-route-usage``
     - open (met3 above the aim in 46 bins)
