Mask evaluation: first synthesis and placement
==============================================

These runs took the full partition RTL (``MASKS_PER_PART`` = 4) through synthesis, floorplan, power grid, scan swap and
placement, with ``make mask_eval-place mask_eval-views mask_eval-picture mask_eval-check-floorplan mask_eval-early``. Timing
is in functional mode at the slow corner (ss, 1.60 V, 100 C) unless a table says otherwise, with ideal clocks and wires
estimated from the placement.

First runs
----------

The RTL as it first landed synthesized to 10,881 cells (2,704 registers, 112,831 um2). The first floorplan sized the core at 60%
of that cell area (634 x 296 um). The scan swap and the repair then took the placed utilization to 75%, which leaves little room
for routing on four layers with met4 partly taken by the supply straps. The placement also left 12 outputs without a buffer, the
slowest (``ring_out_data[6]``) at a 0.6 ns slew.

The floorplan now counts every flip-flop at the size of its scan twin when it sizes the core, so that 60% holds for the netlist
that is placed, and every port that switches gets a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized area at 60%
     - Scan area counted
   * - Core (um)
     - 634.34 x 296.48
     - 679.88 x 318.24
   * - Placed cell area (um2)
     - 141,055
     - 143,787
   * - Placed utilization
     - 75.0%
     - 66.5%
   * - Worst setup slack (ns)
     - +0.672
     - +0.620

Outline and port buffers
------------------------

A change of the detector logic then brought the partition to 11,701 cells, 2,896 of them registers and 68 of them the clock
gates of the configuration registers, in 117,632 um2. That is about half of the plan's estimate of 20,500 cells. By the
synthesis estimate the clock was met with 0.02 ns to spare. The outline was fixed from this synthesis: 135,749 um2 with scan
twins at 60% gives a core of 693.22 x 326.40 um (120 rows of 1,507 sites) and a die of 704.26 x 337.28 um. The floorplan stops
if a later netlist fills that core to more than 65%.

Two faults of the placement were mended at the same time:

- Timing-driven global placement replaced the buffer on ``rst_n`` with an inverter, although it was under ``dont_touch``, and
  sign-off wants a buffer between every switching port and the logic. Global placement now places for timing without resizing
  (``-keep_resize_below_overflow 0``), and the repair steps after it leave the port buffers alone. ``scan_en``, which
  ``buffer_ports`` leaves out because of its case analysis, and ``scan_in``, which has no load until the chain is stitched, get
  their buffers by ``insert_buffer``.
- ``rst_n`` and the ring inputs used up to 3.1 ns of the partition's 3.82 ns share at a 5.5 ns budget. Their budgets went to
  5.0 ns, which the top meets with one register hop (see Partition port budgets).

Placement
---------

The placed partition holds 12,987 cells and 3,050 taps at 65.8% utilization. The 2,896 scan flip-flops form one chain from
``scan_in`` in the north-west to ``scan_out`` in the north-east, stitched by location in 36 vertical bands. After placement 21
ends missed setup by up to 0.404 ns (TNS -2.6 ns), the worst in the ring station's message register, and setup repair met them
for 3.1% more area. The worst path now runs from ``ring_in_valid`` into the ring station.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.739
     - 0
     - +0.506
   * - func, ff_n40C_1v95
     - +2.875
     - 0
     - +0.107
   * - shift, ss_100C_1v60
     - +23.096
     - 0
     - +0.408
   * - shift, ff_n40C_1v95
     - +27.301
     - 0
     - +0.092

The project's floorplan check passes all 14 items on the placed DEF::

   PASS outline: die 704.26 x 337.28 um, width over height 2.09 (target 2.0 to 2.2)
   PASS utilization: 65.8% of the core (cells 148814 um2, macros 0 um2, rows 226267 um2; at most 75%)
   PASS pins: 259 west, 5 east, 20 south, 3 north
   PASS scan: scan_in to scan_out: 2896 flip-flops; clock clk
   PASS scan:enable: scan_en reaches 2896 of 2896 shift enables, 1 loads on the port's own net
   14 passed, 0 failed

It fails the damaged copy of ``make check-floorplan-fails`` on its pins and its scan chain. The abstract LEF and the Liberty views
of the three corners were written from the placed database. The picture is ``mask_eval_place.png``.

.. image:: mask_eval_place.png
   :width: 600

The early sign-off run on the placed DEF judged the constraints of both modes and the taps::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 16 s
   PASS  constrained  19 of 19 items passed, 16 s
   PASS  sdc          22 of 22 items passed, 16 s
   SIGNOFF PARTIAL mask_eval (not signed off): 5 passed

A run of the size and structure checks alone (``--only size,structure``) passed as well, with the 16 unread candidate bits
listed under ``[[allow]]``.

Not yet checked
---------------

Hold is shown with ideal clocks only: the 92 ps of the scan chain at the fast corner will shrink once the clock tree brings skew,
and hold repair belongs to the clock tree stage. The clock pin still meets the clock gates and registers directly, which the
port-buffer item of sign-off accepts only once the tree puts one buffer there. The partition has no clock tree, routing or
extracted parasitics yet, so the views carry ideal clock arrivals and estimated wires, and no sign-off check of slack,
electrical limits, routing or the grid has been run.
