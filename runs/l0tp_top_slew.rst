Top level: the last slew misses in the candidate trunk
======================================================

The top's first sign-off at 4 masks left one pin over the 0.5 ns slew limit at the slow corner: ``rebuffer40640/A`` at
0.563 ns. These runs found why the repairs left it and changed the route stage. Each was a route stage from the same clock-tree
database unless it says otherwise, and the figures are the flow's own, on its extraction with the kit's max and min rules.

Cause
-----

The pin is the second load of ``net37478``, an ``inv_16`` in the candidate trunk beside the partition column that drives an
``inv_4`` 190 um away and the ``inv_8`` 610 um away. Its global route runs about 750 um, with one jog of 34 um out and back,
but the detailed route came out at 1,006 um. A second case of the same kind appeared after the first change below:

::

  net3454: rebuffer3454 (inv_16) at (2086, 1020) um, loads u_mask_eval_2/cand_data[172] at (2113, 1218) um
           and load_slew26847 at (2083, 1662) um; routed over 1,146 um, global route box 1966 to 2146 um wide

The trunk between the builder channel and the partitions is the most crowded part of the die, and there the detailed routes run up
to a third longer than the global ones and sit among parallel neighbours. The repairs on the global routes estimate a net from the
layers' wire values alone, without that coupling, so such a net read well under the limit there and 0.51 to 0.56 ns once
extracted. It was not a late antenna repeater and not a driver far from its load: the drivers are the largest inverters and stand
at the start of each net.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Pins over slew
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Result
   * - First sign-off layout
     - 1 (0.563 ns)
     - +0.271
     - +0.131
     - the case above
   * - Repair splits nets longer than 0.7 mm (``-max_wire_length``) at placement, after the tree and on the global routes
     - 2 (0.56, 0.51 ns)
     - +0.267
     - +0.131
     - kept: the repair does not cut a net that is already routed for length alone, so only the earlier stages use it
   * - Slew, load and setup of the second repair estimated from the slow corner's extraction rules
     - 0
     - +0.001
     - +0.134
     - kept, setup too thin
   * - Slew and load alone estimated from the rules
     - 5 (up to 0.55 ns)
     - +0.062
     - +0.133
     - dropped
   * - Rules for slew, load and setup, after the placement of the partition's port buffers at their pins
     - 1 (0.50 ns)
     - +0.016
     - +0.107
     - kept
   * - Plus a last repair on the extracted detailed routes (``repair_on_extracted_routes``)
     - 0
     - +0.130
     - +0.107
     - kept

The route stage now estimates the second repair's slew, load and setup from the slow corner's extraction rules, keeps the wire
values for hold at the fast corner, and ends with a repair on the extracted detailed routes that routes the changed nets again and
undoes a round that made things worse. An earlier repair on the detailed routes, without that undo, had raised the pins over the
limit from 12 to 74 (see *Top level: routing and the first sign-off run*). Both steps use the router's own commands and stand in
the place-and-route hooks, described in the tools' notes.

The whole top flow, rebuilt after these changes and the partition's new budgets, is in the run table under the top's second
sign-off, with sign-off's figures.

What was not tried
------------------

Global-route capacity cuts at the top were not tried again in these runs. They were left out earlier because the row gaps of the
memory field use nearly all of their tracks (see *Top level: routability of the memory field*).
