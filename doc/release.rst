Release 1.0
===========

Release 1.0 of Kajaani-L0TP is commit 0dece60: the frozen design at ``MASKS_PER_PART`` = 4, with the upper multiplicity cut
as an ECO on its partition. Its layouts are those that ``make`` builds from commit 435202e, and nothing that the layouts are built from
changed after it. The frozen design is signed off: both levels reach ``SIGNOFF PASS`` and every project check passes, from a
fresh clone as well. The ECO is not: its detailed routes do not close on the frozen partition, so the block with the ECO is not
a signed-off release. ``signoff run --release`` passed on the frozen design's two configurations::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults

It was not run on the ECO's two configurations, which have no routed layout to judge.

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

Both levels reach ``SIGNOFF PASS`` on the layouts that ``make`` builds from commit 435202e: the partition with 29 checks passed
(setup +0.696 ns, hold +0.118 ns) and the top with 31 (setup +0.353 ns, hold +0.100 ns), in ``make signoff`` from a fresh
clone (*Sign-off from a fresh clone*). The partition's layout is the one frozen at commit e4358b8. The top's placement, clock
tree and routing time the partitions against a budgeted copy of their slow view (*Partition port budgets*), so that the top
keeps to its share of every port budget.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across both levels, extracted, slow and fast corners, both modes
     - pass: setup +0.350 ns, hold +0.099 ns
   * - Clock insertion and skew through both levels
     - pass: latest arrival 6.64 ns (limit 7.0), skew 0.365 ns (limit 0.7)
   * - Partition budgets in all four places
     - pass: ``cand_data`` 5.29 ns against 5.5 ns is the closest
   * - Signal layers, IR split, four-state run, scan shift through all five chains, equivalence of both levels, floorplan and
       scan targets, unit testbenches
     - pass

ECO
---

The upper multiplicity cut adds ``MAX_MULT`` at m x 64 + 17 of every mask and the cut against each detector's registered sum
(*Kajaani-L0TP interface*). On the patched copy of the sources the bench passes at both levels (15 of 15 and 16 of 16 items),
with the new ``maxmult`` case, and the partition's unit testbench passes on it (``make eco-unit``). The ECO stage reads the frozen partition, adds the new logic as a gate-level patch by register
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
   * - The ECO's detailed routes on the release's frozen partition
     - 5,979 router violations at best (commit 5763eea; the attempts and diagnostic runs are in its run record)
     - the frozen routes fill met3 from x = 360 to 620 um in every row, and the new registers find room for cells only
       there; the 128 flip-flops alone leave 1,513 violations
   * - The ECO's two sign-off runs, its flat checks, its change count, its abstract compare and its equivalence proof on the
       release's partition
     - not run
     - they read the routed ECO layout
   * - Hand-off views of the ECO
     - not built
     - ``make handoff`` was run on the frozen design's layouts only
