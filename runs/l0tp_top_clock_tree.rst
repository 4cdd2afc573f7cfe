Top level: clock tree
=====================

The top's tree of ``clk`` has to reach about 7,800 registers spread over a 3 mm die, the nine memories' two clock pins each,
and the four partitions' clock pins, whose views carry the partition's own insertion delay. Insertion delay through both levels
may be 7.0 ns at most and skew 0.7 ns. These runs built the tree in ``flow/l0tp_top/cts.tcl`` and judged it on the routed and
extracted layout, where latencies were read at every register, memory and partition clock pin at the slow corner. A
partition's registers are counted at the latency of its pin plus 1.70 ns, which lies between the least and the largest
insertion delay that its slow view gives (1.64 to 1.83 ns at the slews seen).

Memory clock pins
-----------------

At a top like this one, a tree builder that sees the memories' clock pins hangs them on a tree of its own and clocked them
1.5 ns before the registers. The stage takes all 18 pins off the clock net before the tree is built, and then hangs each on the
leaf net of the register nearest to it (6 to 250 um away). On every run below the memory pins lay within the registers' own
range, for example 4.99 to 5.39 ns against 4.94 to 5.39 ns on the kept one.

Runs
----

The first tree was the tree builder's own, from the clock pin to every sink, with a skew bound of 0.25 ns. Its estimate
balanced the registers to 0.18 ns, but once routed they spread over 1.07 ns, because its upper nets crossed the memory rows and
were routed round them. One of them, of 1,536 um between its pins, was routed over 3,605 um::

  clknet_2_0_0_clk 4 pins, half perimeter 1536.08 um, routed 3605.02 um

The tree builder's repair of a routed tree brought the skew that it measures from 1,372 to 1,184 ps and no further.

The kept tree follows the floorplan instead. The sinks are sorted into the vertical strips that no macro crosses, each strip
gets a tap and a tree of its own, and a trunk joins the taps. The first taps stood at the middle of their strips' sinks, and
the trunk between them was again routed round the memory rows, so that the strips came 1.2 ns apart. With all taps in the
lower row gap, the trunk runs along the gap and was routed as priced. A buffer at each partition's clock pin then brought the
partitions from 0.35 ns before the registers' mean to their mean.

Three later changes came from routed and sign-off figures:

- A net of 1.5 mm in the ingress strip's tree reached 0.61 ns of slew once routed. Clock buffers now stand at most 450 um apart
  (400 um made the column channels' trees 12 levels deep, 6.8 ns in all, and 500 um left a net at 0.55 ns).
- The tree aimed at 0.25 ns at the register pins at the slow corner, which gave 183 ps at the typical corner, over sign-off's
  150 ps. Aims of 0.19 and 0.17 ns gave 153 and 163 ps, still over it (see the sign-off record); the kept tree aims at
  0.17 ns.
- Ten resolver registers east of the partition column formed a strip of their own with a tree of one level, which the trunk
  balanced 0.5 ns early. A strip with fewer than 50 sinks now gives them to the nearest strip with more.

The partition's passing views load its clock pin with 0.136 pF, against 0.029 pF before, so the buffer at the pin is a
``clkbuf_8``.

.. list-table:: Latencies on the routed layout, slow corner (ns)
   :header-rows: 1

   * - Tree
     - Top registers
     - Partition registers
     - Memory pins
     - Flat skew
   * - One tree
     - 4.87 to 5.94
     - 4.76 to 4.94
     - (not read)
     - 1.18
   * - Strip trees, taps at the strips' middles
     - 5.66 to 6.87
     - 5.36 to 5.37
     - 5.68 to 6.87
     - 1.51
   * - Strip trees, taps in the lower row gap
     - 4.54 to 4.98
     - 4.35 to 4.42
     - 4.56 to 4.98
     - 0.63
   * - Same, with a buffer at each partition clock pin
     - 4.94 to 5.39
     - 4.94 to 5.04
     - 4.99 to 5.39
     - 0.45
   * - Buffers 400 um apart, partition's passing views
     - 6.16 to 6.77
     - 6.59 to 6.60
     - 6.61 to 6.75
     - 0.61
   * - Buffers 450 um apart, slew aim 0.19 ns, small strips joined
     - 5.71 to 6.08
     - 5.83 to 5.84
     - 5.78 to 6.08
     - 0.38
   * - Same, slew aim 0.17 ns, repairs of the last sign-off run (kept)
     - 5.69 to 6.00
     - 5.81 to 5.91
     - 5.73 to 5.98
     - 0.31

The first three trees were extracted with the platform's nominal rules and the others with the kit's max rules, as sign-off
extracts the slow corner. The flat skew in the table spans the registers of both levels at 1.70 ns inside each partition.
Counted at the least and largest insertion delay of the partition's slow view instead (1.56 and 1.82 ns at the slews seen),
the kept tree's partition registers span 5.67 to 6.02 ns against the top's 5.69 to 6.00 ns, a flat span of 0.35 ns, and the
largest insertion delay is 6.02 ns. Sign-off read the top's own registers at 5.83 ns of latency and 0.35 ns of skew, and the
port registers 0.19 ns from their mean. ``ring_clk`` has its own tree for its 154 registers, with latencies of 2.92 to
3.16 ns.

Open
----

- The figures are the flow's own reading, with the partition's inside taken from its view. The project's flat timing check
  across both levels, on sign-off's extracted parasitics, is what holds the 0.7 ns target.
- The partition's views change as the partition is routed again. The tree is balanced with the views that stand when the
  clock-tree stage runs, so it is built again after each new set.

Margins at the second sign-off
------------------------------

Both trees now aim at 0.15 ns of slew at the slow corner, and each leaf that takes a memory clock pin is driven by a
``clkbuf_16``. The figures below are from the whole sign-off runs of both levels at commit e4358b8 and from ``make checks`` on
their extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Margin
   * - Clock-pin slew, top, typical corner
     - 150 ps
     - 109 ps
     - 41 ps
   * - Clock-pin slew, partition, typical corner
     - 150 ps
     - 136 ps
     - 14 ps
   * - Latest clock arrival through both levels, slow corner
     - 7.0 ns
     - 6.22 ns
     - 0.78 ns
   * - Skew through both levels, slow corner
     - 0.7 ns
     - 0.482 ns
     - 0.218 ns
   * - Skew through both levels, fast corner
     - 0.7 ns
     - 0.171 ns
     - 0.529 ns

The mean arrivals at the slow corner are 5.641 ns at the top's registers, 5.587 ns at the memories and 5.563 to 5.572 ns in the
four partitions. The partition's 14 ps is the thinnest of these margins: its tree aimed at 0.2 ns gave 138 ps and, once the port
buffers stood at their pins, 167 ps, and at 0.15 ns it gives 106 to 136 ps from run to run.
