Top level: reset domain crossings of the ring interface
=======================================================

``make check-reset-crossings`` elaborates the top's RTL with Yosys and read_slang, with ``scan_mode``, ``scan_en`` and
``scan_in`` held at 0, the memories and clock gates as black boxes and the four partitions flattened into the top. It then
traces each register's clock to a clock pin and its asynchronous reset back to the reset pins, through logic and through the
reset synchronizers. A register that one reset clears must not feed, through logic, a register of the same clock that this
reset leaves running, and a register without reset must not be fed by registers of different resets. The first stage of an
``l0tp_sync`` or ``l0tp_reset_sync`` may take such a path and is listed as allowed.

Cause
-----

On commit 8b149f5 the check failed with 27 hazards. Either reset pin cleared both crossing reset synchronizers, and with them
the handshake synchronizers and flops of both halves of the crossing. The ring master runs on the core reset alone, and the
output serializer on the ring reset alone, so each read flops that the other domain's reset could clear in the middle of a
cycle:

.. code-block:: text

  hazard         clk       u_ring_if.u_request_sync.stage_2       {ring_rst_n, rst_n}  u_ring_if.u_master.state       {rst_n}
  hazard         clk       u_ring_if.u_master.request_ack         {ring_rst_n, rst_n}  u_ring_if.u_master.tx_valid    {rst_n}
  hazard         clk       u_ring_if.u_response_ack_sync.stage_2  {ring_rst_n, rst_n}  u_ring_if.u_master.state       {rst_n}
  hazard, mixed  clk       u_ring_if.u_request_sync.stage_2       {ring_rst_n, rst_n}  u_ring_if.u_master.tx_shift    none
  hazard         ring_clk  u_ring_if.u_response_sync.stage_2      {ring_rst_n, rst_n}  u_ring_if.u_serializer.busy    {ring_rst_n}
  hazard, mixed  ring_clk  u_ring_if.u_serializer.response_ack    {ring_rst_n, rst_n}  u_ring_if.u_serializer.shift   none

On the core side, ``capture`` reaches ``state``, ``idle``, ``orphaned``, ``tx_valid``, ``tx_last``, ``tx_count`` and
``tx_shift``, and ``response_ack_sync`` reaches the state machine. On the ring side, ``response_loaded`` reaches ``busy``,
``byte_count`` and ``shift``. Every hazard of the run lies on these two paths.

Fix
---

The mend of commit 4966f3a gives the core-side handshake flops the core reset with a synchronous clear while ``ring_side_up``
is low, and the ring-side response synchronizer and ``response_ack`` the ring reset with a synchronous clear while the new
``core_side_up`` is low. After it the check passes. Both crossings that remain are the allowed first stages that see one
domain's crossing reset from the other:

.. code-block:: text

  allowed, synchronizer  clk       u_ring_if.u_core_cross_rst_sync.stage_2  {ring_rst_n, rst_n}  u_ring_if.u_ring_up_sync.stage_1  {rst_n}
  allowed, synchronizer  ring_clk  u_ring_if.u_ring_cross_rst_sync.stage_2  {ring_rst_n, rst_n}  u_ring_if.u_core_up_sync.stage_1  {ring_rst_n}

``make check-reset-crossings-fails`` puts ``u_request_sync`` and ``u_response_sync`` back on the crossing reset in a copy of
the RTL, and the check then reports both as hazards again.

.. list-table::
   :header-rows: 1

   * - RTL
     - Hazards
     - Allowed at a synchronizer
     - Verdict
   * - Commit 8b149f5
     - 27 (19 on ``clk``, 8 on ``ring_clk``)
     - 1
     - FAIL
   * - With the mend of commit 4966f3a
     - 0
     - 2
     - PASS
   * - Mend with both synchronizers on the crossing reset again
     - 19, of which 13 have ``u_request_sync`` or ``u_response_sync`` as source
     - 2
     - FAIL

Limits
------

The check is structural. It follows the connections and not the logic function, so a path that the logic always blocks is
still reported, and the set of pins that assert a reset is the union over its cone, whatever the gates between them. It does
not look for glitches where a reset reaches a register through reconvergent logic, for metastability when a reset is
released, for the length of a reset, or for reset deassertion against the clock. Synchronous resets are read as data. Paths
between the two clocks are left to the clock-domain crossing check of sign-off. A register counts as a synchronizer's first
stage by its name (``stage_1``) and the file of its always block.
