Top level: routing and the first sign-off run
=============================================

These runs took the top from its clock tree through ``flow/l0tp_top/route.tcl`` and ``final.tcl`` to a GDS, and then through
a whole sign-off run. The flow's own figures come from the final stage, which extracts the routes with the kit's max rules for
the slow scenes and its min rules for the fast ones, as sign-off does.

Detours after the repairs
-------------------------

The global routes of the clock-tree stage's placement were 2.2 ns slower at the slow corner than its estimate, and the repair on
them added about 3,000 buffers. Routed incrementally, their nets overflowed the crowded mouths of the row gaps (639 tracks),
and the router then led some short nets far round::

  net47572: driver at (844, 799) um, load at (690, 805) um, routed over 2,632 um

Such nets broke the slew limit once extracted (up to 1.8 ns against 0.5 ns), and setup fell from +0.09 to -0.67 ns. The route
stage now routes all nets globally a second time after the repair, which left no overflow and no such detour, and repairs slew
and load once more on these routes, with a 30% margin, before the antenna repair.

A repair on the detailed routes was tried in up to three rounds. Each round's buffers were routed round the crowded places
again, the pins over the slew limit rose from 12 to 29 and 74, and setup fell to -5.1 ns, so it was dropped.

Repeaters that the antenna repair adds stood in the crowded gaps and had the same long routes. With diodes alone at the global
route and metal bridges alone in detailed routing, 26 to 32 nets into the partitions' candidate pins kept a violation, so the
antenna repair keeps its repeaters, runs once on the second global routes, and a second time on the detailed routes where the
check still finds a violation.

.. list-table:: Route stage, slow corner with max rules and fast corner with min rules
   :header-rows: 1

   * - Route stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Pins over slew
     - Antenna nets
   * - Incremental route after the repairs
     - +0.09
     - +0.11
     - 29
     - 0
   * - Same, repair on the detailed routes
     - -0.67
     - +0.16
     - 21
     - 0
   * - Second global route after the repairs
     - +0.15
     - +0.16
     - 7
     - 0
   * - Same, diodes and bridges only
     - +0.17
     - +0.15
     - 16 or more
     - 26
   * - Same, three repair rounds on the detailed routes
     - -5.13
     - +0.14
     - 37
     - 2
   * - Second global route, slew repair on it, antenna repair twice
     - +0.24
     - +0.10
     - 0
     - 1

The first three rows used the partition's views of the morning, the others those of its passing run, whose pins load the top
more (its clock pin 0.136 pF, its candidate pins up to 0.255 pF). The routes of the last row have no violation of the router's
own check, and the check of the layers found signal nets on met1
to met4 and clock nets up to met5 only.

First whole sign-off run
------------------------

The partition's whole run passed first. The top's first whole run then gave::

  SIGNOFF FAIL l0tp_top (not signed off): 25 passed; failed: equiv, rtl, drc, clocks, electrical
  PASS  slack        45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  FAIL  electrical   12 of 19 items passed
        fail slew/func/ss_100C_1v60: 207 pins over; worst rebuffer680/A 1.757 ns (at most 0.5)
        fail port_buffers: 93 ports meet logic with no buffer or pad between: prim0_tdata[0], ...
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 183.22 ps (at most 150), u_ingress_2.written_q[0]$_DFFE_PP0P_/CLK
  FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (2030.52, 335.66) in l0tp_top, ...
  FAIL  equiv        5 of 6 items passed
        fail macros: 4 of 1615 macro inputs differ from the synthesised netlist: u_mask_eval_3/scan_in, ...
  FAIL  rtl          4 of 6 items passed
        fail registers: 176 of 8005 registers' next states differ from the RTL: u_req_resolver.ahead_q[0][10], ...

Setup slack was +0.276 ns and hold slack +0.100 ns over both modes and corners. The diagnosis of each miss and the change that
followed:

- **Slew.** Most pins over the limit lay on the tree of ``scan_en``, which both modes hold constant, so the flow's own check and
  repair, which skip constant nets, did not see them: inverters of the smallest size drove up to 630 um of wire. The repairs
  now take no buffer or inverter of the smallest size. A second run still had 46 such pins at the slow corner (inverters of
  size 2 on 530 um), so the route stage now repairs slew and load with the case analysis of ``scan_en`` and ``scan_mode``
  lifted, and reads the constraints again after it. Lifted, the check found 971 pins over the limit at the second global
  route, and none on the detailed routes.
- **Port buffers.** The placement repair left 93 ports without a cell of their own. The placement stage now puts a buffer on
  every port that switches.
- **Clock slew at the typical corner.** The tree aimed at 0.25 ns at the register pins at the slow corner, which gave 183 ps at
  the typical corner against sign-off's 150 ps. It now aims at 0.19 ns.
- **npc.2.** Two tie cells stood against their neighbours. The placement stage now pads tie cells by a site on each side before
  legalizing, as the clock-tree and route stages already did.
- **Scan inputs of the partitions.** The scan stitching rewires each partition's ``scan_in`` from its tie to the end of a chain
  segment of the top. Listing the pins among the inserted ports was refused, as they are no ports of the top, so the scan
  entry of the configuration now holds them at 0, the value that the RTL ties them to.
- **ahead_q.** The registers that differ are the upper triangle of a two-dimensional array of the resolver (``ahead_q[g][h]``,
  g < h), which the layout keeps exactly as synthesis wrote it (equiv passes on them). This is not a fault of the layout and is
  left open; how synthesis names and orders that array against the RTL reader has not been looked at.

Second whole sign-off run
-------------------------

The second run, on the layout with the changes above, gave::

  SIGNOFF FAIL l0tp_top (not signed off): 24 passed; failed: equiv, rtl, drc, slack, clocks, electrical
  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.099219 ns (at least 0), prim5_tvalid to u_ingress_5.s_data_q[7]$_DFFE_PP_/D;
        9 of 17301 endpoints miss, by 0.4069 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 153.47 ps (at most 150), u_ingress_2.written_q[5]$_DFFE_PP0P_/CLK; 29 of 7913 pins over
  FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 46 pins over; worst rebuffer483/A 0.8687 ns (at most 0.5)
  FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (705.53, 1660.82) in l0tp_top, ...

The port buffers and npc.2 passed. The flow's extraction had read +0.017 ns where sign-off read -0.099 ns, so the repairs now
aim at 0.2 ns of setup slack in place of 0.05 ns. The slew repair with the case analysis lifted then put a reset-tree path
(``u_core_rst_sync.stage_2`` to ``partition_rst_n[3]``) 0.81 ns short, so setup and hold are repaired again behind it. The
clock tree aims at 0.17 ns. The mcon markers stood where a router via met a cell's own contact; whether they come back on
another layout is left to the next run.
