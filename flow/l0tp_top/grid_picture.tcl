# Top-level power grid picture

source flow/common/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the met4 and met5 straps over the macros
save_image -width 1000 \
  -display_option {{Layers/li1} false} \
  -display_option {{Layers/met1} false} \
  -display_option {{Layers/met2} false} \
  -display_option {{Layers/met3} false} \
  -display_option {{Layers/via} false} \
  -display_option {{Layers/via2} false} \
  -display_option {{Layers/via3} false} \
  $::env(PICTURE_OUT)
