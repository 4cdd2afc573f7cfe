Partition: port buffers at the pins, measured budgets and the second sign-off
============================================================================

The top's flat timing at 4 masks showed the partition's candidate pins loading the top with up to 0.216 pF, and ``cand_data``
and ``ring_out_valid`` of ``u_mask_eval_3`` taking 5.70 and 5.83 ns of the top against their 5.5 ns budgets. ``scan_out`` took
up to 14.3 ns in shift mode against 10 ns, because it feeds the top's own ``scan_out`` port, whose budget is 10 ns by itself.

Port buffers
------------

``buffer_ports`` gave every port its buffer, but the placer put the buffers with their logic, up to 300 um inside, so the top
drove that wire. The placement stage now sets each input buffer and each output's last buffer in the free sites next to its pin
before global placement and fixes it there, and the scan buffers go to their pins after the chain is stitched.

.. list-table:: Pin loads in the partition's slow timing view (pF)
   :header-rows: 1

   * - Pins
     - Before
     - After
   * - ``cand_data``, largest
     - 0.216
     - 0.014
   * - ``clk``
     - 0.149
     - 0.034
   * - ``ring_in_data``, largest
     - 0.067
     - 0.008
   * - ``rst_n``
     - 0.016
     - 0.005

Budgets
-------

The budgets were measured in all four places on the rebuilt top and set from the worst place plus 0.6 ns, as
*Partition port budgets* derives them. ``cand_data`` keeps 5.5 ns (4.88 ns measured), ``ring_out_valid`` and ``ring_out_last``
get 6.1 ns (5.43 ns), ``scan_out`` gets 14.0 ns in shift mode (13.32 ns), and the other groups get less than before, which gives
the partition more of the period.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cause
     - Fix
   * - Buffers at the pins, old budgets
     - FAIL: drc, record
     - one npc.2 marker where an ``o21ai_0`` abutted an ``and2_0``, their NPC shapes 0.16 um apart
     - ``o21ai_0`` and ``and2_0`` join the tie cell among the padded cells; the padding is lifted before the fill
   * - Padded cells, measured budgets
     - FAIL: clocks
     - 12 clock pins behind the configuration gates at 167 ps at the typical corner, against 150 ps
     - the tree aims at 0.15 ns of slew at the slow corner, where it aimed at 0.2 ns
   * - Tree at 0.15 ns, set flip-flops at size 2 (commit 0ec8ab1)
     - PASS, 28 passed
     -
     -

The passing run read setup +0.696 ns and hold +0.118 ns, a worst clock-pin slew of 136 ps at the typical corner (14 ps under the
limit), the port registers within 0.120 ns of their mean clock arrival, and no DRC marker. Its figures are in
``runs/signoff.csv``. The earlier 5-mask and first 4-mask runs are in *Mask evaluation: sign-off*.

An excerpt of its report::

  PASS  lvs          8 of 8 items passed, 127 s
  PASS  electrical   13 of 13 items passed, 141 s
  PASS  slack        30 of 30 items passed, 141 s
  PASS  clocks       10 of 10 items passed, 201 s
  PASS  bench        15 of 15 items passed, 208 s
  PASS  drc          3 of 3 items passed, 313 s
  PASS  mutants      2 of 2 items passed, 470 s
  SIGNOFF PASS mask_eval: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record


Budgets in the top's context
----------------------------

On the sign-off extraction of commit e4358b8 the budgets hold in all four places except three input groups: ``cand_data`` of
``u_mask_eval_0`` at 7.10 ns against 5.5 ns, ``cand_start`` at 4.11 against 3.5 and ``rst_n`` at 2.49 against 2.3. The top's
repairs see the partition only through its timing views, so they stop once the whole path meets, and the whole paths meet with
0.387 ns to spare. Two further steps were tried:

- Budgets derived again from this extraction (``cand_data`` 7.7 ns) were timed on the partition's layout with sign-off's
  ``--only slack``: the partition then misses setup by 0.80 ns from ``cand_data[245]`` to ``u_input.ref_bin_q[5]``.
- The top's clock-tree stage held the partition inputs to their budgets with a flow-only ``set_max_delay``. The timing view's
  setup time at each pin comes off such a limit (2.845 ns at ``ring_in_valid``), and the stage ended at -3.18 ns, so the
  change was dropped before routing.

Not checked here
----------------

Whether the budgets hold in the top's context on the sign-off extraction is the project's ``check-port-budgets``, run after the
top's sign-off (see the run table).
