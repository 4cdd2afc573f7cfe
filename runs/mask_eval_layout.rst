Mask evaluation: clock tree, routing and final layout
=====================================================

These runs took the placed partition (``MASKS_PER_PART`` = 5, 16,144 cells, +0.22 ns of setup slack at the slow corner with
ideal clocks) through the clock tree, routing and the final stage, with ``make mask_eval-final mask_eval-gds mask_eval-views
mask_eval-picture``. Each stage script writes an ODB and a DEF. Slack figures marked "sign-off" come from ``signoff run
signoff/mask_eval.toml --only slack,clocks`` on the routed DEF, the others from the flow's own reports.

Clock tree
----------

``flow/mask_eval/cts.tcl`` builds the partition's own tree for 3,450 registers, 2,325 of which sit behind the 85 clock gates of
the configuration registers. The tree is built with the slow corner's delays, then the constraints are read again so that the
port budgets count from the tree's mean arrival, and setup and hold are repaired in both modes at the slow and the fast corner.
Shift mode leaves ``scan_en`` free, so the scan paths get their hold repair in the same step. ``scan_en`` keeps the buffer tree
that placement gave it.

Three faults of the first trees were mended:

- The tree was first balanced with the fast corner's delays, because a session that reads both corners' Liberty times its
  default scene with the last one read. At the slow corner the gated registers then came 0.46 ns after the free ones. The slow
  scene is now defined before the tree is built.
- Setup repair after the tree sized the clock gates down and took inverter pairs out of the tree, which left five registers on
  the root net of one gate. The tree's cells and nets are now kept as built (``dont_touch``) before any repair.
- After routing, up to 110 register clock pins missed the 150 ps slew limit at the typical corner. The registers behind one
  gate are spread over the partition, and the tree builder had given some of them one leaf across 574 um::

    0.192120 clknet_leaf_4__00037_ fanout 6 driver clkbuf_leaf_4__00037_ sky130_fd_sc_hd__inv_12 bbox 573700x5440

  Inverters of size 1 were the other cause. The tree now leaves out the smallest inverters and keeps each leaf cluster within
  100 um.

.. list-table:: Tree settings against sign-off on the routed layout (slow-corner skew bound 0.15 ns throughout)
   :header-rows: 1

   * - Slew aim, cells, clusters
     - Latency (ns, slow)
     - Setup (ns)
     - Hold (ns)
     - Worst clock slew, typical (ps)
   * - 0.20 ns, all cells
     - 1.59 to 1.68
     - +0.065
     - +0.102
     - 163 (51 pins over)
   * - 0.17 ns, all cells
     - 2.05 to 2.19
     - +0.009
     - +0.099
     - under 150
   * - 0.20 ns, all cells, 16 registers a cluster
     - 1.48 to 1.61
     - -0.013
     - +0.121
     - 153 (52 pins over)
   * - 0.20 ns, no inverters of size 1
     - 1.61 to 1.72
     - +0.164
     - +0.112
     - 192 (110 pins over)
   * - 0.20 ns, no inverters of size 1, clusters within 100 um (kept)
     - 1.68 to 1.80
     - +0.061
     - +0.111
     - 143

The latencies are the tree builder's own, at the slow corner without derates. The kept tree has 706 cells and a depth of 5 to
6, with a skew of 113 ps by the tree builder's estimate. Sign-off reads a mean arrival of 2.12 ns at the slow corner, 1.14 ns at
the typical and 0.75 ns at the fast one, and the port registers within 0.123 ns of that mean. The insertion delay is therefore
about 0.6 ns over the 1.5 ns that the specification's budget gives the partition. With the top's trunk at its 2.5 ns the total
stays within the 7.0 ns limit.

Slack before routing
--------------------

On the first run, setup was repaired on estimates from the placement, and global routing then found the slow corner 0.96 ns
worse on the same paths. Most of the gap comes from the routed layers' capacitance and from detours in crowded areas, which a
placement estimate does not see. The clock tree stage now repairs setup and hold on trial global routes, with a setup margin of
0.3 ns, and the routing stage repairs again on its own global routes and once more on the extracted routes.

.. list-table:: Setup slack at the slow corner, first tree
   :header-rows: 1

   * - Repair before routing
     - Flow, extracted (ns)
     - Sign-off (ns)
   * - On placement estimates, margin 0.05 ns
     - -0.155
     - not run
   * - On placement estimates, margin 0.3 ns
     - -0.065
     - +0.072
   * - On trial global routes, margin 0.3 ns
     - -0.083
     - +0.091

Raising the price that repair pays for time made the routed result worse on the same tree, -0.024 ns at sign-off against
+0.009 ns, because the added cells (74.9% of the core before fill) crowded the routes. The flow's own extraction gives about 11% more wire capacitance than
sign-off's on the same layout (median over 18,141 nets), so its slack reports read lower than sign-off's by up to 0.17 ns on
wire-heavy paths. The worst paths are the ring and candidate inputs, which count from the mean arrival of all registers while
their capture registers lie on the early, ungated part of the tree, and the window checks of the detectors, whose shared
neighbor offset fans out to all 40 detector copies across the partition.

Routing
-------

``flow/mask_eval/route.tcl`` keeps signals and supplies on met1 to met4 and the tree's upper nets on met3 and met4. Global
routing runs with capacity cuts of 0.6, 0.45, 0.2 and 0.15 on met1 to met4. Against the cut capacity the demand is 108.7% in
all and 155% on met1, over 12,783 gcell edges, but every one of those edges still has free tracks. Detailed routing started from
44,264 violations and converged to none in eight iterations.

Antenna repair after global routing (ratio margin 30%) found 74 nets and put in 53 diodes, detailed routing added 6 more, and
the final check finds no violation. The layout holds 117 diodes. The repair on the extracted routes added 80 hold buffers and resized cells on the setup paths; their nets were
routed again with no violation left. The rows are then filled with decap cells and fill cells.

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Cells with taps, before fill
     - 198,422 um2, 75.0% of the core
   * - Wire
     - 1,236 mm (met1 370, met2 332, met3 319, met4 216), 218,946 vias
   * - Router violations, antenna violations
     - 0, 0
   * - Setup, slow corner (flow / sign-off)
     - +0.039 ns / +0.061 ns
   * - Hold, fast corner (flow / sign-off)
     - +0.125 ns / +0.111 ns

The final stage checks the placement, the routes and the antennas again, and writes the ODB, the DEF and a netlist without
taps, decap and fill. The GDS is streamed with KLayout from the final DEF and the kit's cell layouts, and the partition's pin
shapes are copied from datatype 16 to 20. The views are written from the final database, one corner to a session, with each
corner's extraction and an SDC without port drivers: ``mask_eval.lef``, ``mask_eval_CORNER.lib`` and ``mask_eval_CORNER.spef``.

.. image:: mask_eval_final.png
   :width: 600

What failed or was not checked
------------------------------

Doubling the width and spacing of every clock net, tried against the slow clock edges, left 31,550 router violations and was
dropped. The floorplan check reads the placed DEF: on the routed one it counts the decap cells as logic and the pin vias as li1
wires. The static drop was judged with the supply fed over the whole length of the met4 straps, which the top's met5 straps
cross every 30.5 um. The setup slack of 0.061 ns and the clock slew margin of 7 ps are small, and the tree settings above moved
setup by up to 0.18 ns, so a change of the netlist should be followed by a new sign-off run.
