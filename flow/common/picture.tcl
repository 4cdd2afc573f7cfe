# Layout picture

source flow/common/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the cells without wires and fill
# The wires, supply straps and filler cells would cover the placed cells.
# With PICTURE_WIRES set to 1 the signal wires are drawn over the cells, and
# the supply straps, li1 and met1 (the rails) are left out.
set options {}
set hidden {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5}
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "1"} { set hidden {li1 mcon met1 met5} }
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Instances/Physical/Endcap} false} \
  $::env(PICTURE_OUT)
