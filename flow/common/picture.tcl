# Layout picture

source flow/common/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the cells without wires and fill
# The wires, supply straps and filler cells would cover the placed cells.
set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Instances/Physical/Endcap} false} \
  $::env(PICTURE_OUT)
