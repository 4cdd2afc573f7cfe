# Fill of the partition's rows
#
# filler_placement puts decap cells in the wider gaps and fill cells in the
# rest. A decap cell that abuts one of the padded cells (settings.tcl) can
# leave its NPC shape closer to the cell's than npc.2 allows: sign-off found
# three such pairs, an and2_0 mirrored in x against a decap_3 or decap_4 on
# its east side. So every decap cell that touches a padded cell is replaced
# by fill cells of the same width, which have no NPC shape.
#
# Needs platform.tcl and settings.tcl.

proc fill_rows {} {
  global decap_cells filler_cells padded_cells
  filler_placement [concat $decap_cells $filler_cells]
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Cells of each row, by their west edge
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set fills [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
  }}} $filler_cells]
  set replaced 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst
      if {$inst eq "NULL" || [[$inst getMaster] getName] ni $padded_cells} continue
      foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j < 0 || $j >= $count} continue
        lassign [lindex $cells $j] n0 n1 other
        if {$other eq "NULL" || [[$other getMaster] getName] ni $decap_cells} continue
        if {$n1 != $x0 && $n0 != $x1} continue
        set name [$other getName]
        set orient [$other getOrient]
        odb::dbInst_destroy $other
        lset cells $j 2 NULL
        # Fill the span, widest cells first
        set x $n0
        set part 0
        foreach master $fills {
          set width [[$db findMaster $master] getWidth]
          while {$x + $width <= $n1} {
            set fill [odb::dbInst_create $block [$db findMaster $master] ${name}_$part]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            set x [expr {$x + $width}]
            incr part
          }
        }
        if {$x != $n1} { error "fill: no fill cells fit the span of $name" }
        incr replaced
      }
    }
  }
  puts "fill: $replaced decap cells beside padded cells replaced by fill cells"
}
