Mutants and coverage of the top-level bench
===========================================

Both runs are ``signoff run signoff/l0tp_top.toml --only coverage,mutants`` (the first) and ``--only mutants`` (the second),
with three jobs, on the RTL of the commit that made all twelve bench runs pass.

First run
---------

Coverage passed all three items (lines, branches and the toggles of emitted code). The mutants fell short:

::

  FAIL  mutants      0 of 2 items passed, 1121 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
          fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors fell into three groups. Registers of the partitions that a reset does not clear or that a write cannot reach
(mutants 0 and 16) showed because the bench never wrote most registers. Stuck ID bits and inverted enables in single mask and
detector checks (4, 25, 28, 90, 96) showed because the directed mask case used a few masks of partition 0. Header handling in the
ingress (30, 91, 99, 104) changed only the timing of a frame, which the bench measured but did not hold to a value.

Fixes to the bench
------------------

- ``reset_core`` writes all 361 read-write registers, reads each back, resets the core alone at its minimum length and reads
  each as zero.
- The ``masks`` run adds a generated case in which all 20 masks are set at random and each candidate sits on the edge of one
  condition of one mask and detector, with the other seven detectors built to pass.
- Every idle-builder frame's first record must come exactly 18 cycles after the frame's last beat (4 cycles to the queue read,
  14 of latency), and a new ``latency`` case ends frames with each packet shape on each stream and slot.
- ``errors`` adds a header-only packet two frames ahead that must close three frames as empty, and ``resetbase`` gives four
  masks a downscale above 1.

Second run
----------

::

  PASS  mutants      2 of 2 items passed, 749 s

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - Bar
   * - All modules
     - 22 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 13 of 20
     - 18 of 20
     - 14

Four mutants survive. Each is equivalent at the outputs, for the reasons below, but the proof did not finish on a design of this
size, so the tool counts them as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
   * - 18, ``trigger_q`` of the downscale of mask 0 never reset
     - It is loaded at every edge and read only while ``scaled_valid_q`` is set, which first happens at an edge after the reset
       that also loads it.
   * - 27, ``check_valid_q`` of read port 5 never reset
     - It is loaded at every edge from a register with a reset, so it is clear after the first edge of the 4-cycle minimum reset.
   * - 97, an extra write of the queue's ``tail_q``
     - The extra write happens only while ``tail_valid_q`` is clear, and every edge that sets it writes ``tail_q`` alike in both.
   * - 107, bit 1 of the chunk counter's restart value inverted
     - After the restart record the counter runs 2, 1, 0, 3, 6, 5, 4, 7 and so on, a one-to-one relabelling in which 31 still
       falls on the 32nd beat, so ``req_tlast`` comes on the same beats (checked by hand for packets of 1 to 299 beats).

The twelve runs took 7.0 s in Verilator before the fixes and 13.0 s after, most of the increase in the register sweep of
``reset_core`` (3.4 s).
