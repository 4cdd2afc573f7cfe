Top level: repeaters and area recovery
======================================

Release 1.1's top places 53,080 cells on a synthesized netlist of 30,879, and about 24,000 of them are repeaters and rebuilt
logic that the layout stages added. These runs find where the repeaters stand and what their spans need, find the causes of
the excess in the placed database, and fix them in the flow. The RTL, constraints, budgets, partitions and floorplan are those
of release 1.1. The repeater spacing and the count of needed repeaters are derived in *Top-level floorplan*, section
*Repeaters*.

Release 1.1's layout is the one built from commit 9c311fa in a fresh clone. Its repeater table comes from
``scripts/repeaters.py`` and its cell kinds from ``scripts/cell_kinds.py``, both run on that build's databases. The runs at
placement started from release 1.1's scan database and ran the top's stage scripts of commit 67ffdbd with the change that each
row names. Cell counts are sign-off's placed cells (no taps, fill or macros), counted in the stage's database; slack is the
flow's own worst setup slack at the slow corner on the stage's estimate.

Where the repeaters stand in release 1.1
----------------------------------------

``make l0tp_top-repeaters`` traces each repeater tree from its root driver to its loads. In release 1.1 the trees held 21,357
buffers and inverters in series, and their spans needed 3,356 by the spacing of the floorplan document (inv_8 at 484 um
horizontally and 539 um vertically, or one repeater per 145 fF of load). The picture ``l0tp_top_repeaters_release_1_1.png``
colours them by net group.

.. list-table:: Repeaters of release 1.1 by net group
   :header-rows: 1

   * - Net group
     - Trees
     - In series
     - Needed
     - Excess
     - Median / largest span (um)
   * - Memory write data and address
     - 285
     - 448
     - 36
     - 412
     - 129 / 861
   * - Memory read data into the builder
     - 183
     - 221
     - 1
     - 220
     - 111 / 888
   * - Candidate beats to the partitions
     - 257
     - 2,525
     - 625
     - 1,900
     - 1,511 / 2,559
   * - Partition results into the resolver
     - 17
     - 59
     - 32
     - 27
     - 1,189 / 1,776
   * - Request stream
     - 86
     - 357
     - 109
     - 248
     - 975 / 1,221
   * - Ring
     - 125
     - 335
     - 116
     - 219
     - 456 / 2,902
   * - Scan and test
     - 12
     - 1,471
     - 169
     - 1,302
     - 1,602 / 4,366
   * - Clocks and resets
     - 8
     - 511
     - 58
     - 453
     - 169 / 3,240
   * - The rest
     - 9,839
     - 15,430
     - 2,210
     - 13,220
     - 56 / 2,714
   * - All
     - 10,812
     - 21,357
     - 3,356
     - 18,001
     - 64 / 4,366

By region the column channels held 8,730 of them, the builder channel 6,609, the ingress strip 3,962 and the row gaps 1,664.
Most of the excess is in *the rest*: 9,839 trees of logic nets with a median span of 56 um, which no distance needs a repeater
on. The shift enable alone had 1,389 repeaters for 7,683 loads, where its load and span need 132, and the core reset 496 for
3,077 loads, where 57 serve.

.. image:: l0tp_top_repeaters_release_1_1.png
   :width: 600

Causes
------

Each cause was tested at placement on release 1.1's scan database, where release 1.1's place stage gave 50,426 cells at
+0.28 ns. The runs that decided something:

.. list-table:: Placement runs (placed cells and the flow's slack after the place stage)
   :header-rows: 1

   * - Change to the place stage
     - Cells
     - Slack (ns)
   * - Release 1.1
     - 50,426
     - +0.28
   * - The placer's own repair passes not kept
     - 46,989
     - +0.60
   * - As before, setup repair by sizing, pin swaps and rebuilt logic alone
     - 41,295
     - -0.62 (2 ends)
   * - As before, then the full setup repair
     - 46,165
     - +0.40
   * - As before, drivers sized up for slew ahead of the slew repair, then the full setup repair
     - 44,750
     - +0.49
   * - Sized drivers, setup by sizing and rebuilt logic, then buffering on the failing paths' nets alone
     - 39,708
     - +0.15
   * - As before, without rebuilt logic
     - 38,411
     - -0.25 (4 ends)
   * - Sized drivers, rebuilt logic, failing paths alone, and no repeater of size 2
     - 37,587
     - +0.33

The placer's repair passes
  Timing-driven placement kept the buffers and sizes of its own repair passes, 13,508 setup buffers in release 1.1. They are
  put in at an overflow of 0.3, on a placement that is still spreading, and stay where the cells then leave. Not keeping them
  took 3,437 cells off after the later repair.

Buffering for setup
  With sizing, pin swaps and rebuilt logic alone, two ends stayed short by up to 0.56 ns at placement. The full setup repair
  on that layout removed 4,023 buffers and put in 9,044, and only six ends were within 0.15 ns of its aim before it ran: the
  buffering step plans the buffers of every net again, whichever ends fail. The worst end was a read address of port 7, behind
  memory 8's read data, which the slew repair had buffered as one chain through the column channels (x = 603, 647, 839, 1,320
  and 1,800 um). With every net off the paths within 0.15 ns of the aim held, the buffering step put in 13 buffers and the
  placement met timing at +0.15 ns. The flow now repairs setup in this order at every stage; the layout only rebuilds logic
  at placement, where leaving it out left four ends short by up to 0.25 ns.

Weak drivers
  Of the 31,485 nets of the placed netlist, 26,831 are driven by a cell of size 1. At the slow corner a nor4_1 passes 0.5 ns of slew at
  6 fF, and the slew repair found 5,121 pins over the limit after placement and put 9,496 buffers into 5,396 nets, 476 of them
  on nets of one load shorter than 100 um. Three rounds that size up the drivers of nets over 0.4 ns (6,685, 3,419 and 1,218
  drivers) left 2,008 pins over the limit, and the slew repair put 6,796 buffers into 2,664 nets.

Repeater sizes
  The slew repair builds trees of high fanout from the smallest buffers that meet the limit. With buf_2 and inv_2 allowed, the
  shift enable had 1,265 repeaters for its 7,633 loads after routing, 575 of them buf_2. With repeaters from size 4 up it has
  843, and the placement 2,121 cells fewer.

The slew margin of the second global routes
  The repair on the second global routes kept 30% of the 0.5 ns limit in hand, on estimates that already follow the
  extraction rules, and the repair on the extracted detailed routes follows it. At 30% it put in 1,537 buffers, at 20% 559; the
  repair on the extracted routes then put in 165 where it had put in 48. The route stage ended at 41,989 cells where it had
  ended at 42,276.

Changes that were tried and not kept, each at placement unless named:

* Cures of nets that switching neighbours could throw, turned off: 50,004 cells against 50,426; 30 nets were cured.
* Setup repair on few cells at a time: no change at all, and at -3 ns no repair.
* A lower price of area for period (0.5 against 1.2), or slack given back for area: 47,064 and 46,586 cells, no gain.
* Inverters kept out of the repairs: the slew repair put in more buffers where it could no longer size the synthesized
  inverters (46,958 cells).
* Power recovery after the setup repair: no buffer was taken out.
* A first level of buf_12 over clusters of 32 loads on the two nets of over 500 loads: the shift enable still ended with 845
  repeaters, because the clusters broke the slew aim and were buffered again, and the route stage of that run ended 1,669 cells
  higher, so it was dropped.
* The 700 um wire-length split was kept. It lies between inv_8's slew-limited lengths at the 0.35 ns aim (484 to 550 um) and at
  the 0.5 ns limit (724 to 823 um), and the long nets are slew-limited in either case.
* The setup margin of 0.2 ns on estimates was kept in the release layout (see *Clock skew* below for runs at 0.1 ns).
* No placement plan for the builder and resolver was laid out. After the fixes above the builder channel holds the candidate
  trunk's 1,691 repeaters against 653 that its spans need, and the two ends that failed at placement were a broadcast from
  memory 8 and control paths between frame control and the ingress units, not paths inside the builder.

Remaining excess
----------------

The release 1.2 layout (the flow of commit 404fd5c) holds 9,994 repeaters in series in 5,992 trees, where their spans need
3,341. The picture ``l0tp_top_repeaters_404fd5c.png`` colours them by net group (``l0tp_top_repeaters.png`` shows the
release layout, *Top level: partition inputs on the min side*).

.. list-table:: Repeaters of release 1.2 by net group
   :header-rows: 1

   * - Net group
     - Trees
     - In series
     - Needed
     - Excess
   * - Memory write data and address
     - 82
     - 123
     - 30
     - 93
   * - Memory read data into the builder
     - 200
     - 214
     - 6
     - 208
   * - Candidate beats to the partitions
     - 257
     - 1,691
     - 653
     - 1,038
   * - Partition results into the resolver
     - 17
     - 38
     - 29
     - 9
   * - Request stream
     - 94
     - 188
     - 103
     - 85
   * - Ring
     - 92
     - 199
     - 132
     - 67
   * - Scan and test
     - 12
     - 898
     - 167
     - 731
   * - Clocks and resets
     - 7
     - 303
     - 56
     - 247
   * - The rest
     - 5,231
     - 6,340
     - 2,165
     - 4,175
   * - All
     - 5,992
     - 9,994
     - 3,341
     - 6,653

What stays above the count is mostly slew repair, which buffers against the slew aim of each stage (0.5 ns at placement, 0.45 ns
after the tree and on the first global routes, 0.4 ns on the second and 0.36 ns on the extracted routes) where the count takes inv_8 at 0.35 ns and a single
straight wire: trees branch, the router detours, and the repair picks the smallest repeater that meets the aim. The shift
enable (847 repeaters for 7,683 loads, 132 needed) and the core reset (294 for 3,077, 56 needed) are the largest single trees,
built of clkbuf_4 to buf_6 with about nine loads each. The candidate trunk holds 1,691 against 653, 6.6 a bit for spans of
1.5 mm.

.. image:: l0tp_top_repeaters_404fd5c.png
   :width: 600

Clock skew
----------

Release 1.2's layout meets every target but one: the clock skew through both levels is 0.420 ns against the aim of 0.4 ns
(release 1.1: 0.301 ns), within the design's limit of 0.7 ns, while the latest arrival fell from 6.573 to 6.183 ns. The flat
clock check (``make check-clock-tree``) gives the mean arrival of the registers of each strip at the slow corner:

.. list-table:: Mean clock arrival by strip, slow corner (ns)
   :header-rows: 1

   * - Strip
     - Release 1.1
     - Release 1.2
   * - Ingress strip
     - 5.997 (5.959 to 6.051)
     - 5.498 (5.469 to 5.542)
   * - West column channel
     - 6.182
     - 5.594
   * - East column channel
     - 6.128
     - 5.582
   * - Builder channel
     - 6.159 (6.089 to 6.233)
     - 5.746 (5.636 to 5.889)

The builder channel's tree holds the partitions' four clock pins beside its 3,431 registers. Their views give an insertion
delay of about 1.7 ns, so that tree has no skew left to balance its registers by, and after routing they spread over 0.25 ns
(0.14 ns in release 1.1); the trunk then leaves the ingress strip about 0.25 ns ahead of the builder channel. Each attempt below
ran the clock, route and final stages from the release 1.2 placement and was judged by sign-off's timing and clock items
(``--only``) and, where it looked good there, by the flat checks:

.. list-table:: Attempts at the skew
   :header-rows: 1

   * - Change
     - Top skew, sign-off (ns)
     - Flat skew / latest (ns)
     - Setup / hold, sign-off (ns)
     - Cells
   * - None (release 1.2)
     - 0.419
     - 0.420 / 6.183
     - +0.269 / +0.118
     - 41,989
   * - Skew limit of the strip trees 0.2 ns (0.25)
     - 0.413
     - not run
     - +0.208 / +0.117
     - 41,793
   * - Skew limit 0.15 ns
     - 0.228
     - not run
     - +0.118 / +0.114
     - 41,641
   * - Skew limit 0.15 ns, last repair aiming at 0.2 ns of setup
     - 0.228
     - 0.254 / 6.966
     - +0.209 / +0.114
     - 41,641
   * - Skew limit 0.18 ns, last repair aiming at 0.2 ns
     - 0.410
     - 0.410 / 6.170
     - +0.293 / +0.117
     - 41,202
   * - A clkbuf_4 ahead of the ingress strip's tap, limit 0.18 ns, last repair aiming at 0.2 ns
     - 0.377
     - not run
     - +0.152 / +0.080
     - 41,520
   * - The same with the release's limit and margins
     - 0.264
     - not run
     - +0.100 / +0.070
     - 41,464
   * - The partitions' clock pins on the trunk
     - 0.170
     - not run
     - +0.101 / +0.106
     - 42,400
   * - The same, setup margin 0.1 ns before routing and 0.3 ns on the extracted routes
     - 0.208
     - 0.422 / 6.385
     - +0.257 / +0.101
     - 41,614

With the partitions' pins on the trunk the top's registers came within 0.21 ns, but the partitions' own registers moved
apart (mean arrivals of 5.73 to 5.98 ns against the top's 5.81 ns), because the delay buffer at each partition pin had been
sized for the builder channel's tree, and the flat skew stayed at 0.42 ns. Limiting the skew that the tree builder may
spend on data paths, a tighter limit on the trunk alone (0.1 ns) and evening out the routed tree left the trees as they were
or were undone by the tool. The skew aim therefore stays open: it needs the partition pins on the trunk together with a delay
at each pin chosen from the arrival at that partition's registers, which was not laid out in this release.

Later runs found the cause elsewhere: routed, each strip's registers come later than the tree builder priced them, by a
different amount in each strip, and the route stage now balances the clock on its second global routes. The record *Top
level: clock balance* gives those runs and the figures of the layout that meets the aim; the figures of this record stay
those of the layout of commit 404fd5c.

Before and after
----------------

Release 1.1's figures come from its sign-off report (commit 9c311fa's layout, as recorded) and ``make cell-kinds`` on its
databases; release 1.2's from the whole sign-off run with ``--record`` of the layout of commit 404fd5c, the flat checks on its
extraction, ``make cell-kinds`` and the route stage's log.

.. list-table:: Release 1.1 and release 1.2 at the top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells (sign-off)
     - 53,080
     - 41,989
   * - Logic from synthesis, flip-flops and clock gates
     - 27,911
     - 29,000
   * - Logic rebuilt by setup repair
     - 4,108
     - 2,786
   * - Setup buffers
     - 17,027
     - 537
   * - Slew, load and fanout buffers
     - 2,437
     - 7,674
   * - Hold buffers
     - 292
     - 370
   * - Clock tree
     - 588
     - 584
   * - Port buffers, memory pin drivers, ties
     - 500
     - 538
   * - Antenna diodes and repeaters
     - 217
     - 500
   * - Repeaters in series, against the count that the spans need
     - 21,357 against 3,356
     - 9,994 against 3,341
   * - Cell area
     - 543,844 um2
     - 572,809 um2
   * - Power on the sustained workload, typical corner (estimate): clock, sequential, combinational
     - 21.53, 34.09, 5.47 mW (61.09)
     - 20.64, 34.42, 5.64 mW (60.71)
   * - Setup / hold slack, sign-off
     - +0.261 / +0.131 ns
     - +0.269 / +0.118 ns
   * - Setup / hold slack, flat across both levels
     - +0.258 / +0.131 ns
     - +0.269 / +0.118 ns
   * - Clock latest arrival / skew through both levels, slow corner
     - 6.573 / 0.301 ns
     - 6.183 / 0.420 ns
   * - Closest partition port budget (max side)
     - ``cand_data`` 5.295 of 5.5 ns
     - ``scan_out`` 13.842 of 14.0 ns (shift), ``cand_data`` 5.249 of 5.5 ns
   * - Static IR drop
     - 0.274%
     - 0.274%
   * - Routed wire
     - 4,417 mm
     - 4,538 mm
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The cell area rose by 5% while the count fell by 21%: the drivers that were sized up and the repeaters of size 4 and up take
the room of the small buffers and inverter pairs that went. The routed wire grew by 2.7%, on met3 and met4, where the slew
repair's longer stretches run.

Open
----

* The clock skew through both levels is 0.420 ns against the aim of 0.4 ns (*Clock skew* above). It is within the design's
  limit of 0.7 ns and every timing check passes with it, but the aim is not met.
* Read on the min (hold) side, the closest partition port is ``rst_n`` at the fast corner, 0.099 ns above its bound of zero
  (release 1.1: ``cand_data`` at 0.118 ns), under the 0.15 ns that the max side keeps.
* 6,653 repeaters stay above the count that the spans need, most of them in slew repair's trees. The shift enable and the core
  reset alone hold 1,141 repeaters where 188 would serve; a first level of strong buffers over clusters of their loads was
  tried and did not shrink them.
* No placement plan for the builder and resolver was laid out.
