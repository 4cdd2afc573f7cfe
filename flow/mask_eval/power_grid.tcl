# Mask evaluation power grid

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_db $build/floorplan.odb

# Connect the cells' supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

# Draw rails on met1 and straps on met4
# The met4 straps are the partition's supply pins. The top crosses them with
# met5, and no ring is drawn, so the grid stays within met1 to met4. Each net
# has a strap every 54.28 um, twice the kit's usual pitch, so that a supply
# strap comes every 27.14 um and takes about a tenth of the met4 tracks.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
pdngen

# Save the grid
write_db $build/power_grid.odb
write_def $build/power_grid.def
