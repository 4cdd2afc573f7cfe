Top-level floorplan
===================

The top follows its data flow from west to east. Primitive streams enter on the west edge, are folded into nine memories in
the memory field, leave it as checked words for the candidate builder, cross to the four partitions on the candidate trunk, and
return as mask results to the resolver, which drives the request pins on the east edge. The clock enters at the west end of the
south edge, where the ring, scan and reset pins also sit.

The flow builds the floorplan in four stages, each a script in ``flow/l0tp_top/`` that writes an ODB and a DEF to
``build/l0tp_top/``: ``floorplan.tcl`` (``1_floorplan``), ``power_grid.tcl`` (``2_power_grid``), ``scan.tcl`` (``3_scan``) and
``place.tcl`` (``4_place``). Every size and margin that the scripts and the floorplan check use is in
``flow/l0tp_top/settings.tcl``. The scripts find the memories, the partitions and the supply bands by query, so you change the
floorplan there and not in the scripts. Run the stages with ``make l0tp_top-place``.

Outline
-------

The die is 2,980 x 2,290 um (6.82 mm2, 1.30:1), with the core 10 um inside it. The height comes from the memory column: three
memories of 683.1 um and two row gaps of 69.0 um take 2,187.3 um, and about 40 um of margin above and below carries east-west
wiring. The width is 1.3 times the height, and the regions below fill it.

.. list-table:: Regions from west to east
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - Ingress strip
     - 160
     - Stream pins and their registers, ingress units of the west column, ring interface and reset synchronizers at the south end
   * - Memory field
     - 3 x 416.54 and two column channels
     - Nine memories in three columns of three, each ingress unit at its memory's write side, each read port at its read side
   * - Column channels
     - at least 120, now 169 each
     - Read ports of the column to the west, ingress units of the column to the east
   * - Builder channel
     - at least 240, now 289
     - Read ports of the east column, reference queue, builder, candidate register and the 256-bit candidate trunk
   * - Partition column
     - the partition's width, now 770.04
     - Four partitions in one orientation (R0), stacked with channels of at most 100 um
   * - Resolver strip
     - at least 150, now 152.72
     - Resolver, request FIFO, chunker and output stage beside the east pins

The column channels and the builder channel have the widths of the plan as their least widths. Whatever the partitions leave
beyond the 150 um resolver strip is shared equally among these three channels. With 120 um column channels a trial global route
left 8% of the die over its capacity, up to 232% at the mouth where the west column channel meets the first row gap. With the
same netlist and 180 um channels it left none. If the
partitions grow beyond 150 um wider than their present 770 um, the floorplan stage stops with an error.

Memories
--------

Every memory is turned R270. The write port (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``) then faces west and the read data
(``dout1``) east. ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` lie on the north edge, ``csb1`` and ``addr1[6:2]`` on the south
edge, ``addr1[8:7]`` on the west edge, and ``clk1`` and ``addr1[1:0]`` on the east edge.

.. list-table:: Memory slots
   :header-rows: 1

   * - Row (south edge, um)
     - West column
     - Middle column
     - East column
   * - North (1,553.30)
     - ``u_mem_2``
     - ``u_mem_5``
     - ``u_mem_7``
   * - Middle (801.20)
     - ``u_mem_1``
     - ``u_mem_4``
     - ``u_mem_8`` (reference queue)
   * - South (49.10)
     - ``u_mem_0``
     - ``u_mem_3``
     - ``u_mem_6``

Each top edge sits 0.8 um above a multiple of 6.9 um, the global router's cell size, because columns of these memories routed
with that offset and overflowed with offsets of 2.5 and 3.6 um. The row pitch is therefore the memory height and the planned
70 um gap rounded down to a multiple of 6.9 um: 752.1 um (109 x 6.9), which leaves row gaps of 69.0 um. The column is centred
on the core, which leaves 38.2 um below the south row and 43.0 um above the north row.

Partitions
----------

The partitions are stacked in index order from the south, all in R0, with the candidate pins facing the builder channel and the
mask results facing the resolver strip. The west edge of the column sits on a 0.92 um step and each partition on a 2.72 um step,
so that the partition pins land on the top's routing tracks. The stack pitch is rounded down to the row height, which gives
channels of 97.92 um, and the stack is centred on the core.

Keep-outs, blockages and register strips
----------------------------------------

Rows are cut 5 um around every macro, so no cell lies closer to a macro than that. The row gaps and the margins of the memory
field carry all the east-west wiring across the field, so their middles are covered by soft placement blockages. A band of
15 um along each memory edge stays open for the drivers of the control and address pins there. The channels between partitions
are covered by soft blockages too. The blockages are soft because hard ones would make the well taps under them illegal.

The registers of each ingress unit are held in a 60 um strip along the west edge of its memory, and the registers of each read
port (``u_cand_builder.g_port[k]``) in a 60 um strip along the east edge of memory k. The read data leaves the memory after the
falling edge and has half a cycle to reach its capture register, and the read ports missed that by up to 0.06 ns when they were
left free.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - West
     - 280
     - Eight streams of 35 pins, each in a window at the height of the memory or corridor that it feeds
   * - East
     - 68
     - Request stream
   * - South
     - 38
     - ``clk`` between 20 and 30 um from the west corner, then resets, ring and scan ports up to 400 um
   * - North
     - 0
     -

Horizontal pins are on met3 and vertical pins on met2. Even the west edge uses only 8% of its 3,336 met3 tracks.

Track budgets
-------------

Signals use met1 to met4. met5 carries power and the clock trunk.

The memories block met1 to met4, so the east-west wiring across the memory field runs in the two row gaps and the two margins,
on met1 and met3. Followpin rails take about two of the eight met1 tracks of every row in them.

.. list-table:: East-west tracks across one memory column
   :header-rows: 1

   * - Corridor
     - Height (um)
     - met1
     - met3
     - Tracks
   * - South margin
     - 38.2
     - 86
     - 56
     - 142
   * - Row gap 1
     - 69.0
     - 158
     - 101
     - 259
   * - Row gap 2
     - 69.0
     - 158
     - 101
     - 259
   * - North margin
     - 43.0
     - 98
     - 63
     - 161
   * - All
     -
     -
     -
     - 821

The plan's demand across the east column is the checked 28-bit words of six memories (168 nets), and across the west column the
primitive streams of the middle and east columns (175 nets). On the placed design, counted through buffers, 281 nets cross the
middle of the west column, 443 the middle column and 317 the east column, which is 34% to 54% of the tracks above.

The candidate trunk runs north and south in the builder channel. At its least width of 240 um the channel has 521 met2 and 260
met4 tracks (781 in all), and at the present 289 um it has 942, less about 30 met4 tracks under the power straps. The 256 trunk
nets take 27% of these. Each partition takes the 257 candidate pins on its 367.2 um west edge, 48% of its 540 met3 tracks.

Power grid
----------

Supplies are ``VDD`` and ``VSS``. The memories bring ``vccd1`` and ``vssd1``, which join ``VDD`` and ``VSS``. The grid has:

- met1 followpin rails, 0.48 um wide, on every row;
- met4 straps 1.6 um wide at a 27.14 um pitch, outside the macros;
- met5 straps 1.6 um wide over the whole core, at a pitch of 32.7 um, which is the memory row pitch over 23;
- met5 straps over the four met4 supply bands of every memory;
- vias from met5 to the met4 supply pins of every partition.

Turned R270, each memory's met4 supply bands run east and west along its north and south edges, parallel to met5, so a regular
met5 pattern would miss them. The power grid stage reads the band positions from the placed pin shapes.

.. list-table:: Memory supply bands, from the memory's south edge
   :header-rows: 1

   * - Band
     - Net
     - Centre (um)
   * - Outer south
     - ``VSS``
     - 2.23
   * - Inner south
     - ``VDD``
     - 5.63
   * - Inner north
     - ``VDD``
     - 677.47
   * - Outer north
     - ``VSS``
     - 680.87

The regular met5 pattern is offset so that one of its ground straps lies on the outer south band of every memory row, which the
pitch of a 23rd of the row pitch makes possible. The other three bands of each row get straps of their own that run the width of
the core, so that they cross the met4 straps in every column channel and the builder channel. They get a via at every crossing
with a met4 strap of their net, and every 10 um along the memory bands under them. The power and ground bands of a pair lie
1.8 um apart, which the met5 spacing of 1.6 um allows but the grid generator refuses (it keeps about 3.3 um between straps of
different nets), so the power grid stage adds these straps after the grid generator, and ``check_power_grid`` then checks both
nets.

All met5 straps are pins of the block. Static IR drop has not been analyzed yet.

Scan
----

Every flip-flop of the top is swapped for its scan twin after the floorplan, and the chains are stitched by location after
global placement. Chains 0 to 3 run on ``clk`` and chain 4 on ``ring_clk``, so no chain mixes domains. The core flip-flops are
split by height into four groups, and chain c runs from ``scan_in[c]`` through the group beside partition c, through the
partition's own chain, and out at ``scan_out[c]``. Within a group the chain climbs and descends strips 50 um wide from west to
east. The two stages of every synchronizer stay next to each other in their chain.

.. list-table:: Chains of the present placement
   :header-rows: 1

   * - Chain
     - Clock
     - Top flip-flops
   * - 0 to 3
     - ``clk``
     - 1,931 to 1,938, and one partition each
   * - 4
     - ``ring_clk``
     - 154

Status
------

On the present netlist (31,760 cells from synthesis, ``MASKS_PER_PART`` = 5) the stages give:

- ``check_power_grid`` connected on ``VDD`` and ``VSS``, and ``check_placement`` clean, macros included;
- 51,780 placed cells besides 38,366 well taps, 65.2% of the core counted with the macros;
- setup slack at the slow corner after placement, with ideal clocks, of +0.64 ns and no failing endpoint;
- the project's floorplan check passed in full, and the sign-off command's early run (lock, sdc, constrained, exceptions and
  taps) passed.

A trial global route of the placed design leaves about 5% of the die over its capacity, up to three times at the south-west
corner of ``u_mem_5``, where the middle column's write pins meet the second row gap. Clock tree, routing, IR drop and the
sign-off run on a routed layout have not been done yet.
