# Top-level clock tree

source flow/l0tp_top/views.tcl
source flow/l0tp_top/repair.tcl
read_liberty $cell_lib($fast_corner)
read_liberty $::env(MASK_EVAL_FAST_LIB)
read_db $build_dir/4_place.odb

# Time both modes at the slow and the fast corner
# The memory has a typical view only, which serves both corners. The slow
# scene comes first, so that the tree is built and balanced with its delays.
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
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
}
set_mode func
source $rc_script
set_dont_use [concat $dont_use $repair_dont_use]
set_opt_config -copy_registers off
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_placement_padding -masters $padded_cells -left 1 -right 1

# Take the memory clock pins off the clock net
# The tree builder would hang the memories on a tree of their own that it
# balances only coarsely. They join the register tree after it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins taken off the clock net"

# List the registers on the memories' clock
set memory_clock [$block findNet [lindex $memory_clock_pins 0 1]]
set clock_registers {}
foreach iterm [$memory_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend clock_registers $inst
  }
}

# Find the clock strips
# Memories and partitions block met1 to met4, so the register tree of clk is
# split into vertical strips free of macros: the ingress strip, the two column
# channels, the builder channel and the resolver strip. Each strip gets a tree
# of its own under a tap, and a trunk joins the taps.
set macro_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_columns [list [$box xMin] [$box xMax]]
  }
}
set macro_columns [lsort -unique -integer -index 0 $macro_columns]
set core [$block getCoreArea]
set strips {}
set west [$core xMin]
foreach column $macro_columns {
  lassign $column column_west column_east
  if {$column_west > $west} {
    lappend strips [list $west $column_west]
  }
  set west [expr {max($west, $column_east)}]
}
if {$west < [$core xMax]} {
  lappend strips [list $west [$core xMax]]
}
puts "cts: [llength $strips] clock strips"

# Sort the sinks of clk into the strips
# A sink above a macro column, in a row gap or a margin, joins the nearer
# strip. A strip with few sinks gives them to the nearest strip with many,
# because the trunk left the ten registers of the resolver strip, on a tree
# of one level, 0.5 ns ahead of the rest.
proc strip_of {x indices} {
  set best ""
  set best_distance -1
  foreach index $indices {
    lassign [lindex $::strips $index] west east
    set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}
set sinks {}
foreach iterm [$memory_clock getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
set all_strips {}
for {set index 0} {$index < [llength $strips]} {incr index} {
  lappend all_strips $index
}
set counts [dict create]
foreach iterm $sinks {
  dict incr counts [strip_of [lindex [$iterm getAvgXY] 1] $all_strips]
}
set full_strips [dict keys [dict filter $counts script {index count} { expr {$count >= $clock_strip_min_sinks} }]]
set strip_sinks [dict create]
foreach iterm $sinks {
  dict lappend strip_sinks [strip_of [lindex [$iterm getAvgXY] 1] $full_strips] $iterm
}

# Put a tap in each strip, all in the lower row gap
# The trunk between the taps then runs straight along the gap, where the
# router can lay it as the tree builder priced it. A trunk across the memory
# rows was routed round them and left the strips 1 ns apart.
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    lappend row_edges [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set row_edges [lsort -unique -integer -index 0 $row_edges]
set tap_y [expr {([lindex $row_edges 0 1] + [lindex $row_edges 1 0]) / 2}]
set tap_master [[ord::get_db] findMaster $clock_root_buffer]
set tap_nets {}
dict for {index sinks} [lsort -stride 2 -integer -index 0 $strip_sinks] {
  lassign [lindex $strips $index] west east
  set tap [odb::dbInst_create $block $tap_master clock_tap_$index]
  $tap setLocation [expr {($west + $east) / 2}] $tap_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tap_${index}_net]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $memory_clock
  [$tap findITerm X] connect $net
  lappend tap_nets [$net getName]
  puts [format "cts: tap %d at x %.1f to %.1f um, %d sinks" $index [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [llength $sinks]]
}
global_connect
detailed_placement

# Build the strip trees, then the trunk
# The partitions' clock pins are sinks whose views give their own insertion
# delay, so the trees reach them early by that much. The strip trees are
# held while the trunk is built, which the tree builder then balances with
# the time behind each tap. Nets above the leaves may use met5.
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_sink_cluster
set strip_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend strip_cells $inst
  }
}
clock_tree_synthesis -clk_nets [list [$memory_clock getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance
foreach inst $strip_cells {
  $inst setDoNotTouch 0
}

# Delay each partition's clock pin by one buffer
# The tree meets the pin early by the largest insertion delay of the
# partition's view, which leaves the partition's registers about 0.3 ns
# ahead of the top's. A buffer at the pin brings them to the top's mean.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mask_eval"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set delay [insert_buffer -buffer_cell $partition_clock_delay_cell -load_pins [list [$inst getName]/clk] \
    -location [list [expr {$x / double($dbu) - 10}] [expr {$y / double($dbu)}]] \
    -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock]
  set_dont_touch $delay
}
detailed_placement

# Hang each memory clock pin on the leaf of its nearest register
# A leaf net reaches its registers at the tree's common latency, so the memory
# is clocked with the registers around it.
foreach entry $memory_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach inst $clock_registers {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  $iterm connect $net
  puts [format "cts: %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]

  # Drive the leaf from the largest clock buffer
  # The memory pin and its wire, up to 230 um, load the leaf beyond what the
  # tree built it for, and a clkbuf_8 there gave 160 ps at the registers'
  # clock pins at the typical corner.
  foreach leaf_iterm [$net getITerms] {
    if {[$leaf_iterm isOutputSignal]} { [$leaf_iterm getInst] swapMaster [[ord::get_db] findMaster $clock_root_buffer] }
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes func_slow

# Read the constraints again
# The port budgets count from the mean arrival of the tree, which stands now.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Repair slew, load and the shift enable's tree
size_drivers_for_slew $sizing_slew_aim $sizing_rounds
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
detailed_placement

# Repair setup, then hold with a margin
estimate_parasitics -placement
repair_setup_without_buffers $setup_margin 0
estimate_parasitics -placement
repair_failing_paths $setup_margin $failing_path_window
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the tree and the timing
estimate_parasitics -placement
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
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt

# Save the tree
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
