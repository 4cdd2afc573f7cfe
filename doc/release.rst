Release 1.0
===========

Release 1.0 of Kajaani-L0TP is commit 96be47b: the frozen design at ``MASKS_PER_PART`` = 4 with the upper multiplicity cut as an
ECO on its partition. Its sign-off figures come from the layouts of commit e4358b8, which ``make`` builds unchanged from
96be47b. It is not a signed-off release: the project's check of the partition budgets fails on the frozen design, and the
items below stay open. ``signoff run --release`` was not run, since it passes only where nothing is open.

What it holds
-------------

- The RTL of the frozen design (frozen at commit f602274, changed once at f553703 for the register pairing), its testbench,
  reference model and cases, and the ECO's RTL and test changes as patches in ``eco/``.
- The constraints of both levels by mode, and the flow of both levels from synthesis to GDS, with the ECO stage on the frozen
  partition.
- ``make signoff``, which builds and signs off the frozen design and the ECO from a clean checkout and runs every project
  check, and ``make handoff``, which writes the hand-off views of both levels (*Integration notes*, hand-off views).
- The documents, the run records and the run table.

Frozen design
-------------

Both levels reach ``SIGNOFF PASS`` on the layouts that ``make`` builds from commit e4358b8: the partition with 28 checks passed
(setup +0.696 ns, hold +0.118 ns) and the top with 30 (setup +0.387 ns, hold +0.107 ns). The project's checks on the same layouts
pass, except the partition budgets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across both levels, extracted, slow and fast corners, both modes
     - pass: setup +0.387 ns, hold +0.107 ns
   * - Clock insertion and skew through both levels
     - pass: latest arrival 6.22 ns (limit 7.0), skew 0.482 ns (limit 0.7)
   * - Partition budgets in all four places
     - fail: ``cand_data`` of ``u_mask_eval_0`` 7.10 ns against 5.5 ns, ``cand_start`` 4.11 against 3.5, ``rst_n`` 2.49
       against 2.3, at the slow corner
   * - Signal layers, IR split, four-state run, scan shift through all five chains, equivalence of both levels, floorplan and
       scan targets
     - pass

The cause of the budget miss is that the top's flow times each partition by its real timing views, not by the budgets, so its
repairs on the candidate trunk stop once the whole path meets and spend the share that the partition leaves unused. The whole
paths meet with 0.387 ns to spare. ``signoff/pending`` lists the attempts. A flow-only ``set_max_delay`` on the partition
inputs in the top's repairs was tried and dropped, because the timing view's setup time at each pin comes off that limit. The
next step is a budgeted timing view of the partition for the top's repairs, whose input setup times leave the top exactly its
budgets.

ECO
---

The upper multiplicity cut adds ``MAX_MULT`` at m x 64 + 17 of every mask and the cut against each detector's registered sum
(*Kajaani-L0TP interface*). On the patched copy of the sources the bench passes at both levels (15 of 15 and 16 of 16 items),
with the new ``maxmult`` case. The ECO stage reads the frozen partition, adds the new logic as a gate-level patch by register
names, and keeps every frozen cell where it was.

On an earlier frozen partition (commit cec6d1c) the stage closed: it changed 5.87% of the partition's cells (782 cells and 75
diodes added, nothing moved, resized or removed), kept the abstract's outline, pins and pin shapes, and gave a netlist that the
equivalence checker proves equal to the patched RTL. On the frozen partition of the release (commit e4358b8) its detailed
routes keep 5,979 violations at best (commit 5763eea), because the frozen routes fill the main horizontal layer across the
middle of the partition, where alone the new registers find room.
The ECO's sign-off runs, its flat checks and its hand-off views therefore wait for a routed ECO layout. The run record
*Partition: the upper multiplicity cut as an ECO* gives the attempts.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Partition budgets in the top's context (frozen design)
     - ``cand_data`` 7.10 ns against 5.5 ns on ``u_mask_eval_0``
     - the top's repairs see the partition's timing views, not its budgets
   * - The ECO's detailed routes on the release's frozen partition
     - 5,979 router violations at best (commit 5763eea, fifteen attempts)
     - the frozen routes fill met3 from x = 360 to 620 um in every row, and the new registers find room for cells only
       there
   * - ``make signoff`` from a fresh clone
     - see *Sign-off from a fresh clone*
     - 
   * - Hand-off views of the ECO
     - not built
     - ``make handoff`` was run on the frozen design's layouts only
