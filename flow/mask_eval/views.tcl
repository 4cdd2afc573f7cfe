# Mask evaluation abstract and timing views

source flow/common/platform.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $build/views

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($corner)
read_db $build/$::env(VIEWS_FROM).odb

# Read the functional constraints without port drivers
# A driver in the view would be counted into every arc, and the top drives
# the pins with cells of its own.
set no_port_drivers 1
read_sdc constraints/mask_eval.func.sdc
source $rc_script
estimate_parasitics -placement

# Write this corner's timing model
write_timing_model -library_name mask_eval_$corner -cell_name mask_eval $build/views/mask_eval_$corner.lib
puts "views: wrote mask_eval_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $build/views/mask_eval.lef
  puts "views: wrote mask_eval.lef"
}
