# Top-level hand-off views

source flow/common/platform.tcl
source flow/l0tp_top/settings.tcl
set build_dir $::env(BUILD_DIR)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Read technology, cells and macros
# The memory and partition LEFs are the flow's copies with antenna gate area.
read_lef $tech_lef
read_lef $cell_lef
read_lef $build_dir/$sram_cell.lef
read_lef $build_dir/mask_eval.lef

# Timing views of one corner
# Each corner has a session of its own, so that the model of the fast corner
# holds only fast delays. The constraints are read without port drivers,
# because a driver in the model would be counted into every arc.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  read_liberty $cell_lib($corner)
  read_liberty $build_dir/[file tail $sram_lib]
  read_liberty $::env(MASK_EVAL_LIB)
  read_db $::env(HANDOFF_DB)

  # Read the functional constraints on the built tree
  set no_port_drivers 1
  set ::clock_tree_built 1
  read_sdc constraints/l0tp_top.func.sdc
  set_propagated_clock [all_clocks]

  # Extract the routes with this corner's rules
  extract_parasitics -ext_model_file $rc_rules([dict get $corner_rc $corner])
  write_spef $out/l0tp_top_$corner.spef
  read_spef $out/l0tp_top_$corner.spef
  report_clock_latency

  # Write this corner's timing model
  write_timing_model -library_name l0tp_top_$corner -cell_name l0tp_top $out/l0tp_top_$corner.lib
  puts "handoff: wrote l0tp_top_$corner.lib and l0tp_top_$corner.spef"

  # Write the abstract and the netlists once, with the slow corner
  if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $out/l0tp_top.lef
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/l0tp_top.v
    write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $tap_cell] $out/l0tp_top.pg.v
    puts "handoff: wrote l0tp_top.lef, l0tp_top.v and l0tp_top.pg.v"
  }
}

# Constraints of one mode
# The project's SDC is read on the built tree with the extracted routes of
# the slow and the fast corner, the two that sign-off times. The written file
# carries each port budget as a number against the register clock pin that
# the SDC chose, and sources nothing.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_liberty $cell_lib($slow_corner)
  read_liberty $cell_lib($fast_corner)
  read_liberty $build_dir/[file tail $sram_lib]
  read_liberty $::env(MASK_EVAL_LIB)
  read_liberty $::env(MASK_EVAL_FAST_LIB)
  read_db $::env(HANDOFF_DB)

  # Time the slow and the fast corner
  set memory_library [[lindex [get_libs *sram*] 0] name]
  set partition_slow [file rootname [file tail $::env(MASK_EVAL_LIB)]]
  set partition_fast [file rootname [file tail $::env(MASK_EVAL_FAST_LIB)]]
  define_scene slow -liberty [list sky130_fd_sc_hd__$slow_corner $memory_library $partition_slow]
  define_scene fast -liberty [list sky130_fd_sc_hd__$fast_corner $memory_library $partition_fast]
  read_spef -corner slow $out/l0tp_top_$slow_corner.spef
  read_spef -corner fast $out/l0tp_top_$fast_corner.spef

  # Read and write the constraints
  set ::clock_tree_built 1
  read_sdc constraints/l0tp_top.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/l0tp_top.$mode.sdc
  puts "handoff: wrote l0tp_top.$mode.sdc"
}
