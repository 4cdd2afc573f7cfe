# Top-level ECO on the routed layout: the partitions' inputs on the min side
#
# The partition closed its own hold with each input changing no earlier than
# its min budget after the mean clock arrival at its flip-flops (the
# partition's SDC). The real fast view lets an input change earlier, as
# long as the partition's own paths still hold, so the top's repairs never
# kept that budget: rst_n reached u_mask_eval_3 only
# 0.037 ns after that arrival at the fast corner. This stage reads the
# views whose inputs' hold times are raised to their min budgets plus
# 0.10 ns (the hold-budgeted views, see the Makefile; scan_in gets an arc
# there), repairs hold with the top's general margin of 0.10 ns on the
# routed layout extracted as sign-off extracts, and so puts delay only where
# an input comes within 0.20 ns of its budget.
#
# The partitions' scan outputs have a budget in shift mode alone, and the
# functional view, written with scan_out as a false path, holds them to
# nothing: with the ECO partition the top's route from u_mask_eval_3 came
# within 0.108 ns of that budget. Shift mode's slow scene therefore reads a
# third copy of the view, in which scan_out leaves the partition at its
# shift budget, and setup is repaired first by cell sizes alone, so that
# the scan outputs and any other end within the release's 0.20 ns keep it.
#
# Ahead of that, more repair rounds on the routed layout take up what the
# routing stage's rounds left (setup short of its margin, pins over the slew
# limit), and buffers that only repeat the buffer beside them are taken out.
#
# Every other cell stays where it stands; the new and resized cells are
# legalized in the gaps that the fill leaves, and only their nets are
# routed again. (Document: Partition port budgets, sections Hold-budgeted
# views and Shift-budgeted view.)

source flow/l0tp_top/views.tcl
source flow/l0tp_top/repair.tcl
read_liberty $cell_lib($fast_corner)
read_liberty $::env(MASK_EVAL_FAST_LIB)
read_liberty $::env(MASK_EVAL_SHIFT_LIB)
read_db $build_dir/6_route.odb

# Time both modes at the slow and the fast corner
set memory_library [[lindex [get_libs *sram*] 0] name]
set partition_slow [file rootname [file tail $::env(MASK_EVAL_LIB)]]
set partition_fast [file rootname [file tail $::env(MASK_EVAL_FAST_LIB)]]
set partition_shift ${partition_slow}_shift
if {![llength [get_libs -quiet $partition_shift]]} {
  error "port_hold: $::env(MASK_EVAL_SHIFT_LIB) holds no library $partition_shift"
}
set_mode func
set_mode shift
foreach mode {func shift} {
  set partition [expr {$mode eq "shift" ? $partition_shift : $partition_slow}]
  define_scene ${mode}_slow -mode $mode \
    -liberty [list sky130_fd_sc_hd__$slow_corner $memory_library $partition]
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
set_dont_use [concat $dont_use $repair_dont_use]
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Margins of this stage
# Hold repair aims at the top's general margin, which every other end
# already keeps at sign-off, so that only the partitions' inputs, whose
# raised hold times ask for 0.10 ns more, get delay. Setup keeps the
# release's aim of 0.20 ns.
set port_hold_margin 0.10
set port_setup_margin 0.20

# The repair rounds on the routed layout aim 0.05 ns above the routing
# stage's setup margin. Sign-off read the loop from the reference queue
# through the ingress units and back 0.1 ns worse than the flow's extraction
# did, with about 10% more capacitance on the clock nets.
set port_setup_margin_routed 0.30

# Extract the routes as sign-off does
# The slow scenes take the kit's max rules and the fast ones its min rules.
proc extract_routes {name} {
  foreach {rc scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
    extract_parasitics -ext_model_file $::rc_rules($rc)
    write_spef $::build_dir/reports/${name}_$rc.spef
    foreach scene $scenes {
      read_spef -corner $scene $::build_dir/reports/${name}_$rc.spef
    }
  }
}

# Report each partition input's hold on the hold-budgeted view
# A slack here is the input's distance from its min budget plus 0.10 ns.
proc report_port_hold {title} {
  set pins [get_pins -of_objects [get_cells u_mask_eval_*] -filter "direction == input"]
  puts "port_hold: $title"
  report_checks -path_delay min -scenes {func_fast shift_fast} -to $pins -format end -group_path_count 12 -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Report the partitions' scan outputs on the shift-budgeted view
# A slack here is the output's distance inside its shift budget.
proc report_scan_outputs {title} {
  puts "port_hold: scan outputs $title"
  report_checks -path_delay max -scenes shift_slow -through [get_pins u_mask_eval_*/scan_out] -format end \
    -group_path_count 4 -digits 3
}

file mkdir $build_dir/reports
extract_routes port_hold_before
report_port_hold "before the repair"
report_scan_outputs "before the repair"

# Take out the fill
# It is placed again at the end, in the gaps that the new cells leave.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "port_hold: $fill_count fill cells taken out"

# Repair what the routing stage's rounds left
# Those rounds can end short of their setup margin or with pins over the
# slew limit. More rounds on the routed layout, each extracted and routed
# again, aim at this stage's routed setup margin and the routed slew limit. Hold aims at this stage's margin, so that the partition
# inputs alone get more delay below.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $routed_slew_limit [current_design]
}
set_mode func
repair_on_extracted_routes $rc_rules(max) $port_setup_margin_routed $port_hold_margin $routed_slew_margin
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Record the routed cells and hold them in place
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed $inst [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "port_hold: [dict size $routed] routed cells"

# Take out buffers that only repeat the buffer beside them
# The driver of each takes the larger of the two sizes, so that it drives
# the buffer's loads as the pair did. The drivers count as changed below, and
# their nets are routed again.
global_route -start_incremental
set repeat_drivers {}
set pairs [repeated_buffers]
foreach pair $pairs {
  lassign $pair buffer_name driver_name
  set buffer [$block findInst $buffer_name]
  set driver [$block findInst $driver_name]
  dict unset routed $buffer
  lappend repeat_drivers $driver_name
  regexp {_(\d+)$} [[$buffer getMaster] getName] -> buffer_size
  if {$driver ne "NULL" && [regexp {_(\d+)$} [[$driver getMaster] getName] -> driver_size] && $buffer_size > $driver_size} {
    replace_cell $driver_name [[$buffer getMaster] getName]
  }
}
if {[llength $pairs] > 0} {
  remove_buffers {*}[get_cells [lmap pair $pairs {lindex $pair 0}]]
}

# Repair setup by sizes, then hold, on the extracted routes
repair_timing -setup -setup_margin $port_setup_margin -sequence size
repair_timing -hold -hold_margin $port_hold_margin -setup_margin $port_setup_margin

# Size up the drivers of nets over the routed slew limit
# Neither repair above buffers for slew, and a new hold cell or a joined net
# can pass the limit.
size_drivers_for_slew $routed_slew_limit 3 ""

# Legalize the new cells alone
set changed {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $routed $inst]} {
    lappend changed $inst
    incr added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $routed $inst] 0]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "port_hold: $added cells added, [expr {[llength $changed] - $added}] resized"
detailed_placement
dict for {inst record} $routed {
  $inst setPlacementStatus [lindex $record 1]
}
check_placement -verbose

# Drop the wires of every net that a changed cell touches
foreach name $repeat_drivers {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $inst ni $changed} {
    lappend changed $inst
  }
}
set cleared 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "port_hold: wires of $cleared nets dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_port_hold.rpt

# Route in detail, with the set flip-flops' own contacts kept clear
# (see the routing stage)
set contact_obstructions [obstruct_hidden_contacts {sky130_fd_sc_hd__sdfstp_1 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__sdfstp_4} mcon {6.640 1.445 6.810 1.615}]
detailed_route -output_drc $build_dir/reports/port_hold_drc.rpt -droute_end_iter 64
puts "port_hold: [detailed_route_num_drvs] violations after detailed routing"
if {[check_antennas] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build_dir/reports/port_hold_drc_antennas.rpt -droute_end_iter 64
  puts "port_hold: [detailed_route_num_drvs] violations after the antenna repair"
}
foreach obstruction $contact_obstructions {
  odb::dbObstruction_destroy $obstruction
}

extract_routes port_hold_after
report_port_hold "after the repair"
report_scan_outputs "after the repair"
puts "port_hold: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over the slew or load limit"

# Fill the rows
set_placement_padding -masters $padded_cells -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the wiring and the antennas
check_antennas -report_file $build_dir/reports/port_hold_antenna.rpt
drt::check_drc -output_file $build_dir/reports/port_hold_check_drc.rpt
report_wire_length -summary

# Write the layout
write_db $build_dir/6_port_hold.odb
write_def $build_dir/6_port_hold.def
