# Mask evaluation clock tree

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_liberty $cell_lib($fast_corner)
read_db $build/place.odb

# Time both modes at the slow and the fast corner
# The slow scene comes first, so that the tree is built and balanced with the
# slow corner's delays. Shift mode leaves scan_en free, so that the scan
# paths get their hold repair here.
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty sky130_fd_sc_hd__$slow_corner
  define_scene ${mode}_fast -mode $mode -liberty sky130_fd_sc_hd__$fast_corner
}
read_sdc -mode func constraints/mask_eval.func.sdc
set_mode func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $padded_cells -left 1 -right 1

# Start the clock gates at the largest size
# The tree builder sizes them again by their load. Started at the smallest
# size, it put a buffer stage behind each gate, and the free branches of the
# tree waited for that stage too.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to [$gate_master getName]"
detailed_placement

# Build the partition's own tree
# The tree runs through the clock gates of the configuration registers and
# balances their branches against the free ones.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -buf_list $clock_cells \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes func_slow
detailed_placement

# Keep the tree as built
# Setup repair would otherwise take inverter pairs out of the tree, which
# left some registers on the slow edge of a gate's root net.
set tree_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "cts: $tree_cells cells of the tree kept as built"

# Read the constraints again
# The port budgets count from the mean arrival of the tree, which stands now.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/mask_eval.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Repair slew, load and the shift enable's tree
repair_design -case_ports -slew_margin 10 -cap_margin 10
detailed_placement

# Repair setup, then hold with a margin, on trial global routes
# Estimates from the placement alone come out up to 0.9 ns early on the
# longest paths at the slow corner, against the routes that follow.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

# Report the tree and the timing on new trial routes
global_route -allow_congestion
estimate_parasitics -global_routing
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "cts: $scene"
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene -digits 3
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/cts_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt

# Save the tree
write_db $build/cts.odb
write_def $build/cts.def
