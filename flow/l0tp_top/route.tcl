# Top-level routing

source flow/l0tp_top/views.tcl
source flow/l0tp_top/repair.tcl
read_liberty $cell_lib($fast_corner)
read_liberty $::env(MASK_EVAL_FAST_LIB)
read_db $build_dir/5_cts.odb

# Time both modes at the slow and the fast corner
set memory_library [[lindex [get_libs *sram*] 0] name]
set partition_slow [file rootname [file tail $::env(MASK_EVAL_LIB)]]
set partition_fast [file rootname [file tail $::env(MASK_EVAL_FAST_LIB)]]
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode \
    -liberty [list sky130_fd_sc_hd__$slow_corner $memory_library $partition_slow]
  define_scene ${mode}_fast -mode $mode \
    -liberty [list sky130_fd_sc_hd__$fast_corner $memory_library $partition_fast]
}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $rc_script

# Repair slew and load with the test pins free
# Both modes hold scan_en and scan_mode constant, and a constant net's slew
# is neither reported nor repaired here, while sign-off holds it to the
# limit. The repair therefore runs with the case analysis lifted, and the
# constraints are read again after it.
proc repair_design_free {margin} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::test_ports]
  }
  set_mode func
  repair_design -case_ports -slew_margin $margin -cap_margin $margin -max_wire_length $::max_wire_length
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
set_dont_use [concat $dont_use $repair_dont_use]
set_opt_config -copy_registers off
set_placement_padding -masters $padded_cells -left 1 -right 1
set block [ord::get_db_block]

remove_repeated_buffers

# Keep signals on met1 to met4
# Clock nets above the leaves may take met5, where the power straps leave
# tracks between them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100 -verbose

# Repair on the global routes
# The repairs run inside an incremental session, so that the nets they touch
# are routed again when it closes.
estimate_parasitics -global_routing
global_route -start_incremental
size_drivers_for_slew $sizing_slew_aim $sizing_rounds -global_routing
estimate_parasitics -global_routing
repair_design_free 10
repair_setup_without_buffers $setup_margin_global_routes 0
estimate_parasitics -global_routing
repair_failing_paths $setup_margin_global_routes $failing_path_window
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route globally again
# The repairs leave the nets that they touched crowded where the wires were
# already tight, and an incremental route leads them far round. A new global
# route shares the tracks out among all nets again.
remove_repeated_buffers
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/reports/congestion_repair.rpt \
  -congestion_iterations 100

# Balance the clock, repair on the second global routes, and protect the
# gates against antenna charge
# The strips' taps and the partitions' clock pin cells are sized first, so
# that the repairs see the clock as it will stand (see the settings).
# The new routes are longer in places than the first ones, so the slew and
# load margin is wider, and setup and hold are repaired again behind it. The
# antenna margin covers the memory and partition pins, whose views carry the
# gate area of a small cell only.
#
# Slew, load and setup are estimated here as the slow corner's extraction
# will read them. In the crowded candidate trunk the estimate from the wire
# values alone read a net of 1.1 mm well under the limit that extraction then
# put at 0.56 ns. Hold at the fast corner keeps the wire values, because the
# rules are the slow corner's.
global_route -start_incremental
estimate_from_extraction_rules $rc_rules(max)
estimate_parasitics -global_routing
balance_clock_groups $clock_balance_cells $clock_balance_max_slew $partition_clock_insertion -global_routing
size_drivers_for_slew $sizing_slew_aim $sizing_rounds -global_routing
estimate_parasitics -global_routing
repair_design_free $routed_slew_margin
repair_setup_without_buffers $setup_margin_global_routes 0
estimate_parasitics -global_routing
repair_failing_paths $setup_margin_global_routes $failing_path_window
estimate_from_wire_values
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Keep the router's contacts clear of the set flip-flops' own
# In sky130_fd_sc_hd__sdfstp_1, _2 and _4 an mcon at 6.64 to 6.81 um by 1.445
# to 1.615 um joins SET_B's li1 to its met1, but the kit's LEF leaves it out
# of the pin. The router put a contact of its own right beside it on two
# flip-flops, and the two made one mcon 0.295 um long, where ct.1_b allows
# 0.17 um. Each such contact stands as an obstruction on mcon while the
# detailed routes are made and mended.
set contact_obstructions [obstruct_hidden_contacts {sky130_fd_sc_hd__sdfstp_1 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__sdfstp_4} mcon {6.640 1.445 6.810 1.615}]

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# Cure the antennas that detailed routing left
# Rerouted long nets can break the antenna rules again, so the check runs on
# the detailed routes, and diodes go where it still finds a violation.
if {[check_antennas] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build_dir/reports/route_drc_antennas.rpt -droute_end_iter 64
  puts "route: [detailed_route_num_drvs] violations after the antenna repair"
}

# Repair what the extraction still finds
# The detailed routes in the crowded candidate trunk run up to a third longer
# than their global routes, so a few nets still pass the slew limit, and
# setup slack moves by some tens of picoseconds. The last round repairs them on
# the slow corner's extraction and routes the changed nets again. It holds
# slew to a tighter limit than the SDC's, because sign-off's extraction read
# a net at 0.507 ns that the flow's had kept under 0.5 ns.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $routed_slew_limit [current_design]
}
set_mode func
repair_on_extracted_routes $rc_rules(max) $setup_margin_routed $hold_margin_routed $routed_slew_margin
foreach obstruction $contact_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Report the extracted routes
# The slow scenes take the kit's max rules and the fast ones its min rules.
# A repair on the detailed routes was tried and dropped: its buffers were led
# round the crowded row gaps and broke more slew limits than they mended.
foreach {rc scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
  extract_parasitics -ext_model_file $rc_rules($rc)
  write_spef $build_dir/reports/route_$rc.spef
  foreach scene $scenes {
    read_spef -corner $scene $build_dir/reports/route_$rc.spef
  }
}
puts "route: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over the slew or load limit"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fill the rows
# The padding is lifted first, or the fill cells in the padded sites fail the
# placement check.
set_placement_padding -masters $padded_cells -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the wiring and the antennas
check_antennas -report_file $build_dir/reports/antenna.rpt
drt::check_drc -output_file $build_dir/reports/drc.rpt
report_wire_length -summary

# Write the routed layout
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
