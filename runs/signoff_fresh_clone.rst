Sign-off from a fresh clone
===========================

Clone of f875d74 (release 1.2, the mended RTL)
----------------------------------------------

A clone of commit f875d74 was made with ``build/`` a link to an empty folder, and ``make l0tp_top-gds`` built the partition and
the top from synthesis to GDS in it with the default thread count (about 12 min). Every DEF of the top, from the floorplan to
the final layout, and the partition's final DEF were the same, byte for byte, as the working tree's, which were built with
eight threads and judged by its sign-off runs with ``--record``. ``make SIGNOFF_JOBS=6 signoff`` then ran in it with no other
sign-off run on the machine, built the ECO (its partition's DEF again the same as the working tree's), and ended after 60
minutes with ``build/signoff/verdicts.txt`` reading::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-reset-crossings: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

The four runs passed 29, 31, 30 and 31 items, each with its record check within 2% of ``runs/signoff.csv`` and the top's goals
7 of 7. No ``signoff run --release`` was made of this record.

Clone of 8467619 (release 1.2, scan outputs held to their shift budget)
-------------------------------------------------------------------------

A clone of commit 8467619 was made with ``build/`` a link to an empty folder, and ``make mask_eval-gds l0tp_top-gds
eco-l0tp_top-gds`` built both levels and the ECO from synthesis to GDS in it (11 min). Its final DEF files of the top, the
partition and the ECO partition, and the top's routed DEF, were the same, byte for byte, as the working tree's, which its
sign-off runs with ``--record`` had judged. ``make signoff`` then ran in it with no other sign-off run on the machine: a whole
sign-off of the frozen partition, the top, the ECO partition and the top around it, then every project check. It ended after
88 minutes, and ``build/signoff/verdicts.txt`` read::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

Sign-off's record check found every main figure of each level within 2% of ``runs/signoff.csv``, and the top's goals of
release 1.2 passed in both top configurations::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The checks gave the working tree's figures. Flat, with the frozen partition: setup +0.217 ns, hold +0.149 ns, latest clock
arrival 6.260 ns, skew 0.310 ns, ``scan_out`` 13.367 ns against 14.0 ns in shift mode; with the ECO partition in all four
places: setup +0.208 ns, hold +0.149 ns, latest 6.316 ns, skew 0.363 ns, ``scan_out`` 13.612 ns against 14.0 ns,
``ring_in_data`` 3.495 ns against 3.8 ns and ``cand_data`` 0.252 ns above its min bound, so every port group stays at least
0.15 ns inside its budget in all four places with either partition.

Release runs
~~~~~~~~~~~~

On the same layouts, in the same clone brought to commit 3e9c81a, which adds only the record above, ``signoff run
--release -j 8`` then ran once on each of the four configurations, one at a time, the two top configurations first (26 min
38 s, 26 min 44 s, 6 min 12 s, 7 min 7 s), each ending with exit code 0::

  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

Clone of f407015 (release 1.2, inputs held above their min budgets)
--------------------------------------------------------------------

A clone of commit f407015 was made with ``build/`` a link to an empty folder, and ``make mask_eval-gds l0tp_top-gds
eco-l0tp_top-gds`` built both levels and the ECO from synthesis to GDS in it (10 min), beside the working tree's hand-off
runs. Its final DEF files of the top, the partition and the ECO partition were the same, byte for byte, as the working tree's,
which its sign-off runs with ``--record`` had judged. ``make signoff`` then ran in it with no other sign-off run on the machine:
a whole sign-off of the frozen partition, the top, the ECO partition and the top around it, then every project check. It
ended after 80 minutes (90 with the first build), and ``build/signoff/verdicts.txt`` read::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

Sign-off's record check found every main figure of each level within 2% of ``runs/signoff.csv``, and the top's goals of
release 1.2 passed in both top configurations::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The checks gave the working tree's figures: flat setup +0.216 ns and hold +0.149 ns, every partition port group in all four
places at least 0.15 ns inside its budget on both sides (closest ``scan_out`` 13.757 ns against 14.0 ns in shift mode, and
``cand_data`` 0.255 ns above its min bound at the fast corner), and for the ECO 695 of 14,385 cells changed (4.83%) and its
flat checks passing.

Release runs
~~~~~~~~~~~~

On the same layouts, in the same clone brought to commit 3295d32, which changes only documents, ``signoff run --release``
then ran once on each of the four configurations, one at a time, the two top configurations first (25 min 46 s, 28 min 2 s,
9 min 16 s, 9 min 47 s), each ending with exit code 0::

  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

Clone of 556166a (release 1.2 as first named, clock balanced)
-------------------------------------------------------------

A clone of commit 0ae6ea6 was made with ``build/`` a link to an empty folder, and ``make mask_eval-gds l0tp_top-gds
eco-l0tp_top-gds`` built both levels and the ECO from synthesis to GDS in it (7 min), while the working tree's sign-off run of
the top went on beside it. Its final DEF files of the top and the partition were the same, byte for byte, as the working
tree's. The clone was then brought to commit 556166a, which changes only documents and ``runs/signoff.csv``, and ``make
signoff`` ran in it with no other sign-off run on the machine. It ended after 65 minutes 48 seconds with exit code 2, and ``build/signoff/verdicts.txt`` read::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: FAIL
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

All four whole runs passed, their record checks within 2% of ``runs/signoff.csv``, the goals of release 1.2 among them::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The top's floorplan check failed as it must on a line it
cannot read::

  FAIL run: the check cannot run: settings line not understood: set clock_balance_max_slew [expr 0.9 * $routed_slew_limit ]

Commit a102883 writes that setting as the number 0.405. In the working tree the placement built with it was the same, byte for
byte, and ``make l0tp_top-check-floorplan`` passed (18 passed, 0 failed). No whole fresh-clone run was made after the fix, and
``signoff run --release`` was not run on this layout.

Clone of 4c15b8d (first record of release 1.2)
----------------------------------------------

A clone of commit f623145 was made with ``build/`` a link to an empty folder, and ``make mask_eval-gds l0tp_top-gds
eco-l0tp_top-gds`` built both levels and the ECO from synthesis to GDS in it (8 min 24 s), while the working tree's last
sign-off run went on beside it. Its final DEF files of the top and the partition were the same, byte for byte, as the
working tree's. The clone was then brought to commit 4c15b8d, which changes only documents and ``runs/signoff.csv``, and
``make signoff`` ran in it on the machine's 15 cores with no other sign-off run: a whole sign-off of the frozen partition,
the top, the ECO partition and the top around it, then every project check. It ended with exit code 0 after 68 minutes and
45 seconds, and ``build/signoff/verdicts.txt`` read::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

Sign-off's record check found every main figure of each level within 2% of ``runs/signoff.csv``, which the working tree's
runs with ``--record`` wrote, and the top's goals of release 1.2 passed in both top configurations::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The checks gave the working tree's figures: flat setup +0.269 ns and hold +0.118 ns, latest clock arrival 6.183 ns and skew
0.420 ns through both levels (the check's limits are 7.0 and 0.7 ns; release 1.2's aim of 0.4 ns for the skew is missed),
every partition port within its budget in all four places, the abstract the same as release 1.0's, and for the ECO 695 of
14,385 cells changed (4.83%) and its flat checks passing.

Release runs
~~~~~~~~~~~~

On the same layouts, in the same clone, ``signoff run --release`` then ran once on each of the four configurations, one at a
time, the two top configurations first (23 min 46 s, 25 min 28 s, 7 min 30 s, 8 min 42 s)::

  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

Fresh clone of 9c311fa (release 1.1)
------------------------------------

``make signoff`` was run from a fresh clone of commit 9c311fa, the new freeze of the partition laid out with rooms for the
upper multiplicity cut, with ``build/`` a link to an empty folder, on the machine's 15 cores; a CI run from another fresh
clone ran beside it for its first 18 minutes. It built both levels and the ECO from synthesis to GDS, ran a whole sign-off of
the frozen partition, the frozen top, the ECO partition and the top around it, and then every project check. It ended with
exit code 0 after 76 minutes and 2 seconds, and ``build/signoff/verdicts.txt`` read::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: SIGNOFF PASS
  l0tp_top_eco: SIGNOFF PASS
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  check-abstract-release: pass
  eco-unit: pass
  eco-views: pass
  eco-changes: pass
  eco-check-equiv: pass
  eco-check-scan-shift: pass
  eco-checks-flat: pass

Sign-off's record check found every main figure of each level within 2% of ``runs/signoff.csv``, which the runs with
``--record`` on the layouts of cb58dfe wrote, so the fresh build gives the recorded layouts::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The checks gave the figures of the working build: flat setup +0.258 ns and hold +0.131 ns, latest clock arrival 6.573 ns and
skew 0.301 ns through both levels, every partition port within its budget in all four places (``cand_data`` 5.295 ns against
5.5 ns the closest), the abstract the same as release 1.0's, and for the ECO 695 of 14,385 cells changed (4.83%), its
abstract the same, its netlist equivalent, and its flat checks passing (setup +0.258 ns, hold +0.131 ns, latest clock
6.629 ns, skew 0.355 ns).

Release runs
~~~~~~~~~~~~

On the same layouts, in the same clone, ``signoff run --release`` then ran once on each of the four configurations, one at a
time, the frozen partition first (7 min 44 s, 22 min 25 s, 9 min 7 s and 24 min 23 s)::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS mask_eval_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Fresh clone of 435202e (release 1.0)
------------------------------------

``make signoff`` was run once from a fresh clone of commit 435202e, with ``build/`` a link to an empty folder, on a machine with
15 cores and no other sign-off run. It built both levels of the frozen design from synthesis to GDS, ran a whole sign-off of
the frozen partition and the frozen top, tried the ECO, and then ran every project check. It ended with exit code 2 after 48
minutes and 3 seconds, and ``build/signoff/verdicts.txt`` read:

::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: not signed off
  l0tp_top_eco: not signed off
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: pass
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  unit: pass
  eco-unit: pass
  eco-views: FAIL
  eco-changes: FAIL
  eco-check-equiv: FAIL
  eco-check-scan-shift: FAIL
  eco-checks-flat: FAIL

Frozen design
~~~~~~~~~~~~~

Both levels reach ``SIGNOFF PASS``, the partition with 29 checks and the top with 31, where sign-off's record check found every
main figure within 2% of ``runs/signoff.csv``, so the fresh build gives the layouts that the recorded runs judged::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passes with the figures of the working build: flat setup +0.350 ns and hold +0.099 ns, latest clock
arrival 6.642 ns and skew 0.365 ns through both levels, and every partition port within its budget in all four places::

  cand_data              input     5.5   5.288    0.0   0.400  u_mask_eval_0   PASS
  ring_out_valid         output    6.1   4.643    0.0   1.193  u_mask_eval_3   PASS

ECO
~~~

The ECO stage stopped at its detailed routes with 5,979 violations, as in *Partition: the upper multiplicity cut as an ECO*.
Its two sign-off runs and the checks that read its layout could not run, and each of them ran the failing stage again. The
partition's unit testbench on the patched copy passed.

Release runs
~~~~~~~~~~~~

On the same layouts, ``signoff run --release`` then ran once on each level of the frozen design, the partition first (8 min 2 s
and 25 min 23 s), with ``signoff/pending`` empty::

  SIGNOFF PASS mask_eval: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS l0tp_top: 31 passed; not applicable: frozen, rebuilt, faults

It was not run on ``mask_eval_eco`` and ``l0tp_top_eco``, which have no routed layout.

Earlier run
~~~~~~~~~~~

The same command from a fresh clone of commit e1fab26 (42 minutes 13 seconds) gave the same verdicts on the frozen design
but one: the partition budgets failed there (``cand_data`` of ``u_mask_eval_0`` at 7.10 ns against 5.5 ns), before the top's
repairs read the partition's budgeted view.
