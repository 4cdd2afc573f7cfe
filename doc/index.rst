Kajaani-L0TP documents
======================

Kajaani-L0TP is the Level-0 trigger-decision processor of the experiment's trigger ASIC. Its documents are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Title
     - Contents
   * - *Kajaani-L0TP specification*
     - The design: units, data flow, pipeline, flow control, error handling, ring, clocks, resets and test, floorplan and
       clocking budgets, and the late change
   * - *Kajaani-L0TP interface*
     - Ports, formats, registers and the behavior you verify the block against
   * - *Top-level floorplan*
     - Regions, memory and pin placement, track budgets, the power grid, the repeater spacing, and the partition's placement
       plan
   * - *Partition port budgets*
     - Derivation of the partition's port budgets for its four placed contexts
   * - *Design review*
     - The review findings, their fixes and the runs that cover them
   * - *Integration notes*
     - Ports, budgets, clocks, resets, scan, power and hand-off views for chip integration
   * - *Release 1.0*
     - What release 1.0 holds, the commit and runs that it rests on, and what stays open
   * - *Release 1.1*
     - The partition laid out anew with room for the upper multiplicity cut, the cut signed off on it, and what stays open
   * - *Release 1.2*
     - The top laid out again without the repeaters that served nothing and with its clock balanced on the global routes,
       its figures against release 1.1, and what stays open

The RTL was frozen at commit f602274, which set ``MASKS_PER_PART`` to 4. A later change of the RTL needs a reason from a report,
a review or a failing test. One such change followed, at commit f553703: sign-off's register pairing could not follow the
resolver's priority order as an unpacked array, so the order is stored as a packed vector (*Design review*, R3-1). The late
change of the partition, the upper multiplicity cut, is made as an ECO on the frozen design, with its RTL and test changes as
patches in ``eco/``.
