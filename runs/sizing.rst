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
and shared by every mask, and the configuration registers are written through clock gates rather than enable multiplexers.

First decision: 5 masks
-----------------------

The first decision estimated the top as placed at 1.1 times its synthesized count. That gave about 85,300 cells at 4 masks and
99,400 at 5, so ``MASKS_PER_PART`` was set to 5 and the partition's outline derived again (core 759.00 x 356.32 um, 131 rows of
1,650 sites). Both levels then went to GDS and through whole sign-off runs at 5 masks (``mask_eval_signoff.rst``,
``l0tp_top_route.rst``).

Counts as placed
----------------

The estimate was wrong. The top's port buffers, register strips, repair buffers and antenna repeaters take it to 1.7 times its
synthesized count already after placement. The counts below are from the layouts themselves, well taps, fill and decap aside,
with both levels built by ``make mask_eval-final l0tp_top-final`` at each size.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - ``MASKS_PER_PART`` = 4
     - ``MASKS_PER_PART`` = 5
   * - Placement
     - Partition
     - 12,987
     - 16,144
   * - Placement
     - Top
     - 52,766
     - 53,745
   * - Placement
     - In all (four partitions and the top)
     - 104,714
     - 118,321
   * - Final layout
     - Partition
     - 14,432
     - 19,749
   * - Final layout
     - Top
     - 55,410
     - 57,318
   * - Final layout
     - In all
     - 113,138
     - 136,314

At 4 masks the block comes within 1.2% of 106,000 cells as placed, and at 5 it is 12% over, so ``MASKS_PER_PART`` is back at 4,
the planned value, and the block has 16 masks. The partition's outline is again the one derived from the synthesis at 4 masks:
135,750 um2 of cells with every flip-flop counted at its scan twin, at 60%, gives a core of 693.22 x 326.40 um (120 rows of
1,507 sites) and a die of 704.26 x 337.28 um.

At 4 masks, sign-off's timing items on the new layouts (``--only slack,clocks,electrical`` on the partition and
``--only placement,routing,slack,clocks,electrical`` on the top) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, slow corner
     - +0.474 ns
     - +0.350 ns
   * - Hold slack, fast corner
     - +0.100 ns
     - +0.090 ns
   * - Electrical
     - pass
     - 1 pin over the 0.5 ns slew limit (0.563 ns)
   * - Clocks
     - pass
     - pass
