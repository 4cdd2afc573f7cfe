# Netlist and estimated parasitics of a layout

source flow/common/platform.tcl
set layout $::env(EXPORT_DB)
set out $::env(EXPORT_OUT)
if {![file isfile $layout]} {
  error "export_layout: $layout is missing"
}
file mkdir $out/layout $out/parasitics

read_liberty $cell_lib($slow_corner)
read_db $layout
source $rc_script
set block [ord::get_db_block]
puts "export_layout: [$block getName] from $layout, [llength [$block getInsts]] instances"

# Leave out cells without signal pins
# Taps, fill and decap cells carry only supplies, and the simulator and the
# equivalence checker need no model of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# Estimate the wires from the placement
# Routed wires are left to extraction in sign-off, so these figures serve
# only to time a layout before sign-off has run.
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
puts "export_layout: wrote $out/layout/final.v and $out/parasitics/estimate.spef"
