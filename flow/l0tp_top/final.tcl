# Top-level final layout

source flow/l0tp_top/views.tcl
read_liberty $cell_lib($fast_corner)
read_liberty $::env(MASK_EVAL_FAST_LIB)
read_db $build_dir/6_port_hold.odb

# Time both modes at the slow and the fast corner
set memory_library [[lindex [get_libs *sram*] 0] name]
set partition_slow [file rootname [file tail $::env(MASK_EVAL_LIB)]]
set partition_fast [file rootname [file tail $::env(MASK_EVAL_FAST_LIB)]]
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode \
    -liberty [list sky130_fd_sc_hd__$slow_corner $memory_library $partition_slow]
  define_scene ${mode}_fast -mode $mode \
    -liberty [list sky130_fd_sc_hd__$fast_corner $memory_library $partition_fast]
}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/l0tp_top.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Write the final layout and netlist
# The database and the DEF are written ahead of the extraction.
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/l0tp_top.final.v
write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $tap_cell] $build_dir/l0tp_top.final.pg.v

# Extract the routed wires and time with them
# The slow scenes take the kit's max rules and the fast ones its min rules.
foreach {rc scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
  extract_parasitics -ext_model_file $rc_rules($rc)
  write_spef $build_dir/l0tp_top_$rc.spef
  foreach scene $scenes {
    read_spef -corner $scene $build_dir/l0tp_top_$rc.spef
  }
}

# Report the timing of each mode and corner
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "final: $scene"
  report_clock_latency -scenes $scene -digits 3
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3 -digits 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 3
  report_checks -path_delay max -scenes $scene -format slack_only -digits 3
  report_checks -path_delay min -scenes $scene -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/reports/final_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $build_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_design_area
