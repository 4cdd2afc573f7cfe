# Flat timing of the top and its partitions

# Read one setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_session: $name is not set"
  }
  return [string trim $::env($name)]
}

# Format a time of the timer in ns
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Join fields into one line of a figures file
proc row {channel args} {
  puts $channel [join $args \t]
}

source flow/common/platform.tcl
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS]
set out [setting FLAT_OUT]
set parasitics [setting FLAT_PARASITICS]
set scene ${mode}_$corner
if {$parasitics ni {extracted estimated}} {
  error "flat_session: FLAT_PARASITICS is $parasitics, not extracted or estimated"
}
if {$clocks ni {propagated ideal}} {
  error "flat_session: FLAT_CLOCKS is $clocks, not propagated or ideal"
}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  if {![file isfile [setting $name]]} {
    error "flat_session: [setting $name] ($name) is missing"
  }
}
if {![info exists cell_lib($corner)]} {
  error "flat_session: no cell library for the corner $corner"
}
file mkdir $out
puts "flat_session: $scene, clocks $clocks, parasitics $parasitics"

# Read the libraries and both netlists, and link the top
# The partition's own netlist defines the module mask_eval, so each of the
# four instances is timed through its gates and not through its abstract.
read_liberty $cell_lib($corner)
read_liberty $sram_lib
read_verilog [setting FLAT_TOP_NETLIST]
read_verilog [setting FLAT_PARTITION_NETLIST]
link_design l0tp_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == mask_eval" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "flat_session: the top holds [llength $partitions] partitions, not 4"
}
puts "flat_session: [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Read the parasitics of each level
read_spef [setting FLAT_TOP_SPEF]
foreach instance $partitions {
  read_spef -path $instance [setting FLAT_PARTITION_SPEF]
}

# Read the top's constraints of this mode
# The port budgets count from the mean clock arrival at the registers, which
# the SDC's helper measures only once the tree is marked as built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/l0tp_top.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Count the drivers whose nets have loads but no parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set first_unannotated ""
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  incr unannotated
  if {$first_unannotated eq ""} { set first_unannotated $name }
}
puts "flat_session: $unannotated loaded drivers without parasitics $first_unannotated"

# Summarize setup and hold
# Recovery and removal checks count with setup and hold.
set figures [open $out/timing.tsv w]
row $figures scene $scene $clocks $parasitics
row $figures unannotated $unannotated $first_unannotated
foreach {check side} {setup max hold min} {
  row $figures $check [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]
}
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 -format end -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin cell required arrival slack]} {
      row $figures path $check $pin $slack
    }
  }
}
close $figures
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $out/hold_paths.txt
puts "flat_session: setup [ns [sta::worst_slack_cmd max]] ns, hold [ns [sta::worst_slack_cmd min]] ns"

# Find the worst arrival of one edge and side at a pin, as {clock source_edge seconds}
proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} { return {} }
  if {[catch {sta::vertex_worst_arrival_path_rf $vertex $edge $side} path] || $path eq "NULL"} { return {} }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock source_edge]} { return {} }
  return [list $clock $source_edge [$path arrival]]
}

# Write the clock arrival at every flip-flop and memory clock pin
# Clock gates are stages of the tree, not sinks. The latency of a pin is its
# rising arrival less the time of the source edge that it comes from.
set figures [open $out/clock.tsv w]
row $figures scene $scene $clocks $parasitics
set sinks 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength [lmap output $outputs { if {[sta::is_clock $output]} { set output } else continue }]]} continue
  set name [get_full_name $pin]
  set kind [expr {[get_property $cell ref_name] eq $sram_cell ? "memory" : "flop"}]
  set scope [expr {[regexp {^(u_mask_eval_\d+)/} $name -> instance] ? $instance : "top"}]
  set early [arrival $pin rise min]
  set late [arrival $pin rise max]
  if {$early eq "" || $late eq ""} {
    row $figures sink $name $kind $scope none
    continue
  }
  lassign $early clock source_edge early_time
  set offset [expr {$source_edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2 * 1e-9}]
  row $figures sink $name $kind $scope $clock [ns [expr {$early_time - $offset}]] \
    [ns [expr {[lindex $late 2] - $offset}]]
  incr sinks
}

# Write the slew at every pin of the clock network
set network 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  row $figures slew [get_full_name $pin] [format %.4f [get_property $pin slew_max]]
  incr network
}
close $figures
puts "flat_session: $sinks clock sinks, $network pins in the clock network"

# Write the top's side of every partition port
# The partition buffers each port at its pin, so the arrival is read at the
# buffer's input and the required time at the buffer's output. The few
# picoseconds of wire inside the partition count against the top.
set figures [open $out/ports.tsv w]
row $figures scene $scene $clocks $parasitics
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    set near_side [expr {$direction eq "input" ? "input" : "output"}]
    set far_side [expr {$direction eq "input" ? "output" : "input"}]
    set inner [[$pin term] net]
    set leaves {}
    if {$inner ne "NULL"} {
      set leaves [get_pins -quiet -of_objects $inner -filter "direction == $near_side"]
    }
    if {![llength $leaves]} {
      row $figures port $instance $port $direction unconnected
      continue
    }
    set outer [$pin net]
    set far_ends {}
    if {$outer ne "NULL"} {
      set far_ends [concat [get_pins -quiet -of_objects $outer -filter "direction == $far_side"] \
        [get_ports -quiet -of_objects $outer -filter "direction == $near_side"]]
    }
    if {![llength $far_ends]} {
      row $figures port $instance $port $direction [expr {$direction eq "input" ? "undriven" : "unloaded"}]
      continue
    }
    if {[sta::is_clock [lindex $leaves 0]]} {
      row $figures port $instance $port $direction clock
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
      row $figures port $instance $port $direction constant
      continue
    }
    set times {}
    foreach side {max min} {
      set worst ""
      foreach leaf $leaves {
        set vertex [lindex [$leaf vertices] 0]
        if {$direction eq "input"} {
          if {[catch {sta::vertex_worst_arrival_path $vertex $side} path] || $path eq "NULL"} continue
          set time [$path arrival]
        } else {
          if {[catch {sta::vertex_worst_slack_path $vertex $side} path] || $path eq "NULL"} continue
          set time [$path required]
        }
        if {abs($time) > 1e-6} continue
        set later_is_worse [expr {($direction eq "input") == ($side eq "max")}]
        if {$worst eq "" || ($later_is_worse ? $time > $worst : $time < $worst)} {
          set worst $time
        }
      }
      lappend times [expr {$worst eq "" ? "none" : [ns $worst]}]
    }
    row $figures port $instance $port $direction timed {*}$times
  }
}
close $figures
puts "flat_session: wrote $out"
