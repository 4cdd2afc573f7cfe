# Mask evaluation final layout

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_db $build/route.odb

# Check placement, routes and antennas once more
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
if {[file size $build/reports/final_drc.rpt] > 0} { error "final: the routes break the design rules" }
set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antennas > 0} { error "final: $antennas nets break the antenna rules" }

# Write the layout and the netlist
# The netlist leaves out the cells that carry no signal (taps, decap and
# fill), so that it reads as the logic alone.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $build/final.v
report_design_area
