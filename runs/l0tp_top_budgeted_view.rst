Top level: repairs against the partition's budgeted view
=========================================================

On the sign-off extraction of the release layouts, ``make check-port-budgets`` failed three input groups of the partition at the
slow corner in both modes: ``cand_data`` of ``u_mask_eval_0`` took 7.10 ns of the top against its 5.5 ns budget, ``cand_start``
4.11 against 3.5 and ``rst_n`` 2.49 against 2.3. The top's placement, clock-tree and routing stages timed each partition by its
real slow view, whose setup time at a ``cand_data`` pin is as low as -1.109 ns. The whole path from the candidate register to the
partition's register met with about 2.5 ns to spare, so the repairs left the candidate trunk at 24 stages of buffers and
inverters between ``u_cand_builder.cand_data_q[145]`` and the pin.

Fix
---

Those three stages now read a budgeted copy of the partition's slow view (*Partition port budgets*, section *Budgeted timing
view*), in which each budgeted input's setup time is raised to ``9.62 - 0.3 - D - 1.691`` ns. The mean clock insertion of
1.691 ns over 2,896 flip-flops comes from the partition's final database with the slow views' extraction
(``make mask_eval-budget-view``, 3 s). The floorplan, power grid and scan stages kept their databases, and the final stage,
sign-off and the checks read the real views.

The script was run once on the real view with a copy of the partition's SDC that budgets ``ring_in_ready``, an output of the
top's ring interface that the partition lacks::

  budget_view: FAIL /tmp/hb/bad_common.sdc:52 budgets ring_in_ready, which build/mask_eval/views/mask_eval_ss_100C_1v60.lib
  lacks as an input pin

Runs
----

The top was built again from its placement (``make l0tp_top-place``, ``-cts``, ``-route``, ``-final``: 21 s, 48 s, 2 min 35 s
and 17 s with 4 threads). At each step the flat timing of both levels gave the top's use of the three groups, from the layout
export with estimated parasitics (``make FLAT_FROM=layout ... flat-func_ss_100C_1v60`` with ``l0tp_top_LAST`` set to the stage).
The same exports of the release layouts give the column before. Placement times ideal clocks, so its figures count from time 0
at every register.

.. list-table:: Top's use at the slow corner, functional mode, worst of the four places (ns)
   :header-rows: 1

   * - Layout
     - Parasitics
     - ``cand_data`` (5.5)
     - ``cand_start`` (3.5)
     - ``rst_n`` (2.3)
   * - Placement, release
     - estimated, ideal clocks
     - 3.946
     - 2.303
     - 1.305
   * - Placement, budgeted view
     - estimated, ideal clocks
     - 3.572
     - 2.153
     - 1.113
   * - Clock tree, release
     - estimated
     - 5.095
     - 2.663
     - 1.566
   * - Clock tree, budgeted view
     - estimated
     - 4.264
     - 2.447
     - 1.429
   * - Final, budgeted view
     - estimated
     - 4.317
     - 2.912
     - 1.387
   * - Sign-off, release
     - extracted
     - 7.097
     - 4.113
     - 2.488
   * - Sign-off, budgeted view
     - extracted
     - 5.199
     - 3.264
     - 1.589

The routing stage ended with no router violation, no pin over the slew or load limit, setup +0.277 ns on the budgeted view and
hold +0.113 ns. The first sign-off run read a partition GDS that make had merged again with a new date in it, so its
``lvs`` check could not match the partition's passing report. The partition's GDS was restored from its signed-off build, and
the next whole run (22 min 53 s) passed every check but ``record``, whose setup slack and wire length had moved by more than 2%
from ``runs/signoff.csv``::

  FAIL  record       16 of 18 items passed, 0 s
        fail setup_slack_ns: 0.6532, recorded as 0.38702 (within 0.192)
        fail wire_length_um: 4.4384e+06, recorded as 4.5392e+06 (within 9.08e+04)
  SIGNOFF FAIL l0tp_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

A run with ``--record`` (22 min 49 s) renewed the top's rows of ``runs/signoff.csv``::

  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The next ``make l0tp_top-signoff`` (22 min 14 s) judged the figures against that record as well::

  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Top sign-off and checks, release layouts against the budgeted view
   :header-rows: 1

   * - Figure
     - Release
     - Budgeted view
   * - Setup slack, ss, functional (sign-off)
     - +0.387 ns
     - +0.653 ns
   * - Hold slack, ff (sign-off)
     - +0.107 ns
     - +0.111 ns
   * - Placed cells, cell area
     - 54,300, 554,818 um2
     - 53,985, 550,958 um2
   * - Wire length
     - 4.54 m
     - 4.44 m
   * - Clock-pin slew, typical corner
     - 109 ps
     - 137 ps
   * - Flat setup and hold (``make check-flat-timing``)
     - +0.387 ns, +0.107 ns
     - +0.655 ns, +0.111 ns
   * - Latest insertion and skew (``make check-clock-tree``)
     - 6.221 ns, 0.482 ns
     - 6.194 ns, 0.431 ns
   * - ``make check-port-budgets``
     - fail: ``cand_data``, ``cand_start``, ``rst_n``
     - fail: ``ring_out_valid`` of ``u_mask_eval_3``

Remaining miss
--------------

Every input group now holds in all four places, but ``ring_out_valid`` of ``u_mask_eval_3`` takes 6.152 ns of the top against
its 6.1 ns budget at the slow corner in both modes (5.501 ns on the release layouts)::

  ring_out_valid         output    6.1   6.152    0.0   1.079  u_mask_eval_3   FAIL

Its path runs from ``u_mask_eval_3/u_station.out_valid_q`` through six inverters, the ring interface's logic and a hold delay
cell (``hold44366``, ``dlygate4sd3_1``, 1.186 ns) to ``u_ring_if.u_master.response_message[37]``, with 1.746 ns of flat slack.
The budgeted view raises input setup times only, so the top's repairs still time this output by the partition's real
clock-to-output delay, and the hold repair spent the share that the partition leaves unused. The partition's registers in
``u_mask_eval_3`` also moved from 5.566 to 5.759 ns of mean clock arrival, which counts against an output. The same treatment
of the outputs' late delay arcs in the budgeted view is the next step.

Outputs
-------

The budgeted view then also raised the clock-to-output delay of every budgeted output to ``9.62 - 0.3 - D + 1.691`` ns
(``ring_out_valid`` and ``ring_out_last`` 4.911 ns, ``ring_out_data`` 6.111, ``mask_valid`` 5.411, ``mask_hit`` 7.511). The first
route with both the ring's outputs and its inputs raised missed by 1.57 ns on the budgeted view at
``u_mask_eval_1/ring_in_data[6]``, and the final stage read -0.628 ns on the real views at ``u_frame_ctrl.order_q[0]``, a
path of the top alone that the repair had left while it worked on the ring::

  0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.909 |     -196.8 |    448 | u_mask_eval_1/ring_in_data[6]

The ring runs from partition to partition, so a raised clock-to-output delay and a raised setup time both count on one path
and together ask for more than the period. The ``ring_in`` pins now keep their real setup times (``BUDGET_KEEP`` in the
Makefile), and the driving partition's output budget is the one raised. The next run (``make l0tp_top-gds``, 3 min 37 s)
ended the route at +0.249 ns on the budgeted view and the final stage at +0.394 ns on the real views.

A whole sign-off run with ``--record`` (23 min 7 s) renewed the top's rows of ``runs/signoff.csv``::

  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` then passed every check on its extraction, the port budgets included::

  ring_out_valid         output    6.1   4.643    0.0   1.193  u_mask_eval_3   PASS
  cand_data              input     5.5   5.288    0.0   0.400  u_mask_eval_0   PASS
  port budgets: PASS

.. list-table:: Top sign-off and checks, inputs alone against inputs and outputs
   :header-rows: 1

   * - Figure
     - Inputs budgeted
     - Inputs and outputs budgeted
   * - Setup slack, ss, functional (sign-off)
     - +0.653 ns
     - +0.353 ns
   * - Hold slack, ff (sign-off)
     - +0.111 ns
     - +0.100 ns
   * - Placed cells, cell area
     - 53,985, 550,958 um2
     - 53,344, 555,226 um2
   * - Clock-pin slew, typical corner
     - 137 ps
     - 139 ps
   * - Flat setup and hold (``make check-flat-timing``)
     - +0.655 ns, +0.111 ns
     - +0.350 ns, +0.099 ns
   * - Latest insertion and skew (``make check-clock-tree``)
     - 6.194 ns, 0.431 ns
     - 6.642 ns, 0.365 ns
   * - Worst port use against its budget (``make check-port-budgets``)
     - ``ring_out_valid`` 6.152 of 6.1 ns, fail
     - ``cand_data`` 5.288 of 5.5 ns, pass
   * - Static IR drop of the top (``make check-ir-split``)
     - 0.274%
     - 0.274%

The floorplan, layer, four-state, scan shift, equivalence and unit checks passed on the same layouts, and ``make handoff``
wrote its 23 files in 23 s.

Not checked
-----------

The fast-corner view stays the real one in every stage, and the budgeted view carries no hold change. The ECO's top GDS and
the ECO's flat checks read the top's final layout and were not built again, since the ECO partition does not route.
