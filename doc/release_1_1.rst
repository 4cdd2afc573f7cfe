Release 1.1
===========

Release 1.1 of Kajaani-L0TP is commit b31760e: the frozen design at ``MASKS_PER_PART`` = 4 on a partition laid out anew with
room for the upper multiplicity cut, and that cut signed off as an ECO on it. The layouts are those that ``make`` builds from
commit 9c311fa, the new freeze (they are unchanged since 811bf3c), and nothing that they are built from changed after it. All
four configurations reach ``SIGNOFF PASS`` and every project check passes, in ``make signoff`` from a fresh clone (*Sign-off
from a fresh clone*).

Release 1.0 (commit 0dece60) stays as it was, with its own note (*Release 1.0*): its layouts build from its commit, and
``make check-abstract-release`` builds its partition to compare the abstracts.

What changed since 1.0, and why
-------------------------------

On release 1.0's partition the ECO's detailed routes kept 5,979 violations at best, because the partition was placed by global
placement alone: its output stations, which the cut reads, gather in the eastern rows by the hit pins, those rows were full,
and met3 was 80 to 100% full where the new registers had to stand (*Partition: the upper multiplicity cut as an ECO*).

- The partition's placement plan (*Top-level floorplan*, *Partition placement plan*): a first global placement finds each
  detector's output stations; a room of 6 rows by 174 sites is held there by placement blockages until the fill, with the
  stations fixed along its edges, and the final placement lays the other cells round the rooms. The rooms are kept in the
  database for the ECO stage. Two plans by data flow (detector columns, detector blocks) were laid out and measured, and
  dropped: they lengthened the wire by 34% and 76% and global routing stopped (*Partition: placement plan and rooms for the
  ECO*).
- The fill swaps every decap cell beside a padded cell for fill cells, since a mirrored ``and2_0`` beside a decap broke npc.2.
- The top was built again on the new partition's views; its floorplan (memory and partition places, pins, power grid) is
  release 1.0's, and the partition's abstract is the same as release 1.0's (outline, every pin, its layer and shapes).
- The ECO stage now counts its cells in the rooms; the top's ECO sign-off reads a copy of the frozen top's DEF, since
  sign-off's frozen items compare two files; ``make eco-handoff`` writes the ECO's hand-off views.
- New scripts: ``scripts/route_usage.py`` (routed wire per layer and bin against the tracks, net groups) and
  ``scripts/group_picture.py`` (the partition's register groups and rooms).

The RTL, constraints, testbenches and budgets of the frozen design are those of release 1.0.

Frozen design
-------------

Both levels reach ``SIGNOFF PASS`` on the layouts of the new freeze: the partition (setup +0.716 ns, hold +0.103 ns, 14,385
placed cells) and the top (setup +0.261 ns, hold +0.131 ns, 53,080 placed cells, 110,620 in all), in whole runs with
``--record`` on the layouts of commit cb58dfe, again in ``make signoff`` from a fresh clone, and with ``--release``
(*Sign-off from a fresh clone*).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across both levels, extracted, slow and fast corners, both modes
     - pass: setup +0.258 ns, hold +0.131 ns
   * - Clock insertion and skew through both levels
     - pass: latest arrival 6.573 ns (limit 7.0), skew 0.301 ns (limit 0.7)
   * - Partition budgets in all four places
     - pass: ``cand_data`` 5.295 ns against 5.5 ns is the closest
   * - IR split
     - pass: 0.274% at the top and 0.020% in the partition
   * - Signal layers, four-state run, scan shift through all five chains, equivalence of both levels, floorplan and scan
       targets, unit testbenches
     - pass
   * - The partition's abstract against release 1.0's (``make check-abstract-release``)
     - the same: 704.26 x 337.28 um, 289 pins, 365 port shapes
   * - Routed wire of the partition, worst 20 um bin (``make mask_eval-route-usage``), aim 85% of the tracks
     - met2 72.7%; met3 93.6%, 46 bins above the aim (release 1.0: 94.1%, 86 bins)

ECO
---

The ECO stage (``flow/mask_eval/eco.tcl``) makes the upper multiplicity cut as a gate-level patch on the frozen partition,
keeps every frozen cell where it was, and finds the rooms in the database; 503 of its 614 new cells stand in them, and its
detailed routes close with no violation.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Cells changed, against the 10% limit (logic cells and diodes; fill, decap and taps apart)
     - 663 cells and 32 diodes added, none removed, resized or moved: 695 of 14,385, 4.83%
   * - The ECO's abstract against the frozen one, and sign-off's frozen items (pins, pin order, outline)
     - the same; frozen 3 of 3 passed
   * - The ECO netlist against the patched RTL
     - equivalent
   * - ``mask_eval_eco`` and ``l0tp_top_eco``
     - ``SIGNOFF PASS``: 29 passed (setup +0.703 ns, hold +0.107 ns) and 30 passed (setup +0.261 ns, hold +0.131 ns)
   * - Flat timing, clock tree, port budgets and IR split with the ECO partition in all four places
     - pass: setup +0.258 ns, hold +0.131 ns, latest clock 6.629 ns, skew 0.355 ns, ``cand_data`` 5.282 ns against 5.5
   * - Hand-off views (``make eco-handoff``)
     - 23 files under ``build/handoff-eco``, checked, with their manifest

The top's layout does not change in the ECO. Its configuration reads the frozen top's own netlist and DEF, and has no
``[frozen]`` table: sign-off's frozen items refuse a start whose content is the final layout itself, and the ECO's frozen items
are judged on the partition.

Runs
----

- ``make signoff`` from a fresh clone of 9c311fa: all four configurations ``SIGNOFF PASS`` (29, 31, 30 and 31 passed, the
  record check comparing each with ``runs/signoff.csv``) and every project check passes, in 76 minutes (*Sign-off from a fresh
  clone*).
- ``signoff run --release`` on each of the four configurations, in the same clone, one at a time: all four ``SIGNOFF PASS``
  (29, 31, 30 and 31 passed; 7, 22, 9 and 24 minutes).
- ``.ci/run`` from a fresh clone of 9c311fa with an empty home folder: every step passed in 17 minutes 33 seconds (*Continuous
  integration from a fresh clone*).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Routed met3 of the partition against the aim of 85% of the tracks in every 20 um bin
     - 93.6% in the worst bin, 46 of 612 bins above the aim (met2 meets it: 72.7%)
     - the partition's own logic fills met3 to 60 to 90% in most bins; the plans tried and two global-route settings did
       not lower it (*Design review*, R4-7)
   * - Repeaters of the partition that look idle
     - 15 (back-to-back pairs left by setup repair, a buffer on a 0.4 um net)
     - the repair's own output; left in place

   * - A ``[frozen]`` table in the top's ECO configuration
     - none
     - the top's layout does not change in the ECO, and sign-off refuses a frozen start whose content is the final layout
       itself; the ECO's frozen items are judged on the partition
