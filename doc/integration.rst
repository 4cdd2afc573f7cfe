Integration notes
=================

Kajaani-L0TP is the Level-0 trigger-decision block of the trigger ASIC. It sits beside the link receivers and the clock cleaner at
the die's southwest corner, takes the eight primitive streams from the receivers on its west edge and sends request records to
the readout serializer, across the die, from its east edge. The block is 2,980 x 2,340 um and is delivered as one hard macro
(``l0tp_top``) that contains four placed copies of the partition ``mask_eval`` and nine memories.

Port functions and protocols are specified in *Kajaani-L0TP interface*. These notes give what you need to place, connect, time,
test and supply the block.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Ports
     - Edge
     - Clock
     - Budget
     - Sign-off environment
   * - ``prim<d>_tdata``, ``prim<d>_tvalid``, ``prim<d>_tlast`` in, ``prim<d>_tready`` out
     - west
     - ``clk``
     - 4.3 ns
     - driven by ``sky130_fd_sc_hd__buf_4``, 10 fF load
   * - ``req_tdata``, ``req_tvalid``, ``req_tlast``, ``req_tuser`` out, ``req_tready`` in
     - east
     - ``clk``
     - 4.8 ns
     - driven by ``sky130_fd_sc_hd__buf_4``, 20 fF load
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_last`` in, ``ring_in_ready`` out
     - south
     - ``ring_clk``
     - 20 ns
     - driven by ``sky130_fd_sc_hd__buf_2``, 10 fF load
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_last`` out, ``ring_out_ready`` in
     - south
     - ``ring_clk``
     - 20 ns
     - driven by ``sky130_fd_sc_hd__buf_2``, 10 fF load
   * - ``scan_en``, ``scan_mode``, ``scan_in[4:0]`` in, ``scan_out[4:0]`` out
     - south
     - shift, 40 ns
     - 10 ns
     - driven by ``sky130_fd_sc_hd__buf_2``, 10 fF load
   * - ``clk``
     - south, at the west corner
     - 
     - 
     - 
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - 
     - 
     - 

The ring and scan pins sit on the south edge near the clock corner. Every output is driven by a flop, and every data input lands
in a flop next to its pin. The two ready inputs are the exception: ``req_tready`` and ``ring_out_ready`` drive the load enable of
a two-entry output stage beside their pins, so that no beat is repeated or dropped.

Port budgets
~~~~~~~~~~~~

A budget is the part of the period that belongs to your side of the port, for inputs and outputs alike. An input must be stable at
the pin no later than its budget after the clock edge, and an output leaves the budget for the path from the pin to your capture
register. Hold is checked with zero delay outside the block.

Budgets count from the mean clock arrival at the registers, not from the ``clk`` pin. This is the convention for every block on
the chip's balanced clock tree, and the serializer's and the receivers' flops are on that same tree. Counted from the ``clk`` pin
instead, the block's clock insertion delay would take the request output budget away. Balance the chip tree so that the
serializer's and the receivers' flops see the same mean arrival as the block's port registers. The project's skew script reports
the measured arrival at the request output registers.

Clocks
------

``clk`` runs at up to 104 MHz (9.62 ns) and enters at the single clock pin at the southwest corner. Inside the block the
insertion delay is at most 7.0 ns to every flop and memory clock pin, with at most 0.7 ns skew across both levels.

The memories launch their read data at the falling edge of ``clk``, and the read paths have half a cycle. The block's timing
assumes a 50% duty cycle, so any duty-cycle error of the clock that you deliver comes straight off the margin of those paths.

``ring_clk`` runs at up to 20 MHz (50 ns) and has no phase relation to ``clk``. Inside the block only the ring crossing and the
reset synchronizers join the two domains.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, asserted asynchronously and released
through synchronizers inside the block. You can assert either one alone, at any time. Keep both clocks running while a reset is
low, and hold each reset for at least its minimum length from *Kajaani-L0TP interface*, section Clocks and resets.

Note these effects at the chip level:

- ``prim<d>_tready`` stays low until the memories are cleared (*Kajaani-L0TP interface*, section Clocks and resets).
- The receivers are not reset with the block. After the memory clear each stream discards its first packet, or the rest of the one
  in progress, and must then send two packets with consecutive frame numbers before it starts. The block starts only when all
  eight streams have done so. A stream that sends nothing keeps the whole block from starting.
- A stream whose frame numbers go back drops its packets until they reach the frame that it expects again, and the other streams
  wait for it at their slots. A core reset does not shorten this.
- After every core reset the first beat on ``req_tdata`` is a restart record, a one-beat packet with ``req_tlast`` and
  ``req_tuser`` set. The serializer should close any chunk in progress there and discard the interrupted frame.
- A core reset loses a ring message that has reached the stations without a response. The ring master outside the block needs a
  time-out.
- A ring reset cuts off a response in progress without ``ring_out_last``.

Scan
----

The block has full scan with muxed scan flops in five chains. Chains 0 to 3 are on ``clk`` and chain 4 on ``ring_clk``. No chain
mixes the two clocks, so the block holds no lockup latch. If you join chain 4 to a ``clk`` chain at the chip level, add a lockup
latch between them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Function in test
   * - ``scan_en``
     - Shift enable
   * - ``scan_mode``
     - Test mode. Each reset pin then drives its reset tree directly, bypassing the synchronizer, so the tester controls every
       asynchronous reset.
   * - ``scan_in``, ``scan_out``
     - Chains 0 to 4, chain c of 0 to 3 passing through partition c

The clock gates' test enable is driven in test, so the gated clocks run during shift. Shift both clocks at 25 MHz (40 ns). The
scan ports are timed with 10 ns budgets against that clock. Hold ``scan_en`` and ``scan_mode`` low in functional mode.

Power and layers
----------------

The block has one supply pair, the nets ``VDD`` and ``VSS`` at its pins. The memories' own supply pins, ``vccd1`` and ``vssd1``,
and the partitions' ``VDD`` and ``VSS`` are joined to them inside the block. Its grid uses met4 straps outside the memories and
met5 straps over the whole block, and its supply pins are on met5. Connect the chip grid to them.

The static IR-drop budget inside the block is 3% of the supply: 2.0% for the top level and 1.0% inside a partition. The sign-off
analysis feeds each supply at the block's met5 pins, so the drop of the chip grid up to those pins comes on top of the 3%. The
analysis takes 5 mW for each memory, 45 mW for the nine, which is an estimate.

Signals are routed on met1 to met4, and met5 carries the grid and the clock trunk. Route no chip signal over the block.

Hand-off views
--------------

The block is handed over as one folder per level, ``l0tp_top`` for the block itself and ``mask_eval`` for the partition that it
holds. You need the partition's views only to read or rebuild the top. Every view is taken from the final routed database of
its level, and ``MANIFEST.txt`` beside the two folders lists each file with its size and SHA-256 sum and the commit that it was
built from (``-dirty`` where the checkout had changes).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (``LEVEL`` is ``l0tp_top`` or ``mask_eval``)
     - Contents and use
   * - ``LEVEL.gds``
     - Layout. The top's GDS contains the partitions and memories merged, so it is the only layout that you place.
   * - ``LEVEL.lef``
     - Abstract with signal and supply pins. The top's abstract blocks met1 to met5 over the whole outline, because no chip
       signal may cross the block.
   * - ``LEVEL_CORNER.lib``
     - Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, for timing the chip with the block as one cell
   * - ``LEVEL_CORNER.spef``
     - Extracted parasitics with the kit's maximum RC rules at ss_100C_1v60, nominal at tt_025C_1v80 and minimum at
       ff_n40C_1v95, for timing the block's netlist in the chip
   * - ``LEVEL.v``
     - Gate-level netlist without taps, fill and decap cells, for simulation and flat timing
   * - ``l0tp_top.pg.v``
     - The same netlist with the supply connections, for LVS and power analysis
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and the scan shift mode, for timing the block's netlist

Each Liberty file is a timing model that the router's timing model writer (``write_timing_model``) derives from the final
database. Each corner is written in a session of its own, so that the fast model contains fast delays only and hold misses at
the chip level stay visible. The model is written with the clock tree built, so it carries the clock insertion delay to the
registers, and from the functional constraints without port drivers, because you drive the pins with cells of your own.

The SDC files are the project's constraints as the router reads them on the final database, with propagated clocks and the
parasitics of the slow and the fast corner, and written back with ``write_sdc``. Each port budget in them is a plain number
against the clock pin of the register nearest the mean clock arrival (``-reference_pin``), which is how the budgets in
`Port budgets`_ count. The files source nothing, and the build fails if one contains a ``source`` line or a path in ``/opt``.

Building the views
~~~~~~~~~~~~~~~~~~

``make handoff`` builds both folders under ``build/handoff/`` from the final layouts, building those first where they are out
of date, and checks every view. It fails if a view is missing or empty, if the folder holds a file that is not a view, or if
an SDC file does not stand alone, and it writes ``MANIFEST.txt`` only when every check passes. Once the layouts are built,
the views take about half a minute.

The same target hands off a changed partition and the top that holds it. Name their build folders and an output folder of
their own; ``make eco-handoff`` does so for the upper multiplicity cut, whose partition views come from the ECO layout and
whose top keeps its frozen layout, and writes them under ``build/handoff-eco/``::

    make handoff HANDOFF_OUT=build/handoff-eco HANDOFF_PARTITION=build/eco/mask_eval \
      HANDOFF_PARTITION_DB=build/eco/mask_eval/eco.odb HANDOFF_PARTITION_GDS=build/eco/mask_eval/eco.gds \
      HANDOFF_TOP_GDS=build/eco/l0tp_top/l0tp_top.gds

``HANDOFF_PARTITION_DB``, ``HANDOFF_TOP_DB``, ``HANDOFF_PARTITION_GDS`` and ``HANDOFF_TOP_GDS`` name the final databases and
layouts where they differ from the names of the frozen build (``final.odb`` and ``final.gds`` in the partition's folder,
``7_final.odb`` and ``l0tp_top.gds`` in the top's).

Upper multiplicity cut
----------------------

The ECO adds the register ``MAX_MULT`` at m x 64 + 17 of every local mask (*Kajaani-L0TP interface*). It keeps the
partition's outline, pins and pin order and the top's placement, so the block's ports, abstract and budgets do not change.
``MAX_MULT`` resets to zero, and at zero the block triggers exactly as the frozen design, so configuration software written for
the frozen design needs no change. In release 1.0 the ECO's layout did not close, and only the frozen design's views were
handed off (*Release 1.0*). From release 1.1 the ECO is signed off on the partition laid out with room for it (*Release 1.1*):
``make handoff`` writes the frozen design's views and ``make eco-handoff`` the ECO's.

Typical-only memory model
-------------------------

The kit provides the memory's Liberty for the typical corner only (tt, 1.80 V, 25 C). Sign-off applies it at every corner with a
10% derate. The kit's cells slow down about twofold from typical to slow, so the design closes the memory read paths with twice
the typical read delay (about 1.1 ns) instead.

Every figure that involves a memory is therefore an estimate: slack on paths to and from memory pins at the slow and fast
corners, transition at the memory inputs, and the memories' power. Every port of the block is registered at its pin, so no port
arc in the block's Liberty passes through a memory, and the port timing that you see at the chip level does not rest on the memory
model. Memory inputs that miss the kit's 0.04 ns transition limit at the slow corner are listed in the block's sign-off as
macro-pin cases.
