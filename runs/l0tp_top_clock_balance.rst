Top level: clock balance
========================

Release 1.2's first layout (the flow of commit 404fd5c) met every target of the release but one: the clock skew through both
levels was 0.420 ns against the aim of 0.4 ns. These runs found where the skew came from and balanced the clock on the second
global routes (``balance_clock_groups`` in ``flow/l0tp_top/repair.tcl``, section *Clock trees* of the floorplan document).
All of them start from the release 1.2 placement, which the change leaves as it was.

Figures are read at the slow corner in functional mode. A group's arrival is the mean over its registers of the early and the
late clock arrival, as the flat clock check counts it, unless the text says late. The flat check
(``make check-clock-tree``) reads sign-off's extraction, and its arrivals lie about 0.28 ns after those of the flow's own
extraction (0.264 ns early, 0.292 ns late, over 7,525 registers, 0.016 ns standard deviation), the same for every register,
so the spreads below compare across both. A partition's registers are counted at the arrival of its clock pin plus their mean
behind the pin, 1.503 ns (early and late) or 1.58 ns (late), taken from the flat timing of release 1.2.

Where the skew came from
------------------------

Release 1.2's layout, by the strip tap above each register, on the estimate of the clock stage and on the flow's extraction of
the detailed routes:

.. list-table:: Mean clock arrival by strip, release 1.2 (ns, flow's own timing)
   :header-rows: 1

   * - Group
     - Clock stage estimate
     - Extracted detailed routes
     - Registers
   * - Ingress strip (``clock_tap_0``)
     - 5.143 (5.123 to 5.186)
     - 5.190 (5.156 to 5.231)
     - 1,212
   * - West column channel (``clock_tap_1``)
     - 5.198 (5.168 to 5.247)
     - 5.311 (5.282 to 5.391)
     - 1,421
   * - East column channel (``clock_tap_2``)
     - 5.157 (5.130 to 5.196)
     - 5.305 (5.228 to 5.373)
     - 1,480
   * - Builder channel (``clock_tap_3``)
     - 5.187 (5.161 to 5.223)
     - 5.481 (5.370 to 5.627)
     - 3,430
   * - Partitions
     - 5.234 to 5.245
     - 5.286 to 5.359
     - 4 x 2,896

The tree builder balanced the strips within 0.06 ns on its estimate. Routed, each strip came later by a different amount, the
builder channel's deep tree most, and its own spread grew from 0.06 to 0.26 ns. Along a path into the builder channel every
level above the leaves was 0.04 to 0.09 ns slower than priced. Over the 542 clock nets of the strip trees the routed wires
carried 1.27 times the capacitance of the estimate: 1.36 to 1.57 times on the nets above the leaves, 1.15 to 1.23 on the
leaves. The nets above the leaves run mostly on met4, with coupling that the layer values leave out, and some longer than
priced: the builder channel's top net was routed over 735 um, where its estimated capacitance stands for about 570 um of met4.

On the second global routes of the route stage, timed with the extraction rules as that stage's repairs are, the late mean of
each group came within 0.05 ns of the extracted detailed routes (ingress 5.469 against 5.449, west 5.603 against 5.577, east
5.619 against 5.570, builder 5.793 against 5.755, partitions 5.612 against 5.55 to 5.63). That is the first point of the flow
where the strips' offsets can be seen, and the one where the fix went.

Tried and dropped
-----------------

Each of these ran the clock, route and final stages from the release 1.2 placement and was judged on the routed layout, most by
sign-off's timing, clock and electrical items (``--only``) and the flat checks, some by sign-off's power item.

.. list-table:: Attempts at the skew
   :header-rows: 1
   :widths: 36 40 24

   * - Change
     - Result
     - Why dropped
   * - The partitions' clock pins under a tap of their own, built by the tree builder with the strips
     - Their view adds 1.58 ns behind pins that are the farthest sinks from the clock pin; the trunk delayed every strip by
       about 1 ns to meet them (mean late arrival 6.08 ns on the estimate, against 4.71 without them)
     - Latest arrival would pass 6.7 ns
   * - The same tap fed by hand from the trunk, by measured arrival, with repeaters every 450 um
     - The branch needs 2.8 ns from the trunk to the pins: the partitions 0.8 to 1.5 ns after the top's registers
     - Skew
   * - The tree priced by the extraction rules (the route stage's estimate)
     - Flat skew 0.331 ns, latest 5.965 ns; leaves of 10 registers (16 before), 879 clock cells (580), clock power 22.77 mW,
       own power 62.73 mW
     - Own power over 61.09 mW
   * - The clock layers' capacitance priced 1.5 times and resistance 1.3 times
     - Strips within 0.09 ns routed; 727 clock cells, own power 61.48 mW; setup +0.112 ns at the flow's extraction
     - Own power, setup
   * - The extraction rules with a slew aim of 0.2 ns, or 0.17 ns
     - 0.2: builder channel again 0.19 ns late once routed, 42,739 cells. 0.17: strips within 0.11 ns, 43,004 cells, own power
       61.19 mW
     - Cells, own power
   * - Non-default rules on every level above the leaves
     - The tree was the same; the builder channel still 0.25 ns late
     - No effect
   * - The trunk alone priced by the extraction rules
     - Every register 1.1 ns later
     - Latest arrival
   * - Balance on the second global routes, the partitions' pin cells resized (down to ``clkbuf_2``)
     - Flat skew 0.277 ns, setup +0.271, hold +0.117, own power 60.52 mW, 41,474 cells
     - The pin cell drives the partition's clock weaker than its budget's ``clkbuf_8``
   * - Balance with a cell ahead of each ``clkbuf_8``, repairs on the global routes at 0.2 ns
     - Flat skew 0.298 ns; detailed routing left setup at +0.012 ns before the last repair, sign-off +0.148 ns and two pins
       over the slew limit
     - Setup
   * - The same with the repairs on the global routes at 0.25 ns (commit 5e2a40b)
     - Flat skew 0.305 ns, setup +0.231 (sign-off), hold +0.117, own power 60.59 mW, 41,634 cells; sign-off's DRC found two
       mcons of 0.295 um (ct.1_b) on ``SET_B`` of two set flip-flops
     - DRC: the kit's LEF leaves out the contact inside that pin, and the router put one beside it. A copy of the cell LEF that
       named the contact was tried first (below); the route stage now puts an obstruction on mcon over each such contact
       while it routes in detail
   * - The top reading a copy of the cell LEF that names the contact, the balance's cells held to 0.35 ns of slew
     - The copy moved the placement a little, and the tree builder then gave the builder channel 544 clock cells (206 before).
       Flat skew 0.4001 ns: the east column channel's tap could not take ``clkbuf_4`` (0.359 ns) and stayed 0.2 ns ahead
     - Skew; the limit now follows the routed slew limit less 10% (0.405 ns)
   * - The same with 0.405 ns
     - Strips and partitions within 0.1 ns of each other, but flat skew 0.418 ns: the builder channel's tree split into two
       halves 0.26 ns apart (5.584 and 5.847 ns)
     - Skew; the branches where each strip splits are now balanced too
   * - The same with the branches balanced
     - Flat skew 0.304 ns, setup +0.286 ns, hold +0.136 ns, 41,960 cells; the larger tree put the top's own power at about
       61.2 mW (sign-off's power item, grouped by cell)
     - Own power over 61.09 mW; the LEF copy was taken out, and the obstruction put in

The balance keeps the cheap trees of release 1.2 and corrects what routing changes. The tree priced from the extraction rules
balanced about as well, but spent about 2 mW more on the clock.

The change
----------

On the second global routes, before that stage's repairs, ``balance_clock_groups`` times every register with the extraction
rules. It first takes each strip where its tree first splits, and sizes the top cell of each branch but the latest so that
the branch's mean late arrival comes nearest to the latest branch's. It then takes the latest group (strip or partitions) as
the target and, for each other group, tries each size from ``clkbuf_2`` to ``clkbuf_16``: for a strip as its tap, for the
partitions as a cell ahead of each pin's ``clkbuf_8``. A trial whose slew at the cells' loads passes 0.405 ns, the flow's
routed slew limit less the 10% that its slew repairs keep in hand, is not taken. On the release 1.2 placement, from the route
stage's log of the layout of commit 0ae6ea6 (late arrival, ns):

.. list-table:: Branches and groups on the second global routes
   :header-rows: 1

   * - Branch or group
     - Before
     - Cell taken
     - After
     - Target
   * - West column channel, branch ``clkbuf_1_0_0`` (521 registers)
     - 5.587 (``clkbuf_4``)
     - ``clkbuf_2``
     - 5.610
     - 5.712
   * - Builder channel, branch ``clkbuf_2_0__f`` (1,604 registers)
     - 5.773 (``clkbuf_16``)
     - ``clkbuf_8`` (``clkbuf_4``, 6.085 ns, passed the slew limit)
     - 5.874
     - 6.004
   * - Ingress strip (1,212 registers)
     - 5.550
     - tap ``clkbuf_4``
     - 5.767
     - 5.940
   * - West column channel (1,410)
     - 5.674
     - tap ``clkbuf_2``
     - 5.883
     - 5.940
   * - East column channel (1,505)
     - 5.623
     - tap ``clkbuf_4``
     - 5.875
     - 5.940
   * - Builder channel (3,416)
     - 5.940
     - tap ``clkbuf_16``, the target
     - 5.940
     - 
   * - Partitions (4)
     - 5.649
     - ``clkbuf_4`` ahead of each ``clkbuf_8``
     - 5.865
     - 5.940

The other branches were within 0.03 ns of their strip's latest and kept their cells. With the later strips launching into the
builder channel, detailed routing read setup about 0.3 ns below the second global routes, where release 1.2 had kept
+0.314 ns right after detailed routing, so the repairs on the global routes and on the extracted detailed routes aim at
0.25 ns. The repair on the extracted routes reads the fast corner's hold on the slow corner's rules, which put an ingress input
path at 0.127 ns where the min rules read 0.086 ns, so it aims at 0.15 ns of hold.

Result
------

The layout that the flow of commit 0ae6ea6 builds, on release 1.2's placement and tree, against the first record of release
1.2 (the layout of commit 404fd5c). The figures come from each layout's whole sign-off run with ``--record`` and the flat
checks on its extraction; the cell counts from ``make cell-kinds``.

.. list-table:: First record of release 1.2 and release 1.2
   :header-rows: 1

   * - Figure
     - First record (404fd5c)
     - Release 1.2 (0ae6ea6)
   * - Placed cells (sign-off), of them clock tree
     - 41,989, 584
     - 41,545, 588
   * - Flat skew / latest arrival through both levels, slow corner
     - 0.420 / 6.183 ns
     - 0.310 / 6.259 ns
   * - Mean arrival: top, partitions 0 to 3, memories (flat, slow)
     - 5.646; 5.567, 5.563, 5.615, 5.630
     - 5.779; 5.754, 5.753, 5.859, 5.822; 5.803
   * - Sign-off's skew of the top / clock-pin slew, typical
     - 0.419 ns / 130 ps
     - 0.285 ns / 129 ps
   * - Setup / hold, sign-off
     - +0.269 / +0.118 ns
     - +0.232 / +0.145 ns
   * - Setup / hold, flat
     - +0.269 / +0.118 ns
     - +0.217 / +0.145 ns
   * - The top's own power (clock, sequential, combinational), typical, estimate
     - 60.71 mW (20.64, 34.42, 5.64)
     - 60.63 mW (20.69, 34.42, 5.52)
   * - Closest partition port, max side / min side
     - ``scan_out`` 0.158 ns / ``rst_n`` 0.099 ns
     - ``scan_out`` 0.198 ns / ``rst_n`` 0.037 ns
   * - Router violations, IR drop
     - 0, 0.274%
     - 0, 0.274%

The whole sign-off run of this layout with ``--record`` (``signoff run signoff/l0tp_top.toml --record``, 18 min) ended::

  PASS  drc          3 of 3 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the goals read as ``placed_cells`` 41545 (at most 42000), ``setup_slack_ns`` 0.232 (at least 0.2), ``hold_slack_ns``
0.14482 (at least 0.1), ``top_own_power_mw`` 60.625 (at most 61.09) and ``clock_skew_ns`` 0.28525 (at most 0.4). The flat
checks on that run's extraction (``make check-clock-tree check-flat-timing check-port-budgets check-ir-split check-layers``)
passed, the clock tree reading::

  mode   corner          sinks   least    mean  latest   skew   slew  result
  func   ss_100C_1v60    19127   5.651   5.790   6.259  0.310  0.405  PASS
  func   ff_n40C_1v95    19127   2.082   2.161   2.328  0.136  0.172  PASS

What stays open
---------------

- The partitions' ``rst_n`` keeps 0.037 ns above its hold bound at the fast corner, where the first record kept 0.099 ns: the
  partitions' registers now arrive with the top's, where they were a little ahead. Nothing in the flow aims at a margin on
  that side of the budget.
- The balance chooses among four sizes of one cell, so a group can stay up to about 0.1 ns from its target (0.13 ns for the
  builder channel's early branch, where ``clkbuf_4`` passed the slew limit by a hair). A second cell ahead, as the
  partitions get, was not tried for the strips and branches.
- The layout stays sensitive to small changes: a copy of the cell LEF that differed in one contact moved the placement and
  gave a tree of 998 cells instead of 584. Each change to the flow was therefore judged on the sign-off of the layout it
  builds, not carried over.
