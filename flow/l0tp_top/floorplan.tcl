# Top-level floorplan

source flow/l0tp_top/views.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design l0tp_top
read_sdc constraints/l0tp_top.func.sdc

# Make the die, rows and tracks
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/make_tracks.tcl

# Collect the memories and the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [dict create]
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $sram_cell && [regexp {u_mem_(\d+)} [$inst getName] -> index]} {
    dict set memories $index $inst
  } elseif {[$master getName] eq "mask_eval" && [regexp {u_mask_eval_(\d+)} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
puts "floorplan: [dict size $memories] memories, [dict size $partitions] partitions"
if {[dict size $memories] != 9 || [dict size $partitions] != 4} {
  error "floorplan: expected 9 memories and 4 partitions"
}

# Size the regions from west to east
# Turned R270, a memory is as wide as its master is tall. The column and
# builder channels get their planned widths, and whatever width the
# partitions leave beyond the resolver strip is shared equally among the
# three, to relieve the channel mouths.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set memory_master [[dict get $memories 0] getMaster]
set memory_width [expr {[$memory_master getHeight] / double($dbu)}]
set memory_height [expr {[$memory_master getWidth] / double($dbu)}]
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set spare [expr {$core_east - $core_west - $ingress_width - 3 * $memory_width - $partition_width - $resolver_width
  - 2 * $column_channel - $builder_channel}]
if {$spare < 0} {
  error [format "floorplan: the regions are %.2f um wider than the core" [expr {-$spare}]]
}
set column_channel [expr {$column_channel + floor($spare / 3)}]
set builder_channel [expr {$builder_channel + floor($spare / 3)}]
set field_west [expr {$core_west + $ingress_width}]
set field_east [expr {$field_west + 3 * $memory_width + 2 * $column_channel}]
puts [format "floorplan: column channels %.2f um, builder channel %.2f um" $column_channel $builder_channel]

# Put every memory top edge on the routing grid
# Each row pitch is the memory height and its gap, rounded down to the grid,
# so that all three rows keep the same offset.
set row_pitches {}
foreach gap [list $lower_row_gap $upper_row_gap] {
  lappend row_pitches [expr {$memory_top_grid * floor(($memory_height + $gap) / $memory_top_grid)}]
}
set column_height [expr {$memory_height + [tcl::mathop::+ {*}$row_pitches]}]
set centred_top [expr {($core_south + $core_north - $column_height) / 2 + $memory_height}]
set south_top [expr {$memory_top_grid * round(($centred_top - $memory_top_offset) / $memory_top_grid) + $memory_top_offset}]
set row_edges [list [expr {$south_top - $memory_height}]]
foreach pitch $row_pitches {
  lappend row_edges [expr {[lindex $row_edges end] + $pitch}]
}
puts [format "floorplan: memory field x %.2f to %.2f um, rows at y %s um, gaps %s um" $field_west $field_east \
  [join [lmap y $row_edges {format %.2f $y}] ", "] [join [lmap pitch $row_pitches {format %.2f [expr {$pitch - $memory_height}]}] ", "]]

# Place the memories in three columns of three
# Detector memories fill the west and middle columns from south to north. The
# reference queue (memory 8) sits in the middle of the east column, next to the
# builder channel.
set memory_slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 1} 5 {1 2} 6 {2 0} 8 {2 1} 7 {2 2}}
dict for {index slot} $memory_slots {
  lassign $slot column row
  set x [expr {$field_west + $column * ($memory_width + $column_channel)}]
  set y [lindex $row_edges $row]
  place_macro -macro_name [[dict get $memories $index] getName] -location [list $x $y] -orientation R270 -exact
}

# Place the partitions in one column
# The stack is centred on the core. The west edge sits on a 0.92 um step and
# each partition on a 2.72 um step, so that the partition pins stay on the
# top's routing tracks. The pitch rounds down, so no channel exceeds 100 um.
set partition_west [expr {0.92 * ceil(($field_east + $builder_channel) / 0.92)}]
set partition_pitch [expr {2.72 * floor(($partition_height + $partition_channel) / 2.72)}]
set stack_height [expr {3 * $partition_pitch + $partition_height}]
set stack_south [expr {2.72 * floor(($core_south + $core_north - $stack_height) / 2 / 2.72)}]
foreach index {0 1 2 3} {
  set y [expr {$stack_south + $index * $partition_pitch}]
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $partition_west $y] -orientation R0 -exact
}
set resolver_west [expr {$partition_west + $partition_width}]
puts [format "floorplan: partitions x %.2f to %.2f um, channels %.2f um, resolver strip %.2f um" \
  $partition_west $resolver_west [expr {$partition_pitch - $partition_height}] [expr {$core_east - $resolver_west}]]

# Fix the macros
foreach inst [concat [dict values $memories] [dict values $partitions]] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and add taps
# The keep-out is narrow, so that each memory pin driver can sit at its pin.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Keep logic out of the middle of the row gaps and margins
# They carry all east-west wiring across the memory field, met1 included, so
# logic placed there would take the tracks that the crossing words need. A
# band along each memory edge stays open for the drivers of its pins. The
# blockages are soft, so that the taps under them stay legal.
set edges [list [expr {$core_south - $pin_band}]]
foreach y $row_edges {
  lappend edges $y [expr {$y + $memory_height}]
}
lappend edges [expr {$core_north + $pin_band}]
foreach {lower upper} $edges {
  create_blockage -region [list $field_west [expr {$lower + $pin_band}] $field_east [expr {$upper - $pin_band}]] -soft
}

# Keep logic out of the channels between partitions
foreach index {0 1 2} {
  set lower [expr {[[[dict get $partitions $index] getBBox] yMax] / double($dbu)}]
  set upper [expr {[[[dict get $partitions [expr {$index + 1}]] getBBox] yMin] / double($dbu)}]
  create_blockage -region [list $partition_west $lower $resolver_west $upper] -soft
}

# Place the stream pins beside the corridors that their wires take
# A stream of the west column enters beside its memory. A stream of the middle
# or east column crosses the west column in a corridor: streams 3 and 6 (south
# row) in the south margin, stream 4 (middle row) in the lower row gap, and
# streams 5 and 7 (north row) in the north margin, which leaves the upper row
# gap to the words and primitives that run to the builder channel and the
# reference queue. Each crossing stream gets a window of stream_pin_span.
set lower_gap_south [expr {[lindex $row_edges 0] + $memory_height}]
set upper_gap_south [expr {[lindex $row_edges 1] + $memory_height}]
set stream_windows [dict create \
  6 [list $core_south [expr {$core_south + $stream_pin_span}]] \
  3 [list [expr {$core_south + $stream_pin_span}] [expr {$core_south + 2 * $stream_pin_span}]] \
  0 [list [expr {$core_south + 2 * $stream_pin_span}] $lower_gap_south] \
  4 [list $lower_gap_south [expr {$lower_gap_south + $stream_pin_span}]] \
  1 [list [expr {$lower_gap_south + $stream_pin_span}] $upper_gap_south] \
  2 [list $upper_gap_south [expr {$core_north - 2 * $stream_pin_span}]] \
  5 [list [expr {$core_north - 2 * $stream_pin_span}] [expr {$core_north - $stream_pin_span}]] \
  7 [list [expr {$core_north - $stream_pin_span}] $core_north]]
dict for {stream window} $stream_windows {
  lassign $window low high
  puts [format "floorplan: stream %d pins from %.1f to %.1f um" $stream $low $high]
  set_io_pin_constraint -pin_names [get_ports prim${stream}_*] -region left:[format %.0f-%.0f $low $high]
}

# Place the other pins
# The clock enters at the west end of the south edge, next to the resets,
# ring and scan ports. The requests leave on the east edge.
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:20-30
set_io_pin_constraint -pin_names [get_ports {rst_n ring_* scan_*}] -region bottom:30-400
set_io_pin_constraint -pin_names [get_ports req_*] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 15 -min_distance 2 -min_distance_in_tracks

# Write the floorplan
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
