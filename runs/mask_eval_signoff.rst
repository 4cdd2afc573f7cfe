Mask evaluation: sign-off
=========================

At 4 masks
----------

After ``MASKS_PER_PART`` went back to 4 (see *Masks per partition*), the partition was built again by ``make mask_eval-final
mask_eval-gds mask_eval-views`` and signed off whole with ``signoff run signoff/mask_eval.toml -j 6 --record``::

   SIGNOFF PASS mask_eval: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 masks
     - 5 masks (below)
   * - Setup WNS, slow corner
     - +0.474 ns
     - +0.061 ns
   * - Hold WNS, fast corner
     - +0.100 ns
     - +0.111 ns
   * - Mean clock arrival, slow corner
     - 1.86 ns
     - 2.12 ns
   * - Clock skew / clock-pin slew (typical)
     - 0.299 ns / 138 ps
     - 0.241 ns / 143 ps
   * - Placed cells, utilization
     - 14,432, 70.5%
     - 19,749, 75.0%
   * - Static IR drop, power
     - 0.018%, 9.06 mW
     - 0.036%, 10.16 mW
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 28 of 30, 17 of 20

``runs/signoff.csv`` now holds the figures of the run at 4 masks. The rest of this record is the run at 5 masks.

The whole sign-off run of the partition, ``signoff run signoff/mask_eval.toml -j 6 --record`` on the final DEF and GDS, ended
as follows (``make mask_eval-signoff`` runs the same without ``--record``)::

   SIGNOFF PASS mask_eval: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

It took about ten minutes, mutants being the longest check. Its figures went into ``signoff.csv`` beside this record. No item of the partition is
open, so ``signoff/pending`` holds no row for it.

Timing
------

Both modes were timed at the three corners, on parasitics that sign-off extracted from the DEF. TNS is zero in every mode and
corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func (ns)
     - Setup WNS, shift (ns)
     - Hold WNS, both modes (ns)
   * - ss_100C_1v60
     - +0.061
     - +20.244
     - +0.592
   * - tt_025C_1v80
     - +1.996
     - +24.726
     - +0.233
   * - ff_n40C_1v95
     - +2.668
     - +26.615
     - +0.111

The worst setup paths run from ``rst_n`` and the ring inputs into the ring station's message register, within their 5.0 ns
input budget::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_station.message_q[23]$_SDFFE_PP0P_
                                           0.0611   slack (MET)

The worst hold paths run from the candidate bits into the input register, at the fast corner::

   Startpoint: cand_data[185] (input port clocked by clk)
   Endpoint: u_input.fine_bin_q[49]$_DFFE_PP_
                                           0.1111   slack (MET)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Mean clock arrival at the registers, slow / typical / fast
     - 2.12 / 1.14 / 0.75 ns
     - about 1.5 ns budgeted for the partition at the slow corner
   * - Clock skew, slow corner
     - 0.241 ns
     - 
   * - Port registers from the mean arrival
     - 0.123 ns
     - 2% of the period or 300 ps
   * - Worst clock-pin slew, typical corner
     - 143 ps
     - 150 ps

Layout, decks and power
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - placement
     - 75.0% of the core in cells and taps (198,422 um2 of 270,447 um2)
   * - routing
     - 0 violations of the router's rules, no open or short, 1,236 mm of signal wire and 218,946 vias, no wire above met4
   * - antenna
     - 0 violations
   * - drc, lvs
     - 0 markers (density not checked), every pin and port on its net
   * - power
     - 10.16 mW on the workload of ``u_mask_eval_0`` (clock 4.41 mW)
   * - ir
     - 0.036% (0.65 mV) static drop, against the partition's 1.0%
   * - equiv, rtl
     - proved with ``scan_en`` at 0, ``scan_out`` not compared
   * - gatesim, bench, coverage
     - 24 and 15 runs passed, lines 98.7%, branches 98.2%
   * - mutants
     - 93.3% caught over all modules, 85% in control logic

Notes
-----

The static drop feeds each supply over the whole length of its met4 straps. The top's met5 straps cross them every 30.5 um, so
the feed is close to that, but the figure is not the drop at the top's feed points. Power comes from a run without cell delays,
so glitch power is left out. The five surviving mutants (for example ``u_input.count_neighbor_q[7]`` stuck at 0) are within
the bars and are listed in the run's report for the testbench's owners.
