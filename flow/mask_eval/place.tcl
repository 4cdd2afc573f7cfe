# Mask evaluation placement

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_db $build/scan.odb
read_sdc constraints/mask_eval.func.sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Keep the cells that break npc.2 when abutted apart from their neighbours
set_placement_padding -masters $padded_cells -left 1 -right 1

# Buffer the ports
# Every port that switches gets a buffer of its own at the pin, so that the
# top sees one known load and the partition one known driver. buffer_ports
# leaves out scan_en, which is under case analysis, so it is buffered by
# hand; scan_in and scan_out get theirs when the chain is stitched.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_ports $scan_enable]] \
  -buffer_name scan_en_buffer -net_name scan_en_drive

# Keep the port buffers through placement and repair
# Setup repair would otherwise turn some of them into inverters or remove
# them. Timing-driven placement replaces even these, so it places for timing
# here but leaves sizing and buffering to the repair steps below.
lassign [lindex $scan_chains 0] scan_in scan_out
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] in [list $scan_in $scan_out]} continue
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    lappend port_buffers [get_cells -of_objects $pin]
  }
}
set_dont_touch $port_buffers

# Put each port buffer in the free sites next to its pin
# The top then loads a partition input with one buffer and a few microns of
# wire, and a partition output is driven from its pin, in all four places.
# The buffers stay fixed from here on, and the placer pulls their logic to
# them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [[lindex [$block getRows] 0] getSpacing]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc place_at_pin {inst} {
  global block core site_step occupied
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} { set term [lindex [$net getBTerms] 0] }
  }
  set pin [[lindex [$term getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 1)}]
  set direction [expr {[$pin xMin] >= [$core xMax] ? -1 : 1}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
    set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    while {1} {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} { error "place: no free sites for [$inst getName] at its pin (x $x, row [$box xMin] to [$box xMax] at [$box yMin])" }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0 }
      }
      if {$free} break
      set x [expr {$x + $direction * $site_step}]
    }
    dict lappend occupied [$box yMin] [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "place: no row for [$inst getName] at its pin"
}
foreach buffer $port_buffers {
  place_at_pin [sta::sta_to_db_inst $buffer]
}
puts "place: [llength $port_buffers] port buffers placed at their pins"

# Find where the output stations want to stand
# The first global placement is the final one's start: it finds each
# detector's place for its room (flow/mask_eval/plan.tcl).
source flow/mask_eval/plan.tcl
global_placement -timing_driven -density uniform -keep_resize_below_overflow 0
set rooms [plan_rooms]

# Hold the rooms and fix the output stations round them
# The cells of the first placement go back to the placer, but for the
# port buffers, which stay at their pins.
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus NONE
  }
}
set blockages 0
set stations {}
dict for {d room} $rooms {
  incr blockages [plan_hold $room]
  set part [plan_stations $d]
  plan_ring $part $room
  lappend stations {*}$part
}
plan_record_rooms $rooms
puts "place: [llength $stations] output stations fixed round [dict size $rooms] rooms held by $blockages blockages"
dict for {d room} $rooms {
  puts [format "place: room of detector %d at (%.2f %.2f) (%.2f %.2f) um" $d {*}[lmap v $room { expr {$v / 1000.0} }]]
}

# Place for timing
global_placement -timing_driven -density uniform -keep_resize_below_overflow 0
foreach inst $stations { $inst setPlacementStatus PLACED }

# Stitch the scan chain by location
# The flip-flops are taken in vertical bands from west to east, down the
# first band and up the next, so that the chain starts at scan_in in the
# north-west and ends at scan_out in the north-east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_count [expr {2 * int(ceil([$die dx] / ($dbu * 40.0)))}]
set band_width [expr {double([$die dx]) / $band_count}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set band [expr {min($band_count - 1, int(([$box xCenter] - [$die xMin]) / $band_width))}]
  set y [$box yCenter]
  lappend flops [list $band [expr {$band % 2 ? $y : -$y}] $inst]
}
set chain [lsort -integer -index 1 $flops]
set chain [lsort -integer -index 0 $chain]

set previous [[$block findBTerm $scan_in] getNet]
foreach entry $chain {
  set flop [lindex $entry 2]
  [$flop findITerm SCD] connect $previous
  set previous [[$flop findITerm Q] getNet]
}

# Drive scan_out from a buffer of its own
# The last flip-flop may already drive a port, and the synthesized netlist
# ties scan_out off; the tie cell goes with its net.
set out_term [$block findBTerm $scan_out]
set old_net [$out_term getNet]
$out_term disconnect
foreach iterm [$old_net getITerms] {
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
set out_net [odb::dbNet_create $block scan_out_drive]
$out_term connect $out_net
set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer]
[$out_buffer findITerm A] connect $previous
[$out_buffer findITerm X] connect $out_net
set pin [[lindex [$out_term getBPins] 0] getBBox]
$out_buffer setLocation [$pin xMin] [expr {[$core yMax] - $row_step}]
$out_buffer setPlacementStatus PLACED
puts "place: scan chain of [llength $chain] flip-flops in $band_count bands"

# Buffer scan_in, which had no load when the ports were buffered
set in_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
  -net [get_nets -of_objects [get_ports $scan_in]] -buffer_name scan_in_buffer -net_name scan_in_drive]
set_dont_touch [list $in_buffer [get_cells scan_out_buffer]]
set pin [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
[sta::sta_to_db_inst $in_buffer] setLocation [$pin xMin] [expr {[$core yMax] - $row_step}]

# Repair slew, load and the shift enable's fan-out
# scan_en is held by case analysis in functional mode, so its net is
# buffered only on request.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10
detailed_placement

# Repair setup timing at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/place_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Save the placement
write_db $build/place.odb
write_def $build/place.def
