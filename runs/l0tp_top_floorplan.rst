Top level: floorplan, power grid and first placements
=====================================================

These runs took the top through floorplan, power grid, scan swap and placement (``make l0tp_top-place``, or the four scripts of
``flow/l0tp_top/`` run one after the other with the same variables). Timing is in functional mode at the slow corner (ss,
1.60 V, 100 C), with ideal clocks and wires estimated from the placement, the partitions by their slow-corner abstract. The
trial global routes were run on the placed database with signals on met1 to met4, without repair, to judge the floorplan. Their
slack is taken with wires estimated from the routes.

Memory supply straps
--------------------

Turned R270, a memory's four met4 supply bands run parallel to met5. Straps placed over them in a macro grid were dropped
without a message, and straps in the core grid over both bands of a pair were dropped too. Trials with single straps showed
that the grid generator keeps about 3.3 um between straps of different nets, while the bands of a pair lie 1.8 um apart (a
strap 3.2 um away was dropped, one 3.3 um away kept).

The grid now takes its met5 pitch from the memory row pitch (752.1 / 23 = 32.7 um), so that a regular ground strap lies on the
lowest ground band of every row, and the other three bands of each row get full-width straps and vias after the grid generator.
``check_power_grid`` finds every shape of ``VDD`` and ``VSS`` connected::

  power grid: 12 memory supply bands
  power grid: met5 pitch 32.70 um, offset 7.75 um
  power grid: VDD strap at y 54.73 um with 181 vias
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Channel widths
--------------

The first partition abstract was 704 x 337 um, far smaller than the planned 900 x 420 um, so the resolver strip came out 366 um
wide. With the planned 120 um column channels and 240 um builder channel the trial global route overflowed at the mouths of the
west column channel::

  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 232% near (731.4, 800.4) um.

The spare width now goes to the three channels in equal parts. With 180 and 300 um channels on the same netlist the global route
finished without overflow. The floorplan keeps the planned widths as least widths, so it adapts as the partition grows: with
the present 770 x 367 um partition the channels are 169 and 289 um wide and the resolver strip 153 um.

Read ports and register strips
------------------------------

Left free, the timing-driven placer put the capture registers of some read ports far from their memories, and the read paths,
which have half a cycle from the falling edge, missed by up to 0.06 ns (``u_cand_builder.g_port[2].u_capture.word_q[16]``).
Holding the read-port registers in a 60 um strip on the east edge of each memory brought the slack to +0.36 ns, but the top
registers then landed in the memory field, and their mask settings crossed the east column. Holding the ingress registers on the
west edge of each memory cut the nets that cross the memory columns by about half.

Holding the resolver, the request output and the top registers in the east was tried three ways and dropped. Over the resolver
strip alone, the strip congested. As a region of three boxes, or as one box that enclosed the partitions, the legalizer moved
members up to 2.9 mm and the slack fell below -1.9 ns.

The first netlist (``MASKS_PER_PART`` = 4, partition 704 x 337 um):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ns)
     - Trial route: die over capacity, worst
     - Nets across west / middle / east column
   * - Channels 120 and 240 um
     - +0.12 / 0
     - 8%, 232% at the west channel mouth
     -
   * - Channels 180 and 300 um
     - +0.15 / 0
     - none
     -
   * - Partition channels rounded down to 97.92 um
     - -0.06 / -0.58
     -
     -
   * - Read-port strips
     - +0.36 / 0
     - 13%, 341% over ``u_mem_8``
     - 428 / 624 / 852
   * - Read-port strips, top registers in the resolver strip
     - -0.96 / -0.96
     - 9%, 425%
     - 609 / 798 / 309
   * - Read-port and ingress strips, top registers in the resolver strip
     - +0.18 / 0
     - 5%, 1442% at ``u_mask_eval_0``
     - 245 / 350 / 313

The present netlist (``MASKS_PER_PART`` = 5, 31,760 synthesized cells, partition 770 x 367 um, channels 169 and 289 um):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ns)
     - Trial route: die over capacity, worst
     - Nets across west / middle / east column
   * - Read-port and ingress strips, east region of three boxes
     - -1.95 / -35.2
     -
     -
   * - Read-port and ingress strips, east strip
     - +0.42 / 0
     - 16%, 4365% in the resolver strip
     - 254 / 359 / 292
   * - Read-port and ingress strips, east box around the partitions
     - -2.79 / -238.9
     - 22%, 3552%
     - 266 / 348 / 294
   * - Read-port and ingress strips (kept)
     - +0.64 / 0
     - 5%, 300% at the south-west corner of ``u_mem_5``
     - 281 / 443 / 317

The crossing counts follow each net through buffers to its loads, at the middle of each memory column.

Checks of the kept placement
----------------------------

The project's floorplan check passed all 18 items (outline, utilization 65.2%, pins by edge, macro orientation, keep-outs, layers
and the five scan chains). The sign-off command's early run on ``build/l0tp_top/4_place.def`` passed lock, sdc, constrained,
exceptions and the tap rule (SIGNOFF PARTIAL, as early runs end).

Open
----

The remaining overflow of the trial route sits where the middle column's write pins meet the second row gap. The clock tree,
repair after it, routing, static IR drop and the full sign-off run have not been done. The legalizer still moves one cell by
2.8 mm in the kept placement, and which cell that is has not been looked at.
