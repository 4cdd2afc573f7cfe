Top level: partition inputs on the min side
============================================

Release 1.2 as first named (commit f541f8f, the layout that the flow of commit 0ae6ea6 builds) kept every partition port group
at least 0.15 ns inside its max budget, but on the min side the closest inputs stood at 0.037 ns (``rst_n`` of
``u_mask_eval_3``, fast corner), 0.105 ns (``cand_data``) and, in shift mode, 0.119 ns (``scan_in``) above their bound of
0 ns. The release asks every port group to stay at least 0.15 ns inside its budget, and release 1.1's closest min-side input
had kept 0.118 ns, so this was margin given away. These runs add a stage on the routed layout that keeps the inputs at least
0.20 ns above their min budgets (``flow/l0tp_top/port_hold.tcl``; *Top-level floorplan*, section *Routing*; *Partition port
budgets*, section *Hold-budgeted views*). Placement, tree and routes of the layout of 0ae6ea6 stay as they were; the routing
stage was run again from the same inputs and gave the same DEF byte for byte (sha256 of ``6_route.def`` unchanged).

Cause
-----

The partition closed its own hold with every input changing no earlier than the mean clock arrival at its flip-flops (its
SDC's ``-min 0.0``). Its fast timing view, which the top's repairs read, gives each input the hold time that the partition's
own paths from the pin need, and for most inputs that lets the pin change 0.3 ns before the clock (the lowest hold entries of
the view lie between -0.334 and -0.075 ns, against 0.548 ns of clock insertion behind the pin). The top's hold repair
therefore saw plenty of slack where the budget had little: on the flow's own extraction of the routed layout, with the
hold-budgeted view, ``rst_n`` of ``u_mask_eval_0`` read -0.049 ns against the aim of 0.10 ns above its budget, nine
``cand_data`` bits of ``u_mask_eval_3`` 0.007 to 0.021 ns, and ``scan_in`` of ``u_mask_eval_1`` 0.012 ns. The functional
SDC makes ``scan_in`` a false path, so the views carry no arc for it at all, and only the flat check saw it.

Runs
----

Each run is the port-hold stage and the final stage on the routed layout of 0ae6ea6, judged by the stage's own report, the
top's whole sign-off run and the flat checks on its extraction.

.. list-table:: Runs of the port-hold stage
   :header-rows: 1
   :widths: 30 46 24

   * - Flow
     - Result
     - Decision
   * - Commit a8fbdd5: fast view with the inputs' hold times raised to 0.648 ns (the insertion 0.548 ns plus 0.10 ns),
       min budgets from the functional SDC, hold repair at 0.10 ns
     - 197 hold buffers, 5 cells resized, 0 router violations; ``l0tp_top`` SIGNOFF PASS (30 passed), setup +0.231 ns,
       hold +0.149 ns. Flat: ``rst_n`` 0.278 ns and ``cand_data`` 0.243 ns above their min budgets, but ``scan_in`` (shift)
       still 0.118 ns
     - ``scan_in`` had no arc in the view; the ECO's sign-off run was stopped
   * - Commit b552642: min budgets from the shift SDC, a hold arc added to ``scan_in``, the same raise in a copy of the
       budgeted slow view
     - 203 hold buffers, 5 resized, 2 antenna diodes, 0 router violations; every input at least 0.165 ns above the aim in the
       flow's timing
     - Kept: release 1.2

In the first run the fast view's new ``scan_in`` arc was passed by (STA-1122): a timing session takes a corner's arcs only where
the first library read, the slow one, has them, so the slow copy now carries the same arcs. At the slow corner every input keeps
more than 0.26 ns on this side anyway, and the slow copy added no cell.

Result
------

Before is release 1.2 as first named (the layout of 0ae6ea6, figures of *Top level: clock balance*), after is the layout that
the flow of commit b552642 builds. Both from each layout's whole sign-off run of ``l0tp_top`` with ``--record`` and the flat
checks (``make checks``) on its extraction; the cell counts from ``make cell-kinds``.

.. list-table:: Release 1.2 before and after the port-hold stage
   :header-rows: 1

   * - Figure
     - Before (0ae6ea6)
     - After (b552642)
   * - Placed cells (sign-off)
     - 41,545
     - 41,750
   * - Hold buffers / setup buffers / slew, load and fanout buffers
     - 464 / 752 / 6,983
     - 667 / 752 / 6,983
   * - Antenna diodes and repeaters
     - 341 + 108
     - 343 + 108
   * - The top's own power on the sustained workload, typical, estimate: clock, sequential, combinational
     - 20.69, 34.42, 5.52 mW (60.63)
     - 20.69, 34.42, 5.54 mW (60.65)
   * - Setup / hold slack, sign-off
     - +0.232 / +0.145 ns
     - +0.231 / +0.149 ns
   * - Setup / hold slack, flat across both levels
     - +0.217 / +0.145 ns
     - +0.216 / +0.149 ns
   * - Clock latest arrival / skew through both levels, slow corner (flat)
     - 6.259 / 0.310 ns
     - 6.260 / 0.310 ns
   * - Clock skew at the top's registers (sign-off)
     - 0.285 ns
     - 0.284 ns
   * - Closest partition port, max side
     - ``scan_out`` (shift, slow), 0.198 ns
     - ``scan_out`` (shift, slow), 0.243 ns
   * - Closest partition port, min side (fast corner)
     - ``rst_n`` 0.037 ns; ``cand_data`` 0.105 ns; ``scan_in`` (shift) 0.119 ns
     - ``cand_data`` 0.255 ns; ``scan_in`` (shift) 0.274 ns; ``rst_n`` 0.275 ns
   * - Global routes of the last routing step
     - no overflow after the second global route
     - incremental route of 10 nets: 59 gcell edges over the adjusted capacity by 62 tracks, all with free tracks
   * - Router violations, IR drop (top VDD)
     - 0, 0.274%
     - 0, 0.274%

The whole sign-off run of the new layout (``signoff run signoff/l0tp_top.toml -j 4 --record``, 23 min) ended::

  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the goals read as ``placed_cells`` 41750 (at most 42000), ``setup_slack_ns`` 0.23117 (at least 0.2), ``hold_slack_ns``
0.14907 (at least 0.1), ``top_own_power_mw`` 60.653 (at most 61.09) and ``clock_skew_ns`` 0.28409 (at most 0.4). The flat
checks passed on that run's extraction::

  mode   corner         role     setup       tns  ends     hold       tns  ends  result
  func   ss_100C_1v60   slow     0.216     0.000     0    0.447     0.000     0  PASS
  func   ff_n40C_1v95   fast     2.507     0.000     0    0.149     0.000     0  PASS
  mode   corner          sinks   least    mean  latest   skew   slew  result
  func   ss_100C_1v60    19127   5.652   5.791   6.260  0.310  0.405  PASS
  ports                  kind      max    used    min    used  worst instance  result   (func, ff_n40C_1v95)
  cand_data              input     5.5   1.741    0.0   0.255  u_mask_eval_0   PASS
  rst_n                  input     2.3   0.670    0.0   0.275  u_mask_eval_2   PASS

The repeater count of the release layout (``make l0tp_top-repeaters``, picture ``l0tp_top_repeaters.png``) gives 9,812
repeaters in series in 6,096 trees, where the spans need 3,345 (first record of release 1.2: 9,994 against 3,341). The
candidate beats to the partitions hold 1,249 in series against 653 needed, 166 of them hold buffers.

ECO partition
-------------

The ECO partition is release 1.1's; the top around it is the same layout. ``signoff run signoff/l0tp_top_eco.toml -j 4
--record`` (27 min) ended ``SIGNOFF PASS l0tp_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record``, with the
goals read as ``placed_cells`` 41750, ``setup_slack_ns`` 0.23117, ``hold_slack_ns`` 0.14907, ``top_own_power_mw`` 60.653 and
``clock_skew_ns`` 0.28444. The ECO's checks (``make eco-unit eco-views eco-changes eco-check-equiv eco-check-scan-shift
eco-checks-flat``) passed: flat setup +0.207 ns and hold +0.149 ns, latest clock arrival 6.316 ns and skew 0.363 ns, the
closest input on the min side ``cand_data`` of ``u_mask_eval_0`` at 0.252 ns, and on the max side ``scan_out`` of
``u_mask_eval_3`` in shift mode at 13.892 ns against its 14.0 ns budget (0.108 ns inside; 13.81 ns on the layout of 0ae6ea6).

That ``scan_out`` figure moved without the top's path moving. Timed flat in shift mode at the slow corner on both layouts (a
session of ``scripts/flat_session.tcl`` with ``report_checks -through u_mask_eval_3/scan_out``), the path from the ECO
partition's last scan flip-flop through its nine repeaters to ``scan_out[3]`` arrives at 11.404 ns on the layout of 0ae6ea6
and 11.405 ns on this one, through the same cells. What changed is the register that the budget's reference clock point picks
at the mean arrival (sign-off's SDC helper): a flip-flop of ``u_mask_eval_0`` with 0.308 ns of clock reconvergence pessimism
before, one of ``u_ingress_7`` with 0.223 ns now. With the frozen partition the same path keeps 0.243 ns. The release reads the
0.15 ns of its targets for the frozen design; with the ECO partition the budget holds, 0.108 ns inside.

Scan outputs on the max side
----------------------------

The release reads its 0.15 ns for the ECO partition too, so the stage now also holds the partitions' ``scan_out`` to its
shift budget (*Partition port budgets*, section *Shift-budgeted view*): shift mode's slow scene reads a copy of the view in
which ``scan_out`` leaves at its 14.0 ns budget, and setup is repaired by cell sizes alone, with the release's 0.20 ns,
before the hold repair. Placement, tree and routes stay those of b552642; the routing stage was not run again.

.. list-table:: Runs of the port-hold stage, continued
   :header-rows: 1
   :widths: 30 46 24

   * - Flow
     - Result
     - Decision
   * - Commit 08fdf4f: shift-budgeted slow view for ``scan_out``, setup repair by sizes at 0.20 ns ahead of the hold repair
     - In the stage's own timing ``scan_out[3]`` read 0.012 ns inside its budget and every other end of every scene at least
       0.20 ns; one cell resized (``load_slew102335``, ``bufbuf_16`` to ``clkbuf_16``, 0.744 to 0.507 ns flat) brought it to
       0.210 ns after routing. The same 203 hold buffers, 7 cells resized in all, no antenna diode (two before), 0 router
       violations
     - Kept: release 1.2

.. list-table:: Release 1.2 before and after the scan outputs' repair
   :header-rows: 1

   * - Figure
     - Before (b552642)
     - After (08fdf4f)
   * - Placed cells (sign-off)
     - 41,750
     - 41,748
   * - The top's own power on the sustained workload, typical, estimate: clock, sequential, combinational
     - 20.69, 34.42, 5.54 mW (60.65)
     - 20.69, 34.42, 5.54 mW (60.65)
   * - Setup / hold slack, sign-off
     - +0.231 / +0.149 ns
     - +0.232 / +0.149 ns
   * - Setup / hold slack, flat across both levels
     - +0.216 / +0.149 ns
     - +0.217 / +0.149 ns
   * - Clock latest arrival / skew through both levels, slow corner (flat); skew at the top's registers (sign-off)
     - 6.260 / 0.310 ns; 0.284 ns
     - 6.260 / 0.310 ns; 0.285 ns
   * - ``scan_out`` (shift, slow), frozen partition, flat
     - 13.757 ns of 14.0 (0.243 inside)
     - 13.367 ns of 14.0 (0.633 inside)
   * - ``scan_out`` (shift, slow), ECO partition, flat
     - 13.892 ns of 14.0 (0.108 inside)
     - 13.612 ns of 14.0 (0.388 inside)
   * - Closest partition port, max side, frozen partition (flat)
     - ``scan_out`` (shift), 0.243 ns
     - ``ring_in_data``, 0.341 ns
   * - Closest partition port, min side (fast corner, flat)
     - ``cand_data`` 0.255 ns
     - ``cand_data`` 0.255 ns
   * - Router violations, IR drop (top VDD)
     - 0, 0.274%
     - 0, 0.274%

The flat figure moves more than the stage's own, because the flat session picks the register that the top's output delays
count from at the mean arrival of all registers, the partitions' included: on this layout it picked a flip-flop of
``u_mask_eval_3`` itself, whose clock shares most of the tree with the launching flip-flop's (0.547 ns of clock reconvergence
pessimism, against 0.353 ns before), so of the 0.390 ns that the port gained, 0.196 ns is the route and 0.194 ns that choice.
The stage's own session counts from a register of the top, as the top's sign-off does, and that figure (0.198 ns gained)
is the one that the repair aimed at.

The whole sign-off runs of the new layout (``signoff run signoff/l0tp_top.toml -j 8 --record``, 25 min, and
``signoff/l0tp_top_eco.toml -j 8 --record``, 26 min) ended::

  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS l0tp_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

with the goals read as ``placed_cells`` 41748 (at most 42000), ``setup_slack_ns`` 0.23183 (at least 0.2), ``hold_slack_ns``
0.14907 (at least 0.1), ``top_own_power_mw`` 60.654 (at most 61.09) and ``clock_skew_ns`` 0.28475 (at most 0.4), the same
in both. The flat checks passed on each run's extraction (``make checks``, ``make eco-checks-flat``). With the frozen
partition: setup +0.217 ns, hold +0.149 ns, latest clock arrival 6.260 ns, skew 0.310 ns, closest port groups
``ring_in_data`` 0.341 ns inside its max budget and ``cand_data`` 0.255 ns above its min bound. With the ECO partition in all
four places: setup +0.208 ns, hold +0.149 ns, latest clock arrival 6.316 ns, skew 0.363 ns, ``ring_in_data`` 0.305 ns,
``cand_data`` 0.252 ns and ``scan_out`` 0.388 ns. Every other project check and ECO check passed on this layout as well
(floorplan, layers, four-state run, scan shift, equivalence, unit benches, abstract; the ECO's unit, views, changes,
equivalence and scan shift). The repeater count (``make l0tp_top-repeaters``) gives 9,818 in series against 3,345 needed.

What stays open
---------------

- The hold buffers are coarse at the fast corner, so the closest input came out 0.055 ns above the aim of 0.20 ns (flat);
  a finer choice of delay cells was not tried.
- The stage aims at the min side of the inputs only; every output already kept more than 0.3 ns on that side.
- The scan outputs are held to their budget only from the routed layout on; placement, tree and routing stages read no
  shift-mode budget, and a different layout could come to this stage with more to mend than sizes can give.
- The budgeted view of the placement, tree and routing stages multiplies its raised clock-to-output delays by the top's late
  derate of 1.05, which holds the functional outputs 0.24 to 0.37 ns stricter than their budgets (*Partition port budgets*,
  section *Budgeted timing view*); it was left so, to keep the layout's earlier stages as they were.
