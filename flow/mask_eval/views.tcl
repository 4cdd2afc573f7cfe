# Mask evaluation abstract and timing views

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $build/views

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($corner)
read_db $build/$::env(VIEWS_FROM).odb

# Read the functional constraints without port drivers
# A driver in the view would be counted into every arc, and the top drives
# the pins with cells of its own. The tree is built, so the model carries
# the clock's insertion delay to the registers.
set no_port_drivers 1
set ::clock_tree_built 1
read_sdc constraints/mask_eval.func.sdc
set_propagated_clock [all_clocks]

# Extract the routes with this corner's rules
extract_parasitics -ext_model_file $rc_rules([dict get $corner_rc $corner])
write_spef $build/views/mask_eval_$corner.spef
read_spef $build/views/mask_eval_$corner.spef
report_clock_latency

# Write this corner's timing model
write_timing_model -library_name mask_eval_$corner -cell_name mask_eval $build/views/mask_eval_$corner.lib
puts "views: wrote mask_eval_$corner.lib and mask_eval_$corner.spef"

# Write the abstract once, with the slow corner
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $build/views/mask_eval.lef
  puts "views: wrote mask_eval.lef"
}
