# Mask evaluation ECO: upper multiplicity cut

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_liberty $cell_lib($fast_corner)
read_db $::env(FROZEN_DB)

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
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Extract the routes with the kit's rules, max for the slow scenes and min
# for the fast ones
proc extract_routes {build name} {
  foreach {rc scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
    extract_parasitics -ext_model_file $::rc_rules($rc)
    write_spef $build/reports/${name}_$rc.spef
    foreach scene $scenes { read_spef -corner $scene $build/reports/${name}_$rc.spef }
  }
}

# Find the frozen nets on late paths
# Their wires stay as they are, so that the frozen paths with little setup
# slack keep the timing they were signed off with. Kept below 1.0 ns of
# slack (1,900 nets), they left the detailed routes with 4,500 violations.
set late_slack 0.7
extract_routes $build frozen
report_worst_slack -max -digits 3
set late_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack < $late_slack} { dict set late_nets $net 1 }
  }
}
puts "eco: [dict size $late_nets] frozen nets on paths with less than $late_slack ns of setup slack"

# Take out the fill and decap cells
# They are placed again at the end. Gaps that the ECO leaves alone get the
# same cells under the same names, since the names follow the sites.
set fill_masters [concat $decap_cells $filler_cells]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill and decap cells taken out"

# Record the frozen cells
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen $inst [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] \
    [$inst getOrient]]
}
puts "eco: [dict size $frozen] frozen cells"

global_route -start_incremental

# Find the registers by their source names
# Synthesis keeps every register's name and adds a suffix after a dollar
# sign, and the database escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [lindex [split [string map {\\ {}} [$inst getName]] $] 0]
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name in the frozen layout" }
  return [dict get $::registers $name]
}

proc register_net {name {pin Q}} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name has nothing on $pin" }
  return $net
}

proc escaped {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# Put a new cell between a register's D pin and the logic that drives it
# Returns the net that the logic drives, which the new cell then reads.
set cut_nets {}
proc cut_d {register name} {
  set d_pin [[register $register] findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [odb::dbNet_create $::block $name]
  lappend ::cut_nets $old
  return $old
}

# Start a new cell at frozen registers
# A cell with a hint is placed at the mean place of those registers; one
# that ends a frozen register's input path is also placed before all
# others.
set hints [dict create]
set first {}
proc hint {inst registers {ends_path 0}} {
  set x 0
  set y 0
  foreach register $registers {
    set box [[register $register] getBBox]
    set x [expr {$x + double([$box xCenter]) / [llength $registers]}]
    set y [expr {$y + double([$box yCenter]) / [llength $registers]}]
  }
  dict set ::hints $inst [list $x $y]
  if {$ends_path} { lappend ::first $inst }
}

# Keep cells together: each takes its place next to those of its cluster
# that are placed already
set clusters [dict create]
proc cluster {cells} {
  foreach inst $cells { dict set ::clusters $inst $cells }
}

# Make a cell of the kit with its connections, given as pin and net pairs
# A net is a database net or the name of a net, made where it is new. A
# cell named eco_NAME is made as eco_cell_NAME, since a Verilog netlist may
# not give a cell the name of a net, and many cells here are named after
# the net that they drive.
set new_cells {}
proc cell {master name connections} {
  set cell_master [$::db findMaster sky130_fd_sc_hd__$master]
  if {$cell_master eq "NULL"} { error "eco: the kit has no cell $master" }
  if {[string match eco_* $name]} { set name eco_cell_[string range $name 4 end] }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $connections {
    if {![string match *_p_odb__dbNet $net]} {
      set net_name $net
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# Ring station fields
# The message holds the command byte in 55:48, the register address in
# 47:32 and the data in 31:0; synthesis kept the state encoding of the
# source (ACCESS 3'b010, CAPTURE 3'b011).
for {set bit 0} {$bit < 56} {incr bit} {
  set message($bit) [register_net "u_station.message_q\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set state($bit) [register_net "u_station.state_q\[$bit\]"]
}
set write_command $message(55)

# Decode offset 17 of block 0 to 3
# The new register sits at address m x 64 + 17: bits 15:8 low, 7:6 the
# mask, 5:0 equal to 6'b010001.
cell nor4_1 eco_address_high_a [list A $message(40) B $message(41) C $message(42) D $message(43) Y eco_address_high_a]
cell nor4_1 eco_address_high_b [list A $message(44) B $message(45) C $message(46) D $message(47) Y eco_address_high_b]
cell nor4_1 eco_address_low_zero [list A $message(33) B $message(34) C $message(35) D $message(37) \
  Y eco_address_low_zero]
cell and4_1 eco_address_17 [list A eco_address_high_a B eco_address_high_b C eco_address_low_zero D $message(32) \
  X eco_address_17]

# Decode the write in ACCESS and the read-back in CAPTURE
cell and4bb_1 eco_access_write [list A_N $state(2) B_N $state(0) C $state(1) D $write_command X eco_access_write]
cell nand3_1 eco_write_select [list A eco_address_17 B $message(36) C eco_access_write Y eco_write_select_n]
cell and3b_1 eco_capture [list A_N $state(2) B $state(1) C $state(0) X eco_capture]
cell nand3_1 eco_read_select [list A eco_address_17 B $message(36) C eco_capture Y eco_read_select_n]

# Select one of the four blocks by address bits 7:6
# Each of the two bits feeds eight select cells, so it is buffered next to
# its register, where the frozen read-back path that starts there gains a
# single load.
set reset_loads {}
foreach bit {38 39} {
  hint [cell buf_2 eco_address_$bit [list A $message($bit) X eco_address_$bit]] "u_station.message_q\[$bit\]" 1
  set message($bit) [net eco_address_$bit]
}
set block_terms {
  0 nor3_1  {A SELECT_N B 39 C 38}
  1 nor3b_1 {A SELECT_N B 39 C_N 38}
  2 nor3b_1 {A SELECT_N B 38 C_N 39}
  3 and3b_1 {A_N SELECT_N B 38 C 39}
}
foreach {mask master pins} $block_terms {
  foreach kind {write read} {
    set connections {}
    foreach {pin source} $pins {
      lappend connections $pin [expr {$source eq "SELECT_N" ? "eco_${kind}_select_n" : $message($source)}]
    }
    lappend connections [expr {[string match and* $master] ? "X" : "Y"}] eco_${kind}_mask_$mask
    cell $master eco_${kind}_mask_$mask $connections
  }

  # Open the gate on a write or while the reset is low
  # The reset pins here and at the read-back are joined later to the
  # nearest reset net.
  lappend reset_loads [cell or2b_1 eco_gate_enable_$mask [list A eco_write_mask_$mask X eco_gate_enable_$mask]] B_N
}

# Registers of the upper cut and their compare
# Each is a gated 32-bit register like the other mask registers, with a
# scan flip-flop per bit whose D pin takes the reset-masked write data.
# SUM <= MAX is the carry out of MAX + ~SUM + 1, one majority cell a bit;
# a maximum of zero passes every sum. The compare stands at the sum that it
# reads, in the nearest gaps whatever the room there, so that the frozen
# sum nets stay short; its flip-flops take the nearest room from there.
set compare_cells {}
set flop_master sdfxtp_1
set gate_master [string map {sky130_fd_sc_hd__ {}} $clock_gate_cell]
for {set detector 0} {$detector < 8} {incr detector} {
  for {set mask 0} {$mask < 4} {incr mask} {
    set tag ${mask}_$detector
    set sum_registers {}
    set field_flops {}
    set field_cells {}
    for {set bit 0} {$bit < 4} {incr bit} {
      set field [expr {4 * $detector + $bit}]
      set sum_register "g_mask\[$mask\].g_detector\[$detector\].u_detector.mult_sum_q\[$bit\]"
      lappend sum_registers $sum_register
      set name [escaped "u_regs.g_mask\[$mask\].u_max.value\[$field\]"]
      set flop($mask,$field) [cell $flop_master "$name\$_SDFF_PP0_" [list Q $name]]
      lappend field_flops $flop($mask,$field)
      set max($mask,$field) [net $name]
      set limit($bit) $max($mask,$field)
      set sum($bit) [register_net $sum_register]
    }
    lappend field_cells [cell or2b_1 eco_carry_1_$tag [list A $limit(0) B_N $sum(0) X eco_carry_1_$tag]]
    for {set bit 1} {$bit < 4} {incr bit} {
      lappend field_cells [cell inv_1 eco_sum_n_${bit}_$tag [list A $sum($bit) Y eco_sum_n_${bit}_$tag]]
      lappend field_cells [cell maj3_1 eco_carry_[expr {$bit + 1}]_$tag [list A $limit($bit) B eco_sum_n_${bit}_$tag \
        C eco_carry_${bit}_$tag X eco_carry_[expr {$bit + 1}]_$tag]]
    }
    lappend field_cells [cell nor4_1 eco_max_zero_$tag [list A $limit(0) B $limit(1) C $limit(2) D $limit(3) \
      Y eco_max_zero_$tag]]
    lappend field_cells [cell or2_1 eco_below_max_$tag [list A eco_carry_4_$tag B eco_max_zero_$tag \
      X eco_below_max_$tag]]
    hint [lindex $field_cells 0] $sum_registers
    cluster $field_cells
    lappend compare_cells {*}$field_cells
    hint [lindex $field_flops 0] $sum_registers
    cluster $field_flops
  }
}

# Hold a mask's hit low where a detector is over its maximum
# mask_hit_q loads only while passed_q is high, and keeps its value
# otherwise, so the cut gates the D pin in that cycle alone.
set passed [register_net passed_q]
for {set mask 0} {$mask < 4} {incr mask} {
  cell nand4_1 eco_below_low_$mask [list A eco_below_max_${mask}_0 B eco_below_max_${mask}_1 \
    C eco_below_max_${mask}_2 D eco_below_max_${mask}_3 Y eco_over_low_$mask]
  cell nand4_1 eco_below_high_$mask [list A eco_below_max_${mask}_4 B eco_below_max_${mask}_5 \
    C eco_below_max_${mask}_6 D eco_below_max_${mask}_7 Y eco_over_high_$mask]
  cell o21ai_1 eco_hit_allow_$mask [list A1 eco_over_low_$mask A2 eco_over_high_$mask B1 $passed Y eco_hit_allow_$mask]

  set hit_d [cut_d "mask_hit_q\[$mask\]" eco_hit_d_$mask]
  hint [cell and2_1 eco_hit_cut_$mask [list A $hit_d B eco_hit_allow_$mask X eco_hit_d_$mask]] "mask_hit_q\[$mask\]" 1
}

# Read back the new registers in CAPTURE
# The frozen logic reads offset 17 as zero, so the new value is ORed into
# the data bits of the message, and held off while the reset is low. The
# four masks are merged next to their registers, so that one wire a bit
# runs to the station. The reset joins at the message register, since its
# input delay leaves no time for the read-back path. The frozen data path,
# the later of the two, passes only the inverted input of one NAND gate.
for {set bit 0} {$bit < 32} {incr bit} {
  cluster [list \
    [cell a22oi_1 eco_read_low_$bit [list A1 eco_read_mask_0 A2 $max(0,$bit) B1 eco_read_mask_1 B2 $max(1,$bit) \
      Y eco_read_low_$bit]] \
    [cell a22oi_1 eco_read_high_$bit [list A1 eco_read_mask_2 A2 $max(2,$bit) B1 eco_read_mask_3 B2 $max(3,$bit) \
      Y eco_read_high_$bit]] \
    [cell nand2_1 eco_read_any_$bit [list A eco_read_low_$bit B eco_read_high_$bit Y eco_read_any_$bit]]]

  set message_d [cut_d "u_station.message_q\[$bit\]" eco_message_d_$bit]
  set hold_off [cell nand2_1 eco_read_hold_$bit [list B eco_read_any_$bit Y eco_read_n_$bit]]
  set merge [cell nand2b_1 eco_read_merge_$bit [list A_N $message_d B eco_read_n_$bit Y eco_message_d_$bit]]
  hint $merge "u_station.message_q\[$bit\]" 1
  hint $hold_off "u_station.message_q\[$bit\]" 1
  lappend reset_loads $hold_off A
}
puts "eco: [llength $new_cells] cells of logic and registers made"

# Place the new cells on free sites near their anchors
# A cell's anchor is the mean place of the placed cells of its cluster, or
# else its hint, or else the mean place of the placed cells on its nets
# with up to 12 pins. It takes the nearest gap in the rows that is
# wide enough, where the 20 um bin around it stays under 95% of cell area
# with the cell. The cells that end a frozen path go first, then the
# compare cells, then the others in the order made. A limit of 75% pushed
# the fields 100 um west of their sums, into the rows that the frozen
# routes fill most, and left 2,700 more router violations.
set bin_size [expr {20 * $dbu}]
set bin_columns [expr {[$core dx] / $bin_size}]
set bin_rows [expr {[$core dy] / $bin_size}]
set bin_room [dict create]
for {set column 0} {$column < $bin_columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    dict set bin_room $column,$row [expr {0.95 * $bin_size * $bin_size}]
  }
}
proc bin_of {x y} {
  set column [expr {min($::bin_columns - 1, max(0, int(($x - [$::core xMin]) / $::bin_size)))}]
  set row [expr {min($::bin_rows - 1, max(0, int(($y - [$::core yMin]) / $::bin_size)))}]
  return $column,$row
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [bin_of [$box xCenter] [$box yCenter]]
  dict set bin_room $key [expr {[dict get $bin_room $key] - double([$box dx]) * [$box dy]}]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set row_orient $y [$row getOrient]
  set x [$box xMin]
  set row_gaps {}
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span $spans {
    if {[lindex $span 0] > $x} { lappend row_gaps [list $x [lindex $span 0]] }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {[$box xMax] > $x} { lappend row_gaps [list $x [$box xMax]] }
  dict set gaps $y $row_gaps
}
set row_ys [lsort -integer [dict keys $gaps]]

set places [dict create]
proc place_near {inst anchor {use_room 1}} {
  lassign $anchor anchor_x anchor_y
  set width [[$inst getMaster] getWidth]
  set area [expr {double($width) * $::row_height}]
  set best ""
  foreach y $::row_ys {
    set row_distance [expr {abs($y + $::row_height / 2 - $anchor_y)}]
    if {$best ne "" && $row_distance >= $best_distance} continue
    set index 0
    foreach gap [dict get $::gaps $y] {
      lassign $gap low high
      if {$high - $low >= $width} {
        set x [expr {int(min(max($anchor_x - $width / 2, $low), $high - $width))}]
        set x [expr {$low + (($x - $low) / $::site_width) * $::site_width}]
        set distance [expr {$row_distance + abs($x + $width / 2 - $anchor_x)}]
        set key [bin_of [expr {$x + $width / 2}] [expr {$y + $::row_height / 2}]]
        if {($best eq "" || $distance < $best_distance) && (!$use_room || [dict get $::bin_room $key] >= $area)} {
          set best [list $x $y $index $key]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "eco: no free sites for [$inst getName]" }
  lassign $best x y index key
  lassign [lindex [dict get $::gaps $y] $index] low high
  set pieces {}
  if {$x > $low} { lappend pieces [list $low $x] }
  if {$high > $x + $width} { lappend pieces [list [expr {$x + $width}] $high] }
  dict set ::gaps $y [lreplace [dict get $::gaps $y] $index $index {*}$pieces]
  dict set ::bin_room $key [expr {[dict get $::bin_room $key] - $area}]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::places $inst [list [expr {$x + $width / 2}] [expr {$y + $::row_height / 2}]]
}

proc cluster_points {inst} {
  set points {}
  if {[dict exists $::clusters $inst]} {
    foreach other [dict get $::clusters $inst] {
      if {[dict exists $::places $other]} { lappend points [dict get $::places $other] }
    }
  }
  return $points
}

proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $::places $other_inst]} {
        lappend points [dict get $::places $other_inst]
      } elseif {[dict exists $::frozen $other_inst]} {
        set box [$other_inst getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  return $points
}

proc anchor_of {inst} {
  set points [cluster_points $inst]
  if {[llength $points] == 0 && [dict exists $::hints $inst]} { return [dict get $::hints $inst] }
  if {[llength $points] == 0} { set points [neighbour_points $inst] }
  if {[llength $points] == 0} { return [list [$::core xCenter] [$::core yCenter]] }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + double([lindex $point 0]) / [llength $points]}]
    set y [expr {$y + double([lindex $point 1]) / [llength $points]}]
  }
  return [list $x $y]
}

foreach inst $first { place_near $inst [anchor_of $inst] }
foreach inst $compare_cells { place_near $inst [anchor_of $inst] 0 }
foreach inst $new_cells {
  if {$inst ni $first && $inst ni $compare_cells} { place_near $inst [anchor_of $inst] }
}

# Count the new cells in the rooms that the frozen layout kept for them
# The fill taken out above released the rooms; the output stations stand
# along their edges, so the compares and registers of each detector take
# its room first.
source flow/mask_eval/plan.tcl
set in_rooms 0
set rooms [plan_recorded_rooms]
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  dict for {d room} $rooms {
    lassign $room x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr in_rooms; break }
  }
}
puts "eco: $in_rooms of [llength $new_cells] new cells placed in the [dict size $rooms] rooms kept for the ECO"

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::places $inst]} { return [dict get $::places $inst] }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc mean_point {cells} {
  set x 0
  set y 0
  foreach inst $cells {
    lassign [dict get $::places $inst] cell_x cell_y
    set x [expr {$x + double($cell_x) / [llength $cells]}]
    set y [expr {$y + double($cell_y) / [llength $cells]}]
  }
  return [list $x $y]
}

# Nets that carry one signal through buffers and inverters, with their
# polarity (0 as at the start, 1 inverted)
proc follow_buffers {start} {
  set found [dict create $start 0]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
        set flip 0
      } elseif {[regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $found $next]} continue
        dict set found $next [expr {$inverted ^ $flip}]
        lappend queue $next [expr {$inverted ^ $flip}]
      }
    }
  }
  return $found
}

proc polarity_nets {port polarity} {
  set nets {}
  dict for {net inverted} [follow_buffers [[$::block findBTerm $port] getNet]] {
    if {$inverted == $polarity} { lappend nets $net }
  }
  return $nets
}

# The net of a list whose nearest pin lies closest to a point
proc nearest_net {nets point} {
  lassign $point x y
  set best NULL
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Join reset, scan enable and write data to the nearest net that carries them
# Each bit of a mask register's D pin carries reset-masked write data, so
# the nets at the D pins of the frozen registers serve the new ones too:
# u_ids takes the whole word, u_window bits 31:28, 26:16 and 10:0.
set reset_nets [polarity_nets rst_n 0]
set scan_enable_nets [polarity_nets $scan_enable 0]
foreach {inst pin} $reset_loads {
  [$inst findITerm $pin] connect [nearest_net $reset_nets [dict get $places $inst]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set write_data($bit) {}
}
dict for {name inst} $registers {
  if {[regexp {^u_regs\.g_mask\[\d\]\.g_detector\[\d\]\.u_(ids|window)\.value\[(\d+)\]$} $name -> kind field]} {
    set bit $field
    if {$kind eq "window"} {
      set bit [expr {$field < 11 ? $field : ($field < 22 ? $field + 5 : $field + 6)}]
    }
    set net [[$inst findITerm D] getNet]
    if {$net ni $write_data($bit)} { lappend write_data($bit) $net }
  }
}
for {set mask 0} {$mask < 4} {incr mask} {
  for {set bit 0} {$bit < 32} {incr bit} {
    if {[llength $write_data($bit)] == 0} { error "eco: no write data net for bit $bit" }
    set point [dict get $places $flop($mask,$bit)]
    [$flop($mask,$bit) findITerm D] connect [nearest_net $write_data($bit) $point]
    [$flop($mask,$bit) findITerm SCE] connect [nearest_net $scan_enable_nets $point]
  }
}
puts "eco: reset from [llength $reset_nets] nets, scan enable from [llength $scan_enable_nets]"

# Build each new gate's clock branch
# Like the frozen gates, a new gate takes its clock from a leaf net of the
# register gates and drives its flip-flops through two inverter levels, a
# root and a leaf at each detector's field. The fields of one mask lie far
# apart, so a leaf for each keeps the leaf nets short. The clock cells take
# the free sites nearest to their loads, whatever the room left there.
# The new gate and its root stand next to a frozen register gate, so that
# the frozen leaf net gains one pin and no wire that would delay the frozen
# registers, and the root drives the long wire to the leaves. That gate is
# the one whose clock arrives first, with 0.4 ps added for every micron to
# the middle of the leaves and 20 ps for each new gate already on its net.
# The frozen tree's nets are under dont_touch, which is lifted for the one
# new pin.
set register_gates [dict create]
dict for {inst record} $frozen {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [lindex $record 0]]} {
    dict set register_gates $inst [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
}
set gates_on_net [dict create]
proc earliest_gate {point} {
  lassign $point x y
  set best NULL
  dict for {inst arrival} $::register_gates {
    set box [$inst getBBox]
    set net [[$inst findITerm CLK] getNet]
    set shared [expr {[dict exists $::gates_on_net $net] ? [dict get $::gates_on_net $net] : 0}]
    set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $::dbu}]
    set cost [expr {$arrival + 0.0004 * $distance + 0.02 * $shared}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict incr ::gates_on_net [[$best findITerm CLK] getNet]
  return $best
}

set tree_cells {}
for {set mask 0} {$mask < 4} {incr mask} {
  set leaves {}
  for {set detector 0} {$detector < 8} {incr detector} {
    set leaf_net eco_max_clock_leaf_${mask}_$detector
    set leaf_flops {}
    for {set bit [expr {4 * $detector}]} {$bit < 4 * $detector + 4} {incr bit} { lappend leaf_flops $flop($mask,$bit) }
    set leaf [cell inv_4 $leaf_net [list A eco_max_clock_root_$mask Y $leaf_net]]
    foreach inst $leaf_flops { [$inst findITerm CLK] connect [net $leaf_net] }
    place_near $leaf [mean_point $leaf_flops] 0
    [net $leaf_net] setSigType CLOCK
    lappend leaves $leaf
  }
  set gate($mask) [cell $gate_master [escaped "u_regs.g_mask\[$mask\].u_max.u_gate.u_cell"] \
    [list GATE eco_gate_enable_$mask GCLK eco_max_clock_$mask]]
  set neighbour [earliest_gate [mean_point $leaves]]
  set box [$neighbour getBBox]
  place_near $gate($mask) [list [$box xCenter] [$box yCenter]] 0
  set root [cell inv_12 eco_max_clock_root_$mask [list A eco_max_clock_$mask Y eco_max_clock_root_$mask]]
  place_near $root [dict get $places $gate($mask)] 0
  set leaf_clock [[$neighbour findITerm CLK] getNet]
  $leaf_clock setDoNotTouch 0
  [$gate($mask) findITerm CLK] connect $leaf_clock
  $leaf_clock setDoNotTouch 1
  [$gate($mask) findITerm SCE] connect [nearest_net $scan_enable_nets [dict get $places $gate($mask)]]
  foreach name [list eco_max_clock_$mask eco_max_clock_root_$mask] { [net $name] setSigType CLOCK }
  lappend tree_cells $gate($mask) $root {*}$leaves
  puts "eco: gate of mask $mask next to [$neighbour getName] on [$leaf_clock getName]"
}

# Thread the new flip-flops into the scan chain
# The chain is cut at the frozen flip-flop nearest to the new ones: its scan
# input now comes from the last new flip-flop, and the first takes the net
# that it had. The scan ports stay as they are.
set new_flops {}
for {set mask 0} {$mask < 4} {incr mask} {
  for {set bit 0} {$bit < 32} {incr bit} { lappend new_flops $flop($mask,$bit) }
}
lassign [mean_point $new_flops] x y
set cut NULL
dict for {inst record} $frozen {
  if {![string match sky130_fd_sc_hd__sdf* [lindex $record 0]]} continue
  set link [[$inst findITerm SCD] getNet]
  if {$link eq "NULL" || [llength [$link getBTerms]] > 0} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
  if {$cut eq "NULL" || $distance < $cut_distance} {
    set cut $inst
    set cut_distance $distance
  }
}
set link [[$cut findITerm SCD] getNet]
[$cut findITerm SCD] disconnect
set here [pin_point [net_driver $link]]
set remaining $new_flops
while {[llength $remaining]} {
  set best_distance inf
  foreach inst $remaining {
    lassign [dict get $places $inst] flop_x flop_y
    set distance [expr {abs($flop_x - [lindex $here 0]) + abs($flop_y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set next_flop $inst
      set best_distance $distance
    }
  }
  [$next_flop findITerm SCD] connect $link
  set link [[$next_flop findITerm Q] getNet]
  set here [dict get $places $next_flop]
  set remaining [lsearch -all -inline -not -exact $remaining $next_flop]
}
[$cut findITerm SCD] connect $link
puts "eco: [llength $new_flops] flip-flops threaded into the scan chain before [$cut getName]"

# Legalize with the frozen cells locked
# Only new and resized cells move; the others get their status back after.
proc legalize {} {
  dict for {inst record} $::frozen {
    if {[[$inst getMaster] getName] eq [lindex $record 0]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst record} $::frozen {
    $inst setPlacementStatus [lindex $record 1]
  }
  check_placement -verbose
}
legalize

# Keep the new clock branches as built
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# Drop the wires of every net whose pins changed or moved since a record
proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc clear_changed_wires {before} {
  set cleared 0
  foreach inst [$::block getInsts] {
    if {[dict exists $before $inst]} {
      lassign [dict get $before $inst] master location orient
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
        continue
      }
    }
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
  puts "eco: wires of $cleared nets dropped"
}

set frozen_places [dict create]
dict for {inst record} $frozen {
  lassign $record master status location orient
  dict set frozen_places $inst [list $master $location $orient]
}
clear_changed_wires $frozen_places

# Free the routes around the new cells
# The frozen wires fill nearly every track where the new cells stand, so
# the signal nets with a pin in the area of the new cells, grown by 20 um,
# are routed again together with the new ones. Freeing only the nets within
# 40 um of a new cell left the detailed routes with 5,000 violations.
# Clock nets and the frozen nets on late paths keep their wires.
set xs {}
set ys {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {20 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $late_nets $net]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xCenter] >= [lindex $area 0] && [$box yCenter] >= [lindex $area 1] &&
        [$box xCenter] <= [lindex $area 2] && [$box yCenter] <= [lindex $area 3]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      break
    }
  }
}
puts "eco: routes of $freed nets freed in ([join [lmap value $area {expr {$value / $dbu}}] {, }]) um"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Find the frozen logic that drives the cut D pins
# The new gate in front of each such pin costs its frozen path about
# 0.3 ns, so the repair may buffer the nets of the logic up to 16 levels
# before it.
set free_cells [dict create]
set front $cut_nets
for {set level 0} {$level < 16 && [llength $front]} {incr level} {
  set next_front {}
  foreach net $front {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![dict exists $frozen $inst] || [dict exists $free_cells $inst] || [[$inst getMaster] isSequential] ||
        [$inst isDoNotTouch]} continue
    dict set free_cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next_front [$iterm getNet] }
    }
  }
  set front $next_front
}
puts "eco: [dict size $free_cells] frozen cells drive the cut D pins"

# Hold the frozen cells, and every net away from the new logic, during repair
# The repair may size the new cells and buffer the nets that these and the
# frozen logic before the cut D pins touch, and leaves the rest of the
# partition as it was. Every frozen cell is also locked in place, since
# timing repair moves cells along late paths, and a locked cell keeps its
# size. The router moves no wire of a net under dont_touch, so all is let
# go before it runs.
proc hold_frozen {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen $inst] && ![dict exists $::free_cells $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set touched $net 1 }
    }
  }
  set ::held {}
  foreach net [$::block getNets] {
    if {![dict exists $touched $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held $net
    }
  }
  dict for {inst record} $::frozen {
    $inst setPlacementStatus LOCKED
    if {[dict exists $::free_cells $inst]} continue
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  puts "eco: [llength $::held] frozen cells and nets held during repair"
}

proc release_frozen {} {
  foreach object $::held { $object setDoNotTouch 0 }
  dict for {inst record} $::frozen { $inst setPlacementStatus [lindex $record 1] }
}

# Repair slew, load, setup and hold on the global routes
estimate_parasitics -global_routing
set before [placement_record]
hold_frozen
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
release_frozen
clear_changed_wires $before
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt

# Repair antennas on the global routes
set before [placement_record]
hold_frozen
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
legalize
release_frozen
clear_changed_wires $before

# Report timing on the global routes
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "eco: global routes, $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}

# Route in detail
proc route_in_detail {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
    -droute_end_iter $::route_iterations -verbose 1
  if {[file size $report] > 0} { error "eco: detailed routing left violations" }
}
route_in_detail $build/reports/eco_drc.rpt

extract_routes $build eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair the new logic on the extracted routes
# Only the cells that the repair changes are placed and routed again. The
# new routes move their neighbours too, so the round is repeated, three
# times at most, until setup is met with the margin below and hold is met
# on the extracted routes. The extraction here lacks the router's patches
# that the last route puts back, and read setup 30 ps better than the
# extraction of the saved layout, so the margin is twice the routed one.
set eco_setup_margin [expr {2 * $setup_margin_routed}]
for {set round 1} {$round <= 3} {incr round} {
  set before [placement_record]
  hold_frozen
  global_route -start_incremental
  repair_design -case_ports -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  legalize
  release_frozen
  clear_changed_wires $before
  global_route -end_incremental
  route_in_detail $build/reports/eco_drc_repair.rpt
  extract_routes $build eco
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts "eco: repair round $round, worst setup slack $setup_slack ns, hold $hold_slack ns"
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0} break
}

# Route once more
# Extraction drops the router's small patches, and this route puts them
# back.
route_in_detail $build/reports/eco_drc_repair.rpt

# Fill the gaps in the rows
source flow/mask_eval/fill.tcl
fill_rows
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect
check_placement -verbose

# Check the routes and antennas after the fill
detailed_route -check_only -output_drc $build/reports/eco_drc_final.rpt
if {[file size $build/reports/eco_drc_final.rpt] > 0} { error "eco: the routes break the design rules" }
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
if {$antennas > 0} { error "eco: $antennas nets break the antenna rules" }
puts "eco: routes and antennas clean after the fill"

# Save the layout and the netlist
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $build/eco.v

# Report timing with extracted parasitics
extract_routes $build eco
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "eco: extracted, $scene"
  report_clock_latency -scenes $scene
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/eco_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $build/reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
