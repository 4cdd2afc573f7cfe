# Mask evaluation placement plan
#
# The partition's data flow runs from the candidate pins in the west through
# each detector's input words to its stations, one per mask, and from the
# stations to the hit outputs in the east; the registers of the four masks
# feed the stations and are read back to the ring station in the south
# (Floorplan, section "Partition placement plan"). Laid out by that flow in
# detector columns or detector blocks, the read-back and the shared write
# data cross every group, and the wire grew by 34% and 76% against the
# placer's own order. So the placer keeps its order, and the plan fixes
# where the change that the ring map reserved will stand.
#
# A first global placement shows where each detector's output stations
# (the multiplicity sums and ID results of its four masks, which the upper
# multiplicity cut reads) want to stand. A room for the cut is then centred
# there, one per detector, kept apart from the other rooms, and held by
# placement blockages; the output stations stand fixed along its edges; and
# the second, final global placement lays out all other cells round them.
# The blockages hold out every cell until the fill. The rooms' boxes are
# kept in the database as the property eco_rooms, where the ECO stage finds
# them, takes out the fill and puts the cut's registers and compares.
#
# Needs settings.tcl and an open block with rows.

set plan_detectors {0 1 2 3 4 5 6 7}

# The room for the ECO of each detector, in rows and sites
set plan_room_rows 6
set plan_room_sites 174

# Registers of the output stations by source name; %d stands for the
# detector
set plan_station_pattern {^g_mask\\\[\d+\\\]\.g_detector\\\[%d\\\]\.u_detector\.(mult_sum_q|ids_pass_q)}

# Geometry of the core: origin, site width and row height in database units
proc plan_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}

proc plan_is_register {inst} {
  return [regexp {__s?df} [[$inst getMaster] getName]]
}

# The output-station registers of a detector
proc plan_stations {d} {
  global plan_station_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plan_is_register $inst] && [regexp [string map [list %d $d] $plan_station_pattern] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} { error "plan: no output stations found for detector $d" }
  return $found
}

# Rooms centred on the placed output stations of each detector
# Each room is snapped to whole rows and sites inside the core, with two
# rows free above and below it for the stations. The rooms are stacked in
# y as if they stood in one column, since the stations gather by the hit
# outputs in the east. Returns a dict of detector to box.
proc plan_rooms {} {
  global plan_detectors plan_room_rows plan_room_sites
  lassign [plan_core] cx0 cy0 cx1 cy1 site_w row_h
  set width [expr {$plan_room_sites * $site_w}]
  set pitch [expr {($plan_room_rows + 4) * $row_h}]
  set wanted {}
  foreach d $plan_detectors {
    set sx 0.0
    set sy 0.0
    set stations [plan_stations $d]
    foreach inst $stations {
      set b [$inst getBBox]
      set sx [expr {$sx + [$b xCenter]}]
      set sy [expr {$sy + [$b yCenter]}]
    }
    set x [expr {$sx / [llength $stations] - $width / 2.0}]
    set x [expr {$cx0 + int(round(($x - $cx0) / $site_w)) * $site_w}]
    set x [expr {min(max($x, $cx0), $cx1 - $width)}]
    set y [expr {$sy / [llength $stations] - $plan_room_rows * $row_h / 2.0 - 2 * $row_h}]
    lappend wanted [list $d $x $y]
  }
  # Stack the rooms in y, in the order wanted, each a pitch from the next:
  # pushed north where they overlap, then south where the top ends them
  set order [lsort -real -index 2 $wanted]
  set ys {}
  set last -1e12
  foreach entry $order {
    set y [expr {max([lindex $entry 2], $last + $pitch, $cy0)}]
    lappend ys $y
    set last $y
  }
  set next [expr {$cy1}]
  for {set i [expr {[llength $ys] - 1}]} {$i >= 0} {incr i -1} {
    set y [expr {min([lindex $ys $i], $next - $pitch)}]
    lset ys $i $y
    set next $y
  }
  if {[lindex $ys 0] < $cy0} { error "plan: the rooms for the ECO do not fit over the core's height" }
  set rooms [dict create]
  foreach entry $order y $ys {
    lassign $entry d x
    set y [expr {$cy0 + int(floor(($y - $cy0) / $row_h)) * $row_h}]
    dict set rooms $d [list $x [expr {$y + 2 * $row_h}] [expr {$x + $width}] [expr {$y + (2 + $plan_room_rows) * $row_h}]]
  }
  return $rooms
}

# Hold a box free of cells by placement blockages between the fixed cells
# already in its rows (the well taps), so that the placement check finds no
# cell inside a blockage
proc plan_hold {box} {
  set block [ord::get_db_block]
  lassign $box bx0 by0 bx1 by1
  set count 0
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] < $by0 || [$rb yMin] >= $by1} continue
    set x $bx0
    foreach span [plan_fixed_spans [$rb yMin] $bx0 $bx1] {
      lassign $span s0 s1
      if {$s0 > $x} { odb::dbBlockage_create $block $x [$rb yMin] $s0 [$rb yMax]; incr count }
      set x [expr {max($x, $s1)}]
    }
    if {$x < $bx1} { odb::dbBlockage_create $block $x [$rb yMin] $bx1 [$rb yMax]; incr count }
  }
  return $count
}

# Spans of the fixed and firm cells in the row at y between x0 and x1
proc plan_fixed_spans {y x0 x1} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set b [$inst getBBox]
    if {[$b yMin] == $y && [$b xMax] > $x0 && [$b xMin] < $x1} { lappend spans [list [$b xMin] [$b xMax]] }
  }
  return [lsort -integer -index 0 $spans]
}

# Lay out registers along a room as fixed cells: in the rows just south and
# north of it, then the next ones out, each row filled from the room's west
# end
proc plan_ring {insts box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  lassign [plan_core] cx0 cy0 cx1 cy1 site_w row_h
  set rows {}
  foreach y [list [expr {$y0 - $row_h}] $y1 [expr {$y0 - 2 * $row_h}] [expr {$y1 + $row_h}]] {
    foreach r [$block getRows] { if {[[$r getBBox] yMin] == $y} { lappend rows $r } }
  }
  set queue $insts
  foreach row $rows {
    set y [[$row getBBox] yMin]
    set x $x0
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set w [[$inst getMaster] getWidth]
      foreach span [plan_fixed_spans $y $x0 $x1] {
        lassign $span s0 s1
        if {$s0 < $x + $w && $s1 > $x} { set x $s1 }
      }
      if {$x + $w > $x1} break
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $w}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} { error "plan: [llength $queue] output stations found no sites round their room" }
}

# Keep the rooms in the database for the ECO stage
proc plan_record_rooms {rooms} {
  set block [ord::get_db_block]
  set text [join [lmap {d box} $rooms { list $d {*}$box }] ";"]
  set old [odb::dbStringProperty_find $block eco_rooms]
  if {$old ne "NULL"} { odb::dbProperty_destroy $old }
  odb::dbStringProperty_create $block eco_rooms $text
}

# The rooms recorded in the database, as a dict of detector to box
proc plan_recorded_rooms {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] eco_rooms]
  if {$property eq "NULL"} { error "plan: the database records no rooms for the ECO" }
  set rooms [dict create]
  foreach entry [split [$property getValue] ";"] {
    dict set rooms [lindex $entry 0] [lrange $entry 1 4]
  }
  return $rooms
}
