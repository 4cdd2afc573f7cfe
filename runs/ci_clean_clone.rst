Continuous integration from a fresh clone
=========================================

Run of commit 9c311fa
---------------------

``.ci/run`` ran again from a fresh clone of commit 9c311fa, the new freeze of the partition laid out with rooms for the ECO,
with ``HOME`` empty and an empty ``build/`` folder, while ``make signoff`` ran from another fresh clone on the same machine. It
ended with ``ci: every step passed`` and exit code 0 after 17 minutes and 33 seconds. Sign-off's early items passed on both
placed layouts (5 passed at each level) and its layout and timing items on both routed layouts (8 passed in the partition, 9
in the top).

Run of commit d614a22
---------------------

``.ci/run`` was run once from a fresh clone of commit d614a22 in a folder outside the working checkout, with ``HOME`` set to an
empty folder and the environment reduced to ``PATH``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE`` and ``FLOW_HOME``. The clone had no
``build/`` link, so every stage ran from nothing in ``build/`` inside the clone. A whole sign-off run of the top ran on the same
machine (15 cores) at the same time, so the times below are longer than on an idle machine.

The run installed its packages, ran ``make -j 4 --output-sync=target ci`` and ended with ``ci: every step passed`` and exit code
0, after 20 minutes and 8 seconds.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Packages (apt: make, python3, pip; pip: pytest)
     - installed
     - not timed on its own
   * - Model tests and the check scripts' tests
     - passed
     - not timed on its own
   * - Bench, coverage and mutants of the partition
     - 4 passed (bench 15 of 15, mutants at the bar)
     - 264 s (sign-off's own time)
   * - Bench, coverage and mutants of the top
     - 4 passed (bench 16 of 16, mutants at the bar)
     - 580 s (sign-off's own time)
   * - Both levels from synthesis through detailed routing and the final database
     - no router violation
     - not timed on its own; it runs beside the bench runs
   * - Early sign-off of both placed layouts
     - 4 passed at each level
     - not timed on its own
   * - Layout and timing items of sign-off on both routed layouts
     - 8 passed (partition), 9 passed (top)
     - 579 s for the top (sign-off's own time)
   * - Floorplan, layers, four-state run and equivalence checks
     - passed
     - not timed on its own

The run stays within about 20 minutes, under the 30 minutes that CI aims at, so nothing was cut. The top's mutants and its layout
and timing items take most of the time, and the flow runs beside the bench, so the wall time is about the longest of those
chains rather than their sum.
