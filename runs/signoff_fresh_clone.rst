Sign-off from a fresh clone
===========================

``make SIGNOFF_JOBS=6 signoff`` was run once from a fresh clone of commit e1fab26, with ``build/`` a link to an empty folder,
on a machine with 15 cores and no other sign-off run. It built both levels of the frozen design from synthesis to GDS, ran a
whole sign-off of the frozen partition and the frozen top, tried the ECO, and then ran every project check. It ended with exit
code 2 after 42 minutes and 13 seconds, and ``build/signoff/verdicts.txt`` read:

::

  mask_eval: SIGNOFF PASS
  l0tp_top: SIGNOFF PASS
  mask_eval_eco: not signed off
  l0tp_top_eco: not signed off
  mask_eval-check-floorplan: pass
  l0tp_top-check-floorplan: pass
  check-flat-timing: pass
  check-clock-tree: pass
  check-port-budgets: FAIL
  check-layers: pass
  check-ir-split: pass
  check-xprop: pass
  check-scan-shift: pass
  check-equiv: pass
  eco-views: FAIL
  eco-changes: FAIL
  eco-check-equiv: FAIL
  eco-check-scan-shift: FAIL
  eco-checks-flat: FAIL

Frozen design
-------------

Both levels reach ``SIGNOFF PASS``, the partition with 28 checks and the top with 30, and sign-off's record check found every
main figure within 2% of ``runs/signoff.csv``, so the fresh build gives the layouts that the recorded runs judged. The project's
checks give the same figures as on the working build: flat setup +0.387 ns and hold +0.107 ns, latest clock arrival 6.22 ns and
skew 0.482 ns through both levels. The partition budgets fail as ``signoff/pending`` lists (``cand_data`` of ``u_mask_eval_0``
at 7.10 ns against 5.5 ns).

ECO
---

The ECO stage stopped at its detailed routes (``eco: detailed routing left violations``), as in *Partition: the upper
multiplicity cut as an ECO*. Its two sign-off runs and its checks could not run, and each of them ran the failing stage again,
which is most of the time after the frozen design's checks.

What it shows
-------------

``make signoff`` rebuilds and judges the frozen design from committed files alone, with the same figures, and it fails, as it
must, on the open items: the partition budgets and the ECO.
