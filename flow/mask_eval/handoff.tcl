# Mask evaluation hand-off netlist and constraints

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($slow_corner)
read_liberty $cell_lib($fast_corner)
read_db $::env(HANDOFF_DB)

# Write the netlist once, in the functional session
# As in the final stage, taps, decap and fill carry no signal and are left out.
if {$mode eq "func"} {
  write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $out/mask_eval.v
  puts "handoff: wrote mask_eval.v"
}

# Time the slow and the fast corner with their extracted routes
define_scene slow -liberty sky130_fd_sc_hd__$slow_corner
define_scene fast -liberty sky130_fd_sc_hd__$fast_corner
read_spef -corner slow $out/mask_eval_$slow_corner.spef
read_spef -corner fast $out/mask_eval_$fast_corner.spef

# Read this mode's constraints on the built tree and write them
# The written file carries each port budget as a number against the register
# clock pin that the SDC chose, and sources nothing.
set ::clock_tree_built 1
read_sdc constraints/mask_eval.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/mask_eval.$mode.sdc
puts "handoff: wrote mask_eval.$mode.sdc"
