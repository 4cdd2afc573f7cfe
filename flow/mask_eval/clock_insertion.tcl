# Mask evaluation clock insertion

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(INSERTION_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($corner)
read_db $build/$::env(VIEWS_FROM).odb

# Time the clock as the timing views do
# The constraints are read without port drivers, so the clock pin switches
# with no slew, and the wires are the views' own extraction of this corner.
set no_port_drivers 1
set ::clock_tree_built 1
read_sdc constraints/mask_eval.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/mask_eval_$corner.spef

# Find the earliest or latest rising arrival at a clock pin, less its source edge
proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
    error "clock_insertion: no clock arrives at [get_full_name $pin]"
  }
  set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2 * 1e-9}]
  return [list $clock [expr {([$path arrival] - $offset) * 1e9}]]
}

# Average the insertion over the flip-flops
# Each flip-flop counts with the midpoint of its early and late latency, as
# the flat timing counts the mean arrival that the port budgets start from.
# Clock gates are stages of the tree, not sinks.
set total 0.0
set count 0
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  lassign [latency $pin min] clock early
  lassign [latency $pin max] late_clock late
  if {$clock ne "clk" || $late_clock ne "clk"} {
    error "clock_insertion: [get_full_name $pin] is clocked by $clock, not clk"
  }
  set total [expr {$total + ($early + $late) / 2}]
  incr count
  if {$earliest eq "" || $early < $earliest} { set earliest $early }
  if {$latest eq "" || $late > $latest} { set latest $late }
}
if {$count == 0} {
  error "clock_insertion: no flip-flop on clk"
}
set mean [expr {$total / $count}]

# Write the figures
set channel [open $out w]
puts $channel [join [list insertion clk $corner [format %.4f $mean] $count [format %.4f $earliest] [format %.4f $latest]] \t]
close $channel
puts [format "clock_insertion: clk at %s, mean %.4f ns over %d flip-flops, earliest %.4f, latest %.4f" \
  $corner $mean $count $earliest $latest]
