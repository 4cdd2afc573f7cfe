Partition port budgets
======================

The mask-evaluation partition is hardened once and placed four times in the partition column, between the builder channel on
its west side and the resolver strip on its east side. Its port budgets must hold in every one of the four places, so they are
set by the longest connection that any place gives. The top's repairs time the partition with a budgeted copy of its slow
timing view, and everything else reads the partition's own views.

Convention
----------

Every budget counts from the mean clock arrival at the registers, as for every block on the chip's balanced clock tree. An input
delay is the time after that mean edge at which the top delivers the value at the pin. An output delay is the time that the top
needs after the value leaves the pin. The partition's own clock insertion does not enter the budgets, because the top's tree
meets each partition clock pin early by that insertion.

With the core period T = 9.62 ns and a setup uncertainty of 0.3 ns, a budget D leaves the partition T - 0.3 - D for its own part
of the path, from the register to the pin or from the pin to the register, setup included. The hold budgets are 0 ns, so the
partition must meet hold for a value that changes right at the mean edge, and the top need only deliver after it.

Derivation
----------

Both sides of every port are registers: the candidate register in the builder channel, the partition's input and output
stations, the resolver's input registers and the ring stations. The first budgets were an estimate from single cells at the slow
corner (ss, 1.60 V, 100 C). A ``dfxtp_1`` takes 0.64 ns from clock to output, and a buffered route costs about 0.7 ns per mm, so
the top's part of the longest candidate route (1.0 mm from the builder channel to the far corner of the outermost partition) was
put at 1.3 ns. The candidate and the mask results got 5.5 ns and the reset and ring inputs 5.0 ns, about four times that estimate,
because the four places differ.

The top's layout then showed the estimate to be far too low where the partition loaded the top. Its port buffers stood where the
placer had put them, up to 300 um inside, so a candidate pin loaded the top's trunk with up to 0.216 pF and ``cand_data`` of
``u_mask_eval_3`` took 5.70 ns of the top. The partition now places each input buffer and each output's last buffer in the sites
next to its pin, and the largest pin load is 0.014 pF (0.034 pF at the clock pin).

The budgets are now measured in all four places and set from the measurement. For every port group and instance, the flat timing
of both levels gives the time that the top takes outside the partition: for an input, the arrival at the pin after the
instance's mean clock arrival; for an output, the period less the setup uncertainty less the time at which the top requires the
value at the pin. Outside the partition includes the other partition's own station where a ring hop joins two partitions. Each
budget is the largest of the four places at the slow corner plus a margin of 0.6 ns, rounded up to 0.1 ns. The margin covers the
difference between the estimated parasitics of the measurement and the sign-off extraction (up to 0.25 ns on one path) and the
changes that later repairs of the top and the ECO bring. At the fast corner every figure is under half of its slow one, and every
early arrival is later than the mean edge, so the hold budgets stay at 0 ns.

Measured use of the top
-----------------------

The measurement is the flat timing of the layouts of both levels with estimated parasitics and propagated clocks
(``make FLAT_FROM=layout FLAT_CLOCKS=propagated flat-figures``, then ``scripts/port_budgets.py --instances``), on the layouts of
the commit that placed the partition's port buffers at their pins. Times are in ns at the slow corner, functional mode, except the
scan ports in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 20 10 9 9 9 9 9 9 9

   * - Ports
     - Kind
     - Estimate
     - ``u_mask_eval_0``
     - ``u_mask_eval_1``
     - ``u_mask_eval_2``
     - ``u_mask_eval_3``
     - Budget
     - Share
   * - ``cand_data``
     - input
     - 1.3
     - 4.58
     - 4.18
     - 4.19
     - 4.88
     - 5.5
     - 3.82
   * - ``cand_start``
     - input
     - 1.3
     - 2.84
     - 2.25
     - 2.00
     - 2.85
     - 3.5
     - 5.82
   * - ``rst_n``
     - input
     - 2.0
     - 1.49
     - 1.63
     - 1.40
     - 1.66
     - 2.3
     - 7.02
   * - ``mask_valid``
     - output
     - 1.0
     - 4.91
     - unread
     - unread
     - unread
     - 5.6
     - 3.72
   * - ``mask_hit``
     - output
     - 1.0
     - 2.06
     - 2.26
     - 2.42
     - 2.86
     - 3.5
     - 5.82
   * - ``ring_in_data``
     - input
     - 2.0
     - 2.81
     - 3.11
     - 2.89
     - 2.65
     - 3.8
     - 5.52
   * - ``ring_in_valid``, ``ring_in_last``
     - input
     - 2.0
     - 2.34
     - 1.80
     - 1.90
     - 1.77
     - 3.0
     - 6.32
   * - ``ring_out_data``
     - output
     - 0.8
     - 3.42
     - 3.02
     - 2.92
     - 4.25
     - 4.9
     - 4.42
   * - ``ring_out_valid``, ``ring_out_last``
     - output
     - 0.8
     - 3.27
     - 3.29
     - 3.35
     - 5.43
     - 6.1
     - 3.22
   * - ``scan_in`` (shift)
     - input
     - 
     - 
     - 2.30 (worst of four)
     - 
     - 
     - 2.9
     - 36.8
   * - ``scan_out`` (shift)
     - output
     - 
     - 
     - 
     - 
     - 13.32 (worst of four)
     - 14.0
     - 25.7

The share is what the budget leaves the partition: 9.32 ns less the budget in functional mode, and 39.7 ns less the budget in
shift mode. Only ``u_mask_eval_0`` drives ``mask_valid``, which the resolver takes from the first partition, and ``ring_out`` of
``u_mask_eval_3`` runs back to the top's ring interface, which is why it takes the most. ``scan_out`` feeds the top's own
``scan_out`` port or the next partition's chain, and the top's 10 ns output budget is part of what it takes. ``scan_en`` is
held constant in both modes by case analysis, so it has nothing to measure, and it keeps 10 ns. In shift mode the functional
ports keep their functional budgets.

The budgets stand in ``constraints/mask_eval.common.sdc`` and, for sign-off, in ``signoff/mask_eval.common.toml``.
``make check-port-budgets`` holds the top's use in all four places to them, from the sign-off extraction of both levels, in both
modes and at both corners.

Budgeted timing view
--------------------

The partition's own timing view gives each input the setup time that the partition's logic needs, and for most inputs that is
far less than the share that the budget leaves it. Timed with that view, the top's repairs stop once the whole path from the
top's register to the partition's register meets, so the top spends the partition's unused share. The top's stages that repair
setup (placement, clock tree and routing) therefore read a copy of the slow view in which the setup time of every budgeted input
is raised to ``S = T - u - D - I``, and the clock-to-output delay of every budgeted output to ``C = T - u - D + I``. T is the
core period (9.62 ns) and u the setup uncertainty (0.3 ns) of the top's functional SDC, D is the port's budget, and I is the
mean clock insertion from the partition's clock pin to its flip-flops at the slow corner. The top's required time at the pin is then its clock arrival at the pin plus I plus D, which is the budget counted from
the mean clock arrival at the partition's flip-flops. In the same way an output leaves the partition no earlier than the mean
clock arrival plus ``T - u - D``, so that the top's logic behind it must fit in D. A table entry that is already larger stays
as it is, so the copy is never more optimistic than the real view. Hold arcs, output transitions and the library and cell
names are those of the real view. The top's final stage, the hand-off, sign-off and every check read the real views.

The ring runs from one partition's ``ring_out`` pins to the next partition's ``ring_in`` pins. On such a path a raised
clock-to-output delay and a raised setup time would both count, and together they ask for more than the period (a first route
with both raised missed by 1.57 ns at ``u_mask_eval_1/ring_in_data[6]``). The ``ring_in`` pins therefore keep their real setup
times (``BUDGET_KEEP`` in the Makefile, ``--keep`` of the script), and the driving partition's output budget is the one
raised. The ``ring_in`` pins of the first partition, which the top's ring interface drives, are then held by the real view
alone, and they meet their budgets with room (*Top level: repairs against the partition's budgeted view*).

I is measured on the partition's final database (``flow/mask_eval/clock_insertion.tcl``), timed as the views are, with the
functional constraints without port drivers and the slow views' extraction. Each flip-flop counts with the midpoint of its
early and late latency, as in the flat timing that ``make check-port-budgets`` judges. ``scripts/budget_view.py`` reads the
budgets from the partition's SDC and writes the copy to ``build/mask_eval/budget/``, and ``make mask_eval-budget-view`` builds
it alone. The script fails on a budgeted port that the view lacks, on a table that it cannot read and on an arc of a kind that
the budgets do not cover.

.. list-table:: Setup times of the budgeted view, slow corner, I = 1.497 ns over 2,896 flip-flops (partition layout of release 1.1)
   :header-rows: 1

   * - Ports
     - Budget D (ns)
     - S (ns)
     - Lowest entry of the real view (ns)
   * - ``cand_data`` (240 connected bits)
     - 5.5
     - 2.323
     - -1.014
   * - ``cand_start``
     - 3.5
     - 4.323
     - 2.487
   * - ``rst_n``
     - 2.3
     - 5.523
     - 2.515

Every table entry of these pins was below S, so each was raised. ``scan_in`` has a false path in the functional SDC and keeps
its arcs, and ``scan_en`` and the 16 unconnected ``cand_data`` bits have no setup arc.

.. list-table:: Clock-to-output delays of the budgeted view, slow corner
   :header-rows: 1

   * - Ports
     - Budget D (ns)
     - C (ns)
     - Lowest entry of the real view (ns)
   * - ``mask_hit``
     - 3.5
     - 7.317
     - 2.370
   * - ``mask_valid``
     - 5.6
     - 5.217
     - 2.303
   * - ``ring_out_data``
     - 4.9
     - 5.917
     - 2.493
   * - ``ring_out_valid``, ``ring_out_last``
     - 6.1
     - 4.717
     - 2.318, 2.409

``scan_out`` has a false path in the functional SDC and keeps its arcs.

Note that the copy is a little stricter than the budget in three ways. I is taken with no slew at the clock pin, while the top's
tree gives the pin some slew, which makes the partition's flip-flops a few tens of picoseconds later. The top's setup check also
takes the early, derated clock arrival at the pin, while the budgets count from the mean. And the top's SDC derates every cell
delay late by 1.05, the partition's arcs included, so a raised clock-to-output delay C counts as 1.05 C: 0.24 ns
(``ring_out_valid``) to 0.37 ns (``mask_hit``) more than the budget leaves. At placement the clocks are ideal, so the
partition's flip-flops are taken to switch at I after the top's, and the copy is looser than the budget by I until the tree is
built.

The figures of the two tables are those that ``make mask_eval-budget-view`` printed on the partition's layout of release 1.1
(the run of commit a8fbdd5); an earlier edition of this section gave those of release 1.0's layout (I = 1.691 ns).

Hold-budgeted views
-------------------

The min budgets are 0 ns: an input may change no earlier than the mean clock arrival at the partition's flip-flops, which is
what the partition's own hold repair assumed. The real fast view lets the top drive an input earlier, as long as the
partition's own paths from the pin still hold, and the top's repairs followed it: on the routed layout of release 1.2 (commit
f541f8f) ``rst_n`` reached ``u_mask_eval_3`` 0.037 ns after that arrival at the fast corner, ``cand_data`` 0.105 ns and, in
shift mode, ``scan_in`` 0.119 ns. The top's stage on the routed layout (*Top-level floorplan*, section *Routing*) therefore
reads copies of the views in which the hold time of every input with a min budget is raised to ``H = I_c + D_min + E``, where
I_c is the mean clock insertion of the partition at that corner, measured as I is, D_min the min budget and E = 0.10 ns
(``HOLD_BUDGET_EXTRA`` in the Makefile). That stage repairs hold with a margin of 0.10 ns, so each input aims at 0.20 ns above
its min budget: the 0.15 ns that the release asks of every port group, and 0.05 ns for the routes of the new cells.

The min budgets are read from the shift mode's SDC, which times every input. The functional SDC makes ``scan_in`` a false
path, and the views, written with it, carry no arc for that pin, so the copies add a hold arc at H to it
(``HOLD_BUDGET_ADD``, ``--add-hold`` of the script). The fast copy is the one that counts; the slow copy is made from the
budgeted slow view because a timing session takes a corner's arcs only where the first library that it read has them (the
fast view's ``scan_in`` arc alone was passed by, STA-1122), and at the slow corner the inputs keep more than 0.26 ns on this
side anyway. ``scripts/budget_view.py --hold`` writes both copies to ``build/mask_eval/budget/hold/``, and
``make mask_eval-hold-budget-view`` builds them alone. Setup arcs, clock-to-output delays and the outputs are those of the view
copied, and the ``ring_in`` pins are raised too, because no output's min side is raised, so nothing counts twice.

.. list-table:: Hold times of the hold-budgeted fast view, I_c = 0.548 ns over 2,896 flip-flops (partition layout of release 1.1, run of commit b552642)
   :header-rows: 1

   * - Ports
     - Min budget (ns)
     - H (ns)
     - Lowest entry of the real view (ns)
   * - ``cand_data`` (240 connected bits)
     - 0.0
     - 0.648
     - -0.306
   * - ``cand_start``
     - 0.0
     - 0.648
     - -0.301
   * - ``ring_in_data``
     - 0.0
     - 0.648
     - -0.324
   * - ``ring_in_last``, ``ring_in_valid``
     - 0.0
     - 0.648
     - -0.075, -0.115
   * - ``rst_n``
     - 0.0
     - 0.648
     - -0.334
   * - ``scan_in``
     - 0.0
     - 0.648 (arc added)
     - no arc

``scan_en`` and the 16 unconnected ``cand_data`` bits have no hold arc and get none. The slow copy raises the same pins to
1.597 ns (I = 1.497 ns).

Shift-budgeted view
-------------------

``scan_out`` has a budget in shift mode alone: 14.0 ns of the 40 ns shift period, of which the top's own ``scan_out`` ports
take their 10 ns output delay. The functional SDC makes it a false path, so neither the budgeted view nor the hold-budgeted
views hold the top to that budget, and nothing in the flow kept it. The top's route from ``u_mask_eval_3`` to
``scan_out[3]`` runs across the die behind nine repeaters (3.8 ns at the slow corner), and with the ECO partition that port
came within 0.108 ns of its budget on release 1.2 as first recorded (commit 2edb74f): the flat session picks the register
that the top's output delays count from at the mean arrival of all registers, the partitions' included, and with the ECO
partition it picked another one, whose clock shares less of the tree with the partition's, which cost 0.135 ns of clock
reconvergence pessimism.

The top's stage on the routed layout therefore reads a third copy, made from the slow hold-budgeted view (so that it has the
same arcs) with the shift modes' SDCs of both levels: only ``scan_out``'s clock-to-output delay is raised, to
``C = (T - u - D + I) / 1.05`` with T = 40 ns and u = 0.3 ns of the top's shift SDC, D = 14.0 ns and I = 1.497 ns, which is
25.902 ns in place of at least 2.604 ns. Dividing by the late derate keeps the copy at the budget, where 1.05 C would add
1.36 ns at this size. The copy is named ``mask_eval_ss_100C_1v60_shift``, so that it stands beside the slow copy, and the
stage's slow scene of shift mode reads it (``scripts/budget_view.py --only scan_out --late-derate --library-name``,
``make mask_eval-shift-budget-view``, ``build/mask_eval/budget/shift/``). The stage repairs setup by cell sizes alone, with
the release's margin of 0.20 ns, ahead of its hold repair.

In the top's own session the output delays count from a register of the top alone, so this copy reads ``scan_out[3]``
about 0.23 ns closer to its budget than the flat session does with the frozen partition, which is more than the 0.135 ns that
the ECO partition moves it. On the routed layout of release 1.2 as first recorded, the stage read ``scan_out[3]`` at 0.012 ns
inside its budget, and one cell of its route, made smaller, brought it to 0.210 ns after routing; every other end of every
scene already kept 0.20 ns (the stage's log, run of commit 08fdf4f).

Drivers and loads
-----------------

Every data input is driven by a ``buf_4`` and the clock by a ``clkbuf_8``, and every output carries 10 fF. The partition puts a
buffer of its own on every port that switches. The timing views of the partition are written without the drivers, because the top
times its own cells into the pins.

What is not checked
-------------------

The measurement above rests on estimated parasitics of both layouts. The check on the sign-off extraction is what confirms the
budgets, and its run is named in the run table. The hold budgets are not derived from a measurement beyond the fact that every
early arrival lies after the mean edge.
