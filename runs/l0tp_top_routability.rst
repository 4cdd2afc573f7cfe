Top level: routability of the memory field
==========================================

These runs looked for the cause of the global-route overflow that the placed top left, and changed the floorplan and the
placement until the global route of the clock-tree stage finished without it. Each trial ran the stages of
``flow/l0tp_top/`` into a folder of its own and a global route with signals on met1 to met4, and the demand was counted from
the route guides at the middle of each memory column, by corridor. Nets were followed through buffers and gates to the
registers, memories and ports at both ends, to tell which units the crossing wires join.

Cause
-----

The memories block met1 to met4, so every east-west wire across the memory field runs in the two row gaps or the two margins.
On the placement that the floorplan stages left (die 2,980 x 2,290 um, row gaps of 69.0 um), the trial route overflowed at the
west mouth of the upper row gap in the middle column::

  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 300% near (759.0, 1559.4) um.
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Total          3211991        640878           19.95%             6 /  2 / 1823

At the middle of the middle column 662 nets crossed: 102 in the south margin, 213 in the lower gap, 265 in the upper gap and
75 in the north margin, against about 142, 259, 259 and 161 tracks. Followed to their ends, most of them were the primitive
registers of the eight ingress units on their way to the reference queue and to frame control (84 nets, and 209 nets of
partial results of the two selections, which the placer had spread over the field), the read words of the west column (80),
frame control's frame number to the ingress units (55) and the stream pins of the east column (68, in the margins).

Fixes
-----

- **Writer strip of memory 8.** The reference queue writes memory 8, so its registers are held in a strip along the west edge of
  that memory, like an ingress unit at its memory. Frame control joins it, because both select among the same primitive
  registers, and held together they share those wires.
- **Row gaps.** The two row gaps carry most of the crossing wires. Within the planned die they could not be made wide enough,
  so the die grew to 2,980 x 2,340 um (6.97 mm2), the most that stays under 7 mm2 at this width. West of the east column the
  upper gap carries more than the lower one, so the lower gap is 82.8 um and the upper 110.4 um, with margins of 38.8 um.
- **Stream pin windows.** Each stream of the middle or east column enters beside the corridor in which it crosses the west
  column: streams 3 and 6 the south margin, stream 4 the lower gap, streams 5 and 7 the north margin.
- **Repair cells out of the register regions.** Buffers that the placement repair puts behind a held register joined its
  region, and the legalizer pulled them in from as far as 2,024 um, which left the placement 3.3 ns short. The placement stage
  now releases them before legalizing: the largest move fell to 256 um and the slack to -0.29 ns.
- **No register copies.** The placement repair copied 24 registers to reach far loads. Copies are switched off in every stage,
  so that sign-off pairs each register with the RTL.

The power grid had taken its met5 pitch as a 23rd of the single memory row pitch. With two pitches it now searches for the
finest pitch from 30 um up that leaves every memory supply band on a regular ground strap or clear of the regular straps, and
draws a strap over every band itself.

Tried and dropped
-----------------

- The exclusive input cones of the reference queue and frame control (1,332 gates) held with their registers. All primitive
  registers then crossed to the east channel, and the crossings rose from 704 to 881 at the middle column.
- Longer and timing-free global routes (200 rounds, ``-critical_nets_percentage 0``) left exactly the same overflow.

Runs
----

Overflow is the sum over the routing cells' edges of the tracks over capacity, from the global router's final report. The
slack is that of the global routes without repair, at the slow corner in functional mode, with ideal clocks in the placement
trials.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Overflow
     - Worst place
     - Setup WNS (ns)
   * - Floorplan as it stood, gaps 69.0 um
     - first
     - 1,823
     - upper gap, middle column
     - -0.83
   * - Writer strip of memory 8
     - first
     - 326
     - upper gap, middle column
     - -1.21
   * - Gaps 75.9 um, one routing cell more
     - first
     - 1,088
     - upper gap, middle column
     - -0.54
   * - Both
     - first
     - 0
     - (lower gap, 119% of detailed routing's fill)
     - -0.03
   * - Both, clock strips, after the clock tree
     - second
     - 1,180
     - lower gap, east column
     -
   * - Die height 2,340 um, gaps 89.7 um
     - second
     - 46
     - upper gap, middle column
     - -1.40
   * - Same, route stage
     - third
     - 0
     -
     -
   * - Same, route stage
     - fourth
     - 334
     - upper gap, west and middle columns
     -
   * - Gaps 75.9 and 103.5 um
     - fourth
     - 233
     - lower gap, east column
     - -0.39
   * - Gaps 82.8 and 110.4 um, stream windows (kept)
     - fourth
     - 0
     - (east column, 170% of detailed routing's fill)
     - -3.76
   * - Same, route stage
     - fourth
     - 0
     - (lower gap, 126% of detailed routing's fill)
     -

The netlist changed four times during these runs, because the RTL did. The same floorplan gave 0 and 334 on the third and
fourth, so a single route says little about a margin of a few per cent; the kept floorplan leaves the upper gap at about 80%
of its tracks on the fourth netlist. The detailed router finished the 334 of the fourth netlist without a violation (99 s),
so a small overflow there would not have stopped the layout, but the route stage keeps the stricter rule.

Open
----

- The die grew from the plan's 2,290 um to 2,340 um in height. The specification and the integration notes still give the
  planned outline.
- The global router still finds a few per cent of the die above what detailed routing fills with ease, mostly at the mouths
  where the column channels meet the row gaps and at the partitions' candidate pins.
