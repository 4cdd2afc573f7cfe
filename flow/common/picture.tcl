# Layout picture

source flow/common/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the cells and pins without the supply wires, which would cover them
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE_OUT)
