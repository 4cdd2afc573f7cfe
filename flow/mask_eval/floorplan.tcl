# Mask evaluation floorplan

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_verilog $build/synth/mask_eval.v
link_design mask_eval
read_sdc constraints/mask_eval.func.sdc

# Measure the start utilization of the fixed core
# Each flip-flop counts at the size of the scan twin that replaces it after
# the floorplan, so that the figure holds for the scan netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [$master getName] -> kind size] && [dict exists $scan_twins $kind]} {
    set master [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set row_height 2.72
set site_width 0.46
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, start utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $core_utilization + 0.05} {
  error "floorplan: the netlist has outgrown the fixed core, which it fills to [format %.1f%% [expr {100 * $utilization}]]"
}

# Make the die, rows and tracks
# The margins are whole sites and rows, so that nothing is lost to snapping.
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Place the well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Place the west pins in bus order, with the clock in the middle
# The candidate bits run from south to north in index order, so that the
# four partitions of the column present the bus alike to the trunk.
set candidate [lsort -dictionary [lmap port [get_ports cand_data*] { get_name $port }]]
set half [expr {[llength $candidate] / 2}]
set west [concat rst_n cand_start [lrange $candidate 0 $half-1] clk [lrange $candidate $half end]]
set step [expr {$core_height / [llength $west]}]
set y [expr {$margin_y + $step / 2}]
foreach name $west {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# Place the scan ports on the north edge, the chain running west to east
foreach {name share} {scan_in 0.1 scan_en 0.5 scan_out 0.9} {
  set x [expr {$margin_x + $share * $core_width}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}

# Place the other edges by query
set_io_pin_constraint -pin_names [get_ports {mask_valid mask_hit*}] -region right:*
set_io_pin_constraint -pin_names [get_ports ring_*] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# Save the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
