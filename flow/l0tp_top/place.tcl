# Top-level placement

source flow/l0tp_top/views.tcl
source flow/l0tp_top/repair.tcl
read_db $build_dir/3_scan.odb
read_sdc constraints/l0tp_top.func.sdc
source $rc_script
set_dont_use [concat $dont_use $repair_dont_use]
set_opt_config -copy_registers off
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal [join $signal_layers -]

# Put a buffer on every port that switches
# Sign-off wants a cell between each port and the logic behind it, and the
# placement repair leaves ports whose nets are short without one.
buffer_ports

# Hold a group of registers in a box
# The box is a region of its own, so that the placer keeps these registers
# inside it while other cells may still use the room. A region of several
# boxes made the legalizer move members by millimetres.
proc hold_cells {name box members} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: [llength $members] cells of $name held in place"
}

# Sort the registers by unit
# Memory 8 is written by the reference queue. Frame control joins it, because
# both select among the primitive registers of all eight ingress units, and
# held together they share one set of these wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_cand_builder\.g_port\\?\[(\d+)\\?\]\.} $name -> index]} {
    dict lappend units read_port_$index $inst
  } elseif {[regexp {^u_ingress_(\d+)\.} $name -> index]} {
    dict lappend units writer_$index $inst
  } elseif {[regexp {^u_(ref_queue|frame_ctrl)\.} $name]} {
    dict lappend units writer_8 $inst
  }
}

# Keep the writer and the read port of each memory at its pins
# A writer (an ingress unit or the reference queue) writes its memory over the
# west pins, and the read port takes the read data at the east pins. The read
# data leaves the memory after the falling edge and has half a cycle to reach
# its capture register.
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($pin_strip * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell || ![regexp {u_mem_(\d+)} [$inst getName] -> index]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $units writer_$index]} {
    hold_cells writer_$index [list [expr {[$box xMin] - $strip}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] \
      [dict get $units writer_$index]
  }
  if {[dict exists $units read_port_$index]} {
    hold_cells read_port_$index [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] \
      [dict get $units read_port_$index]
  }
}

# Place the cells
# The placer's own repair passes are not kept. They buffer the nets of a
# placement that is still spreading, and kept 13,900 buffers at places that
# the cells then left.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Find the clock domain of each scan flip-flop
# The clock net is followed back through buffers, inverters and clock gates to
# its port, and an inverter on the way marks a domain of its own.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set suffix ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]$suffix
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set net [[$driver findITerm A] getNet]
      set suffix [expr {$suffix eq "" ? " inverted" : ""}]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flip-flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
dict for {root flops} $domains {
  puts "scan: [llength $flops] flip-flops on $root"
}
if {[dict keys $domains] ni {{clk ring_clk} {ring_clk clk}}} {
  error "scan: flip-flops outside the clk and ring_clk domains: [dict keys $domains]"
}

# Keep the stages of each synchronizer together
# A first stage and its second stage form one unit of the chain, so that no
# chain splits a synchronizer.
proc chain_units {flops} {
  set second_stages [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)stage_2} [$inst getName] -> stem]} {
      dict set second_stages $stem $inst
    }
  }
  set units {}
  foreach inst $flops {
    if {[regexp {^(.*)stage_([12])} [$inst getName] -> stem stage] && [dict exists $second_stages $stem]} {
      if {$stage == 1} {
        lappend units [list $inst [dict get $second_stages $stem]]
      }
      continue
    }
    lappend units [list $inst]
  }
  return $units
}

# Order units along a serpentine
# Strips 50 um wide run from west to east, and the chain climbs one strip and
# descends the next.
proc serpentine {units dbu} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set strip [expr {$x / (50 * $dbu)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $unit]
  }
  set chain {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend chain {*}[lindex $entry 2]
  }
  return $chain
}

# Link a list of flip-flops from a net, and return the net of the last output
proc link_chain {net flops} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block scan_[$inst getId]]
      $output connect $net
    }
  }
  return $net
}

# Find or make the net of a port
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Move a port onto a net, off the tie cell that the RTL gave it
proc rewire_bterm {bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

# Stitch the core chains through the partitions
# The core flip-flops are split by height into four groups, one for each
# partition, so that chain c runs from scan_in[c] through the flip-flops
# around partition c, through the partition, and out at scan_out[c].
set core_units [lmap entry [lsort -integer -index 0 [lmap unit [chain_units [dict get $domains clk]] {
  list [lindex [[lindex $unit 0] getLocation] 1] $unit
}]] { lindex $entry 1 }]
set group_size [expr {([llength $core_units] + 3) / 4}]
foreach chain {0 1 2 3} {
  set group [serpentine [lrange $core_units [expr {$chain * $group_size}] [expr {($chain + 1) * $group_size - 1}]] $dbu]
  set partition [$block findInst u_mask_eval_$chain]
  set partition_in [$partition findITerm scan_in]
  set partition_out [$partition findITerm scan_out]
  if {[$partition_in getNet] ne "NULL"} {
    $partition_in disconnect
  }
  set net [link_chain [port_net [$block findBTerm "scan_in\[$chain\]"]] $group]
  $partition_in connect $net
  set net [$partition_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block u_mask_eval_${chain}_scan_out]
    $partition_out connect $net
  }
  rewire_bterm [$block findBTerm "scan_out\[$chain\]"] $net
  puts "scan: chain $chain has [llength $group] flip-flops and u_mask_eval_$chain"
}

# Stitch the ring chain
set ring_flops [serpentine [chain_units [dict get $domains ring_clk]] $dbu]
set net [link_chain [port_net [$block findBTerm "scan_in\[4\]"]] $ring_flops]
rewire_bterm [$block findBTerm "scan_out\[4\]"] $net
puts "scan: chain 4 has [llength $ring_flops] flip-flops"

# Remove tie cells that the chains left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Repair slew, load and fanout
# The shift enable and the test mode are held by case analysis in this mode,
# and are buffered all the same.
size_drivers_for_slew $sizing_slew_aim $sizing_rounds
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length

# Repair setup at the slow corner
repair_setup_without_buffers 0 1
estimate_parasitics -placement
repair_failing_paths 0 $failing_path_window

# Release the repair cells from the register groups
# Buffers that the repair puts behind a held cell join its group, and the
# legalizer would pull them into the group's box from wherever they stand.
set held [dict create]
dict for {name members} $units {
  foreach inst $members {
    dict set held $inst 1
  }
}
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![dict exists $held $inst]} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "place: $released repair cells released from the register groups"

# Legalize
detailed_placement
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_worst_slack -max
report_tns
report_design_area

# Write the placement
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
