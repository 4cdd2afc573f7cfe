# Mask evaluation settings

# Floorplan
# The outline comes from the synthesis at four masks: about 135,750 um2 of
# cells, with every flip-flop counted at the size of its scan twin, at 60% and
# a core of about 2.12 to 1. It stays fixed from here on, so that the top and
# any later change of the partition keep the same outline.
set core_utilization 0.60
set core_rows 120
set core_sites 1507
set aspect_range {2.0 2.2}
set place_utilization_max 0.75

# Cells kept one site apart from their neighbours
# An o21ai_0 abutting an and2_0 leaves their NPC shapes 0.16 um apart, where
# the kit's npc.2 asks for 0.27 um, and the tie cell breaks the same rule
# beside some cells.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}

# Pins by edge, as port patterns
set pins_west {clk rst_n cand_start cand_data*}
set pins_east {mask_valid mask_hit*}
set pins_south {ring_*}
set pins_north {scan_*}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_pin_layer met4
set supply_layers {met1 met4}

# Scan
set scan_chains {{scan_in scan_out}}
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set scan_enable scan_en

# Macros and keep-outs
set macro_orientation {}
set macro_halo 0

# Clock tree
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from, and the slew aim is at the slow corner. The
# registers behind one clock gate lie spread over the partition, so the tree
# leaves out the smallest inverters and keeps each leaf cluster within
# 100 um. Without both, routed leaves missed the 0.15 ns slew limit at the
# typical corner. An aim of 0.2 ns gave 138 ps there and, once the port
# buffers stood at their pins, 167 ps; 0.15 ns gives 106 ps.
set clock_max_skew 0.15
set clock_max_slew 0.15
set clock_cluster_diameter 100
set clock_cells {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4

# Timing repair
# Setup is repaired with 0.3 ns in hand before detailed routing, because
# paths lose up to 0.25 ns from the global to the extracted detailed routes.
set setup_margin 0.3
set setup_margin_routed 0.05
set hold_margin 0.1

# Routing
# The capacity cuts on the lower layers leave room for the cells' pins and
# the met1 rails, and spread the routes so that detailed routing converges.
set route_layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set route_iterations 64
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Extraction
# The kit's rules by corner, max at the slow one and min at the fast one, as
# sign-off takes them
set rc_rules(max) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(nom) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules(min) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
