# Cells and nets of one layout stage

# Read the stage database
# The tool holds one database per session, so the Makefile runs this script
# once for each stage.
foreach name {CELL_KINDS_DB CELL_KINDS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell_kinds: $name is not set"
  }
}
set layout $::env(CELL_KINDS_DB)
set out $::env(CELL_KINDS_OUT)
if {![file isfile $layout]} {
  error "cell_kinds: $layout is missing"
}
set stage [file rootname [file tail $layout]]
file mkdir $out
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell_kinds: $stage from $layout, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Format a length in um
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Write one row per instance
# Supply pins are left out, so a tap, fill or decap cell lists no nets.
set cells [open $out/$stage.cells.tsv w]
puts $cells [join {stage instance master type source status x y group inputs outputs} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } else {
      lappend inputs [$net getName]
    }
  }
  set box [$inst getBBox]
  set group [$inst getGroup]
  puts $cells [join [list $stage [$inst getName] [$master getName] [$master getType] [$inst getSourceType] \
    [$inst getPlacementStatus] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {$group eq "NULL" ? "-" : [$group getName]}] [expr {[llength $inputs] ? [join $inputs] : "-"}] \
    [expr {[llength $outputs] ? [join $outputs] : "-"}]] \t]
}
close $cells

# Write one row per signal net
# The span is the half perimeter of the box around the net's pins and ports.
# The routed length stands only where the net has detailed wires.
set nets [open $out/$stage.nets.tsv w]
puts $nets [join {stage net type ports loads span routed} \t]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set span 0
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
  }
  set wire [$net getWire]
  set length -
  if {$wire ne "NULL"} {
    set length [um [$wire getLength]]
    incr routed
  }
  puts $nets [join [list $stage [$net getName] [$net getSigType] [llength [$net getBTerms]] $loads [um $span] $length] \t]
}
close $nets
puts "cell_kinds: wrote $out/$stage.cells.tsv and $out/$stage.nets.tsv, $routed nets with wires"
