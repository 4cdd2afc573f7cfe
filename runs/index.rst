Runs
====

Each row is a run that decided something. Slack is at the slow corner in functional mode (setup) and at the fast corner (hold),
from the flow's own reports before routing and from sign-off after it. Overflow is the global router's total of tracks over
capacity. The records beside this table give the paths, the causes and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 8 8 10 10 8 12

   * - Run (record)
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - First placement, 4 masks (``mask_eval_placement.rst``)
     - mask_eval
     - placement
     - +0.739
     - 0
     - +0.107
     - not routed
     - not routed
     - core 693 x 326 um, 65.8%
   * - Placement at 5 masks (``sizing.rst``)
     - mask_eval
     - placement
     - +0.22
     - 0
     - not read
     - not routed
     - not routed
     - core 759 x 356 um, 67.2%
   * - Partition sign-off (``mask_eval_layout.rst``, ``mask_eval_signoff.rst``)
     - mask_eval
     - GDS, whole sign-off, PASS
     - +0.061
     - 0
     - +0.111
     - 0
     - 0
     - die 282,759 um2, 75.0% before fill
   * - First top placement (``l0tp_top_floorplan.rst``)
     - l0tp_top
     - placement, trial global route
     - +0.64 (ideal clocks), -0.83 (global routes)
     - 0
     - not read
     - 1,823
     - not routed
     - die 2,980 x 2,290 um, 65.2%
   * - Routability of the memory field (``l0tp_top_routability.rst``)
     - l0tp_top
     - global route
     - -0.03 to -3.76 (global routes, no repair)
     - not read
     - not read
     - 1,823 to 0
     - not routed
     - die grew to 2,980 x 2,340 um
   * - Clock tree (``l0tp_top_clock_tree.rst``)
     - l0tp_top
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0
     - flat skew 1.51 to 0.45 ns (flow's reading)
   * - Top sign-off, first whole run at 5 masks (``l0tp_top_route.rst``)
     - l0tp_top
     - GDS, whole sign-off, FAIL
     - +0.276
     - 0
     - +0.100
     - 0
     - 2 (npc.2)
     - die 6.97 mm2, 63.0%
   * - Top sign-off, third whole run at 5 masks (``l0tp_top_signoff.rst``)
     - l0tp_top
     - GDS, whole sign-off, FAIL
     - +0.379
     - 0
     - +0.079
     - 0
     - 4 (npc.2)
     - 57,318 cells, 63.2%
   * - Back to 4 masks, partition (``sizing.rst``)
     - mask_eval
     - GDS, sign-off timing items
     - +0.474
     - 0
     - +0.100
     - 0
     - 0 (router)
     - 14,432 cells final
   * - Back to 4 masks, top (``sizing.rst``)
     - l0tp_top
     - GDS, sign-off layout and timing items
     - +0.350
     - 0
     - +0.090
     - 0
     - 0 (router)
     - 55,410 cells final, 60.4%
   * - Mutants of the bench (``mutants.rst``)
     - l0tp_top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 22 and 13, then 28 and 18 caught
   * - Top sign-off at 4 masks (``l0tp_top_signoff.rst``)
     - l0tp_top
     - GDS, whole sign-off, rtl and electrical open
     - +0.350
     - 0
     - +0.090
     - 0
     - 0
     - 55,410 cells, 60.4%
   * - Partition sign-off at 4 masks (``mask_eval_signoff.rst``)
     - mask_eval
     - GDS, whole sign-off, PASS
     - +0.474
     - 0
     - +0.100
     - 0
     - 0
     - 14,432 cells, 70.5%
   * - Top, long nets split at 0.7 mm, partition buffers at pins (``l0tp_top_slew.rst``)
     - l0tp_top
     - final, flow figures
     - +0.267
     - 0
     - +0.131
     - 0
     - 0 (router), 2 pins over slew
     - 
   * - Top placed without the placer's own buffers (``l0tp_top_cell_kinds.rst``)
     - l0tp_top
     - detailed routing, stopped
     - +0.505 (global routes)
     - 
     - +0.128
     - 
     - 3,876 at iteration 10
     - 21,195 buffers at placement
   * - Top, slew and setup estimated from extraction rules, repair on extracted routes (``l0tp_top_slew.rst``)
     - l0tp_top
     - final, flow figures
     - +0.130
     - 0
     - +0.107
     - 0
     - 0 (router), 0 pins over slew
     - 
   * - Partition, buffers at pins, old budgets (``mask_eval_budgets.rst``)
     - mask_eval
     - GDS, whole sign-off, drc failed
     - +0.799
     - 0
     - +0.092
     - 0
     - 1 (npc.2)
     - 
   * - Partition, padded cells, measured budgets (``mask_eval_budgets.rst``)
     - mask_eval
     - GDS, whole sign-off, clocks failed
     - +0.888
     - 0
     - +0.129
     - 0
     - 0
     - 
   * - Top, second sign-off at 4 masks, probe (``l0tp_top_rtl_pairing.rst``, ``l0tp_top_slew.rst``)
     - l0tp_top
     - GDS, whole sign-off: rtl and slew closed, 1 DRC marker (ct.1_b)
     - +0.180
     - 0
     - +0.129
     - 0
     - 1 (ct.1_b)
     - 
   * - Partition sign-off, tree at 0.15 ns (``mask_eval_budgets.rst``)
     - mask_eval
     - GDS, whole sign-off, PASS (28 passed)
     - +0.696
     - 0
     - +0.118
     - 0
     - 0
     - 14,882 cells
   * - Top sign-off at commit d614a22 (``l0tp_top_signoff.rst``)
     - l0tp_top
     - GDS, whole sign-off, clocks failed (159.6 ps)
     - +0.143
     - 0
     - +0.098
     - 0
     - 0
     - 54,227 cells
   * - CI from a fresh clone (``ci_clean_clone.rst``)
     - both
     - through detailed routing, every step passed
     - 
     - 
     - 
     - 
     - 
     - 20 min 8 s
   * - Top sign-off at commit 63b045f (``l0tp_top_signoff.rst``)
     - l0tp_top
     - GDS, whole sign-off, electrical failed (2 pins at 0.507 ns)
     - +0.387
     - 0
     - +0.107
     - 0
     - 0
     - 
   * - Top sign-off at commit e4358b8 (``l0tp_top_signoff.rst``)
     - l0tp_top
     - GDS, whole sign-off, PASS (30 passed)
     - +0.387
     - 0
     - +0.107
     - 0
     - 0
     - 54,300 cells, 60.1%
   * - Project checks at commit e4358b8 (``l0tp_top_clock_tree.rst``, ``mask_eval_budgets.rst``)
     - both
     - flat timing, clock tree, layers, IR split, four-state, scan shift, equivalence, floorplan: pass; port budgets: fail
     - +0.387 (flat)
     - 0
     - +0.107 (flat)
     - 
     - 
     - 
   * - ECO stage on the partition of commit cec6d1c (``mask_eval_eco.rst``)
     - mask_eval
     - ECO routed, views, GDS; 5.87% of cells changed
     - +0.102
     - 0
     - +0.129
     - 
     - 0 (router)
     - 782 cells and 75 diodes added
   * - ECO stage on the partition of commit e4358b8, three attempts (``mask_eval_eco.rst``)
     - mask_eval
     - detailed routing, not closed
     - 
     - 
     - 
     - 28,045 (incremental)
     - 8,690 / 15,830 / 8,823
     - 
   * - ECO stage on the partition of commit e4358b8, compare at the sums and flip-flops at 95% of each bin, eleven more
       placement and routing attempts (``mask_eval_eco.rst``)
     - mask_eval
     - detailed routing, not closed
     - 
     - 
     - 
     - 28,162 (incremental)
     - 5,979 (best; 4,462 after four more routes)
     - 522 cells made
   * - ``make signoff`` from a fresh clone of e1fab26 (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - frozen design: both levels PASS, checks pass but port budgets; ECO: stopped at detailed routing
     - +0.387 (flat)
     - 0
     - +0.107 (flat)
     - 
     - 
     - 
   * - Top from placement with the partition's budgeted view (``l0tp_top_budgeted_view.rst``)
     - l0tp_top
     - GDS, whole sign-off, PASS (31 passed); port budgets: fail on ``ring_out_valid`` only
     - +0.653
     - 0
     - +0.111
     - 0
     - 0
     - 53,985 cells, 60.0%
   * - Top again with the outputs' clock-to-output delays raised too, ring inputs kept (``l0tp_top_budgeted_view.rst``)
     - l0tp_top
     - GDS, whole sign-off with ``--record``, PASS (30 passed); every project check passes, port budgets included
     - +0.353
     - 0
     - +0.100
     - 0
     - 0
     - 53,344 cells, 60.1%
   * - ``make signoff`` from a fresh clone of 435202e (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - frozen design: both levels PASS, every check passes; ECO: stopped at detailed routing (5,979)
     - +0.350 (flat)
     - 0
     - +0.099 (flat)
     - 
     - 
     - 
   * - ``signoff run --release`` on both frozen levels (``signoff_fresh_clone.rst``)
     - both
     - PASS, 29 and 31 passed
     - +0.696 / +0.353
     - 0
     - +0.118 / +0.100
     - 
     - 0
     - 
   * - Partition in detector columns, registers fixed in their tiles (``mask_eval_plan.rst``)
     - mask_eval
     - global route, stopped (GRT-0116)
     - -0.335 (clock-tree stage)
     - 
     - +0.091
     - 46,552 edges, 129.8% of the tracks
     - not routed
     - 153,412 um2 placed, 68%; wire 965 mm
   * - Partition in detector blocks held by regions (``mask_eval_plan.rst``)
     - mask_eval
     - global route, stopped (GRT-0116)
     - +0.131 (clock-tree stage)
     - 
     - +0.088
     - 93,350 edges, 156.8% of the tracks
     - not routed
     - 154,034 um2 placed, 68%; wire 1,264 mm
   * - Partition with rooms for the ECO at the output stations (``mask_eval_plan.rst``)
     - mask_eval
     - GDS, whole sign-off with ``--record``, PASS (28 passed)
     - +0.716
     - 0
     - +0.103
     - 22,483 edges, 104.4% (none left after detailed routing)
     - 0
     - 14,385 cells, 70.6%; met3 worst bin 93.6%
   * - Top on the new partition (``mask_eval_plan.rst``)
     - l0tp_top
     - GDS, whole sign-off with ``--record``, PASS (30 passed); every check of ``make signoff`` passes
     - +0.261
     - 0
     - +0.131
     - 0
     - 0
     - 53,080 cells, 59.9%
   * - ECO stage on the partition with rooms, and both ECO sign-offs (``mask_eval_eco.rst``, ``mask_eval_plan.rst``)
     - both
     - GDS, whole sign-offs with ``--record``, PASS (29 and 30 passed)
     - +0.703 / +0.261
     - 0
     - +0.107 / +0.131
     - 
     - 0 (router)
     - 663 cells and 32 diodes added (4.83%)
   * - ``make signoff`` from a fresh clone of 9c311fa (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed), every check passes, 76 min
     - +0.258 (flat)
     - 0
     - +0.131 (flat)
     - 
     - 0
     - 
   * - ``signoff run --release`` on the four configurations (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - PASS, 29, 31, 30 and 31 passed
     - +0.716 / +0.261 / +0.703 / +0.261
     - 0
     - +0.103 / +0.131 / +0.107 / +0.131
     - 
     - 0
     - 
   * - Top placed without the placer's repair passes, setup repair by sizing and rebuilt logic, then buffering on the
       failing paths alone (``l0tp_top_area_recovery.rst``)
     - l0tp_top
     - placement
     - +0.15
     - 0
     - not read
     - not routed
     - not routed
     - 39,708 cells (50,426 in release 1.1's placement)
   * - Release 1.2 top: drivers sized before the slew repair, no repeater of size 2, 20% slew margin on the second global
       routes (``l0tp_top_area_recovery.rst``)
     - l0tp_top
     - GDS, whole sign-off with ``--record``, PASS (30 passed, goals 8 of 8)
     - +0.269
     - 0
     - +0.118
     - 0
     - 0
     - 41,989 cells (53,080); flat clock skew 0.420 ns against the aim of 0.4
   * - Clock skew attempts on the release 1.2 placement (``l0tp_top_area_recovery.rst``)
     - l0tp_top
     - GDS, sign-off's timing and clock items
     - +0.100 to +0.293
     - 0
     - +0.070 to +0.118
     - 0
     - 0
     - 41,202 to 42,400 cells; top skew 0.170 to 0.413 ns; of the three checked flat, none met 0.4 ns of skew and 6.7 ns
       of latest arrival together
   * - ``make signoff`` from a clone of 4c15b8d (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed), every check passes, 68 min
     - +0.269 (flat)
     - 0
     - +0.118 (flat)
     - 0
     - 0
     - 41,989 cells at the top
   * - ``signoff run --release`` on the four configurations (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - PASS, 31, 31, 29, 30 passed
     - +0.269 / +0.269 / +0.716 / +0.703
     - 0
     - +0.118 / +0.118 / +0.103 / +0.107
     - 
     - 0
     - 
   * - Clock balance attempts on the release 1.2 placement: the partitions under a tap of their own, the tree priced from
       the extraction rules or scaled, a copy of the cell LEF, the balance without its branches (``l0tp_top_clock_balance.rst``)
     - l0tp_top
     - GDS, sign-off's timing, clock, electrical and power items, flat checks
     - +0.148 to +0.286
     - 0
     - +0.114 to +0.145
     - 0
     - 0 to 2 (ct.1_b, one layout)
     - 41,474 to 43,004 cells; flat skew 0.277 to 0.448 ns; own power 60.52 to 62.73 mW
   * - Release 1.2 top: clock balanced on the second global routes, branches and groups (``l0tp_top_clock_balance.rst``)
     - l0tp_top
     - GDS, whole sign-off with ``--record``, PASS (30 passed, goals 9 of 9)
     - +0.232
     - 0
     - +0.145
     - 0
     - 0
     - 41,545 cells; flat clock skew 0.310 ns, latest 6.259 ns; own power 60.63 mW
   * - ``make signoff`` from a clone of 556166a, the balanced top (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed); every check passes but the top's floorplan check, which could not
       read one settings line (fixed in a102883, then 18 of 18 on the same placement); 66 min
     - +0.217 (flat)
     - 0
     - +0.145 (flat)
     - 0
     - 0
     - 41,545 cells at the top; flat skew 0.310 ns
   * - Port-hold stage on the routed top, min budgets from the functional SDC (commit a8fbdd5, ``l0tp_top_port_hold.rst``)
     - l0tp_top
     - GDS, whole sign-off with ``--record``, PASS (30 passed), flat checks
     - +0.231
     - 0
     - +0.149
     - 0
     - 0
     - 41,745 cells; closest min-side input ``scan_in`` (shift) 0.118 ns, which the views give no arc
   * - Port-hold stage with hold-budgeted views of both corners (commit b552642, ``l0tp_top_port_hold.rst``)
     - l0tp_top, and the ECO
     - GDS, whole sign-off of both with ``--record``, PASS (30 and 30 passed, goals 9 of 9), flat checks of both
     - +0.231
     - 0
     - +0.149
     - 0
     - 0
     - 41,750 cells; closest min-side input 0.255 ns, max side 0.243 ns (ECO: 0.108 ns); flat skew 0.310 ns
   * - ``make signoff`` from a clone of f407015, the release 1.2 top (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed); every check passes; 80 min (90 with the first build)
     - +0.216 (flat)
     - 0
     - +0.149 (flat)
     - 0
     - 0
     - 41,750 cells at the top; closest port 0.243 ns (max side), 0.255 ns (min side)
   * - ``signoff run --release`` on the four configurations, clone at 3295d32 (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four PASS (31, 31, 29, 30 passed); 73 min
     - 
     - 
     - 
     - 
     - 
     - the layouts of the fresh-clone run above
   * - Release 1.2 top: port-hold stage also holding the scan outputs to their shift budget (commit 08fdf4f,
       ``l0tp_top_port_hold.rst``)
     - l0tp_top, and the ECO
     - GDS, whole sign-off of both with ``--record``, PASS (30 and 30 passed, goals 9 of 9), every project and ECO check
     - +0.232
     - 0
     - +0.149
     - 0
     - 0
     - 41,748 cells; closest port max side 0.341 ns (ECO: 0.305 ns, ``scan_out`` 0.388 ns), min side 0.255 ns (ECO:
       0.252 ns); flat skew 0.310 ns
   * - ``make signoff`` from a clone of 8467619, the release 1.2 top (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed); every check passes; 88 min (99 with the first build)
     - +0.217 (flat)
     - 0
     - +0.149 (flat)
     - 0
     - 0
     - 41,748 cells at the top; closest port 0.341 ns (ECO: 0.305 ns) max side, 0.255 ns (ECO: 0.252 ns) min side
   * - ``signoff run --release`` on the four configurations, clone at 3e9c81a (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four PASS (31, 31, 29, 30 passed); 67 min
     - 
     - 
     - 
     - 
     - 
     - the layouts of the fresh-clone run of 8467619
   * - Reset domain crossings of the top's RTL, before and after the ring interface's reset mend
       (``l0tp_top_reset_crossings.rst``)
     - l0tp_top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 27 hazards, then none
   * - Three faults of the top's RTL: tests on the RTL of 8b149f5 and on the mended RTL (``l0tp_top_rtl_faults.rst``)
     - l0tp_top
     - RTL, bench
     - 
     - 
     - 
     - 
     - 
     - refswitch hangs, then passes; 210 input stall cycles on the workload at the required rate, then 0
   * - Top of the mended RTL with the flow of release 1.2 (``l0tp_top_rtl_faults.rst``)
     - l0tp_top
     - GDS, sign-off slack and electrical
     - +0.047
     - 0
     - +0.145
     - 0
     - 0
     - 17 pins over the slew limit; 1,009 clock cells
   * - Port-hold stage with more routed repair rounds (commit b5ec87d, ``l0tp_top_rtl_faults.rst``)
     - l0tp_top
     - GDS, sign-off slack and electrical
     - +0.206
     - 0
     - +0.146
     - 0
     - 0
     - 42,874 cells; 1,009 clock cells; no pin over its limits
   * - Strip trees with up to 24 registers a leaf (commit 186cc61, ``l0tp_top_rtl_faults.rst``)
     - l0tp_top
     - GDS, sign-off slack, electrical, clocks, placement
     - +0.247
     - 0
     - +0.152
     - 0
     - 0
     - 42,187 cells, 550 clock cells; skew 0.272 ns at the top's registers
   * - Release 1.2 top of the mended RTL, repeated buffers out in the port-hold stage (commit 4e3bca9,
       ``l0tp_top_rtl_faults.rst``)
     - l0tp_top, and the ECO
     - GDS, whole sign-off of all four with ``--record``, PASS (28, 29, 30, 30 passed), every project and ECO check
     - +0.242
     - 0
     - +0.152
     - 0
     - 0
     - 42,173 cells (11,109 added); own power 62.86 mW; flat skew 0.373 ns (ECO: 0.426 ns)
   * - ``make signoff`` from a clone of f875d74, release 1.2 of the mended RTL (``signoff_fresh_clone.rst``)
     - both, and the ECO
     - all four configurations PASS (29, 31, 30, 31 passed); every check passes (19 of 19); 60 min (72 with the first build)
     - +0.200 (flat)
     - 0
     - +0.152 (flat)
     - 0
     - 0
     - 42,173 cells at the top; DEFs the same as the recorded ones
