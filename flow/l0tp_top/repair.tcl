# Top-level repair procedures

# Size up drivers whose nets pass the slew aim
# Synthesis gives most gates their smallest size, and at the slow corner a
# nor4_1 or an a22oi_1 passes 0.5 ns of slew on a few femtofarads. The slew
# repair buffers such a net where the next size of its driver meets the limit
# without a further cell, so the drivers are sized first, a size a round.
proc size_drivers_for_slew {aim rounds {estimate -placement}} {
  set block [ord::get_db_block]
  set sizes [dict create]
  foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
    if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [get_name $cell] -> family size] && ![get_property $cell dont_use]} {
      dict lappend sizes $family $size
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $estimate
    set resized 0
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [[$inst getMaster] getName] -> family size]
          || [string match clk* $family] || ![dict exists $sizes $family]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set worst 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $aim} {
        continue
      }
      set larger [lsort -integer [lmap other [dict get $sizes $family] { expr {$other > $size ? $other : [continue]} }]]
      if {[llength $larger] > 0} {
        replace_cell [$inst getName] sky130_fd_sc_hd__${family}_[lindex $larger 0]
        incr resized
      }
    }
    puts "repair: round $round sized up $resized drivers with slew above $aim ns"
    if {$resized == 0} {
      break
    }
  }
}

# Repair setup on the nets of the failing paths alone
# Buffering for setup plans the buffers of every net again. After sizing and
# rebuilt logic leave a few ends short, every net off the paths within the
# window above the margin is held while the repair runs, so that it buffers
# only where an end misses or nearly does.
proc repair_failing_paths {margin window} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$margin + $window}] -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "repair: [dict size $nets] nets on paths under [expr {$margin + $window}] ns, [llength $held] other nets held"
  repair_timing -setup -setup_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

