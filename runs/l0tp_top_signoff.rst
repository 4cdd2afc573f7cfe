Top level: sign-off
===================

At 4 masks
----------

After ``MASKS_PER_PART`` went back to 4, the top was built again from its floorplan with the same scripts and signed off whole
with ``signoff run signoff/l0tp_top.toml -j 6 --record``, after the partition's whole run had passed::

  SIGNOFF FAIL l0tp_top (not signed off): 27 passed; failed: drc; open: rtl, electrical
  FAIL  drc          3 of 4 items passed
          fail pending/rule/npc.2: nothing fails under the pending row l0tp_top:drc:rule/npc.2: remove the row
          fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer40640/A 0.5628 ns (at most 0.5) [open: ...]
          fail registers: 109 of 7756 registers' next states differ from the RTL: u_req_resolver.ahead_q[0][10], ...

The deck found no marker, so the npc.2 row was taken out of ``signoff/pending``, which leaves ``rtl`` and ``electrical`` open.
Setup +0.350 ns and hold +0.090 ns, mean clock arrival 5.59 ns with 0.502 ns skew and 148 ps clock-pin slew, IR drop 0.27%,
55,410 cells at 60.4%, 193.8 mW on the workload. The project's checks on the same layouts and sign-off's parasitics give flat
setup +0.197 ns and hold +0.090 ns across both levels, and an insertion delay of at most 6.28 ns with 0.581 ns of skew.
The rest of this record is the runs at 5 masks.

The top was signed off whole three times (``signoff run signoff/l0tp_top.toml -j 4 --record``), each time after the
partition's whole run had passed on the same partition GDS. The layout of the last run is the one that the flow in
``flow/l0tp_top/`` builds now (``make -o ... l0tp_top-gds``, as the floorplan document gives it). Its figures stand in
``runs/signoff.csv``.

Last run
--------

::

  SIGNOFF FAIL l0tp_top (not signed off): 25 passed; failed: rtl, antenna, drc, clocks, electrical
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  PASS  crossings    12 of 12 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          5 of 6 items passed
        fail registers: 176 of 8005 registers' next states differ from the RTL: u_req_resolver.ahead_q[0][10], ...
  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net24819 on met4 at u_mem_1.u_macro/addr1[1] (ratio 2603.60, at most 400.00)
  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 6 pins over; worst u_ring_rst_sync.stage_1$_DFF_PN0_/D 0.5625 ns (at most 0.5), ...
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 163.45 ps (at most 150), u_ingress_2.written_q[0]$_DFFE_PP0P_/CLK; 14 of 7913 pins over
  FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at (650.82, 855.70) in l0tp_top, (2092.16, 275.82) in l0tp_top, ...

.. list-table:: Slack of the last run (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - ss_100C_1v60
     - +0.379
     - +0.324
   * - func
     - tt_025C_1v80
     - +1.941
     - +0.134
   * - func
     - ff_n40C_1v95
     - +2.496
     - +0.079
   * - shift
     - ss_100C_1v60
     - +2.438
     - +0.324
   * - shift
     - tt_025C_1v80
     - +5.727
     - +0.134
   * - shift
     - ff_n40C_1v95
     - +7.079
     - +0.079

No endpoint misses, so every total negative slack is 0.

.. list-table:: Other figures of the last run
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps, fill and the partitions' cells aside)
     - 57,318, with 590,536 um2 of cells
   * - Utilization of the core, macros included
     - 63.2%
   * - Die
     - 2,980 x 2,340 um, 6.97 mm2
   * - Cells over both levels
     - 88,144
   * - Clock latency, top registers, slow corner
     - 5.83 ns
   * - Clock skew, top registers
     - 0.35 ns
   * - Skew of port registers from the mean
     - 0.19 ns
   * - Clock slew at register pins, typical corner
     - 163 ps
   * - Router violations, KLayout DRC markers
     - 0, 4
   * - Wire length (met5, the clock trunk)
     - 4.72 m (1,697 um)
   * - Power and static IR drop
     - 198.7 mW, 0.27% (4.9 mV)

The IR drop is fed over the block's met5 straps, as the chip's grid will feed them, with 5 mW for each memory as the plan
gives it, so it is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Passed
     - Failed
     - Setup / hold WNS (ns)
   * - First
     - 25
     - equiv, rtl, drc (npc.2, 2), clocks (183 ps), electrical (207 pins, 93 ports without a buffer)
     - +0.276 / +0.100
   * - Second
     - 24
     - equiv (a refused entry), rtl, drc (ct.1_b, 2), slack (-0.099), clocks (153 ps), electrical (46 pins)
     - -0.099 / +0.114
   * - Third
     - 25
     - rtl, antenna (1 net), drc (npc.2, 4), clocks (163 ps), electrical (6 pins)
     - +0.379 / +0.079

The changes between the runs are in the run record *Top level: routing and the first sign-off run*. Every miss of the last
run stands in ``signoff/pending`` with its figure.

Open
----

- **rtl.** The 176 registers of ``u_req_resolver.ahead_q`` that differ are kept by the layout as synthesis wrote them (equiv
  passes), so the difference lies between synthesis and the RTL. It was not looked into further.
- **electrical.** The tied inputs of the four reset synchronizers' first stages share one tie cell, whose net runs 1 mm along
  the south margin through two buffers and reaches 0.56 ns of slew. A tie cell for each load (the placer's tie repair) was
  tried on a trial layout only, together with other changes, and not signed off.
- **clocks.** Lowering the tree's slew aim from 0.25 to 0.19 and 0.17 ns at the slow corner took the typical slew from 183 to
  153 and then 163 ps. The worst pins lie on routed leaves that come out slower than the tree builder priced them.
- **antenna.** One net into a memory's read address pin keeps a met4 side-area ratio of 2,604 against 400, with the 0.06 um2
  gate area that the flow gives memory pins; no row lies inside the memory's keep-out for a diode. A diode beside the driver
  was tried on a trial layout and did not cure a like net into a partition pin.
- **drc.** Four npc.2 markers where an ``o21ai_0`` abuts an ``and2_0``; padding these cells, as the flow pads the tie cell, has
  not been tried. The second run's two ct.1_b markers did not come back.

Second sign-off at 4 masks
--------------------------

After the partition's port buffers moved to their pins and its budgets were set from the measured use, the top was rebuilt
and signed off three more times. The changes between them are in *Top level: the last slew misses in the candidate trunk*,
*Top level: register pairing of the priority order* and *Top level: placed cells by kind and by stage*.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Passed
     - Failed
     - Setup / hold (ns)
   * - Probe (9d3ce77, pending rows still listed)
     - 26
     - rtl and electrical (their pending rows, nothing failed under them), drc (ct.1_b, 2 markers), levels (partition FAIL),
       record
     - +0.180 / +0.129
   * - d614a22
     - 29
     - clocks (159.6 ps at the typical corner, 16 pins)
     - +0.143 / +0.098
   * - 63b045f
     - 29
     - electrical (2 pins at 0.507 ns)
     - +0.387 / +0.107
   * - e4358b8
     - 30, ``SIGNOFF PASS``
     -
     - +0.387 / +0.107

- **ct.1_b.** The router reached ``SET_B`` of an ``sdfstp_4`` with a contact beside the cell's own, and the two made one mcon
  longer than the rule allows. ``dfstp_4`` and ``sdfstp_4`` are no longer used, and the markers did not come back.
- **clocks.** The clock pin of ``u_mem_2`` hung on a leaf 229 um from its nearest register, and the leaf's ``clkbuf_8`` gave
  160 ps at the typical corner. Each leaf that takes a memory clock pin is now driven by a ``clkbuf_16``; the worst clock pin
  reads 109 ps, 41 ps under the limit.
- **electrical.** Two pins at 0.507 ns on a net that the flow's own extraction kept under 0.5 ns, so the repair on the
  extracted routes had nothing to do. That repair now holds slew to 0.45 ns.

The passing run is recorded in ``runs/signoff.csv``. An excerpt of its report::

  PASS  rtl          6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS l0tp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first sign-off's open items above are closed: rtl by the packed pairs, electrical by the repairs on extraction, clocks by
the slew aim and the memory leaves, antenna and drc by the later layouts, which showed neither.
