# Synthesis script for gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $output]
source flow/common/platform.tcl
set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner first, so its units hold, and macro views last
read_liberty $cell_lib($slow_corner)
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} { read_liberty $lib }
}
set_dont_use [concat $dont_use $synth_dont_use]

# Take wire loads from the technology, not from the library's wire-load model
read_lef $tech_lef
read_lef $cell_lef
foreach lef [setting SYNTH_MACRO_LEFS none] {
  if {$lef ne "none"} { read_lef $lef }
}

# Keep every register of the source, in its own polarity, so that sign-off
# pairs them by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO] -per_port

# Read the design
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the clock gates of the wrapper, also those that are always open
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates kept"

synthesize -effort high -stages $reports/stages
write_hints $reports/hints

# Reports and netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record $reports/registers.tsv
write_netlist $output
