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

The stage in ``flow/mask_eval/eco.tcl`` is the first of these, the best of the four. The next step is to take the read-back into the station's
message register with fewer wires, by combining the four masks' bits beside the new registers, and to place the new registers
away from the station's crowded rows.

Not run
-------

The whole sign-off runs of the ECO (``signoff/mask_eval_eco.toml`` and ``signoff/l0tp_top_eco.toml``) and the flat checks with
the ECO partition did not run on a routed ECO layout, because the stage stops at its detailed routes. The hand-off views of the
ECO were not built.
