Top level: register pairing of the priority order
=================================================

The top's first sign-off at 4 masks failed its rtl check on 109 registers: the 105 registers of the upper triangle of
``u_req_resolver.ahead_q`` for masks 0 to 14, and ``u_req_resolver.rec_data_q[55:52]``, the winner index that they decide. The
equivalence checker proved the same netlist equal to the RTL (``make check-equiv``), so the netlist was right and the pairing of
its registers with the RTL's was not.

Cause
-----

``points.txt`` of the check lists the registers as ``differs``. The netlist holds one flip-flop for each pair, named
``u_req_resolver.ahead_q[g][h]``, and its next state is the comparison ``mask_priority[g] >= mask_priority[h]``, built as a chain
of ``maj3`` cells on the priority registers (``ahead_q[0][10]`` and ``ahead_q[0][15]`` read alike). The RTL declared the order as
an unpacked array, ``logic ahead_q [NUM_MASKS][NUM_MASKS]``, written element by element from a generate loop. Read the way the
check reads the RTL, with Yosys and its memory passes, that array became a memory and was mapped into two wide words,
``ahead_q[0]`` with 113 bits and ``ahead_q[1]`` with 91. Pairing the netlist's flip-flops with bits of those words gave wrong
partners for every pair except those of mask 15, and the winner index followed from them.

Synthesis had not merged, recoded or retimed anything, so neither a synthesis setting nor a ``[[retimed]]`` entry described what
happened.

Fix
---

The RTL now stores only the 120 pairs that the resolution reads, in one packed vector ``ahead_q[PAIRS-1:0]`` indexed by
``pair(g, h)``, and the resolution reads the same bits. Read as the check reads it, the RTL then has 120 flip-flops named
``u_req_resolver.ahead_q[k]``, one for each pair. The top's testbench passes all twelve runs on the new RTL (interval 2.0, no
input stall, latency 14).

.. list-table::
   :header-rows: 1

   * - Run
     - rtl check
   * - First sign-off at 4 masks
     - 109 of 7,756 registers differ
   * - Second sign-off, packed pairs
     - see the run table (top, second sign-off)
