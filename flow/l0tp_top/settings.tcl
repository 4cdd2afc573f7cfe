# Top-level settings

# Outline
# About 1.3:1 and under 7 mm2. The height holds the memory column, its row
# gaps and its margins, and the regions from west to east fill the width
# inside a 10 um margin.
set die_area {0 0 2980 2340}
set core_area {10 10 2970 2330}
set aspect_range {1.25 1.35}
set place_utilization_max 0.75

# Regions, west to east, in um
# The channels are the least widths. Width that the partitions leave is
# shared among the column and builder channels. The row gaps carry most of
# the east-west wiring across the memory field, which at the plan's 70 um
# filled them. The upper gap carries more of it west of the east column, so
# it is the wider one.
set ingress_width 160
set column_channel 120
set lower_row_gap 83
set upper_row_gap 111
set builder_channel 240
set partition_channel 100
set resolver_width 150

# Memory rows
# Top edges sit 0.8 um above a multiple of 6.9 um.
set memory_top_grid 6.9
set memory_top_offset 0.8

# Macros and keep-outs
set macro_orientation {sky130_sram_2kbyte_1rw1r_32x512_8 R270 mask_eval R0}
set macro_halo 5
set pin_band 15

# Pins by edge, as port patterns
set pins_west {prim*}
set pins_east {req_*}
set pins_south {clk rst_n ring_* scan_*}
set pins_north {}
set stream_pin_span 180
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Layers
set signal_layers {met1 met4}
set supply_layers {met1 met5}

# Power grid
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch_min 30

# Scan
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]}}
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set scan_enable scan_en
set test_ports {scan_en scan_mode}

# Placement
set place_density 0.60

# Cells kept one site apart from their neighbours
# An o21ai_0 abutting an and2_0 leaves their NPC shapes 0.16 um apart, where
# the kit's npc.2 asks for 0.27 um, and the tie cell breaks the same rule
# beside some cells.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}
set pin_strip 60

# Clock tree
# Nets above the leaves may use met5, the leaves stay on the signal layers.
# The skew bound keeps the port registers near the mean arrival that the port
# budgets count from. The slew aim is at the slow corner, low enough that the
# clock pins stay under sign-off's 150 ps at the typical one (0.25, 0.19 and
# 0.17 ns gave 183, 153 and 148 ps there, so 0.15 leaves a margin). Buffers stand at most 450 um apart, because a
# net of 1.5 mm in the ingress strip's tree passed the slew limit once routed
# and one of 500 um reached it, while 400 um made the trees of the column
# channels twelve levels deep.
set clock_trunk_layers {met3 met5}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.25
set clock_max_slew 0.15
set clock_buffer_distance 450
set clock_strip_min_sinks 50
set partition_clock_delay_cell sky130_fd_sc_hd__clkbuf_8

# Registers under each leaf buffer of the strip trees
# Left to itself, the tree builder put 5 to 8 registers under most leaves of
# two strips once the admission logic changed, where it had put about 20 to
# 26: 429 more clock cells for the same sinks. This is the size of the
# earlier tree's clusters.
set clock_sink_cluster 24

# Clock balance on the global routes
# Once routed, each strip's registers arrive later than the tree builder
# priced them, by a different amount in each strip: in release 1.2 the
# ingress strip by 0.05 ns and the builder channel's deep tree by 0.29 ns,
# which left 0.42 ns of skew through both levels. On the second global routes,
# timed with the extraction rules, the strips' means came within 0.05 ns of
# the extracted detailed routes, so the taps and the partitions' clock pin
# cells are sized there to meet the latest strip (balance_clock_groups in
# repair.tcl): a strip by the size of its tap, the partitions by a cell
# ahead of the clkbuf_8 at each clock pin, which stays as the partition's
# budget has it. These cells drive the top of a tree, which sharpens the edge
# again, and their loads may see the routed slew limit less the 10% that the
# slew repairs keep in hand. A partition's
# registers arrive 1.58 ns behind its clock pin, late, at the slow corner: the
# mean over its registers in the flat timing of release 1.2, less the pin's
# own arrival.
set clock_balance_cells {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set partition_clock_insertion 1.58

# Timing repair
# The setup margin covers what sign-off's extraction reads worse than the
# flow's (0.12 ns on an input path). With the clock groups balanced, the
# ingress strip and the column channels launch later into the builder channel,
# and the detailed routes then read setup about 0.3 ns below the second global
# routes (release 1.2, unbalanced: 0.31 ns of slack right after detailed
# routing; balanced with a margin of 0.2 ns on the global routes: 0.01 ns,
# and 0.15 ns at sign-off). The repairs on the global routes therefore aim at
# 0.25 ns, which left 0.23 ns at sign-off. The last repair, on the extracted
# detailed routes, reads what sign-off reads and aims at the same 0.25 ns,
# 0.05 ns past the release's goal. The
# repairs take no buffer or inverter of the smallest size, whose slew on a
# routed wire passed the limit where the estimate had kept within it, nor of
# size 2. Trees of high fanout, such as the shift enable's, were built of
# buf_2 and clkbuf_4 with about six loads a repeater: 1,265 repeaters for
# 7,633 loads, where 843 of sizes 4 and up serve them.
set setup_margin 0.2
set setup_margin_global_routes 0.25
set setup_margin_routed 0.25
set hold_margin 0.1

# Hold margin of the repair on the extracted detailed routes
# That repair extracts with the slow corner's rules and reads the fast
# corner's hold on them, which put an input path of the ingress strip at
# 0.127 ns of hold where the min rules then read 0.086 ns. It therefore aims
# at the margin above plus that difference.
set hold_margin_routed 0.15
set repair_dont_use {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkinv_1
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_2
}

# Sizing before buffering
# Drivers are sized up while a load of their net sees more than 0.4 ns of
# slew, which leaves the slew repairs their margins of 10 and 20% below the
# 0.5 ns limit. Setup repair by sizing and rebuilt logic leaves a few ends
# short, and buffering then works on the paths within 0.15 ns of its aim
# alone, the most that the repair looks ahead on a placement.
set sizing_slew_aim 0.4
set sizing_rounds 3
set failing_path_window 0.15

# Routing
# No layer of the global router gives up capacity, because the row gaps of
# the memory field use nearly all of theirs. The antenna margin covers the
# memory and partition pins, whose views carry a small gate area only. The
# clock balance's cells keep to the routed slew limit less 10% (0.405 ns).
set route_adjustments {}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set routed_slew_limit 0.45
set clock_balance_max_slew 0.405

# Slew margin on the second global routes and the extracted routes
# The repair on the second global routes estimates slew as extraction will
# read it, and the repair on the extracted detailed routes follows it, so a
# margin of 20% serves. At 30% the first of the two put in 1,537 buffers,
# where 20% put in 559, and the repair on the extracted routes then found
# 165 pins to mend.
set routed_slew_margin 20

# Repeaters on long nets
# Detailed routes in the candidate trunk came out up to a third longer than
# their global routes, with more coupling than the estimate, and one inverter
# driving 1.0 mm of it reached 0.56 ns of slew. Repair therefore splits every
# net longer than 0.7 mm, so that such a detour still meets the limit.
set max_wire_length 700

# Extraction
# The kit's rules from its Calibre decks, max for the slow scenes and min for
# the fast ones, as sign-off extracts. The hand-off views of the typical
# corner take the nominal rules.
set rc_rules(max) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(nom) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules(min) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
