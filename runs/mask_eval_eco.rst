Partition: the upper multiplicity cut as an ECO
===============================================

The ECO adds ``MAX_MULT`` at m x 64 + 17 of each local mask and the upper cut against each detector's registered multiplicity
sum. Its RTL change (``eco/rtl.patch``) adds 128 flip-flops, four clock gates, the compare and the read-back, and synthesis of
the patched copy gave 12,133 cells against the frozen 11,701 (+432), in a synthesis before the set flip-flops were held to size
2. The stage ``flow/mask_eval/eco.tcl`` makes the change as
a gate-level patch on the frozen partition's database, found by register names, since the flat netlist keeps no other name:

- per mask, the write decode of offset 17 from the station's message register and state, a clock gate of the frozen registers'
  kind, and 32 flip-flops of the frozen registers' kind, with their data from the frozen reset-masked write-data nets;
- per detector, the compare ``MAX_MULT == 0 or SUM <= MAX_MULT`` against the detector's ``mult_sum_q``, and the new input of
  ``mask_hit_q[m]``: the old one, and the cut where ``passed_q`` is set;
- the read-back into ``message_q[31:0]`` of the station: the old input, or the selected ``MAX_MULT`` bit in the capture state,
  which is valid because the frozen logic reads zero at offset 17.

Every frozen cell stays locked in place and at its size. The new gates hang on the leaf of a frozen register gate, the new
flip-flops are threaded into the scan chain behind the same scan pins, and the repairs and routes run incrementally.

Run on an earlier frozen partition
----------------------------------

The stage was developed on the frozen partition of commit cec6d1c, with the port buffers at the pins but the earlier budgets.
There it closed, and the three measures held:

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Cells changed (``make eco-changes``: added, removed, resized or moved logic cells and diodes, against the frozen
       partition's 14,588 logic cells and diodes; fill, decap and taps counted apart)
     - 782 cells and 75 diodes added, none removed, resized or moved: 5.87%, under 10%
   * - Abstract against the frozen one (``make eco-views``)
     - same outline (704.26 x 337.28 um), 289 pins, all 365 port shapes the same
   * - Equivalence of the ECO netlist to the patched RTL
     - equivalent, 3,096 registers on each side
   * - Flow's timing and routes
     - setup +0.102 ns (slow), hold +0.129 ns (fast), no router violation, no antenna violation
   * - Sign-off items on a copy of the configuration
     - frozen (pins, pin order, outline), routing, antenna, slack (setup +0.316 ns, hold +0.109 ns), electrical and lvs
       passed; clocks (154.6 ps) and drc (one npc.2) failed, at the same pins and places as on that frozen partition

Run on the frozen partition of the release
------------------------------------------

On the frozen partition of commit e4358b8, the one that both levels signed off with, the detailed routes of the ECO do not
close. The partition now has its padded cells, its measured budgets and its tree at 0.15 ns, and the new logic meets the read
path of the station where the frozen layout already had its tightest global routes (510 um, 207 to 221 um).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations left
   * - The stage as it closed on the earlier partition: the nets with a pin near the new cells freed (8,191), the late frozen
       nets kept (188), incremental global route
     - 8,690 (the incremental global route left 28,045 tracks of overflow)
   * - Every net routed again from the cells' places, full global route with its congestion allowed
     - 15,830
   * - The new cells held to 68% of cell area in each 20 um bin, where they were held to 75%
     - 8,823, most of them shorts on met2 where more nets than tracks meet around (503 to 544, 122 to 258) um
   * - The new cells held to 60%, and every net routed again by the incremental global route
     - 25,240

A map of the frozen routes (wire length per 20 um bin against its tracks, from ``build/mask_eval/final.def``) showed why. Met3,
the main horizontal layer, is 80 to 100% full from x = 360 to 620 um in every row, where the partition's register values run
east to the detectors, while met2 stays at 50 to 60%. The multiplicity sums sit in the eastern 70 um, where the rows are
full of cells, so the 75% limit put every field and its compare in the one strip (x = 480 to 600 um) that had room for
cells but not for wires. Most violations left were between frozen nets that the new cells and wires pushed aside.

A second series of attempts, on the same frozen layout and with four router threads, each through the first detailed route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations left
   * - Bins held to 90% of cell area
     - 8,518
   * - Only the nets within 20 um of a new cell freed (75%, 90%, 95%), or only those with a pin beside one (75%, 60%)
     - 9,141 to 14,015
   * - The compare cells placed at their sums first, in the nearest gaps whatever the room; the flip-flops by room at 75%,
       90%, 95% and 100%
     - 7,111, 6,291, **5,979**, 6,071
   * - As the 95% case, every net freed for the incremental global route
     - 7,076
   * - As the 95% case, the four masks' flip-flops of a bit on one write-data net and a field's on one scan-enable net
     - 6,779
   * - As the 95% case, new cells held to 15% or 25% of each bin, so that the fields spread north and south
     - 7,217, 6,567
   * - Met1 adjustment 0.3 in place of 0.6 for the global route (75% case)
     - 8,944
   * - The 95% case routed four more times with other seeds of the router
     - 5,305, 4,932, 4,712, 4,462

Four diagnostic runs of the 95% case, on scratch copies of the stage, show where the violations come from. None of them is
a valid ECO:

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations left
   * - The whole ECO, every wire destroyed and a full global route (not incremental)
     - 6,642
   * - Without the read-back
     - 5,598
   * - Without the compare and the cut (flip-flops, clock branches and read-back)
     - 3,185
   * - Flip-flops and clock branches alone
     - 1,513

A fifth run placed each flip-flop on the nearest row span, within 80 um of its sums, that held no register, clock cell or
fixed cell, and let the legalizer move the frozen logic cells under it (479 cells). The moved cells' nets spread the
congestion over the whole partition, and the first route left 54,698 violations, so frozen cells were not moved again.

Even the 128 flip-flops alone, with their write data, scan and clock, leave 1,513 violations where they stand, and a full
reroute does no better than the incremental one, so the limit is the room for wires, not the routing method.

The stage in ``flow/mask_eval/eco.tcl`` now places the compare cells at their sums and the flip-flops at 95%, the best
single route (5,979 violations, ``make eco-mask_eval``, 1 min 49 s). Further router passes gain about 5% each, so they were
not added to the stage. The nets that the ECO adds or extends span about 55 mm (half-perimeter, frozen pins included), and the frozen layout has no
horizontal track to spare where the fields can stand, so the ECO does not close on this frozen partition by placement or
routing settings. It needs room that the frozen partition does not have: cells moved out of the eastern rows, which the 10%
limit allows in part but the ECO's frozen placement does not, or a frozen layout with spare rows near the detectors.

On release 1.0's partition, the whole sign-off runs of the ECO (``signoff/mask_eval_eco.toml`` and
``signoff/l0tp_top_eco.toml``) and the flat checks with the ECO partition did not run, because the stage stopped at its
detailed routes, and the hand-off views of the ECO were not built.

Run on the planned partition
----------------------------

The partition was then laid out again with a room for the ECO at each detector's output stations (*Partition: placement plan
and rooms for the ECO*), and frozen anew. The ECO stage reads the rooms from the database (property ``eco_rooms``); it was
changed only to count the new cells in them and to swap the decap cells beside padded cells in its fill. On that partition
(``make eco-mask_eval``, the layout of commit 0a21726):

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Detailed routes
     - no violation: the first pass left 30,043, the sixth none; the repair round's route 347, then none
   * - New cells in the rooms
     - 503 of the stage's 614; the rest are the read-back merges by the ring station and the hit cut at ``mask_hit_q``
   * - Cells changed (``make eco-changes``)
     - 663 logic cells and 32 diodes added, none removed, resized or moved: 695 of the frozen partition's 14,385 logic cells
       and diodes, 4.83%, under 10%. Fill and decap, counted apart: 248 and 1,051 changed.
   * - Abstract against the frozen one (``make eco-views``)
     - same outline (704.26 x 337.28 um), 289 pins, all 365 port shapes the same
   * - Equivalence of the ECO netlist to the patched RTL (``make eco-check-equiv``)
     - equivalent
   * - Flow's timing after its repair round
     - setup +0.500 ns, hold +0.123 ns
   * - Hand-off views (``make eco-handoff``)
     - 23 files under ``build/handoff-eco``, checked and listed in its manifest

The whole sign-off runs of the ECO and its flat checks are in *Partition: placement plan and rooms for the ECO* and the
README.
