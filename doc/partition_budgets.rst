Partition port budgets
======================

The mask-evaluation partition is hardened once and placed four times in the partition column, between the builder channel on
its west side and the resolver strip on its east side. Its port budgets must hold in every one of the four places, so they are
set by the longest connection that any place gives, and the top is timed with the partition's own timing views.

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
stations, the resolver's input registers and the ring stations. The figures below are at the slow corner (ss, 1.60 V, 100 C),
from the kit's Liberty.

- A ``dfxtp_1`` takes 0.64 ns from clock to output.
- A ``buf_8`` that drives 1 mm of met3 (0.215 pF) takes 0.55 to 0.70 ns, so a buffered route costs about 0.7 ns per mm.
- The longest candidate route runs from the candidate register in the middle of the builder channel to the far corner of the
  outermost partition: about 0.8 mm north or south along the trunk, with the partitions stacked 337 um high and 100 um apart,
  and 0.2 mm east. The mask results reach the resolver strip beside each partition's east edge in under 0.5 mm. A ring hop from
  one partition's south edge to the next partition's south edge runs round the partition, about 1.1 mm.

The top's part of the candidate path is then 0.64 + 1.0 x 0.7 = 1.3 ns, plus the 5% derate, and the resolver needs about
0.35 + 0.3 ns of wire and setup behind a mask result. The candidate and the mask results get 5.5 ns, about four times the top's
estimated need, because the routes differ between the four places, and the partition keeps 3.82 ns for its input and output
stations.

The reset and the ring inputs get 5.0 ns, because inside the partition they pass the reset gating and the ring station's message
multiplexers, which take about 3 ns after placement, while the top's part is one register hop of at most 2 ns. The ring budgets
also chain: a partition delivers ``ring_out`` within 9.32 - 5.5 = 3.82 ns, and with the 0.8 ns hop the next partition sees it by
4.6 ns, inside its 5.0 ns input budget, even where both partitions use their whole share.

Budgets
-------

The last column is measured on the placed layout with ideal clocks. Repair stops once a path meets its budget, so it shows how
much of its share the partition takes, not the least that it could take.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 14 14

   * - Ports
     - Kind
     - Max (ns)
     - Min (ns)
     - Partition share (ns)
     - Used at placement (ns)
   * - ``cand_data``, ``cand_start``
     - input
     - 5.5
     - 0.0
     - 3.82
     - 1.52 (data), 2.68 (start)
   * - ``rst_n``
     - input
     - 5.0
     - 0.0
     - 4.32
     - 3.32
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_last``
     - input
     - 5.0
     - 0.0
     - 4.32
     - 3.58
   * - ``mask_valid``, ``mask_hit``
     - output
     - 5.5
     - 0.0
     - 3.82
     - 1.03
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_last``
     - output
     - 5.5
     - 0.0
     - 3.82
     - 1.47
   * - ``scan_en``, ``scan_in``
     - input, shift mode
     - 10.0
     - 0.0
     - 29.7
     - not measured
   * - ``scan_out``
     - output, shift mode
     - 10.0
     - 0.0
     - 29.7
     - not measured

In shift mode the clock is 40 ns and the scan ports have 10 ns on each side. The functional ports keep the budgets above in both
modes. In functional mode ``scan_en`` is held low, and the paths from ``scan_in`` and to ``scan_out`` are not timed.

Drivers and loads
-----------------

Every data input is driven by a ``buf_4`` and the clock by a ``clkbuf_8``, and every output carries 10 fF. The partition puts a
buffer of its own on every port that switches. The timing views of the partition are written without the drivers, because the top
times its own cells into the pins.

What is not checked
-------------------

The top-side figures are estimates from single cells and lumped wire loads, not from the top's layout. The partition figures come
from the placed layout with ideal clocks, before the clock tree and routing. The flat timing of the top, with the partition's
extracted parasitics, is what confirms the budgets in all four places.
