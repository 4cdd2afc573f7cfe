Masks per partition
===================

The specification sets the size by ``MASKS_PER_PART``, planned at 4 and accepted from 2 to 5, and asks for the value that
comes nearest 106,000 cells as placed over the four partitions and the top. The counts below come from the first synthesis of
each level (``make mask_eval-synth`` and ``make l0tp_top-synth`` at the commit that integrated the top) and from the first
placement of the partition. Placed counts leave out well taps.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MASKS_PER_PART`` = 4
     - ``MASKS_PER_PART`` = 5
   * - Partition, synthesized
     - 11,701 cells (2,896 registers)
     - 13,910 cells (3,450 registers)
   * - Partition, placed with scan and port buffers
     - 12,987
     - 16,144
   * - Top without partitions, synthesized (nine memories included)
     - 30,319
     - 31,680
   * - Estimated total as placed (top at 1.1 times its synthesized count)
     - about 85,300
     - about 99,400

The partitions come out at about 60% of the planned 20,500 cells each, because the relative time of each word is computed once
and shared by every mask, and the configuration registers are written through clock gates rather than enable multiplexers. At 4
masks the total misses the planned size by about 20%, at 5 by about 6%, so ``MASKS_PER_PART`` is set to 5, the top of the
accepted range. The block then has 20 masks.

The partition's outline was derived again at 5 masks: 162,120 um2 of cells with every flip-flop counted at its scan twin, at 60%,
gives a core of 759.00 x 356.32 um (131 rows of 1,650 sites). Placement at the slow corner then reached 67.2% utilization with a
worst setup slack of +0.22 ns (ideal clocks).
