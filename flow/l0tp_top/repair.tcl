# Top-level repair procedures

# Size up drivers whose nets pass the slew aim
# Synthesis gives most gates their smallest size, and at the slow corner a
# nor4_1 or an a22oi_1 passes 0.5 ns of slew on a few femtofarads. The slew
# repair buffers such a net where the next size of its driver meets the limit
# without a further cell, so the drivers are sized first, a size a round.
# With an empty estimate the session's parasitics stand, such as those of
# extracted routes.
proc size_drivers_for_slew {aim rounds {estimate -placement}} {
  set block [ord::get_db_block]
  set sizes [dict create]
  foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
    if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [get_name $cell] -> family size] && ![get_property $cell dont_use]} {
      dict lappend sizes $family $size
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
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


# Clock cells above a register's clock pin, from its strip's tap down, or
# nothing where no tap is above it
proc clock_path_of {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    if {[string match clock_tap_* [$inst getName]]} {
      return $path
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Mean late arrival of a group of clock pins, shifted by an insertion delay
proc clock_group_mean {pins insertion} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $insertion}]
}

# Worst slew at the loads of the cells' outputs
proc clock_group_slew {insts} {
  set worst 0.0
  foreach inst $insts {
    set net [get_nets -of_objects [get_pins [$inst getName]/X]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Put a cell of the given size ahead of each of the cells, or none
# The cells ahead are named after the cell that they feed, with _balance.
proc set_cells_ahead {cells size} {
  set block [ord::get_db_block]
  foreach cell $cells {
    set input [$cell findITerm A]
    set ahead [$block findInst [$cell getName]_balance]
    if {$ahead ne "NULL"} {
      $ahead setDoNotTouch 0
      set net [[$ahead findITerm A] getNet]
      set inner [$input getNet]
      $input disconnect
      odb::dbInst_destroy $ahead
      odb::dbNet_destroy $inner
      $input connect $net
    }
    if {$size eq ""} {
      continue
    }
    set net [$input getNet]
    set ahead [odb::dbInst_create $block [[ord::get_db] findMaster $size] [$cell getName]_balance]
    $ahead setLocation {*}[$cell getLocation]
    $ahead setPlacementStatus PLACED
    set inner [odb::dbNet_create $block [$cell getName]_balance_net]
    $inner setSigType CLOCK
    $input disconnect
    [$ahead findITerm A] connect $net
    [$ahead findITerm X] connect $inner
    $input connect $inner
  }
}

# Balance the clock groups on the present estimate
# The registers of clk fall into groups: one for each strip's tap, and the
# partitions, whose registers count from their clock pins by their insertion
# delay. First the branches where each strip's tree splits are balanced
# against each other, then each group but the latest is brought as near as
# it comes to the latest group's mean late arrival: a strip by the size of
# its tap, the partitions by a cell ahead of the cell at each clock pin,
# which stays as the partition's budget has it. A trial whose slew at the
# cells' loads passes max_slew is not taken.
proc balance_clock_groups {sizes max_slew partition_insertion estimate} {
  set block [ord::get_db_block]
  set pins [dict create]
  set paths [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "mask_eval"} {
      dict lappend pins partitions $pin
    } else {
      set path [clock_path_of [sta::sta_to_db_pin $pin]]
      if {$path eq ""} {
        error "balance: [get_full_name $pin] is under no clock tap"
      }
      set group [[lindex $path 0] getName]
      dict lappend pins $group $pin
      dict set paths $pin $path
    }
  }
  set partition_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {_clock_delay\d*$} [$inst getName]]} {
      lappend partition_cells $inst
    }
  }
  if {[dict exists $pins partitions] && [llength $partition_cells] != [llength [dict get $pins partitions]]} {
    error "balance: [llength [dict get $pins partitions]] partition clock pins, but [llength $partition_cells] cells at them"
  }

  # Balance the branches where each strip's tree first splits
  # Once routed, these lay as far apart as the strips did: the two halves of
  # the builder channel's tree 0.26 ns in one layout. Each branch but the
  # latest gets the size of its top cell that brings it nearest to the
  # latest branch of its strip.
  estimate_parasitics $estimate
  dict for {group group_pins} $pins {
    if {$group eq "partitions"} {
      continue
    }
    set depth 0
    while 1 {
      set cells [lsort -unique [lmap pin $group_pins { lindex [dict get $paths $pin] $depth }]]
      if {[llength $cells] != 1 || [lindex $cells 0] eq ""} {
        break
      }
      incr depth
    }
    if {[llength $cells] < 2 || [lsearch $cells ""] >= 0} {
      continue
    }
    set branches [dict create]
    foreach pin $group_pins {
      dict lappend branches [lindex [dict get $paths $pin] $depth] $pin
    }
    set branch_means [dict create]
    dict for {cell branch_pins} $branches {
      dict set branch_means $cell [clock_group_mean $branch_pins 0.0]
    }
    set target [tcl::mathfunc::max {*}[dict values $branch_means]]
    dict for {cell branch_pins} $branches {
      set start [[$cell getMaster] getName]
      set best [list [expr {abs($target - [dict get $branch_means $cell])}] $start [dict get $branch_means $cell]]
      $cell setDoNotTouch 0
      foreach size $sizes {
        $cell swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics $estimate
        set mean [clock_group_mean $branch_pins 0.0]
        set slew [clock_group_slew [list $cell]]
        puts [format "balance:   %s, branch %s with %s: %.3f ns, slew %.3f ns" $group [$cell getName] $size $mean $slew]
        if {$slew <= $max_slew && abs($target - $mean) < [lindex $best 0]} {
          set best [list [expr {abs($target - $mean)}] $size $mean]
        }
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      $cell setDoNotTouch 1
      puts [format "balance: %s, branch %s (%d clock pins) takes %s, %.3f ns against %.3f ns" $group [$cell getName] \
        [llength $branch_pins] [lindex $best 1] [lindex $best 2] $target]
    }
  }

  # Balance the groups
  estimate_parasitics $estimate
  set means [dict create]
  dict for {group group_pins} $pins {
    set insertion [expr {$group eq "partitions" ? $partition_insertion : 0.0}]
    dict set means $group [clock_group_mean $group_pins $insertion]
    puts [format "balance: %s, %d clock pins, mean late arrival %.3f ns" $group [llength $group_pins] \
      [dict get $means $group]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {group group_pins} $pins {
    if {$group eq "partitions"} {
      set insertion $partition_insertion
      set options [concat [list ""] $sizes]
      set apply {set_cells_ahead $partition_cells $option}
      set judged $partition_cells
      foreach cell $partition_cells {
        $cell setDoNotTouch 0
      }
    } else {
      set insertion 0.0
      set tap [$block findInst $group]
      set options $sizes
      set apply {$tap swapMaster [[ord::get_db] findMaster $option]}
      set judged [list $tap]
      $tap setDoNotTouch 0
    }
    set start [expr {$group eq "partitions" ? "" : [[$tap getMaster] getName]}]
    set best [list [expr {abs($target - [dict get $means $group])}] $start [dict get $means $group]]
    foreach option $options {
      eval $apply
      estimate_parasitics $estimate
      set mean [clock_group_mean $group_pins $insertion]
      set cells $judged
      if {$group eq "partitions" && $option ne ""} {
        foreach cell $partition_cells {
          lappend cells [$block findInst [$cell getName]_balance]
        }
      }
      set slew [clock_group_slew $cells]
      puts [format "balance:   %s with %s: %.3f ns, slew %.3f ns" $group [expr {$option eq "" ? "nothing ahead" : $option}] $mean $slew]
      if {$slew <= $max_slew && abs($target - $mean) < [lindex $best 0]} {
        set best [list [expr {abs($target - $mean)}] $option $mean]
      }
    }
    set option [lindex $best 1]
    eval $apply
    foreach cell $judged {
      $cell setDoNotTouch 1
    }
    if {$group eq "partitions" && $option ne ""} {
      foreach cell $partition_cells {
        [$block findInst [$cell getName]_balance] setDoNotTouch 1
      }
    }
    puts [format "balance: %s takes %s, %.3f ns against %.3f ns" $group \
      [expr {$option eq "" ? "nothing ahead" : $option}] [lindex $best 2] $target]
  }
  estimate_parasitics $estimate
}

# Obstructions over a contact inside each instance of some masters
# The box is in the master's coordinates, in microns; it is turned with each
# instance's orientation. Returns the obstructions made.
proc obstruct_hidden_contacts {masters layer_name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set made {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    switch [$inst getOrient] {
      R0 { set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
      MX { set box [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
      MY { set box [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
      R180 { set box [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] \
        [expr {$y + $height - $y1}]] }
      default { error "obstruct: [$inst getName] stands turned [$inst getOrient]" }
    }
    lappend made [odb::dbObstruction_create $block $layer {*}$box]
  }
  puts "route: [llength $made] obstructions on $layer_name over the contacts of [join $masters {, }]"
  return $made
}

# Buffers that only repeat the buffer beside them
# Each repair puts buffers in front of earlier ones, whose only load some of
# them then are. Such a pair drives like one cell, so the second buffer can
# go, and the repairs after it size or buffer again where a net still needs
# it. Clock, hold, port and memory pin cells are kept, being dont_touch or of
# other masters. Returns the names of each such buffer and of its driver.
proc repeated_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} continue
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__buf_\d+$} [[$driver getMaster] getName]]} continue
      set distance [expr {abs([[$driver getBBox] xCenter] - [[$inst getBBox] xCenter]) \
        + abs([[$driver getBBox] yCenter] - [[$inst getBBox] yCenter])}]
      if {$distance < $reach} {
        lappend pairs [list [$inst getName] [$driver getName]]
      }
    }
  }
  puts "repair: [llength $pairs] buffers that only repeat the buffer beside them"
  return $pairs
}

# Take out the repeated buffers before a global route
proc remove_repeated_buffers {} {
  set pairs [repeated_buffers]
  if {[llength $pairs] > 0} {
    remove_buffers {*}[get_cells [lmap pair $pairs {lindex $pair 0}]]
    detailed_placement
  }
}
