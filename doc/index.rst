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
   * - *Floorplan*
     - Regions, memory and pin placement, track budgets and the power grid
   * - *Partition port budgets*
     - Derivation of the partition's port budgets for its four placed contexts
   * - *Design review*
     - The review findings, their fixes and the runs that cover them
   * - *Integration notes*
     - Ports, budgets, clocks, resets, scan, power and hand-off views for chip integration
