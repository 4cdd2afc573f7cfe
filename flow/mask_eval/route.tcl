# Mask evaluation routing

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_liberty $cell_lib($fast_corner)
read_db $build/cts.odb

# Time both modes at the slow and the fast corner
set ::clock_tree_built 1
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty sky130_fd_sc_hd__$slow_corner
  define_scene ${mode}_fast -mode $mode -liberty sky130_fd_sc_hd__$fast_corner
}
foreach mode {func shift} {
  read_sdc -mode $mode constraints/mask_eval.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $rc_script
set_dont_use $dont_use
set_placement_padding -masters $padded_cells -left 1 -right 1

# Extract the routes with the kit's rules, max for the slow scenes and min
# for the fast ones
proc extract_routes {build} {
  foreach {rc scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
    extract_parasitics -ext_model_file $::rc_rules($rc)
    write_spef $build/reports/route_$rc.spef
    foreach scene $scenes { read_spef -corner $scene $build/reports/route_$rc.spef }
  }
}

# Keep every signal and the tree on met1 to met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
# Without -allow_congestion a route that leaves more wires than tracks stops
# the run here, before detailed routing.
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
check_placement -verbose

# Repair antennas on the global routes
# The margin keeps each ratio 30% under the rule, so that the detailed
# routes, which differ a little from the global ones, stay within it.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "route: global routes, $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
if {[file size $build/reports/route_drc.rpt] > 0} { error "route: detailed routing left violations" }

# Repair timing on the extracted routes
# The cells that the repair changes are placed and routed again. Extraction
# drops the router's small patches, and this second route puts them back.
extract_routes $build
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc_repair.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations -verbose 1
if {[file size $build/reports/route_drc_repair.rpt] > 0} { error "route: detailed routing left violations" }

# Fill the gaps in the rows
# The decap cells take the wider gaps and the fill cells the rest. Both hold
# only li1 and the met1 rails, so the routes stay as they are. The padding
# is lifted first, or the fill cells in the padded sites fail the placement
# check.
set_placement_padding -masters $padded_cells -left 0 -right 0
# The rooms held for the ECO take fill and decap like any gap: the ECO stage
# finds them in the database's eco_rooms property and takes them out.
set block [ord::get_db_block]
set rooms [llength [$block getBlockages]]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
puts "route: $rooms rooms for the ECO released to the fill"
source flow/mask_eval/fill.tcl
fill_rows
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect
check_placement -verbose

# Check the routes and antennas after the fill
detailed_route -check_only -output_drc $build/reports/route_drc_final.rpt
check_antennas -report_file $build/reports/route_antennas.rpt

# Save the routes before the extraction, which drops the router's patches
write_db $build/route.odb
write_def $build/route.def

# Report timing with extracted parasitics
extract_routes $build
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "route: extracted, $scene"
  report_clock_latency -scenes $scene
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/route_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $build/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.txt
