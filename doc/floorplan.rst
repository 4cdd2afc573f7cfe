Top-level floorplan
===================

The top follows its data flow from west to east. Primitive streams enter on the west edge, are folded into nine memories in
the memory field, leave it as checked words for the candidate builder, cross to the four partitions on the candidate trunk, and
return as mask results to the resolver, which drives the request pins on the east edge. The clock enters at the west end of the
south edge, where the ring, scan and reset pins also sit.

The flow builds the top in seven stages, each a script in ``flow/l0tp_top/`` that writes an ODB and a DEF to
``build/l0tp_top/``:

.. list-table:: Layout stages of the top
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Make target
   * - Floorplan and pins
     - ``floorplan.tcl``
     - ``1_floorplan``
     - ``l0tp_top-floorplan``
   * - Power grid
     - ``power_grid.tcl``
     - ``2_power_grid``
     - ``l0tp_top-power_grid``
   * - Scan flip-flops
     - ``scan.tcl``
     - ``3_scan``
     - ``l0tp_top-scan``
   * - Placement and scan chains
     - ``place.tcl``
     - ``4_place``
     - ``l0tp_top-place``
   * - Clock trees and repair
     - ``cts.tcl``
     - ``5_cts``
     - ``l0tp_top-cts``
   * - Routing, antennas and repair
     - ``route.tcl``
     - ``6_route``
     - ``l0tp_top-route``
   * - Final layout, netlist and parasitics
     - ``final.tcl``
     - ``7_final``
     - ``l0tp_top-final``

``make l0tp_top-gds`` merges the final layout with the kit's cells, the memories and the partition into
``build/l0tp_top/l0tp_top.gds`` (``flow/common/merge_gds.py``, run by KLayout), and ``make l0tp_top-signoff`` runs the
sign-off command on it. Every size and margin that the scripts and the floorplan check use is in
``flow/l0tp_top/settings.tcl``. The scripts find the memories, the partitions, the supply bands and the clock strips by query,
so you change the floorplan there and not in the scripts.

The top reads the partition's abstract and timing views from ``build/mask_eval/views/``, and its placement, clock-tree and
routing stages read the budgeted slow view from ``build/mask_eval/budget/`` (*Partition port budgets*). The partition's own make
rules rebuild them when its layout changes, so while the partition is being worked on you build the top against the views as
they stand: give make ``-o`` with the partition's view and GDS files, for example
``make -o build/mask_eval/views/mask_eval.lef -o build/mask_eval/views/mask_eval_ss_100C_1v60.lib
-o build/mask_eval/views/mask_eval_tt_025C_1v80.lib -o build/mask_eval/views/mask_eval_ff_n40C_1v95.lib
-o build/mask_eval/budget/mask_eval_ss_100C_1v60.lib -o build/mask_eval/final.gds l0tp_top-gds``.

Outline
-------

The die is 2,980 x 2,340 um (6.97 mm2, 1.27:1), with the core 10 um inside it. The height comes from the memory column:
three memories of 683.1 um and row gaps of 82.8 and 110.4 um take 2,242.5 um, and 38.8 um of margin above and below carries
the rest of the east-west wiring. The plan's 2,290 um left row gaps of 69 um, which the wiring across the memory field
overfilled (see the run record *Top level: routability of the memory field*). The width stays as planned, and the regions
below fill it.

.. list-table:: Regions from west to east
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - Ingress strip
     - 160
     - Stream pins and their registers, ingress units of the west column
   * - Memory field
     - 3 x 416.54 and two column channels
     - Nine memories in three columns of three, each writer at its memory's write side, each read port at its read side
   * - Column channels
     - at least 120, now 191 each
     - Read ports of the column to the west, ingress units of the column to the east, and in the east channel the
       reference queue and frame control
   * - Builder channel
     - at least 240, now 311.5
     - Read ports of the east column, builder, candidate register and the 256-bit candidate trunk
   * - Partition column
     - the partition's width, now 704.26
     - Four partitions in one orientation (R0), stacked with channels of at most 100 um
   * - Resolver strip
     - at least 150, now 152.5
     - Resolver, request FIFO, chunker and output stage beside the east pins

The column channels and the builder channel have the widths of the plan as their least widths. Whatever the partitions leave
beyond the 150 um resolver strip is shared equally among these three channels. If the partitions grow beyond 150 um wider than
their present 704 um, the floorplan stage stops with an error.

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
   * - North (1,608.50)
     - ``u_mem_2``
     - ``u_mem_5``
     - ``u_mem_7``
   * - Middle (815.00)
     - ``u_mem_1``
     - ``u_mem_4``
     - ``u_mem_8`` (reference queue)
   * - South (49.10)
     - ``u_mem_0``
     - ``u_mem_3``
     - ``u_mem_6``

Each top edge sits 0.8 um above a multiple of 6.9 um, the global router's cell size, because columns of these memories routed
with that offset and overflowed with offsets of 2.5 and 3.6 um. Each row pitch is therefore the memory height and its gap
rounded down to a multiple of 6.9 um: 765.9 um for the lower gap (83 um asked, 82.8 um kept) and 793.5 um for the upper one
(111 um asked, 110.4 um kept). West of the east column the upper gap carries more of the wiring than the lower one, because the
reference queue and frame control sit beside the middle row and the north row's units reach them through it.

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

The registers of each memory's writer are held in a 60 um strip along the west edge of the memory, and the registers of each
read port (``u_cand_builder.g_port[k]``) in a 60 um strip along its east edge. The writers are the ingress units for memories 0
to 7 and, for memory 8, the reference queue together with frame control, because both select among the primitive registers of
all eight ingress units and, held together, share those wires. The read data leaves the memory after the falling edge and has
half a cycle to reach its capture register, and the read ports missed that by up to 0.06 ns when they were left free.

Buffers that the placement repair puts behind a held register join its region, so the placement stage releases every cell but
the held registers before legalizing. Without that, the legalizer pulled such buffers into their regions from up to 2 mm
away. The placement stage also puts a buffer on every port that switches, and pads tie cells by a site on each side, because
a tie cell against some neighbours breaks the npc.2 rule.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - West
     - 280
     - Eight streams of 35 pins, each in a window beside the memory or the corridor that its wires take
   * - East
     - 68
     - Request stream
   * - South
     - 38
     - ``clk`` between 20 and 30 um from the west corner, then resets, ring and scan ports up to 400 um
   * - North
     - 0
     -

A stream of the west column enters beside its memory. A stream of the middle or east column crosses the west column in a
corridor, and its window faces that corridor, so that the crossings are shared out among the corridors:

.. list-table:: Stream pin windows on the west edge
   :header-rows: 1

   * - Stream
     - Window (um)
     - Crosses the west column in
   * - 6, 3
     - 10.9 to 190.9, 190.9 to 370.9
     - the south margin
   * - 0
     - 370.9 to 732.2
     - (west column, south row)
   * - 4
     - 732.2 to 912.2
     - the lower row gap
   * - 1
     - 912.2 to 1,498.1
     - (west column, middle row)
   * - 2
     - 1,498.1 to 1,968.3
     - (west column, north row)
   * - 5, 7
     - 1,968.3 to 2,148.3, 2,148.3 to 2,328.3
     - the north margin

The upper row gap is thereby left to the words, primitives and frame numbers that run between the memory rows and the east
channel and builder channel. Horizontal pins are on met3 and vertical pins on met2.

Track budgets
-------------

Signals use met1 to met4. met5 carries power and the clock trunk.

The memories block met1 to met4, so the east-west wiring across the memory field runs in the two row gaps and the two margins,
on met1 and met3, about 27 tracks to a 6.9 um routing cell.

.. list-table:: East-west tracks across one memory column
   :header-rows: 1

   * - Corridor
     - Height (um)
     - Tracks
   * - South margin
     - 38.8
     - about 150
   * - Lower row gap
     - 82.8
     - about 320
   * - Upper row gap
     - 110.4
     - about 430
   * - North margin
     - 38.8
     - about 150
   * - All
     -
     - about 1,050

On a placed design, counted from the global routes at the middle of each memory column, the crossings were 555 to 600 at the
west column, 660 to 700 at the middle column and 500 to 590 at the east column. The upper row gap took 250 to 350 of them west
of the east column, and the lower gap 200 to 260 at the east column.

The candidate trunk runs north and south in the builder channel. At its least width of 240 um the channel has 521 met2 and 260
met4 tracks (781 in all), and at the present 311.5 um it has about 1,015, less about 30 met4 tracks under the power straps. The 256 trunk
nets take 27% of these. Each partition takes the 257 candidate pins on its 337.28 um west edge, 52% of its 496 met3 tracks.

Power grid
----------

Supplies are ``VDD`` and ``VSS``. The memories bring ``vccd1`` and ``vssd1``, which join ``VDD`` and ``VSS``. The grid has:

- met1 followpin rails, 0.48 um wide, on every row;
- met4 straps 1.6 um wide at a 27.14 um pitch, outside the macros;
- met5 straps 1.6 um wide over the whole core, now at a pitch of 30.50 um;
- met5 straps over the four met4 supply bands of every memory row;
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

The power and ground bands of a pair lie 1.8 um apart, which the met5 spacing of 1.6 um allows but the grid generator refuses
(it keeps about 3.3 um between straps of different nets). So the grid generator lays only the regular met5 straps, and the
power grid stage then draws a strap over each band, the width of the core, with a via at every crossing with a met4 strap of its
net and every 10 um along the memory bands under it. The regular pattern is offset so that one of its ground straps lies on the
lowest ground band, and its pitch is the finest from 30 um up that keeps every band either on a regular ground strap or
3.2 um clear of the regular straps of both nets. ``check_power_grid`` then checks both nets.

All met5 straps are pins of the block.

Clock trees
-----------

``clk`` enters at the south-west corner. Its tree has two levels, and both are built by the tree builder:

- The sinks are sorted into vertical strips free of macros, found from the macro columns: the ingress strip, the two column
  channels, the builder channel and the resolver strip. A sink above a macro column, in a row gap or a margin, joins the nearer
  strip, and a strip with fewer than 50 sinks gives them to the nearest strip with more. Each strip gets a tap buffer in the
  lower row gap, and a tree of its own below the tap. Clock buffers stand at most 450 um apart, each leaf buffer drives at
  most 24 registers, and the tree aims at 0.15 ns of slew at the register pins at the slow corner, which keeps them under
  150 ps at the typical one.
- The trunk from the clock pin to the taps is built next, with the strip trees held, and the tree builder balances it with the
  time behind each tap. The taps all sit in the lower row gap, so the trunk runs along the gap and is routed as it was priced.
  Its nets above the leaves may use met5.

The partitions' clock pins are sinks of the builder channel's tree. Their timing views give the partition's own insertion delay,
and the tree meets each pin early by it. The tree builder takes the largest insertion delay of the view, which left the
partition's registers about 0.3 ns ahead of the top's, so one buffer (``clkbuf_8``, for the pin's 0.14 pF) at each
partition's clock pin delays it to the top's mean.

The memories' clock pins are taken off the clock net before the trees are built, and each is then hung on the leaf net of the
register nearest to it, so that every memory is clocked with the registers around it. Left to the tree builder, memories end
on a tree of their own, which at a top like this one clocked them 1.5 ns before the registers.

The tree builder prices the clock wires from the layers' wire values. Routed, the nets above the leaves carried 1.36 to 1.57
times the capacitance that it had priced, and each strip's registers came later than priced by a different amount: the
ingress strip's by 0.05 ns, the builder channel's deep tree's by 0.29 ns, so that the registers of both levels spread over
0.42 ns in release 1.2. The route stage therefore balances the clock once more on its second global routes, timed with the
extraction rules, where each strip's mean came within 0.05 ns of the extracted detailed routes
(``balance_clock_groups`` in ``flow/l0tp_top/repair.tcl``). The registers of ``clk`` fall into groups, one for each tap and
one for the partitions, whose registers count from their clock pins by 1.58 ns (their mean late arrival behind the pin at the
slow corner, from the flat timing of release 1.2). Each group but the latest comes as near as it can to the latest group's
mean late arrival: a strip by the size of its tap (``clkbuf_2`` to ``clkbuf_16``), the partitions by a cell ahead of the
``clkbuf_8`` at each clock pin, which stays as the partition's budget has it. A size whose slew at the cells' loads passes
0.405 ns at the slow corner (the routed slew limit less the 10% that the slew repairs keep) is not taken; these cells drive the
top of a tree, which sharpens the edge again. The record *Top level: clock balance* gives the figures.

``ring_clk`` has a tree of its own for its 154 registers.

Routing
-------

Signals are routed on met1 to met4, and clock nets above the leaves may use met5. The route stage runs these steps:

#. A global route, which must finish without overflow, or the stage stops.
#. Repair of slew, load, setup and hold on the global routes.
#. A second global route of all nets, again without overflow. The repairs crowd the nets that they touch where the wires are
   already tight, and an incremental route led some of them round the row gaps over more than 2.5 mm.
#. The clock balance of the section *Clock trees* on the second routes, then repair of slew and load with a 20% margin, then
   of setup and hold again, and antenna repair at a 30% ratio margin, because the memory and partition pins carry the gate
   area of a small cell only.
#. Detailed routing, and a second antenna repair and detailed route where the check still finds a violation. While the
   detailed routes are made and mended, an obstruction on mcon stands over the contact inside each set flip-flop's ``SET_B``
   pin (``sdfstp_1``, ``_2`` and ``_4``), which the kit's LEF leaves out: the router put a contact of its own beside it on two
   flip-flops, and the two made one mcon of 0.295 um, where ct.1_b allows 0.17 um.
#. Repair of slew, load, setup and hold on the extraction of the detailed routes, at the slow corner's max rules, with the
   changed nets routed again.
#. Extraction with the kit's max rules for the slow scenes and its min rules for the fast ones, and a report of the pins over
   their slew or load limit and of the worst slacks.

Both modes hold ``scan_en`` and ``scan_mode`` constant, and the repairs skip constant nets, while sign-off holds them to the
slew limit too. The slew and load repairs of the route stage therefore run with the case analysis of these ports lifted, and
read the constraints again afterwards. The repairs aim at 0.2 ns of setup slack on the placement and the tree, because
sign-off's extraction read up to 0.12 ns worse than the flow's, and at 0.25 ns on the global and the extracted routes: with the
clock balanced, the ingress strip and the column channels launch later into the builder channel, and the detailed routes read
setup about 0.3 ns below the second global routes.

Every stage repairs in the same order (``flow/l0tp_top/repair.tcl``). Drivers whose loads see more than 0.4 ns of slew are
sized up first, a size a round, because synthesis gives most gates their smallest size and a weak gate such as nor4_1 passes
the limit on a few femtofarads. The slew repair then buffers what sizing can't mend. Setup is repaired by sizing and pin swaps
(at placement also by rebuilt logic), and only then by buffering, with every net off the paths within 0.15 ns of the aim held,
because buffering for setup plans the buffers of every net again and put thousands on paths that met. Repair buffers and
inverters start at size 4. A repair on the detailed routes with plain buffering was tried and dropped: its buffers were routed
round the crowded gaps again and broke more limits than they mended. The repair on the extraction that the route stage runs
routes the changed nets again and undoes a round that made things worse.

A stage on the routed layout (``flow/l0tp_top/port_hold.tcl``) then keeps each partition input at least 0.20 ns above its
min budget at the fast corner. The partition closed its own hold with every input changing no earlier than its min budget (0 ns)
after the mean clock arrival at its flip-flops (*Partition port budgets*, section *Budgeted timing view*), but the real fast
view lets an input change earlier as long as the partition's own paths still hold, so the repairs above never kept that budget,
and ``rst_n`` reached ``u_mask_eval_3`` only 0.037 ns after that arrival. The stage reads the partition's hold-budgeted
views, in which each input's hold time stands at its min budget plus 0.10 ns (``scan_in`` included, which the views otherwise
leave without an arc), and in shift mode's slow scene a copy in which the partitions' ``scan_out`` leaves at its shift budget
(section *Shift-budgeted view* there), extracts the routes with the max and min rules as sign-off does, takes out the fill,
runs the repair on the extraction again at 0.30 ns of setup and the routed slew limit, takes out buffers that only repeat the
buffer beside them (the driver taking the larger size), repairs setup by cell sizes alone with the release's margin of
0.20 ns, then hold with the top's general margin of 0.10 ns, which every other end already keeps, sizes up the drivers of
any net over the routed slew limit, legalizes the new and resized cells alone with every other routed cell locked, and
routes only their nets, with the same mcon obstructions. It then checks the antennas and the routes, fills the rows again and
reports each input's hold and each scan output's setup on those views. The figures of its runs stand in *Top level: partition
inputs on the min side*.

The final stage writes the database, the DEF and the netlist, extracts the routes in the same way and reports the timing of
both modes at both corners.

Repeaters
---------

A signal net at the top can run nearly 3 mm, and at the slow corner the slew, not the delay, decides how far one repeater can
drive it. ``make build/checks/repeaters/spacing.json`` (``scripts/repeater_spacing.py``) derives the spacing from the kit's
max extraction rules, which the flow and sign-off use for the slow corner, and from the slow Liberty file. The count of
needed repeaters below uses an aim of 0.35 ns, 30% under the SDC's 0.5 ns limit and a little under the 0.36 ns at which the
repair on the extracted routes aims.

Each wire is taken at its layer's minimum width, with a quiet neighbour on each side at the track pitch and the signal layer
below as ground. The resistance is the rules' ``RESOVER 0`` entry at the track spacing, and the capacitance twice the coupling
and fringe of the ``OVER`` table of the layer below. A fit of the extracted capacitance of 3,883 nets longer than 300 um in the
release 1.1 layout gave 0.23, 0.18 and 0.20 fF/um on met2, met3 and met4, so the table reads met3 about 40% high, a margin for
the crowded candidate trunk.

.. list-table:: Signal layers at the slow corner
   :header-rows: 1

   * - Layer
     - Width / pitch (um)
     - r (ohm/um)
     - c (fF/um)
   * - met2 (vertical)
     - 0.14 / 0.46
     - 1.665
     - 0.224
   * - met3 (horizontal)
     - 0.30 / 0.68
     - 0.232
     - 0.262
   * - met4 (vertical)
     - 0.30 / 0.92
     - 0.232
     - 0.230

A repeater's drive is the slope of a straight line fitted to its delay table at an input slew of 0.35 ns, divided by ln 2.
Its slew at the far end of a wire of length L that ends in one input of the same repeater is taken as
sqrt(T\ :sup:`2` + (1.386 rL(cL/2 + C\ :sub:`in`))\ :sup:`2`), where T is the Liberty transition at the lumped load and
1.386 = ln 4 is the wire's 20 to 80% step response. The slew-limited length is the L at which this reaches the aim.

.. list-table:: Slew-limited lengths at the slow corner (um)
   :header-rows: 1

   * - Cell
     - Drive (ohm)
     - met2 / met3 / met4 at 0.35 ns
     - met2 / met3 / met4 at 0.5 ns
     - Load at 0.35 ns (fF)
   * - buf_4
     - 3,375
     - 336 / 288 / 328
     - 494 / 426 / 484
     - 78
   * - buf_8
     - 1,799
     - 560 / 497 / 565
     - 802 / 738 / 838
     - 137
   * - buf_12
     - 1,259
     - 729 / 703 / 798
     - 1,001 / 1,045 / 1,186
     - 194
   * - clkbuf_8
     - 2,268
     - 539 / 475 / 540
     - 775 / 703 / 799
     - 128
   * - inv_8
     - 1,881
     - 539 / 484 / 550
     - 775 / 724 / 823
     - 145

The delay-optimal spacing, sqrt(2R(C\ :sub:`in` + C\ :sub:`self`)/(rc)), is 2 to 25 times these lengths for every repeater,
so the slew sets the spacing. The count takes inv_8's lengths, because inv_8 drove more of the nets longer than 400 um in
release 1.1 than any other cell: 484 um for horizontal distance (met3) and 539 um for vertical distance (met2, the shorter of
met2 and met4). A net then needs ceil(dx/484 + dy/539) - 1 repeaters by the distance to its farthest load, and
ceil(C/145 fF) - 1 by its load C (2.33 fF a logic input and 0.262 fF/um of wire), whichever is more. The figures leave out
vias, detours, switching neighbours and on-chip variation, so they are a floor, not a plan. The 700 um wire-length split lies
between inv_8's lengths at the aim and at the limit.

``make l0tp_top-repeaters`` (``scripts/repeaters.py``) traces every repeater tree of the top's placed and final layouts from
its root driver to its loads, gives it a net group and a region (found from the macro places) and counts what its span needs.
The run record *Top level: repeaters and area recovery* gives the tables. In release 1.1 the trees held 21,357 repeaters in
series where their spans needed 3,356.

Partition placement plan
------------------------

The partition (``mask_eval``) has a die of 704.26 x 337.28 um and a core of 693.22 x 326.40 um (120 rows of 1,507 sites,
226,267 um2), fixed since its first floorplan; its pins and abstract are those of release 1.0. Its placement is planned in
``flow/mask_eval/plan.tcl``, which ``flow/mask_eval/place.tcl`` sources.

Data flow and areas
~~~~~~~~~~~~~~~~~~~

The candidate enters on the west pins, detector words 0 to 7 from south to north. Each detector's words of both beats and its
counts are registered once (the input registers) and fan out to that detector's station in each of the four masks, where
they meet the mask's registers for the detector; the output stations (the registered multiplicity sum and ID result of each
mask and detector) feed the hit outputs on the east edge. The ring station on the south edge writes every register and reads
each back through one 32-bit multiplexer. The table splits the synthesized netlist (11,728 cells, every flip-flop counted at
its scan twin's size) by the registers whose inputs each cell feeds; a cell that feeds registers of several groups is
counted as shared.

.. list-table:: Groups of the synthesized partition
   :header-rows: 1
   :widths: 46 12 12 14

   * - Group
     - Registers
     - Other cells
     - Area (um2)
   * - Each mask's registers and stations for a detector (32 groups, one per mask and detector)
     - 2,272
     - 5,151
     - 92,745
   * - of which the output stations that the upper multiplicity cut reads (``mult_sum_q``, ``ids_pass_q``)
     - 160
     - \-
     - \-
   * - Input registers of the eight detectors (words of both beats, counts)
     - 584
     - 695
     - 20,532
   * - Reference time and bin, neighbour offset (shared by all detectors)
     - 27
     - 50
     - 1,059
   * - Ring station and register read-back
     - 64
     - 1,450
     - 12,399
   * - Pipeline valids, hit outputs, mask enables
     - 17
     - 196
     - 1,633
   * - Shared by several groups (write data, enables)
     - \-
     - 1,132
     - 5,614
   * - Feeding no register's data input (clock gates, ties)
     - \-
     - 90
     - 1,682
   * - Total
     - 2,968
     - 8,764
     - 135,664

The four masks' registers for one detector (11,593 um2) and its input registers (2,567 um2) are the natural group: the words
and the register values stay inside it. The read-back and the write data do not: the read-back's first gates merge the same
bit of detectors 0 and 1, 2 and 3, and so on, of one mask, and the write data reach all 1,856 registers.

Tracks
~~~~~~

The partition routes on met1 to met4. Per 20 um bin there are 58.8 met1 tracks (0.34 um), 43.5 met2 tracks (0.46 um), and
32.5 met3 and met4 tracks on the 0.615 um grid on which the router lays them (TRACKS give 0.68 and 0.92 um); the met4 supply
straps (1.6 um every 27.14 um) take about a tenth of met4. Over the core's height that is 530 met3 tracks and 960 met1
tracks, of which global routing counts 80% of met3 and 40% of met1 (the layer adjustments of ``settings.tcl``).

Release 1.0's routed partition (``scripts/route_usage.py``, run record *Partition: placement plan and rooms for the ECO*) used
309 mm of met1, 255 mm of met2, 268 mm of met3 and 157 mm of met4: met3 was 60 to 90% full in most bins, 80 to 90% from x = 320
to 600 um, and 94.1% in the worst, while met2 stayed under 71%. Horizontal wire is what the partition lacks: the die is twice as
wide as it is tall, the candidate's 257 pins take 52% of the met3 tracks of the west edge, and the write data, the read-back and
the register values run east and west.

Plans tried
~~~~~~~~~~~

Three plans were laid out and measured at placement and global route (the run record gives the figures):

- Detector columns: eight columns west to east in detector order, each with the tiles of masks 0 and 1, the input strip and
  the tiles of masks 2 and 3 from south to north, every register fixed in its tile before global placement. The words then
  run north and south, but the read-back and the write data cross every column, and each register stands apart from the
  logic that it feeds: 34% more wire at placement (965 mm against 719 mm half-perimeter), and global routing asked 130% of
  the tracks and stopped.
- Detector blocks: two rows of four blocks, detectors 0 to 3 in the south and 4 to 7 in the north, each with the four
  masks' registers and its input registers, every cell given a block by its connections and held there by a region during
  global placement. The placer closes a region to all cells that are not in it, so the read-back and the shared logic had to
  join a block too: 76% more wire, and global routing asked 157% of the tracks.
- Rooms at the output stations (the plan in use): the placer keeps its own order, which already gathers each detector's
  masks together and its output stations by the hit outputs in the east, and the plan fixes where the upper multiplicity cut
  will stand and keeps room for it there.

The plan in use
~~~~~~~~~~~~~~~

The place stage runs a first global placement, as release 1.0 did, and takes the mean place of each detector's 20 output
stations. It centres a room of 6 rows by 174 sites (16.32 x 80.04 um) there, one room per detector; since the output stations
gather by the hit pins, the eight rooms are stacked in one column along the east edge, in the order of their detectors'
stations and 10 rows apart. Placement blockages hold each room (split round the well taps in it), the 20 output stations
stand as fixed cells in the rows along its south and north edges, and the final global placement lays out every other cell
round them. The output stations are freed again before the repairs, and the rooms stay blocked through the clock tree and
routing stages, so that no repair or tree cell lands in them. The route stage releases them to the fill and keeps their
boxes in the database as the property ``eco_rooms``.

.. list-table:: Rooms of the partition at commit 811bf3c (place stage log)
   :header-rows: 1

   * - Detector
     - Room (um, lower left and upper right)
   * - 0
     - (563.04, 54.40) (643.08, 70.72)
   * - 1
     - (610.88, 27.20) (690.92, 43.52)
   * - 2
     - (618.70, 81.60) (698.74, 97.92)
   * - 3
     - (618.70, 141.44) (698.74, 157.76)
   * - 4
     - (618.70, 198.56) (698.74, 214.88)
   * - 5
     - (618.70, 282.88) (698.74, 299.20)
   * - 6
     - (618.70, 310.08) (698.74, 326.40)
   * - 7
     - (605.36, 255.68) (685.40, 272.00)

The room's size comes from the ECO. Synthesis of the patched RTL gave 432 cells more than the frozen one, 128 of them
flip-flops; the ECO stage's gate-level patch makes 614 cells, because it also decodes the new address and reads the new
register back. Each mask and detector gets a field of 4 scan flip-flops (4 x 26.28 um2) and its compare of 9 cells
(61.3 um2), 166.4 um2 in all, so each detector's four fields take 665.6 um2 (52 cells). A room of 1,306 um2, less a few
well taps, holds that about twice over, which leaves sites for the ECO's hold and repair buffers and for the read-back cells
of the detector's bits next to their registers. The eight rooms take 10,450 um2, 4.6% of the core, and the placed
utilization of the frozen partition stays at sign-off's 70.6% (release 1.0: 71.5%).

In the rooms the ECO's fields stand beside the sums that they compare, with the write data, scan and clock of the output
stations' rows next to them; a room's band of 10 rows holds 44 met3 and 80 met1 tracks, of which the fields' new nets (4
write-data branches, 4 read-back bits, the scan chain and 4 gated clocks a detector) need few, and no cell pin of the frozen
layout lies in the room. The picture shows the placed registers by group (one hue a detector, darker for higher masks, pale
for the input registers, black for the ring station) and the rooms in yellow.

.. image:: ../runs/mask_eval_groups.png
   :width: 700

The aim for the routed partition was at most 85% of the tracks in every 20 um bin of met2 and met3. met2 keeps to it
(72.7% in the worst bin); met3 does not (93.6% in the worst bin, 46 bins of 612 above 85%, against 94.1% and 86 bins in
release 1.0). Changing the global router's adjustments of met1 or met3 moved the worst met3 bin between 91.5% and 95.0%, so
it stays open (see *Status*).


Status
------

See the run records *Top level: routability of the memory field*, *Top level: clock tree*, *Top level: sign-off* and *Top
level: repeaters and area recovery* for the figures of the top's layouts and what remains open, and *Partition: placement plan and rooms for the ECO* for the
partition's. The partition's met3 stays above the aim of 85% of the tracks in 46 bins.
