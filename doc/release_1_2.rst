Release 1.2
===========

Release 1.2 of Kajaani-L0TP is commit 7c254a7: release 1.1 with the top laid out again to take out the repeaters that serve nothing. The
top's layout is the one that ``make`` builds from commit 404fd5c (nothing that it is built from changed after it). All four
configurations reach ``SIGNOFF PASS`` and every project check passes in ``make signoff`` from a clone of commit 4c15b8d
(*Sign-off from a fresh clone*), and ``signoff run --release`` then passed on each of the four (31, 31, 29, 30 passed). Every target of the release is met but one: the clock skew through both levels is 0.420 ns
against the aim of 0.4 ns.

Release 1.1 (commit b31760e) and release 1.0 (commit 0dece60) stay as they were, with their own notes, and build from their
commits.

What changed since 1.1, and why
-------------------------------

A third of release 1.1's top was repeaters: 21,357 buffers and inverters in series, where the spans of their nets need 3,356
(*Top level: repeaters and area recovery*). Read in the placed database, most stood on short logic nets, and came from four
causes, each fixed in the flow:

- The placer kept the buffers of its own repair passes, put in while the placement was still spreading. They are no longer
  kept.
- Setup repair's buffering step plans the buffers of every net again, whichever ends fail: on the placement it put in 9,044
  buffers for two failing ends. Every stage now repairs setup by sizing and pin swaps first (at placement also rebuilt
  logic), then buffers only the nets of the paths within 0.15 ns of its aim, with every other net held
  (``flow/l0tp_top/repair.tcl``).
- Synthesis leaves most gates at their smallest size, and a weak gate passes the 0.5 ns slew limit at the slow corner on a
  few femtofarads. Drivers of nets over 0.4 ns are now sized up before the slew repair buffers what is left.
- Trees of high fanout were built of size-2 buffers with about six loads each, and the repair on the second global routes
  kept 30% of the slew limit in hand on estimates that already follow the extraction rules. Repair repeaters now start at
  size 4, and that margin is 20%.

The repeater spacing at the slow corner is derived in *Top-level floorplan*, section *Repeaters*, and two scripts were added:
``scripts/repeater_spacing.py`` (the spacing from the extraction rules and the slow Liberty) and ``scripts/repeaters.py``
(``make l0tp_top-repeaters``: the top's repeaters by net group and region against what their spans need, and their
picture). The top's sign-off configurations hold the release's goals (``signoff/l0tp_top.goals.toml``).

The RTL, constraints, testbenches, budgets, the budgeted partition view and the top's floorplan are those of release 1.1. The
partition's layouts, frozen and ECO, are release 1.1's: their databases, abstracts and timing views are the same files, and
their GDS were merged again from the same databases.

Figures
-------

Release 1.2's top figures come from the whole sign-off run of its layout with ``--record`` and from the project's checks on
that run's extraction; release 1.1's from its release note. The partition's figures are release 1.1's, since its layouts are
the same.

.. list-table:: The top, release 1.1 against release 1.2
   :header-rows: 1

   * - Target of release 1.2
     - Release 1.1
     - Release 1.2
   * - Placed cells at the top, at most 42,000
     - 53,080
     - 41,989 (99,529 with the partitions)
   * - The top's own power on the sustained workload, typical corner (estimate), no higher than release 1.1's
     - 61.09 mW
     - 60.71 mW (clock 20.64, sequential 34.42, combinational 5.64)
   * - Setup slack, sign-off and flat, at least +0.20 ns
     - +0.261 / +0.258 ns
     - +0.269 / +0.269 ns
   * - Hold slack, sign-off and flat, at least +0.10 ns
     - +0.131 / +0.131 ns
     - +0.118 / +0.118 ns
   * - Clock latest arrival through both levels, at most 6.7 ns
     - 6.573 ns
     - 6.183 ns
   * - Clock skew through both levels, at most 0.4 ns
     - 0.301 ns
     - 0.420 ns, missed
   * - Every partition port group at least 0.15 ns inside its budget, all four places
     - closest ``cand_data``, 0.205 ns
     - closest ``scan_out`` (shift), 0.158 ns
   * - Router violations
     - 0
     - 0
   * - IR drop within its share (2.0% at the top)
     - 0.274%
     - 0.274%

The ECO partition is release 1.1's (setup +0.703 ns, hold +0.107 ns, 4.83% of its cells changed), and the top around it is
release 1.2's layout. ``l0tp_top_eco`` reaches ``SIGNOFF PASS`` (30 passed) with setup +0.269 ns and hold +0.118 ns, and the
ECO's flat checks pass with the ECO partition in all four places: setup +0.269 ns, hold +0.118 ns, latest clock arrival
6.183 ns, skew 0.420 ns, and ``scan_out`` 13.80 ns against its 14.0 ns budget as the closest port.

What stays open
---------------

- The clock skew through both levels is 0.420 ns against the release's aim of 0.4 ns, within the design's limit of 0.7 ns.
  The builder channel's tree holds the partitions' clock pins, whose insertion delay leaves it no skew to balance its
  registers by. Moving the pins to the trunk brought the top's registers within 0.21 ns but moved the partitions' registers
  apart; a delay at each partition pin chosen from its registers' arrival was not laid out (*Top level: repeaters and area
  recovery*, section *Clock skew*).
- Read on the min side, the closest partition port is ``rst_n`` at the fast corner, 0.099 ns above its bound of zero
  (release 1.1: ``cand_data`` at 0.118 ns).
- 6,653 repeaters stay above what the spans need, most of them in the slew repair's trees; no placement plan for the builder
  and resolver was laid out.
- What stays open in release 1.1 stays open: met3 of the partition above the aim of 85% of the tracks in 46 bins (*Design
  review* R4-7), 15 idle-looking repeaters of the partition, and no ``[frozen]`` table in the top's ECO configuration.
