Partition: placement plan and rooms for the ECO
===============================================

On release 1.0's partition the upper multiplicity cut (the ECO) kept 5,979 router violations at best (*Partition: the upper
multiplicity cut as an ECO*). These runs find what fills the partition's tracks, try three placement plans, and lay the
partition out again with a room for the ECO at each detector's output stations. The partition's RTL, constraints, budgets,
outline and pins are those of release 1.0. The plan and its derivation are in *Top-level floorplan*, section *Partition
placement plan*.

Unless a figure names another run, layout figures come from the stage logs of ``make mask_eval-final`` and from
``scripts/route_usage.py`` (``make mask_eval-route-usage``) and ``scripts/cell_kinds.py`` (``make cell-kinds-mask_eval``) on
the layouts named; release 1.0's layout is the one of commit 435202e (the partition of e4358b8), rebuilt from its commit.
The pictures ``mask_eval_groups*.png`` are drawn by ``scripts/group_picture.py`` from each layout's placed DEF, and
``mask_eval_route_usage*.png`` by ``scripts/route_usage.py`` from the routed DEF; ``mask_eval_final.png`` by ``make
mask_eval-picture``.

What fills the tracks of release 1.0's partition
------------------------------------------------

``scripts/route_usage.py`` maps the routed wire of each layer in 20 um bins against the bin's tracks: the wire that runs in the
layer's preferred direction against the preferred-direction tracks, on the 0.615 um grid on which the router lays met3 and met4
(TRACKS give 0.68 and 0.92 um), with the supply straps' tracks taken off. The map is ``mask_eval_route_usage_release_1_0.png``
(met1 to met4 from top to bottom, blue empty, green half, yellow 85%, red full).

.. list-table:: Routed wire of release 1.0's partition
   :header-rows: 1

   * - Layer
     - Wire (mm)
     - Worst bin
     - Bins above 85%
   * - met1
     - 309.4
     - 92.7%
     - 27 of 612
   * - met2
     - 255.4
     - 70.3%
     - 0
   * - met3
     - 267.7
     - 94.1%
     - 86
   * - met4
     - 156.8
     - 88.4%
     - 3

.. image:: mask_eval_route_usage_release_1_0.png
   :width: 300

Between x = 360 and 620 um, where the ECO's fields had to stand, met3 held 114.2 mm of wire. The script names each net's group
by its source name, and counts a net behind repeaters with the net that feeds them:

.. list-table:: met3 wire between x = 360 and 620 um in release 1.0's partition
   :header-rows: 1

   * - Net group
     - Nets
     - Wire (mm)
   * - Unnamed logic of synthesis behind repeaters: the reset-masked write data of the configuration registers and the
       registers' clock-gate enables, which the repairs buffer (their loads are the registers' D pins and gates)
     - 406
     - 25.7
   * - Configuration register values, to their detector logic and to the read-back
     - 584
     - 22.4
   * - Unnamed logic of synthesis (detector logic, read-back multiplexer)
     - 792
     - 21.7
   * - Clock tree
     - 133
     - 16.7
   * - Candidate bits behind their port buffers
     - 103
     - 8.5
   * - Port and repair nets whose source is not a named net
     - 137
     - 8.7
   * - Detector words and stations, station message and the rest
     - 285
     - 10.7

The neighbour offset's fanout to every detector (7 nets, 0.3 mm over the whole width) is small; the register values, their
write data and the logic between the registers and the detectors fill the band.

``make cell-kinds-mask_eval`` splits the placed cells by kind and by the stage that added them, as for the top:

.. list-table:: Placed cells of the partition by kind
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Planned partition
   * - Logic from synthesis
     - 8,183
     - 8,300
   * - Flip-flops and clock gates
     - 2,964
     - 2,964
   * - Logic rebuilt by setup repair (place, CTS, route)
     - 1,460
     - 1,035
   * - Port buffers
     - 270
     - 270
   * - Repair buffers (slew, load, fanout)
     - 474
     - 425
   * - Setup buffers
     - 710
     - 589
   * - Hold buffers
     - 192
     - 211
   * - Antenna diodes
     - 11
     - 21
   * - Antenna loads (gates with an open output, in place of diodes)
     - 5
     - 4
   * - Clock tree
     - 613
     - 566
   * - As placed (11,728 after synthesis)
     - 14,882
     - 14,385

In the planned partition the stages added them so (``make cell-kinds-mask_eval``, layout of commit cb58dfe; 11,264 of the
11,728 cells of synthesis remain, and setup repair replaced the other 464):

.. list-table:: Cells of the planned partition by the stage that added them
   :header-rows: 1

   * - Kind
     - Synthesis
     - Place
     - CTS
     - Route
   * - Logic from synthesis, flip-flops and clock gates
     - 11,264
     - 
     - 
     - 
   * - Logic rebuilt by setup repair
     - 
     - 91
     - 944
     - 
   * - Port buffers
     - 
     - 270
     - 
     - 
   * - Repair buffers (slew, load, fanout)
     - 
     - 397
     - 5
     - 23
   * - Setup buffers
     - 
     - 
     - 589
     - 
   * - Hold buffers
     - 
     - 
     - 127
     - 84
   * - Antenna diodes and loads
     - 
     - 
     - 
     - 25
   * - Clock tree
     - 
     - 
     - 566
     - 

Every class serves the timing, the slews, hold, the antenna rule or the clock, and none was taken out. The antenna loads are
what the router's antenna repair puts in place of diodes. Of the repeater chains of the final layout (176 in release 1.0, 170
in the planned partition), most are hold buffers in series and port buffers followed by a slew buffer on a long wire. The
report lists 19 repeaters in release 1.0 and 15 in the planned partition that look idle (back-to-back pairs that setup repair
left, a buffer on a 0.4 um net); they stay, and are listed as a weakness.

Three plans
-----------

Each plan was laid out with the flow's place, CTS and route stages on the partition's fixed floorplan, the first two from
scripts that did not land (their figures are kept here), the third from the flow as it stands. Wire is the placer's
half-perimeter at placement (GPL-1018); the global route's demand is the route stage's final congestion report, in percent of
the tracks that it counts after the layer adjustments.

.. list-table:: Layouts of the partition
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Detector columns
     - Detector blocks
     - Rooms at the output stations
   * - Wire at placement (mm)
     - 719
     - 965
     - 1,264
     - 720
   * - Cell area at placement (um2, of 226,267)
     - 148,267 (66%)
     - 153,412 (68%)
     - 154,034 (68%)
     - 147,780 (65%)
   * - Global-route demand met1 / met2 / met3 / met4
     - 162 / 104 / 112 / 75%
     - 201 / 128 / 123 / 95%
     - 337 / 117 / 155 / 83%
     - 154 / 102 / 106 / 74%
   * - Global-route demand, all layers (edges over capacity)
     - 108.2% (26,181)
     - 129.8% (46,552), the route stage stopped (GRT-0116)
     - 156.8% (93,350), the route stage stopped (GRT-0116)
     - 104.4% (22,483)
   * - Routed met2 / met3, worst bin
     - 70.3% / 94.1%
     - not routed
     - not routed
     - 72.7% / 93.6%
   * - met3 bins above 85%
     - 86
     - not routed
     - not routed
     - 46
   * - Setup / hold at the clock-tree stage's report (ns)
     - -0.852 / +0.083
     - -0.335 / +0.091
     - +0.131 / +0.088
     - -0.298 / +0.071
   * - Setup / hold after the route stage (ns)
     - +0.453 / +0.112
     - not routed
     - not routed
     - +0.599 / +0.122
   * - Setup / hold in the partition's whole sign-off run (ns)
     - +0.696 / +0.118
     - not run
     - not run
     - +0.716 / +0.103
   * - ECO router violations
     - 5,979 (best of nineteen variants)
     - not run
     - not run
     - 0

Detector columns: every register was fixed, spread evenly, in its tile (one mask and detector) of a grid of eight columns by
detector and, from south to north, masks 0 and 1, the input strip and masks 2 and 3, with a room of 2 rows by 72 sites in
each tile; global placement then placed the logic round them. The words ran north and south as meant, but the registers
stood apart from the logic that they feed, and the read-back and write data crossed every column.

.. image:: mask_eval_groups_columns.png
   :width: 600

(This picture was drawn before ``group_picture.py`` drew the blockages; the rooms of this plan do not show in it.)

Detector blocks: two rows of four blocks, detectors 0 to 3 in the south, each block a region of the global placer holding the
detector's registers and every cell that joined it by its connections (a block took cells while they filled under 72% of its
free area); each block's output stations stood round a room in its middle. The placer closes a region to every cell outside
it (GPL-9040), so the read-back, the station and the shared logic had to be given a block as well, and the read-back's merges
of detector pairs ran between blocks.

.. image:: mask_eval_groups_blocks.png
   :width: 600

Rooms at the output stations: the plan in use. A first global placement, as in release 1.0, shows where each detector's
output stations stand: all eight detectors' stations gather by the hit outputs in the east, as in release 1.0's layout
(``mask_eval_groups_release_1_0.png``), where the eastern rows were full. The rooms stand there, held by blockages, and the
final placement lays the other cells round them.

.. image:: mask_eval_groups_release_1_0.png
   :width: 600

.. image:: mask_eval_groups.png
   :width: 600

The routed planned partition, with its signal wires (``make mask_eval-picture``), and its routed-wire map:

.. image:: mask_eval_final.png
   :width: 600

.. image:: mask_eval_route_usage.png
   :width: 300

Global-route adjustments
------------------------

Two route stages on the planned layout changed the global router's layer adjustments, to see whether met3's full bins move to
met1, which has room: met1 0.5 (was 0.6) gave met3 91.5% in the worst bin and 49 bins above 85%, with setup +0.692 ns; met3
0.3 (was 0.2) gave 95.0% and 45 bins. The detailed router fills met3 alike either way, so the adjustments stay as they were,
and met3 stays above the aim of 85% in its worst bins.

Sign-off of the planned partition and the ECO
---------------------------------------------

The four configurations were each judged by a whole run with ``--record`` on the layouts of commit cb58dfe (the layouts are
unchanged since 811bf3c), one run at a time, and then every check of ``make signoff``'s list ran on the same layouts::

  SIGNOFF PASS mask_eval: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS mask_eval_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
  SIGNOFF PASS l0tp_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the record; a run without ``--record`` compares with it. The runs took
8 min 0 s, 22 min 52 s, 8 min 28 s and 24 min 55 s.

.. list-table:: The four runs
   :header-rows: 1

   * - Figure
     - ``mask_eval``
     - ``l0tp_top``
     - ``mask_eval_eco``
     - ``l0tp_top_eco``
   * - Setup, slow corner (ns)
     - +0.716
     - +0.261
     - +0.703
     - +0.261
   * - Hold, fast corner (ns)
     - +0.103
     - +0.131
     - +0.107
     - +0.131
   * - Placed cells
     - 14,385
     - 53,080
     - 15,080
     - 53,080
   * - Wire (mm)
     - 982
     - 4,417
     - 1,024
     - 4,417
   * - Power, typical workload (mW)
     - 9.64
     - 196.6
     - 9.70
     - 196.8

Every check of the list passed: the floorplan and scan targets of both levels, flat timing (setup +0.258 ns, hold +0.131 ns),
the clock tree through both levels (latest 6.573 ns, skew 0.301 ns at the slow corner), the port budgets in all four places
(``cand_data`` 5.295 ns against 5.5 is the closest), layers, the IR split (0.274% + 0.020%), the four-state run, the scan
shift, equivalence, the unit testbenches, the abstract against release 1.0's, and for the ECO its unit testbench, views,
change count, equivalence, scan shift and flat checks (setup +0.258 ns, hold +0.131 ns, latest clock 6.629 ns, skew
0.355 ns, ``cand_data`` 5.282 ns).

The ECO on the planned partition
--------------------------------

The ECO stage as it stood (``make eco-mask_eval``) routed on the planned partition with no violation left: the first detailed
route pass left 30,043, the sixth none, and the repair round's route 347, then none. 503 of the stage's 614 new cells stand in
the rooms; the rest are the read-back merges by the ring station and the hit cut at ``mask_hit_q``. Setup +0.500 ns and hold
+0.123 ns after its repair round, on the flow's extraction.

Faults found on the way
-----------------------

- Hard blockages over the rooms held fixed well taps, which the placement check fails (DPL-0033): the blockages are split round
  the fixed cells in each row.
- Sign-off's drc found npc.2 at three places of the planned partition, each an ``and2_0`` mirrored in x with a ``decap_3`` or
  ``decap_4`` of the fill on its east side. ``flow/mask_eval/fill.tcl`` swaps every decap cell beside a padded cell for fill
  cells of its width (171 in the route stage), in the route stage and the ECO stage; ``signoff run --only drc`` then passed.
- Sign-off's record check compares the run's figures with ``runs/signoff.csv``, which a new layout changes (wire 982 mm
  against 1,015 mm): each level's whole run with ``--record`` writes its rows, and the file is committed.
